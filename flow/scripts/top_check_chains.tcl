# the scan chains of a top database against their hand-off definitions
#
# Each lane's scan_in pin must still be driven by the top's scan_in port of its
# chain, as in the RTL. From the lane's scan_out pin on, each element's shift
# input, and at the end the top's scan_out port, must be driven by the element
# before it through buffers, delay cells or pairs of inverters alone. Ring
# flops come first in a segment, and the chain ends on a core flop.
read_db $::env(TOP_DB)
set block [ord::get_db_block]

# the driver behind buffers and inverters: {instance-or-PIN pin inverted}
proc source_of {net} {
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list PIN [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
  }
  return [list "" "" $inverted]
}

proc expect {name what net source pin} {
  global faults
  if {$net eq "NULL"} {
    puts "$name: $what is not connected"
    incr faults
    return 0
  }
  lassign [source_of $net] from from_pin inverted
  if {$from ne $source || ($pin ne "" && $from_pin ne $pin) || $inverted} {
    puts "$name: $what comes from '$from $from_pin' (inverted $inverted), not from $source $pin"
    incr faults
    return 0
  }
  return 1
}

# lane chain lengths by scan_out index
set lane_file [open $::env(LANE_CHAINS)]
set lane_lengths {}
foreach line [split [string trim [read $lane_file]] "\n"] {
  if {[regexp {^scan_in\[(\d+)\] } $line -> j]} {
    dict set lane_lengths $j [expr {[llength $line] - 2}]
  }
}
close $lane_file

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set definitions [open $::env(TOP_CHAINS)]
set text [read $definitions]
close $definitions

proc check_chain {name lane lane_pin elements port} {
  global block faults counts lengths lane_lengths worst_hop worst_pair
  set lane_inst [$block findInst $lane]
  if {$lane_inst eq "NULL" || ![regexp {^scan_out\[(\d+)\]$} $lane_pin -> j] ||
      ![regexp {^scan_out\[(\d+)\]$} $port -> k]} {
    puts "$name: unexpected ends $lane $lane_pin -> $port"
    incr faults
    return
  }

  # into the lane as in the RTL
  set lane_in [$lane_inst findITerm "scan_in\[$j\]"]
  if {![expect $name "$lane/scan_in\[$j\]" [$lane_in getNet] PIN "scan_in\[$k\]"]} {
    return
  }

  # the top's segment, from the lane's scan output
  set previous $lane
  set previous_pin $lane_pin
  set previous_flop ""
  set flops 0
  set core_seen 0
  set last_ring 0
  foreach element $elements {
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      puts "$name: $element is not in the database"
      incr faults
      return
    }
    set master [[$inst getMaster] getName]
    set pin [expr {[string match sg13g2_dllrq* $master] ? "D" : "SCD"}]

    # a hop across a lockup latch is the latch's, and may be longer
    if {[string match sg13g2_dllrq* $master]} {
      set previous_flop ""
    }
    if {![expect $name "$element/$pin" [[$inst findITerm $pin] getNet] $previous $previous_pin]} {
      return
    }
    if {[string match sg13g2_sdfrbpq* $master]} {
      incr flops
      if {$previous_flop ne ""} {
        lassign [centre_of $previous_flop] x0 y0
        lassign [centre_of $inst] x1 y1
        set hop [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
        if {$hop > $worst_hop} {
          set worst_hop $hop
          set worst_pair "[$previous_flop getName] -> $element"
        }
      }
      set previous_flop $inst
      set ring [regexp {^u_(ring|rst_ring)\.} $element]
      if {$core_seen && $ring} {
        puts "$name: ring flop $element after core flops"
        incr faults
      }
      set core_seen [expr {$core_seen || !$ring}]
      set last_ring $ring
    }
    set previous $element
    set previous_pin Q
  }

  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "$name: no port $port"
    incr faults
    return
  }
  expect $name "port $port" [$bterm getNet] $previous $previous_pin
  if {$last_ring} {
    puts "$name: ends on ring flop $previous"
    incr faults
  }
  lappend counts $flops
  if {![dict exists $lane_lengths $j]} {
    puts "$name: no length for the lane's chain $j"
    incr faults
    return
  }
  lappend lengths [expr {[dict get $lane_lengths $j] + $flops}]
}

set faults 0
set counts {}
set lengths {}
set worst_hop 0.0
set worst_pair ""
set chains 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set elements {}
    set start {}
  } elseif {[regexp {\+ START (\S+) (\S+)} $line -> lane lane_pin]} {
    set start [list $lane $lane_pin]
  } elseif {[regexp {^\s*(\S+) \( IN} $line -> element]} {
    lappend elements $element
  } elseif {[regexp {\+ STOP PIN (\S+) ;} $line -> port]} {
    check_chain $name {*}$start $elements $port
    incr chains
  }
}

if {[llength $counts] == 0} {
  puts "no chain checked"
  exit 1
}
set total 0
foreach count $counts {
  incr total $count
}
puts [format "%d chains, %d to %d top flops each, %d in all, %d faults" $chains \
  [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $total $faults]

# whole chains, the lane's flops with the top's
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
puts [format "chains of %d to %d flops, the shortest %.1f%% of the longest" $shortest $longest \
  [expr {$longest > 0 ? 100.0 * $shortest / $longest : 0.0}]]
if {$longest == 0 || $longest > 600 || $shortest < 0.95 * $longest} {
  puts "chain lengths: none may be over 600 flops or under 95% of the longest"
  incr faults
}
puts [format "longest hop between top flops %.1f um (%s)" $worst_hop $worst_pair]
if {$worst_hop == 0.0 || $worst_hop > 150.0} {
  puts "hops: none may be over 150 um"
  incr faults
}
if {$faults > 0 || $chains != 48} {
  exit 1
}
