set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer registers
# Every register of an instance that holds a register named first_stage belongs to a
# lovat_sync or lovat_reset_sync; these stay plain flops.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.first_stage(\\?\[\d+\\?\])?\$} [$inst getName] -> parent]} {
        dict set synchronizers $parent 1
    }
}

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# swap
# SDFH is DFFHQN with a scan multiplexer, so each flop keeps its name, data, clock and output;
# SE joins scan_en and SI stays open until the chains are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[regexp {^(.*)\.[^.]+$} $name -> parent] && [dict exists $synchronizers $parent]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"

# clock gate test enables
# Synthesis ties the test enable of each inferred gate low. In test mode every gate must pass the
# clock, as the root gates do, so that shift reaches every flop.
set test_mode [[$block findBTerm test_mode] getNet]
set ties {}
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $test_mode} continue
    if {$net ne "NULL"} {
        dict set ties [$net getName] $net
    }
    $enable connect $test_mode
    incr opened
}

# tie cells left driving nothing
foreach net [dict values $ties] {
    set loads [llength [$net getBTerms]]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads} continue
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "scan: $opened clock gate test enables joined to test_mode"
