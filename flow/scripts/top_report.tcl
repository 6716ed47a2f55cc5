# a top stage's database as DEF, with its timing by kind of path at both corners
# and the length of each scan hop
define_corners slow fast
read_db $::env(TOP_DB)
foreach lib $::env(TOP_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_LIBS_FAST) {
  read_liberty -corner fast $lib
}
# port budgets count from the tree's mean arrival once it is built
if {![string match 3_* $::env(TOP_STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# from the clock tree on, the flow's estimates follow the extraction rules
if {![string match 3_* $::env(TOP_STAGE)]} {
  source $::env(ROUTER_ESTIMATES_TCL)
}
if {[string match 4_* $::env(TOP_STAGE)] || [string match 3_* $::env(TOP_STAGE)]} {
  if {[string match 4_* $::env(TOP_STAGE)]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

write_def $::env(TOP_DEF)

set report [open $::env(TOP_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "die %.1f x %.1f um, core %.1f x %.1f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells %d, cell area %.0f um2, lanes %.0f um2, utilization %.1f%% (%.1f%% of the core outside the lanes)" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# worst path of each kind: ports, the top's registers and the lanes' pins
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[string match u_lane* [get_full_name $pin]]} {
    return lane
  }
  return reg
}

foreach {corner delay} {slow max slow min fast max fast min} {
  puts $report [format "%s corner, %s: worst %.3f ns, total negative %.3f ns" $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] \
    [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
}

foreach {corner delay} {slow max fast min} {
  puts $report [format "\n%s corner, %s: worst %.3f ns, total negative %.3f ns" $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] \
    [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
  set worst {}
  set failing {}
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set kind "[end_kind $start]>[end_kind $end]"
    set slack [get_property $path slack]
    if {$slack < 0} {
      dict incr failing $kind
    }
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  puts $report "  kind        slack  failing  start -> end"
  foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slack start end
    set count [expr {[dict exists $failing $kind] ? [dict get $failing $kind] : 0}]
    puts $report [format "  %-10s %7.3f %7d  %s -> %s" $kind $slack $count $start $end]
  }
}

# scan hops, from the chain definitions
if {[info exists ::env(TOP_CHAINS)] && [file exists $::env(TOP_CHAINS)]} {
  proc place_of {name pin} {
    set block [ord::get_db_block]
    if {$name eq "PIN"} {
      set bterm [$block findBTerm $pin]
      set box [$bterm getBBox]
    } else {
      set box [[[$block findInst $name] findITerm $pin] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chains [open $::env(TOP_CHAINS)]
  set hops {}
  set chain ""
  foreach line [split [read $chains] "\n"] {
    if {[regexp {^\s+- (\S+)} $line -> chain]} {
      set previous ""
    } elseif {[regexp {\+ START (\S+) (\S+)} $line -> inst pin]} {
      set previous [list $inst $pin lane]
    } elseif {[regexp {^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $line -> inst in out]} {
      lappend hops [list $chain $previous [list $inst $in [expr {[string match scan_lockup* $inst] ? "latch" : "flop"}]] $out]
      set previous [list $inst $out [expr {[string match scan_lockup* $inst] ? "latch" : "flop"}]]
    } elseif {[regexp {\+ STOP PIN (\S+) ;} $line -> port]} {
      lappend hops [list $chain $previous [list PIN $port port] ""]
    }
  }
  close $chains
  set longest {}
  set long_hops {}
  foreach hop $hops {
    lassign $hop chain from to
    set a [place_of [lindex $from 0] [lindex $from 1]]
    set b [place_of [lindex $to 0] [lindex $to 1]]
    set length [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}]
    set kind [expr {[lindex $to 2] eq "port" ? "to the port" :
      ([lindex $from 2] eq "latch" || [lindex $to 2] eq "latch" ? "at a lockup latch" : "flop to flop")}]
    if {![dict exists $longest $kind] || $length > [lindex [dict get $longest $kind] 0]} {
      dict set longest $kind [list $length [lindex $from 0] [lindex $to 0]]
    }
    if {$length > 150.0} {
      dict incr over $kind
      if {$kind eq "flop to flop"} {
        lappend long_hops [format "  %s %8.1f  %s -> %s" $chain $length [lindex $from 0] [lindex $to 0]]
      }
    }
  }
  puts $report "\nscan hops (Manhattan, um): longest and count over 150 um, by kind"
  foreach kind [lsort [dict keys $longest]] {
    lassign [dict get $longest $kind] length from to
    set count [expr {[info exists over] && [dict exists $over $kind] ? [dict get $over $kind] : 0}]
    puts $report [format "  %-18s %8.1f %5d  %s -> %s" $kind $length $count $from $to]
  }
  if {[llength $long_hops] > 0} {
    puts $report "flop to flop hops over 150 um:\n[join $long_hops \n]"
  }
}
close $report

report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::env(TOP_REPORT)
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $::env(TOP_REPORT)
