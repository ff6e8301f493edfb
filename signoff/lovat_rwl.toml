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
