# lane clock pins against the top's registers
#
# The tree balances each lane by its latest flop (the view's
# max_clock_tree_path), and the lane's flops spread over 0.25 ns below that,
# so the top's registers came out up to 0.38 ns after the middle of a lane's
# flops at the slow corner, against the top's share of 0.3 ns. A lane whose
# middle arrival is more than lane_clock_margin ahead of the latest top
# register takes buffers ahead of its clock pin, one at a time.
set lane_clock_margin 0.22
set lane_clock_buffer sg13g2_buf_2

# the view's clock tree tables for a rising clock, by slew
set lane_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *stirc_lane_slow.lib]
set view [open $lane_lib]
set text [read $view]
close $view
source [file join [file dirname [info script]] lane_view_tables.tcl]
set ::earliest_table [lane_tree_table $text min]
set ::latest_table [lane_tree_table $text max]

proc latest_top_register {} {
  set latest 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} {
      continue
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc lane_middle {pin} {
  set slew [get_property $pin slew_max_rise]
  set middle [expr {([lane_tree_value $::earliest_table $slew] + [lane_tree_value $::latest_table $slew]) / 2.0}]
  return [expr {[get_property $pin arrival_max_rise] + $middle}]
}

set latest [latest_top_register]
set added 0
set lanes {}
foreach cell [get_cells u_lane*] {
  lappend lanes [get_full_name $cell]
}
foreach lane [lsort $lanes] {
  for {set round 0} {$round < 4} {incr round} {
    set pin [get_pins $lane/clk]
    set middle [lane_middle $pin]
    if {$latest - $middle <= $lane_clock_margin} {
      break
    }
    set name [string range $lane 2 end]_clock_delay_$round
    insert_buffer -buffer_cell $lane_clock_buffer -load_pins $pin -buffer_name $name -net_name $name
    estimate_parasitics -global_routing
    incr added
  }
  puts [format "lane clock: %s middle %.3f ns, latest top register %.3f ns" $lane [lane_middle [get_pins $lane/clk]] $latest]
}
puts "lane clock: $added buffers ahead of the lane clock pins"
