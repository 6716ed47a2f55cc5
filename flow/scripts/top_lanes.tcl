# lanes in one column, u_lane0 at the south, 20 um apart, centred between the
# west and east columns and above the south strip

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
set channel [expr {round(20.0 * $dbu)}]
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

# no rows under the lanes
set halo [expr {round(2.0 * $dbu)}]
set lane_bottom [expr {[$core yMax] - $stack}]
odb::dbBlockage_create $block [expr {$x - $halo}] [expr {$lane_bottom - $halo}] \
  [expr {$x + $lane_width + $halo}] [$core yMax]
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Top logic by its module: dispatcher west and merger east. A region closes its
# rows to every other cell, so the rest, with the clock and port buffers, takes
# the rows left outside the two columns, which are those of the south strip.
proc place_in_region {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no cell matches $patterns"
  }
  puts "region $name: $count cells"
}

set west_box [list [$core xMin] $lane_bottom [expr {$x - $halo}] [$core yMax]]
set east_box [list [expr {$x + $lane_width + $halo}] $lane_bottom [$core xMax] [$core yMax]]
place_in_region $block west $west_box {u_dispatch.*}
place_in_region $block east $east_box {u_merge.*}
