name,figure,value
edgecheck,bench_bank_reads_per_kcycle,7839
edgecheck,bench_cycles,10660
edgecheck,bench_tests_per_kcycle,23551
edgecheck,bench_window_end_ns,9549
edgecheck,bench_window_start_ns,6420
edgecheck,cell_area_um2,9197.49
edgecheck,core_area_um2,160566
edgecheck,die_area_um2,162318
edgecheck,excepted_endpoints,456
edgecheck,exceptions,16
edgecheck,hold_slack_ns,0.004092
edgecheck,max_delays_ns,0.952
edgecheck,period_ns,0.952
edgecheck,power_mw,161.815
edgecheck,setup_slack_ns,0.02233
edgecheck,synth_cells,45472
edgecheck,timed_endpoints,55952
edgecheck,wire_length_um,873998
edgecheck_tile,bench_bank_reads_per_kcycle,7839
edgecheck_tile,bench_cycles,10660
edgecheck_tile,bench_tests_per_kcycle,23551
edgecheck_tile,bench_window_end_ns,9549
edgecheck_tile,bench_window_start_ns,6420
edgecheck_tile,cell_area_um2,7851.37
edgecheck_tile,core_area_um2,11031.3
edgecheck_tile,die_area_um2,11489.7
edgecheck_tile,excepted_endpoints,0
edgecheck_tile,exceptions,2
edgecheck_tile,hold_slack_ns,0.004152
edgecheck_tile,period_ns,0.952
edgecheck_tile,power_mw,7.60292
edgecheck_tile,setup_slack_ns,0.020032
edgecheck_tile,synth_cells,35734
edgecheck_tile,timed_endpoints,45682
edgecheck_tile,wire_length_um,228800
