name,figure,value
lpc_path,bench_latency_cycles,18
lpc_path,bench_latency_spread_cycles,0
lpc_path,bench_mbist_cycles,10248
lpc_path,bench_sample_cycles,8
lpc_path,bench_update_cycles,6479
lpc_path,cell_area_um2,405767
lpc_path,core_area_um2,923874
lpc_path,die_area_um2,947193
lpc_path,excepted_endpoints,2372
lpc_path,exceptions,12
lpc_path,hold_slack_ns,0.073796
lpc_path,max_delays_ns,83.2338
lpc_path,period_ns,7.2338
lpc_path,power_mw,22.9199
lpc_path,setup_slack_ns,1.27127
lpc_path,synth_cells,20054
lpc_path,timed_endpoints,23149
lpc_path,wire_length_um,1.33434e+06
lpc_path_161,bench_latency_cycles,18
lpc_path_161,bench_latency_spread_cycles,0
lpc_path_161,bench_mbist_cycles,10248
lpc_path_161,bench_sample_cycles,8
lpc_path_161,bench_update_cycles,6477
lpc_path_161,cell_area_um2,405767
lpc_path_161,core_area_um2,923874
lpc_path_161,die_area_um2,947193
lpc_path_161,excepted_endpoints,2372
lpc_path_161,exceptions,12
lpc_path_161,hold_slack_ns,0.073796
lpc_path_161,max_delays_ns,82.2004
lpc_path_161,period_ns,6.2004
lpc_path_161,power_mw,25.724
lpc_path_161,setup_slack_ns,0.237871
lpc_path_161,synth_cells,20054
lpc_path_161,timed_endpoints,23149
lpc_path_161,wire_length_um,1.33434e+06
lpc_path_161_eco1,bench_latency_cycles,18
lpc_path_161_eco1,bench_latency_spread_cycles,0
lpc_path_161_eco1,bench_mbist_cycles,10248
lpc_path_161_eco1,bench_sample_cycles,8
lpc_path_161_eco1,bench_update_cycles,6477
lpc_path_161_eco1,cell_area_um2,405767
lpc_path_161_eco1,core_area_um2,923874
lpc_path_161_eco1,die_area_um2,947193
lpc_path_161_eco1,excepted_endpoints,2374
lpc_path_161_eco1,exceptions,12
lpc_path_161_eco1,hold_slack_ns,0.074094
lpc_path_161_eco1,max_delays_ns,82.2004
lpc_path_161_eco1,period_ns,6.2004
lpc_path_161_eco1,power_mw,25.7339
lpc_path_161_eco1,setup_slack_ns,0.196241
lpc_path_161_eco1,synth_cells,20118
lpc_path_161_eco1,timed_endpoints,23158
lpc_path_161_eco1,wire_length_um,1.34193e+06
lpc_path_eco1,bench_latency_cycles,18
lpc_path_eco1,bench_latency_spread_cycles,0
lpc_path_eco1,bench_mbist_cycles,10248
lpc_path_eco1,bench_sample_cycles,8
lpc_path_eco1,bench_update_cycles,6479
lpc_path_eco1,cell_area_um2,405767
lpc_path_eco1,core_area_um2,923874
lpc_path_eco1,die_area_um2,947193
lpc_path_eco1,excepted_endpoints,2374
lpc_path_eco1,exceptions,12
lpc_path_eco1,hold_slack_ns,0.074094
lpc_path_eco1,max_delays_ns,83.2338
lpc_path_eco1,period_ns,7.2338
lpc_path_eco1,power_mw,22.9289
lpc_path_eco1,setup_slack_ns,1.22964
lpc_path_eco1,synth_cells,20118
lpc_path_eco1,timed_endpoints,23158
lpc_path_eco1,wire_length_um,1.34193e+06
lpc_top,bench_latency_cycles,18
lpc_top,bench_latency_spread_cycles,0
lpc_top,bench_mbist_cycles,10248
lpc_top,bench_sample_cycles,8
lpc_top,bench_update_cycles,6479
lpc_top,cell_area_um2,421692
lpc_top,core_area_um2,4.71909e+06
lpc_top,die_area_um2,4.78054e+06
lpc_top,excepted_endpoints,4416
lpc_top,exceptions,17
lpc_top,hold_slack_ns,0.078078
lpc_top,max_delays_ns,67.2338
lpc_top,period_ns,7.2338
lpc_top,power_mw,105.182
lpc_top,setup_slack_ns,1.16439
lpc_top,synth_cells,13651
lpc_top,timed_endpoints,33308
lpc_top,wire_length_um,1.98876e+06
lpc_top_161,bench_latency_cycles,18
lpc_top_161,bench_latency_spread_cycles,0
lpc_top_161,bench_mbist_cycles,10248
lpc_top_161,bench_sample_cycles,8
lpc_top_161,bench_update_cycles,6477
lpc_top_161,cell_area_um2,421692
lpc_top_161,core_area_um2,4.71909e+06
lpc_top_161,die_area_um2,4.78054e+06
lpc_top_161,excepted_endpoints,4416
lpc_top_161,exceptions,17
lpc_top_161,hold_slack_ns,0.078078
lpc_top_161,max_delays_ns,66.2004
lpc_top_161,period_ns,6.2004
lpc_top_161,power_mw,118.105
lpc_top_161,setup_slack_ns,0.130985
lpc_top_161,synth_cells,13651
lpc_top_161,timed_endpoints,33308
lpc_top_161,wire_length_um,1.98876e+06
lpc_top_161_eco1,bench_latency_cycles,18
lpc_top_161_eco1,bench_latency_spread_cycles,0
lpc_top_161_eco1,bench_mbist_cycles,10248
lpc_top_161_eco1,bench_sample_cycles,8
lpc_top_161_eco1,bench_update_cycles,6477
lpc_top_161_eco1,cell_area_um2,421692
lpc_top_161_eco1,core_area_um2,4.71909e+06
lpc_top_161_eco1,die_area_um2,4.78054e+06
lpc_top_161_eco1,excepted_endpoints,4416
lpc_top_161_eco1,exceptions,17
lpc_top_161_eco1,hold_slack_ns,0.077751
lpc_top_161_eco1,max_delays_ns,66.2004
lpc_top_161_eco1,period_ns,6.2004
lpc_top_161_eco1,power_mw,118.144
lpc_top_161_eco1,setup_slack_ns,0.130985
lpc_top_161_eco1,synth_cells,13651
lpc_top_161_eco1,timed_endpoints,33308
lpc_top_161_eco1,wire_length_um,1.98876e+06
lpc_top_eco1,bench_latency_cycles,18
lpc_top_eco1,bench_latency_spread_cycles,0
lpc_top_eco1,bench_mbist_cycles,10248
lpc_top_eco1,bench_sample_cycles,8
lpc_top_eco1,bench_update_cycles,6479
lpc_top_eco1,cell_area_um2,421692
lpc_top_eco1,core_area_um2,4.71909e+06
lpc_top_eco1,die_area_um2,4.78054e+06
lpc_top_eco1,excepted_endpoints,4416
lpc_top_eco1,exceptions,17
lpc_top_eco1,hold_slack_ns,0.077751
lpc_top_eco1,max_delays_ns,67.2338
lpc_top_eco1,period_ns,7.2338
lpc_top_eco1,power_mw,105.218
lpc_top_eco1,setup_slack_ns,1.16439
lpc_top_eco1,synth_cells,13651
lpc_top_eco1,timed_endpoints,33308
lpc_top_eco1,wire_length_um,1.98876e+06
