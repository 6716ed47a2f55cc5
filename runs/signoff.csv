name,figure,value
stirc_lane,bench_bist_cycles,3006
stirc_lane,bench_bist_hold_cycles,2581
stirc_lane,bench_burst_cycles,2512
stirc_lane,bench_header_gap_cycles,0
stirc_lane,bench_latency_cycles,2850
stirc_lane,cell_area_um2,839697
stirc_lane,core_area_um2,2.05371e+06
stirc_lane,die_area_um2,2.11711e+06
stirc_lane,excepted_endpoints,12
stirc_lane,exceptions,12
stirc_lane,hold_slack_ns,0.007268
stirc_lane,max_delays_ns,7.518
stirc_lane,period_ns,7.518
stirc_lane,power_mw,48.0017
stirc_lane,setup_slack_ns,0.362338
stirc_lane,synth_cells,47828
stirc_lane,timed_endpoints,71195
stirc_lane,wire_length_um,2.8551e+06
