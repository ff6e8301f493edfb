RELEASE_1_2_3_DIR ?= $(CURDIR)/build/release_1_2_3
RELEASE_1_2_3_SOURCE = $(RELEASE_1_2_3_DIR)/src
RELEASE_1_2_3_BUILD = $(patsubst $(CURDIR)/%,%,$(RELEASE_1_2_3_DIR))
RELEASE_1_2_3_PATCHES = $(sort $(wildcard release_1_2_3/*.patch))
RELEASE_1_2_3_RTL = $(RELEASE_1_2_3_SOURCE)/rtl/lovat_pkg.sv \
	$(filter-out %/lovat_pkg.sv,$(sort $(wildcard $(RELEASE_1_2_3_SOURCE)/rtl/*.sv)))

# release 1.2.3: both parts laid out again from one copy of the sources by the grade's targets, each
# with its own settings, constraints, sign-off configuration and folders, and each in release 1.1's
# outline with its pins
RELEASE_1_2_3_SIGNOFF_1000 = signoff/lovat_rwl_1_2_3.toml
RELEASE_1_2_3_SIGNOFF_1200 = signoff/lovat_rwl_1200_1_2_3.toml
RELEASE_1_2_3_RUN_1000 = build/signoff/lovat_rwl_1_2_3
RELEASE_1_2_3_RUN_1200 = build/signoff/lovat_rwl_1200_1_2_3

release_1_2_3_1000_variables = GRADE_DIR=$(RELEASE_1_2_3_DIR)/part_1000 GRADE_CONFIG=flow/config_1_2_3_1000.mk \
	GRADE_CONFIG_BASES= GRADE_CONSTRAINTS=constraints/lovat_rwl.sdc GRADE_PERIOD_NS=1.0 \
	GRADE_SIGNOFF_CONFIG=$(RELEASE_1_2_3_SIGNOFF_1000) GRADE_SIGNOFF_RUN=$(RELEASE_1_2_3_RUN_1000) \
	GRADE_SOURCE_STEP=release-1.2.3-source GRADE_SOURCE=$(RELEASE_1_2_3_SOURCE) GRADE_RTL='$$(RELEASE_1_2_3_RTL)' \
	GRADE_PICTURE=doc/images/lovat_rwl_1_2_3_routed.png

# The 1.2 GHz part keeps release 1.2.1's constraints, and its settings but for hold repair.
release_1_2_3_1200_variables = GRADE_DIR=$(RELEASE_1_2_3_DIR)/part_1200 GRADE_CONFIG=flow/config_1_2_3_1200.mk \
	GRADE_CONFIG_BASES=flow/config_1200.mk GRADE_CONSTRAINTS=constraints/lovat_rwl_1_2_1.sdc GRADE_PERIOD_NS=0.833 \
	GRADE_SIGNOFF_CONFIG=$(RELEASE_1_2_3_SIGNOFF_1200) GRADE_SIGNOFF_RUN=$(RELEASE_1_2_3_RUN_1200) \
	GRADE_SOURCE_STEP=release-1.2.3-source GRADE_SOURCE=$(RELEASE_1_2_3_SOURCE) GRADE_RTL='$$(RELEASE_1_2_3_RTL)' \
	GRADE_PICTURE=doc/images/lovat_rwl_1200_1_2_3_routed.png

# patched copy
# Release 1.2.1's patched copy, with this release's patches on top. The respin's copy and folder
# stay as release 1.2.1 was signed off with them.
RELEASE_1_2_3_SOURCE_INPUTS = $(RESPIN_DIR)/hash/source $(RELEASE_1_2_3_PATCHES) release_1_2_3/release.mk
.PHONY: release-1.2.3-source release-1.2.3-source-run release-1.2.3-design
release-1.2.3-source: respin-source
	@mkdir -p $(RELEASE_1_2_3_DIR)/hash
	@hash=$$(cat $(RELEASE_1_2_3_SOURCE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(RELEASE_1_2_3_DIR)/hash/source 2>/dev/null)" ] && ls $(RELEASE_1_2_3_SOURCE)/design.json > /dev/null 2>&1; then \
	    echo "release 1.2.3 source: inputs unchanged, kept"; \
	else \
	    rm -f $(RELEASE_1_2_3_DIR)/hash/source; \
	    $(MAKE) --no-print-directory release-1.2.3-source-run || exit 1; \
	    echo $$hash > $(RELEASE_1_2_3_DIR)/hash/source; \
	fi

release-1.2.3-source-run:
	rm -rf $(RELEASE_1_2_3_SOURCE)
	mkdir -p $(RELEASE_1_2_3_SOURCE)
	cp -r $(RESPIN_SOURCE)/rtl $(RESPIN_SOURCE)/tb $(RESPIN_SOURCE)/design.json $(RELEASE_1_2_3_SOURCE)/
	for patch in $(RELEASE_1_2_3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RELEASE_1_2_3_SOURCE) < $$patch || exit 1; done
	sed -i 's#$(patsubst $(CURDIR)/%,%,$(RESPIN_SOURCE))/#$(RELEASE_1_2_3_BUILD)/src/#g' $(RELEASE_1_2_3_SOURCE)/design.json

# design descriptions of both parts, each with its own period, settings and constraints
release-1.2.3-design: release-1.2.3-source
	@$(MAKE) --no-print-directory release-1.2.3-1000-design
	@$(MAKE) --no-print-directory release-1.2.3-1200-design

# every grade target of each part, such as release-1.2.3-1000-final or release-1.2.3-1200-check-all
release-1.2.3-1000-%:
	@$(MAKE) --no-print-directory grade-$* $(release_1_2_3_1000_variables)

release-1.2.3-1200-%:
	@$(MAKE) --no-print-directory grade-$* $(release_1_2_3_1200_variables)

# both layouts, one after the other, since the flow's own steps race under a parallel make
.PHONY: release-1.2.3-final
release-1.2.3-final: release-1.2.3-source eco-layout
	$(MAKE) --no-print-directory release-1.2.3-1000-final
	$(MAKE) --no-print-directory release-1.2.3-1200-final

# sign-off's function checks of the copy, for CI: the whole set at 1.0 GHz, and the lock, design
# and bench at the grade's period
.PHONY: release-1.2.3-function-ci release-1.2.3-function-ci-1000 release-1.2.3-function-ci-1200
release-1.2.3-function-ci: release-1.2.3-design
	$(MAKE) --no-print-directory -j 2 release-1.2.3-function-ci-1000 release-1.2.3-function-ci-1200

release-1.2.3-function-ci-1000:
	signoff run $(RELEASE_1_2_3_SIGNOFF_1000) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/release_1_2_3_function -j 4

release-1.2.3-function-ci-1200:
	signoff run $(RELEASE_1_2_3_SIGNOFF_1200) --only lock,design,bench \
	    --out build/signoff/release_1_2_3_1200_function -j 4

# each rebuilt DEF of release 1.2.3 against its md5, release 1.1's as the frozen start of both parts
DEF_MD5_DEFS_1.2.3 = $(DEF_MD5_DEFS_1.1) $(RELEASE_1_2_3_BUILD)/part_1000/final.def $(RELEASE_1_2_3_BUILD)/part_1200/final.def

# views of both parts on their own sign-off runs' extraction, and their check
release_1_2_3_view_variables = HAND_OFF_DIR=$(RELEASE_1_2_3_BUILD)/views VIEW_CHECK_DIR=$(RELEASE_1_2_3_BUILD)/view_check \
	HAND_OFF_LAYOUT_lovat_rwl=$(RELEASE_1_2_3_BUILD)/part_1000 HAND_OFF_STAGE_lovat_rwl=$(RELEASE_1_2_3_BUILD)/part_1000/hash/final \
	HAND_OFF_RUN_lovat_rwl=$(RELEASE_1_2_3_RUN_1000) VIEW_CHECK_VIEWS_lovat_rwl=$(RELEASE_1_2_3_BUILD)/views/lovat_rwl \
	VIEW_CHECK_CONFIG_lovat_rwl=$(RELEASE_1_2_3_SIGNOFF_1000) VIEW_CHECK_RUN_lovat_rwl=$(RELEASE_1_2_3_RUN_1000) \
	VIEW_CHECK_DEF_lovat_rwl=$(RELEASE_1_2_3_BUILD)/part_1000/final.def VIEW_CHECK_TODAY_lovat_rwl=$(RELEASE_1_2_3_BUILD)/part_1000/views \
	HAND_OFF_LAYOUT_lovat_rwl_1200=$(RELEASE_1_2_3_BUILD)/part_1200 \
	HAND_OFF_STAGE_lovat_rwl_1200=$(RELEASE_1_2_3_BUILD)/part_1200/hash/final HAND_OFF_RUN_lovat_rwl_1200=$(RELEASE_1_2_3_RUN_1200) \
	VIEW_CHECK_VIEWS_lovat_rwl_1200=$(RELEASE_1_2_3_BUILD)/views/lovat_rwl_1200 \
	VIEW_CHECK_CONFIG_lovat_rwl_1200=$(RELEASE_1_2_3_SIGNOFF_1200) VIEW_CHECK_RUN_lovat_rwl_1200=$(RELEASE_1_2_3_RUN_1200) \
	VIEW_CHECK_DEF_lovat_rwl_1200=$(RELEASE_1_2_3_BUILD)/part_1200/final.def \
	VIEW_CHECK_TODAY_lovat_rwl_1200=$(RELEASE_1_2_3_BUILD)/part_1200/views

# the views of each part (lovat_rwl, lovat_rwl_1200) on this release's layouts and sign-off runs,
# their check, and the check's bad inputs
.PHONY: release-1.2.3-view-check-faults
release-1.2.3-hand-off-views-%:
	@$(MAKE) --no-print-directory hand-off-views-$* $(release_1_2_3_view_variables)

release-1.2.3-view-check-%:
	@$(MAKE) --no-print-directory view-check-$* $(release_1_2_3_view_variables)

release-1.2.3-view-check-faults:
	@$(MAKE) --no-print-directory view-check-faults $(release_1_2_3_view_variables)

release_1_2_3_idle_window_variables = IDLE_WINDOW_COPY=$(RELEASE_1_2_3_BUILD)/src \
	IDLE_WINDOW_DESIGN=$(RELEASE_1_2_3_BUILD)/part_1000/design.json IDLE_WINDOW_DIR=$(RELEASE_1_2_3_BUILD)/idle_window \
	IDLE_WINDOW_FAULTS="$(IDLE_WINDOW_FAULTS) index_head_request_stuck" \
	idle_window_says_index_head_request_stuck="index gate enable high on"

# the idle-window check on this release's copy, as it stands and on its planted survivors
.PHONY: release-1.2.3-check-idle-window-as-is release-1.2.3-check-idle-window-faults
release-1.2.3-check-idle-window-as-is release-1.2.3-check-idle-window-faults: release-1.2.3-%:
	@$(MAKE) --no-print-directory $* $(release_1_2_3_idle_window_variables)

# the patched bench on its bad copies: release 1.2.3's copy with a mend taken back, once for each
# new run, with a mend in part, and with a fault that the locked runs let pass (tests/cases/README.rst)
RELEASE_1_2_3_BENCH_FAULTS = unmended_arbiter unmended_enable arbiter_counts_staged_only start_compared_after_reset \
	unmended_segment_order unmended_moved_start eviction_by_segment_number returns_until_take \
	stale_return_event_kept_in_reset snapshot_copy_load_inverted
release_1_2_3_bench_fault_run_unmended_arbiter = backpressure
release_1_2_3_bench_fault_run_arbiter_counts_staged_only = backpressure
release_1_2_3_bench_fault_run_unmended_enable = registers
release_1_2_3_bench_fault_run_start_compared_after_reset = registers
release_1_2_3_bench_fault_run_unmended_segment_order = reset_phases
release_1_2_3_bench_fault_run_eviction_by_segment_number = reset_phases
release_1_2_3_bench_fault_run_unmended_moved_start = overflow
release_1_2_3_bench_fault_run_returns_until_take = overflow
release_1_2_3_bench_fault_run_stale_return_event_kept_in_reset = errors
release_1_2_3_bench_fault_run_snapshot_copy_load_inverted = read_check_latency
release_1_2_3_bench_fault_takes_back_unmended_arbiter = release_1_2_3/arbiter_start_offset_rtl.patch
release_1_2_3_bench_fault_takes_back_unmended_enable = release_1_2_3/arbiter_start_offset_rtl.patch
release_1_2_3_bench_fault_takes_back_unmended_segment_order = release_1_2_3/segment_order_moved_start_rtl.patch
release_1_2_3_bench_fault_takes_back_unmended_moved_start = release_1_2_3/segment_order_moved_start_rtl.patch
release_1_2_3_bench_fault_says_unmended_arbiter = host pages took 65.0% of the records, less than 79%
release_1_2_3_bench_fault_says_arbiter_counts_staged_only = moved records took 16.5% of the records, under 20%
release_1_2_3_bench_fault_says_unmended_enable = plain re-enable: record 0 at offset 01400000, expected 01400100
release_1_2_3_bench_fault_says_start_compared_after_reset = first rise after the core reset: record 0 at offset 00000000, expected f0000000
release_1_2_3_bench_fault_says_unmended_segment_order = twelve pages of one set after the far start: only 8 of 12 records sent
release_1_2_3_bench_fault_says_eviction_by_segment_number = twelve pages of one set after the far start: only 8 of 12 records sent
release_1_2_3_bench_fault_says_unmended_moved_start = 56 records started late, 56 of them moved
release_1_2_3_bench_fault_says_returns_until_take = 11 records started late, 0 of them moved
release_1_2_3_bench_fault_says_stale_return_event_kept_in_reset = rst_n fell in cycle -1 from the last beat of a stale return: SNAP_STALE_RETURNS reads 1, expected 0
release_1_2_3_bench_fault_says_snapshot_copy_load_inverted = snapshot 0 in a stream of read checks: SNAP_READ_CHECKS reads 57, expected 48 or 49
.PHONY: release-1.2.3-bench-faults
release-1.2.3-bench-faults: release-1.2.3-source
	@$(MAKE) --no-print-directory -j 4 $(foreach fault,$(RELEASE_1_2_3_BENCH_FAULTS),release-1.2.3-bench-fault-$(fault))
	@echo "release 1.2.3 bench faults: all $(words $(RELEASE_1_2_3_BENCH_FAULTS)) caught"

release-1.2.3-bench-fault-%:
	@rm -rf $(RELEASE_1_2_3_DIR)/bench_faults/$*
	@mkdir -p $(RELEASE_1_2_3_DIR)/bench_faults
	@cp -r $(RELEASE_1_2_3_SOURCE) $(RELEASE_1_2_3_DIR)/bench_faults/$*
	@$(if $(release_1_2_3_bench_fault_takes_back_$*), \
	    patch -s -R -p1 -d $(RELEASE_1_2_3_DIR)/bench_faults/$* < $(release_1_2_3_bench_fault_takes_back_$*), \
	    patch -s -p1 -d $(RELEASE_1_2_3_DIR)/bench_faults/$* < tests/cases/release_1_2_3_$*.patch)
	@if $(MAKE) --no-print-directory -C $(RELEASE_1_2_3_DIR)/bench_faults/$* -f tb/bench.mk -I $(CURDIR) BENCH_THREADS=2 \
	    BENCH_DIR=$(RELEASE_1_2_3_DIR)/bench_faults/$*/bench \
	    $(RELEASE_1_2_3_DIR)/bench_faults/$*/bench/verilator/$(release_1_2_3_bench_fault_run_$*).log \
	    > $(RELEASE_1_2_3_DIR)/bench_faults/$*/make.log 2>&1; then \
	    echo "release 1.2.3 bench fault $*: the bench passed"; exit 1; fi
	@test -s $(RELEASE_1_2_3_DIR)/bench_faults/$*/bench/verilator/$(release_1_2_3_bench_fault_run_$*).log.part || \
	    { echo "release 1.2.3 bench fault $*: the bench did not run, see $(RELEASE_1_2_3_DIR)/bench_faults/$*/make.log"; exit 1; }
	@grep -F -q "$(release_1_2_3_bench_fault_says_$*)" \
	    $(RELEASE_1_2_3_DIR)/bench_faults/$*/bench/verilator/$(release_1_2_3_bench_fault_run_$*).log.part || \
	    { echo "release 1.2.3 bench fault $*: no line says '$(release_1_2_3_bench_fault_says_$*)'"; exit 1; }
	@echo "release 1.2.3 bench fault $*: caught ($(release_1_2_3_bench_fault_says_$*))"
