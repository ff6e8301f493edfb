set block [ord::get_db_block]

# Returns the trunk buffer at the hub that feeds instance inst, going up its clock path through
# buffers and gates, or nothing for an instance outside the trunk.
proc trunk_branch {inst} {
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
            return {}
        }
        set name [$driver getName]
        if {[string match clock_trunk_* $name] && $name ni {clock_trunk_root clock_trunk_hub}} {
            return $driver
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
}

# Returns the mean late arrival of the clock at pins, in the slow corner.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# branch balance
# The tree builder balances each root gate's tree on its own. Buffers at the hub, ahead of the
# trunk buffers of the early branches, bring the mean arrival at each branch's registers to
# within half a buffer's delay of the latest branch. The first step is taken as
# the buffer's estimated delay, the later ones as measured.
estimate_parasitics -placement
set branches {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set driver [trunk_branch $inst]
    if {$driver ne {}} {
        dict lappend branches $driver $pin
    }
}
set latest 0.0
dict for {driver pins} $branches {
    set latest [expr {max($latest, [mean_arrival $pins])}]
}
set balance_master [[ord::get_db] findMaster $::env(LOVAT_BALANCE_BUFFER)]
set added 0
set balance_nets {}
dict for {driver pins} $branches {
    set input [$driver findITerm A]
    set before [mean_arrival $pins]
    set arrival $before
    set step $::env(LOVAT_BALANCE_STEP)
    while {$latest - $arrival > $step / 2} {
        set buffer [odb::dbInst_create $block $balance_master clock_balance_$added]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_balance_${added}_out]
        $net setSigType CLOCK
        lappend balance_nets [$net getName]
        [$buffer findITerm A] connect [$input getNet]
        $input connect $net
        [$buffer findITerm Y] connect $net
        incr added
        estimate_parasitics -placement
        set next [mean_arrival $pins]
        set step [expr {$next - $arrival}]
        set arrival $next
        if {$step <= 0} {
            error "clock: a balance buffer ahead of [$driver getName] added no delay"
        }
    }
    puts [format "clock: branch %s, %d sinks, mean arrival %.1f ps, %.1f after balance" \
        [$driver getName] [llength $pins] $before $arrival]
}
puts "clock: $added balance buffers, latest branch mean arrival [format %.1f $latest] ps"
detailed_placement

# balance nets belong to the trunk, so they route on its layers
if {[llength $balance_nets] > 0} {
    source $::env(LOVAT_LAYOUT_HOOKS)
    route_nets_on_layers M5-M7 $balance_nets
}

# port budgets against the built tree
# The constraint file measures the mean clock arrival once the tree stands, so it is read again
# before timing is repaired.
set ::clock_tree_built 1
source $::env(LOVAT_SDC)

# timing repair and legal places
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
