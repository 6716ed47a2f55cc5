# setup repair on the legal placement, the reset and enable trees included
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
