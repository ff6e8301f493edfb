source [file join [file dirname [info script]] timing_session.tcl]

# Lists every input port whose path reaches the enable of a root-level clock gate, with the port's
# budget, the gate's clock arrival against the mean register arrival, and the path's slack. Root
# gates are the ICG cells whose clock comes from the trunk without a gate above them.

proc gate_above {pin} {
    foreach point [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match ICG* [get_property $cell ref_name]]
                && [get_property [get_property $point pin] lib_pin_name] eq "GCLK"} {
            return 1
        }
    }
    return 0
}

# mean register arrival
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$total / $count}]
puts [format "root_gate_ports mean register arrival %.1f ps over %d registers" $mean $count]

# root gates
set roots {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set arrival [get_property $clock_pin arrival_max_rise]
    set driver [get_full_name $cell]
    if {[string match *u_cg_* $driver] || [string match *root_gate* $driver]} {
        lappend roots [list $driver $arrival]
    }
}
if {![llength $roots]} {
    error "root_gate_ports: no root-level clock gate found"
}

set listing [open $::env(TIMING_ENDPOINTS) w]
puts $listing [join {gate port budget_ps gate_clock_ps gate_early_ps slack_ps} \t]
set worst 1e9
foreach root [lsort -index 0 $roots] {
    lassign $root gate arrival
    set enable [get_pins $gate/ENA]
    set found 0
    foreach pin [get_fanin -to $enable -startpoints_only -flat] {
        if {![get_property $pin is_port]} continue
        set name [get_full_name $pin]
        set start [get_ports $name]
        if {[get_property $start direction] ne "input"} continue
        set paths [find_timing_paths -from $start -to $enable -path_delay max]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack]}]
        set budget [get_property [lindex [get_property $path points] 0] arrival]
        puts $listing [join [list $gate $name [format %.1f [expr {$budget - $mean}]] [format %.1f $arrival] \
            [format %.1f [expr {$mean - $arrival}]] [format %.1f $slack]] \t]
        puts [format "root_gate_ports %s from %s slack %.1f ps, gate clock %.1f ps, %.1f ps before the mean" \
            $gate $name $slack $arrival [expr {$mean - $arrival}]]
        set worst [expr {min($worst, $slack)}]
        incr found
    }
    if {!$found} {
        puts [format "root_gate_ports %s no port, gate clock %.1f ps" $gate $arrival]
    }
}
close $listing
puts [format "root_gate_ports summary worst %.1f ps" $worst]
