if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    foreach liberty $::env(CHECK_LIBERTY) {
        read_liberty $liberty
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
puts "activity: $pins pins, $missing without activity"
puts "parasitics: $parasitics"
exit 0
