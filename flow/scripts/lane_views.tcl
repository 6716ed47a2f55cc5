# the lane's timing view at one corner, and its abstract with the slow one
#
# One corner a session, because with several loaded every view takes the
# slow corner's clock to output. The constraints leave the ports' driving
# cell out (TIMING_VIEW), or it would be counted into every arc.
read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # the router's extraction of the final database, which the flow writes as SPEF
  read_spef [file rootname $::env(LANE_DB)].spef
} else {
  estimate_parasitics -placement
}

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name stirc_lane_$::env(LANE_CORNER) \
  $::env(LANE_VIEWS)/stirc_lane_$::env(LANE_CORNER).lib.new
file rename -force $::env(LANE_VIEWS)/stirc_lane_$::env(LANE_CORNER).lib.new \
  $::env(LANE_VIEWS)/stirc_lane_$::env(LANE_CORNER).lib

if {$::env(LANE_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/stirc_lane.lef.new

  # The abstract puts an input's gate area on the layer where the lane's own
  # wiring reaches the gate (often Metal5), so the top's antenna repair took a
  # 350 um Metal4 wire into u_lane1/smp_data[43] as harmless, and sign-off
  # found a ratio of 395 there. The gate area is written without a layer, so
  # that the top counts it on every layer.
  set in [open $::env(LANE_VIEWS)/stirc_lane.lef.new]
  set text [read $in]
  close $in
  set count [regsub -all -line {^(\s*ANTENNAGATEAREA \S+) LAYER \S+ ;} $text {\1 ;} text]
  set out [open $::env(LANE_VIEWS)/stirc_lane.lef w]
  puts -nonewline $out $text
  close $out
  file delete $::env(LANE_VIEWS)/stirc_lane.lef.new
  puts "lane abstract: $count gate areas taken off their layer"
}
