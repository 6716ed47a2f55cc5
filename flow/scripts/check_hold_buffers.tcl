# Area of the hold repair's cells against the level's standard-cell area.
# The repair names its cells hold*. Delay cells serve hold alone, so one
# under another name is counted too and listed.

set limit 10.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts stderr "hold buffers: cannot read the database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {(CHECK_DB unset)}}]"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set unnamed {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  set delay [string match sg13g2_dlygate* [$master getName]]
  if {[string match hold* $leaf] || $delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr kinds [$master getName]
    if {![string match hold* $leaf]} {
      lappend unnamed $name
    }
  }
}
if {$cell_area <= 0} {
  puts stderr "hold buffers: no standard cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.0f%%)" \
  [$block getName] $hold_cells $hold_area $cell_area $share $limit]
dict for {kind count} $kinds {
  puts [format "  %-24s %5d" $kind $count]
}
if {[llength $unnamed]} {
  puts "[llength $unnamed] delay cells without the repair's name, counted: [lrange $unnamed 0 9]"
}
if {$share > $limit} {
  puts "hold buffers: FAIL"
  exit 1
}
puts "hold buffers: PASS"
