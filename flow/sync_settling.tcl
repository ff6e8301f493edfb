source [file join [file dirname [info script]] timing_session.tcl]

# setup uncertainty by clock
# OpenSTA has no query for a clock's uncertainty, so it is read back from the constraints as
# written out. Any form other than a whole clock's value stops the script.
close [file tempfile written]
write_sdc $written
set channel [open $written]
set constraints [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $written
set uncertainty {}
foreach line [split $constraints \n] {
    if {![string match set_clock_uncertainty* $line]
            || [regexp {^set_clock_uncertainty -hold \S+ \S+$} $line]} {
        continue
    }
    if {![regexp {^set_clock_uncertainty(?: -setup)? ([-0-9.e]+) \{?([^\s{}]+)\}?$} $line -> value clock]} {
        error "settling: unread clock uncertainty in the constraints: $line"
    }
    dict set uncertainty $clock $value
}

# first stages
set pattern {*.first_stage*}
if {[info exists ::env(TIMING_SYNC_STAGES)]} {
    set pattern $::env(TIMING_SYNC_STAGES)
}
set rising {}
foreach cell [all_registers -cells -rise_clock [all_clocks] -edge_triggered] {
    dict set rising [get_full_name $cell] 1
}
set stages {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match $pattern $name]} continue
    if {![dict exists $rising $name]} {
        error "settling: first stage $name is not a rising-edge register"
    }
    lappend stages $name
}
if {![llength $stages]} {
    error "settling: no register matches the first-stage pattern $pattern"
}
set stages [lsort -dictionary $stages]

# register name without the synthesis suffix
proc register {name} {
    regsub {\$_\w+$} $name {}
}

# Walks from a register's clock pin back to the clock source, and returns {pin transition} pairs
# for the rising edge at the register.
proc clock_path {pin} {
    set transition rise
    set path [list [list $pin $transition]]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $path
        }
        lappend path [list $driver $transition]
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "settling: clock cell of [get_full_name $driver] has [llength $inputs] clock inputs"
        }
        set pin [lindex $inputs 0]
        set sense [lsort -unique [lmap edge [get_timing_edges -from $pin -to $driver] {get_property $edge sense}]]
        if {$sense eq "negative_unate"} {
            set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
        } elseif {$sense ne "positive_unate"} {
            error "settling: clock arc [get_full_name $pin] to [get_full_name $driver] is $sense"
        }
        lappend path [list $pin $transition]
    }
}

proc arrival {pin side transition} {
    set value [get_property $pin arrival_${side}_$transition]
    if {![string is double -strict $value]} {
        error "settling: no $side $transition arrival at [get_full_name $pin]"
    }
    return $value
}

# clocks and second stages
set figures {}
foreach name $stages {
    set first [get_cells $name]
    set launch_pin [get_pins -of_objects $first -filter "direction == input && is_clock"]
    set outputs [get_pins -of_objects $first -filter "direction == output"]
    set loads [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all]
    if {![regexp {^(.*)\.[^.]*$} $name -> instance]} {
        error "settling: first stage [register $name] lies in no synchronizer instance"
    }
    if {[llength $loads] != 1} {
        error "settling: first stage [register $name] reaches [llength $loads] endpoints instead of one\
            second stage of $instance"
    }
    set data_pin [lindex $loads 0]
    set second_name ""
    if {![get_property $data_pin is_port] && [get_property $data_pin lib_pin_name] eq "D"} {
        set second [get_cells -of_objects $data_pin]
        set second_name [get_full_name $second]
    }
    if {![string match $instance.* $second_name] || $second_name eq $name} {
        error "settling: first stage [register $name] reaches [get_full_name $data_pin] instead of a\
            second stage of $instance"
    }
    set capture_pin [get_pins -of_objects $second -filter "direction == input && is_clock"]
    set launch_clocks [lmap clock [get_property $launch_pin clocks] {get_name $clock}]
    set capture_clocks [lmap clock [get_property $capture_pin clocks] {get_name $clock}]
    if {[llength $capture_clocks] != 1 || $launch_clocks ne $capture_clocks} {
        error "settling: [register $name] is clocked by {$launch_clocks} and its second stage by {$capture_clocks}"
    }
    set clock [lindex $capture_clocks 0]
    if {![dict exists $uncertainty $clock]} {
        error "settling: clock $clock has no setup uncertainty in the constraints"
    }

    # reconvergence pessimism at the last pin common to both clock paths
    set pessimism 0.0
    if {[sta::crpr_enabled]} {
        set capture_path [lmap point [clock_path $capture_pin] {get_full_name [lindex $point 0]}]
        set common {}
        foreach point [clock_path $launch_pin] {
            if {[get_full_name [lindex $point 0]] in $capture_path} {
                set common $point
                break
            }
        }
        if {![llength $common]} {
            error "settling: clock paths of [register $name] and [register $second_name] share no pin"
        }
        lassign $common pin transition
        set pessimism [expr {[arrival $pin max $transition] - [arrival $pin min $transition]}]
    }

    dict set figures $name [dict create second $second_name clock $clock launch_pin $launch_pin \
        data_pin $data_pin period [get_property [get_clocks $clock] period] \
        launch [arrival $launch_pin max rise] capture [arrival $capture_pin min rise] \
        pessimism $pessimism setup_uncertainty [dict get $uncertainty $clock]]
}

