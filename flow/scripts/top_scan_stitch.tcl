# top scan chains, stitched by location after global placement
#
# Chain k enters lane k / 12 at scan_in[k % 12] straight from the top's
# scan_in[k], as the RTL connects them, so every lane input keeps its RTL
# driver. The lane's scan_out[k % 12] feeds a lockup latch beside the lane and
# then a segment of the top's scan flops, which ends at the top's scan_out[k].
# The segments are compact groups of equal length, and each lane takes the
# twelve nearest its scan pins. Ring flops come first in their segments, and a
# second lockup latch, on the ring clock, leads from them to the core flops, so
# that every chain ends on a core flop, which the scan_out port's timing on clk
# takes as synchronous. A synchronizer's second stage follows its first, so
# that no chain ends on a first stage.

# hooks run inside a proc, and the procs below share these
global block flops follower latch_master tie_master dbu scan_order_script
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_order_script [file join [file dirname [file normalize [info script]]] scan_order.py]
set lanes_count 4
set chains_per_lane 12
set chain_count [expr {$lanes_count * $chains_per_lane}]

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set core_clock [$block findNet clk]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop2 {a b} {
  set dx [expr {double([lindex $a 0] - [lindex $b 0])}]
  set dy [expr {double([lindex $a 1] - [lindex $b 1])}]
  return [expr {$dx * $dx + $dy * $dy}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# flops by domain; a ring flop's clock comes from the ring clock mux
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq $core_clock} {
    set domain core
  } else {
    set domain ring
  }
  dict set flops [$inst getName] [list $inst $domain [center $inst]]
}
set flop_count [dict size $flops]
puts "top scan: $flop_count flops"

# lane scan outputs, with the place for each chain's lockup latch just west of the pin
set pins {}
for {set lane 0} {$lane < $lanes_count} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  for {set j 0} {$j < $chains_per_lane} {incr j} {
    set iterm [$lane_inst findITerm "scan_out\[$j\]"]
    set box [$iterm getBBox]
    set x [expr {[$box xMin] - round(6.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list $iterm [list $x $y]]
  }
}

# A synchronizer pair moves as one unit under its first stage, so that its
# second stage is stitched right behind it.
set units {}
set follower {}
dict for {name entry} $flops {
  if {[regexp {^(.*)\.stage2\$} $name -> prefix]} {
    set first [lsearch -inline -glob [dict keys $flops] "${prefix}.stage1\$*"]
    if {$first ne ""} {
      dict set follower $first $name
      continue
    }
  }
  lappend units $name
}

# Each synchronizer's second stage is put beside its first, so that the pair
# stays together through legalization and its hop is short.
dict for {first second} $follower {
  set first_inst [lindex [dict get $flops $first] 0]
  set second_inst [lindex [dict get $flops $second] 0]
  lassign [$first_inst getLocation] x y
  $second_inst setLocation [expr {$x + [[$first_inst getMaster] getWidth]}] $y
  dict set flops $second [lreplace [dict get $flops $second] 2 2 [center $second_inst]]
}

# A flop that lies far from every other flop of its domain leaves a long hop
# in any order (the lanes' idle flags, each drawn toward its own lane's status
# pin, were 157 to 193 um apart). Over a spanning tree of each domain's units
# by distance, the smaller side of every edge over pull_limit, if it holds a
# few units only, is moved along that edge to pull_target from the other
# side, before the segments are cut. Its logic follows it in legalization and
# repair.
set pull_limit [expr {round(100.0 * $dbu)}]
set pull_target [expr {round(40.0 * $dbu)}]
set pull_group 4

proc spanning_edges {names} {
  # Prim's tree over Manhattan distance: a list of {length from to}
  set edges {}
  set count [llength $names]
  if {$count < 2} {
    return {}
  }
  set places {}
  foreach name $names {
    lappend places [lindex [dict get $::flops $name] 2]
  }
  set in_tree [lrepeat $count 0]
  set best [lrepeat $count -1]
  set parent [lrepeat $count -1]
  set current 0
  lset in_tree 0 1
  for {set added 1} {$added < $count} {incr added} {
    set here [lindex $places $current]
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $in_tree $i]} {
        continue
      }
      set d [distance $here [lindex $places $i]]
      if {[lindex $best $i] < 0 || $d < [lindex $best $i]} {
        lset best $i $d
        lset parent $i $current
      }
      if {$next < 0 || [lindex $best $i] < [lindex $best $next]} {
        set next $i
      }
    }
    lset in_tree $next 1
    lappend edges [list [lindex $best $next] [lindex $names [lindex $parent $next]] [lindex $names $next]]
    set current $next
  }
  return $edges
}

