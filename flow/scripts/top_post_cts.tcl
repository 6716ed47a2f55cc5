# port budgets against the built tree, then repair with them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
repair_timing_helper
detailed_placement
