set mode $::env(CHECK_MODE)
set clock_limit $::env(CHECK_CLOCK_SLEW_LIMIT)

if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    foreach liberty $::env(CHECK_LIBERTY) {
        read_liberty $liberty
    }

    # constraints of one mode at the slow corner
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) slow
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]

    source [file join [file dirname [info script]] parasitics.tcl]

    # every pin over its limit
    set count [sta::max_slew_violation_count]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
    set over {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
            lappend over [list $slew $limit $pin]
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed line of the slew report: $line"
        }
    }
    if {[llength $over] != $count} {
        error "the slew report lists [llength $over] pins over their limits, the timer counts $count"
    }

    # The timer holds the pins of a clock's buffers to the design's limit, not to the constraints'
    # clock-path limit, so every pin on a clock net is held to that limit here.
    set clock_pins 0
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        incr clock_pins
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $clock_limit} {
            set name [get_full_name $pin]
            if {[lsearch -exact -index 2 $over $name] < 0} {
                lappend over [list $slew $clock_limit $name]
            }
        }
    }
    if {$clock_pins < 1000} {
        error "found $clock_pins pins on clock nets"
    }
    set over [lsort -real -decreasing -index 0 $over]
} message]} {
    puts "slew_limits ERROR: $mode: $message"
    exit 2
}

set figure [format "%s at the slow corner, %d pins on clock nets held to %.0f ps, parasitics: %s" \
    $mode $clock_pins $clock_limit $parasitics]
if {[llength $over]} {
    foreach item $over {
        lassign $item slew limit pin
        puts [format "fault: %s slew %.3f ps, limit %.1f ps" $pin $slew $limit]
    }
    lassign [lindex $over 0] slew limit pin
    puts [format "slew_limits FAIL: %d pins over their limits, worst %s %.3f ps against %.1f ps; %s" \
        [llength $over] $pin $slew $limit $figure]
    exit 1
}
puts "slew_limits PASS: no pin over its limit; $figure"
exit 0
