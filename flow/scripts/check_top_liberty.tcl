# The top's timing views against flat timing, from the reports of
# views_arcs.tcl. Usage: tclsh check_top_liberty.tcl DIR CORNER...
#
# Every arc of a view must lie within 25 ps of the same arc measured on the
# flat design. That is half of the 50 ps hold uncertainty, the smallest
# margin that the specification keeps at a port, so that a view's error can
# never take more than half of it; at the operating period it is a ninth of
# the setup uncertainty.

set tolerance 0.025
set kinds {setup hold output_max output_min tree_max tree_min}
set directory [lindex $argv 0]
set corners [lrange $argv 1 end]
set failed 0

proc missed {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

if {[llength $corners] == 0} {
  missed "no corner named"
}
puts [format "%-5s %-10s %5s %9s %9s  %s" corner arc count view-flat limit "worst pin"]
foreach corner $corners {
  set file [file join $directory arcs_$corner.rpt]
  if {[catch {open $file} channel]} {
    missed "$corner: no report $file"
    continue
  }
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne "corner $corner"} {
    missed "$corner: $file is of another corner"
    continue
  }
  set count [dict create]
  set worst [dict create]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] == 6 && [lindex $line 5] eq "none"} {
      missed "$corner: no flat path for [lrange $line 0 3]"
      continue
    }
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 4]] || ![string is double -strict [lindex $line 5]]} {
      missed "$corner: unread line: $line"
      continue
    }
    lassign $line pin related kind edge view flat
    if {$kind ni $kinds} {
      missed "$corner: unknown arc $kind"
      continue
    }
    set difference [expr {$view - $flat}]
    dict incr count $kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference "$pin $edge ($related)"]
    }
    if {abs($difference) > $tolerance} {
      missed [format "%s %s %s %s: view %.4f, flat %.4f ns" $corner $kind $pin $edge $view $flat]
    }
  }
  foreach kind $kinds {
    if {![dict exists $count $kind]} {
      missed "$corner: no $kind arc"
      continue
    }
    lassign [dict get $worst $kind] difference where
    puts [format "%-5s %-10s %5d %+9.4f %9.4f  %s" $corner $kind [dict get $count $kind] $difference $tolerance $where]
  }
}

if {$failed} {
  puts "top views against flat timing: FAIL"
  exit 1
}
puts "top views against flat timing: PASS"
