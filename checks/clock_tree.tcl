set skew_limit 80.0
set insertion_limit 350.0

if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    foreach liberty $::env(CHECK_LIBERTY) {
        read_liberty $liberty
    }

    # constraints of the aged functional mode at the slow corner
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) slow
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]

    source [file join [file dirname [info script]] parasitics.tcl]

    # sinks of clk: register clock pins, clock gates aside, and the SRAM clock pins
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match ICG* [get_property [$pin instance] ref_name]]} {
            lappend sinks $pin
        }
    }
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins -quiet [$inst getName]/clk]
            if {[llength $pin] != 1} {
                error "macro [$inst getName] has no clk pin"
            }
            if {[lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
            incr macros
        }
    }
    if {[llength $sinks] < 1000 || $macros == 0} {
        error "found [llength $sinks] clock pins of clk and $macros macros"
    }

    # latest rising arrival at each sink, with the aged late derate
    set arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
} message]} {
    puts "clock_tree ERROR: $message"
    exit 2
}

puts [format "earliest %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "latest %.1f ps at %s" [lindex $latest 0] [lindex $latest 1]]
set faults {}
if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps, more than %.0f ps" $skew $skew_limit]
}
if {$insertion > $insertion_limit} {
    lappend faults [format "insertion delay %.1f ps, more than %.0f ps" $insertion $insertion_limit]
}
set figure [format "clk at the slow corner, aged: skew %.1f ps, insertion %.1f ps over %d register and %d SRAM clock pins; parasitics: %s" \
    $skew $insertion [expr {[llength $sinks] - $macros}] $macros $parasitics]
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    puts "clock_tree FAIL: [lindex $faults 0]; $figure"
    exit 1
}
puts "clock_tree PASS: $figure"
exit 0
