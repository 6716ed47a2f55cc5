# Worst setup and hold of the flat design, over every mode and corner, from
# the reports of flat_timing.tcl. Usage: tclsh check_flat_timing.tcl DIR
# Setup counts recovery and hold counts removal, as their path groups do.

set modes {func jtag bist shift capture}
set corners {slow fast}
set checks {setup hold boundary_in_setup boundary_in_hold boundary_out_setup boundary_out_hold}
set directory [lindex $argv 0]
set failed 0

proc missed {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

puts [format "%-8s %-5s %8s %8s %8s %8s %8s %8s" mode corner setup hold in_setup in_hold out_setup out_hold]
foreach mode $modes {
  foreach corner $corners {
    set file [file join $directory ${mode}_$corner.rpt]
    set values {}
    if {[catch {open $file} channel]} {
      missed "$mode $corner: no report $file"
      continue
    }
    set text [read $channel]
    close $channel
    if {![regexp -line "^mode $mode\$" $text] || ![regexp -line "^corner $corner\$" $text]} {
      missed "$mode $corner: $file is of another mode or corner"
      continue
    }
    foreach check $checks {
      if {[regexp -line "^$check (\[-0-9.eE+\]+) (\\S+) (\\S+)\$" $text -> slack start end]} {
        lappend values [format %8.3f $slack]
        if {$slack < 0} {
          missed "$mode $corner $check [format %.3f $slack] ns: $start -> $end"
        }
      } else {
        lappend values [format %8s ?]
        missed "$mode $corner: $check not found in $file"
      }
    }
    puts [format "%-8s %-5s %s" $mode $corner [join $values " "]]
  }
}

if {$failed} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: PASS"
