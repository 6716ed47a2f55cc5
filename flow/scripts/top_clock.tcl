# insertion and skew of the core clock at one corner: every register and
# latch of the top, and every lane flop, taken as the lane's clock pin plus
# the lane's own latency from its view, without the derates
read_db $::env(TOP_DB)
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# from the clock tree on, the flow's estimates follow the extraction rules
if {![string match 3_* $::env(TOP_STAGE)]} {
  source $::env(ROUTER_ESTIMATES_TCL)
}
if {[string match 5_* $::env(TOP_STAGE)] || [string match 6_* $::env(TOP_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# the lane's latency: its max_clock_tree_path table for a rising clock, at the
# slew of the clock at each lane pin
source [file join [file dirname [info script]] lane_view_tables.tcl]
set view [open $::env(TOP_LANE_LIB)]
set latest_table [lane_tree_table [read $view] max]
close $view

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_lane* $name] || [lsearch -exact [get_full_name [get_property $pin clocks]] clk] < 0} {
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] $name]
}
set lane_latency 0.0
foreach pin [get_pins u_lane*/clk] {
  set latency [lane_tree_value $latest_table [get_property $pin slew_max_rise]]
  set lane_latency [expr {max($lane_latency, $latency)}]
  lappend arrivals [list [expr {[get_property $pin arrival_max_rise] + $latency}] "[get_full_name $pin] + lane"]
}
set arrivals [lsort -real -index 0 $arrivals]
set report [open $::env(TOP_CLOCK_REPORT) w]
lassign [lindex $arrivals 0] early early_pin
lassign [lindex $arrivals end] late late_pin
puts $report [format "%s corner: %d sinks of clk, lane latency up to %.3f ns" $::env(TOP_CORNER) [llength $arrivals] $lane_latency]
puts $report [format "insertion %.3f ns (%s), earliest %.3f ns (%s), skew %.3f ns" $late $late_pin $early $early_pin [expr {$late - $early}]]
set own {}
foreach entry $arrivals {
  if {![string match {* + lane} [lindex $entry 1]]} {
    lappend own $entry
  }
}
puts $report [format "the top's own registers and latches: %.3f to %.3f ns" [lindex $own 0 0] [lindex $own end 0]]
foreach pin [get_pins u_lane*/clk] {
  puts $report [format "  %s %.3f ns at the pin" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts $report "earliest and latest sinks:"
foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
  puts $report [format "  %.3f %s" {*}$entry]
}
close $report
