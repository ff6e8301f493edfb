include tools/bench_sim.mk

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_SEEDS ?= 1 2 3
BENCH_RTL ?= rtl/lovat_pkg.sv $(filter-out rtl/lovat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS = rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_UNGATED_CELLS = tb/ungated/ICGx2_ASAP7_75t_R.sv
BENCH_FILES = tb/lovat_tb_pkg.sv tb/lovat_model.sv tb/lovat_transport.sv tb/lovat_host_driver.sv \
	tb/lovat_move_driver.sv tb/lovat_read_check_driver.sv tb/lovat_summary_sink.sv tb/lovat_ahb_master.sv \
	tb/lovat_rwl_tb.sv
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES) $(wildcard tb/*.svh) tb/bench.mk
BENCH_RUNS = workload read_check_latency read_check_load compaction resets reset_phases errors registers \
	backpressure overflow model_cases
BENCH_VERILATOR_OPTIONS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb --timescale 1ns/1ps -j $(BENCH_THREADS)
BENCH_VERILATOR = verilator $(BENCH_VERILATOR_OPTIONS) --top-module lovat_rwl_tb

# runs that need the backdoor top around the bench, which sign-off does not run
BENCH_BACKDOOR_RUNS = counter_carry
BENCH_BACKDOOR_FILES = $(BENCH_FILES) tb/lovat_rwl_backdoor_tb.sv

# a run passes when its last verdict line is BENCH PASS and no line says BENCH FAIL
bench_verdict = test "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bench bench-verilator bench-sim bench-sim-random-start bench-ungated bench-random-start bench-backdoor

bench: bench-verilator bench-sim bench-ungated bench-backdoor

# Verilator, clock gates as the kit's cell
$(BENCH_DIR)/verilator/obj/lovat_rwl_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/verilator/obj -o lovat_rwl_tb $(BENCH_RTL) $(BENCH_MACROS) \
	    $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1

$(BENCH_DIR)/verilator/%.log: $(BENCH_DIR)/verilator/obj/lovat_rwl_tb
	$< +test=$* > $@.part 2>&1 || true
	@$(call bench_verdict,$@.part) || { echo "bench run $* failed, see $@.part"; false; }
	mv $@.part $@

bench-verilator: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/verilator/$(run).log)
	@grep -h '^FIGURE' $^

# Verilator, clock gates that never close: every output must match the gated runs cycle for cycle
$(BENCH_DIR)/ungated/obj/lovat_rwl_tb: $(BENCH_SOURCES) $(BENCH_UNGATED_CELLS)
	mkdir -p $(BENCH_DIR)/ungated
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/ungated/obj -o lovat_rwl_tb $(BENCH_RTL) $(BENCH_MACROS) \
	    $(BENCH_UNGATED_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/ungated/build.log 2>&1

$(BENCH_DIR)/ungated/%.log: $(BENCH_DIR)/ungated/obj/lovat_rwl_tb $(BENCH_DIR)/verilator/%.log
	$< +test=$* > $@.part 2>&1 || true
	@$(call bench_verdict,$@.part) || { echo "bench run $* failed with ungated clocks, see $@.part"; false; }
	@grep '^SIGNATURE' $(BENCH_DIR)/verilator/$*.log > $@.gated
	@grep '^SIGNATURE' $@.part > $@.ungated
	@cmp -s $@.gated $@.ungated || { echo "run $* differs with ungated clocks, see $@.part"; false; }
	mv $@.part $@

bench-ungated: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/ungated/$(run).log)

# Verilator from random contents of every register and memory
$(BENCH_DIR)/random/obj/lovat_rwl_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/random
	$(BENCH_VERILATOR) --x-initial unique --x-assign unique -Mdir $(BENCH_DIR)/random/obj -o lovat_rwl_tb \
	    $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/random/build.log 2>&1

bench-random-start: $(BENCH_DIR)/random/obj/lovat_rwl_tb
	@status=0; for seed in $(BENCH_SEEDS); do for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/random/$$run.$$seed.log; \
	    $< +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run +seed=$$seed > $$log 2>&1; \
	    $(call bench_verdict,$$log) || { echo "bench run $$run from random start $$seed failed, see $$log"; status=1; }; \
	done; done; exit $$status

# the team's simulator, from a file list
$(BENCH_DIR)/sim/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/sim
	printf '%s\n' +incdir+tb $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES) > $@

$(BENCH_DIR)/sim/%.log: $(BENCH_DIR)/sim/files.f
	$(call bench_simulate,$<,+test=$*,$@.part) || true
	@$(call bench_verdict,$@.part) || { echo "bench run $* failed, see $@.part"; false; }
	mv $@.part $@

bench-sim: $(foreach run,$(BENCH_RUNS),$(BENCH_DIR)/sim/$(run).log) bench-sim-random-start

bench-sim-random-start: $(BENCH_DIR)/sim/files.f
	@status=0; for seed in $(BENCH_SEEDS); do for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/sim/$$run.random.$$seed.log; \
	    $(call bench_simulate_random,$<,+test=$$run +seed=$$seed,$$log,$$seed); \
	    $(call bench_verdict,$$log) || { echo "bench run $$run from random start $$seed failed, see $$log"; status=1; }; \
	done; done; exit $$status

# the backdoor top in both simulators
$(BENCH_DIR)/backdoor/obj/lovat_rwl_backdoor_tb: $(BENCH_SOURCES) tb/lovat_rwl_backdoor_tb.sv
	mkdir -p $(BENCH_DIR)/backdoor
	verilator $(BENCH_VERILATOR_OPTIONS) --top-module lovat_rwl_backdoor_tb -Mdir $(BENCH_DIR)/backdoor/obj \
	    -o lovat_rwl_backdoor_tb $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_BACKDOOR_FILES) \
	    > $(BENCH_DIR)/backdoor/build.log 2>&1

$(BENCH_DIR)/backdoor/%.log: $(BENCH_DIR)/backdoor/obj/lovat_rwl_backdoor_tb
	$< +test=$* > $@.part 2>&1 || true
	@$(call bench_verdict,$@.part) || { echo "bench run $* failed, see $@.part"; false; }
	mv $@.part $@

$(BENCH_DIR)/backdoor/files.f: $(BENCH_SOURCES) tb/lovat_rwl_backdoor_tb.sv
	mkdir -p $(BENCH_DIR)/backdoor
	printf '%s\n' +incdir+tb $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_BACKDOOR_FILES) > $@

$(BENCH_DIR)/backdoor/%.sim.log: $(BENCH_DIR)/backdoor/files.f
	$(call bench_simulate_backdoor,$<,+test=$*,$@.part) || true
	@$(call bench_verdict,$@.part) || { echo "bench run $* failed, see $@.part"; false; }
	mv $@.part $@

bench-backdoor: $(foreach run,$(BENCH_BACKDOOR_RUNS),$(BENCH_DIR)/backdoor/$(run).log $(BENCH_DIR)/backdoor/$(run).sim.log)
	@grep -h '^counter_carry' $^
