set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(LOVAT_MACRO_HALO)

# free edge stretches
# The north and south bands hold macros whose backs or sides face the die edge, so buses enter
# only through the central band on the west and east and through the gap between the south-west
# and south-east macros on the south edge.
set central_bottom [$core yMin]
set central_top [$core yMax]
set gap_left [$core xMin]
set gap_right [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set equator [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $equator} {
        set central_bottom [expr {max($central_bottom, [$box yMax])}]
        if {[$box xMax] < $middle} {
            set gap_left [expr {max($gap_left, [$box xMax])}]
        } else {
            set gap_right [expr {min($gap_right, [$box xMin])}]
        }
    } else {
        set central_top [expr {min($central_top, [$box yMin])}]
    }
}
set central_bottom [expr {$central_bottom / double($dbu) + $halo}]
set central_top [expr {$central_top / double($dbu) - $halo}]
set gap_left [expr {$gap_left / double($dbu) + $halo}]
set gap_right [expr {$gap_right / double($dbu) - $halo}]

# Shares an edge stretch out among interfaces in order, in proportion to their pin counts.
proc share_edge {edge from to interfaces} {
    set total 0
    foreach {name patterns} $interfaces {
        dict set ports $name [get_ports $patterns]
        incr total [expr {max(8, [llength [dict get $ports $name]])}]
    }
    set step [expr {($to - $from) / double($total)}]
    set begin $from
    foreach {name patterns} $interfaces {
        set names [lmap port [dict get $ports $name] { get_name $port }]
        set end [expr {$begin + $step * max(8, [llength $names])}]
        set low [expr {min($begin, $end)}]
        set high [expr {max($begin, $end)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
        puts [format "pins %s: %d on %s %.1f-%.1f" $name [llength $names] $edge $low $high]
        set begin $end
    }
}

# west edge, north to south
share_edge left $central_top $central_bottom {
    read_check {rc_*}
    host {host_*}
    move_list {mv_*}
    summary {sum_*}
}

# east edge, north to south
share_edge right $central_top $central_bottom {
    primary {pri_*}
    completions {cpl_*}
    mirror {mir_*}
    compaction_request {crq_*}
    compaction_return {crt_*}
}

# south edge, west to east
share_edge bottom $gap_left $gap_right {
    test {scan_* test_mode}
    clocks {clk rst_n hclk hresetn}
    ahb {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hrdata* hreadyout hresp irq}
}
