name,figure,value
txps,bench_latency_cycles,7
txps,bench_symbols_per_cycle,8
txps,cell_area_um2,9515.86
txps,core_area_um2,22166.8
txps,die_area_um2,24989.5
txps,excepted_endpoints,344
txps,exceptions,14
txps,hold_slack_ns,0.016085
txps,max_delays_ns,11
txps,period_ns,1
txps,power_mw,60.9658
txps,setup_slack_ns,0.088427
txps,synth_cells,51417
txps,timed_endpoints,29424
txps,wire_length_um,506694
