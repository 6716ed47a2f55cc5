# A level's views read back by the timer and the database: the abstract
# beside the kit's LEF, each timing view, the netlist linked, and with the
# plain netlist the parasitics and each mode's constraints. Lines that begin
# with "readback" give the counts.

proc fail {message} {
  puts stderr "readback: $message"
  exit 1
}
set name $::env(VIEW_NAME)
set directory $::env(VIEW_DIR)
set netlist $::env(VIEW_NETLIST)

# abstract
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_lef $directory/$name.lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $name]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$name.lef holds no macro $name"
}
set lef_pins [lsort [lmap term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
set supplies [llength [lsearch -all -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]
if {$supplies < 2} {
  fail "$name.lef has $supplies supply pins"
}
set obstructions [llength [$master getObstructions]]
if {$obstructions == 0} {
  fail "$name.lef has no obstructions"
}
puts "readback lef: [llength $lef_pins] signal pins, $supplies supply pins, $obstructions obstructions, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

# timing views, each its own library
#
# The same cell in three libraries, and the same clocks in every mode's
# constraints further down, are expected here and not warned of.
suppress_message STA 9719
suppress_message STA 9735
# The libraries carry the product's name (VIEW_LIBRARY_NAME), the files and
# the cell the level's.
set library_name $::env(VIEW_LIBRARY_NAME)
foreach corner $::env(VIEW_CORNERS) {
  read_liberty $directory/${name}_$corner.lib
  set cell [get_lib_cells -quiet ${library_name}_$corner/$name]
  if {[llength $cell] != 1} {
    fail "${name}_$corner.lib holds no cell $name in library ${library_name}_$corner"
  }
  set lib_pins [lsort [lmap pin [get_lib_pins ${library_name}_$corner/$name/*] {get_name $pin}]]
  set lib_pins [lsearch -all -inline -not -regexp $lib_pins {^(VDD|VSS)$}]
  if {$lib_pins ne $lef_pins} {
    fail "${name}_$corner.lib and $name.lef differ in their pins"
  }
  puts "readback lib $corner: [llength $lib_pins] pins as in the abstract"
}

# netlist
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $name
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set ports [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]
if {$ports ne $lef_pins} {
  fail "[file tail $netlist] and $name.lef differ in their ports"
}
puts "readback netlist [file tail $netlist]: [llength [get_cells *]] instances, [llength $ports] ports as in the abstract"
if {[string match *.pg.v $netlist]} {
  exit 0
}

# parasitics, where only tie cells and drivers without a load may lack them
foreach corner $::env(VIEW_CORNERS) {
  read_spef $directory/${name}_$corner.spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "${name}_$corner.spef: partly annotated drivers"
  }
  set missing 0
  set exempt 0
  foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} continue
    set pin [get_pins -quiet $driver]
    if {[regexp {/L_(LO|HI)$} $driver] || ([llength $pin] && \
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0)} {
      incr exempt
    } else {
      incr missing
      puts "readback: no parasitics on $driver"
    }
  }
  if {$missing} {
    fail "${name}_$corner.spef misses $missing drivers"
  }
  puts "readback spef $corner: every loaded driver annotated ($exempt tie cells or drivers without load)"
}

# constraints
foreach mode $::env(VIEW_MODES) {
  read_sdc $directory/${name}_$mode.sdc
  puts "readback sdc $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs"
}
