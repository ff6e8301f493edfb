include = ["signoff/lovat_rwl_1200.limits.toml", "signoff/lovat_rwl.common.toml"]
design = "$part/design.json"

# constraints of every mode: the core clock at 833 ps, the core scan ports' budget at 416.5 ps
[vars]
mode_sdc = "constraints/lovat_rwl_1_2_1.sdc"
part = "build/release_1_2_3/part_1200"

# release 1.2.3, 1.2 GHz grade: laid out again from release 1.2.3's copy of the sources
[files]
synth = "$part/synth/lovat_rwl.v"
def = "$part/final.def"
gds = "$part/final.gds"

[[allow]]
what = "unread_input"
names = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]"]
reason = "no writable register has a bit in positions 7 to 4: CTRL uses bit 0, the interrupt registers bits 3 to 0 and START_OFFSET bits 31 to 8"

# the project's own checks on their bad inputs, planted in place
[[fault]]
name = "scan_broken_chain"
build = "python3 tests/cases/scan_broken_chain.py --netlist build/release_1_2_3/part_1200/final.v --chains build/release_1_2_3/part_1200/scan_chains.txt --out build/release_1_2_3/part_1200/final.v"
command = "make release-1.2.3-1200-check-scan-shift"
says = "scan_shift FAIL: chain 3: scan_out differs"
needs = ["build/release_1_2_3/part_1200/final.v"]

[[fault]]
name = "scan_swapped_order"
build = "python3 tests/cases/scan_swapped_order.py --chains build/release_1_2_3/part_1200/scan_chains.txt --out build/release_1_2_3/part_1200/scan_chains.txt"
command = "make release-1.2.3-1200-check-scan-shift"
says = "scan_shift FAIL: chain 7:"
needs = ["build/release_1_2_3/part_1200/final.v"]

[[fault]]
name = "scan_core_flop_on_fabric_chain"
build = "python3 tests/cases/scan_core_flop_on_fabric_chain.py --netlist build/release_1_2_3/part_1200/final.v --chains build/release_1_2_3/part_1200/scan_chains.txt --out build/release_1_2_3/part_1200/final.v"
command = "make release-1.2.3-1200-check-scan-shift"
says = "scan_shift FAIL: chain 15: scan_out differs"
needs = ["build/release_1_2_3/part_1200/final.v"]

# The output slice comes from release 1.2.1's patches, so the tlast entries lose their reset in
# the copy itself.
[[fault]]
name = "reset_unknown_unreset_entry_last"
build = "sed -i -f tests/cases/reset_unknown_unreset_entry_last.sed build/release_1_2_3/src/rtl/lovat_output_slice.sv"
command = "make release-1.2.3-1200-check-reset-unknown"
says = "fault: pri_tlast unknown"
needs = ["build/release_1_2_3/src/rtl/lovat_output_slice.sv"]

[[fault]]
name = "utilization_square_core"
build = "cp --remove-destination tests/cases/utilization_square_core.def build/release_1_2_3/part_1200/final.def"
command = "make release-1.2.3-1200-check-utilization"
says = "utilization FAIL: core aspect 1.0000 is not 1.50"
needs = ["build/release_1_2_3/part_1200/final.def"]

# A damaged DEF is newer than any extraction, so it is timed on the placement estimate. The
# clean copy needs the run's own extraction, since the estimate puts the grade's insertion over
# 350 ps.
[[fault]]
name = "clock_tree_weak_buffers"
build = "sed -i -f tests/cases/clock_tree_weak_buffers.sed build/release_1_2_3/part_1200/final.def"
command = "make release-1.2.3-1200-check-clock-tree"
says = "clock_tree FAIL: skew"
needs = ["build/release_1_2_3/part_1200/final.def", "build/signoff/lovat_rwl_1200_1_2_3/parasitics/SS.spef"]

[[fault]]
name = "slvt_share_all_slvt"
build = "sed -i -f tests/cases/slvt_share_all_slvt.sed build/release_1_2_3/part_1200/final.v"
command = "make release-1.2.3-1200-check-slvt-share"
says = "slvt_share FAIL: SLVT"
needs = ["build/release_1_2_3/part_1200/final.v"]

[[fault]]
name = "power_ratio_open_root_gates"
build = "sed -i -f tests/cases/power_ratio_open_root_gates.sed build/release_1_2_3/part_1200/final.v"
command = "make release-1.2.3-1200-check-power-ratio"
says = "power_ratio FAIL"
needs = ["build/release_1_2_3/part_1200/final.def", "build/release_1_2_3/part_1200/final.v"]

[[fault]]
name = "clock_layers_trunk_on_m3"
build = "sed -i -f tests/cases/clock_layers_trunk_on_m3.sed build/release_1_2_3/part_1200/final.def"
command = "make release-1.2.3-1200-check-clock-layers"
says = "fault: trunk net clock_trunk_root_out has"
needs = ["build/release_1_2_3/part_1200/final.def"]

[[fault]]
name = "floorplan_wide_die"
build = "sed -i -f tests/cases/floorplan_wide_die.sed build/release_1_2_3/part_1200/placed.def"
command = "make release-1.2.3-1200-check-floorplan"
says = "FAULT floorplan_outline: die"
needs = ["build/release_1_2_3/part_1200/placed.def"]

# the LEF abstract holds release 1.1's outline and pins
[[fault]]
name = "lef_clk_pin_moved"
build = "sed -i -f tests/cases/lef_clk_pin_moved.sed build/release_1_2_3/part_1200/views/lovat_rwl.lef"
command = "make release-1.2.3-1200-lef-compare"
says = "lef compare FAIL: pin clk differs"
needs = ["build/release_1_2_3/part_1200/views/lovat_rwl.lef", "build/eco/views/lovat_rwl.lef"]

# Release 1.1's routed layout is the start, and the make step that holds each DEF to its committed
# md5 keeps the layout itself.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2.3's layout of the 1.2 GHz grade is a new implementation that must drop into release 1.1's place on the chip, so its ports, pin shapes, pin order and outline are held against release 1.1's routed DEF"
