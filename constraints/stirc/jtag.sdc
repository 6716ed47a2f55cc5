set mode jtag
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.sdc]

# operation with the TAP running, and scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# memories on their functional ports while the TAP reads status
set_case_analysis 0 [get_pins u_lane*/bist_sel]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints ring.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints scan.sdc]
