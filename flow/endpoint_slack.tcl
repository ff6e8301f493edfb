source [file join [file dirname [info script]] timing_session.tcl]

# Lists every endpoint whose worst path has less than TIMING_SETUP_BELOW or TIMING_HOLD_BELOW ps of
# slack, with the path's start, its clocks, whether it leaves an SRAM, and its points.
set listing [open $::env(TIMING_ENDPOINTS) w]
foreach {check side below} [list setup max $::env(TIMING_SETUP_BELOW) hold min $::env(TIMING_HOLD_BELOW)] {
    set paths [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max $below -sort_by_slack]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set start_name [get_full_name $start]
        set from_sram 0
        if {[get_property $start is_port] == 0} {
            set cell [get_cells -of_objects $start]
            if {[string match fakeram* [get_property $cell ref_name]]} {
                set from_sram 1
            }
        }
        puts $listing [join [list $check [format %.1f [get_property $path slack]] $start_name \
            [get_full_name $end] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] $from_sram \
            [llength [get_property $path points]]] \t]
    }
    puts "session $check endpoints below $below ps: [llength $paths]"
}
close $listing
