lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
set slvt_cap 0.25

# libraries, slow corner
set liberty {}
foreach vt {RVT LVT SLVT} {
    lappend liberty \
        $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$liberty $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram_256x64.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x128.lef $kit/lef/fakeram_256x64.lef
set_thread_count $thread_count

# cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN and layout swaps them for SDFH. Scan flops
# come only from layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# fine clock gates
# Register enables below each unit's root gate become ICG cells. Their test enables are tied
# low here and join test_mode in the scan swap after the floorplan. Sets of fewer than 16 bits
# keep their multiplexers, which leaves the clock tree under half as many gates to balance at no
# cost in cells.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top lovat_rwl {*}$sources
link_design
set_dont_touch [get_cells -hierarchical *u_cg_*]

# constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/lovat_rwl.v
write_hints $out_dir/hints

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# SLVT share
set total 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $total}]
puts [format "SLVT share %.1f%% (%d of %d cells)" [expr {100 * $share}] $slvt $total]
if {$share > $slvt_cap} {
    error "SLVT share above [expr {100 * $slvt_cap}]%"
}
