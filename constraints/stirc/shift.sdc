set mode shift
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.sdc]

# chain shift, with the ring domain on clk and the TAP held in reset
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports jtag_trst_n]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints ring.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints scan.sdc]
