name,figure,value
stirc,bench_bist_cycles,3006
stirc,bench_bist_hold_cycles,2581
stirc,bench_burst_cycles,2512
stirc,bench_header_gap_cycles,0
stirc,bench_latency_cycles,2850
stirc,cell_area_um2,130444
stirc,core_area_um2,9.65312e+06
stirc,die_area_um2,9.92781e+06
stirc,excepted_endpoints,4148
stirc,exceptions,32
stirc,hold_slack_ns,0.102104
stirc,max_delays_ns,197.518
stirc,period_ns,7.518
stirc,power_mw,103.322
stirc,setup_slack_ns,0.864949
stirc,synth_cells,5093
stirc,timed_endpoints,19601
stirc,wire_length_um,915775
stirc_lane,bench_burst_cycles,2508
stirc_lane,bench_latency_cycles,2846
stirc_lane,cell_area_um2,775609
stirc_lane,core_area_um2,1.91895e+06
stirc_lane,die_area_um2,1.98024e+06
stirc_lane,excepted_endpoints,12
stirc_lane,exceptions,12
stirc_lane,hold_slack_ns,0.03427
stirc_lane,max_delays_ns,7.518
stirc_lane,period_ns,7.518
stirc_lane,power_mw,23.5764
stirc_lane,setup_slack_ns,0.404886
stirc_lane,synth_cells,39638
stirc_lane,timed_endpoints,71455
stirc_lane,wire_length_um,2.61571e+06
