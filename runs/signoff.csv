name,figure,value
edgecheck,bench_bank_reads_per_kcycle,7839
edgecheck,bench_cycles,10660
edgecheck,bench_tests_per_kcycle,23551
edgecheck,bench_window_end_ns,9549
edgecheck,bench_window_start_ns,6420
edgecheck,cell_area_um2,9104.39
edgecheck,core_area_um2,152984
edgecheck,die_area_um2,154700
edgecheck,excepted_endpoints,456
edgecheck,exceptions,16
edgecheck,hold_slack_ns,0.004865
edgecheck,max_delays_ns,0.952
edgecheck,period_ns,0.952
edgecheck,power_mw,161.733
edgecheck,setup_slack_ns,0.017527
edgecheck,synth_cells,45469
edgecheck,timed_endpoints,55952
edgecheck,wire_length_um,913522
edgecheck_tile,bench_bank_reads_per_kcycle,7839
edgecheck_tile,bench_cycles,10660
edgecheck_tile,bench_tests_per_kcycle,23551
edgecheck_tile,bench_window_end_ns,9549
edgecheck_tile,bench_window_start_ns,6420
edgecheck_tile,cell_area_um2,7780.89
edgecheck_tile,core_area_um2,10918.2
edgecheck_tile,die_area_um2,11374.2
edgecheck_tile,excepted_endpoints,0
edgecheck_tile,exceptions,2
edgecheck_tile,hold_slack_ns,0.004601
edgecheck_tile,period_ns,0.952
edgecheck_tile,power_mw,7.70824
edgecheck_tile,setup_slack_ns,0.022644
edgecheck_tile,synth_cells,35734
edgecheck_tile,timed_endpoints,45682
edgecheck_tile,wire_length_um,227977
