# one mode's constraints as they apply to the routed level, written flat
#
# The port budgets count from a register clock pin at the tree's mean arrival,
# which the written file names as -reference_pin, so it needs none of the
# sign-off procs (at_mean_arrival) that the committed constraints source.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEW_SDC).new
file rename -force $::env(VIEW_SDC).new $::env(VIEW_SDC)
