include = ["signoff/lovat_rwl.limits.toml", "signoff/lovat_rwl.common.toml"]
design = "design.json"

# constraints of every mode
[vars]
mode_sdc = "constraints/lovat_rwl.sdc"

[files]
synth = "build/flow/synth/lovat_rwl.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[allow]]
what = "unread_input"
names = ["hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]"]
reason = "no writable register has a bit in positions 7 to 3: CTRL uses bit 0, the interrupt registers bits 2 to 0 and START_OFFSET bits 31 to 8"

# the project's own checks on their bad inputs, planted in place
[[fault]]
name = "scan_broken_chain"
build = "python3 tests/cases/scan_broken_chain.py --netlist build/flow/final.v --chains build/flow/scan_chains.txt --out build/flow/final.v"
command = "make check-scan-shift"
says = "scan_shift FAIL: chain 3: scan_out differs"
needs = ["build/flow/final.v"]

[[fault]]
name = "scan_swapped_order"
build = "python3 tests/cases/scan_swapped_order.py --chains build/flow/scan_chains.txt --out build/flow/scan_chains.txt"
command = "make check-scan-shift"
says = "scan_shift FAIL: chain 7:"
needs = ["build/flow/final.v"]

[[fault]]
name = "scan_core_flop_on_fabric_chain"
build = "python3 tests/cases/scan_core_flop_on_fabric_chain.py --netlist build/flow/final.v --chains build/flow/scan_chains.txt --out build/flow/final.v"
command = "make check-scan-shift"
says = "scan_shift FAIL: chain 15: scan_out differs"
needs = ["build/flow/final.v"]

[[fault]]
name = "reset_unknown_unreset_tlast"
patch = "tests/cases/reset_unknown_unreset_tlast.patch"
command = "make check-reset-unknown"
says = "fault: pri_tlast unknown"

[[fault]]
name = "utilization_square_core"
build = "cp --remove-destination tests/cases/utilization_square_core.def build/flow/final.def"
command = "make check-utilization"
says = "utilization FAIL: core aspect 1.0000 is not 1.50"
needs = ["build/flow/final.def"]

# A damaged DEF is newer than any extraction, so it is timed on the placement estimate.
[[fault]]
name = "clock_tree_weak_buffers"
build = "sed -i -f tests/cases/clock_tree_weak_buffers.sed build/flow/final.def"
command = "make check-clock-tree"
says = "clock_tree FAIL: skew"
needs = ["build/flow/final.def"]

[[fault]]
name = "slvt_share_all_slvt"
build = "sed -i -f tests/cases/slvt_share_all_slvt.sed build/flow/final.v"
command = "make check-slvt-share"
says = "slvt_share FAIL: SLVT"
needs = ["build/flow/final.v"]

[[fault]]
name = "power_ratio_open_root_gates"
build = "sed -i -f tests/cases/power_ratio_open_root_gates.sed build/flow/final.v"
command = "make check-power-ratio"
says = "power_ratio FAIL"
needs = ["build/flow/final.def", "build/flow/final.v"]

[[fault]]
name = "clock_layers_trunk_on_m3"
build = "sed -i -f tests/cases/clock_layers_trunk_on_m3.sed build/flow/final.def"
command = "make check-clock-layers"
says = "fault: trunk net clock_trunk_root_out has"
needs = ["build/flow/final.def"]

[[fault]]
name = "floorplan_wide_die"
build = "sed -i -f tests/cases/floorplan_wide_die.sed build/flow/placed.def"
command = "make check-floorplan"
says = "FAULT floorplan_outline: die"
needs = ["build/flow/placed.def"]
