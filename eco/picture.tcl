# The ECO's area of the routed layout of release 1.1: the cells, with those that the ECO added
# highlighted, and the wiring and supply nets hidden.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

set count 0
foreach pattern {u_eco_* u_regs.u_fabric.irq_status_q*3*_DFF_P_ u_regs.u_fabric.irq_enable_q*3*_DFFE_PP_} {
    incr count [select -type Inst -name $pattern -highlight 0]
}
if {$count != 28} {
    error "eco picture: $count cells highlighted, not the ECO's 28"
}
set view {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend view -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.02 -area {66 30 94 56} {*}$view -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)
