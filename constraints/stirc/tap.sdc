set tap [at_mean_arrival jtag_tck]

# tap ports
# The tester samples TDO on the rising edge of TCK, half a period after the TAP
# launches it on the falling edge.
set_input_delay {*}$tap -max 45.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -max 45.0 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$tap -min 0.0 [get_ports {jtag_tdo jtag_tdo_en}]

# tap reset
if {$mode in {jtag bist flow}} {
    # TRST resets and releases the TAP controller and instruction register directly,
    # without a synchronizer, which would swallow the first TCK edges. IEEE 1149.1
    # holds TMS high while TRST rises, so every flop stays in Test-Logic-Reset
    # whichever edge sees the release. The release is bounded to one TCK period
    # and has no hold check.
    set_max_delay $tck_period -ignore_clock_latency -from [get_ports jtag_trst_n]
    set_false_path -hold -from [get_ports jtag_trst_n]
}

# tap and core
# The BIST start pulse and the done flag cross through two-flop synchronizers, and
# the pass and fail flags are held from before done rises until the next start.
# The core reset clears the start pulse and the TAP's done at once, and their
# release is taken like a synchronized input. Each such path is bounded to one
# core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
