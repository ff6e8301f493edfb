source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_release.odb 6_release.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# release 1.0 objects
# Registers keep their RTL names with the synthesis suffix, and ports reach the logic through
# one input buffer each, so every existing net that the patch reads is found from a register
# or a port.
proc register {name} {
    set matches {}
    foreach candidate $::register_names {
        if {[lindex [split $candidate \$] 0] eq "u_regs.u_fabric.$name"} {
            lappend matches $candidate
        }
    }
    if {[llength $matches] != 1} {
        error "eco: [llength $matches] registers match $name"
    }
    return [$::block findInst [lindex $matches 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Returns the net after the single buffer or inverter that port $port drives, whichever
# $kind names (BUF or INV), as timing repair left it.
proc port_net {port kind} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match $kind* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $port does not drive one cell of kind $kind"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

set register_names {}
foreach inst [$block getInsts] {
    if {[string match {u_regs.u_fabric.*} [$inst getName]]} {
        lappend register_names [$inst getName]
    }
}

set status_previous [register {irq_status_q\[2\]}]
set reset [pin_net [register fabric_in_reset] D]
set pending_n [pin_net [register write_pending_q] QN]
for {set bit 0} {$bit < 10} {incr bit} {
    set address_n($bit) [pin_net [register "write_address_q\\\[$bit\\\]"] QN]
}
set drop_n [pin_net [register {event_arrival_q\[3\]}] QN]
set irq_flop [register irq]
set read_flop(3) [register {hrdata\[3\]}]
set read_flop(4) [register {hrdata\[4\]}]
set clock [pin_net $status_previous CLK]
set scan_enable [pin_net $status_previous SE]
set chain_net [pin_net $status_previous QN]
set chain_next {}
foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend chain_next $iterm
    }
}
if {[llength $chain_next] != 1} {
    error "eco: the scan chain after [$status_previous getName] has [llength $chain_next] stages"
}
foreach port {hsel {htrans[1]} hready hwrite {hsize[0]} {hsize[1]} {hsize[2]}} {
    set ahb($port) [port_net $port BUF]
}
for {set bit 2} {$bit < 10} {incr bit} {
    set ahb(haddr$bit) [port_net "haddr\[$bit\]" BUF]
}
set ahb(haddr10_n) [port_net {haddr[10]} INV]
set ahb(haddr11_n) [port_net {haddr[11]} INV]
set data_port [[$block findBTerm {hwdata[3]}] getNet]
if {[llength [$data_port getITerms]]} {
    error "eco: hwdata\[3\] already has loads"
}

# nets that lose or gain pins, which lose their wires
set touched [list $reset $pending_n $address_n(0) $address_n(1) $address_n(2) $address_n(3) \
    $address_n(4) $address_n(5) $address_n(6) $address_n(7) $address_n(8) $address_n(9) $drop_n \
    $clock $scan_enable $chain_net $data_port]
foreach name [array names ahb] {
    lappend touched $ahb($name)
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# patch
# Each cell is a list of name, master and pin connections. A connection names a release 1.0 net
# or a new net, created on first use. New cells are named u_eco_*, and their nets eco_*, since
# a netlist reader refuses a cell and a net of the same name.
proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::touched $net
    }
    return $net
}

# a D pin moves to a new net, and its old net becomes the patch's input
proc take_input {flop} {
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    lappend ::touched $old
    return $old
}

set irq_old [take_input $irq_flop]
set read_old(3) [take_input $read_flop(3)]
set read_old(4) [take_input $read_flop(4)]
[lindex $chain_next 0] disconnect

