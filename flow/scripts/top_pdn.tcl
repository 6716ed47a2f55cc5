# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps at the lanes' pitch, which in the channels
# continue the lanes' own TopMetal1 straps, and TopMetal2 straps across every
# lane for power only.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 80.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 supply pins join the TopMetal2 straps above them
define_pdn_grid -name lanes -macro -cells stirc_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
