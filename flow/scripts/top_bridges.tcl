# TopMetal1 bridges across the channels
#
# The grid generator stops the top's TopMetal1 straps short of each lane, so
# the lanes' straps would meet only through TopMetal2, and the north-south
# current of the die would cross every channel on the TopMetal2 vias. Each
# full-height strap of a lane is carried across the channel below it into the
# strap of the lane beneath, and lane0's into the south strip's straps, by a
# rectangle that overlaps both pin ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stirc_lane"} {
    lappend lanes [list [lindex [$inst getLocation] 1] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set overlap [expr {round(1.64 * $dbu)}]
set reach [expr {round(6.0 * $dbu)}]

set bridges 0
foreach net_name {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set i 0} {$i < [llength $lanes]} {incr i} {
    set inst [lindex $lanes $i 1]
    set box [$inst getBBox]
    if {$i == 0} {
      set bottom [expr {[$box yMin] - $reach}]
    } else {
      set below [[lindex $lanes [expr {$i - 1}] 1] getBBox]
      set bottom [expr {[$below yMax] - $overlap}]
    }
    set x [lindex [$inst getLocation] 0]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1" || [$shape dy] < [$box dy] / 2} {
          continue
        }
        odb::dbSBox_create $wire $layer [expr {$x + [$shape xMin]}] $bottom \
          [expr {$x + [$shape xMax]}] [expr {[$box yMin] + $overlap}] STRIPE
        incr bridges
      }
    }
  }
}
puts "top grid: $bridges TopMetal1 bridges across the channels"