# figures
# The settling time is the receiving clock's period less the first stage's clock-to-Q and the data
# path to the second stage's D pin, the second stage's setup time, and the launch latency (late)
# less the capture latency (early) and the reconvergence pessimism. It is built from these parts
# rather than from the slack, so that an exception on the path cannot change it, and is given
# before and after the clock's setup uncertainty. A required time that differs from the parts' by
# other than whole periods means that they disagree with the tool, and stops the script. The path
# ends are read before any other timing command, since a later search frees them.
dict for {name figure} $figures {
    dict with figure {
        set ends [find_timing_paths -from $launch_pin -to $data_pin -path_delay max \
            -group_path_count 4 -endpoint_path_count 4]
        if {![llength $ends]} {
            error "settling: no timed path from [register $name] to [register $second], so an exception or a\
                constant takes it out"
        }
        set settling {}
        foreach end $ends {
            set path_arrival [sta::time_sta_ui [[$end path] arrival]]
            set setup [sta::time_sta_ui [$end margin]]
            set required [sta::time_sta_ui [$end data_required_time]]
            foreach value [list $path_arrival $setup $required] {
                if {![string is double -strict $value]} {
                    error "settling: unread figure $value on the path from [register $name] to [register $second]"
                }
            }
            set one_cycle [expr {$period + $capture + $pessimism - $setup_uncertainty - $setup}]
            if {[$end is_path_delay]} {
                set timing max_delay
            } elseif {[$end is_check]} {
                set cycles [expr {round(($required - $one_cycle) / $period)}]
                if {abs($required - $one_cycle - $cycles * $period) > 0.01} {
                    error [format "settling: required time %.4f from %s to %s is not %.4f plus whole periods" \
                        $required [register $name] [register $second] $one_cycle]
                }
                set timing [expr {$cycles == 0 ? "single_cycle" : "multicycle"}]
            } else {
                error "settling: path from [register $name] to [register $second] ends in no setup check"
            }
            set value [expr {$period + $capture + $pessimism - $setup - $path_arrival}]
            if {$settling eq "" || $value < $settling} {
                set settling $value
                set worst [list $path_arrival $setup $timing]
            }
        }
        lassign $worst path_arrival setup timing
        dict set figures $name settling $settling
        dict set figures $name timing $timing
        set line [list settling [register $name] clock $clock]
        foreach {field value} [list period $period settling $settling \
                after_uncertainty [expr {$settling - $setup_uncertainty}]] {
            lappend line $field [format %.1f $value]
        }
        lappend line second [register $second]
        foreach {field value} [list launch $launch capture $capture pessimism $pessimism \
                data [expr {$path_arrival - $launch}] setup $setup] {
            lappend line $field [format %.1f $value]
        }
        puts [join [lappend line timing $timing]]
    }
}

# least settling per receiving clock
set least {}
dict for {name figure} $figures {
    set clock [dict get $figure clock]
    if {![dict exists $least $clock] || [dict get $figure settling] < [lindex [dict get $least $clock] 0]} {
        dict set least $clock [list [dict get $figure settling] $name [dict get $figure setup_uncertainty]]
    }
}
set summary {}
foreach clock [lsort [dict keys $least]] {
    lassign [dict get $least $clock] settling name setup_uncertainty
    puts [format "settling least clock %s settling %.1f after_uncertainty %.1f at %s" $clock $settling \
        [expr {$settling - $setup_uncertainty}] [register $name]]
    lappend summary $clock [format %.1f $settling]
}

# path reports
# with_output_to_variable runs its body in its own scope and hides its errors, so the command is
# passed as a list and the report is checked for its slack.
set report [open $::env(TIMING_REPORT) w]
dict for {name figure} $figures {
    with_output_to_variable text [list report_checks -from [dict get $figure launch_pin] \
        -to [dict get $figure data_pin] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3]
    if {![regexp -line {^\s*\S+\s+slack \(} $text]} {
        error "settling: no path report from [register $name] to [register [dict get $figure second]]"
    }
    puts $report $text
}
close $report
puts "settling summary stages [llength $stages] $summary"
