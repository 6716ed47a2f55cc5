set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode in {shift capture}} {
    set_input_delay {*}$core -max 16.0 $scan_inputs
    set_input_delay {*}$core -min 0.0 $scan_inputs
    set_output_delay {*}$core -max 16.0 $scan_outputs
    set_output_delay {*}$core -min 0.0 $scan_outputs
} elseif {$mode eq "flow"} {
    # the layout times scan at the operating clock, so that shift paths get hold repair
    set_input_delay {*}$core -max 2.0 [concat $scan_inputs [get_ports scan_en]]
    set_input_delay {*}$core -min 0.0 [concat $scan_inputs [get_ports scan_en]]
    set_output_delay {*}$core -max 2.0 $scan_outputs
    set_output_delay {*}$core -min 0.0 $scan_outputs
} else {
    # Scan data are ignored with scan_en low, and the tester drives none in
    # operation, so the chain inputs are held and the chain outputs, whose delay
    # is the tester's, are left untimed.
    set_case_analysis 0 $scan_inputs
    set_output_delay {*}$core -max 16.0 $scan_outputs
    set_output_delay {*}$core -min 0.0 $scan_outputs
    set_false_path -to $scan_outputs
}

if {$mode eq "shift"} {
    set_input_delay {*}$core -max 16.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}
