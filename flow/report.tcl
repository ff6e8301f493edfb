source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LOVAT_STAGE)
load_design $stage.odb $::env(LOVAT_STAGE_SDC).sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# parasitics
# A routed stage is extracted and its SPEF kept beside the database for the stages after it.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[design_is_routed]} {
    if {![file exists $spef]} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set report [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]

# Prints a line to the log and to the stage's report.
proc note {line} {
    puts $line
    puts $::report $line
}

# cells
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
note [format "cells %d, area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]

# timing
foreach corner {slow fast} {
    note [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
note "limit violations: [regexp -all {VIOLATED} $limits]"

# power at the slow corner, vectorless, for comparing layouts
with_output_to_variable power { report_power -corner slow }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "no total in the power report"
}
note [format "power slow, vectorless: %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" [expr {$total * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# Returns the root gate or trunk buffer above instance inst on its clock path.
proc clock_branch {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm clk]
    }
    set net [$input getNet]
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return port
        }
        set name [$driver getName]
        if {[string match u_cg_*.u_gate* $name] || $name eq "clock_free"} {
            return $name
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
}

# Returns {early late} rising arrivals of clock at pin in scene, or nothing.
proc arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# registers on port paths
# Scan, test and reset ports are left out, since sign-off holds them constant or bounds them
# apart from the port budgets.
set inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk hclk rst_n hresetn scan_en test_mode} || [string match scan_in* $name]} continue
    lappend inputs $port
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend outputs $port
    }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
}

# clocks per branch and overall
foreach clock {clk hclk} {
    foreach scene {slow fast} {
        set branches {}
        set all {}
        set at_ports {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            set times [arrival $pin $clock $scene]
            if {![llength $times]} continue
            set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            dict lappend branches [clock_branch $inst] [lindex $times 1]
            lappend all [list $middle {*}$times]
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend at_ports $middle
            }
        }
        set lates [lsort -real [lmap entry $all { lindex $entry 2 }]]
        set earlies [lsort -real [lmap entry $all { lindex $entry 1 }]]
        set middles [lmap entry $all { lindex $entry 0 }]
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        set line [format "clock %s %s: %d sinks, insertion %.1f ps late, earliest %.1f early, skew %.1f ps late, mean arrival %.1f ps" \
            $clock $scene [llength $all] [lindex $lates end] [lindex $earlies 0] \
            [expr {[lindex $lates end] - [lindex $lates 0]}] $mean]
        note $line
        if {[llength $at_ports]} {
            set gaps [lmap time $at_ports { expr {abs($time - $mean)} }]
            set line [format "  port registers: %d, farthest %.1f ps from the mean arrival" \
                [llength $at_ports] [tcl::mathfunc::max {*}$gaps]]
            note $line
        }
        dict for {branch times} $branches {
            set times [lsort -real $times]
            set line [format "  %-24s %6d sinks  late %7.1f to %7.1f, mean %7.1f" $branch [llength $times] \
                [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
            note $line
        }
    }
}
# root gate enables
# Each root gate's enable, with its worst setup slack and the start of that path, and the worst
# path from a port where one reaches it.
foreach inst [lsort [lmap inst [$block getInsts] { if {![string match u_cg_*.u_gate* [$inst getName]]} continue; $inst getName }]] {
    set enable [get_pins $inst/ENA]
    set paths [find_timing_paths -to $enable -path_delay max -corner slow -sort_by_slack]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set line [format "root gate %s: enable slack %.1f ps from %s" $inst [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    set ports [lmap pin [get_fanin -to $enable -startpoints_only -flat] { if {![get_property $pin is_port]} continue; set pin }]
    if {[llength $ports]} {
        set path [lindex [find_timing_paths -from $ports -to $enable -path_delay max -corner slow -sort_by_slack] 0]
        append line [format ", from a port %.1f ps" [get_property $path slack]]
    }
    note $line
}

# clock edges
set slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
note [format "largest clock transition at a register %.1f ps" $slew]
close $report
