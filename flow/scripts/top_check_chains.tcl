# the scan chains of a top database against their hand-off definitions
#
# Each element's shift input, and each lane's scan_in pin, must be driven by
# the element before it through buffers, delay cells or pairs of inverters
# alone, from the chain's scan_in port on. Ring flops come last in a chain.
read_db $::env(TOP_DB)
set block [ord::get_db_block]

proc source_of {net} {
  set inverted 0
  for {set step 0} {$step < 100} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $inverted]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list "" $inverted]
}

set definitions [open $::env(TOP_CHAINS)]
set text [read $definitions]
close $definitions

proc check_chain {name port elements lane lane_pin} {
  global block faults counts
  set previous $port
  set flops 0
  set ring_seen 0
  foreach element $elements {
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      puts "$name: $element is not in the database"
      incr faults
      return
    }
    set master [[$inst getMaster] getName]
    set pin [expr {[string match sg13g2_dllrq* $master] ? "D" : "SCD"}]
    lassign [source_of [[$inst findITerm $pin] getNet]] source inverted
    if {$source ne $previous || $inverted} {
      puts "$name: $element/$pin comes from '$source' (inverted $inverted), not from $previous"
      incr faults
      return
    }
    if {[string match sg13g2_sdfrbpq* $master]} {
      incr flops
      set ring [regexp {^u_(ring|rst_ring)\.} $element]
      if {$ring_seen && !$ring} {
        puts "$name: core flop $element after ring flops"
        incr faults
      }
      set ring_seen [expr {$ring_seen || $ring}]
    }
    set previous $element
  }
  lassign [source_of [[[$block findInst $lane] findITerm $lane_pin] getNet]] source inverted
  if {$source ne $previous || $inverted} {
    puts "$name: $lane/$lane_pin comes from '$source', not from $previous"
    incr faults
  }
  lappend counts $flops
}

set faults 0
set counts {}
set chains 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set elements {}
  } elseif {[regexp {\+ START PIN (\S+)} $line -> port]} {
  } elseif {[regexp {^\s*(\S+) \( IN} $line -> element]} {
    lappend elements $element
  } elseif {[regexp {\+ STOP (\S+) (\S+) ;} $line -> lane lane_pin]} {
    check_chain $name $port $elements $lane $lane_pin
    incr chains
  }
}

set total 0
foreach count $counts {
  incr total $count
}
puts [format "%d chains, %d to %d top flops each, %d in all, %d faults" $chains \
  [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $total $faults]
if {$faults > 0 || $chains != 48} {
  exit 1
}
