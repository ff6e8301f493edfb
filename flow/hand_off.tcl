set step $::env(HAND_OFF_STEP)

# derates as the timer holds them
# Each entry is keyed by analysis, delay kind (cell or net), path kind (clock or data) and library
# cell, empty for the design. Only the forms that the grade writes are read, and any other form
# stops the session, so that no derate is passed over.
proc read_derates {file} {
    set derates {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {![string match set_timing_derate* $line]} {
            continue
        }
        set cell {}
        if {[regexp {^(.*) \[get_lib_cells \{?([^\s\}\]]+)\}?\]$} $line -> line object]} {
            set cell [lindex [split $object /] end]
        }
        set analyses {}
        set kinds {}
        set paths {}
        set value {}
        foreach word [lrange $line 1 end] {
            switch -- $word {
                -early - -late { lappend analyses [string range $word 1 end] }
                -cell_delay { lappend kinds cell }
                -net_delay { lappend kinds net }
                -clock - -data { lappend paths [string range $word 1 end] }
                default {
                    if {![string is double -strict $word] || $value ne ""} {
                        error "hand-off: derate line not understood: $line"
                    }
                    set value $word
                }
            }
        }
        if {[llength $analyses] != 1 || $value eq ""} {
            error "hand-off: derate line not understood: $line"
        }
        if {![llength $kinds]} {
            set kinds {cell net}
        }
        if {![llength $paths]} {
            set paths {clock data}
        }
        foreach kind $kinds {
            foreach path $paths {
                dict set derates [list {*}$analyses $kind $path $cell] $value
            }
        }
    }
    close $stream
    return $derates
}

proc held_derates {file} {
    write_sdc -no_timestamp -digits 6 $file
    return [read_derates $file]
}

proc derate {derates analysis path {cell {}}} {
    set key [list $analysis cell $path $cell]
    if {![dict exists $derates $key]} {
        set key [list $analysis cell $path {}]
    }
    if {![dict exists $derates $key]} {
        error "hand-off: no $analysis $path cell derate for [expr {$cell eq {} ? {the design} : $cell}]"
    }
    return [dict get $derates $key]
}

# library scales of one analysis
# Data cells are scaled by the derate of their data paths and clock-network cells by that of
# their clock paths; a library cell with derates of its own is scaled by them.
proc scales {derates analysis} {
    set cells {}
    dict for {key value} $derates {
        lassign $key entry_analysis kind path cell
        if {$cell ne {} && $kind eq "cell" && $entry_analysis eq $analysis} {
            if {[dict exists $cells $cell] && [dict get $cells $cell] != $value} {
                error "hand-off: $cell has different clock and data derates"
            }
            dict set cells $cell $value
        }
    }
    return [dict create data [derate $derates $analysis data] clock [derate $derates $analysis clock] cells $cells]
}

proc read_text {file} {
    set stream [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $stream
    }
    set text [read $stream]
    close $stream
    return $text
}

# Liberty copy with its cell delay tables scaled
# Only the values of cell_rise and cell_fall change, as a cell delay derate does in the timer.
# Transitions and checks stay. A suffix renames the library and every cell.
proc scale_liberty {source target factor cells suffix} {
    set lines {}
    set scale $factor
    set delay 0
    foreach line [split [read_text $source] \n] {
        if {[regexp {^(\s*)(library|cell)\s*\(\s*"?([^")]+)"?\s*\)(.*)$} $line -> indent group name rest]} {
            if {$group eq "cell"} {
                set scale [expr {[dict exists $cells $name] ? [dict get $cells $name] : $factor}]
            }
            if {$suffix ne {}} {
                set line "$indent$group ($name$suffix)$rest"
            }
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
            set delay 1
        } elseif {$delay && [regexp {^\s*\}} $line]} {
            set delay 0
        } elseif {$delay && [string first \" $line] >= 0 && ![regexp {^\s*index_} $line]} {
            regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $line "\[format %.6g \[expr {\\0 * $scale}\]\]" line
            set line [subst -novariables -nobackslashes $line]
        }
        lappend lines $line
    }
    set stream [open $target w]
    zlib push gzip $stream
    puts -nonewline $stream [join $lines \n]
    close $stream
}

# LEF copy of a cell library with every macro renamed, without its site
proc rename_lef {source target suffix} {
    set lines {}
    set macros {}
    set site 0
    foreach line [split [read_text $source] \n] {
        if {[regexp {^SITE (\S+)} $line -> name]} {
            set site $name
            continue
        }
        if {$site ne 0} {
            if {[regexp "^END $site\\s*$" $line]} {
                set site 0
            }
            continue
        }
        if {[regexp {^MACRO (\S+)} $line -> name]} {
            dict set macros $name 1
            set line "MACRO $name$suffix"
        } elseif {[regexp {^END (\S+)\s*$} $line -> name] && [dict exists $macros $name]} {
            set line "END $name$suffix"
        }
        lappend lines $line
    }
    set stream [open $target w]
    puts -nonewline $stream [join $lines \n]
    close $stream
}

