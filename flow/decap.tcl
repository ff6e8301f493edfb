set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(LOVAT_MACRO_HALO) * $dbu)}]
set core [$block getCoreArea]

# decap masters, widest first
set masters {}
foreach name $::env(LOVAT_DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap: no master $name"
    }
    lappend masters $master
}
set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

# The central band lies between the south and north macros, and the clock root area between the
# south-west and south-east macros, each inside the macros' keep-outs.
set south_top [$core yMin]
set north_bottom [$core yMax]
set west_right [$core xMin]
set east_left [$core xMax]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
        continue
    }
    set south_top [expr {max($south_top, [$box yMax] + $halo)}]
    if {[$box xMax] < $middle} {
        set west_right [expr {max($west_right, [$box xMax] + $halo)}]
    } else {
        set east_left [expr {min($east_left, [$box xMin] - $halo)}]
    }
}
set areas [list \
    [list [$core xMin] $south_top [$core xMax] $north_bottom] \
    [list $west_right [$core yMin] $east_left $south_top]]

# occupied spans of each row
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Each gap in the rows of these areas gets decap cells, widest first, with a margin of free sites
# left at both ends. The margins keep room for the repair buffers of the ECO and for pin access
# beside the decaps' first-metal shapes.
set margin_sites $::env(LOVAT_DECAP_MARGIN_SITES)
set count 0
set area 0.0
set cells {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set margin [expr {$margin_sites * $site_width}]
    foreach region $areas {
        lassign $region left bottom right top
        if {$y < $bottom || [$box yMax] > $top} {
            continue
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        set x [expr {max($left, [$box xMin])}]
        set row_right [expr {min($right, [$box xMax])}]
        lappend spans [list $row_right $row_right]
        foreach span $spans {
            lassign $span span_left span_right
            set gap_left [expr {$x + $margin}]
            set gap_right [expr {min($span_left, $row_right) - $margin}]
            set x [expr {max($x, $span_right)}]
            # snap to the site grid of the row
            set offset [expr {($gap_left - [$box xMin]) % $site_width}]
            if {$offset} {
                set gap_left [expr {$gap_left + $site_width - $offset}]
            }
            foreach master $masters {
                while {$gap_left + [$master getWidth] <= $gap_right} {
                    set inst [odb::dbInst_create $block $master "DECAP_[incr count]"]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $gap_left $y
                    $inst setPlacementStatus FIRM
                    set gap_left [expr {$gap_left + [$master getWidth]}]
                    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                    dict incr cells [$master getName]
                }
            }
            if {$x >= $row_right} {
                break
            }
        }
    }
}
global_connect
puts [format "decap: %d cells, %.1f um2 (%s)" $count $area [join [lmap {name number} $cells {string cat "$number $name"}] ", "]]
