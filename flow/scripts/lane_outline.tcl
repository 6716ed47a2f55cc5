# lane outline from the netlist's area at the partition utilization
#
# Every flop is counted at the area of its scan twin, which replaces it after
# the floorplan. The aspect keeps the die at STIRC_ASPECT (1.6:1) with four
# lanes stacked north to south: die width = lane width + STIRC_COLUMNS_UM of top
# columns, die height = four lanes + three channels of STIRC_CHANNEL_UM + a
# south strip of STIRC_STRIP_UM (the product's outline terms).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {$macro_width + double([$master getWidth]) / $dbu}]
    set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regexp {^sg13g2_dfrbpq_(\d+)$} $name -> drive]} {
    set twin [$db findMaster sg13g2_sdfrbpq_$drive]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Placement buffers, the clock tree and hold repair raised the lane from 52.9%
# at synthesis to 55.2% placed and 56.6% routed. The standard cells are
# counted with 4.5% more area, so that the outline sits about a point and a
# half below the target at synthesis and as far above it once routed.
set growth $::env(LANE_GROWTH)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]

# W = aspect * (4 H + 3 * channel + strip) - columns and W * H = core area
set aspect $::env(STIRC_ASPECT)
set slope [expr {4.0 * $aspect}]
set offset [expr {$aspect * (3 * $::env(STIRC_CHANNEL_UM) + $::env(STIRC_STRIP_UM)) - $::env(STIRC_COLUMNS_UM)}]
set height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $slope * $core_area)) / (2.0 * $slope)}]
set width [expr {$core_area / $height}]

# the macro row needs its channels, and the logic below it some rows
set least_width [expr {$macro_width + 5 * 40.0}]
if {$width < $least_width} {
  set width $least_width
  set height [expr {$core_area / $width}]
}

# snap to the sites and rows, with a margin of two rows for the pins
set site_width 0.48
set row_height 3.78
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "lane outline: cells %.0f um2 (scan flops), macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
