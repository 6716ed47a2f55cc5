# the top's timing view beside flat timing at one corner, arc by arc, as
# lines of "pin related kind edge view flat point" for check_top_liberty.tcl

source [file join [file dirname [info script]] flat_design.tcl]

if {![file readable $::env(VIEW_LIB)]} {
  fail "cannot read $::env(VIEW_LIB)"
}
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::port_load]} {
  fail "the constraints set no port_load"
}

# Liberty tables
proc numbers {text} {
  regexp -all -inline {[-+0-9.eE]+} $text
}

proc table_value {template values load} {
  global templates
  set rows [numbers $values]
  if {![dict exists $templates $template]} {
    fail "view: no template $template"
  }
  set variables [dict get $templates $template variables]
  set index1 [dict get $templates $template index_1]
  set index2 [dict get $templates $template index_2]

  # The flat design's ports have no driving cell, so every slew is zero,
  # which must be the first point of the table.
  set slew_first [lindex $index1 0]
  if {[lindex $variables 0] ne "total_output_net_capacitance" && $slew_first != 0} {
    fail "view: template $template starts at slew $slew_first"
  }
  if {[llength $variables] == 1} {
    if {[lindex $variables 0] eq "total_output_net_capacitance"} {
      return [interpolate $index1 $rows $load]
    }
    return [lindex $rows 0]
  }
  set row [lrange $rows 0 [expr {[llength $index2] - 1}]]
  if {[lindex $variables 1] eq "total_output_net_capacitance"} {
    return [interpolate $index2 $row $load]
  }
  if {[lindex $index2 0] != 0} {
    fail "view: template $template starts at slew [lindex $index2 0]"
  }
  return [lindex $row 0]
}

