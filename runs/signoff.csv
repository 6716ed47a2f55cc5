name,figure,value
stirc,bench_bist_cycles,3006
stirc,bench_bist_hold_cycles,2581
stirc,bench_burst_cycles,2488
stirc,bench_header_gap_cycles,0
stirc,bench_latency_cycles,2833
stirc,cell_area_um2,132740
stirc,core_area_um2,9.65312e+06
stirc,die_area_um2,9.92781e+06
stirc,excepted_endpoints,4338
stirc,exceptions,32
stirc,hold_slack_ns,0.107845
stirc,max_delays_ns,197.518
stirc,period_ns,7.518
stirc,power_mw,101.606
stirc,setup_slack_ns,0.93012
stirc,synth_cells,5139
stirc,timed_endpoints,19743
stirc,wire_length_um,909139
stirc128,bench_bist_cycles,3006
stirc128,bench_bist_hold_cycles,2581
stirc128,bench_burst_cycles,1580
stirc128,bench_header_gap_cycles,0
stirc128,bench_latency_cycles,1925
stirc128,cell_area_um2,133752
stirc128,core_area_um2,1.01348e+07
stirc128,die_area_um2,1.04162e+07
stirc128,excepted_endpoints,4362
stirc128,exceptions,32
stirc128,hold_slack_ns,0.104375
stirc128,max_delays_ns,197.518
stirc128,period_ns,7.518
stirc128,power_mw,116.878
stirc128,setup_slack_ns,0.808431
stirc128,synth_cells,5139
stirc128,timed_endpoints,19753
stirc128,wire_length_um,918398
stirc128_lane,bench_burst_cycles,1576
stirc128_lane,bench_latency_cycles,1921
stirc128_lane,cell_area_um2,842747
stirc128_lane,core_area_um2,2.03249e+06
stirc128_lane,die_area_um2,2.09563e+06
stirc128_lane,excepted_endpoints,12
stirc128_lane,exceptions,12
stirc128_lane,hold_slack_ns,0.085369
stirc128_lane,max_delays_ns,7.518
stirc128_lane,period_ns,7.518
stirc128_lane,power_mw,26.8693
stirc128_lane,setup_slack_ns,0.12866
stirc128_lane,synth_cells,44950
stirc128_lane,timed_endpoints,73303
stirc128_lane,wire_length_um,2.94139e+06
stirc_lane,bench_burst_cycles,2484
stirc_lane,bench_latency_cycles,2829
stirc_lane,cell_area_um2,778962
stirc_lane,core_area_um2,1.9216e+06
stirc_lane,die_area_um2,1.98296e+06
stirc_lane,excepted_endpoints,12
stirc_lane,exceptions,12
stirc_lane,hold_slack_ns,0.077413
stirc_lane,max_delays_ns,7.518
stirc_lane,period_ns,7.518
stirc_lane,power_mw,23.1389
stirc_lane,setup_slack_ns,0.378543
stirc_lane,synth_cells,39803
stirc_lane,timed_endpoints,71731
stirc_lane,wire_length_um,2.64823e+06
