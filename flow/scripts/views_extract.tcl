# one RC corner of a routed level, extracted from its final database
read_db $::env(VIEW_DB)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF).new
file rename -force $::env(VIEW_SPEF).new $::env(VIEW_SPEF)
