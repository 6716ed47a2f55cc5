set mode shift
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints clocks.sdc]

# chain shift, with the reset synchronizer bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints scan.sdc]
