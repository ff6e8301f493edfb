if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    foreach liberty $::env(CHECK_LIBERTY) {
        read_liberty $liberty
    }

    # operating point of the views
    set conditions {}
    foreach library [get_libs *] {
        set condition [$library default_operating_conditions]
        if {$condition eq "NULL"} {
            error "the Liberty view [get_name $library] gives no operating conditions"
        }
        dict incr conditions [format "%.2f V and %.0f C" [$condition voltage] [$condition temperature]]
    }

    # constraints of the functional mode at the typical corner
    set ::env(SIGNOFF_MODE) func
    set ::env(SIGNOFF_ROLE) typical
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] parasitics.tcl]

    # activity of one window of the workload
    read_vcd -scope $::env(CHECK_ACTIVITY_SCOPE) $::env(CHECK_ACTIVITY)
    with_output_to_variable annotation { report_activity_annotation }
    set pins 0
    set missing 0
    foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
        incr pins $count
        if {$source eq "unannotated"} {
            set missing $count
        }
    }
    if {$pins == 0} {
        error "no activity annotation read from $::env(CHECK_ACTIVITY)"
    }
    report_power -format json -digits 6 > $::env(CHECK_POWER_REPORT)
} message]} {
    puts "power ERROR: $message"
    exit 2
}
set views [lmap {condition count} $conditions { string cat "$count Liberty views at $condition" }]
puts "corner: TT ($::env(SIGNOFF_ROLE)), [join $views {, }]"
puts "activity: $pins pins, $missing without activity"
puts "parasitics: $parasitics"
exit 0
