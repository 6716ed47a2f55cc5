# top pins: samples at the middle of the west edge, decisions at the middle of the
# east edge, and clock, resets, ring, TAP and scan on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_y [expr {double([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set middle_x [expr {double([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc top_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# west: the 99 sample pins within 300 um of the middle
set_io_pin_constraint -region left:[expr {$middle_y - 150.0}]-[expr {$middle_y + 150.0}] \
  -pin_names [top_port_names {smp_*}]
set_io_pin_constraint -group -order -pin_names [top_port_names {smp_valid smp_ready smp_last smp_data[*]}]

# east: the decision pins within 100 um of the middle
set_io_pin_constraint -region right:[expr {$middle_y - 50.0}]-[expr {$middle_y + 50.0}] \
  -pin_names [top_port_names {dec_*}]
set_io_pin_constraint -group -order -pin_names [top_port_names {dec_valid dec_ready dec_first dec_last dec_data[*]}]

# south: the clock at the middle, where the trunk starts, and the rest on either side
place_pin -pin_name clk -layer Metal2 -location [list $middle_x 0.0] -force_to_die_boundary
set_io_pin_constraint -region bottom:* -pin_names [top_port_names {rst_n ring_* jtag_* scan_*}]
set_io_pin_constraint -group -order -pin_names [top_port_names {scan_en scan_mode scan_in[*]}]
set_io_pin_constraint -group -order -pin_names [top_port_names {scan_out[*]}]
set_io_pin_constraint -group -order -pin_names [top_port_names {ring_*}]
set_io_pin_constraint -group -order -pin_names [top_port_names {jtag_*}]
