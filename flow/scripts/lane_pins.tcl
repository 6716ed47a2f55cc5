# lane pins: data in on the west, decisions out on the east, clock at the middle of the south edge
#
# The west and east pins stay below the memory row and its keep-out, so that
# they face the logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set logic_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_top [expr {min($logic_top, [[$inst getBBox] yMin])}]
  }
}
set logic_top [expr {double($logic_top) / $dbu - 30.0}]
set bottom 20.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# west: samples in the middle, then configuration, status, BIST, scan and reset
set_io_pin_constraint -region left:$bottom-$logic_top -pin_names [port_names {
  smp_* cfg_* sts_* bist_* scan_* rst_n}]
set_io_pin_constraint -group -order -pin_names [port_names {smp_valid smp_ready smp_last smp_data[*]}]
set_io_pin_constraint -group -order -pin_names [port_names {bist_*}]
set_io_pin_constraint -group -order -pin_names [port_names {scan_*}]

# east: decisions
set_io_pin_constraint -region right:$bottom-$logic_top -pin_names [port_names {dec_*}]
set_io_pin_constraint -group -order -pin_names [port_names {dec_*}]

# south middle: clock
set middle [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer Metal2 -location [list $middle 0.0] -force_to_die_boundary
