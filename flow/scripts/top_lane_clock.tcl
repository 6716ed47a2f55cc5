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
proc lane_tree_table {text kind} {
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*(\w*)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;}]
  if {![regexp $pattern $text -> template table]} {
    utl::error FLW 951 "lane clock: no ${kind}_clock_tree_path in the lane's view"
  }
  set values [regexp -all -inline {[-0-9.]+} $table]
  set slews {0.0}
  if {[llength $values] > 1} {
    set at [string first "lu_table_template($template)" $text]
    regexp {index_1\s*\(\s*"([^"]*)"} [string range $text $at end] -> index
    set slews [split [string map {" " ""} $index] ,]
  }
  return [list $slews $values]
}
proc lane_tree_value {table slew} {
  lassign $table slews values
  if {[llength $values] == 1 || $slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i] || $i == [llength $slews] - 1} {
      set x0 [lindex $slews [expr {$i - 1}]]
      set x1 [lindex $slews $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}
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