set status_name {u_regs.u_fabric.irq_status_q\[3\]$_DFF_P_}
set enable_name {u_regs.u_fabric.irq_enable_q\[3\]$_DFFE_PP_}
set cells [list \
    [list u_eco_hwdata3_input BUFx2_ASAP7_75t_R [list A $data_port Y [net eco_hwdata3]]] \
    [list $status_name SDFHx1_ASAP7_75t_R [list CLK $clock D [net eco_status3_d] SE $scan_enable \
        SI $chain_net QN [net eco_status3_n]]] \
    [list $enable_name SDFHx1_ASAP7_75t_R [list CLK $clock D [net eco_enable3_d] SE $scan_enable \
        SI [net eco_status3_n] QN [net eco_enable3_n]]] \
    [list u_eco_address_high AND5x1_ASAP7_75t_R [list A $address_n(9) B $address_n(8) C $address_n(7) \
        D $address_n(6) E $address_n(5) Y [net eco_address_high]]] \
    [list u_eco_address_low AND4x1_ASAP7_75t_R [list A $address_n(4) B $address_n(3) C $address_n(1) \
        D [net eco_address_high] Y [net eco_address_low]]] \
    [list u_eco_write_pending NOR2x1_ASAP7_75t_R [list A $pending_n B $address_n(2) Y [net eco_write_pending]]] \
    [list u_eco_write_interrupt AND2x2_ASAP7_75t_R [list A [net eco_address_low] B [net eco_write_pending] \
        Y [net eco_write_interrupt]]] \
    [list u_eco_status_clear AND3x1_ASAP7_75t_R [list A [net eco_write_interrupt] B $address_n(0) \
        C [net eco_hwdata3] Y [net eco_status_clear]]] \
    [list u_eco_status_hold OA21x2_ASAP7_75t_R [list A1 [net eco_status3_n] A2 [net eco_status_clear] \
        B $drop_n Y [net eco_status_hold_n]]] \
    [list u_eco_status_next NOR2x1_ASAP7_75t_R [list A $reset B [net eco_status_hold_n] Y [net eco_status3_d]]] \
    [list u_eco_address0 INVx1_ASAP7_75t_R [list A $address_n(0) Y [net eco_address0]]] \
    [list u_eco_enable_write AND2x2_ASAP7_75t_R [list A [net eco_write_interrupt] B [net eco_address0] \
        Y [net eco_enable_write]]] \
    [list u_eco_enable_write_n NAND2x1_ASAP7_75t_R [list A [net eco_write_interrupt] B [net eco_address0] \
        Y [net eco_enable_write_n]]] \
    [list u_eco_enable3 INVx1_ASAP7_75t_R [list A [net eco_enable3_n] Y [net eco_enable3]]] \
    [list u_eco_enable_select AOI22x1_ASAP7_75t_R [list A1 [net eco_enable_write] A2 [net eco_hwdata3] \
        B1 [net eco_enable_write_n] B2 [net eco_enable3] Y [net eco_enable_select_n]]] \
    [list u_eco_enable_next NOR2x1_ASAP7_75t_R [list A $reset B [net eco_enable_select_n] Y [net eco_enable3_d]]] \
    [list u_eco_irq3 NOR3x1_ASAP7_75t_R [list A $reset B [net eco_status3_n] C [net eco_enable3_n] Y [net eco_irq3]]] \
    [list u_eco_irq_next OR2x2_ASAP7_75t_R [list A $irq_old B [net eco_irq3] Y [net eco_irq_d]]] \
    [list u_eco_read_strobe AND4x1_ASAP7_75t_R [list A $ahb(hsel) B $ahb(htrans\[1\]) C $ahb(hready) \
        D $ahb(hsize\[1\]) Y [net eco_read_strobe]]] \
    [list u_eco_read_other OR5x1_ASAP7_75t_R [list A $ahb(hwrite) B $reset C $ahb(hsize\[2\]) D $ahb(hsize\[0\]) \
        E $ahb(haddr3) Y [net eco_read_other]]] \
    [list u_eco_read_middle OR5x1_ASAP7_75t_R [list A $ahb(haddr9) B $ahb(haddr8) C $ahb(haddr7) \
        D $ahb(haddr6) E $ahb(haddr5) Y [net eco_read_middle]]] \
    [list u_eco_read_low NOR2x1_ASAP7_75t_R [list A [net eco_read_other] B [net eco_read_middle] Y [net eco_read_low]]] \
    [list u_eco_read AND4x1_ASAP7_75t_R [list A [net eco_read_strobe] B $ahb(haddr11_n) C $ahb(haddr10_n) \
        D [net eco_read_low] Y [net eco_read]]] \
    [list u_eco_read_id NOR2x1_ASAP7_75t_R [list A $ahb(haddr4) B $ahb(haddr2) Y [net eco_read_id]]] \
    [list u_eco_read_data4 AO21x1_ASAP7_75t_R [list A1 [net eco_read] A2 [net eco_read_id] B $read_old(4) \
        Y [net eco_read_data4]]] \
    [list u_eco_haddr2 INVx1_ASAP7_75t_R [list A $ahb(haddr2) Y [net eco_haddr2_n]]] \
    [list u_eco_read_select AO22x1_ASAP7_75t_R [list A1 $ahb(haddr2) A2 [net eco_enable3_d] \
        B1 [net eco_haddr2_n] B2 [net eco_status3_d] Y [net eco_read_interrupt3]]] \
    [list u_eco_read_data3 AO31x2_ASAP7_75t_R [list A1 [net eco_read] A2 $ahb(haddr4) A3 [net eco_read_interrupt3] \
        B $read_old(3) Y [net eco_read_data3]]] \
]

