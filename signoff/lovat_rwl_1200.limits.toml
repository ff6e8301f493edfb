# Lovat-RWL sign-off limits of the 1.2 GHz grade: every bar of the 1.0 GHz part (requirements:
# Targets, Grade change, Layers and IR) and its outline, with a 0.833 ns core clock and the SRAM
# supply current scaled with the clock

kind = "block"
kit = "asap7"

# a ceiling, twice the planned 50,000 standard-cell instances
cells = 100000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 50

[timing]
max_slew_ns = 0.090

# functional clocks: the core clock at 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "func_fresh"]
period_ns = 0.833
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

# Core-clock port budgets stay the 1.0 GHz part's in ps: the chip's wires to these pins, in the
# same place, do not get shorter with the clock.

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

# AHB-Lite and its interrupt, on the fabric clock, which stays at 250 MHz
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

# SRAM supply current for the static drop: 5 mW and 3 mW at 1.0 GHz, scaled by 1.2
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.6

# sustained rate on both replica outputs
[[goal]]
figure = "bench_cycles_per_record"
max = 129.0

# read-check answer without contention
[[goal]]
figure = "bench_read_check_cycles"
max = 7.0

# the 1.0 GHz part's outline, so that the grade drops into the same place: die 165.888 x 246.240 um
[[goal]]
figure = "die_area_um2"
min = 40800.0
max = 40900.0
