source [file join [file dirname [info script]] top_bridges.tcl]

# Five taps a rail on the outermost TopMetal2 straps, VDD three north and two
# south, VSS two north and three south, at even spacing along each edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tap_length [expr {round(20.0 * $dbu)}]

proc top_edge_strap {block net edge} {
  set best ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {$best eq "" || ($edge eq "north" && [$box yMax] > [$best yMax]) ||
          ($edge eq "south" && [$box yMin] < [$best yMin])} {
        set best $box
      }
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 strap of $net"
  }
  return $best
}

foreach {net north south} {VDD 3 2 VSS 2 3} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach {edge count} [list north $north south $south] {
    set strap [top_edge_strap $block $net $edge]
    set layer [$strap getTechLayer]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {[$die xMin] + $i * [$die dx] / ($count + 1)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $tap_length / 2}] [$strap yMin] \
        [expr {$x + $tap_length / 2}] [$strap yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
