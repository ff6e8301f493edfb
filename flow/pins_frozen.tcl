# pins of the frozen release
# Every signal pin takes the layer and shape that it has in the frozen release's DEF, so that the
# grade drops into the same place on the chip. The pins are fixed, so the pin placer leaves them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stream [open $::env(LOVAT_FROZEN_PINS)]
set text [read $stream]
close $stream
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $::env(LOVAT_FROZEN_PINS)"
}

set placed 0
foreach entry [regexp -all -inline -- {- [^;]+;} $section] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x0 y0 x1 y1 status x y]} {
        error "pins: entry not read: [string range $entry 0 80]"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "pins: $name of the frozen release is no port of this netlist"
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus FIRM
    incr placed
}

set ports 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} {
        incr ports
    }
}
if {$placed != $ports} {
    error "pins: $placed pins placed from the frozen release, but the netlist has $ports signal ports"
}
puts "pins: $placed pins placed as in $::env(LOVAT_FROZEN_PINS)"
