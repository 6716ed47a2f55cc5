# scan chains stitched by location after the first global placement
#
# scan_order.py plans the chains from the flops' places; this script wires
# them. The chain file lists one chain a line: the scan_in pin, the flops in
# shift order, the scan_out pin.

proc scan_hop {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs(([$box_a xMin] + [$box_a xMax]) / 2.0 - ([$box_b xMin] + [$box_b xMax]) / 2.0) +
        abs(([$box_a yMin] + [$box_a yMax]) / 2.0 - ([$box_b yMin] + [$box_b yMax]) / 2.0)}
}

proc net_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# the input of the scan output's port buffer, which the netlist drives from a tie cell
proc scan_port_input {port_name near} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "scan stitch: no port $port_name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tie_net [$input getNet]
      if {$tie_net ne "NULL"} {
        set tie [net_driver_master $tie_net]
        if {![string match "sg13g2_tie*" $tie]} {
          set tie_net NULL
        }
      }
      return [list $input $tie_net]
    }
    $iterm disconnect
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {[^0-9]} $port_name {}]"]
  [$buffer findITerm X] connect $net
  $buffer setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] NULL]
}

# The flow buffers ports before the first placement, when the scan inputs
# were still unread, so each gets its buffer here. Timing repair removed four
# of them after the tree, so they are kept from it.
proc scan_input_buffer {bterm index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $master scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

proc scan_stitch {chain_count chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # flop places for the planner
  set flop_file [file rootname $chain_file].places
  set order_file [file rootname $chain_file].order
  set out [open $flop_file w]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrbpq_*" [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      puts $out [format "%s %.3f %.3f" [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      incr flop_count
    }
  }
  close $out
  if {$flop_count < $chain_count} {
    utl::error FLW 921 "scan stitch: $flop_count scan flops"
  }
  puts [exec python3 $::scan_order_script $flop_file $order_file $chain_count]

  # names hold backslashes, so the lines are split, not read as lists
  set in [open $order_file]
  set chains {}
  foreach line [split [string trim [read $in]] "\n"] {
    set order {}
    foreach name [split [string trim $line] " "] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 924 "scan stitch: no flop $name"
      }
      lappend order $inst
    }
    lappend chains $order
  }
  close $in
  if {[llength $chains] != $chain_count} {
    utl::error FLW 925 "scan stitch: [llength $chains] chains planned"
  }

  # A chain must not end on the reset synchronizer's first stage, which
  # would then drive a port: the chain is turned round instead.
  set chain 0
  foreach order $chains {
    if {[string match "u_rst_sync.stage1*" [[lindex $order end] getName]]} {
      lset chains $chain [lreverse $order]
    }
    incr chain
  }

  set lines {}
  set lengths {}
  set tie_nets {}
  set longest 0.0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      utl::error FLW 923 "scan stitch: no port scan_in\[$chain\]"
    }
    set net [scan_input_buffer $scan_in $chain]
    set names {}
    set previous ""
    foreach inst $order {
      scan_connect [$inst findITerm SCD] $net
      set net [scan_output_net $inst]
      lappend names [$inst getName]
      if {$previous ne ""} {
        set longest [expr {max($longest, [scan_hop $previous $inst])}]
      }
      set previous $inst
    }
    lassign [scan_port_input "scan_out\[$chain\]" [lindex $order end]] port_input tie_net
    scan_connect $port_input $net
    if {$tie_net ne "NULL"} {
      lappend tie_nets $tie_net
    }
    lappend lines "scan_in\[$chain\] [join $names { }] scan_out\[$chain\]"
    lappend lengths [llength $order]
  }

  # tie cells left driving nothing
  foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }

  set out [open $chain_file w]
  puts $out [join $lines "\n"]
  close $out
  puts [format "scan stitch: %d flops in %d chains (%s), longest hop %.1f um, chains in %s" \
    $flop_count $chain_count [join $lengths ,] [expr {$longest / $dbu}] $chain_file]
}

set ::scan_order_script [file join [file dirname [file normalize [info script]]] scan_order.py]
scan_stitch 12 $::env(RESULTS_DIR)/scan_chains.txt

# the port buffers added here need their supply pins joined to the rails
global_connect
