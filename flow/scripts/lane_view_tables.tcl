# the lane view's clock tree tables (min or max_clock_tree_path, rising
# clock) as slews and latencies, and a latency at a given slew
proc lane_tree_table {text kind} {
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*(\w*)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;}]
  if {![regexp $pattern $text -> template table]} {
    utl::error FLW 951 "lane view: no ${kind}_clock_tree_path"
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
