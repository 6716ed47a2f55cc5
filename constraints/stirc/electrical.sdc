# every input is driven by a mid-size buffer and every output sees 20 fF of wire and pins
# at chip integration; views written for the level above leave the driver out
set port_driver sg13g2_buf_4
set port_load 0.020

if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load $port_load [all_outputs]
