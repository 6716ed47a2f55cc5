set mode func
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.sdc]

# operation, with scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# memories on their functional ports, as the top's BIST controller leaves them
set_case_analysis 0 [get_ports bist_sel]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints scan.sdc]
