# floorplan and scan targets of a placed level, from its database
#
# Environment: CHECK_DB (database), CHECK_LEVEL (lane or top), CHECK_CONFIG
# (the level's flow settings) and CHECK_UTILIZATION (the floorplan's target, percent).
# Every failed target is printed as FAIL and the script exits 1.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(CHECK_LEVEL)
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "outline %.1f x %.1f um, utilization %.1f%%" $die_width $die_height $utilization]

# pins by edge
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

proc check_pins {pattern side} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[pin_side $bterm] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "pins $pattern on the $side edge ($count pins, [llength $wrong] elsewhere [lrange $wrong 0 3])"
}

proc centre_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2) +
        abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2)}
}

# Buffers, delay cells and inverter pairs pass a chain on: from a net, the
# scan data pins and ports that it reaches through them at even polarity.
# Repair builds inverter pairs from a flop output's existing inverter.
proc chain_loads {net} {
  set loads {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName],$inverted]} {
      continue
    }
    dict set seen [$net getName],$inverted 1
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match "scan_out*" [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "sg13g2_sdf*" $master] && $pin eq "SCD"} {
        if {!$inverted} {
          lappend loads [list flop $inst]
        }
        continue
      }
      if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
        set next $inverted
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set next [expr {!$inverted}]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $next]
        }
      }
    }
  }
  return $loads
}

# {flops end}: the flops of a chain in shift order, and its scan_out port
# if the chain reaches the expected one
proc trace_chain {net expected_end} {
  set flops {}
  set visited {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops ""]
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      return [list $flops [expr {$item eq $expected_end ? $item : ""}]]
    }
    if {[dict exists $visited [$item getName]]} {
      return [list $flops ""]
    }
    dict set visited [$item getName] 1
    lappend flops $item
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $flops ""]
    }
  }
}

