# tools
GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
THREADS = 8

RTL_SOURCES ?= rtl/lovat_pkg.sv $(filter-out rtl/lovat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOOL_SCRIPTS = tools/tools.mk tools/synth.tcl tools/write_views.tcl tools/layout_hooks.tcl

# constraints and flow configuration of the grade being built
LOVAT_CONSTRAINTS ?= constraints/lovat_rwl.sdc
LOVAT_CONFIG ?= flow/config.mk

# synthesis into folder $(1), of RTL sources $(2) where given, else of the design's RTL
synthesize = $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(LOVAT_CONSTRAINTS) \
	$(or $(2),$(RTL_SOURCES)) > $(1)/synth.log 2>&1

# ORFS stages, placed and routed by the layout tool
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LOVAT_CONFIG) \
	WORK_HOME=$(FLOW_DIR)/orfs FLOW_BUILD=$(FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# DEF and netlist of database $(1), named $(2).def and $(2).v
write_views = DATABASE=$(1) DEF=$(2).def NETLIST=$(2).v $(LAYPNR) -exit -no_splash -threads $(THREADS) \
	tools/write_views.tcl > $(2).views.log 2>&1

# layout session running script $(1), with its log in $(2)
layout_script = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# checks of the placed design in the layout tool's session
check_layout = $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=3_checks

# timing, clock and cell figures of ORFS stage result $(1), such as 4_cts, with the constraints
# that the stage wrote, $(2) if it wrote none
stage_report = $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=$(1)_report LOVAT_STAGE=$(1) \
	LOVAT_STAGE_SDC=$(if $(2),$(2),$(1))

# equivalence of netlist $(1) to the RTL, in folder $(2), with RTL sources $(3) and synthesis hints
# $(4) where given, else the design's RTL and the flow's hints
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one below. The scan outputs leave both designs, and scan_en and
# test_mode are held at 0, since the scan swap opens every inferred clock gate in test mode, which
# the RTL does not describe.
SLOW_LIBERTY = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SEQ_$(vt)VT_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
SRAM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top lovat_rwl $(addprefix --lib ,$(SLOW_LIBERTY) $(SRAM_LIBERTY)) --remove-port scan_out \
	    --threads $(THREADS) -o $(2)/in/ref.v $(or $(3),$(RTL_SOURCES)) > $(2)/ref.log 2>&1
	sed -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	    -e '/^module lovat_rwl/,/);/s/^\( *\)scan_out,\?$$//' $(1) > $(2)/in/netlist.v
	cp -r $(or $(4),$(FLOW_DIR)/synth/hints) $(2)/in/hints
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: lovat_rwl" \
	    "verilog_design2_top: lovat_rwl" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(SLOW_LIBERTY) $(SRAM_LIBERTY))))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk, hclk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1
endef
comma = ,
space = $(subst x,,x x)
