# a picture of a top stage, from its DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(TOP_LANE_LEF)
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 20.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
  [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
set resolution [expr {([$die dx] / $dbu + 2 * $margin) / 2400.0}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $resolution $::env(TOP_IMAGE)

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/Metal1" visible false
save_image -area $area -resolution $resolution [file rootname $::env(TOP_IMAGE)]_grid.png
