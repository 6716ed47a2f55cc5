# a stage's figures at one corner: slack, clock insertion and skew, areas
#
# Clock arrivals over every flop and memory clock pin are taken without the
# OCV derate, which the timing checks carry. The script exits 1 if insertion
# or skew is over the lane's share.
read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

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
} elseif {[info exists ::env(LANE_GLOBAL_ROUTE)] && $::env(LANE_GLOBAL_ROUTE)} {
  read_guides $::env(LANE_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# slack with the derate
puts [format "timing %s: setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
  $::env(LANE_CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -format full_clock_expanded -digits 3 > $::env(LANE_REPORT).setup
report_checks -path_delay min -format full_clock_expanded -digits 3 > $::env(LANE_REPORT).hold

# areas: cells without fill and taps, and the hold buffers among them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
set cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match "hold*" [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "area: %d cells, %.0f um2, macros %.0f um2, utilization %.1f%%, hold buffers %d, %.0f um2 (%.2f%% of cell area)" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# clock arrivals without the derate
unset_timing_derate

set sinks [all_registers -clock_pins]
foreach pin [get_pins -hierarchical {*/A_CLK */A_BIST_CLK}] {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}

set earliest ""
set latest ""
set flop_low ""
set flop_high ""
set count 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  incr count
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {![string match "*/A_*CLK" [get_full_name $pin]]} {
    if {$flop_low eq "" || $arrival < $flop_low} {
      set flop_low $arrival
    }
    if {$flop_high eq "" || $arrival > $flop_high} {
      set flop_high $arrival
    }
  } else {
    puts [format "memory pin %s %.3f ns" [get_full_name $pin] $arrival]
  }
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clock %s: %d sinks, insertion %.3f ns (%s), earliest %.3f ns (%s), skew %.3f ns, flops %.3f to %.3f ns" \
  $::env(LANE_CORNER) $count $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] \
  $skew $flop_low $flop_high]
if {$insertion > 2.8 || $skew > 0.4} {
  puts "clock $::env(LANE_CORNER): over the lane's share (2.8 ns insertion, 0.4 ns skew)"
  exit 1
}
