patience = 3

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

# aged functional mode, the main one; each configuration names its constraint file
[[mode]]
name = "func"
sdc = ["$mode_sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "func_fresh"
sdc = ["$mode_sdc"]
corners = ["SS", "FF"]

# scan shift at 10 ns on both clocks, with scan_en and test_mode at 1
[[mode]]
name = "shift"
sdc = ["$mode_sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift_fresh"
sdc = ["$mode_sdc"]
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
