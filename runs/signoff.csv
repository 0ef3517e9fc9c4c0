name,figure,value
ecb,bench_north_grant_cycles,9
ecb,bench_south_grant_cycles,9
ecb,bench_sweep_cycles,128
ecb,bench_workload_from_ns,11910
ecb,bench_workload_grant_permille,979
ecb,bench_workload_to_ns,14754
ecb,cell_area_um2,15106.8
ecb,core_area_um2,29191.7
ecb,die_area_um2,31134.8
ecb,excepted_endpoints,840
ecb,exceptions,18
ecb,hold_slack_ns,0.001201
ecb,max_delays_ns,11.111
ecb,period_ns,1.111
ecb,power_mw,76.1719
ecb,setup_slack_ns,0.007318
ecb,synth_cells,87913
ecb,timed_endpoints,67792
ecb,wire_length_um,780917
