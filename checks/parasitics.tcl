# Reads the SPEF named by CHECK_SPEF, else estimates the wires from placement as the flow does, and
# sets parasitics to a description of the source.
if {$::env(CHECK_SPEF) ne ""} {
    if {[file mtime $::env(CHECK_SPEF)] < [file mtime $::env(CHECK_DEF)]} {
        error "the SPEF $::env(CHECK_SPEF) is older than the DEF, so it was extracted from another layout"
    }

    # A SPEF names the inner nodes of a net NET:N, which reads as pin N of an instance where an
    # instance has the net's name, and those nets would lose their parasitics.
    set block [ord::get_db_block]
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] nets share their names with instances, such as [lindex $clashes 0], so the SPEF's inner nodes of those nets read as instance pins"
    }

    read_spef $::env(CHECK_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "no parasitic annotation report after reading $::env(CHECK_SPEF)"
    }
    if {$partial} {
        error "$partial nets are only partly described by $::env(CHECK_SPEF)"
    }
    set parasitics "$::env(CHECK_SPEF_SOURCE) $::env(CHECK_SPEF)"
} else {
    # the kit's wire figures, with clock wires on M5 like the flow's clock script
    source $::env(CHECK_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate with the kit's wire figures"
}
