name,figure,value
kakisa_wsu,bench_capture_samples_per_cycle,20
kakisa_wsu,bench_cycles,21583
kakisa_wsu,bench_mbist_ahb_cycles,2402
kakisa_wsu,bench_mbist_run_cycles,2577
kakisa_wsu,bench_mbist_tap_cycles,6078
kakisa_wsu,bench_overrun_slots,0
kakisa_wsu,cell_area_um2,11346.3
kakisa_wsu,core_area_um2,239607
kakisa_wsu,die_area_um2,239736
kakisa_wsu,excepted_endpoints,22662
kakisa_wsu,exceptions,23
kakisa_wsu,hold_slack_ns,-0.008314
kakisa_wsu,max_delays_ns,0.714
kakisa_wsu,period_ns,0.714
kakisa_wsu,power_mw,59.507
kakisa_wsu,setup_slack_ns,-0.039706
kakisa_wsu,synth_cells,44759
kakisa_wsu,timed_endpoints,157685
kakisa_wsu,wire_length_um,2.46883e+06
wsu_lane,bench_slot_cycles,1509
wsu_lane,cell_area_um2,17469.2
wsu_lane,core_area_um2,33038
wsu_lane,die_area_um2,33482
wsu_lane,excepted_endpoints,88
wsu_lane,exceptions,12
wsu_lane,hold_slack_ns,0.008782
wsu_lane,max_delays_ns,0.714
wsu_lane,period_ns,0.714
wsu_lane,power_mw,52.7935
wsu_lane,setup_slack_ns,0.003558
wsu_lane,synth_cells,100978
wsu_lane,timed_endpoints,149634
wsu_lane,wire_length_um,620493