proc interpolate {points values x} {
  set last [expr {[llength $points] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $points $i]} {incr i} {}
  set x0 [lindex $points [expr {$i - 1}]]
  set x1 [lindex $points $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

set channel [open $::env(VIEW_LIB)]
set text [read $channel]
close $channel

set templates {}
foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
  set variables [regexp -all -inline -line {variable_\d\s*:\s*(\w+)} $body]
  set variables [lmap {match variable} $variables {set variable}]
  set index_1 {}
  set index_2 {}
  regexp {index_1\s*\(\s*"([^"]*)"} $body -> index_1
  regexp {index_2\s*\(\s*"([^"]*)"} $body -> index_2
  dict set templates $name [dict create variables $variables \
    index_1 [split [string map {" " ""} $index_1] ,] index_2 [split [string map {" " ""} $index_2] ,]]
}

# arcs of the view: pin related kind edge value
set arcs {}
set pin ""
set position 0
set length [string length $text]
while {[regexp -start $position -indices {(pin\s*\(\s*"([^"]+)"\s*\))|(timing\s*\(\s*\)\s*\{)} $text match pin_match pin_name timing_match]} {
  set position [expr {[lindex $match 1] + 1}]
  if {[lindex $pin_match 0] >= 0} {
    set pin [string range $text {*}$pin_name]
    set pin_load 0.0
    regexp -start $position {\A[^\}]*?\scapacitance\s*:\s*([0-9.eE+-]+)\s*;} $text -> pin_load
    continue
  }

  # a timing group ends at the first line that closes it at its own depth
  set depth 1
  set at $position
  while {$depth > 0 && $at < $length} {
    set character [string index $text $at]
    if {$character eq "\{"} {incr depth}
    if {$character eq "\}"} {incr depth -1}
    incr at
  }
  set group [string range $text $position $at]
  set position $at
  if {![regexp {timing_type\s*:\s*(\w+)} $group -> type]} {
    fail "view: $pin has an arc without a type"
  }
  set related $pin
  regexp {related_pin\s*:\s*"([^"]+)"} $group -> related
  set early [regexp {sdf_cond} $group]
  switch -- $type {
    setup_rising {set kind setup}
    hold_rising {set kind hold}
    rising_edge - falling_edge {set kind [expr {$early ? "output_min" : "output_max"}]}
    min_clock_tree_path - max_clock_tree_path {
      # the sense tells registers on the clock's edge from those behind an inverter
      set kind [expr {$type eq "min_clock_tree_path" ? "tree_min" : "tree_max"}]
      if {![regexp {timing_sense\s*:\s*(positive|negative)_unate} $group -> type]} {
        fail "view: a clock tree arc of $pin without its sense"
      }
    }
    min_pulse_width - minimum_period {continue}
    default {fail "view: $pin has an arc of type $type, which is not measured"}
  }
  foreach {table edge} {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} {
    set pattern [string map [list TABLE $table] {TABLE\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;}]
    # A delay table's load counts the pin's own capacitance, which is its
    # first point, so the port load of the constraints comes on top of it.
    if {[regexp $pattern $group -> template values]} {
      lappend arcs [list $pin $related $kind $edge [table_value $template $values [expr {$pin_load + $::port_load}]] $type]
    }
  }
}
puts "view: [llength $arcs] arcs, port load $::port_load pF"
if {[llength $arcs] == 0} {
  fail "view: no arcs in $::env(VIEW_LIB)"
}

# Port delays of zero against the related clock, with no uncertainty, so that
# a path's slack gives the arc. The mode's case analysis and derates stay.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set inputs [lsort -unique [lmap arc $arcs {if {[lindex $arc 2] in {setup hold}} {lindex $arc 0} else continue}]]
set outputs [lsort -unique [lmap arc $arcs {if {[string match output* [lindex $arc 2]]} {lindex $arc 0} else continue}]]

# A view holds no exception of its ports: the bounds on the resets and the
# untimed scan outputs are left to the constraints of the level above, and
# the view keeps the plain arcs. The flat design is measured the same way.
unset_path_exceptions -from [get_ports $inputs]
unset_path_exceptions -to [get_ports $outputs]
suppress_message STA 3442
foreach port [concat $inputs $outputs] {
  foreach clock [all_clocks] {
    foreach fall {0 1} {
      set edge [expr {$fall ? "-clock_fall" : ""}]
      unset_input_delay -clock $clock {*}$edge [get_ports $port]
      unset_output_delay -clock $clock {*}$edge [get_ports $port]
    }
  }
}
unsuppress_message STA 3442

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_full_name $source] $clock
  }
}
proc clock_of {port} {
  global clock_ports
  if {![dict exists $clock_ports $port] || [llength [dict get $clock_ports $port]] != 1} {
    fail "related pin $port carries no single clock"
  }
  lindex [dict get $clock_ports $port] 0
}
foreach arc $arcs {
  lassign $arc port related kind
  set clock [clock_of $related]
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  } elseif {[string match output* $kind]} {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

# earliest and latest clock arrival at any register, memories and lane
# flops included, by edge at the clock port and at the register
proc tree_latency {clock sense edge bound} {
  global tree_latencies
  if {![info exists tree_latencies($clock)]} {
    with_output_to_variable text {report_clock_latency -clock $clock -include_internal_latency -digits 4}
    set found {}
    set section ""
    foreach line [split $text \n] {
      regexp {^(rise|fall) -> (rise|fall)$} $line section
      if {$section ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
        dict set found $section [list $early $late]
      }
    }
    set tree_latencies($clock) $found
  }
  set source [expr {$sense eq "positive" ? $edge : ($edge eq "rise" ? "fall" : "rise")}]
  if {![dict exists $tree_latencies($clock) "$source -> $edge"]} {
    fail "no clock latency $source -> $edge of [get_name $clock]"
  }
  lindex [dict get $tree_latencies($clock) "$source -> $edge"] [expr {$bound eq "max"}]
}

# flat measurement of each arc
set report [open $::env(FLAT_REPORT).new w]
puts $report "corner $::env(FLAT_CORNER)"
set missing 0
set checks [lsearch -all -inline -index 2 -regexp $arcs {^(setup|hold)$}]
set delays [lsearch -all -inline -index 2 -regexp $arcs {^(output|tree)_}]
foreach arc [concat $checks [list derates] $delays] {
  # The view's setup and hold hold the derated paths inside, while its delay
  # and clock tree arcs carry none, so that the level above derates them as
  # it does its own cells. These are therefore measured without the mode's
  # derates.
  if {$arc eq "derates"} {
    unset_timing_derate
    continue
  }
  lassign $arc port related kind edge view type
  set clock [clock_of $related]
  set waveform [$clock waveform]
  set period [get_property $clock period]
  if {[string match tree_* $kind]} {
    set flat [tree_latency $clock $type $edge [string range $kind 5 end]]
    puts $report [format "%s %s %s %s %.4f %.4f %s" $port $related $kind $edge $view $flat [get_name $clock]]
    continue
  }
  switch -- $kind {
    setup {set paths [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay max -group_path_count 1]}
    hold {set paths [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay min -group_path_count 1]}
    output_max {set paths [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay max -unconstrained -group_path_count 1]}
    output_min {set paths [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay min -unconstrained -group_path_count 1]}
  }
  if {[llength $paths] == 0} {
    puts $report [format "%s %s %s %s %.4f none" $port $related $kind $edge $view]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property $path arrival]
  switch -- $kind {
    setup {set flat [expr {$period - $slack}]}
    hold {set flat [expr {-$slack}]}
    default {
      set launch [sta::time_sta_ui [lindex $waveform [expr {$type eq "falling_edge"}]]]
      set flat [expr {$arrival - $launch}]
    }
  }
  puts $report [format "%s %s %s %s %.4f %.4f %s" $port $related $kind $edge $view $flat \
    [get_full_name [get_property $path [expr {$kind in {setup hold} ? "endpoint" : "startpoint"}]]]]
}
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
puts "flat: [llength $arcs] arcs measured, $missing without a path"
