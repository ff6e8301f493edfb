MUTANT_PROOF_DIR ?= $(CURDIR)/build/mutant_proofs
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_WALL ?= 900

# the synchronized core reset held for 20 clk cycles, the longer of its minimum lengths at the two
# grades
MUTANT_PROOF_RESET_CYCLES = 20

# unit, level and releases of each planted mutant
# At the level "gated" the unit runs behind a root gate of its own, since a mutant of the clock
# request alone differs at the unit's clock_request port, which no block output shows.
mutant_proof_unit.tracker_busy_reset = lovat_tracker
mutant_proof_level.tracker_busy_reset = gated
mutant_proof_releases.tracker_busy_reset = 1.0 1.2.1
mutant_proof_unit.staging_write_enable_stuck = lovat_mover
mutant_proof_level.staging_write_enable_stuck = ports
mutant_proof_releases.staging_write_enable_stuck = 1.0 1.2.1
mutant_proof_unit.page_state_default_stuck = lovat_mover
mutant_proof_level.page_state_default_stuck = ports
mutant_proof_releases.page_state_default_stuck = 1.0 1.2.1
mutant_proof_unit.output_slice_busy_stuck = lovat_append
mutant_proof_level.output_slice_busy_stuck = gated
mutant_proof_releases.output_slice_busy_stuck = 1.2.1

MUTANT_PROOF_NAMES = tracker_busy_reset staging_write_enable_stuck page_state_default_stuck output_slice_busy_stuck
MUTANT_PROOF_JOBS = $(foreach name,$(MUTANT_PROOF_NAMES),$(addprefix $(name)-,$(mutant_proof_releases.$(name))))

mutant_proof_source.1.0 = rtl
mutant_proof_source.1.2.1 = $(RESPIN_SOURCE)/rtl

# the kit's clock gate, which the root gate of a gated unit instantiates
MUTANT_PROOF_GATE_LIBERTY = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(SLOW_LIBERTY))

# The unit's clock becomes the root clock and feeds the unit's logic through a root gate enabled
# by the clock request, as in the top, with test_enable low. A free clock of the unit is the root
# clock. Both designs are edited alike.
define mutant_proof_gate_script
/^module /,/^);/{
  /^ *input  *logic  *free_clk,$$/d
  /^ *output  *logic  *clock_request,$$/d
  /^);/a\
\
  logic gated_clk;\
  logic clock_request;\
\
  lovat_clock_gate u_root_gate (\
    .clk         (clk),\
    .enable      (clock_request),\
    .test_enable (1'b0),\
    .gated_clk   (gated_clk)\
  );
  b
}
s/\([^.]\)\<clk\>/\1gated_clk/g
s/\([^.]\)\<free_clk\>/\1clk/g
endef
export mutant_proof_gate_script

# The index forms the tracker's alloc_valid as alloc_pending and its commit term, so the gated
# tracker takes the commit term as its input and forms alloc_valid alike. Left free, alloc_valid
# could rise without alloc_pending, which the block never does, and take an entry on the extra
# edge of a clock request mutant.
define mutant_proof_environment_lovat_tracker
/^module /,/^);/{
  s/^\( *input  *logic  *\)alloc_valid,$$/\1alloc_commit,/
  /^);/a\
\
  logic alloc_valid;\
\
  assign alloc_valid = alloc_pending \&\& alloc_commit;
}
endef
export mutant_proof_environment_lovat_tracker

# one job: MUTANT_PROOF_JOB names the folder, MUTANT_PROOF_NAME the mutant, MUTANT_PROOF_RELEASE
# the copy, MUTANT_PROOF_LEVEL ports or gated, MUTANT_PROOF_EXPECT the exit that passes
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one below. Both designs are read in the open synthesizer's gate cells,
# because the checker takes word cells in the golden design alone, and alike, so that their
# registers keep the same names. Their x constants become 0 in both, so the claim holds for that
# choice of the RTL's don't-care values.
MUTANT_PROOF_EXPECT ?= 0
MUTANT_PROOF_LEVEL ?= $(mutant_proof_level.$(MUTANT_PROOF_NAME))
MUTANT_PROOF_UNIT = $(mutant_proof_unit.$(MUTANT_PROOF_NAME))
MUTANT_PROOF_SOURCE = $(mutant_proof_source.$(MUTANT_PROOF_RELEASE))
MUTANT_PROOF_PATCH = tests/cases/mutant_$(MUTANT_PROOF_NAME).patch
MUTANT_PROOF_RUN = $(realpath $(dir $(MUTANT_PROOF_DIR)))/$(notdir $(MUTANT_PROOF_DIR))/$(MUTANT_PROOF_JOB)

