# Clock arrival of clk at every sink of the flat design, at one corner and
# without the derates, written to FLAT_REPORT as lines of "kind arrival pin".
# Sinks are the clock pins of the rising-edge flops of clk and every memory's
# A_CLK and A_BIST_CLK; kind is top, u_laneN (a sink inside that lane) or pin
# (the lane's own clock pin). check_flat_clock.tcl judges.

source [file join [file dirname [info script]] flat_design.tcl]
if {![file readable $::env(FLAT_CONSTRAINTS)/func.sdc]} {
  fail "cannot read $::env(FLAT_CONSTRAINTS)/func.sdc"
}

# The operating mode sets the clock path. Insertion and skew are taken
# without the derates, which the timing checks carry.
set ::clock_tree_built 1
read_sdc $::env(FLAT_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# sinks
set sinks {}
# The register search also returns ring flops behind the ring clock's mux,
# which clk reaches only in scan, so each pin's own clocks are checked.
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {"clk" in $clocks && ![get_property [get_property $pin instance] is_macro]} {
    lappend sinks $pin
  }
}
set flops [llength $sinks]
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach memory $memories {
  foreach name {A_CLK A_BIST_CLK} {
    set pin [get_pins -quiet [get_full_name $memory]/$name]
    if {[llength $pin] != 1} {
      fail "[get_full_name $memory] has no $name"
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      fail "clk does not reach [get_full_name $pin]"
    }
    lappend sinks $pin
  }
}
puts "$::env(FLAT_CORNER): $flops flops and [llength $memories] memories"

set report [open $::env(FLAT_REPORT).new w]
puts $report "corner $::env(FLAT_CORNER)"
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at $name"
  }
  set kind top
  regexp {^(u_lane[0-3])/} $name -> kind
  puts $report [format "%s %.4f %s" $kind $arrival $name]
}

# A lane pin is a hierarchical pin, where the timer gives the arrival of the
# top's driver, so the whole wire to the lane's first buffer counts as the lane's.
foreach lane $lanes {
  set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $lane/clk"
  }
  puts $report [format "pin %.4f %s/clk" $arrival $lane]
}
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)
