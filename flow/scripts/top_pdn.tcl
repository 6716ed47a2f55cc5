# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps at the lanes' pitch, lying on the lanes' own
# TopMetal1 straps, and TopMetal2 straps across every lane for power only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stirc_lane"} {
    set lane $inst
    break
  }
}

# the lane's westernmost full-height strap of each rail
proc lane_strap {lane net} {
  set best ""
  foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box dy] < [[$lane getMaster] getHeight] / 2} {
        continue
      }
      if {$best eq "" || [$box xMin] < [$best xMin]} {
        set best $box
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "top grid: the lane has no TopMetal1 $net strap"
  }
  return $best
}
set vss_strap [lane_strap $lane VSS]
set vdd_strap [lane_strap $lane VDD]
if {[$vdd_strap xMin] < [$vss_strap xMax]} {
  utl::error FLW 932 "top grid: expected the lane's VSS straps west of its VDD straps"
}

# pdngen places the ground strap first, with its centre at the offset
set strap_pitch 60.0
set strap_width [expr {double([$vss_strap dx]) / $dbu}]
set strap_spacing [expr {double([$vdd_strap xMin] - [$vss_strap xMax]) / $dbu}]
set vss_centre [expr {[lindex [$lane getLocation] 0] + ([$vss_strap xMin] + [$vss_strap xMax]) / 2.0 - [[$block getCoreArea] xMin]}]
set strap_offset [expr {fmod($vss_centre / $dbu, $strap_pitch)}]
puts [format "top grid: TopMetal1 straps %.2f um wide at %.2f um from the core's edge, every %.0f um" \
  $strap_width $strap_offset $strap_pitch]

define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 25.0 -spacing 15.0 -pitch 80.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 supply pins join the TopMetal2 straps above them
define_pdn_grid -name lanes -macro -cells stirc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
