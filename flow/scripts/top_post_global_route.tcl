# clock tree evened out on the global routes
#
# The tree is built on placement estimates, and on the global routes its trunk
# to the lane pins came out 0.2 to 0.3 ns slower than the branches to the
# top's own registers (skew 0.37 ns against the top's 0.3 ns). The tree is
# retuned by skew alone, and hold is repaired again on the new tree.
global_route -start_incremental
estimate_parasitics -global_routing
set ::env(CLOCK_RETUNE_SKEW) 0.15
source $::env(ROUTER_CLOCK_RETUNE_TCL)
estimate_parasitics -global_routing
source [file join [file dirname [info script]] top_lane_clock.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew -clock clk
