source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Returns a dict from each signal net to its pins with the masters and places of their
# instances, so that a resized or moved cell marks its nets as changed.
proc connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Returns the number of slew, capacitance and fanout violations.
proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [regexp -all {VIOLATED} $text]
}

# Returns the signal ports that meet logic with no buffer or inverter between, which placement's
# repair can leave where it moves a port buffer's loads onto the port itself.
proc unbuffered_ports {} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

# Returns the clock nets of one driver and one load whose load pin is slower than
# LOVAT_ECO_CLOCK_SLEW ps, for layouts that set it. Slow pins on other clock nets are reported and
# left to the rounds' other repairs.
proc slow_clock_nets {} {
    if {![info exists ::env(LOVAT_ECO_CLOCK_SLEW)]} {
        return {}
    }
    set found {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $::env(LOVAT_ECO_CLOCK_SLEW)} continue
        set net [get_nets -of_objects $pin]
        set pins [get_pins -of_objects $net]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $pins] == 2 && [llength $drivers] == 1} {
            lappend found [get_full_name $net]
            set action "a repeater at its middle"
        } else {
            set action "left, with [llength $pins] pins"
        }
        puts [format "eco: clock pin %s slew %.1f ps, net %s: %s" [get_full_name $pin] $slew [get_full_name $net] $action]
    }
    return [lsort -unique $found]
}

# Returns the centre of instance inst in database units.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Reads the routed design's parasitics for both corners, from the SPEF of the routing stage in the
# first round and from a fresh extraction after a round's rerouting.
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# rounds of repair and incremental route
# Each kind of violation is repaired only where it fails, without the margins of the earlier
# stages, which on routed parasitics would buffer thousands of met hold ends. Only nets whose pins
# were changed or moved lose their wires, so the rest of the routing stays. The repair estimates
# the nets that it reroutes, so a round can leave a few ps; the next one starts from the layout
# extracted afresh.
read_parasitics $::env(RESULTS_DIR)/5_3_fillcell.spef
set repairs $::env(LOVAT_ECO_REPAIRS)
for {set round 1} {$round <= $repairs + 1} {incr round} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set limits [limit_violations]
    set ports [unbuffered_ports]
    set clock_nets [slow_clock_nets]
    puts [format "eco: round %d, setup WNS %.1f ps, hold WNS %.1f ps, %d limit violations, %d ports without a buffer" \
        $round $setup $hold $limits [llength $ports]]
    if {$setup >= 0 && $hold >= 0 && $limits == 0 && [llength $ports] == 0 && [llength $clock_nets] == 0} {
        break
    }
    if {$round > $repairs} {
        puts "eco: violations left after $repairs rounds of repair"
        break
    }

    set before [connections]
    # Only the filler cells leave; the decap cells are spacers too, and stay where they are.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    # A port buffer lengthens a path that the repair before routing left short, so setup is
    # measured again once the buffers stand.
    foreach net $ports {
        insert_buffer -buffer_cell $::env(LOVAT_PORT_BUFFER) -net $net -buffer_name eco_port_buffer \
            -net_name eco_port_net
    }
    if {[llength $ports] > 0} {
        set setup [worst_slack -max]
        puts [format "eco: setup WNS %.1f ps with the port buffers" $setup]
    }
    # A long clock wire of one load is split by a repeater of its driver's cell at the middle of
    # the wire's ends, and trunk wires keep the trunk's layers.
    foreach name $clock_nets {
        set net [$block findNet $name]
        set driver [[[$net getFirstOutput] getInst] getName]
        set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
        lassign [centre [$block findInst $driver]] x0 y0
        lassign [centre $load] x1 y1
        set inserted [insert_buffer -net $name -buffer_cell [[[$block findInst $driver] getMaster] getName] \
            -buffer_name ${driver}_repeater -net_name ${driver}_repeater_out]
        # The tool numbers the new names and leaves the old net on the load's side, so the names are
        # set again: the driver keeps its net, and the repeater drives ${driver}_repeater_out.
        set repeater [$block findInst [get_full_name $inserted]]
        set load_side [[$repeater findITerm Y] getNet]
        set driver_side [[$repeater findITerm A] getNet]
        $load_side rename ${name}_load_side
        $driver_side rename $name
        $load_side rename ${driver}_repeater_out
        $repeater rename ${driver}_repeater
        set master [$repeater getMaster]
        $repeater setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
        $repeater setPlacementStatus PLACED
        set halves [list [[[$repeater findITerm A] getNet] getName] [[[$repeater findITerm Y] getNet] getName]]
        puts "eco: [$repeater getName] splits $name into [join $halves { and }]"
        if {[string match clock_trunk_* $driver]} {
            source $::env(LOVAT_LAYOUT_HOOKS)
            route_nets_on_layers M5-M7 $halves
        }
    }
    if {$limits > 0} {
        repair_design
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin 0
    }
    detailed_placement
    set changed 0
    dict for {name pins} [connections] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "eco: round $round, $changed nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    set spef $::env(RESULTS_DIR)/5_4_eco_round_$round.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_parasitics $spef

    # A repeater moves every arrival behind it, so the port budgets are taken again from the tree.
    if {[llength $clock_nets]} {
        set ::clock_tree_built 1
        source $::env(LOVAT_SDC)
        set_propagated_clock [all_clocks]
    }
}
if {$round == 1} {
    puts "eco: nothing to repair"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
