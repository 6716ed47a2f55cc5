# lanes in one column, u_lane0 at the south, STIRC_CHANNEL_UM apart (the
# product's outline term), centred between the west and east columns and above
# the south strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stirc_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -index 0 $lanes]
if {[llength $lanes] != 4} {
  error "expected four stirc_lane instances, found [llength $lanes]"
}

set master [[lindex $lanes 0 1] getMaster]
set lane_width [$master getWidth]
set lane_height [$master getHeight]
set channel [expr {round($::env(STIRC_CHANNEL_UM) * $dbu)}]
set stack [expr {4 * $lane_height + 3 * $channel}]

# The lane's TopMetal1 supply straps repeat every 60 um, and the top's own
# TopMetal1 straps in the channels continue them, so the lanes' x is snapped
# to that pitch from the core's edge.
set strap_pitch [expr {round(60.0 * $dbu)}]
set free [expr {[$core dx] - $lane_width}]
set x [expr {[$core xMin] + ($free / 2 / $strap_pitch) * $strap_pitch}]
set y [expr {[$core yMax] - $stack}]

foreach entry $lanes {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set y [expr {$y + $lane_height + $channel}]
}

# No rows under the lanes. The channels keep their rows for the clock trunk,
# the lane clock drivers and repair buffers, under a soft blockage that keeps
# the global placer's logic out of them.
set halo [expr {round(2.0 * $dbu)}]
set lane_bottom [expr {[$core yMax] - $stack}]
foreach entry $lanes {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
for {set i 1} {$i < [llength $lanes]} {incr i} {
  set below [[lindex $lanes [expr {$i - 1}] 1] getBBox]
  set above [[lindex $lanes $i 1] getBBox]
  set channel_blockage [odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
  $channel_blockage setSoft
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# The top's own logic is not fenced. The placer puts the dispatcher in the
# west column and the merger in the east by their ports and the lanes' pins,
# and the registers in the south strip. Fences by module kept the repair
# buffers of the long reset and enable nets out of the columns, and the
# placed top missed by 4 ns (runs/top_place.rst).
