foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins without the grid
set view {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend view -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.2 {*}$view -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
