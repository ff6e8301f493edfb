set side $::env(VIEW_CHECK_SIDE)
foreach liberty $::env(VIEW_CHECK_LIBERTY) {
    read_liberty $liberty
}

# design
switch $side {
    flat {
        foreach lef $::env(VIEW_CHECK_LEFS) {
            read_lef $lef
        }
        read_def $::env(VIEW_CHECK_DEF)
        set spef $::env(VIEW_CHECK_SPEF)
        read_spef $spef
        source [file join [file dirname [info script]] spef_check.tcl]
    }
    model {
        read_verilog $::env(VIEW_CHECK_NETLIST)
        link_design $::env(VIEW_CHECK_TOP)
    }
    sdc {
        read_verilog $::env(VIEW_CHECK_NETLIST)
        link_design $::env(VIEW_CHECK_TOP)
    }
    default {
        error "no session side $side"
    }
}

# SDC view against the netlist view
# The reader warns of every object that it cannot find and goes on, so the session counts the
# warnings itself.
if {$side eq "sdc"} {
    puts "check sdc begin $::env(VIEW_CHECK_SDC)"
    if {[catch { read_sdc $::env(VIEW_CHECK_SDC) } message]} {
        puts "check sdc stopped: $message"
    }
    puts "check sdc end"
    exit 0
}

# clocks
set periods {}
set setup_uncertainty {}
set hold_uncertainty {}
foreach {clock period setup hold} $::env(VIEW_CHECK_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
    dict set periods $clock $period
    dict set setup_uncertainty $clock $setup
    dict set hold_uncertainty $clock $hold
}
set_propagated_clock [all_clocks]

# Each port is timed against its own clock alone, as a model arc is, so paths between the clocks
# are cut.
set groups {}
foreach clock [dict keys $periods] {
    lappend groups -group [get_clocks $clock]
}
set_clock_groups -asynchronous {*}$groups

# case analysis and board load
foreach {port value} $::env(VIEW_CHECK_CASE) {
    set_case_analysis $value [get_ports $port]
}
set_load $::env(VIEW_CHECK_LOAD) [all_outputs]

# derates of the block's own sign-off
# The model carries them in its arcs, so it takes none.
if {$side eq "flat"} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_CHECK_MODE)
    set ::env(SIGNOFF_ROLE) $::env(VIEW_CHECK_ROLE)
    source $::env(VIEW_CHECK_GRADE)
}

# ports and their clocks
set clock_of {}
set shared {}
set stream [open $::env(VIEW_CHECK_PORTS)]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line port clock
    dict set clock_of $port $clock
}
close $stream
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    set direction [get_property [get_ports $port] direction]
    if {$direction in {input output inout}} {
        puts "check port $port $direction"
    }
}
foreach port [dict keys $clock_of] {
    set object [get_ports $port]
    set clock [dict get $clock_of $port]
    if {[get_property $object direction] eq "input"} {
        set_input_delay 0 -clock $clock $object
    } else {
        set_output_delay 0 -clock $clock $object
    }
}

# The reset pins' hold is a false path in every mode's constraints, and the models are written
# with it, so neither side times it.
set_false_path -hold -from [get_ports {rst_n hresetn}]

set port_names {}
foreach object [get_ports *] {
    dict set port_names [get_full_name $object] 1
}

proc is_port {pin} {
    return [dict exists $::port_names [get_full_name $pin]]
}

set analyses [dict get {both {max min} late max early min} $::env(VIEW_CHECK_ANALYSIS)]

# paths between two ports
# They are reported on their own, and their ports take their register figures from a path search
# that passes them over.
set inputs {}
foreach port [dict keys $clock_of] {
    if {[get_property [get_ports $port] direction] eq "input"} {
        lappend inputs $port
    }
}
set inputs [get_ports $inputs]
set through {}
foreach analysis $analyses {
    foreach path [find_timing_paths -from $inputs -to [all_outputs] -path_delay $analysis -group_path_count 1000000 \
            -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $through $analysis $start $end] || $slack < [dict get $through $analysis $start $end]} {
            dict set through $analysis $start $end $slack
        }
        dict set shared $start 1
        dict set shared $end 1
    }
}

# The least slack from an input to any timing check, or from any register to an output, passing over
# paths between two ports. The port's own slack serves where no such path is shared, but a port
# without any path reads a slack of exactly zero, so that value is looked up again by a search.
proc register_slack {direction port analysis} {
    if {![dict exists $::shared [get_full_name $port]]} {
        set slack [get_property $port [expr {$analysis eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "INF" || abs($slack) > 1e20} {
            return ""
        }
        if {$slack != 0} {
            return $slack
        }
    }
    foreach count {20 2000} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $analysis -group_path_count $count \
                -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $analysis -group_path_count $count \
                -endpoint_path_count $count -unique_paths_to_endpoint]
        }
        foreach path $paths {
            set end [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            if {![is_port $end]} {
                return [get_property $path slack]
            }
        }
        if {[llength $paths] < $count} {
            return ""
        }
    }
    error "more than 2000 port paths at $port before any register path"
}

set timed 0
foreach port [lsort -dictionary [dict keys $clock_of]] {
    set object [get_ports $port]
    set clock [dict get $clock_of $port]
    set period [dict get $periods $clock]
    set setup [dict get $setup_uncertainty $clock]
    set hold [dict get $hold_uncertainty $clock]
    set direction [get_property $object direction]
    foreach analysis $analyses {
        set slack [register_slack $direction $object $analysis]
        if {$slack eq ""} {
            puts "check none $port $analysis"
        } elseif {$direction eq "input"} {
            set figure [expr {$analysis eq "max" ? $period - $setup - $slack : -$hold - $slack}]
            puts [format "check arc %s %s %.3f" $port [expr {$analysis eq "max" ? "setup" : "hold"}] $figure]
        } else {
            set figure [expr {$analysis eq "max" ? $period - $setup - $slack : $slack + $hold}]
            puts [format "check arc %s %s %.3f" $port $analysis $figure]
        }
        if {[dict exists $through $analysis $port]} {
            dict for {end slack} [dict get $through $analysis $port] {
                set end_clock [dict get $clock_of $end]
                set figure [expr {$analysis eq "max" ? [dict get $periods $end_clock] - [dict get $setup_uncertainty $end_clock] - $slack \
                    : $slack + [dict get $hold_uncertainty $end_clock]}]
                puts [format "check through %s %s %s %.3f" $port $end $analysis $figure]
            }
        }
    }
    incr timed
}
puts "check done $timed ports"
