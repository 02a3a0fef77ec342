name,figure,value
lpc_path,bench_latency_cycles,18
lpc_path,bench_latency_spread_cycles,0
lpc_path,bench_mbist_cycles,10248
lpc_path,bench_sample_cycles,8
lpc_path,bench_update_cycles,6479
lpc_path,cell_area_um2,395358
lpc_path,core_area_um2,924165
lpc_path,die_area_um2,947498
lpc_path,excepted_endpoints,2334
lpc_path,exceptions,12
lpc_path,hold_slack_ns,0.044044
lpc_path,max_delays_ns,83.2338
lpc_path,period_ns,7.2338
lpc_path,power_mw,28.5222
lpc_path,setup_slack_ns,0.593157
lpc_path,synth_cells,19623
lpc_path,timed_endpoints,23454
lpc_path,wire_length_um,1.23646e+06
lpc_top,bench_latency_cycles,18
lpc_top,bench_latency_spread_cycles,0
lpc_top,bench_mbist_cycles,10248
lpc_top,bench_sample_cycles,8
lpc_top,bench_update_cycles,6479
lpc_top,cell_area_um2,408509
lpc_top,core_area_um2,4.85985e+06
lpc_top,die_area_um2,4.9222e+06
lpc_top,excepted_endpoints,4370
lpc_top,exceptions,17
lpc_top,hold_slack_ns,0.089918
lpc_top,max_delays_ns,67.2338
lpc_top,period_ns,7.2338
lpc_top,power_mw,139.138
lpc_top,setup_slack_ns,0.168015
lpc_top,synth_cells,15445
lpc_top,timed_endpoints,31385
lpc_top,wire_length_um,2.00215e+06