proc read_design {liberty} {
    foreach file $liberty {
        read_liberty $file
    }
    read_db $::env(HAND_OFF_DATABASE)
}

# constraints of the condition as sign-off reads them, on the built tree
proc read_constraints {} {
    set ::env(SIGNOFF_MODE) $::env(HAND_OFF_MODE)
    set ::env(SIGNOFF_ROLE) $::env(HAND_OFF_ROLE)
    set ::clock_tree_built 1
    read_sdc $::env(HAND_OFF_SDC)
    set_propagated_clock [all_clocks]
}

set clock_suffix _clock

switch $step {
    derates {
        read_design $::env(HAND_OFF_LIBERTY)
        read_constraints
        set derates [held_derates $::env(HAND_OFF_OUT).sdc]
        set stream [open $::env(HAND_OFF_OUT) w]
        puts $stream [list set derates $derates]
        close $stream
    }
    liberty {
        source $::env(HAND_OFF_DERATES)
        set scale [scales $derates $::env(HAND_OFF_ANALYSIS)]
        set folder $::env(HAND_OFF_OUT)
        file mkdir $folder
        set data {}
        foreach source $::env(HAND_OFF_LIBERTY) {
            set target [file join $folder [file rootname [file tail [file rootname $source]]].lib.gz]
            scale_liberty $source $target [dict get $scale data] [dict get $scale cells] {}
            lappend data $target
        }

        # clock copy
        # Where clock-network cells take another derate than data cells, as the aged fast corner's
        # late analysis does, the model session maps them to a renamed copy of their libraries.
        set clock {}
        set lefs {}
        if {[dict get $scale clock] != [dict get $scale data]} {
            foreach source $::env(HAND_OFF_CELL_LIBERTY) {
                set target [file join $folder clock_[file rootname [file tail [file rootname $source]]].lib.gz]
                scale_liberty $source $target [dict get $scale clock] {} $clock_suffix
                lappend clock $target
            }
            foreach source $::env(HAND_OFF_CELL_LEFS) {
                set target [file join $folder clock_[file tail $source]]
                rename_lef $source $target $clock_suffix
                lappend lefs $target
            }
        }
        set stream [open [file join $folder liberty.tcl] w]
        puts $stream [list set scale $scale]
        puts $stream [list set data_liberty $data]
        puts $stream [list set clock_liberty $clock]
        puts $stream [list set clock_lefs $lefs]
        close $stream
    }
    model {
        source $::env(HAND_OFF_DERATES)
        source [file join $::env(HAND_OFF_LIBERTY) liberty.tcl]
        read_design $data_liberty
        foreach lef $clock_lefs {
            read_lef -library $lef
        }
        foreach file $clock_liberty {
            read_liberty $file
        }
        read_constraints
        read_spef $::env(HAND_OFF_SPEF)

        # The scaled libraries must meet the derates that they were made for.
        set held [held_derates [file join $::env(HAND_OFF_LIBERTY) held.sdc]]
        if {[lsort [dict keys $held]] ne [lsort [dict keys $derates]]} {
            error "hand-off: the constraints hold other derates than $::env(HAND_OFF_DERATES)"
        }
        dict for {key value} $held {
            if {$value != [dict get $derates $key]} {
                error "hand-off: the constraints hold derate $value for $key, not [dict get $derates $key]"
            }
        }

        # clock-network cells onto the clock copy, in this session only
        if {[llength $clock_liberty]} {
            set database [ord::get_db]
            set mapped 0
            foreach instance [get_cells *] {
                set clocked 0
                foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
                    if {[llength [get_property $pin clocks]]} {
                        set clocked 1
                    }
                }
                if {!$clocked} {
                    continue
                }
                set record [sta::sta_to_db_inst $instance]
                set name [[$record getMaster] getName]
                set master [$database findMaster $name$clock_suffix]
                if {$master eq "NULL"} {
                    error "hand-off: no clock copy of $name, which drives a clock"
                }
                $record swapMaster $master
                incr mapped
            }
            puts "hand-off: $mapped clock-network cells on the clock copy"
        }

        # derates left to the timer
        # Each cell delay derate is divided by the scale that its library copy already carries, so
        # that every path delay holds the derate of its condition exactly once. Net derates stay.
        set data_scale [dict get $scale data]
        set clock_scale [expr {[llength $clock_liberty] ? [dict get $scale clock] : $data_scale}]
        foreach side {early late} {
            foreach path {clock data} {
                set_timing_derate -$side -$path -cell_delay [expr {[derate $derates $side $path] / $data_scale}]
            }
            if {[llength $clock_liberty]} {
                set_timing_derate -$side -cell_delay [expr {[derate $derates $side clock] / $clock_scale}] \
                    [get_lib_cells */*$clock_suffix]
            }
            dict for {cell factor} [dict get $scale cells] {
                set_timing_derate -$side -cell_delay [expr {[derate $derates $side data $cell] / $factor}] \
                    [get_lib_cells */$cell]
            }
        }

        write_timing_model -library_name $::env(HAND_OFF_LIBRARY) $::env(HAND_OFF_OUT)
    }
    default {
        error "hand-off: no step named $step"
    }
}
