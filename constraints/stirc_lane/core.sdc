source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Budgets follow the top's floorplan. The dispatcher's register in the west column
# reaches the farthest lane's sample pins through about 1.2 mm of buffered wire
# (0.5 ns clock to output, 2.5 ns wire, 0.4 ns margin), and its lane select needs
# smp_ready as early. The merger's select and registers in the east column take
# the decision stream and give dec_ready within 3.0 ns. The configuration, status
# and BIST registers sit in the south strip, up to 2 mm from u_lane3's pins, and
# the lane registers them at its pins (4.5 ns). In scan the top's ports have 16 ns
# and the farthest lane is up to 3 ns of wire further in (19 ns).
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set sample_outputs [get_ports smp_ready]
set decision_inputs [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last}]
set control_inputs [get_ports {cfg_diag_load[*] bist_sel bist_men bist_wen bist_ren bist_addr[*] bist_data bist_cmp bist_clear}]
set control_outputs [get_ports {sts_idle sts_drop bist_fail[*]}]
set inputs [concat $sample_inputs $decision_inputs $control_inputs]
set outputs [concat $sample_outputs $decision_outputs $control_outputs]

if {$mode in {shift capture}} {
    set_input_delay {*}$core -max 19.0 $inputs
    set_output_delay {*}$core -max 19.0 $outputs
} else {
    set_input_delay {*}$core -max 3.4 $sample_inputs
    set_output_delay {*}$core -max 3.4 $sample_outputs
    set_input_delay {*}$core -max 3.0 $decision_inputs
    set_output_delay {*}$core -max 3.0 $decision_outputs
    set_input_delay {*}$core -max 4.5 $control_inputs
    set_output_delay {*}$core -max 4.5 $control_outputs
}
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -min 0.0 $outputs

# lane reset
if {$mode in {shift capture}} {
    set_input_delay {*}$core -max 19.0 [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
} else {
    # The lane reset is asserted asynchronously and released through the lane's
    # own two-flop synchronizer (u_rst_sync), so it is bounded to one core period
    # and has no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
