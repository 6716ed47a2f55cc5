# scan flops in place of the top's plain ones
#
# Each sg13g2_dfrbpq_N becomes sg13g2_sdfrbpq_N under the same name and nets,
# with scan_en as its shift enable and its own output as shift data until the
# chains are stitched. The TAP keeps its plain flops: it is held in reset in
# the scan modes and is not scanned.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "top scan swap: no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_(\d+)$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_tap.*} $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [dict get $nets Q]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_q]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCD] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq_} [[$inst getMaster] getName]] && ![string match {u_tap.*} [$inst getName]]} {
    incr left
  }
}
puts "top scan swap: $swapped flops replaced, $kept TAP flops kept, $left others left"
if {$left > 0} {
  utl::error FLW 912 "top scan swap: $left plain flops left outside the TAP"
}