set added {}
foreach cell $cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
}
[$irq_flop findITerm D] connect [net eco_irq_d]
[$read_flop(3) findITerm D] connect [net eco_read_data3]
[$read_flop(4) findITerm D] connect [net eco_read_data4]
[lindex $chain_next 0] connect [net eco_enable3_n]

# placement
# Each new cell goes to the nearest free stretch of a row from the centre of the pins that it
# connects to, held inside the register file's flops, where only filler and decap cells stand. Those are removed, the cell is placed,
# and the rows are filled again at the end. No other cell moves.
# row index of the cells near the register file, each row a list of {xmin xmax inst}
set search [expr {round(15.0 * $dbu)}]
set xs {}
set ys {}
foreach name $register_names {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set register_x0 [tcl::mathfunc::min {*}$xs]
set register_x1 [tcl::mathfunc::max {*}$xs]
set register_y0 [tcl::mathfunc::min {*}$ys]
set register_y1 [tcl::mathfunc::max {*}$ys]
set area_y0 [expr {[tcl::mathfunc::min {*}$ys] - $search}]
set area_y1 [expr {[tcl::mathfunc::max {*}$ys] + $search}]
set area_x0 [expr {[tcl::mathfunc::min {*}$xs] - $search}]
set area_x1 [expr {[tcl::mathfunc::max {*}$xs] + $search}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $area_y0 || [$box yMin] > $area_y1} continue
    lappend rows $row
    set row_cells([$box yMin]) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1} continue
    if {[$box yMax] <= $area_y0 || [$box yMin] > $area_y1} continue
    foreach row_y [array names row_cells] {
        if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
            lappend row_cells($row_y) [list [$box xMin] [$box xMax] $inst]
        }
    }
}

