foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
foreach liberty $::env(TIMING_LIBERTY) {
    read_liberty $liberty
}

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so in the shift modes
# every register behind a clock gate would go unclocked and the port budgets would take their
# reference from the few registers left. Every SE pin is held at 0 ahead of the constraints, as
# test_mode holds it in the functional modes, and the gates pass the clock in every mode.
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
foreach pin $gates {
    set_case_analysis 0 $pin
}
puts "session clock gates with SE held at 0: [llength $gates]"

# parasitics ahead of the constraints
# The port budgets take their reference register from the extracted clock tree, and the SDC's
# set_load is timed correctly only once the SPEF is read after it, so the SPEF is read twice.
read_spef $::env(TIMING_SPEF)
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
set ::env(SIGNOFF_ROLE) $::env(TIMING_ROLE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# annotation
set spef $::env(TIMING_SPEF)
source [file join [file dirname [info script]] spef_check.tcl]

# every register clocked
report_checks -format end > /dev/null
set registers [all_registers -clock_pins]
set unclocked [lmap pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "-INF" && $arrival ne "INF"} continue
    get_full_name $pin
}]
if {[llength $unclocked]} {
    error "[llength $unclocked] of [llength $registers] register clock pins have no clock, such as [lindex $unclocked 0]"
}

# figures in ps
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $check path"
    }
    set path [lindex $paths 0]
    puts [format "session %s worst %.4f total %.4f from %s to %s" $check $worst $total \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
