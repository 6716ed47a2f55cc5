# supplies: VDDARRAY! of the memories joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on Metal1, and TopMetal1 straps over the full lane height, which are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
