# the four memories in one row along the north edge, pins facing south
#
# West to east in data-flow order: antenna 0, antenna 1, prefiltered,
# survivors. The spare width is split equally between the four channels and
# the two ends, so the estimator and MAC array sit under the burst memories,
# the solver under the prefiltered one and the Viterbi under the survivors.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

set order {u_mem_ant0 u_mem_ant1 u_mem_pref u_mem_surv}
set macros {}
foreach prefix $order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${prefix}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "lane macros: [llength $found] memories match $prefix"
  }
  lappend macros [lindex $found 0]
}

set total_width 0
foreach inst $macros {
  incr total_width [[$inst getMaster] getWidth]
}
set spare [expr {[$core dx] - $total_width}]
set gap [expr {($spare / 5) / $site_width * $site_width}]

# pins face south (R0), the top edge at the last row boundary under the core's north edge
set x [expr {[$core xMin] + $gap}]
foreach inst $macros {
  set master [$inst getMaster]
  set rows [expr {([$core dy] - [$master getHeight]) / $row_height}]
  set y [expr {[$core yMin] + $rows * $row_height}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts [format "lane macros: %s %s at %.2f %.2f" [$inst getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + [$master getWidth] + $gap}]
}

# keep-outs: 20 um on the pin side for the memories' escape wires, 10 um at the sides
set pin_side [expr {round(20 * $dbu)}]
set sides [expr {round(10 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $sides)}] [expr {[$box yMin] - $pin_side}] \
    [expr {min([$core xMax], [$box xMax] + $sides)}] [$core yMax]
}
