include = "signoff/lovat_rwl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lovat_rwl.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# SRAMs, with the project's own behavioural models in place of the kit's
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# aged functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/lovat_rwl.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "func_fresh"
sdc = ["constraints/lovat_rwl.sdc"]
corners = ["SS", "FF"]

# scan shift at 10 ns on both clocks, with scan_en and test_mode at 1
[[mode]]
name = "shift"
sdc = ["constraints/lovat_rwl.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift_fresh"
sdc = ["constraints/lovat_rwl.sdc"]
corners = ["SS", "FF"]

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# power from the sustained part of the workload run
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# inputs that the block does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]", "haddr[0]", "haddr[1]"]
reason = "the AHB-Lite slave has no wait-state or protection behaviour that depends on the burst kind, the protection bits or a lock, tells NONSEQ and SEQ apart from IDLE and BUSY by htrans[1] alone, and takes word accesses only"

[[allow]]
what = "unread_input"
names = ["hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]"]
reason = "no writable register has a bit in positions 7 to 3: CTRL uses bit 0, the interrupt registers bits 2 to 0 and START_OFFSET bits 31 to 8"

[[allow]]
what = "unread_input"
names = ["mv_tdata[32]", "mv_tdata[33]", "mv_tdata[34]", "mv_tdata[35]", "mv_tdata[36]", "mv_tdata[37]", "mv_tdata[38]", "mv_tdata[39]", "mv_tdata[40]", "mv_tdata[41]", "mv_tdata[42]", "mv_tdata[43]", "mv_tdata[44]", "mv_tdata[45]", "mv_tdata[46]", "mv_tdata[47]", "mv_tdata[48]", "mv_tdata[49]", "mv_tdata[50]", "mv_tdata[51]", "mv_tdata[52]", "mv_tdata[53]", "mv_tdata[54]", "mv_tdata[55]", "mv_tdata[56]", "mv_tdata[57]", "mv_tdata[58]", "mv_tdata[59]", "mv_tdata[60]", "mv_tdata[61]", "mv_tdata[62]", "mv_tdata[63]"]
reason = "bits 63 to 32 of a move-list beat are reserved, and the queue stores the list's stamp there instead"

# crossings between clk and hclk
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "shift_fresh"]
reason = "in test mode the reset pins drive the flops directly, past their synchronizers, so that scan controls the resets; the shift constraints bound these paths"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func", "func_fresh"]
reason = "the core reset pin is asserted asynchronously and reaches the core only through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first_stage"]
modes = ["func", "func_fresh"]
reason = "the fabric reset pin is asserted asynchronously and reaches the register file only through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.u_core.core_in_reset", "u_regs.u_fabric.fabric_in_reset"]
reason = "each domain tells the other that it is in reset through a two-flop synchronizer, so that the receiver holds its handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cfg_seen", "u_regs.u_core.core_busy", "u_regs.u_core.event_toggle", "u_regs.u_core.flag_toggle", "u_regs.u_core.snap_done", "u_regs.u_fabric.cfg_hold", "u_regs.u_fabric.cfg_toggle", "u_regs.u_fabric.event_seen", "u_regs.u_fabric.flag_seen", "u_regs.u_fabric.snap_request"]
reason = "toggle handshakes of the configuration, the snapshot, the event credits and the interrupt flags, each bit through a two-flop synchronizer; the configuration hold register is loaded an hclk cycle before its toggle and crosses through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snap_copy"]
to = ["u_regs.u_fabric.occupancy_q", "u_regs.u_fabric.snap_q"]
reason = "the core holds its snapshot copy from the request until the fabric side has taken it, and the fabric side captures it on the edge after the synchronized done toggle"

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