proc side_of {edges from cut} {
  # the units reached from $from without the edge $cut
  set adjacent {}
  foreach edge $edges {
    if {$edge eq $cut} {
      continue
    }
    lassign $edge length a b
    dict lappend adjacent $a $b
    dict lappend adjacent $b $a
  }
  set seen [dict create $from 1]
  set queue [list $from]
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    if {![dict exists $adjacent $name]} {
      continue
    }
    foreach other [dict get $adjacent $name] {
      if {![dict exists $seen $other]} {
        dict set seen $other 1
        lappend queue $other
      }
    }
  }
  return [dict keys $seen]
}

proc move_unit {name dx dy} {
  set members [list $name]
  if {[dict exists $::follower $name]} {
    lappend members [dict get $::follower $name]
  }
  foreach member $members {
    lassign [dict get $::flops $member] inst
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    dict set ::flops $member [lreplace [dict get $::flops $member] 2 2 [center $inst]]
  }
}

set pulled {}
foreach domain {core ring} {
  set names {}
  foreach name $units {
    if {[lindex [dict get $flops $name] 1] eq $domain} {
      lappend names $name
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set edges [spanning_edges $names]
    set moved 0
    foreach edge [lsort -integer -decreasing -index 0 $edges] {
      lassign $edge length a b
      if {$length <= $pull_limit} {
        break
      }
      set side_a [side_of $edges $a $edge]
      set side_b [side_of $edges $b $edge]
      if {[llength $side_a] <= [llength $side_b]} {
        set group $side_a
        set from $a
        set to $b
      } else {
        set group $side_b
        set from $b
        set to $a
      }
      if {[llength $group] > $pull_group} {
        continue
      }
      lassign [lindex [dict get $flops $from] 2] fx fy
      lassign [lindex [dict get $flops $to] 2] tx ty
      set scale [expr {1.0 - double($pull_target) / $length}]
      set dx [expr {round(($tx - $fx) * $scale)}]
      set dy [expr {round(($ty - $fy) * $scale)}]
      foreach name $group {
        move_unit $name $dx $dy
        lappend pulled [format "%s %.1f um" $name [expr {double(abs($dx) + abs($dy)) / $dbu}]]
      }
      set moved 1
      # the tree changes with each move
      break
    }
    if {!$moved} {
      break
    }
  }
  set left 0
  foreach edge [spanning_edges $names] {
    if {[lindex $edge 0] > $pull_limit} {
      incr left
    }
  }
  puts "top scan: $domain flops, [llength $names] units, $left spanning edges over [expr {$pull_limit / $dbu}] um left"
}
puts "top scan: [llength $pulled] flops pulled toward their nearest neighbours"
foreach line $pulled {
  puts "  $line"
}

# a synchronizer pair counts twice
proc unit_size {name} {
  return [expr {[dict exists $::follower $name] ? 2 : 1}]
}

# Segments follow one path through each cluster of flops (units joined by
# hops of up to pull_limit), cut into pieces of equal length, so that a
# segment never spans the gap between two clusters. A cut by location alone
# left segments in two parts joined by hops of 180 to 230 um.
proc clusters {names limit} {
  set parent {}
  foreach name $names {
    dict set parent $name $name
  }
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $names $i]
    set place_a [lindex [dict get $::flops $a] 2]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $names $j]
      if {[distance $place_a [lindex [dict get $::flops $b] 2]] > $limit} {
        continue
      }
      set root_a $a
      while {[dict get $parent $root_a] ne $root_a} {
        set root_a [dict get $parent $root_a]
      }
      set root_b $b
      while {[dict get $parent $root_b] ne $root_b} {
        set root_b [dict get $parent $root_b]
      }
      if {$root_a ne $root_b} {
        dict set parent $root_a $root_b
      }
    }
  }
  set members {}
  foreach name $names {
    set root $name
    while {[dict get $parent $root] ne $root} {
      set root [dict get $parent $root]
    }
    dict lappend members $root $name
  }
  return [dict values $members]
}

