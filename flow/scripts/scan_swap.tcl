# scan flops in place of the plain ones
#
# Each sg13g2_dfrbpq_N becomes sg13g2_sdfrbpq_N under the same name and nets.
# Its shift enable is scan_en and its shift data its own output until the
# chains are stitched after the first global placement. scan_replace is not
# used because it fails on this kit once the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_(\d+)$} $master_name -> drive]} {
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbpq_$drive]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  if {$dont_touch} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set output [dict get $nets Q]
  if {$output ne "NULL"} {
    [$scan_inst findITerm SCD] connect $output
  } else {
    [$scan_inst findITerm SCD] connect $scan_enable
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq_} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
  utl::error FLW 902 "scan swap: $left plain flops left"
}
