source [file join [file dirname [info script]] top_layers.tcl]

# tracks held back from global routing, most on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# antenna diodes at the lanes
#
# The lane's abstract has no antenna figures, so a net that reaches a lane
# input, or a gate that a lane output drives, can break the antenna rule in
# the merged layout while the router's own check passes. Each such pin gets an
# sg13g2_antennanp beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "stirc_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set guarded {}
    if {[$iterm isInputSignal]} {
      lappend guarded $iterm
    } else {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getName] ne "stirc_lane"} {
          lappend guarded $sink
        }
      }
    }
    foreach pin $guarded {
      set box [$pin getBBox]
      set x [expr {[$box xMin]}]
      set y [expr {[$box yMin]}]
      if {[[[$pin getInst] getMaster] getName] eq "stirc_lane"} {
        set lane_box [$lane getBBox]
        if {$x <= [$lane_box xMin] + round(1.0 * $dbu)} {
          set x [expr {$x - round(4.0 * $dbu)}]
        } elseif {$x >= [$lane_box xMax] - round(1.0 * $dbu)} {
          set x [expr {$x + round(3.0 * $dbu)}]
        } else {
          set y [expr {$y - round(4.0 * $dbu)}]
        }
      }
      set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "top antennas: $diodes diodes at the lanes' pins"
global_connect
detailed_placement
check_placement
