# Insertion and skew of clk from the arrivals that flat_clock.tcl wrote for
# each corner. Usage: tclsh check_flat_clock.tcl DIR
#
# A lane's own share is each sink's arrival less that of the lane's clock pin.
# The top's share sets each lane's pin plus the middle of its own window
# against the top's flops, so that the top's skew and the largest lane's
# together bound the skew of the block.

set limits {
  insertion 5.1 skew 0.8
  lane_insertion 2.8 lane_skew 0.4
  top_insertion 1.8 top_skew 0.3
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set directory [lindex $argv 0]
set failed 0

proc missed {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

proc judge {corner name value where} {
  global limits
  set limit [dict get $limits $name]
  set verdict ok
  if {$value > $limit} {
    missed "$corner $name [format %.3f $value] ns over $limit ns ($where)"
    set verdict over
  }
  puts [format "%-5s %-15s %7.3f ns  limit %4.1f  %-4s %s" $corner $name $value $limit $verdict $where]
}

foreach corner {slow fast} {
  set file [file join $directory clock_$corner.rpt]
  if {[catch {open $file} channel]} {
    missed "$corner: no report $file"
    continue
  }
  set arrivals {}
  set pins {}
  set lines 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^(top|u_lane[0-3]) ([-0-9.]+) (\S+)$} $line -> kind arrival pin]} {
      dict lappend arrivals $kind [list $arrival $pin]
      incr lines
    } elseif {[regexp {^pin ([-0-9.]+) (u_lane[0-3])/clk$} $line -> arrival lane]} {
      dict set pins $lane $arrival
    }
  }
  close $channel
  if {![dict exists $arrivals top] || [dict size $pins] != 4 || [lsort [dict keys $pins]] ne $lanes} {
    missed "$corner: $file lacks the top's sinks or a lane's pin"
    continue
  }
  set absent [lmap lane $lanes {expr {[dict exists $arrivals $lane] ? [continue] : $lane}}]
  if {[llength $absent]} {
    missed "$corner: no sinks of $absent in $file"
    continue
  }

  # block
  set all [lsort -real -index 0 [concat {*}[dict values $arrivals]]]
  lassign [lindex $all 0] early early_pin
  lassign [lindex $all end] late late_pin
  puts "$corner: $lines sinks"
  judge $corner insertion $late $late_pin
  judge $corner skew [expr {$late - $early}] "$early_pin at [format %.3f $early]"

  # lanes
  set centres {}
  foreach lane $lanes {
    set sinks [lsort -real -index 0 [dict get $arrivals $lane]]
    set pin [dict get $pins $lane]
    lassign [lindex $sinks 0] first first_pin
    lassign [lindex $sinks end] last last_pin
    judge $corner lane_insertion [expr {$last - $pin}] $last_pin
    judge $corner lane_skew [expr {$last - $first}] "$lane, [llength $sinks] sinks"
    lappend centres [list [expr {($first + $last) / 2}] "$lane (pin [format %.3f $pin])"]
  }

  # top
  set top [lsort -real -index 0 [concat [dict get $arrivals top] $centres]]
  set pin_late [tcl::mathfunc::max {*}[dict values $pins]]
  judge $corner top_insertion $pin_late "latest lane pin"
  judge $corner top_skew [expr {[lindex $top end 0] - [lindex $top 0 0]}] \
    "[lindex $top 0 1] to [lindex $top end 1]"
}

if {$failed} {
  puts "flat clock: FAIL"
  exit 1
}
puts "flat clock: PASS"
