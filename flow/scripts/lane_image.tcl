# a picture of a lane stage, from its DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $memories/RM_IHPSG13_1P_256x{32,48,64}_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(LANE_DEF)

# the whole die, given as an area because the fitted view is not saved offscreen
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 10.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
  [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
set resolution [expr {([$die dx] / $dbu + 2 * $margin) / 2400.0}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution $resolution $::env(LANE_IMAGE)

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Layers/Metal1" visible false
save_image -area $area -resolution $resolution [file rootname $::env(LANE_IMAGE)]_grid.png
