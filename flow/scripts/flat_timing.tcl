# Flat timing of the top with every lane's netlist linked in, at one mode and
# corner, written to FLAT_REPORT as lines of "name slack startpoint endpoint".
# A session either writes every line or fails; check_flat_timing.tcl judges.

if {![info exists ::env(FLAT_MODE)]} {
  puts stderr "flat timing: FLAT_MODE is not set"
  exit 1
}
set mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(FLAT_CORNER)
if {![file readable $::env(FLAT_CONSTRAINTS)/$mode.sdc]} {
  fail "cannot read $::env(FLAT_CONSTRAINTS)/$mode.sdc"
}

# The SDC's port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# registers by level
set top_registers {}
set lane_registers {}
foreach register [all_registers -cells] {
  if {[string match u_lane* [get_full_name $register]]} {
    lappend lane_registers $register
  } else {
    lappend top_registers $register
  }
}
puts "$mode $corner: [llength $top_registers] top registers, [llength $lane_registers] lane registers"

proc worst {label paths} {
  global report
  if {[llength $paths] == 0} {
    puts $report "$label none"
    puts "$label: no constrained path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%s %.4f %s %s" $label $slack $start $end]
  puts [format "%-20s %8.3f ns  %s -> %s" $label $slack $start $end]
}

set report [open $::env(FLAT_REPORT).new w]
puts $report "mode $mode"
puts $report "corner $corner"

# whole design
worst setup [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
worst hold [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]

# boundary, top register to lane register and back
worst boundary_in_setup [find_timing_paths -from $top_registers -to $lane_registers -path_delay max -sort_by_slack -group_path_count 1]
worst boundary_in_hold [find_timing_paths -from $top_registers -to $lane_registers -path_delay min -sort_by_slack -group_path_count 1]
worst boundary_out_setup [find_timing_paths -from $lane_registers -to $top_registers -path_delay max -sort_by_slack -group_path_count 1]
worst boundary_out_hold [find_timing_paths -from $lane_registers -to $top_registers -path_delay min -sort_by_slack -group_path_count 1]
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)

# worst paths for reading
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -from $top_registers -to $lane_registers -path_delay min_max -digits 3
report_checks -from $lane_registers -to $top_registers -path_delay min_max -digits 3
