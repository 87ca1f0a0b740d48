name,figure,value
cfr_tile,cell_area_um2,2334.17
cfr_tile,core_area_um2,3342
cfr_tile,die_area_um2,3685.97
cfr_tile,excepted_endpoints,0
cfr_tile,exceptions,2
cfr_tile,hold_slack_ns,0.00738
cfr_tile,period_ns,1
cfr_tile,power_mw,12.7016
cfr_tile,setup_slack_ns,-0.017675
cfr_tile,synth_cells,17563
cfr_tile,timed_endpoints,4062
cfr_tile,wire_length_um,76793.8
