set trunk_layers {M5 M6 M7}
# The router reaches each M1 pin through a via stack with short jogs on M2 to M4. Up to this much
# wire below M5 for each pin of a trunk net counts as pin access.
set access_per_pin 0.2

# Returns a dict of wire length in microns by layer, and via count by cut layer, of net.
proc wire_layers {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set decoder $::decoder
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]))
                    / double($dbu)}]
                dict set found $layer [expr {[dict exists $found $layer] ? [dict get $found $layer] + $length : $length}]
            } elseif {![dict exists $found $layer]} {
                dict set found $layer 0.0
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set top [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
            dict incr found "via $bottom-$top"
            set layer [expr {$layer eq $top ? $bottom : $top}]
        }
    }
    return $found
}

# Returns the output net of the buffer, inverter or clock gate that pin iterm feeds with a clock,
# or NULL where the pin is a sink.
proc clock_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        return [[$inst findITerm Y] getNet]
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    return NULL
}

# Returns 1 where net reaches a root-level gate through buffers and inverters alone, and adds the
# nets of those paths to the trunk.
proc reaches_root_gate {net} {
    set reaches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match u_cg_*.u_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set reaches 1
        } elseif {![string match ICG* [[$inst getMaster] getName]]} {
            set next [clock_output $iterm]
            if {$next ne "NULL" && [reaches_root_gate $next]} {
                set reaches 1
            }
        }
    }
    if {$reaches} {
        dict set ::trunk [$net getName] $net
    }
    return $reaches
}

if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]

    # clock nets from both clock ports
    set clock_nets {}
    set open {}
    foreach port {clk hclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port $port"
        }
        lappend open [$bterm getNet]
    }
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set next [clock_output $iterm]
            if {$next ne "NULL"} {
                lappend open $next
            }
        }
    }

    # trunk, from the clk port to the root-level gates
    set trunk {}
    reaches_root_gate [[$block findBTerm clk] getNet]
    set root_gates 0
    foreach inst [$block getInsts] {
        if {[string match u_cg_*.u_gate [$inst getName]]} {
            incr root_gates
        }
    }
    if {$root_gates == 0} {
        error "the design has no root-level clock gates u_cg_*"
    }

    # layers of every clock net
    set decoder [odb::dbWireDecoder]
    set routed 0
    set layers {}
    foreach name [lsort -dictionary [dict keys $clock_nets]] {
        set net [dict get $clock_nets $name]
        set found [wire_layers $net]
        if {[dict size $found]} {
            incr routed
        }
        dict set layers $name $found
    }
    if {$routed == 0} {
        error "no clock net of the DEF has routed wires"
    }
} message]} {
    puts "clock_layers ERROR: $message"
    exit 2
}

# report
set report [open $::env(CHECK_REPORT) w]
puts $report "class net pins layer:length_um ... via:count ..."
set faults {}
set totals {trunk {} leaf {}}
foreach name [lsort -dictionary [dict keys $clock_nets]] {
    set net [dict get $clock_nets $name]
    set class [expr {[dict exists $trunk $name] ? "trunk" : "leaf"}]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set found [dict get $layers $name]
    set words {}
    set below 0.0
    set outside {}
    dict for {layer value} $found {
        if {[string match "via *" $layer]} {
            lappend words "[string map {{via } via:} $layer]:$value"
            continue
        }
        lappend words [format "%s:%.3f" $layer $value]
        dict set totals $class $layer [expr {[dict exists $totals $class $layer] ? [dict get $totals $class $layer] + $value : $value}]
        if {$layer ni $trunk_layers} {
            if {[regexp {^M(\d+)$} $layer -> level] && $level < 5} {
                set below [expr {$below + $value}]
            } else {
                lappend outside $layer
            }
        }
    }
    puts $report "$class $name $pins [join $words]"
    if {$class ne "trunk"} continue
    if {![dict size $found]} {
        lappend faults "trunk net $name has no routed wire"
    } elseif {[llength $outside]} {
        lappend faults "trunk net $name runs on [join $outside {, }]"
    } elseif {$below > $access_per_pin * $pins} {
        lappend faults [format "trunk net %s has %.2f um of wire below M5, more than the %.1f um of pin access for its %d pins" \
            $name $below [expr {$access_per_pin * $pins}] $pins]
    }
}
close $report

# Returns the lengths of totals, a dict by layer, as text.
proc layer_text {totals} {
    set words {}
    foreach layer [lsort -dictionary [dict keys $totals]] {
        if {[dict get $totals $layer] >= 0.5} {
            lappend words [format "%s %.0f" $layer [dict get $totals $layer]]
        }
    }
    return [join $words ", "]
}

if {[dict size $trunk] == 0} {
    lappend faults "no net leads from the clk port to a root-level gate through buffers"
}
set figure [format "%d trunk nets from clk to %d root gates (um: %s), %d leaf nets (um: %s); report %s" \
    [dict size $trunk] $root_gates [layer_text [dict get $totals trunk]] \
    [expr {[dict size $clock_nets] - [dict size $trunk]}] [layer_text [dict get $totals leaf]] $::env(CHECK_REPORT)]
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    puts "clock_layers FAIL: [llength $faults] trunk nets leave M5 to M7, first: [lindex $faults 0]; $figure"
    exit 1
}
puts "clock_layers PASS: trunk on M5 to M7 beyond pin access; $figure"
exit 0