# a setting of the level's flow configuration, following its includes of
# other configurations (named from a folder variable, as $(DIR)../x/config.mk)
proc config_lines {file} {
  set lines {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^include \$\([A-Za-z0-9_]+\)(\S+/config\.mk)$} $line -> relative]} {
      lappend lines {*}[config_lines [file join [file dirname $file] $relative]]
    } else {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

proc routing_layer {name} {
  set value ""
  foreach line [config_lines $::env(CHECK_CONFIG)] {
    if {[regexp "^export $name *= *(.*)\$" $line -> found]} {
      set value $found
    }
  }
  return [string trim $value]
}

# the product's outline terms (its outline.mk, in the environment)
foreach term {LANE_GROWTH STIRC_CHANNEL_UM STIRC_COLUMNS_UM STIRC_STRIP_UM STIRC_ASPECT} {
  if {![info exists ::env($term)]} {
    check 0 "outline term $term given"
    set ::env($term) 0
  }
}
set aspect $::env(STIRC_ASPECT)
set channel_term $::env(STIRC_CHANNEL_UM)
set columns_term $::env(STIRC_COLUMNS_UM)
set strip_term $::env(STIRC_STRIP_UM)

if {$level eq "lane"} {
  set target $::env(CHECK_UTILIZATION)
  check [expr {abs($utilization - $target) <= 2.0}] \
    [format "partition utilization %.1f%% at the floorplan target %s%% within 2 points" $utilization $target]

  # four memories in one row along the north edge, west to east in data-flow order, pins south
  set order {u_mem_ant0 u_mem_ant1 u_mem_pref u_mem_surv}
  check [expr {[llength $macros] == 4}] "four memories placed ([llength $macros])"
  set previous ""
  foreach name $order {
    set inst ""
    foreach candidate $macros {
      if {[string match "${name}.*" [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq ""} {
      check 0 "memory $name found"
      continue
    }
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq "R0"}] "$name orientation R0, pins facing south ([$inst getOrient])"
    check [expr {[um [expr {[$core yMax] - [$box yMax]}]] < 4.0}] \
      [format "%s along the north edge (%.1f um below it)" $name [um [expr {[$core yMax] - [$box yMax]}]]]
    if {$previous ne ""} {
      check [expr {[$box xMin] > [[$previous getBBox] xMax]}] "$name east of [$previous getName]"
    }
    set previous $inst

    # keep-out on the pin side
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area yMin] <= [$box yMin] - round(20 * $dbu) && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
        set covered 1
      }
    }
    check $covered "$name has a 20 um keep-out on its pin side"
  }

  # The lane's outline is the one that fits the top: core width W and height
  # H with W = aspect (4 H + 3 channel + strip) - columns, up to the snapping
  # of the height to whole rows (aspect x 4 rows of width) and of the width to sites.
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set fitted [expr {$aspect * (4 * $core_height + 3 * $channel_term + $strip_term) - $columns_term}]
  check [expr {abs($core_width - $fitted) <= 4 * $aspect * 3.78 + 0.48}] \
    [format "lane core %.1f x %.1f um fits the top's terms (width %.1f from the height, within %.1f)" \
      $core_width $core_height $fitted [expr {4 * $aspect * 3.78 + 0.48}]]

  check_pins "smp_*" west
  check_pins "bist_*" west
  check_pins "cfg_*" west
  check_pins "sts_*" west
  check_pins "scan_*" west
  check_pins "rst_n" west
  check_pins "dec_*" east
  check_pins "clk" south
  set clock_box [[$block findBTerm clk] getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  check [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle) < [$die dx] / 10}] \
    "clock pin at the middle of the south edge"

  check [expr {[routing_layer MIN_ROUTING_LAYER] eq "Metal2" && [routing_layer MAX_ROUTING_LAYER] eq "Metal5"}] \
    "signal routing on Metal1 to Metal5 ([routing_layer MIN_ROUTING_LAYER] to [routing_layer MAX_ROUTING_LAYER])"

  # scan: every flop is a scan flop, and at most twelve chains of at most 600 flops
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
      incr scan
    } elseif {[string match "sg13g2_df*" $master]} {
      incr plain
    }
  }
  check [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop ($scan scan, $plain plain)"
  check [expr {$scan <= 12 * 600}] "the lane's flops fit twelve chains of at most 600 ($scan)"

  # chains as wired: scan_in[k] to scan_out[k] through buffers and delay cells
  set chains {}
  set chained 0
  set reached {}
  for {set index 0} {$index < 12} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
      check 0 "port scan_in\[$index\] present"
      continue
    }
    set chain [trace_chain [$scan_in getNet] "scan_out\[$index\]"]
    lappend chains $chain
    lassign $chain flops end
    incr chained [llength $flops]
    foreach inst $flops {
      dict incr reached [$inst getName]
    }
  }
  set lengths {}
  set ends_ok 1
  set complete 1
  set last_names {}
  foreach chain $chains {
    lassign $chain flops end
    lappend lengths [llength $flops]
    if {$end eq ""} {
      set complete 0
    }
    if {[llength $flops] > 0} {
      set last [[lindex $flops end] getName]
      lappend last_names $last
      if {[string match "u_rst_sync.stage1*" $last]} {
        set ends_ok 0
      }
    }
  }
  check [expr {[llength $chains] == 12 && $complete}] \
    "twelve chains each from scan_in\[k\] to scan_out\[k\] ([llength $chains] traced, lengths [join $lengths ,])"
  check [expr {$chained == $scan && [dict size $reached] == $scan}] \
    "every scan flop on exactly one chain ($chained on chains, [dict size $reached] distinct, $scan scan flops)"
  set longest [tcl::mathfunc::max 0 {*}$lengths]
  set shortest [tcl::mathfunc::min $longest {*}$lengths]
  check [expr {$longest > 0 && $longest <= 600}] "no chain over 600 flops (longest $longest)"
  check [expr {$longest > 0 && $shortest >= 0.95 * $longest}] \
    [format "chains within 5%% of the longest (shortest %d, %.1f%% of %d)" $shortest \
      [expr {$longest > 0 ? 100.0 * $shortest / $longest : 0.0}] $longest]
  check $ends_ok "no chain ends on the reset synchronizer's first stage"

  # the chain file handed to test, line by line against the wiring
  if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
    set chain_file [open $::env(CHECK_CHAINS)]
    set lines {}
    foreach line [split [string trim [read $chain_file]] "\n"] {
      lappend lines [split [string trim $line] " "]
    }
    close $chain_file
    set differing 0
    for {set index 0} {$index < 12} {incr index} {
      set names [lrange [lindex $lines $index] 1 end-1]
      set wired {}
      foreach inst [lindex [lindex $chains $index] 0] {
        lappend wired [$inst getName]
      }
      if {$names ne $wired || [lindex [lindex $lines $index] 0] ne "scan_in\[$index\]" ||
          [lindex [lindex $lines $index] end] ne "scan_out\[$index\]"} {
        incr differing
      }
    }
    check [expr {[llength $lines] == 12 && $differing == 0}] \
      "chain file agrees with the wiring ([llength $lines] lines, $differing chains differ)"
  }

  # hops between flops, Manhattan between cell centres
  set worst_hop 0.0
  set worst_pair ""
  foreach chain $chains {
    set previous ""
    foreach inst [lindex $chain 0] {
      if {$previous ne ""} {
        set hop [um [centre_distance $previous $inst]]
        if {$hop > $worst_hop} {
          set worst_hop $hop
          set worst_pair "[$previous getName] -> [$inst getName]"
        }
      }
      set previous $inst
    }
  }
  check [expr {$worst_hop > 0.0 && $worst_hop <= 150.0}] \
    [format "no scan hop over 150 um (longest %.1f um, %s)" $worst_hop $worst_pair]
} else {
  check [expr {abs($die_width / $die_height - $aspect) <= 0.02}] \
    [format "die aspect %.3f within %s +- 0.02" [expr {$die_width / $die_height}] $aspect]

  # lanes stacked north to south in one column, u_lane0 at the south, channels at most 25 um
  set lanes {}
  foreach index {0 1 2 3} {
    foreach candidate $macros {
      if {[$candidate getName] eq "u_lane$index"} {
        lappend lanes $candidate
      }
    }
  }
  check [expr {[llength $lanes] == 4}] "four lanes placed ([llength $lanes])"
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set below [[lindex $lanes [expr {$index - 1}]] getBBox]
    set above [[lindex $lanes $index] getBBox]
    set channel [um [expr {[$above yMin] - [$below yMax]}]]
    check [expr {$channel > 0 && $channel <= 25.0}] [format "channel under u_lane%d %.1f um (at most 25)" $index $channel]
    check [expr {abs($channel - $channel_term) < 0.01}] \
      [format "channel under u_lane%d %.1f um as the outline term %s um" $index $channel $channel_term]
    check [expr {[$above xMin] == [$below xMin]}] "u_lane$index in the column of u_lane0"
  }

  # The die is the one that the lane's outline and the terms give: width lane
  # + columns and height four lanes + three channels + the south strip, the
  # shorter side lengthened to the aspect, then snapped to whole rows (the
  # height) and sites (the width). A column or strip wider than that shows here.
  if {[llength $lanes] == 4} {
    set lane_box [[lindex $lanes 0] getBBox]
    set lane_width [um [$lane_box dx]]
    set lane_height [um [$lane_box dy]]
    set width [expr {$lane_width + $columns_term}]
    set height [expr {4 * $lane_height + 3 * $channel_term + $strip_term}]
    if {$width > $aspect * $height} {
      set height [expr {$width / $aspect}]
    }
    check [expr {$die_height >= $height - 0.01 && $die_height <= $height + 3.78 + 0.01}] \
      [format "die height %.2f um from the lane and the terms (%.2f, up to one row more)" $die_height $height]
    check [expr {abs($die_width - $aspect * $die_height) <= 0.48}] \
      [format "die width %.2f um is the aspect times the height (%.2f, within a site)" $die_width [expr {$aspect * $die_height}]]
    set west [um [expr {[$lane_box xMin] - [$die xMin]}]]
    set east [um [expr {[$die xMax] - [$lane_box xMax]}]]
    set strip [um [expr {[$lane_box yMin] - [$die yMin]}]]
    set north [um [expr {[$die yMax] - [[[lindex $lanes 3] getBBox] yMax]}]]
    puts [format "columns west %.1f east %.1f um, south strip %.1f um, north margin %.1f um" $west $east $strip $north]
    check [expr {$west + $east >= $columns_term && abs($west - $east) <= 120.0}] \
      [format "columns west %.1f and east %.1f um: together at least %s, the lanes centred to the 60 um strap pitch" \
        $west $east $columns_term]
    # the strip term is all the height beside the lanes and channels: the
    # south strip and the margin above the lanes, which sit at the core's north edge
    check [expr {$strip + $north >= $strip_term && $north <= 25.0}] \
      [format "south strip %.1f um and north margin %.1f um: together at least %s, the margin at most 25" \
        $strip $north $strip_term]
  }

  check_pins "smp_*" west
  check_pins "dec_*" east
  foreach pattern {clk rst_n ring_* jtag_* scan_*} {
    check_pins $pattern south
  }
  check [expr {[routing_layer MAX_ROUTING_LAYER] eq "TopMetal1"}] \
    "top signal routing up to TopMetal1 ([routing_layer MAX_ROUTING_LAYER])"
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
