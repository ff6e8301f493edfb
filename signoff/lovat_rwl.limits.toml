# Lovat-RWL sign-off limits, from the specification (requirements: Targets, Grade change, Layers and IR)

kind = "block"
kit = "asap7"

# a ceiling, twice the planned 50,000 standard-cell instances
cells = 100000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 50

[timing]
max_slew_ns = 0.090

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "func_fresh"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func", "func_fresh"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift at 100 MHz on the same clock ports
[[timing.clock]]
name = "clk"
modes = ["shift", "shift_fresh"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift", "shift_fresh"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# host ingress, move list and summary
[[timing.port]]
name = ["host_*", "mv_*", "sum_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# read check
[[timing.port]]
name = ["rc_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# completions and compaction returns
[[timing.port]]
name = ["cpl_*", "crt_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# replica outputs and compaction requests
[[timing.port]]
name = ["pri_*", "mir_*", "crq_*"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# AHB-Lite and its interrupt, on the fabric clock
[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "func_fresh"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# scan data in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift", "shift_fresh"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM supply current for the static drop
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# sustained rate on both replica outputs
[[goal]]
figure = "bench_cycles_per_record"
max = 129.0

# read-check answer without contention
[[goal]]
figure = "bench_read_check_cycles"
max = 7.0

# outline at RTL freeze: a 1.5:1 rectangle sized for 52% utilization, die 165.888 x 246.240 um
[[goal]]
figure = "die_area_um2"
min = 40800.0
max = 40900.0
