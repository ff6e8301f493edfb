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
