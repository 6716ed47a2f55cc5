# supply grid repair on the routed top
#
# Two faults of the grid generator's shapes, found by the kit's DRC, are
# mended here on the routed database, so that placement and the clock tree
# stay as they were built. Neither touches a signal wire.
#
# Where a TopMetal1 strap of the south strip ends 1.4 um short of a bridge
# into lane0, the gap breaks TM1.b (1.64 um), and it is filled. Such a gap is
# narrower than a TopMetal1 wire, so no signal can pass through it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set least_space [expr {round(1.64 * $dbu)}]

set filled 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1 && [$box dy] > [$box dx]} {
        dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
      }
    }
  }
  set patch [odb::dbSWire_create $net ROUTED]
  dict for {column spans} $columns {
    lassign $column x_min x_max
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span y_min y_max
      if {$y_min > $reach && $y_min - $reach < $least_space} {
        odb::dbSBox_create $patch $top_metal1 $x_min $reach $x_max $y_min STRIPE
        incr filled
      }
      set reach [expr {max($reach, $y_max)}]
    }
  }
}
puts "top grid repair: $filled gaps filled on TopMetal1"

# The channel repair drew a 3.12 um TopMetal2 strap in the channel above
# lane0, 4.6 um from the next 25 um strap, against the 5 um that TM2.bR asks
# beside a wide line. The channel's rails reach the grid through the
# TopMetal1 straps and bridges, so every TopMetal2 strap narrower than the
# grid's own is removed with its vias.
set strap_width [expr {round(25.0 * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    set narrow {}
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" &&
          min([$box dx], [$box dy]) < $strap_width} {
        lappend narrow $box
      }
    }
    foreach strap $narrow {
      set vias {}
      foreach box [$wire getWires] {
        if {![$box isVia] || [$box xMin] < [$strap xMin] || [$box xMax] > [$strap xMax] ||
            [$box yMin] < [$strap yMin] || [$box yMax] > [$strap yMax]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend vias $box
        }
      }
      foreach box $vias {
        odb::dbSBox_destroy $box
      }
      odb::dbSBox_destroy $strap
      incr removed
    }
  }
}
puts "top grid repair: $removed narrow TopMetal2 straps removed"
