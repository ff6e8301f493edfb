set block [ord::get_db_block]

# clock domain of each scan flop
# Before the clock tree a flop's clock net comes from a clock port, directly or through one of
# the root-level clock gates.
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [clock_source [[[$iterm getInst] findITerm CLK] getNet]]
        }
    }
    error "clock net [$net getName] comes from neither a clock port nor a clock gate"
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] $x $y]
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        clk { lappend core_flops $entry }
        hclk { lappend fabric_flops $entry }
        default { error "scan flop [$inst getName] is on neither clk nor hclk" }
    }
}

# Orders flops into a U through their strip: up the west half, down the east half, so that the
# chain begins and ends at the south edge where the scan pins are.
proc chain_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# chains
# The core flops are cut into fifteen strips of equal count from west to east, one chain each;
# the fabric-clock flops make the sixteenth.
set core_chains [expr {$::env(LOVAT_SCAN_CHAINS) - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {(($chain + 1) * [llength $by_x]) / $core_chains}]
    lappend chains [chain_order [lrange $by_x $start [expr {$end - 1}]]]
    set start $end
}
lappend chains [chain_order $fabric_flops]

# stitching
# SI of each flop takes the QN net of the one before, so every stage inverts. The scan outputs
# leave the tie cells that held them low; cells left driving nothing are removed.
set orphans {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name [lindex $chains $chain] {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain $name"
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie [$output getNet]
    lappend orphans $tie
    $output connect $previous

    # Synthesis may have shared the port's tie net with other constant loads, and a net that
    # keeps the port's name reads as a second driver of the port.
    if {[$tie getName] eq [$output getName]} {
        $tie rename "scan_out_tie_$chain"
    }
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
close $report

while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength $drivers] != 1 || ![regexp {^(TIE|BUF)} [[[lindex $drivers 0] getMaster] getName]]} continue
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend orphans [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
