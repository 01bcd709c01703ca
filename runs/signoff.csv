name,figure,value
txps,bench_latency_cycles,7
txps,bench_stream_start_ns,1312
txps,bench_symbols_per_cycle,8
txps,bench_workload_end_ns,5245
txps,cell_area_um2,9584.63
txps,core_area_um2,22166.8
txps,die_area_um2,24989.5
txps,excepted_endpoints,344
txps,exceptions,14
txps,hold_slack_ns,0.011912
txps,max_delays_ns,11
txps,period_ns,1
txps,power_mw,54.2676
txps,setup_slack_ns,0.090462
txps,synth_cells,52428
txps,timed_endpoints,29572
txps,wire_length_um,518407
txps_1200,bench_latency_cycles,7
txps_1200,bench_stream_start_ns,1278
txps_1200,bench_symbols_per_cycle,8
txps_1200,bench_workload_end_ns,4888
txps_1200,cell_area_um2,9537.93
txps_1200,core_area_um2,22166.8
txps_1200,die_area_um2,24989.5
txps_1200,excepted_endpoints,344
txps_1200,exceptions,14
txps_1200,hold_slack_ns,0.012704
txps_1200,max_delays_ns,10.833
txps_1200,period_ns,0.833
txps_1200,power_mw,66.0544
txps_1200,setup_slack_ns,0.044263
txps_1200,synth_cells,52409
txps_1200,timed_endpoints,29572
txps_1200,wire_length_um,524699
