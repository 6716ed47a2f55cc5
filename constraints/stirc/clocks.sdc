# core clock, 133 MHz in operation and 25 MHz in scan
if {$mode in {shift capture}} {
    set core_period 40.0
    set core_setup_uncertainty 1.2
} else {
    set core_period 7.518
    set core_setup_uncertainty 0.226
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# configuration ring, asynchronous; in scan the ring domain runs on clk
set ring_period 50.0
if {$mode ni {shift capture}} {
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
    set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
}

# test access port, asynchronous
set tck_period 100.0
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 3.0 [get_clocks jtag_tck]
set_clock_uncertainty -hold 0.05 [get_clocks jtag_tck]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
