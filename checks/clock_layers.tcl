set trunk_layers {M5 M6 M7}
# The router reaches each M1 pin through a via stack with short jogs on M2 to M4. Up to this much
# wire below M5 for each pin of a trunk net counts as pin access.
set access_per_pin 0.2
set classes {trunk branch leaf ungated fabric}

# Adds value to the number at keys of the dict in variable name.
proc add {name value args} {
    upvar $name table
    dict set table {*}$args [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] + $value : $value}]
}

# Returns a dict of wire length in microns by metal layer (wire), and via count by cut layer
# (vias), of net.
proc wire_layers {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {wire {} vias {}}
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
            set length 0.0
            if {[llength $last]} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]))
                    / double($dbu)}]
            }
            add found $length wire $layer
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set top [[$via getTopLayer] getName]
            set bottom [$via getBottomLayer]
            add found 1 vias [[$bottom getUpperLayer] getName]
            set layer [expr {$layer eq $top ? [$bottom getName] : $top}]
        }
    }
    return $found
}

# Returns 1 where inst is a clock gate.
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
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
    if {[is_gate $inst] && $pin eq "CLK"} {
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
        if {[dict exists $::root_gates [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set reaches 1
        } elseif {![is_gate $inst]} {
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
    file delete $::env(CHECK_REPORT)
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    foreach port {clk hclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no net on port $port"
        }
    }

    # root-level gates
    # The flat netlist keeps the clock gate wrapper only in its cell's name, so the root gates
    # are found by name and held to a clock gate master.
    set root_gates {}
    foreach inst [$block getInsts] {
        if {[string match u_cg_*.u_gate* [$inst getName]]} {
            if {![is_gate $inst]} {
                error "root-level gate [$inst getName] is a [[$inst getMaster] getName], not a clock gate"
            }
            dict set root_gates [$inst getName] $inst
        }
    }
    if {[dict size $root_gates] == 0} {
        error "the design has no root-level clock gates u_cg_*"
    }

    # trunk, from the clk port to the root-level gates
    set trunk {}
    reaches_root_gate [[$block findBTerm clk] getNet]
    dict for {name gate} $root_gates {
        if {![dict exists $trunk [[[$gate findITerm CLK] getNet] getName]]} {
            error "root-level gate $name is not fed from the clk port through buffers and inverters alone"
        }
    }

    # clock nets by class
    # Below clk a net takes its class from the nearest clock gate above its driver: none for the
    # trunk and the ungated branch, a root-level gate for a branch, any other gate for a leaf tree.
    # The ungated branch leaves the trunk for the register file's core half, which has no root
    # gate, so it stands in a class of its own.
    set class_of {}
    set loads {}
    set open [list [list [[$block findBTerm clk] getNet] none] [list [[$block findBTerm hclk] getNet] fabric]]
    while {[llength $open]} {
        lassign [lindex $open 0] net above
        set open [lrange $open 1 end]
        set name [$net getName]
        if {$above eq "fabric"} {
            set class fabric
        } elseif {$above eq "none"} {
            set class [expr {[dict exists $trunk $name] ? "trunk" : "ungated"}]
        } else {
            set class $above
        }
        if {[dict exists $class_of $name]} {
            if {[dict get $class_of $name] ne $class} {
                error "clock net $name is both [dict get $class_of $name] and $class"
            }
            continue
        }
        dict set class_of $name $class
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set next [clock_output $iterm]
            if {$next eq "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
                add loads 1 $class macros
            } elseif {$next eq "NULL"} {
                add loads 1 $class [expr {[[$iterm getMTerm] getName] eq "CLK" ? "registers" : "other"}]
            } elseif {[is_gate $inst]} {
                set kind [expr {[dict exists $root_gates [$inst getName]] ? "root" : "leaf"}]
                add loads 1 $class $kind
                lappend open [list $next [expr {$above eq "fabric" ? "fabric" : $kind eq "root" ? "branch" : "leaf"}]]
            } else {
                lappend open [list $next $above]
            }
        }
    }
    foreach class $classes {
        if {[llength [lsearch -all -exact [dict values $class_of] $class]] == 0} {
            error "no clock net falls in class $class"
        }
    }

    # layers of every clock net
    set decoder [odb::dbWireDecoder]
    set routed 0
    set layers {}
    dict for {name class} $class_of {
        set found [wire_layers [$block findNet $name]]
        if {[dict size [dict get $found wire]]} {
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

# totals by class
set totals {}
foreach class $classes {
    dict set totals $class {nets 0 pins 0 wire {} vias {}}
}
set faults {}
dict for {name class} $class_of {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    dict set pin_count $name $pins
    add totals 1 $class nets
    add totals $pins $class pins
    set found [dict get $layers $name]
    foreach kind {wire vias} {
        dict for {layer value} [dict get $found $kind] {
            add totals $value $class $kind $layer
        }
    }
    if {$class ne "trunk"} continue

    # trunk rule
    set below 0.0
    set outside {}
    dict for {layer value} [dict get $found wire] {
        if {$layer in $trunk_layers} continue
        if {[regexp {^M(\d+)$} $layer -> level] && $level < 5} {
            set below [expr {$below + $value}]
        } else {
            lappend outside $layer
        }
    }
    if {![dict size [dict get $found wire]]} {
        lappend faults "trunk net $name has no routed wire"
    } elseif {[llength $outside]} {
        lappend faults "trunk net $name runs on [join $outside {, }]"
    } elseif {$below > $access_per_pin * $pins} {
        lappend faults [format "trunk net %s has %.2f um of wire below M5, more than the %.1f um of pin access for its %d pins" \
            $name $below [expr {$access_per_pin * $pins}] $pins]
    }
}

# layers in the order of the stack
set metals {}
set cuts {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    foreach class $classes {
        if {[$layer getType] eq "ROUTING" && [dict exists $totals $class wire [$layer getName]]} {
            lappend metals [$layer getName]
            break
        }
        if {[$layer getType] eq "CUT" && [dict exists $totals $class vias [$layer getName]]} {
            lappend cuts [$layer getName]
            break
        }
    }
}

# Returns the count of loads of kind on the nets of class.
proc loads_of {class kind} {
    return [expr {[dict exists $::loads $class $kind] ? [dict get $::loads $class $kind] : 0}]
}

# report
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock nets of $::env(CHECK_DEF) by class, routed wire in um by metal layer"
puts $report ""
set line [format "%-8s %6s %6s" class nets pins]
foreach layer $metals {
    append line [format " %9s" $layer]
}
puts $report [format "%s %10s" $line total]
foreach class $classes {
    set line [format "%-8s %6d %6d" $class [dict get $totals $class nets] [dict get $totals $class pins]]
    set sum 0.0
    foreach layer $metals {
        set value [expr {[dict exists $totals $class wire $layer] ? [dict get $totals $class wire $layer] : 0.0}]
        append line [format " %9.1f" $value]
        set sum [expr {$sum + $value}]
    }
    puts $report [format "%s %10.1f" $line $sum]
}
puts $report ""
puts $report "Vias by cut layer"
puts $report ""
set line [format "%-8s" class]
foreach layer $cuts {
    append line [format " %7s" $layer]
}
puts $report [format "%s %8s" $line total]
foreach class $classes {
    set line [format "%-8s" $class]
    set sum 0
    foreach layer $cuts {
        set value [expr {[dict exists $totals $class vias $layer] ? [dict get $totals $class vias $layer] : 0}]
        append line [format " %7d" $value]
        incr sum $value
    }
    puts $report [format "%s %8d" $line $sum]
}
puts $report ""
puts $report "Classes"
puts $report ""
foreach {class text} [list \
    trunk [format "nets on the paths through buffers and inverters from port clk to the CLK pins of the %d\
        root-level gates" [loads_of trunk root]] \
    branch [format "nets from the GCLK pins of the root-level gates through buffers and inverters, with no\
        further gate, to %d leaf gate CLK pins, %d register and %d SRAM clock pins" \
        [loads_of branch leaf] [loads_of branch registers] [loads_of branch macros]] \
    leaf [format "nets from the GCLK pins of the %d leaf gates through buffers to %d register and %d SRAM\
        clock pins" [expr {[loads_of branch leaf] + [loads_of ungated leaf]}] [loads_of leaf registers] \
        [loads_of leaf macros]] \
    ungated [format "nets of clk with no gate above them that reach no root-level gate, to %d leaf gate CLK\
        pins and %d register clock pins" [loads_of ungated leaf] [loads_of ungated registers]] \
    fabric [format "every net from port hclk, to %d register clock pins" [loads_of fabric registers]]] {
    set other [loads_of $class other]
    puts $report [format "%-8s %s%s" $class $text [expr {$other ? ", and $other other sink pins" : ""}]]
}
puts $report ""
puts $report "class net pins metal:length_um ... cut:vias ..."
foreach class $classes {
    foreach name [lsort -dictionary [dict keys [dict filter $class_of value $class]]] {
        set found [dict get $layers $name]
        set words {}
        foreach layer $metals {
            if {[dict exists $found wire $layer]} {
                lappend words [format "%s:%.3f" $layer [dict get $found wire $layer]]
            }
        }
        foreach layer $cuts {
            if {[dict exists $found vias $layer]} {
                lappend words "$layer:[dict get $found vias $layer]"
            }
        }
        puts $report "$class $name [dict get $pin_count $name] [join $words]"
    }
}
close $report

# Returns the lengths of the wire by layer of class as text.
proc layer_text {class} {
    set words {}
    foreach layer $::metals {
        if {[dict exists $::totals $class wire $layer] && [dict get $::totals $class wire $layer] >= 0.5} {
            lappend words [format "%s %.0f" $layer [dict get $::totals $class wire $layer]]
        }
    }
    return [join $words ", "]
}

set figure [format "%d trunk nets from clk to %d root gates (um: %s); branch %d, leaf %d, ungated %d and fabric\
    %d nets; report %s" [dict get $totals trunk nets] [dict size $root_gates] [layer_text trunk] \
    [dict get $totals branch nets] [dict get $totals leaf nets] [dict get $totals ungated nets] \
    [dict get $totals fabric nets] $::env(CHECK_REPORT)]
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    puts "clock_layers FAIL: [llength $faults] trunk nets leave M5 to M7, first: [lindex $faults 0]; $figure"
    exit 1
}
puts "clock_layers PASS: trunk on M5 to M7 beyond pin access; $figure"
exit 0
