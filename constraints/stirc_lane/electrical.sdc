# every input is driven by a mid-size buffer of the top and every output sees 10 fF
# of the top's wire and pins; views written for the top leave the driver out
set port_driver sg13g2_buf_4
set port_load 0.010

if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load $port_load [all_outputs]
