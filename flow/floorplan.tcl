set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by unit
set index_ways {}
set staging {}
set move_queue {}
set summary_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- "$master $name" {
        "fakeram_256x128 u_index*" { lappend index_ways $name }
        "fakeram_256x128 u_mover*" { lappend staging $name }
        "fakeram_256x64 u_mover*" { lappend move_queue $name }
        "fakeram_256x64 u_summary*" { lappend summary_buffers $name }
        "fakeram_*" { error "macro $name of $master belongs to no band of the floorplan" }
    }
}
set index_ways [lsort $index_ways]
set staging [lsort $staging]
set summary_buffers [lsort $summary_buffers]
if {[llength $index_ways] != 4 || [llength $staging] != 2 || [llength $move_queue] != 1 \
        || [llength $summary_buffers] != 2} {
    error "expected 4 index ways, 2 staging, 1 move queue and 2 summary macros"
}

set wide_width 16.72
set wide_height 84.0
set narrow_height 42.0
set staging_channel 24.0
set summary_channel 20.0

# north band
# Ways 0 and 1 face each other across the west channel, ways 2 and 3 across the east one. The
# outer ways sit flush with the core corners, and ways 1 and 2 stand back to back.
set north [expr {$core_top - $wide_height}]
set channel [expr {($core_right - $core_left - 4 * $wide_width) / 2}]
place_macro -macro_name [lindex $index_ways 0] -location [list $core_left $north] -orientation MY
place_macro -macro_name [lindex $index_ways 1] -location [list [expr {$core_left + $wide_width + $channel}] $north] -orientation R0
place_macro -macro_name [lindex $index_ways 2] -location [list [expr {$core_left + 2 * $wide_width + $channel}] $north] -orientation MY
place_macro -macro_name [lindex $index_ways 3] -location [list [expr {$core_right - $wide_width}] $north] -orientation R0

# south-west band
# The summary buffers stand in a column at the west edge and face the move queue across the
# summary channel. Two M4 pitches part them: abutted, the lowest pin of the upper buffer lies
# 0.048 um from the lower buffer's M4 obstruction, where the wide-metal spacing is 0.072 um, and
# a gap of one pitch leaves the two obstructions that close.
set stack_gap 0.096
# For a comparison run, the south macros can be mirrored about the x axis, which puts their read
# data pins at the upper end of the pin edge. They then stand 0.024 um higher, which keeps their
# pins on the M4 tracks.
set south_plain R0
set south_mirror MY
set south_bottom $core_bottom
if {[info exists ::env(LOVAT_SOUTH_FLIPPED)] && $::env(LOVAT_SOUTH_FLIPPED)} {
    set south_plain MX
    set south_mirror R180
    set south_bottom [expr {$core_bottom + 0.024}]
}
place_macro -macro_name [lindex $summary_buffers 0] -location [list $core_left $south_bottom] -orientation $south_mirror
place_macro -macro_name [lindex $summary_buffers 1] -location [list $core_left [expr {$south_bottom + $narrow_height + $stack_gap}]] -orientation $south_mirror
place_macro -macro_name [lindex $move_queue 0] -location [list [expr {$core_left + $wide_width + $summary_channel}] $south_bottom] -orientation $south_plain

# south-east band
# The staging pair faces each other across the staging channel, which opens to the north where
# the return bus comes in.
place_macro -macro_name [lindex $staging 1] -location [list [expr {$core_right - $wide_width}] $south_bottom] -orientation $south_plain
place_macro -macro_name [lindex $staging 0] -location [list [expr {$core_right - 2 * $wide_width - $staging_channel}] $south_bottom] -orientation $south_mirror

# keep-outs
# A hard placement blockage of the halo's width rings each macro, so that its pins keep room
# for access and no cell sits against its edges.
set halo $::env(LOVAT_MACRO_HALO)
foreach name [concat $index_ways $staging $move_queue $summary_buffers] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set left [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}]
    set bottom [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}]
    set right [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}]
    set top [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]
    create_blockage -region [list $left $bottom $right $top] -inst $name
    puts [format "macro %s %s at %.3f %.3f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# placement regions of the macros' data registers, for comparison runs
if {[info exists ::env(LOVAT_REGIONS)] && $::env(LOVAT_REGIONS) ne ""} {
    source [file join [file dirname [info script]] regions.tcl]
}
