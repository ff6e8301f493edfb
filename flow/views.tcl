set view $::env(VIEW)
foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
}
read_db $::env(VIEW_DATABASE)

# constraints and parasitics
# Liberty and constraint views are timed on the extracted layout with the built tree, in the
# mode and corner role that the view is for.
if {$view in {lib sdc}} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    set ::env(SIGNOFF_ROLE) $::env(VIEW_ROLE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
}

switch $view {
    lib {
        write_timing_model -library_name lovat_rwl_$::env(VIEW_CORNER) $::env(VIEW_OUT)
    }
    sdc {
        write_sdc $::env(VIEW_OUT)
    }
    lef {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
    }
    spef {
        extract_parasitics -ext_model_file $::env(VIEW_RULES)
        write_spef $::env(VIEW_OUT)
    }
    netlist {
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $::env(VIEW_OUT)
    }
    default {
        error "views: no view named $view"
    }
}
