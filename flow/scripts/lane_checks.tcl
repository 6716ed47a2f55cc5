# placed lane against the flow's rules: constraints, macros and supplies
read_db $::env(LANE_DB)
foreach lib $::env(LANE_LIBS) {
  read_liberty $lib
}
read_sdc $::env(LANE_SDC)

set faults {}

# every endpoint constrained, every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $::env(LANE_CHECKS_DIR)/setup.rpt
set setup [open $::env(LANE_CHECKS_DIR)/setup.rpt]
set setup_text [string trim [read $setup]]
close $setup
if {$setup_text ne ""} {
  lappend faults "constraints: [lindex [split $setup_text "\n"] 0]"
}

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro outside the core: $name"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "macro off the manufacturing grid: $name"
  }
  if {![$inst isFixed]} {
    lappend faults "macro not fixed: $name"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros overlap: $name and [$other getName]"
    }
  }
  lappend macros $inst
}

# legal placement, once the cells are on their rows
set legalized [expr {$::env(LANE_STAGE) eq "detailed"}]
if {$legalized && [catch {check_placement -verbose -report_file_name $::env(LANE_CHECKS_DIR)/placement.rpt} message]} {
  lappend faults "placement: $message"
}

# every supply pin on its net, and each net's grid joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid_stage [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_stage -error_file $::env(LANE_CHECKS_DIR)/$net.rpt} message]} {
    lappend faults "grid $net: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "lane check: $fault"
}
if {[llength $faults] > 0} {
  puts "lane check: [llength $faults] faults"
  exit 1
}
puts "lane check: pass"
