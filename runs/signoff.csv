name,figure,value
wsu_lane,bench_slot_cycles,1509
wsu_lane,cell_area_um2,16903
wsu_lane,core_area_um2,33038
wsu_lane,die_area_um2,33482
wsu_lane,excepted_endpoints,88
wsu_lane,exceptions,12
wsu_lane,hold_slack_ns,0.004144
wsu_lane,max_delays_ns,0.714
wsu_lane,period_ns,0.714
wsu_lane,power_mw,51.9099
wsu_lane,setup_slack_ns,0.013024
wsu_lane,synth_cells,100499
wsu_lane,timed_endpoints,149634
wsu_lane,wire_length_um,625280
