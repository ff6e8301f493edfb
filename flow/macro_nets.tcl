foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# half perimeter of a net's pins, in um
proc pin_box_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

# Routed nets count their wire length, from the router's own report, and placed nets the half
# perimeter of their pins.
proc routed_length {nets} {
    set file [file join $::env(WORK) wire_length.txt]
    report_wire_length -net $nets -detailed_route -file $file
    set handle [open $file]
    gets $handle
    set length 0.0
    set count 0
    while {[gets $handle line] >= 0} {
        set length [expr {$length + [lindex $line 2]}]
        incr count
    }
    close $handle
    if {$count != [llength $nets]} {
        error "wire length report has $count of [llength $nets] nets"
    }
    return $length
}

file mkdir $::env(WORK)
set report [open $::env(REPORT) w]
puts $report [format "%-36s %5s %10s %8s  %s" macro nets length_um mean_um measure]
# A net on pins of several macros, such as the index ways' shared write data, counts in the line of
# each macro but once in the total.
set counted {}
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
foreach name $macros {
    set inst [$block findInst $name]
    set names {}
    set routed {}
    set length 0.0
    set measure placed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$net getName] in $names} {
            continue
        }
        lappend names [$net getName]
        if {[$net getWire] ne "NULL"} {
            set measure routed
            lappend routed [$net getName]
        } else {
            set length [expr {$length + [pin_box_length $net]}]
        }
    }
    if {$measure eq "routed"} {
        set length [expr {$length + [routed_length $routed]}]
    }
    set nets [llength $names]
    puts $report [format "%-36s %5d %10.1f %8.2f  %s" [string map {\\ {}} $name] $nets $length \
        [expr {$nets ? $length / $nets : 0}] $measure]
    foreach net_name $names {
        dict set counted $net_name 1
    }
}
set unique [dict keys $counted]
set total_length 0.0
foreach net_name $unique {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        lappend routed_nets $net_name
    } else {
        set total_length [expr {$total_length + [pin_box_length $net]}]
    }
}
if {[info exists routed_nets]} {
    set total_length [expr {$total_length + [routed_length $routed_nets]}]
}
puts $report [format "%-36s %5d %10.1f %8.2f" "total, each net once" [llength $unique] $total_length \
    [expr {$total_length / max([llength $unique], 1)}]]
close $report
