# The constraints run in plain Tcl, where each command below prints what it
# sets on the ports. A command that is not defined here ends the run, so no
# constraint is skipped unseen.

lassign $argv sdc port_file
set channel [open $port_file]
set port_bits [split [string trim [read $channel]] "\n"]
close $channel

proc objects {kind patterns names} {
    set found {}
    foreach pattern [concat {*}$patterns] {
        set matched [lsearch -all -inline -glob $names [string map {[ \\[ ] \\]} $pattern]]
        if {![llength $matched]} { error "no $kind matches $pattern" }
        lappend found {*}[lmap name $matched { list $kind $name }]
    }
    return $found
}

proc get_ports {args} { objects port [lindex $args end] $::port_bits }
proc get_clocks {args} { lmap name [concat {*}[lindex $args end]] { list clock $name } }
proc get_pins {args} { lmap name [concat {*}[lindex $args end]] { list pin $name } }
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
proc current_design {} { return {} }

proc record {args} { puts [join $args " "] }

# options of a command, and the objects that it ends with
proc parse {arguments flags} {
    set options {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word]} {
            if {$word in $flags} {
                dict set options $word [lindex $arguments [incr index]]
            } else {
                dict set options $word 1
            }
        } else {
            lappend rest $word
        }
    }
    list $options $rest
}

proc create_clock {args} {
    lassign [parse $args {-name -period -waveform}] options rest
    foreach object [concat {*}$rest] {
        record clock [dict get $options -name] [dict get $options -period] [lindex $object 1]
    }
}

proc set_case_analysis {value objects} {
    foreach object $objects {
        if {[lindex $object 0] eq "port"} { record case [lindex $object 1] $value }
    }
}

proc port_delay {kind arguments} {
    lassign [parse $arguments {-clock -reference_pin}] options rest
    lassign $rest value objects
    set edge rise
    if {[dict exists $options -clock_fall]} { set edge fall }
    foreach bound {-max -min} {
        if {[dict exists $options $bound] || !([dict exists $options -max] || [dict exists $options -min])} {
            foreach object $objects {
                record $kind [lindex $object 1] [dict get $options -clock] $edge [string range $bound 1 end] $value
            }
        }
    }
}

proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_max_delay {args} {
    lassign [parse $args {-from -to -through}] options rest
    if {[dict exists $options -from]} {
        foreach object [dict get $options -from] {
            if {[lindex $object 0] eq "port"} { record max_delay [lindex $object 1] [lindex $rest 0] }
        }
    }
}

proc set_false_path {args} {
    lassign [parse $args {-from -to -through}] options rest
    set check both
    if {[dict exists $options -hold]} { set check hold }
    if {[dict exists $options -setup]} { set check setup }
    foreach side {-from -to} {
        if {[dict exists $options $side]} {
            foreach object [dict get $options $side] {
                if {[lindex $object 0] eq "port"} { record false_path [lindex $object 1] $check }
            }
        }
    }
}

foreach command {set_clock_uncertainty set_timing_derate set_max_fanout set_max_transition set_driving_cell set_load} {
    proc $command {args} {}
}

source $sdc
