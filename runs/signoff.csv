name,figure,value
lpc_path,bench_latency_cycles,18
lpc_path,bench_latency_spread_cycles,0
lpc_path,bench_mbist_cycles,10248
lpc_path,bench_sample_cycles,8
lpc_path,bench_update_cycles,6479
lpc_path,cell_area_um2,398090
lpc_path,core_area_um2,923874
lpc_path,die_area_um2,947193
lpc_path,excepted_endpoints,2376
lpc_path,exceptions,12
lpc_path,hold_slack_ns,0.051793
lpc_path,max_delays_ns,83.2338
lpc_path,period_ns,7.2338
lpc_path,power_mw,22.2546
lpc_path,setup_slack_ns,0.63045
lpc_path,synth_cells,19725
lpc_path,timed_endpoints,23331
lpc_path,wire_length_um,1.29761e+06
lpc_path_eco1,bench_latency_cycles,18
lpc_path_eco1,bench_latency_spread_cycles,0
lpc_path_eco1,bench_mbist_cycles,10248
lpc_path_eco1,bench_sample_cycles,8
lpc_path_eco1,bench_update_cycles,6479
lpc_path_eco1,cell_area_um2,403064
lpc_path_eco1,core_area_um2,923874
lpc_path_eco1,die_area_um2,947193
lpc_path_eco1,excepted_endpoints,2378
lpc_path_eco1,exceptions,12
lpc_path_eco1,hold_slack_ns,0.042059
lpc_path_eco1,max_delays_ns,83.2338
lpc_path_eco1,period_ns,7.2338
lpc_path_eco1,power_mw,22.5947
lpc_path_eco1,setup_slack_ns,0.7267
lpc_path_eco1,synth_cells,19586
lpc_path_eco1,timed_endpoints,23340
lpc_path_eco1,wire_length_um,1.31461e+06
lpc_top,bench_latency_cycles,18
lpc_top,bench_latency_spread_cycles,0
lpc_top,bench_mbist_cycles,10248
lpc_top,bench_sample_cycles,8
lpc_top,bench_update_cycles,6479
lpc_top,cell_area_um2,414948
lpc_top,core_area_um2,4.71909e+06
lpc_top,die_area_um2,4.78054e+06
lpc_top,excepted_endpoints,4428
lpc_top,exceptions,17
lpc_top,hold_slack_ns,0.051189
lpc_top,max_delays_ns,67.2338
lpc_top,period_ns,7.2338
lpc_top,power_mw,104.426
lpc_top,setup_slack_ns,0.553028
lpc_top,synth_cells,12961
lpc_top,timed_endpoints,31556
lpc_top,wire_length_um,2.02279e+06
lpc_top_eco1,bench_latency_cycles,18
lpc_top_eco1,bench_latency_spread_cycles,0
lpc_top_eco1,bench_mbist_cycles,10248
lpc_top_eco1,bench_sample_cycles,8
lpc_top_eco1,bench_update_cycles,6479
lpc_top_eco1,cell_area_um2,414948
lpc_top_eco1,core_area_um2,4.71909e+06
lpc_top_eco1,die_area_um2,4.78054e+06
lpc_top_eco1,excepted_endpoints,4428
lpc_top_eco1,exceptions,17
lpc_top_eco1,hold_slack_ns,0.051189
lpc_top_eco1,max_delays_ns,67.2338
lpc_top_eco1,period_ns,7.2338
lpc_top_eco1,power_mw,104.463
lpc_top_eco1,setup_slack_ns,0.553028
lpc_top_eco1,synth_cells,12961
lpc_top_eco1,timed_endpoints,31556
lpc_top_eco1,wire_length_um,2.02279e+06
