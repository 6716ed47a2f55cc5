# the placed netlist for the equivalence check, without the outputs that the RTL ties off
read_db $::env(LANE_DB)
set block [ord::get_db_block]
foreach prefix $::env(LANE_REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "${prefix}*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(LANE_NETLIST)
