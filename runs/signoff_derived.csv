name,figure,value
lpc_path,bench_latency_cycles,18
lpc_path,bench_latency_spread_cycles,0
lpc_path,bench_mbist_cycles,10248
lpc_path,bench_sample_cycles,8
lpc_path,bench_update_cycles,6479
lpc_path,cell_area_um2,404758
lpc_path,core_area_um2,926269
lpc_path,die_area_um2,949617
lpc_path,excepted_endpoints,2376
lpc_path,exceptions,12
lpc_path,hold_slack_ns,0.060938
lpc_path,max_delays_ns,83.2338
lpc_path,period_ns,7.2338
lpc_path,power_mw,22.876
lpc_path,setup_slack_ns,1.25269
lpc_path,synth_cells,20025
lpc_path,timed_endpoints,23331
lpc_path,wire_length_um,1.32623e+06
lpc_path_161,bench_latency_cycles,18
lpc_path_161,bench_latency_spread_cycles,0
lpc_path_161,bench_mbist_cycles,10248
lpc_path_161,bench_sample_cycles,8
lpc_path_161,bench_update_cycles,6477
lpc_path_161,cell_area_um2,404758
lpc_path_161,core_area_um2,926269
lpc_path_161,die_area_um2,949617
lpc_path_161,excepted_endpoints,2376
lpc_path_161,exceptions,12
lpc_path_161,hold_slack_ns,0.060938
lpc_path_161,max_delays_ns,82.2004
lpc_path_161,period_ns,6.2004
lpc_path_161,power_mw,25.6808
lpc_path_161,setup_slack_ns,0.219291
lpc_path_161,synth_cells,20025
lpc_path_161,timed_endpoints,23331
lpc_path_161,wire_length_um,1.32623e+06
lpc_path_161_eco1,bench_latency_cycles,18
lpc_path_161_eco1,bench_latency_spread_cycles,0
lpc_path_161_eco1,bench_mbist_cycles,10248
lpc_path_161_eco1,bench_sample_cycles,8
lpc_path_161_eco1,bench_update_cycles,6477
lpc_path_161_eco1,cell_area_um2,404758
lpc_path_161_eco1,core_area_um2,926269
lpc_path_161_eco1,die_area_um2,949617
lpc_path_161_eco1,excepted_endpoints,2378
lpc_path_161_eco1,exceptions,12
lpc_path_161_eco1,hold_slack_ns,0.061051
lpc_path_161_eco1,max_delays_ns,82.2004
lpc_path_161_eco1,period_ns,6.2004
lpc_path_161_eco1,power_mw,25.6925
lpc_path_161_eco1,setup_slack_ns,0.217943
lpc_path_161_eco1,synth_cells,20014
lpc_path_161_eco1,timed_endpoints,23340
lpc_path_161_eco1,wire_length_um,1.33391e+06
lpc_path_eco1,bench_latency_cycles,18
lpc_path_eco1,bench_latency_spread_cycles,0
lpc_path_eco1,bench_mbist_cycles,10248
lpc_path_eco1,bench_sample_cycles,8
lpc_path_eco1,bench_update_cycles,6479
lpc_path_eco1,cell_area_um2,404758
lpc_path_eco1,core_area_um2,926269
lpc_path_eco1,die_area_um2,949617
lpc_path_eco1,excepted_endpoints,2378
lpc_path_eco1,exceptions,12
lpc_path_eco1,hold_slack_ns,0.061051
lpc_path_eco1,max_delays_ns,83.2338
lpc_path_eco1,period_ns,7.2338
lpc_path_eco1,power_mw,22.8866
lpc_path_eco1,setup_slack_ns,1.25134
lpc_path_eco1,synth_cells,20014
lpc_path_eco1,timed_endpoints,23340
lpc_path_eco1,wire_length_um,1.33391e+06
lpc_top,bench_latency_cycles,18
lpc_top,bench_latency_spread_cycles,0
lpc_top,bench_mbist_cycles,10248
lpc_top,bench_sample_cycles,8
lpc_top,bench_update_cycles,6479
lpc_top,cell_area_um2,415472
lpc_top,core_area_um2,4.74253e+06
lpc_top,die_area_um2,4.80413e+06
lpc_top,excepted_endpoints,4428
lpc_top,exceptions,17
lpc_top,hold_slack_ns,0.048884
lpc_top,max_delays_ns,67.2338
lpc_top,period_ns,7.2338
lpc_top,power_mw,104.822
lpc_top,setup_slack_ns,1.0798
lpc_top,synth_cells,13193
lpc_top,timed_endpoints,31556
lpc_top,wire_length_um,2.04243e+06
lpc_top_161,bench_latency_cycles,18
lpc_top_161,bench_latency_spread_cycles,0
lpc_top_161,bench_mbist_cycles,10248
lpc_top_161,bench_sample_cycles,8
lpc_top_161,bench_update_cycles,6477
lpc_top_161,cell_area_um2,415472
lpc_top_161,core_area_um2,4.74253e+06
lpc_top_161,die_area_um2,4.80413e+06
lpc_top_161,excepted_endpoints,4428
lpc_top_161,exceptions,17
lpc_top_161,hold_slack_ns,0.048884
lpc_top_161,max_delays_ns,66.2004
lpc_top_161,period_ns,6.2004
lpc_top_161,power_mw,117.696
lpc_top_161,setup_slack_ns,0.046398
lpc_top_161,synth_cells,13193
lpc_top_161,timed_endpoints,31556
lpc_top_161,wire_length_um,2.04243e+06
lpc_top_161_eco1,bench_latency_cycles,18
lpc_top_161_eco1,bench_latency_spread_cycles,0
lpc_top_161_eco1,bench_mbist_cycles,10248
lpc_top_161_eco1,bench_sample_cycles,8
lpc_top_161_eco1,bench_update_cycles,6477
lpc_top_161_eco1,cell_area_um2,415472
lpc_top_161_eco1,core_area_um2,4.74253e+06
lpc_top_161_eco1,die_area_um2,4.80413e+06
lpc_top_161_eco1,excepted_endpoints,4428
lpc_top_161_eco1,exceptions,17
lpc_top_161_eco1,hold_slack_ns,0.048884
lpc_top_161_eco1,max_delays_ns,66.2004
lpc_top_161_eco1,period_ns,6.2004
lpc_top_161_eco1,power_mw,117.743
lpc_top_161_eco1,setup_slack_ns,0.046398
lpc_top_161_eco1,synth_cells,13193
lpc_top_161_eco1,timed_endpoints,31556
lpc_top_161_eco1,wire_length_um,2.04243e+06
lpc_top_eco1,bench_latency_cycles,18
lpc_top_eco1,bench_latency_spread_cycles,0
lpc_top_eco1,bench_mbist_cycles,10248
lpc_top_eco1,bench_sample_cycles,8
lpc_top_eco1,bench_update_cycles,6479
lpc_top_eco1,cell_area_um2,415472
lpc_top_eco1,core_area_um2,4.74253e+06
lpc_top_eco1,die_area_um2,4.80413e+06
lpc_top_eco1,excepted_endpoints,4428
lpc_top_eco1,exceptions,17
lpc_top_eco1,hold_slack_ns,0.048884
lpc_top_eco1,max_delays_ns,67.2338
lpc_top_eco1,period_ns,7.2338
lpc_top_eco1,power_mw,104.865
lpc_top_eco1,setup_slack_ns,1.0798
lpc_top_eco1,synth_cells,13193
lpc_top_eco1,timed_endpoints,31556
lpc_top_eco1,wire_length_um,2.04243e+06