# one path through a cluster, from the lane's path planner run as one chain
proc tour {names} {
  set flop_file [file join $::env(RESULTS_DIR) scan_cluster.txt]
  set path_file [file join $::env(RESULTS_DIR) scan_cluster_path.txt]
  set out [open $flop_file w]
  foreach name $names {
    lassign [lindex [dict get $::flops $name] 2] x y
    puts $out [format "%s %.3f %.3f" $name [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  close $out
  puts [exec python3 $::scan_order_script $flop_file $path_file 1]
  set in [open $path_file]
  set path [split [string trim [read $in]] " "]
  close $in
  if {[llength $path] != [llength $names]} {
    utl::error FLW 925 "top scan: the path planner returned [llength $path] of [llength $names] flops"
  }
  return $path
}

set cluster_list [clusters $units $pull_limit]

# A cluster of less than half a segment would get a chain of its own that
# falls short of the rest (a flop that placement left 114 um from the others,
# between two large clusters, gave a chain of 493 against 519), so it joins
# the cluster of its nearest flop.
set half_segment [expr {$flop_count / (2.0 * $chain_count)}]
set large {}
set small {}
foreach cluster $cluster_list {
  set size 0
  foreach name $cluster {
    incr size [unit_size $name]
  }
  if {$size < $half_segment} {
    lappend small $cluster
  } else {
    lappend large $cluster
  }
}
foreach cluster $small {
  set nearest -1
  set target -1
  for {set c 0} {$c < [llength $large]} {incr c} {
    foreach other [lindex $large $c] {
      set other_place [lindex [dict get $flops $other] 2]
      foreach name $cluster {
        set d [distance [lindex [dict get $flops $name] 2] $other_place]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
          set target $c
        }
      }
    }
  }
  lset large $target [concat [lindex $large $target] $cluster]
  puts [format "top scan: a cluster of %d units joins another %.1f um away" [llength $cluster] \
    [expr {double($nearest) / $dbu}]]
}
set cluster_list $large

# chains shared among the clusters by their flops, largest remainder first,
# at least one each
set cluster_sizes {}
set total_size 0
foreach cluster $cluster_list {
  set size 0
  foreach name $cluster {
    incr size [unit_size $name]
  }
  lappend cluster_sizes $size
  incr total_size $size
}
set shares {}
set given 0
for {set c 0} {$c < [llength $cluster_list]} {incr c} {
  set exact [expr {double($chain_count) * [lindex $cluster_sizes $c] / $total_size}]
  set share [expr {max(1, int($exact))}]
  lappend shares $share
  lappend remainders [list [expr {$exact - $share}] $c]
  incr given $share
}
foreach entry [lsort -real -decreasing -index 0 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  set c [lindex $entry 1]
  lset shares $c [expr {[lindex $shares $c] + 1}]
  incr given
}
if {$given != $chain_count} {
  utl::error FLW 924 "top scan: [llength $cluster_list] clusters for $chain_count chains"
}

set groups {}
for {set c 0} {$c < [llength $cluster_list]} {incr c} {
  set path [tour [lindex $cluster_list $c]]
  set share [lindex $shares $c]
  set size [lindex $cluster_sizes $c]
  set taken 0
  set piece 1
  set group {}
  foreach name $path {
    if {$taken >= round(double($size) * $piece / $share) && $piece < $share} {
      lappend groups $group
      set group {}
      incr piece
    }
    lappend group $name
    incr taken [unit_size $name]
  }
  lappend groups $group
  puts "top scan: cluster of [llength [lindex $cluster_list $c]] units, $share chains"
}

# each lane takes the twelve groups nearest its scan pins, and the groups go to
# its chains in the order of the pins from south to north
set lane_sites {}
for {set lane 0} {$lane < $lanes_count} {incr lane} {
  lappend lane_sites [lindex $pins [expr {$lane * $chains_per_lane + $chains_per_lane / 2}] 1]
}
set pairs {}
set centres {}
for {set g 0} {$g < [llength $groups]} {incr g} {
  set sx 0
  set sy 0
  set members [lindex $groups $g]
  foreach name $members {
    lassign [lindex [dict get $flops $name] 2] x y
    incr sx $x
    incr sy $y
  }
  set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  lappend centres $centre
  for {set lane 0} {$lane < $lanes_count} {incr lane} {
    lappend pairs [list [distance $centre [lindex $lane_sites $lane]] $g $lane]
  }
}
set lane_groups [lrepeat $lanes_count {}]
set placed {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair dist g lane
  if {[dict exists $placed $g] || [llength [lindex $lane_groups $lane]] >= $chains_per_lane} {
    continue
  }
  dict set placed $g $lane
  lset lane_groups $lane [concat [lindex $lane_groups $lane] [list [list [lindex $centres $g 1] $g]]]
}
set chains {}
for {set lane 0} {$lane < $lanes_count} {incr lane} {
  set lane_pins {}
  for {set j 0} {$j < $chains_per_lane} {incr j} {
    lappend lane_pins [list [lindex $pins [expr {$lane * $chains_per_lane + $j}] 1 1] $j]
  }
  set order [lsort -integer -index 0 [lindex $lane_groups $lane]]
  set slots [lsort -integer -index 0 $lane_pins]
  set by_chain [lrepeat $chains_per_lane {}]
  foreach group $order slot $slots {
    lset by_chain [lindex $slot 1] [lindex $groups [lindex $group 1]]
  }
  set chains [concat $chains $by_chain]
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 922 "top scan: [llength $chains] segments for $chain_count chains"
}

# A chain of ring flops alone would end on a ring flop at its scan_out port,
# whose delay counts from clk, which is the ring flops' clock only in the scan
# modes. Such a chain swaps one ring flop for the nearest core flop of a chain
# that has two or more.
proc domain_count {names domain} {
  set count 0
  foreach name $names {
    if {[lindex [dict get $::flops $name] 1] eq $domain} {
      incr count
    }
  }
  return $count
}
for {set k 0} {$k < $chain_count} {incr k} {
  set names [lindex $chains $k]
  if {[domain_count $names core] > 0} {
    continue
  }
  set best ""
  foreach ring_name $names {
    if {[unit_size $ring_name] != 1} {
      continue
    }
    set where [lindex [dict get $flops $ring_name] 2]
    for {set other 0} {$other < $chain_count} {incr other} {
      set others [lindex $chains $other]
      if {$other == $k || [domain_count $others core] < 2} {
        continue
      }
      foreach core_name $others {
        if {[lindex [dict get $flops $core_name] 1] ne "core" || [unit_size $core_name] != 1} {
          continue
        }
        set dist [distance $where [lindex [dict get $flops $core_name] 2]]
        if {$best eq "" || $dist < [lindex $best 0]} {
          set best [list $dist $ring_name $other $core_name]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 923 "top scan: chain $k holds ring flops alone"
  }
  lassign $best dist ring_name other core_name
  lset chains $k [lreplace $names [lsearch -exact $names $ring_name] [lsearch -exact $names $ring_name] $core_name]
  set others [lindex $chains $other]
  lset chains $other [lreplace $others [lsearch -exact $others $core_name] [lsearch -exact $others $core_name] $ring_name]
}

# order of a segment: ring units, then core units, each a nearest-neighbour walk
# that starts nearest what comes before it
proc walk {names start} {
  if {[llength $names] == 0} {
    return {}
  }
  set left $names
  set here $start
  set units {}
  while {[llength $left] > 0} {
    set best ""
    foreach name $left {
      set dist [distance [lindex [dict get $::flops $name] 2] $here]
      if {$best eq "" || $dist < $best_dist} {
        set best $name
        set best_dist $dist
      }
    }
    lappend units $best
    set left [lsearch -all -inline -exact -not $left $best]
    set here [lindex [dict get $::flops $best] 2]
  }

  # Reversing stretches of the walk where that shortens it, by the sum of
  # squared hops, takes out most of the long jumps that it leaves. The start
  # stays in place and the end is free.
  set places [list $start]
  foreach name $units {
    lappend places [lindex [dict get $::flops $name] 2]
  }
  set count [llength $units]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set before [hop2 [lindex $places [expr {$i - 1}]] [lindex $places $i]]
        set after [hop2 [lindex $places [expr {$i - 1}]] [lindex $places $j]]
        if {$j < $count} {
          set before [expr {$before + [hop2 [lindex $places $j] [lindex $places [expr {$j + 1}]]]}]
          set after [expr {$after + [hop2 [lindex $places $i] [lindex $places [expr {$j + 1}]]]}]
        }
        if {$after < $before} {
          set units [concat [lrange $units 0 [expr {$i - 2}]] [lreverse [lrange $units [expr {$i - 1}] [expr {$j - 1}]]] [lrange $units $j end]]
          set places [concat [lrange $places 0 [expr {$i - 1}]] [lreverse [lrange $places $i $j]] [lrange $places [expr {$j + 1}] end]]
          set better 1
        }
      }
    }
  }

  set order {}
  foreach name $units {
    lappend order $name
    if {[dict exists $::follower $name]} {
      lappend order [dict get $::follower $name]
    }
  }
  return $order
}

# a segment's whole order: ring units, then core units, from the latch on
proc segment_order {names latch_site} {
  set ring_names {}
  set core_names {}
  foreach name $names {
    if {[lindex [dict get $::flops $name] 1] eq "ring"} {
      lappend ring_names $name
    } else {
      lappend core_names $name
    }
  }
  set ring_order [walk $ring_names $latch_site]
  set core_start $latch_site
  if {[llength $ring_order] > 0} {
    set core_start [lindex [dict get $::flops [lindex $ring_order end]] 2]
  }
  return [list $ring_order [walk $core_names $core_start]]
}

# longest hop between two flops of a segment, in database units; the hop from
# the core part to the ring part passes the lockup latch and is left out
proc longest_hop {order} {
  set longest 0
  foreach part $order {
    for {set i 1} {$i < [llength $part]} {incr i} {
      set hop [distance [lindex [dict get $::flops [lindex $part [expr {$i - 1}]]] 2] \
        [lindex [dict get $::flops [lindex $part $i]] 2]]
      set longest [expr {max($longest, $hop)}]
    }
  }
  return $longest
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

proc lockup_latch {name clock_net data_net where} {
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
  set high [odb::dbNet_create $::block ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $::block ${name}_q]
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $tie] {
    $inst setLocation [lindex $where 0] [lindex $where 1]
    $inst setPlacementStatus PLACED
  }
  return $latch
}

# Hops between flops over the limit, after legalization 150 um, are taken out
# where a swap of one flop with a nearby flop of another chain shortens the
# longer of the two chains' longest hops. The limit here leaves room for the
# cells to move.
set hop_limit [expr {round(120.0 * $dbu)}]
set orders {}
set longest {}
for {set k 0} {$k < $chain_count} {incr k} {
  set order [segment_order [lindex $chains $k] [lindex $pins $k 1]]
  lappend orders $order
  lappend longest [longest_hop $order]
}
set swaps 0
for {set round 0} {$round < 3} {incr round} {
  for {set a 0} {$a < $chain_count} {incr a} {
    if {[lindex $longest $a] <= $hop_limit} {
      continue
    }
    set done 0
    foreach unit [lindex $chains $a] {
      if {$done || [unit_size $unit] != 1} {
        continue
      }
      lassign [dict get $flops $unit] inst domain where
      for {set b 0} {$b < $chain_count && !$done} {incr b} {
        if {$b == $a} {
          continue
        }
        foreach other [lindex $chains $b] {
          if {[unit_size $other] != 1 || [lindex [dict get $flops $other] 1] ne $domain ||
              [distance $where [lindex [dict get $flops $other] 2]] > 2 * $hop_limit} {
            continue
          }
          set names_a [lindex $chains $a]
          set names_b [lindex $chains $b]
          set names_a [lreplace $names_a [lsearch -exact $names_a $unit] [lsearch -exact $names_a $unit] $other]
          set names_b [lreplace $names_b [lsearch -exact $names_b $other] [lsearch -exact $names_b $other] $unit]
          if {[domain_count $names_a core] == 0 || [domain_count $names_b core] == 0} {
            continue
          }
          set order_a [segment_order $names_a [lindex $pins $a 1]]
          set order_b [segment_order $names_b [lindex $pins $b 1]]
          set hop_a [longest_hop $order_a]
          set hop_b [longest_hop $order_b]
          if {max($hop_a, $hop_b) < max([lindex $longest $a], [lindex $longest $b])} {
            lset chains $a $names_a
            lset chains $b $names_b
            lset orders $a $order_a
            lset orders $b $order_b
            lset longest $a $hop_a
            lset longest $b $hop_b
            incr swaps
            set done 1
            break
          }
        }
      }
    }
  }
}
puts "top scan: $swaps swaps, longest hop between flops [format %.1f [expr {double([tcl::mathfunc::max {*}$longest]) / $dbu}]] um"

set report [open $::env(RESULTS_DIR)/scan_chains.def w]
puts $report "SCANCHAINS $chain_count ;"
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $pins $k] lane_pin latch_site
  lassign [lindex $orders $k] ring_order core_order

  # the lane's scan output feeds the latch, and the segment's last Q takes
  # the scan_out port's output buffer in its place
  set lane_net [$lane_pin getNet]
  set lane_output [odb::dbNet_create $block scan_lane_out_$k]
  $lane_pin disconnect
  $lane_pin connect $lane_output
  set latch [lockup_latch scan_lockup_$k $core_clock $lane_output $latch_site]
  set data [[$latch findITerm Q] getNet]
  set elements [list [list $latch D Q]]
  set previous ""
  foreach name [concat $ring_order $core_order] {
    set inst [lindex [dict get $flops $name] 0]
    if {$previous ne "" && [lindex [dict get $flops $previous] 1] eq "ring" &&
        [lindex [dict get $flops $name] 1] eq "core"} {
      set site [lindex [dict get $flops $previous] 2]
      set ring_clock [[[lindex [dict get $flops $previous] 0] findITerm CLK] getNet]
      set ring_latch [lockup_latch scan_lockup_ring_$k $ring_clock $data $site]
      set data [[$ring_latch findITerm Q] getNet]
      lappend elements [list $ring_latch D Q]
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data
    set data [output_net $inst]
    lappend elements [list $inst SCD Q]
    set previous $name
  }
  foreach iterm [$lane_net getITerms] {
    $iterm disconnect
    $iterm connect $data
  }
  foreach bterm [$lane_net getBTerms] {
    $bterm disconnect
    $bterm connect $data
  }
  odb::dbNet_destroy $lane_net
  lappend lengths [expr {[llength $ring_order] + [llength $core_order]}]

  set lane [expr {$k / $chains_per_lane}]
  set j [expr {$k % $chains_per_lane}]
  puts $report "  - chain_$k"
  puts $report "    + START u_lane$lane scan_out\[$j\]"
  puts $report "    + ORDERED"
  foreach element $elements {
    lassign $element inst in out
    puts $report "      [$inst getName] ( IN $in ) ( OUT $out )"
  }
  puts $report "    + STOP PIN scan_out\[$k\] ;"
}
puts $report "END SCANCHAINS"
close $report

puts "top scan: $chain_count chains, top segments of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
