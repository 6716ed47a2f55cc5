source [file join [file dirname [info script]] top_bridges.tcl]

# Five taps a rail on the north and south edges, VDD three north and two
# south, VSS two north and three south, at even spacing along each edge. The
# straps run east to west, so on each edge one rail's strap lies outside the
# other's. Each tap is a TopMetal2 stub from its rail's outermost strap to the
# die edge, and the outer strap of the other rail is cut round the stub, so
# that chip-level TopMetal2 reaches every tap from outside the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tap_width [expr {round(20.0 * $dbu)}]
# TM2.bR: 5 um beside a strap wider than 5 um
set tap_space [expr {round(5.0 * $dbu)}]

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

# the piece of a rail's outermost strap on an edge that spans x
proc strap_at {block net edge x} {
  set outer [top_edge_strap $block $net $edge]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq [$outer getTechLayer] &&
          [$box yMin] == [$outer yMin] && [$box xMin] <= $x && [$box xMax] >= $x} {
        return $box
      }
    }
  }
  error "no TopMetal2 strap of $net at x $x"
}

# a gap from x0 to x1 in a strap, and no via up to it there
proc cut_strap {block strap x0 x1} {
  set swire [$strap getSWire]
  set layer [$strap getTechLayer]
  lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] left bottom right top
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[$via getTopLayer] eq $layer} {
      odb::dbSBox_destroy $box
    }
  }
  odb::dbSBox_destroy $strap
  odb::dbSBox_create $swire $layer $left $bottom $x0 $top STRIPE
  odb::dbSBox_create $swire $layer $x1 $bottom $right $top STRIPE
}

set taps {VDD {north 3 south 2} VSS {north 2 south 3}}
foreach {net edges} $taps {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set stubs [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach {edge count} $edges {
    set strap [top_edge_strap $block $net $edge]
    set layer [$strap getTechLayer]
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {[$die xMin] + $i * [$die dx] / ($count + 1)}]
      set x0 [expr {$x - $tap_width / 2}]
      set x1 [expr {$x + $tap_width / 2}]
      set other_strap [top_edge_strap $block $other $edge]
      if {$edge eq "north" ? [$other_strap yMin] > [$strap yMax] : [$other_strap yMax] < [$strap yMin]} {
        cut_strap $block [strap_at $block $other $edge $x] [expr {$x0 - $tap_space}] [expr {$x1 + $tap_space}]
      }
      set y0 [expr {$edge eq "north" ? [$strap yMax] : [$die yMin]}]
      set y1 [expr {$edge eq "north" ? [$die yMax] : [$strap yMin]}]
      odb::dbSBox_create $stubs $layer $x0 $y0 $x1 $y1 STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
    }
  }
}
