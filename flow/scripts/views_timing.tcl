# one corner's timing view of a routed level
#
# Each corner is written in a session of its own, because with several
# loaded the fast view takes the slow corner's clock to output. The
# constraints leave the ports' driving cell out (TIMING_VIEW), or it would be
# counted into every arc.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(VIEW_SPEF)

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB).new
file rename -force $::env(VIEW_LIB).new $::env(VIEW_LIB)
