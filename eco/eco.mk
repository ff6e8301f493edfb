ECO_DIR ?= $(CURDIR)/build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(ECO_SOURCE)/rtl/lovat_pkg.sv $(filter-out %/lovat_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

# Runs ECO step $(1) unless the content of its inputs $(2) hashes as it did when the step last
# ended well and its outputs $(3) are still there.
define eco_step
	@mkdir -p $(ECO_DIR)/hash
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(ECO_DIR)/hash/$(1) 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
	    echo "eco $(1): inputs unchanged, kept"; \
	else \
	    rm -f $(ECO_DIR)/hash/$(1); \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory ECO_DIR=$(ECO_DIR) eco-$(1)-run || exit 1; \
	    echo $$hash > $(ECO_DIR)/hash/$(1); \
	    echo "eco $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

# patched copy of the release 1.0 sources
# The RTL, testbench and reference model stay as released. The copy under the build folder gets
# the patches, and its design description points at the copy.
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh tb/*/*.sv)) design.json \
	$(ECO_PATCHES) eco/eco.mk
.PHONY: eco-source eco-source-run
eco-source:
	$(call eco_step,source,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE)/design.json)

eco-source-run:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\)/#"$(patsubst $(CURDIR)/%,%,$(ECO_SOURCE))/\1/#' \
	    -e 's#"tb"#"$(patsubst $(CURDIR)/%,%,$(ECO_SOURCE))/tb"#' $(ECO_SOURCE)/design.json

# synthesis of the patched copy, the reference for equivalence and for the cell count
.PHONY: eco-synth eco-synth-run
eco-synth: eco-source
	$(call eco_step,synth,$(ECO_DIR)/hash/source $(wildcard constraints/*) $(TOOL_SCRIPTS),$(ECO_DIR)/synth/lovat_rwl.v)

eco-synth-run:
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_DIR)/synth,$(ECO_RTL))

# the ECO on release 1.0's routed database
# Release 1.0's final database and constraints are copied in as the start, the ECO script writes
# the filled database of a flow of its own, and the flow's last steps give its report, DEF,
# netlist and GDS. Release 1.0's files stay as they are.
ECO_RESULTS = $(ECO_DIR)/orfs/results/asap7/lovat_rwl/base
ECO_REPORTS = $(ECO_DIR)/orfs/reports/asap7/lovat_rwl/base
ECO_LAYOUT_INPUTS = $(FLOW_DIR)/hash/final eco/irq_horizon.tcl eco/eco.mk
.PHONY: eco-layout eco-layout-run
eco-layout: flow-final
	$(call eco_step,layout,$(ECO_LAYOUT_INPUTS),$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.gds)

eco-layout-run: FLOW_DIR := $(ECO_DIR)
eco-layout-run:
	rm -rf $(ECO_DIR)/orfs $(ECO_DIR)/final.* $(ECO_DIR)/scan_chains.txt
	mkdir -p $(ECO_RESULTS)
	cp build/flow/final.odb $(ECO_RESULTS)/6_release.odb
	cp build/flow/orfs/results/asap7/lovat_rwl/base/6_final.sdc $(ECO_RESULTS)/6_release.sdc
	cp build/flow/orfs/results/asap7/lovat_rwl/base/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(orfs) run RUN_SCRIPT=$(CURDIR)/eco/irq_horizon.tcl RUN_LOG_NAME_STEM=6_eco \
	    LOVAT_RELEASE_CHAINS=$(CURDIR)/build/flow/scan_chains.txt
	$(orfs) do-6_final.sdc do-6_report do-gds
	$(call stage_report,6_final)
	cp $(ECO_REPORTS)/6_final_figures.rpt $(ECO_DIR)/final.figures.rpt
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/final.gds
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	cp $(ECO_REPORTS)/6_eco_cells.txt $(ECO_DIR)/eco_cells.txt

# equivalence of the ECO's netlist to the patched RTL, with the hints of the patched copy's
# synthesis; with release 1.0's hints the proof ends undecided, since they name no relation for the
# two new registers
.PHONY: eco-equivalence
eco-equivalence: eco-layout eco-synth
	$(call equivalence,$(ECO_DIR)/final.v,$(realpath $(ECO_DIR))/equivalence,$(ECO_RTL),$(realpath $(ECO_DIR))/synth/hints)

# hand-off views of the ECO's layout, made as release 1.0's are
ECO_VIEWS_INPUTS = $(ECO_DIR)/hash/layout flow/views.tcl flow/views.mk constraints/lovat_rwl.sdc \
	constraints/grade.tcl tools/tools.mk
.PHONY: eco-views eco-views-run
eco-views: eco-layout
	$(call eco_step,views,$(ECO_VIEWS_INPUTS),$(ECO_DIR)/views/lovat_rwl.lef $(ECO_DIR)/views/lovat_rwl_FF.lib)

eco-views-run:
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(ECO_DIR) flow-views-run

# the project's checks and reports on the ECO's layout and its sign-off run
ECO_SIGNOFF_CONFIG = signoff/lovat_rwl_eco.toml
ECO_CHECK_VARIABLES = SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_RUN=build/signoff/lovat_rwl_eco \
	CHECK_DESIGN=$(patsubst $(CURDIR)/%,%,$(ECO_SOURCE))/design.json FINAL_DEF=build/eco/final.def \
	FINAL_NETLIST=build/eco/final.v FINAL_SCAN_CHAINS=build/eco/scan_chains.txt CHECKS_DIR=build/eco/checks \
	REPORTS_DIR=build/eco/reports VIEWS_DIR=$(ECO_DIR)/views \
	DRC_FULL_GDS=build/eco/final.gds DRC_FULL_DIR=build/eco/drc_full
.PHONY: eco-check-all eco-reports eco-drc-full eco-check-faults
eco-check-%: eco-source
	@$(MAKE) --no-print-directory check-$* $(ECO_CHECK_VARIABLES)

eco-check-all: eco-source
	@$(MAKE) --no-print-directory check-all $(ECO_CHECK_VARIABLES)

eco-check-faults: eco-source
	@$(MAKE) --no-print-directory check-faults $(ECO_CHECK_VARIABLES)

eco-reports:
	@$(MAKE) --no-print-directory flow-timing-table flow-view-compare $(ECO_CHECK_VARIABLES)

eco-drc-full:
	@$(MAKE) --no-print-directory drc-full $(ECO_CHECK_VARIABLES)

# capacitance of the decap cells before and after the ECO
.PHONY: eco-decap-capacitance
eco-decap-capacitance: eco-layout
	python3 flow/decap_capacitance.py --work $(ECO_DIR)/decap_capacitance --corners TT SS --flavours R \
	    --jobs 2 --def build/flow/final.def --out $(ECO_DIR)/decap_capacitance_release.csv
	python3 flow/decap_capacitance.py --work $(ECO_DIR)/decap_capacitance --corners TT SS --flavours R \
	    --jobs 2 --def $(ECO_DIR)/final.def --out $(ECO_DIR)/decap_capacitance.csv

# sign-off's function checks of the patched copy, for CI
.PHONY: eco-function-ci
eco-function-ci: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j 4

# the patched bench on bad copies of the patched RTL: each must end in BENCH FAIL with its message
# (tests/cases/README.rst); release_1_0 takes the ECO's RTL patch out again
ECO_BENCH_FAULTS = release_1_0 wrong_event clear_ignores_bit3 clear_beats_event late_by_one_hclk
eco_bench_fault_says_release_1_0 = register 000 reads 4c520100, expected 4c520110
eco_bench_fault_says_wrong_event = register 010 stays at 00000000, expected 00000008
eco_bench_fault_says_clear_ignores_bit3 = irq is 1 after 00000008 was written to 010, expected 0
eco_bench_fault_says_clear_beats_event = IRQ_STATUS reads 00000000 two edges after a clear on the edge of the drop's arrival
eco_bench_fault_says_late_by_one_hclk = for a drop that arrived at
.PHONY: eco-bench-faults
eco-bench-faults: $(foreach fault,$(ECO_BENCH_FAULTS),eco-bench-fault-$(fault))
	@echo "eco bench faults: all $(words $(ECO_BENCH_FAULTS)) caught"

eco-bench-fault-%: eco-source
	rm -rf $(ECO_DIR)/bench_faults/$*
	mkdir -p $(ECO_DIR)/bench_faults
	cp -r $(ECO_SOURCE) $(ECO_DIR)/bench_faults/$*
	if [ $* = release_1_0 ]; then patch -R -p1 -d $(ECO_DIR)/bench_faults/$* < eco/irq_horizon_rtl.patch; \
	else patch -p1 -d $(ECO_DIR)/bench_faults/$* < tests/cases/eco_irq_$*.patch; fi
	@if $(MAKE) --no-print-directory -C $(ECO_DIR)/bench_faults/$* -f tb/bench.mk -I $(CURDIR) BENCH_THREADS=2 \
	    BENCH_DIR=$(ECO_DIR)/bench_faults/$*/bench $(ECO_DIR)/bench_faults/$*/bench/verilator/irq_horizon.log \
	    > $(ECO_DIR)/bench_faults/$*/make.log 2>&1; then \
	    echo "eco bench fault $*: the bench passed"; exit 1; fi
	@test -s $(ECO_DIR)/bench_faults/$*/bench/verilator/irq_horizon.log.part || \
	    { echo "eco bench fault $*: the bench did not run, see $(ECO_DIR)/bench_faults/$*/make.log"; exit 1; }
	@grep -F -q "$(eco_bench_fault_says_$*)" $(ECO_DIR)/bench_faults/$*/bench/verilator/irq_horizon.log.part || \
	    { echo "eco bench fault $*: no line says '$(eco_bench_fault_says_$*)'"; exit 1; }
	@echo "eco bench fault $*: caught ($(eco_bench_fault_says_$*))"

# setup at SS and hold at FF, in the func mode, at the registers that the ECO adds or feeds anew,
# on the ECO's sign-off extraction
ECO_PATH_RUNS = func:SS:slow func:FF:fast
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	@for run in $(ECO_PATH_RUNS); do \
	    IFS=: read mode corner role <<< "$$run"; \
	    case $$corner in SS) liberty="$(call check_liberty,SS)";; FF) liberty="$(call check_liberty,FF)";; esac; \
	    TIMING_LEFS="$(CHECK_LEFS)" TIMING_DEF=$(ECO_DIR)/final.def TIMING_LIBERTY="$$liberty" \
	    TIMING_SPEF=build/signoff/lovat_rwl_eco/parasitics/$$corner.spef TIMING_SDC=constraints/lovat_rwl.sdc \
	    TIMING_MODE=$$mode TIMING_ROLE=$$role openroad -exit -no_splash -threads 2 eco/eco_paths.tcl \
	        > $(ECO_DIR)/paths/$$mode.$$corner.log 2>&1 || { echo "eco paths: $$mode $$corner failed, see $(ECO_DIR)/paths/$$mode.$$corner.log"; exit 1; }; \
	    grep -q '^eco paths: ' $(ECO_DIR)/paths/$$mode.$$corner.log || { echo "eco paths: $$mode $$corner ended early"; exit 1; }; \
	    grep '^eco path' $(ECO_DIR)/paths/$$mode.$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done

# the picture of the ECO's area, with the added cells highlighted
.PHONY: eco-picture
eco-picture: eco-layout
	LEF_FILES="$(LEF_FILES)" DEF=$(ECO_DIR)/final.def IMAGE=$(ECO_DIR)/eco_area.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS) eco/picture.tcl \
	    > $(ECO_DIR)/eco_area.png.log 2>&1
	convert $(ECO_DIR)/eco_area.png -resize 50% -colors 128 doc/images/lovat_rwl_eco_area.png
