source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set faults {}

# constraints that match nothing
# Each object query of the constraint file is watched, and one that returns nothing without
# -quiet is a fault.
namespace eval matching {
    variable misses {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::matching::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::matching::QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::matching::misses "QUERY $args"
        }
        return $found
    }]
}
source $::env(LOVAT_SDC)
foreach miss $::matching::misses {
    lappend faults "constraint matches nothing: $miss"
}

# unconstrained endpoints and other gaps
# Timing is brought up to date first, so that the report holds only what check_setup finds.
report_worst_slack -max
report_worst_slack -min
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report "\n"] {
    if {[string trim $line] ne ""} {
        lappend faults "timing setup: [string trim $line]"
    }
}

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
# The floorplan script mirrors the south macros about the x axis only as a comparison run.
set orientations {R0 MY}
if {[info exists ::env(LOVAT_SOUTH_FLIPPED)] && $::env(LOVAT_SOUTH_FLIPPED)} {
    set orientations {R0 MY MX R180}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $orientations} {
        lappend faults "macro $name has orientation [$inst getOrient], not [join $orientations { or }]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name box
    foreach other [lrange $macros [expr {$i + 1}] end] {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
}

# cell placement
set placement_report $::env(REPORTS_DIR)/3_checks_placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} violations]
        || ($violations ne "" && $violations != 0)
        || ([file exists $placement_report] && [file size $placement_report])} {
    lappend faults "cells are placed illegally: $violations, see $placement_report"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply net $net: $message"
    }
}

# test enables
# Shift reaches every flop only if each clock gate's test enable comes from test_mode and each
# scan flop's enable from scan_en, through buffers and pairs of inverters alone.
proc source_port {net {inverted 0}} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        return [expr {$inverted % 2 ? {} : [$bterm getName]}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            return [source_port [[[$iterm getInst] findITerm A] getNet] $inverted]
        }
        if {[regexp {^(CK)?INV} $master]} {
            return [source_port [[[$iterm getInst] findITerm A] getNet] [expr {$inverted + 1}]]
        }
    }
    return {}
}
set gates 0
set scan_flops 0
set misses 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set port test_mode
        incr gates
    } elseif {[string match SDFH* $master]} {
        set port scan_en
        incr scan_flops
    } else {
        continue
    }
    set found [source_port [[$inst findITerm SE] getNet]]
    if {$found ne $port} {
        incr misses
        if {$misses <= 10} {
            lappend faults "[$inst getName]/SE comes from [expr {$found eq {} ? {logic or nothing} : $found}], not $port"
        }
    }
}
if {$misses > 10} {
    lappend faults "[expr {$misses - 10}] more test enables come from elsewhere"
}
puts "test enables: $gates clock gates, $scan_flops scan flops"

# verdict
foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    error "layout check: [llength $faults] faults"
}
puts "layout check: constraints, macros, placement and supplies clean"
