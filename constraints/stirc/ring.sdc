set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# in scan the ring node is clocked and reset from the core clock and the tester
if {$mode in {shift capture}} {
    set_input_delay {*}$core -max 16.0 [concat $ring_inputs [get_ports ring_rst_n]]
    set_input_delay {*}$core -min 0.0 [concat $ring_inputs [get_ports ring_rst_n]]
    set_output_delay {*}$core -max 16.0 $ring_outputs
    set_output_delay {*}$core -min 0.0 $ring_outputs
} else {
    # ring ports
    set ring [at_mean_arrival ring_clk]
    set_input_delay {*}$ring -max 22.0 $ring_inputs
    set_input_delay {*}$ring -min 0.0 $ring_inputs
    set_output_delay {*}$ring -max 22.0 $ring_outputs
    set_output_delay {*}$ring -min 0.0 $ring_outputs

    # ring reset
    # The ring reset is asserted asynchronously and released through the u_rst_ring
    # synchronizer, so it is bounded to one ring period and has no hold check.
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    set_false_path -hold -from [get_ports ring_rst_n]

    # ring node and core registers
    # The request and acknowledge toggles, and the core reset's state, cross through
    # two-flop synchronizers, and the address, data and status that go with them are
    # held from before the toggle until after it is seen. The ring reset leaves the
    # request and its fields as they are, and the core reset, which clears them with
    # the core side, is released while the node can start no request. With scan_en
    # low the scan data checks stay, so the scan hop between ring and core flops at
    # its lockup latch is the same kind of path. Each is bounded to one core period
    # and has no hold check.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
