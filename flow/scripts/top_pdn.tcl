# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps at the lanes' pitch, which in the channels
# continue the lanes' own TopMetal1 straps, and TopMetal2 straps across every
# lane for power only.
#
# The TopMetal1 offset is taken from the lanes' own VDD straps, so that the
# top's straps in the channels lie on them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stirc_lane"} {
    set lane $inst
    break
  }
}
set strap_x ""
foreach mpin [[[$lane getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1" && ($strap_x eq "" || [$box xMin] < $strap_x)} {
      set strap_x [$box xMin]
    }
  }
}
if {$strap_x eq ""} {
  utl::error FLW 931 "top grid: the lane has no TopMetal1 VDD strap"
}
set strap_pitch 60.0
set strap_offset [expr {fmod(double([lindex [$lane getLocation] 0] + $strap_x - [[$block getCoreArea] xMin]) / $dbu, $strap_pitch)}]
puts [format "top grid: TopMetal1 straps at %.2f um from the core's edge, every %.0f um" $strap_offset $strap_pitch]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 80.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 supply pins join the TopMetal2 straps above them
define_pdn_grid -name lanes -macro -cells stirc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
