set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Returns the input pins on net.
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Returns the position in microns of the centre of the instance of pin iterm.
proc position {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Returns the mean position in microns of the instances of the given pins.
proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [position $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Moves instance inst to x y in microns, to be legalized later.
proc move {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Places a new clock buffer of master at x y in microns, driven by net input, and returns its
# output net, named after the buffer with _out so that no net shares an instance's name.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    move $inst $x $y
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Splits pins into groups whose span, the width plus the height of their box in microns, is at
# most limit, cutting a wider group at the largest gap along its longer side.
proc split_by_span {iterms limit} {
    set open [list $iterms]
    set groups {}
    while {[llength $open]} {
        set group [lindex $open 0]
        set open [lrange $open 1 end]
        set points [lmap iterm $group { list $iterm {*}[position $iterm] }]
        set by_x [lsort -real -index 1 $points]
        set by_y [lsort -real -index 2 $points]
        set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
        set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
        if {$width + $height <= $limit || [llength $group] < 2} {
            lappend groups $group
            continue
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [expr {$axis == 1 ? $by_x : $by_y}]
        set cut 1
        set widest -1.0
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        lappend open [lmap point [lrange $sorted 0 [expr {$cut - 1}]] { lindex $point 0 }]
        lappend open [lmap point [lrange $sorted $cut end] { lindex $point 0 }]
    }
    return $groups
}

# clock sinks
# The core clock port drives the six root-level gates and the core half of the register file,
# whose flops and inferred gates hang on the port net directly.
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
set free_sinks {}
foreach iterm [loads $clock_net] {
    set inst [$iterm getInst]
    if {[string match u_cg_*.u_gate [$inst getName]]} {
        lappend root_gates $inst
    } else {
        lappend free_sinks $iterm
    }
}
if {[llength $root_gates] != 6} {
    error "clock: found [llength $root_gates] root-level clock gates, expected 6"
}

# root gates
# Each root gate moves to the mean position of the loads on its gated clock, so that its leaf
# tree spreads evenly around it.
foreach gate $root_gates {
    $gate swapMaster [[ord::get_db] findMaster $::env(LOVAT_ROOT_GATE)]
    lassign [centre [loads [[$gate findITerm GCLK] getNet]]] x y
    move $gate $x $y
    puts [format "clock: root gate %s at %.1f %.1f" [$gate getName] $x $y]
}

# fine gates
# Each inferred gate drives its registers without a tree, as one sink of its root gate's tree,
# and moves to their mean position. Where its registers lie apart, each close group of them
# gets a buffer amid it, and a stronger gate drives the buffers.
set fine_gates 0
set split_gates 0
set group_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $root_gates $inst] >= 0} continue
    $inst swapMaster [[ord::get_db] findMaster $::env(LOVAT_FINE_GATE)]
    set gated [[$inst findITerm GCLK] getNet]
    set groups [split_by_span [loads $gated] $::env(LOVAT_FINE_GATE_SPAN)]
    if {[llength $groups] > 1} {
        set buffers {}
        foreach group $groups {
            foreach iterm $group {
                $iterm disconnect
            }
            set name clock_group_$group_buffers
            set output [clock_buffer $name $::env(LOVAT_GROUP_BUFFER) {*}[centre $group] $gated]
            foreach iterm $group {
                $iterm connect $output
            }
            lappend buffers [[$block findInst $name] findITerm A]
            incr group_buffers
        }
        $inst swapMaster [[ord::get_db] findMaster $::env(LOVAT_SPLIT_GATE)]
        move $inst {*}[centre $buffers]
        incr split_gates
    } else {
        move $inst {*}[centre [loads $gated]]
    }
    incr fine_gates
}
puts "clock: $fine_gates fine gates, $split_gates of them with $group_buffers group buffers"

# trunk
# From the port at the south edge the trunk runs north on M7 to a hub at the mean position of the
# root gates. At the hub one buffer for each root gate drives the wire out to it on M5 to M7, and
# one more drives the register file's core half through a buffer amid its flops, so that these
# sit as deep below the hub as the gated flops.
set port_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
lassign [centre [lmap gate $root_gates { $gate findITerm CLK }]] hub_x hub_y
foreach iterm [loads $clock_net] {
    $iterm disconnect
}
set trunk_buffers {}
set spine [clock_buffer clock_trunk_root $::env(LOVAT_TRUNK_BUFFER) $root_x $root_y $clock_net]
set hub [clock_buffer clock_trunk_hub $::env(LOVAT_TRUNK_BUFFER) $hub_x $hub_y $spine]
lappend trunk_buffers clock_trunk_root clock_trunk_hub
foreach gate $root_gates {
    regexp {^u_cg_(\w+)\.u_gate$} [$gate getName] -> unit
    set branch [clock_buffer clock_trunk_$unit $::env(LOVAT_TRUNK_BUFFER) $hub_x $hub_y $hub]
    [$gate findITerm CLK] connect $branch
    lappend trunk_buffers clock_trunk_$unit
}
set branch [clock_buffer clock_trunk_free $::env(LOVAT_TRUNK_BUFFER) $hub_x $hub_y $hub]
lappend trunk_buffers clock_trunk_free
set free [clock_buffer clock_free $::env(LOVAT_TRUNK_BUFFER) {*}[centre $free_sinks] $branch]
foreach iterm $free_sinks {
    $iterm connect $free
}
puts [format "clock: trunk from %.1f %.1f to hub %.1f %.1f" $root_x $root_y $hub_x $hub_y]

# legal places
# The trunk buffers and gates are legalized now and the trunk is fixed, so that the tree builder
# and later placement keep it where the trunk expects it.
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}
foreach name $trunk_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}
[$block findInst clock_free] setPlacementStatus FIRM

# trunk layers
source $::env(LOVAT_LAYOUT_HOOKS)
route_nets_on_layers M5-M7 [lmap name $trunk_buffers { string cat $name _out }]

# leaf trees
# The tree builder makes a tree on the gated clock of each root gate, on the register file's
# core half and on the fabric clock, and balances the fine gates' own delay against the
# registers beside them. Clock wires are estimated on M5, where the tree's upper levels route.
set leaf_nets [list clock_free_out [[[$block findBTerm hclk] getNet] getName]]
foreach gate $root_gates {
    lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -buf_list $::env(LOVAT_TREE_BUFFERS) \
    -max_skew $::env(LOVAT_TREE_SKEW)]
