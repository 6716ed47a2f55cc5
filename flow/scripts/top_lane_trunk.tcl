# lane clock trunk
#
# The lanes' clock pins sit at the middle of each lane's south edge, in the
# channels, so the trunk runs from the clk port east along the south strip,
# up the east column to its middle, and from there down and up to each lane's
# channel and west along it. Every lane is then about 5.6 mm from the port.
# The top's registers, whose tree is built without the lanes, take their
# clock from the end of lane 0's branch, so that they meet the middle of the
# lanes' flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stages of sg13g2_buf_16 1.4 mm apart: at 0.4 mm each stage took 0.12 ns
# with a slew of 0.04 ns, nearly all in the cell, and the trunk to lane 3 took
# 2.2 ns. Hooks run inside a proc, so the procs read these globally.
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_pitch [expr {round(1400.0 * $dbu)}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Buffers at most trunk_pitch apart from (x0, y0) to (x1, y1), the last one at
# the end. Returns the nets in order, each with the stretch that it covers;
# the last net leaves the end.
proc trunk_run {prefix x0 y0 x1 y1 input} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil(double($length) / $::trunk_pitch)))}]
  set net $input
  set from [list $x0 $y0]
  set stretches {}
  for {set i 1} {$i <= $steps} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $steps}]
    lappend stretches [list $net {*}$from $x $y]
    set net [trunk_buffer ${prefix}_$i $x $y $net]
    set from [list $x $y]
  }
  lappend stretches [list $net {*}$from {*}$from]
  return $stretches
}

# places: the clk port, the east column, the lanes and their pins
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set strip_y [expr {[$core yMin] + round(10.0 * $dbu)}]
set lanes {}
set east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stirc_lane"} {
    lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
    # half a channel below the pin, on the rows between the lanes
    lappend lanes [list $inst $pin_x [expr {$pin_y - round(8.0 * $dbu)}]]
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
}
set lanes [lsort -integer -index 2 $lanes]
set column_x [expr {($east + [$core xMax]) / 2}]
set lowest_y [lindex $lanes 0 2]
set highest_y [lindex $lanes end 2]
set middle_y [expr {($lowest_y + $highest_y) / 2}]

# port to the middle of the east column
set root [trunk_buffer lane_trunk_root $port_x $strip_y $port_net]
set south [trunk_run lane_trunk_south $port_x $strip_y $column_x $strip_y $root]
set rise [trunk_run lane_trunk_rise $column_x $strip_y $column_x $middle_y [lindex $south end 0]]
set middle [lindex $rise end 0]

# Down and up the column, one buffer each at the middle, so that every lane
# is as many stages from the port. From the middle each half is 0.9 mm, under
# the pitch.
set down [list [list [trunk_buffer lane_trunk_down $column_x $middle_y $middle] $column_x $middle_y $column_x $lowest_y]]
set up [list [list [trunk_buffer lane_trunk_up $column_x $middle_y $middle] $column_x $middle_y $column_x $highest_y]]

# along each channel
foreach entry $lanes {
  lassign $entry lane pin_x channel_y
  set tap [lindex [expr {$channel_y < $middle_y ? $down : $up}] 0 0]
  set branch [trunk_run lane_trunk_[$lane getName] $column_x $channel_y [expr {$pin_x + round(20.0 * $dbu)}] $channel_y $tap]

  # the branch's last buffer takes over the lane pin's net
  set pin_net [[$lane findITerm clk] getNet]
  set end_net [lindex $branch end 0]
  set driver [$end_net getFirstOutput]
  $driver disconnect
  $driver connect $pin_net
  odb::dbNet_destroy $end_net
}

# The top's registers, which hang on the port net, move to a buffer on the
# lowest lane's pin net, whose arrival is every lane pin's.
set lowest [lindex $lanes 0 0]
lassign [[$lowest findITerm clk] getAvgXY] ok x y
set top_root [trunk_buffer lane_trunk_top $x [expr {$y - round(8.0 * $dbu)}] [[$lowest findITerm clk] getNet]]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne [$block findInst lane_trunk_root]} {
    $iterm disconnect
    $iterm connect $top_root
  }
}

# The registers' own tree is shorter than a lane's, which is 1.76 to 2.0 ns
# at the slow corner, so buffers go ahead of its root until the middle of the
# registers meets the mean middle of the lanes' flops.
source [file join [file dirname [info script]] lane_view_tables.tcl]
set view [open [lsearch -inline -glob $::env(SLOW_LIB_FILES) *stirc_lane_slow.lib]]
set text [read $view]
close $view
set earliest_table [lane_tree_table $text min]
set latest_table [lane_tree_table $text max]
set delay_margin 0.05
set loads {}
foreach iterm [$top_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match u_lane* [get_full_name $pin]] && "clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top_middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  set lane_sum 0.0
  foreach entry $lanes {
    set pin [get_pins [[lindex $entry 0] getName]/clk]
    set slew [get_property $pin slew_max_rise]
    set own [expr {([lane_tree_value $earliest_table $slew] + [lane_tree_value $latest_table $slew]) / 2.0}]
    set lane_sum [expr {$lane_sum + [get_property $pin arrival_max_rise] + $own}]
  }
  set lane_middle [expr {$lane_sum / [llength $lanes]}]
  puts [format "lane trunk: registers' middle %.3f ns, lanes' %.3f ns" $top_middle $lane_middle]
  if {$lane_middle - $top_middle <= $delay_margin} {
    break
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -buffer_name lane_trunk_top_delay_$round -net_name lane_trunk_top_delay_${round}_clk
}
puts "lane trunk: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] lane_trunk_*]] buffers"
