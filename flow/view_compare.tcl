set side $::env(COMPARE_SIDE)
foreach liberty $::env(COMPARE_LIBERTY) {
    read_liberty $liberty
}

# design
if {$side eq "model"} {
    read_verilog $::env(COMPARE_WRAPPER)
    link_design lovat_rwl_model
} else {
    foreach lef $::env(COMPARE_LEFS) {
        read_lef $lef
    }
    read_def $::env(COMPARE_DEF)
    set spef $::env(COMPARE_SPEF)
    read_spef $spef
    source [file join [file dirname [info script]] spef_check.tcl]
}

# clocks
set periods {}
set setup_uncertainty {}
set hold_uncertainty {}
foreach {clock period setup hold} $::env(COMPARE_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
    dict set periods $clock $period
    dict set setup_uncertainty $clock $setup
    dict set hold_uncertainty $clock $hold
}
set_propagated_clock [all_clocks]

# Each port is timed against its own clock alone, as the model's arcs are, so paths between the
# clocks are cut.
set groups {}
foreach clock [dict keys $periods] {
    lappend groups -group [get_clocks $clock]
}
set_clock_groups -asynchronous {*}$groups

# functional mode, board load, no driving cell
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load $::env(COMPARE_LOAD) [all_outputs]

# grade derates
# The flat design always takes them. The model has them folded into its setup and hold arcs, and
# takes them only where a top would apply its own grade to the block's instance.
if {$::env(COMPARE_GRADE) ne ""} {
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) $::env(COMPARE_ROLE)
    source $::env(COMPARE_GRADE)
}

# ports of each interface at zero delay
set interfaces {}
foreach {interface clock patterns} $::env(COMPARE_INTERFACES) {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "interface $interface matches no port"
    }
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
        set_output_delay 0 -clock $clock $outputs
    }
    lappend interfaces $interface $clock $ports
}

proc least_slack {direction port side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set least ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Figures at the lowest bit of each bus and at each single port, and where the flat session has
# chosen the ports, at exactly those.
set chosen {}
if {[info exists ::env(COMPARE_PORTS)] && $::env(COMPARE_PORTS) ne ""} {
    set stream [open $::env(COMPARE_PORTS)]
    set chosen [split [string trim [read $stream]] \n]
    close $stream
}
set measured {}
foreach {interface clock ports} $interfaces {
    set period [dict get $periods $clock]
    set setup [dict get $setup_uncertainty $clock]
    set hold [dict get $hold_uncertainty $clock]
    set buses {}
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
        if {[llength $chosen]} {
            if {$port ni $chosen} {
                continue
            }
        } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit] && [dict exists $buses $bus]} {
            continue
        }
        set object [get_ports $port]
        set direction [get_property $object direction]
        set late [least_slack $direction $object max]
        set early [least_slack $direction $object min]
        if {$late eq "" || $early eq ""} {
            puts "compare $interface $port $direction none"
            continue
        }
        if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
            dict set buses $bus $port
        }
        if {$direction eq "input"} {
            set late_figure [expr {$period - $setup - $late}]
            set early_figure [expr {-$hold - $early}]
            puts [format "compare %s %s input setup %.2f hold %.2f" $interface $port $late_figure $early_figure]
        } else {
            set late_figure [expr {$period - $setup - $late}]
            set early_figure [expr {$early + $hold}]
            puts [format "compare %s %s output max %.2f min %.2f" $interface $port $late_figure $early_figure]
        }
        lappend measured $port
    }
}
if {![llength $measured]} {
    error "no port with a timing path"
}
puts "compare measured [llength $measured] ports"
