name,figure,value
ecb,bench_north_grant_cycles,9
ecb,bench_south_grant_cycles,9
ecb,bench_sweep_cycles,128
ecb,bench_workload_from_ns,11910
ecb,bench_workload_to_ns,14754
ecb,cell_area_um2,15448.9
ecb,core_area_um2,29191.7
ecb,die_area_um2,31134.8
ecb,excepted_endpoints,808
ecb,exceptions,18
ecb,hold_slack_ns,-0.062874
ecb,max_delays_ns,11.111
ecb,period_ns,1.111
ecb,power_mw,73.9256
ecb,setup_slack_ns,-0.011953
ecb,synth_cells,89217
ecb,timed_endpoints,64822
ecb,wire_length_um,807450
