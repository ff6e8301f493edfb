# The layout tool sources this file inside a procedure, so the procedures below share their
# figures through the global namespace.
set ::region_block [ord::get_db_block]
set ::region_dbu [$::region_block getDbUnitsPerMicron]
set ::region_halo $::env(LOVAT_MACRO_HALO)

proc macro_box {name} {
    set inst [$::region_block findInst $name]
    if {$inst eq "NULL"} {
        error "no macro $name"
    }
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($::region_dbu)}] [expr {[$box yMin] / double($::region_dbu)}] \
        [expr {[$box xMax] / double($::region_dbu)}] [expr {[$box yMax] / double($::region_dbu)}]]
}

# channel between the pin edges of two macros side by side, inside their keep-outs
proc channel {west east} {
    lassign [macro_box $west] - west_bottom west_right west_top
    lassign [macro_box $east] east_left east_bottom - east_top
    return [list [expr {$west_right + $::region_halo}] [expr {max($west_bottom, $east_bottom)}] \
        [expr {$east_left - $::region_halo}] [expr {min($west_top, $east_top)}]]
}

# Each region holds the registers that capture or drive a macro's data pins, so that those
# buses stay in the channel that the pins face. The rest of each unit's logic is free.
proc register_region {name box patterns} {
    if {$name ni $::env(LOVAT_REGIONS)} {
        return
    }
    set region [odb::dbRegion_create $::region_block $name]
    $region setRegionType INCLUSIVE
    lassign $box left bottom right top
    odb::dbBox_create $region [expr {round($left * $::region_dbu)}] [expr {round($bottom * $::region_dbu)}] \
        [expr {round($right * $::region_dbu)}] [expr {round($top * $::region_dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::region_block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "region $name matches no register"
    }
    puts [format "region %s: %d registers in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# index ways 0 and 1 face the west channel, ways 2 and 3 the east one
set way_registers {u_index.way_offset\\[W\\]* u_index.way_other\\[W\\]* u_index.way_valid\\[W\\]* u_index.way_tag_equal\\[W\\]*}
register_region index_west [channel u_index.u_way_0.u_macro u_index.u_way_1.u_macro] \
    [concat [string map {W 0} $way_registers] [string map {W 1} $way_registers]]
register_region index_east [channel u_index.u_way_2.u_macro u_index.u_way_3.u_macro] \
    [concat [string map {W 2} $way_registers] [string map {W 3} $way_registers]]

# compaction return data, staged beats and re-append data between the staging pair
register_region staging [channel u_mover.u_staging_high.u_macro u_mover.u_staging_low.u_macro] \
    {u_mover.crt_data_q* u_mover.skid_data_q* u_mover.mvr_beat_data*}

# summary entries and the move queue between the stacked summary buffers and the queue
lassign [channel {u_summary.g_buffer\[0\].u_buffer.u_macro} u_mover.u_move_queue.u_macro] left bottom right
lassign [macro_box {u_summary.g_buffer\[1\].u_buffer.u_macro}] - - - top
register_region summary [list $left $bottom $right $top] \
    {u_summary.entry_write_data* u_summary.entry_write_address* u_summary.out_data* u_summary.read_address* \
     u_mover.mv_offset_q* u_mover.list_stamp_q* u_mover.write_pointer_q* u_mover.read_pointer_q*}
