name,figure,value
txps,bench_latency_cycles,7
txps,bench_stream_start_ns,1314
txps,bench_symbols_per_cycle,8
txps,bench_workload_end_ns,5247
txps,cell_area_um2,9490.94
txps,core_area_um2,22166.8
txps,die_area_um2,24989.5
txps,excepted_endpoints,352
txps,exceptions,14
txps,hold_slack_ns,0.014928
txps,max_delays_ns,11
txps,period_ns,1
txps,power_mw,53.9146
txps,setup_slack_ns,0.095066
txps,synth_cells,52447
txps,timed_endpoints,29588
txps,wire_length_um,521244
txps_1200,bench_latency_cycles,7
txps_1200,bench_stream_start_ns,1280
txps_1200,bench_symbols_per_cycle,8
txps_1200,bench_workload_end_ns,4888
txps_1200,cell_area_um2,9561.77
txps_1200,core_area_um2,22166.8
txps_1200,die_area_um2,24989.5
txps_1200,excepted_endpoints,352
txps_1200,exceptions,14
txps_1200,hold_slack_ns,0.014334
txps_1200,max_delays_ns,10.833
txps_1200,period_ns,0.833
txps_1200,power_mw,65.7689
txps_1200,setup_slack_ns,0.016478
txps_1200,synth_cells,52547
txps_1200,timed_endpoints,29588
txps_1200,wire_length_um,531310