# reference of the unit from the copy in folder $(1), written to $(2)
mutant_proof_reference = $(GATESYN) ref --top $(MUTANT_PROOF_UNIT) $(addprefix --lib ,$(SLOW_LIBERTY)) \
	--findings $(2).findings --threads $(MUTANT_PROOF_THREADS) -o $(2) \
	$(1)/rtl/lovat_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/lovat_pkg\.sv$$') \
	$(1)/rtl/models/fakeram_256x128.sv $(1)/rtl/models/fakeram_256x64.sv

.PHONY: mutant-proof-run
mutant-proof-run:
	@test -n "$(MUTANT_PROOF_UNIT)" -a -n "$(MUTANT_PROOF_SOURCE)" || { echo "mutant proof $(MUTANT_PROOF_JOB) FAIL: unknown mutant or release"; exit 1; }
	@test -d $(MUTANT_PROOF_SOURCE) || { echo "mutant proof $(MUTANT_PROOF_JOB) FAIL: no copy $(MUTANT_PROOF_SOURCE), make respin-source first"; exit 1; }
	@test -f $(MUTANT_PROOF_PATCH) || { echo "mutant proof $(MUTANT_PROOF_JOB) FAIL: no patch $(MUTANT_PROOF_PATCH)"; exit 1; }
	@mkdir -p $(MUTANT_PROOF_DIR)
	rm -rf $(MUTANT_PROOF_RUN) && mkdir -p $(MUTANT_PROOF_RUN)/in $(MUTANT_PROOF_RUN)/golden $(MUTANT_PROOF_RUN)/mutant
	cp -r $(MUTANT_PROOF_SOURCE) $(MUTANT_PROOF_RUN)/golden/rtl
	cp -r $(MUTANT_PROOF_SOURCE) $(MUTANT_PROOF_RUN)/mutant/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(MUTANT_PROOF_RUN)/mutant < $(MUTANT_PROOF_PATCH)
	$(if $(filter gated,$(MUTANT_PROOF_LEVEL)),printf '%s\n' "$$mutant_proof_gate_script" > $(MUTANT_PROOF_RUN)/gate.sed && \
	    sed -i -f $(MUTANT_PROOF_RUN)/gate.sed $(MUTANT_PROOF_RUN)/golden/rtl/$(MUTANT_PROOF_UNIT).sv \
	    $(MUTANT_PROOF_RUN)/mutant/rtl/$(MUTANT_PROOF_UNIT).sv)
	$(if $(and $(filter gated,$(MUTANT_PROOF_LEVEL)),$(value mutant_proof_environment_$(MUTANT_PROOF_UNIT))),\
	    printf '%s\n' "$$mutant_proof_environment_$(MUTANT_PROOF_UNIT)" > $(MUTANT_PROOF_RUN)/environment.sed && \
	    sed -i -f $(MUTANT_PROOF_RUN)/environment.sed $(MUTANT_PROOF_RUN)/golden/rtl/$(MUTANT_PROOF_UNIT).sv \
	    $(MUTANT_PROOF_RUN)/mutant/rtl/$(MUTANT_PROOF_UNIT).sv)

	$(foreach design,golden mutant,\
	    $(call mutant_proof_reference,$(MUTANT_PROOF_RUN)/$(design),$(MUTANT_PROOF_RUN)/$(design).v) \
	    > $(MUTANT_PROOF_RUN)/$(design).log 2>&1 && \
	    yosys -q -p "read_liberty -lib $(MUTANT_PROOF_GATE_LIBERTY); read_verilog -icells $(MUTANT_PROOF_RUN)/$(design).v; \
	    hierarchy -top $(MUTANT_PROOF_UNIT); techmap; setundef -zero; opt_clean; \
	    write_verilog -noattr -noexpr $(MUTANT_PROOF_RUN)/in/$(design).v" > $(MUTANT_PROOF_RUN)/$(design).gates.log 2>&1 &&) true

	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v']" \
	    "  - ['in/mutant.v']" \
	    "verilog_design1_top: $(MUTANT_PROOF_UNIT)" \
	    "verilog_design2_top: $(MUTANT_PROOF_UNIT)" \
	    "liberty_files: ['$(MUTANT_PROOF_GATE_LIBERTY)']" \
	    "mode: reset" \
	    "reset: {rst: 1}" \
	    "reset_cycles: $(MUTANT_PROOF_RESET_CYCLES)" \
	    "unset_registers: coupled" \
	    "fine_cells: both" \
	    "clock: [clk]" \
	    $(if $(filter gated,$(MUTANT_PROOF_LEVEL)),"clock_gates: as_enables") \
	    "threads: $(MUTANT_PROOF_THREADS)" \
	    "budget_wall_s: $(MUTANT_PROOF_WALL)" \
	    "report_json: report.json" \
	    "trace_vcd: trace.vcd" > $(MUTANT_PROOF_RUN)/job.yaml

	@cd $(MUTANT_PROOF_RUN) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    echo $$status > status; echo $$(( $$(date +%s) - start )) > seconds; \
	    echo "mutant proof $(MUTANT_PROOF_JOB): $(MUTANT_PROOF_UNIT) at level $(MUTANT_PROOF_LEVEL), exit $$status in $$(cat seconds) s"; \
	    grep -m1 'Verdict' eqcheck.log || echo "mutant proof $(MUTANT_PROOF_JOB): no verdict in eqcheck.log"; \
	    test $$status = $(MUTANT_PROOF_EXPECT) || { echo "mutant proof $(MUTANT_PROOF_JOB) FAIL: exit $$status, expected $(MUTANT_PROOF_EXPECT), see $(MUTANT_PROOF_RUN)/eqcheck.log"; exit 1; }

