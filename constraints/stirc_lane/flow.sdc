set mode flow
set constraints $::env(CONSTRAINTS_DIR)
source [file join $constraints clocks.sdc]

# The reset synchronizer is in use in the layout, while scan_en is left free so
# that shift paths get hold repair. The test modes are timed at sign-off.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints electrical.sdc]
source [file join $constraints core.sdc]
source [file join $constraints scan.sdc]
