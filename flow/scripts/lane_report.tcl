# a stage's database as DEF, and its setup timing at the slow corner by unit
read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(LANE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_def $::env(LANE_DEF)

set report [open $::env(LANE_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "die %.1f x %.1f um, core %.1f x %.1f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "worst setup slack %.3f ns, total negative slack %.1f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

# worst endpoint of each unit, by the first part of the register's name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "(lane)"
}

set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100] {
  set end [get_property $path endpoint]
  set unit [unit_of $end]
  set slack [get_property $path slack]
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
  }
}
puts $report "\nworst setup path by unit of its endpoint (slack, failing endpoints, start, end):"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $report [format "  %-12s %7.3f %6d  %s -> %s" $unit $slack $count $start $end]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(LANE_REPORT)