# each mutant on each release that it applies to
mutant-proof-%:
	@$(MAKE) --no-print-directory mutant-proof-run MUTANT_PROOF_JOB=$* \
	    MUTANT_PROOF_NAME=$(firstword $(subst -, ,$*)) MUTANT_PROOF_RELEASE=$(word 2,$(subst -, ,$*))

$(foreach name,$(MUTANT_PROOF_NAMES),$(eval .PHONY: mutant-proof-$(name))\
	$(eval mutant-proof-$(name): $(addprefix mutant-proof-$(name)-,$(mutant_proof_releases.$(name))) ; @:))

# every proof, one after the other, and a bad input
# The tracker mutant at the unit's own ports must end in a difference, because its clock request
# stays high for one more cycle after the reset.
.PHONY: mutant-proofs mutant-proof-fault
mutant-proofs:
	@failed=; for job in $(MUTANT_PROOF_JOBS) fault; do \
	    $(MAKE) --no-print-directory mutant-proof-$$job || failed="$$failed $$job"; done; \
	test -z "$$failed" || { echo "mutant proofs FAIL:$$failed"; exit 1; }; echo "mutant proofs PASS"

mutant-proof-fault:
	@$(MAKE) --no-print-directory mutant-proof-run MUTANT_PROOF_JOB=fault MUTANT_PROOF_NAME=tracker_busy_reset \
	    MUTANT_PROOF_RELEASE=1.0 MUTANT_PROOF_LEVEL=ports MUTANT_PROOF_EXPECT=1
	@grep -q 'difference for PO: clock_request' $(MUTANT_PROOF_DIR)/fault/eqcheck.log \
	    || { echo "mutant proof fault FAIL: the difference names no clock_request"; exit 1; }
	@echo "mutant proof fault: caught as a difference at clock_request"
