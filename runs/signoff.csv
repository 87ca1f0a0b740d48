name,figure,value
cfr_tile,cell_area_um2,2432.12
cfr_tile,core_area_um2,3507.36
cfr_tile,die_area_um2,3685.97
cfr_tile,excepted_endpoints,0
cfr_tile,exceptions,2
cfr_tile,hold_slack_ns,0.009713
cfr_tile,period_ns,1
cfr_tile,power_mw,13.1065
cfr_tile,setup_slack_ns,0.000416
cfr_tile,synth_cells,18392
cfr_tile,timed_endpoints,4158
cfr_tile,wire_length_um,81543.1
cfr_top,bench_data_path_latency_cycles,4
cfr_top,bench_loop_latency_cycles,11
cfr_top,bench_loop_latency_spread_cycles,0
cfr_top,bench_loop_latency_worst_cycles,11
cfr_top,bench_symbols_per_cycle,16
cfr_top,cell_area_um2,4836.05
cfr_top,core_area_um2,117607
cfr_top,die_area_um2,119123
cfr_top,excepted_endpoints,2334
cfr_top,exceptions,12
cfr_top,hold_slack_ns,0.003675
cfr_top,max_delays_ns,11
cfr_top,period_ns,1
cfr_top,power_mw,237.145
cfr_top,setup_slack_ns,0.003134
cfr_top,synth_cells,28402
cfr_top,timed_endpoints,19238
cfr_top,wire_length_um,434620