proc is_filler {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# Returns the centre of the placed cells and ports on the signal nets of a new cell.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $::clock || $net eq $::scan_enable} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Returns {cost x row} of the free stretch nearest to a point, where free means covered only by
# filler and decap cells.
proc nearest_stretch {width target_x target_y} {
    set best {}
    foreach row $::rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set centre_y [expr {($row_y + [$box yMax]) / 2}]
        set dy [expr {abs($centre_y - $target_y)}]
        if {$dy > $::search} continue
        set blocked {}
        foreach entry $::row_cells($row_y) {
            lassign $entry low high inst
            if {$high > [$box xMin] && $low < [$box xMax] && ![is_filler $inst]} {
                lappend blocked [list $low $high]
            }
        }
        lappend blocked [list [$box xMax] [$box xMax]]
        set start [$box xMin]
        foreach interval [lsort -integer -index 0 $blocked] {
            lassign $interval low high
            if {$low - $start >= $width} {
                set x [expr {max($start, min($low - $width, $target_x - $width / 2))}]
                set x [expr {[$box xMin] + (($x - [$box xMin] + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$x + $width > $low} {
                    set x [expr {$x - $::site_width}]
                }
                if {$x >= $start} {
                    set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $x $row]
                    }
                }
            }
            set start [expr {max($start, $high)}]
        }
    }
    return $best
}

set site_width [[[lindex $rows 0] getSite] getWidth]
set removed {}
set pending $added
while {[llength $pending]} {
    # the cell with most placed neighbours goes first
    set best {}
    set best_count -1
    foreach inst $pending {
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq $clock || $net eq $scan_enable} continue
            foreach other [$net getITerms] {
                if {[[$other getInst] getPlacementStatus] ne "NONE" && [$other getInst] ne $inst} {
                    incr count
                }
            }
        }
        if {$count > $best_count} {
            set best $inst
            set best_count $count
        }
    }
    if {$best_count <= 0} {
        error "eco: no remaining cell has a placed neighbour"
    }
    set pending [lsearch -all -inline -not -exact $pending $best]
    lassign [pin_centre $best] target_x target_y
    set target_x [expr {max($register_x0, min($register_x1, $target_x))}]
    set target_y [expr {max($register_y0, min($register_y1, $target_y))}]
    set width [[$best getMaster] getWidth]
    set choice [nearest_stretch $width $target_x $target_y]
    if {![llength $choice]} {
        error "eco: no free stretch for [$best getName] near the register file"
    }
    lassign $choice cost x row
    set row_y [[$row getBBox] yMin]

    # filler and decap cells under the new cell leave
    set kept {}
    foreach entry $row_cells($row_y) {
        lassign $entry low high inst
        if {$high > $x && $low < $x + $width} {
            if {![is_filler $inst]} {
                error "eco: [$inst getName] stands in the stretch chosen for [$best getName]"
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $entry
        }
    }
    $best setOrient [$row getOrient]
    $best setLocation $x $row_y
    $best setPlacementStatus PLACED
    lappend kept [list $x [expr {$x + $width}] $best]
    set row_cells($row_y) $kept
    puts [format "eco: %s %s at %.3f %.3f, %.2f um from its pins' centre" [$best getName] \
        [[$best getMaster] getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [expr {double($cost) / $dbu}]]
}

# filling again
# The stretches that the removed cells leave beside a new cell take decap cells where they fit and
# filler cells in the rest, whose threshold voltage follows the cells beside them.
set fill_masters [concat $::env(LOVAT_DECAP_CELLS) $::env(FILL_CELLS)]
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
filler_placement $fill_masters
global_connect
check_placement
set refill {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend refill [list [$inst getName] [[$inst getMaster] getName]]
    }
}

# the ECO record
set record [open $::env(REPORTS_DIR)/6_eco_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $record [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $removed {
    puts $record "removed [join $entry]"
}
foreach entry $refill {
    puts $record "refilled [join $entry]"
}
close $record
puts "eco: [llength $added] cells added, [llength $removed] filler and decap cells removed, [llength $refill] placed again"

# routing of the touched nets only
set rerouted 0
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets lose their wires"
global_route -end_incremental

set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
global_connect
check_placement

# release 1.0's scan chains with the two new flops after their predecessor
set chains_in [open $::env(LOVAT_RELEASE_CHAINS)]
set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
set inserted 0
while {[gets $chains_in line] >= 0} {
    puts $chains_out $line
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        error "eco: unread scan chain line: $line"
    }
    if {$name eq [$status_previous getName]} {
        puts $chains_out "$chain $status_name"
        puts $chains_out "$chain $enable_name"
        incr inserted
    }
}
close $chains_in
close $chains_out
if {$inserted != 1} {
    error "eco: the scan chain file names [$status_previous getName] $inserted times"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
