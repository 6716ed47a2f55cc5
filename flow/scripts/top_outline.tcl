# die from the lane's outline: four lanes in one column with channels of
# STIRC_CHANNEL_UM, a west and an east column of top logic of STIRC_COLUMNS_UM in
# all and a south strip of STIRC_STRIP_UM, at STIRC_ASPECT overall (the
# product's outline terms)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lane_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stirc_lane"} {
    set lane_master [$inst getMaster]
    break
  }
}
if {$lane_master eq ""} {
  error "no stirc_lane instance in the netlist"
}
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

set channel [expr {double($::env(STIRC_CHANNEL_UM))}]
set columns [expr {double($::env(STIRC_COLUMNS_UM))}]
set strip [expr {double($::env(STIRC_STRIP_UM))}]
set aspect [expr {double($::env(STIRC_ASPECT))}]

set width [expr {$lane_width + $columns}]
set height [expr {4 * $lane_height + 3 * $channel + $strip}]

# a wide lane deepens the south strip, a tall one widens both columns
if {$width > $aspect * $height} {
  set height [expr {$width / $aspect}]
} else {
  set width [expr {$aspect * $height}]
}

# pins and the supply taps sit in a margin of whole rows and sites
set site_width 0.48
set row_height 3.78
set margin_x [expr {40 * $site_width}]
set margin_y [expr {6 * $row_height}]
# the height is snapped to whole rows first and the width follows it, so that
# the snapped die stays 1.6:1
set core_height [expr {ceil(($height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "top outline: lane $lane_width x $lane_height, die $::env(DIE_AREA), aspect [format %.3f [expr {$die_width / $die_height}]]"
