# Unread input ports, unused full-adder outputs and unused SRAM read bits drive no load and have
# no parasitics; any other driver must be annotated in full.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation report after reading $spef"
}
if {$partial} {
    error "$partial nets are only partly described by $spef"
}
set loaded {}
foreach name [split $annotation \n] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [$pin net]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads have no parasitics in $spef, such as [lindex $loaded 0]"
}
puts "session parasitics $spef: $unannotated unannotated drivers, none with a load"
