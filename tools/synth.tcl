# gatesyn tools/synth.tcl, with its settings in the environment:
# SYNTH_TOP, SYNTH_FILES (a file list), SYNTH_SDC, SYNTH_OUT, SYNTH_PARAMS,
# SYNTH_BLACKBOXES (hardened blocks), SYNTH_THREADS

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# kit views, slow corner, memories last
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# every flop is a plain reset flop with a scan twin, and scan flops come at layout;
# the RTL instantiates its clock gates
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl[hl]*}

# registers stay as written, so that checks pair them by name
set_register_policy keep
set_keep_registers

# the file list: the product's defines as '-D NAME=VALUE' lines, then the sources
set sources {}
set defines {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {[regexp {^-D\s*(\S+)$} $line -> define]} {
    lappend defines -define $define
  } elseif {$line ne ""} {
    lappend sources $line
  }
}
close $list

set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $assignment
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$defines {*}$parameters {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_results
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/$top.v
# counts need a Liberty view of every instance, which hardened blocks don't have yet
if {[llength $boxes] == 0} {
  write_cell_counts -netlist $out/$top.v -top $top $out/counts.txt
}
