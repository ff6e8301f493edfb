set grade_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set grade_mode $::env(SIGNOFF_MODE)
}
set grade_role all
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
}

# on-chip variation
set ocv_early 0.95
set ocv_late 1.05
set_timing_derate -early -cell_delay $ocv_early
set_timing_derate -late -cell_delay $ocv_late
set_timing_derate -early -net_delay $ocv_early
set_timing_derate -late -net_delay $ocv_late

# aging
# The aged late derate is the OCV derate times 7% aging. A layout session loads both corners
# (role all) and takes it on every cell, which covers the slow corner and the fast corner's hold.
set aged_late [expr {$ocv_late * 1.07}]
set data_late $ocv_late
if {$grade_mode in {flow func shift}} {
    if {$grade_role in {all slow}} {
        set data_late $aged_late
        set_timing_derate -late -cell_delay $aged_late
    } elseif {$grade_role eq "fast"} {
        set_timing_derate -late -clock -cell_delay $aged_late
    }
}

# typical-only macros
# The SRAM views exist at the typical corner alone, so their delays get a further 10% on top of
# the derate that the other data cells take at this corner.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay [expr {$ocv_early * 0.90}] $macros
set_timing_derate -late -cell_delay [expr {$data_late * 1.10}] $macros

# transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 50 [all_clocks]
