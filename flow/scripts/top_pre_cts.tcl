source [file join [file dirname [info script]] top_layers.tcl]

# lane clock pins off the tree
#
# Balanced as sinks with their views' latency, the lanes' clock pins hung off
# the branches of the top's registers in the west column, and the way to
# u_lane0/clk, 140 um from the clk port, ran 3.6 mm round through that column
# (1.9 ns at the slow corner). The tree is built for the top's own registers
# alone, and top_lane_trunk.tcl drives the lane pins after it.
set block [ord::get_db_block]
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "stirc_lane"} {
    continue
  }
  set pin [$lane findITerm clk]
  set name [$lane getName]_clk
  $pin disconnect
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $pin connect $net
}
