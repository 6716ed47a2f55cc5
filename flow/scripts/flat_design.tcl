# the top with every lane's final netlist linked in, and each level's
# parasitics, for flat_timing.tcl and flat_clock.tcl

proc fail {message} {
  puts stderr "flat: $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_CONSTRAINTS FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# design, linked from Liberty alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier stirc

set lanes [lsort [lmap lane [get_cells u_lane*] {get_full_name $lane}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fail "lanes found: $lanes"
}

# parasitics, the top's and each lane copy's
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Tie cells drive their pins without wire and are the only drivers that may
# lack parasitics. The top's file also names the antenna diodes beside the
# lane pins, which the netlist leaves out, so their pin loads are missing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
set unannotated [lmap line [lsearch -all -inline -not -regexp [split $annotation \n] {^\s*$|^Found |/L_(LO|HI)$}] {string trim $line}]

# A driver whose net has no load has no wire either; such cells are listed,
# not taken as missing parasitics.
set loaded {}
foreach driver $unannotated {
  set pin [get_pins -quiet $driver]
  set loads 0
  if {[llength $pin]} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
  }
  if {$loads == 0} {
    puts "flat: driver without load, so without parasitics: $driver"
  } else {
    lappend loaded $driver
  }
}
set unannotated $loaded
if {![regexp {Found 0 partially unannotated drivers} $annotation] || [llength $unannotated]} {
  fail "parasitics missing on [llength $unannotated] drivers: [lrange $unannotated 0 4]"
}
