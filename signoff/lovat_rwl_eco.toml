include = ["signoff/lovat_rwl.limits.toml", "signoff/lovat_rwl.common.toml"]
design = "build/eco/src/design.json"

# constraints of every mode
[vars]
mode_sdc = "constraints/lovat_rwl.sdc"

# release 1.1, made as an ECO on release 1.0's routed database, and the patched copy of the
# sources with its own synthesis
[files]
synth = "build/eco/synth/lovat_rwl.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[allow]]
what = "unread_input"
names = ["hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]"]
reason = "no writable register has a bit in positions 7 to 4: CTRL uses bit 0, the interrupt registers bits 3 to 0 and START_OFFSET bits 31 to 8"

# the project's own checks on their bad inputs, planted in place
[[fault]]
name = "scan_broken_chain"
build = "python3 tests/cases/scan_broken_chain.py --netlist build/eco/final.v --chains build/eco/scan_chains.txt --out build/eco/final.v"
command = "make eco-check-scan-shift"
says = "scan_shift FAIL: chain 3: scan_out differs"
needs = ["build/eco/final.v"]

[[fault]]
name = "scan_swapped_order"
build = "python3 tests/cases/scan_swapped_order.py --chains build/eco/scan_chains.txt --out build/eco/scan_chains.txt"
command = "make eco-check-scan-shift"
says = "scan_shift FAIL: chain 7:"
needs = ["build/eco/final.v"]

[[fault]]
name = "scan_core_flop_on_fabric_chain"
build = "python3 tests/cases/scan_core_flop_on_fabric_chain.py --netlist build/eco/final.v --chains build/eco/scan_chains.txt --out build/eco/final.v"
command = "make eco-check-scan-shift"
says = "scan_shift FAIL: chain 15: scan_out differs"
needs = ["build/eco/final.v"]

[[fault]]
name = "reset_unknown_unreset_tlast"
patch = "tests/cases/reset_unknown_unreset_tlast.patch"
command = "make eco-check-reset-unknown"
says = "fault: pri_tlast unknown"

[[fault]]
name = "utilization_square_core"
build = "cp --remove-destination tests/cases/utilization_square_core.def build/eco/final.def"
command = "make eco-check-utilization"
says = "utilization FAIL: core aspect 1.0000 is not 1.50"
needs = ["build/eco/final.def"]

# A damaged DEF is newer than any extraction, so it is timed on the placement estimate.
[[fault]]
name = "clock_tree_weak_buffers"
build = "sed -i -f tests/cases/clock_tree_weak_buffers.sed build/eco/final.def"
command = "make eco-check-clock-tree"
says = "clock_tree FAIL: skew"
needs = ["build/eco/final.def"]

[[fault]]
name = "slvt_share_all_slvt"
build = "sed -i -f tests/cases/slvt_share_all_slvt.sed build/eco/final.v"
command = "make eco-check-slvt-share"
says = "slvt_share FAIL: SLVT"
needs = ["build/eco/final.v"]

[[fault]]
name = "power_ratio_open_root_gates"
build = "sed -i -f tests/cases/power_ratio_open_root_gates.sed build/eco/final.v"
command = "make eco-check-power-ratio"
says = "power_ratio FAIL"
needs = ["build/eco/final.def", "build/eco/final.v"]

[[fault]]
name = "clock_layers_trunk_on_m3"
build = "sed -i -f tests/cases/clock_layers_trunk_on_m3.sed build/eco/final.def"
command = "make eco-check-clock-layers"
says = "fault: trunk net clock_trunk_root_out has"
needs = ["build/eco/final.def"]

# The floorplan check reads the placed design, which is release 1.0's: the ECO places no cell
# before routing, and the frozen check holds its outline and pins.
[[fault]]
name = "floorplan_wide_die"
build = "sed -i -f tests/cases/floorplan_wide_die.sed build/flow/placed.def"
command = "make check-floorplan"
says = "FAULT floorplan_outline: die"
needs = ["build/flow/placed.def"]

# release 1.0's routed layout as make rebuilds it
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_fabric.irq_status_q[3]$_DFF_P_", "u_regs.u_fabric.irq_enable_q[3]$_DFFE_PP_"]
reason = "the two flops of IRQ_STATUS and IRQ_ENABLE bit 3 are new sinks of the fabric clock's leaf net that clocks bits 2 to 0; nothing else of the tree changes"

# targets of the ECO, from its plan in the specification
[[goal]]
figure = "cells_added"
min = 28
max = 28

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 72
