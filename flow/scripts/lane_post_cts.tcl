# memory clock pins onto the register tree
#
# The tree builder gives the memories' clock pins a tree of their own, which
# reached them 0.4 to 0.75 ns before the flops at the slow corner, over the
# lane's skew share. Each memory clock net is hung instead from the
# register tree by a copy of the leaf buffer or inverter of the nearest flop,
# on that leaf's input net (or a copy of the branch up to the first net with
# room for another sink under the fanout limit of 8), so that the memory is
# clocked as its flops are, in the same polarity. The branch that fed it alone
# is removed. Two levels up, the memories came 0.26 ns before the earliest
# flop, which left no room for the flops' own spread. Only flops on the
# free-running tree are candidates, because a branch behind a clock gate would
# stop the memory's clock with the gate.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  expr {$sinks + [llength [$net getBTerms]]}
}

# true when the flop's clock comes from the clock port through buffers and
# inverters alone, not through a clock gate
proc free_running {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[net_input $driver] getNet]
  }
  return 1
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hang_memory_net {net flops index} {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  lassign [centre [[lindex $pins 0] getBBox]] x y

  set candidates {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] fx fy
    lappend candidates [list $flop [expr {abs($fx - $x) + abs($fy - $y)}]]
  }
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 199] {
    # the branch above the flop's leaf, up to the first net with room for one more sink
    set branch {}
    set tap [[[lindex $candidate 0] findITerm CLK] getNet]
    for {set level 0} {$level < 4} {incr level} {
      set driver [net_driver $tap]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        set tap NULL
        break
      }
      set branch [linsert $branch 0 $driver]
      set tap [[net_input $driver] getNet]
      if {$tap eq "NULL" || [net_sinks $tap] < 8} {
        break
      }
    }
    if {$tap eq "NULL" || $tap eq $net || [net_sinks $tap] >= 8} {
      continue
    }

    # a copy of that branch, which keeps the leaf's delay and polarity
    set upper $tap
    set step 0
    foreach original $branch {
      set copy [odb::dbInst_create $block [$original getMaster] memory_clock_buffer_${index}_$step]
      set lower [odb::dbNet_create $block memory_clock_${index}_$step]
      $lower setSigType CLOCK
      [net_input $copy] connect $upper
      foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $lower
        }
      }
      set location [$original getLocation]
      $copy setLocation [lindex $location 0] [lindex $location 1]
      $copy setPlacementStatus PLACED
      set upper $lower
      incr step
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $upper
      puts "memory clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$tap getName], [llength $branch] levels above [[lindex $candidate 0] getName]"
    }

    # the branch left without sinks
    while {[net_sinks $net] == 0} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set upper [[net_input $driver] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upper
    }
    return
  }
  utl::error FLW 931 "memory clock: no tree net near [[[lindex $pins 0] getInst] getName]"
}

set block [ord::get_db_block]
set flops {}
set memory_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "sg13g2_sdfrbpq_*" [$master getName]] && [free_running $inst]} {
    lappend flops $inst
  } elseif {[$master isBlock]} {
    foreach pin {A_CLK A_BIST_CLK} {
      set net [[$inst findITerm $pin] getNet]
      if {[lsearch -exact $memory_nets $net] < 0} {
        lappend memory_nets $net
      }
    }
  }
}
set index 0
foreach net $memory_nets {
  hang_memory_net $net $flops $index
  incr index
}

# port budgets against the built tree, then setup and hold repair at both corners
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
