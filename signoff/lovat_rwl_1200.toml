include = ["signoff/lovat_rwl_1200.limits.toml", "signoff/lovat_rwl.common.toml"]
design = "build/grade_1200/design.json"

# constraints of every mode: the core clock at 833 ps
[vars]
mode_sdc = "constraints/lovat_rwl_1200.sdc"

# the 1.2 GHz grade of release 1.1, synthesized and laid out anew from the patched copy of the
# sources
[files]
synth = "build/grade_1200/synth/lovat_rwl.v"
def = "build/grade_1200/final.def"
gds = "build/grade_1200/final.gds"

[[allow]]
what = "unread_input"
names = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]"]
reason = "no writable register has a bit in positions 7 to 4: CTRL uses bit 0, the interrupt registers bits 3 to 0 and START_OFFSET bits 31 to 8"

# the project's own checks on their bad inputs, planted in place
[[fault]]
name = "scan_broken_chain"
build = "python3 tests/cases/scan_broken_chain.py --netlist build/grade_1200/final.v --chains build/grade_1200/scan_chains.txt --out build/grade_1200/final.v"
command = "make grade-check-scan-shift"
says = "scan_shift FAIL: chain 3: scan_out differs"
needs = ["build/grade_1200/final.v"]

[[fault]]
name = "scan_swapped_order"
build = "python3 tests/cases/scan_swapped_order.py --chains build/grade_1200/scan_chains.txt --out build/grade_1200/scan_chains.txt"
command = "make grade-check-scan-shift"
says = "scan_shift FAIL: chain 7:"
needs = ["build/grade_1200/final.v"]

[[fault]]
name = "scan_core_flop_on_fabric_chain"
build = "python3 tests/cases/scan_core_flop_on_fabric_chain.py --netlist build/grade_1200/final.v --chains build/grade_1200/scan_chains.txt --out build/grade_1200/final.v"
command = "make grade-check-scan-shift"
says = "scan_shift FAIL: chain 15: scan_out differs"
needs = ["build/grade_1200/final.v"]

[[fault]]
name = "reset_unknown_unreset_tlast"
patch = "tests/cases/reset_unknown_unreset_tlast.patch"
command = "make grade-check-reset-unknown"
says = "fault: pri_tlast unknown"

[[fault]]
name = "utilization_square_core"
build = "cp --remove-destination tests/cases/utilization_square_core.def build/grade_1200/final.def"
command = "make grade-check-utilization"
says = "utilization FAIL: core aspect 1.0000 is not 1.50"
needs = ["build/grade_1200/final.def"]

# A damaged DEF is newer than any extraction, so it is timed on the placement estimate.
[[fault]]
name = "clock_tree_weak_buffers"
build = "sed -i -f tests/cases/clock_tree_weak_buffers.sed build/grade_1200/final.def"
command = "make grade-check-clock-tree"
says = "clock_tree FAIL: skew"
needs = ["build/grade_1200/final.def"]

[[fault]]
name = "slvt_share_all_slvt"
build = "sed -i -f tests/cases/slvt_share_all_slvt.sed build/grade_1200/final.v"
command = "make grade-check-slvt-share"
says = "slvt_share FAIL: SLVT"
needs = ["build/grade_1200/final.v"]

[[fault]]
name = "power_ratio_open_root_gates"
build = "sed -i -f tests/cases/power_ratio_open_root_gates.sed build/grade_1200/final.v"
command = "make grade-check-power-ratio"
says = "power_ratio FAIL"
needs = ["build/grade_1200/final.def", "build/grade_1200/final.v"]

[[fault]]
name = "clock_layers_trunk_on_m3"
build = "sed -i -f tests/cases/clock_layers_trunk_on_m3.sed build/grade_1200/final.def"
command = "make grade-check-clock-layers"
says = "fault: trunk net clock_trunk_root_out has"
needs = ["build/grade_1200/final.def"]

[[fault]]
name = "floorplan_wide_die"
build = "sed -i -f tests/cases/floorplan_wide_die.sed build/grade_1200/placed.def"
command = "make grade-check-floorplan"
says = "FAULT floorplan_outline: die"
needs = ["build/grade_1200/placed.def"]

# the LEF abstract holds release 1.1's outline and pins
[[fault]]
name = "lef_clk_pin_moved"
build = "sed -i -f tests/cases/lef_clk_pin_moved.sed build/grade_1200/views/lovat_rwl.lef"
command = "make grade-lef-compare"
says = "lef compare FAIL: pin clk differs"
needs = ["build/grade_1200/views/lovat_rwl.lef", "build/eco/views/lovat_rwl.lef"]

# release 1.1's routed layout as make rebuilds it: the grade keeps its outline and pins
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a new implementation that must drop into release 1.1's place on the chip, so only its ports, pin shapes, pin order and outline are held"
