set aspect_target 1.5
set aspect_tolerance 0.01
set utilization_target 52.0
# the floorplan check's band, in points of utilization
set utilization_tolerance 2.0

if {[catch {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # core
    set core [$block getCoreArea]
    set width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
    set height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
    if {$width <= 0 || $height <= 0} {
        error "the DEF has no core rows"
    }
    set aspect [expr {$height / $width}]

    # cell and macro area, fill, tap and decap excluded
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$cells == 0} {
        error "the DEF has no standard cells"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
} message]} {
    puts "utilization ERROR: $message"
    exit 2
}

set faults {}
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
    lappend faults [format "core aspect %.4f is not %.2f within %.0f%%" $aspect $aspect_target \
        [expr {100 * $aspect_tolerance}]]
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend faults [format "utilization %.2f%% is not %.0f%% within %.1f points" $utilization \
        $utilization_target $utilization_tolerance]
}
set figure [format "core %.3f x %.3f um, aspect %.4f, utilization %.2f%% (%d cells %.1f um2, %d macros %.1f um2)" \
    $width $height $aspect $utilization $cells $cell_area $macros $macro_area]
foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    puts "utilization FAIL: [lindex $faults 0]; $figure"
    exit 1
}
puts "utilization PASS: $figure"
exit 0
