set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Each chain enters the lane from a lockup latch of the top beside its pin, which
# passes data on the falling edge of clk, so the chain inputs count from that edge.
set_input_delay {*}$core -clock_fall -max 1.0 $scan_inputs
set_input_delay {*}$core -clock_fall -min 0.0 $scan_inputs

# chain outputs to the top's scan ports
if {$mode in {shift capture}} {
    set_output_delay {*}$core -max 19.0 $scan_outputs
} else {
    set_output_delay {*}$core -max 4.5 $scan_outputs
}
set_output_delay {*}$core -min 0.0 $scan_outputs

# scan enable from the top's port
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 19.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
    # the layout times scan at the operating clock, so that shift paths get hold repair
    set_input_delay {*}$core -max 2.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}
