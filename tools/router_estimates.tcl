# the router's wire estimates follow the kit's extraction rules from here on
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
