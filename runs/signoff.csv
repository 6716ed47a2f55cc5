name,figure,value
stirc,bench_bist_cycles,3006
stirc,bench_bist_hold_cycles,2581
stirc,bench_burst_cycles,2512
stirc,bench_header_gap_cycles,0
stirc,bench_latency_cycles,2850
stirc,cell_area_um2,134041
stirc,core_area_um2,1.02565e+07
stirc,die_area_um2,1.05396e+07
stirc,excepted_endpoints,4112
stirc,exceptions,32
stirc,hold_slack_ns,0.088642
stirc,max_delays_ns,197.518
stirc,period_ns,7.518
stirc,power_mw,213.544
stirc,setup_slack_ns,1.11911
stirc,synth_cells,5093
stirc,timed_endpoints,19586
stirc,wire_length_um,920001
stirc_lane,bench_burst_cycles,2508
stirc_lane,bench_latency_cycles,2846
stirc_lane,cell_area_um2,839697
stirc_lane,core_area_um2,2.05371e+06
stirc_lane,die_area_um2,2.11711e+06
stirc_lane,excepted_endpoints,12
stirc_lane,exceptions,12
stirc_lane,hold_slack_ns,0.007268
stirc_lane,max_delays_ns,7.518
stirc_lane,period_ns,7.518
stirc_lane,power_mw,51.1464
stirc_lane,setup_slack_ns,0.362338
stirc_lane,synth_cells,47828
stirc_lane,timed_endpoints,71195
stirc_lane,wire_length_um,2.8551e+06
