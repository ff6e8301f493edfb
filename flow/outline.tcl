set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
# Flops are counted at the size of their scan twins, which replace them right after this step;
# the synchronizer flops that stay plain make the figure high by under 0.5%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [$master getWidth]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set width [[$db findMaster SDFHx${drive}_ASAP7_75t_$vt] getWidth]
    }
    set area [expr {double($width) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core at the target utilization and aspect ratio
# Widths step by 0.432 um (sites and M5 tracks) and heights by 2.16 um (rows and M4 tracks).
set placed_area [expr {$cell_area * $::env(LOVAT_CELL_GROWTH)}]
set core_area [expr {($placed_area + $macro_area) / ($::env(LOVAT_UTILIZATION) / 100.0)}]
set width [expr {sqrt($core_area / $::env(LOVAT_ASPECT_RATIO))}]
set width [expr {round($width / 0.432) * 0.432}]
set height [expr {round($width * $::env(LOVAT_ASPECT_RATIO) / 2.16) * 2.16}]
set margin $::env(LOVAT_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: cells %.1f um2 (%.1f placed), macros %.1f um2, core %.3f x %.3f um, utilization %.2f%% placed" \
    $cell_area $placed_area $macro_area $width $height [expr {100 * ($placed_area + $macro_area) / ($width * $height)}]]
