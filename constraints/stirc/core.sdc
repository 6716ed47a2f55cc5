source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# sample stream from the down-converter
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set sample_outputs [get_ports smp_ready]

# decision stream to the channel decoder
set decision_inputs [get_ports dec_ready]
set decision_outputs [get_ports {dec_valid dec_data[*] dec_first dec_last}]

if {$mode in {shift capture}} {
    set_input_delay {*}$core -max 16.0 [concat $sample_inputs $decision_inputs]
    set_output_delay {*}$core -max 16.0 [concat $sample_outputs $decision_outputs]
} else {
    set_input_delay {*}$core -max 3.4 $sample_inputs
    set_output_delay {*}$core -max 3.4 $sample_outputs
    set_input_delay {*}$core -max 3.0 $decision_inputs
    set_output_delay {*}$core -max 3.0 $decision_outputs
}
set_input_delay {*}$core -min 0.0 [concat $sample_inputs $decision_inputs]
set_output_delay {*}$core -min 0.0 [concat $sample_outputs $decision_outputs]

# core reset
if {$mode in {shift capture}} {
    set_input_delay {*}$core -max 16.0 [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
} else {
    # The core reset is asserted asynchronously and released through the two-flop
    # synchronizers (u_rst_core and each lane's own), so it is bounded to one core
    # period and has no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
