name,figure,value
edgecheck,bench_bank_reads_per_kcycle,7837
edgecheck,bench_cycles,10671
edgecheck,bench_tests_per_kcycle,23560
edgecheck,bench_window_end_ns,9559
edgecheck,bench_window_start_ns,6420
edgecheck,cell_area_um2,9084.96
edgecheck,core_area_um2,160566
edgecheck,die_area_um2,162318
edgecheck,excepted_endpoints,456
edgecheck,exceptions,16
edgecheck,hold_slack_ns,0.003367
edgecheck,max_delays_ns,0.952
edgecheck,period_ns,0.952
edgecheck,power_mw,162.37
edgecheck,setup_slack_ns,0.021751
edgecheck,synth_cells,45415
edgecheck,timed_endpoints,55954
edgecheck,wire_length_um,868719
edgecheck_tile,bench_bank_reads_per_kcycle,7837
edgecheck_tile,bench_cycles,10671
edgecheck_tile,bench_tests_per_kcycle,23560
edgecheck_tile,bench_window_end_ns,9559
edgecheck_tile,bench_window_start_ns,6420
edgecheck_tile,cell_area_um2,7869.66
edgecheck_tile,core_area_um2,11031.3
edgecheck_tile,die_area_um2,11489.7
edgecheck_tile,excepted_endpoints,0
edgecheck_tile,exceptions,2
edgecheck_tile,hold_slack_ns,0.004599
edgecheck_tile,period_ns,0.952
edgecheck_tile,power_mw,7.89037
edgecheck_tile,setup_slack_ns,0.021902
edgecheck_tile,synth_cells,35851
edgecheck_tile,timed_endpoints,45730
edgecheck_tile,wire_length_um,231354
