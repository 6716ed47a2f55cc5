set mode func
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.sdc]

# operation, with scan off and the TAP held in reset as a board holds TRST
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports jtag_trst_n]

# memories on their functional ports, as the BIST controller leaves them
set_case_analysis 0 [get_pins u_lane*/bist_sel]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints ring.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints scan.sdc]
