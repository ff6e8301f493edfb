# Worst setup or hold slack at the inputs of the registers that the ECO of release 1.1 adds or
# feeds anew, and from the port hwdata[3], in one timing session of flow/timing_session.tcl.
# Times are in ps, as in the constraints.
source [file join [file dirname [info script]] .. flow timing_session.tcl]

set patterns {
    u_regs.u_fabric.irq_status_q\[3\]*
    u_regs.u_fabric.irq_enable_q\[3\]*
    u_regs.u_fabric.irq$_*
    u_regs.u_fabric.hrdata\[3\]*
    u_regs.u_fabric.hrdata\[4\]*
}
set side [expr {$::env(TIMING_ROLE) eq "fast" ? "min" : "max"}]
set count 0
foreach pattern $patterns {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        error "[llength $cells] cells match $pattern, not one"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {CLK SE}} continue
        set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            error "no $side path to [get_full_name $pin]"
        }
        set path [lindex $paths 0]
        puts [format "eco path %s to %s slack %.1f from %s" $side [get_full_name $pin] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        incr count
    }
}
set paths [find_timing_paths -from [get_ports {hwdata[3]}] -path_delay $side -group_path_count 1]
if {![llength $paths]} {
    error "no $side path from hwdata\[3\]"
}
set path [lindex $paths 0]
puts [format "eco path %s from hwdata\[3\] slack %.1f to %s" $side [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
puts "eco paths: $count endpoints"
