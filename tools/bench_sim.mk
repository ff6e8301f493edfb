# testbench runs in Poppy, for tb/bench.mk
POPPY ?= poppy

# file list $(1), plusargs $(2), log $(3)
bench_simulate = $(POPPY) sim -f $(1) --top lovat_rwl_tb --seed 1 --timescale 1ns/1ps $(2) > $(3) 2>&1

# the same from random contents of the engine's registers, seed $(4)
bench_simulate_random = $(POPPY) sim -f $(1) --top lovat_rwl_tb --seed $(4) --timescale 1ns/1ps \
	--two-state=random:$(4) --two-state-module lovat_rwl $(2) > $(3) 2>&1

# the backdoor top around the bench
bench_simulate_backdoor = $(POPPY) sim -f $(1) --top lovat_rwl_backdoor_tb --seed 1 --timescale 1ns/1ps $(2) > $(3) 2>&1
