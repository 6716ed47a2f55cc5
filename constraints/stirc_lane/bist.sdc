set mode bist
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.sdc]

# memory test, with scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# memories on their BIST ports for the March C- run
set_case_analysis 1 [get_ports bist_sel]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints scan.sdc]
