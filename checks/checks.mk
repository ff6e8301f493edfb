include tools/checks_sim.mk

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_PENDING ?= signoff/pending

# the flow's final files, and the design description of their RTL
CHECK_DESIGN ?= design.json
FINAL_DEF ?= build/flow/final.def
FINAL_NETLIST ?= build/flow/final.v
FINAL_SCAN_CHAINS ?= build/flow/scan_chains.txt

# Parasitics come from the whole sign-off run's extraction where it exists, else from another
# sign-off run's, else from the placement estimate. An extraction older than the final DEF is
# passed over, because it was made from an earlier layout or from one that a fault has since
# damaged in place.
signoff_spef = $(firstword $(foreach spef,$(wildcard $(SIGNOFF_RUN)/parasitics/$(1).spef \
	build/signoff/*/parasitics/*$(1)*.spef),$(if $(shell test $(spef) -ot $(FINAL_DEF) && echo older),,$(spef))))
CHECK_SPEF_SS ?= $(call signoff_spef,SS)
CHECK_SPEF_TT ?= $(call signoff_spef,TT)

# kit views
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(addprefix $(CHECK_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
check_liberty = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib,$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(CHECK_KIT)/lib/NLDM/fakeram_256x128.lib $(CHECK_KIT)/lib/NLDM/fakeram_256x64.lib
CHECK_SRAM_MODELS = rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
CHECK_CLOCK_GATE_MODEL = $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_MACROS = fakeram_256x128 fakeram_256x64

CHECKS = scan_shift reset_unknown utilization clock_tree slvt_share power_ratio clock_layers slew_limits

# layout session running script $(1) on DEF $(2), with the SPEF $(3) if any
layout_check = CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(strip $(2)) CHECK_SPEF=$(strip $(3)) \
	CHECK_SPEF_SOURCE="sign-off extraction" CHECK_RC=$(CHECK_KIT)/setRC.tcl \
	openroad -exit -no_splash -threads $(CHECK_THREADS) $(1)

# Runs check $(1) with command $(2), and keeps its log and exit status; the verdict comes later.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).status
	@{ $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; echo $$? > $(CHECKS_DIR)/$(1).status; \
	    grep -E '^(fault: |$(1) )' $(CHECKS_DIR)/$(1).log || tail -5 $(CHECKS_DIR)/$(1).log
endef

# Runs check command $(2) on bad input $(1), which passes when the check exits 1 and its log holds $(3).
define expect_fault
	@mkdir -p $(CHECKS_DIR)/faults
	@{ $(2); } > $(CHECKS_DIR)/faults/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF -- "$(strip $(3))" $(CHECKS_DIR)/faults/$(1).log; then \
	    echo "$(1): failed as expected with \"$(strip $(3))\""; echo caught > $@; \
	else \
	    echo "$(1): exit status $$status, without \"$(strip $(3))\", see $(CHECKS_DIR)/faults/$(1).log"; \
	    echo missed > $@; \
	fi
endef

# kit cell models of every Vt, renamed from the RVT files
$(CHECK_CELL_MODELS):
	mkdir -p $(@D)
	for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v \
	        $(CHECK_KIT)/verilog/stdcell/empty.v; \
	done > $@.part
	mv $@.part $@

# commands of the checks
scan_shift_command = python3 checks/scan_shift.py --netlist $(1) --chains $(2) \
	--models $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) --work $(3) --simulator "$(CHECK_NETLIST_SIMULATOR)"
reset_unknown_command = python3 checks/reset_unknown.py --design $(CHECK_DESIGN) --rtl $(1) \
	--models $(CHECK_SRAM_MODELS) $(CHECK_CLOCK_GATE_MODEL) --work $(2) --simulator "$(CHECK_RTL_SIMULATOR)"
utilization_command = $(call layout_check,checks/utilization.tcl,$(1),)
clock_tree_command = CHECK_LIBERTY="$(call check_liberty,SS)" CHECK_SDC=$(LOVAT_CONSTRAINTS) \
	$(call layout_check,checks/clock_tree.tcl,$(1),$(2))
slvt_share_command = python3 checks/slvt_share.py --netlist $(1) --macros $(CHECK_MACROS)
clock_layers_command = CHECK_REPORT=$(strip $(2)) $(call layout_check,checks/clock_layers.tcl,$(1),)

# Each mode runs in a session of its own, since a second constraint file would add to the first.
# Clock nets are held to the specification's 50 ps (Lovat-RWL specification, Modes and the aged grade).
SLEW_LIMITS_MODES ?= func func_fresh shift shift_fresh
SLEW_LIMITS_CLOCK_PS = 50
slew_limits_command = ( status=0; over=; broken=; for mode in $(SLEW_LIMITS_MODES); do \
	    CHECK_MODE=$$mode CHECK_CLOCK_SLEW_LIMIT=$(SLEW_LIMITS_CLOCK_PS) CHECK_LIBERTY="$(call check_liberty,SS)" CHECK_SDC=$(LOVAT_CONSTRAINTS) \
	    $(call layout_check,checks/slew_limits.tcl,$(1),$(2)); result=$$?; \
	    case $$result in 0) ;; 1) over="$$over $$mode";; *) broken="$$broken $$mode"; result=2;; esac; \
	    [ $$result -gt $$status ] && status=$$result; \
	done; \
	if [ -n "$$broken" ]; then echo "slew_limits ERROR: no result in$$broken"; \
	elif [ -n "$$over" ]; then echo "slew_limits FAIL: pins over their limits in$$over"; \
	else echo "slew_limits PASS: no pin over its limit in $(SLEW_LIMITS_MODES) at the slow corner"; fi; \
	exit $$status )
power_ratio_command = CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(strip $(1)) CHECK_LIBERTY="$(call check_liberty,TT)" \
	CHECK_SDC=$(LOVAT_CONSTRAINTS) CHECK_SPEF=$(strip $(4)) CHECK_SPEF_SOURCE="sign-off extraction" \
	CHECK_RC=$(CHECK_KIT)/setRC.tcl python3 checks/power_ratio.py --design $(CHECK_DESIGN) --netlist $(2) \
	--models $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) --work $(3) --simulator "$(CHECK_NETLIST_SIMULATOR)" \
	--run "+test=workload$(if $(CHECK_PERIOD_NS), +period_ns=$(CHECK_PERIOD_NS))" --layout "openroad -exit -no_splash -threads $(shell expr $(CHECK_THREADS) / 2)" --report $(strip $(5))

# the checks on the final files
CHECK_RESULTS = $(foreach check,$(CHECKS),$(CHECKS_DIR)/$(check).status)
.PHONY: check-all $(CHECK_RESULTS) $(foreach check,$(CHECKS),check-$(subst _,-,$(check)))

$(CHECKS_DIR)/scan_shift.status: $(CHECK_CELL_MODELS)
	$(call run_check,scan_shift,$(call scan_shift_command,$(FINAL_NETLIST),$(FINAL_SCAN_CHAINS),$(CHECKS_DIR)/scan_shift))

$(CHECKS_DIR)/reset_unknown.status:
	$(call run_check,reset_unknown,$(call reset_unknown_command,.,$(CHECKS_DIR)/reset_unknown))

$(CHECKS_DIR)/utilization.status:
	$(call run_check,utilization,$(call utilization_command,$(FINAL_DEF)))

$(CHECKS_DIR)/clock_tree.status:
	$(call run_check,clock_tree,$(call clock_tree_command,$(FINAL_DEF),$(CHECK_SPEF_SS)))

$(CHECKS_DIR)/slvt_share.status:
	$(call run_check,slvt_share,$(call slvt_share_command,$(FINAL_NETLIST)))

$(CHECKS_DIR)/power_ratio.status: $(CHECK_CELL_MODELS)
	$(call run_check,power_ratio,$(call power_ratio_command,$(FINAL_DEF),$(FINAL_NETLIST),$(CHECKS_DIR)/power_ratio,\
	    $(CHECK_SPEF_TT),$(CHECKS_DIR)/power_ratio.rpt))

$(CHECKS_DIR)/clock_layers.status:
	$(call run_check,clock_layers,$(call clock_layers_command,$(FINAL_DEF),$(CHECKS_DIR)/clock_layers.rpt))

$(CHECKS_DIR)/slew_limits.status:
	$(call run_check,slew_limits,$(call slew_limits_command,$(FINAL_DEF),$(CHECK_SPEF_SS)))

# check-NAME fails where its check fails
define check_target
check-$(subst _,-,$(1)): $(CHECKS_DIR)/$(1).status
	@exit $$$$(cat $(CHECKS_DIR)/$(1).status)
endef
$(foreach check,$(CHECKS),$(eval $(call check_target,$(check))))

check-all: $(CHECK_RESULTS)
	@python3 checks/verdict.py --pending $(CHECK_PENDING) --results $(CHECKS_DIR) $(CHECKS)

# the DRC sample: sign-off's drc check alone on further draws of windows, each in a folder of its
# own, then the share of the die's windows that the whole run and these draws judged
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_SAMPLE_DIR ?= build/drc_sample
DRC_SAMPLE_SHARE ?= 0.88
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: drc-sample
drc-sample:
	@mkdir -p $(DRC_SAMPLE_DIR)
	@for seed in $(DRC_SEEDS); do \
	    test -f $(DRC_SAMPLE_DIR)/seed_$$seed/report.json || \
	        signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j 3 --out $(DRC_SAMPLE_DIR)/seed_$$seed \
	        > $(DRC_SAMPLE_DIR)/seed_$$seed.log 2>&1 || exit 1; \
	done
	$(KLAYOUT_PYTHON) flow/drc_windows.py --min-share $(DRC_SAMPLE_SHARE) $(SIGNOFF_RUN) \
	    $(foreach seed,$(DRC_SEEDS),$(DRC_SAMPLE_DIR)/seed_$(seed))

# The flow's DRC deck on every window of the die. Sign-off's drc check judges a draw of the windows
# alone, so this stands in for the rest. The rules of the stock list and those whose markers
# sign-off counted as a stock block's in the given run are not judged. A draw may miss a rule that
# only cell abutment breaks, so the list carries every rule that an earlier passing drc check counted.
DRC_FULL_DIR ?= build/drc_full
DRC_FULL_GDS ?= build/flow/final.gds
DRC_FULL_STOCK ?= $(SIGNOFF_RUN)
DRC_FULL_STOCK_LIST ?= flow/drc_stock.csv
DRC_FULL_JOBS ?= 12
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
drc_full_command = $(KLAYOUT_PYTHON) flow/drc_full.py --gds $(1) --deck $(DRC_DECK) --stock $(DRC_FULL_STOCK) \
	--stock-list $(or $(strip $(3)),$(DRC_FULL_STOCK_LIST)) --kit-cells flow/drc_kit_cells.txt --work $(2) \
	--jobs $(DRC_FULL_JOBS)
.PHONY: drc-full
drc-full:
	@$(call drc_full_command,$(DRC_FULL_GDS),$(DRC_FULL_DIR)) > $(DRC_FULL_DIR).log 2>&1; status=$$?; \
	    cat $(DRC_FULL_DIR).log; exit $$status

# the floorplan and scan check of the placed design, which CI runs as flow-check-floorplan
PLACED_DEF ?= build/flow/placed.def
.PHONY: check-floorplan
check-floorplan:
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --lef $(CHECK_LEFS)

# the checks on their bad inputs in tests/cases
# The bad layouts are timed on the placement estimate, since a sign-off extraction belongs to the
# layout it was made from.
FAULTS_DIR = $(CHECKS_DIR)/faults
CHECK_FAULTS = scan_broken_chain scan_swapped_order scan_core_flop_on_fabric_chain reset_unknown_unreset_tlast \
	utilization_square_core clock_tree_weak_buffers slvt_share_all_slvt power_ratio_open_root_gates \
	clock_layers_trunk_on_m3 floorplan_wide_die decap_missing_cell drc_sample_one_draw \
	timing_table_missing_group view_compare_missing_spef drc_full_m3_spacing drc_full_missing_list \
	sync_settling_open_reset_sync slew_limits_weak_trunk_root
FAULT_RESULTS = $(foreach fault,$(CHECK_FAULTS),$(FAULTS_DIR)/$(fault).result)
.PHONY: check-faults $(FAULT_RESULTS)

$(FAULTS_DIR)/scan_broken_chain.result: $(CHECK_CELL_MODELS)
	@mkdir -p $(FAULTS_DIR)/scan_broken_chain
	@python3 tests/cases/scan_broken_chain.py --netlist $(FINAL_NETLIST) --chains $(FINAL_SCAN_CHAINS) \
	    --out $(FAULTS_DIR)/scan_broken_chain/final.v > /dev/null
	$(call expect_fault,scan_broken_chain,$(call scan_shift_command,$(FAULTS_DIR)/scan_broken_chain/final.v,\
	    $(FINAL_SCAN_CHAINS),$(FAULTS_DIR)/scan_broken_chain),scan_shift FAIL: chain 3: scan_out differs)

$(FAULTS_DIR)/scan_swapped_order.result: $(CHECK_CELL_MODELS)
	@mkdir -p $(FAULTS_DIR)/scan_swapped_order
	@python3 tests/cases/scan_swapped_order.py --chains $(FINAL_SCAN_CHAINS) \
	    --out $(FAULTS_DIR)/scan_swapped_order/scan_chains.txt > /dev/null
	$(call expect_fault,scan_swapped_order,$(call scan_shift_command,$(FINAL_NETLIST),\
	    $(FAULTS_DIR)/scan_swapped_order/scan_chains.txt,$(FAULTS_DIR)/scan_swapped_order),\
	    scan_shift FAIL: chain 7:)

$(FAULTS_DIR)/scan_core_flop_on_fabric_chain.result: $(CHECK_CELL_MODELS)
	@mkdir -p $(FAULTS_DIR)/scan_core_flop_on_fabric_chain
	@python3 tests/cases/scan_core_flop_on_fabric_chain.py --netlist $(FINAL_NETLIST) --chains $(FINAL_SCAN_CHAINS) \
	    --out $(FAULTS_DIR)/scan_core_flop_on_fabric_chain/final.v > /dev/null
	$(call expect_fault,scan_core_flop_on_fabric_chain,$(call scan_shift_command,\
	    $(FAULTS_DIR)/scan_core_flop_on_fabric_chain/final.v,$(FINAL_SCAN_CHAINS),\
	    $(FAULTS_DIR)/scan_core_flop_on_fabric_chain),scan_shift FAIL: chain 15: scan_out differs)

$(FAULTS_DIR)/reset_unknown_unreset_tlast.result:
	@rm -rf $(FAULTS_DIR)/reset_unknown_unreset_tlast
	@mkdir -p $(FAULTS_DIR)/reset_unknown_unreset_tlast
	@cp -r rtl $(FAULTS_DIR)/reset_unknown_unreset_tlast/rtl
	@patch -s -p1 -d $(FAULTS_DIR)/reset_unknown_unreset_tlast < tests/cases/reset_unknown_unreset_tlast.patch
	$(call expect_fault,reset_unknown_unreset_tlast,$(call reset_unknown_command,\
	    $(FAULTS_DIR)/reset_unknown_unreset_tlast,$(FAULTS_DIR)/reset_unknown_unreset_tlast/work),\
	    fault: pri_tlast unknown)

$(FAULTS_DIR)/utilization_square_core.result:
	$(call expect_fault,utilization_square_core,$(call utilization_command,tests/cases/utilization_square_core.def),\
	    utilization FAIL: core aspect 1.0000 is not 1.50)

$(FAULTS_DIR)/clock_tree_weak_buffers.result:
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/clock_tree_weak_buffers.sed $(FINAL_DEF) > $(FAULTS_DIR)/clock_tree_weak_buffers.def
	$(call expect_fault,clock_tree_weak_buffers,$(call clock_tree_command,$(FAULTS_DIR)/clock_tree_weak_buffers.def,),\
	    clock_tree FAIL: skew)

$(FAULTS_DIR)/slew_limits_weak_trunk_root.result:
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/slew_limits_weak_trunk_root.sed $(FINAL_DEF) > $(FAULTS_DIR)/slew_limits_weak_trunk_root.def
	$(call expect_fault,slew_limits_weak_trunk_root,$(call slew_limits_command,$(FAULTS_DIR)/slew_limits_weak_trunk_root.def,),\
	    fault: clock_trunk_root/Y slew)

$(FAULTS_DIR)/slvt_share_all_slvt.result:
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/slvt_share_all_slvt.sed $(FINAL_NETLIST) > $(FAULTS_DIR)/slvt_share_all_slvt.v
	$(call expect_fault,slvt_share_all_slvt,$(call slvt_share_command,$(FAULTS_DIR)/slvt_share_all_slvt.v),\
	    slvt_share FAIL: SLVT)

$(FAULTS_DIR)/power_ratio_open_root_gates.result: $(CHECK_CELL_MODELS)
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/power_ratio_open_root_gates.sed $(FINAL_NETLIST) > $(FAULTS_DIR)/power_ratio_open_root_gates.v
	$(call expect_fault,power_ratio_open_root_gates,$(call power_ratio_command,$(FINAL_DEF),\
	    $(FAULTS_DIR)/power_ratio_open_root_gates.v,$(FAULTS_DIR)/power_ratio_open_root_gates,,\
	    $(FAULTS_DIR)/power_ratio_open_root_gates.rpt),power_ratio FAIL)

$(FAULTS_DIR)/clock_layers_trunk_on_m3.result:
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/clock_layers_trunk_on_m3.sed $(FINAL_DEF) > $(FAULTS_DIR)/clock_layers_trunk_on_m3.def
	$(call expect_fault,clock_layers_trunk_on_m3,$(call clock_layers_command,\
	    $(FAULTS_DIR)/clock_layers_trunk_on_m3.def,$(FAULTS_DIR)/clock_layers_trunk_on_m3.rpt),\
	    fault: trunk net clock_trunk_root_out has)

$(FAULTS_DIR)/floorplan_wide_die.result:
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/floorplan_wide_die.sed $(PLACED_DEF) > $(FAULTS_DIR)/floorplan_wide_die.def
	$(call expect_fault,floorplan_wide_die,python3 flow/check_floorplan.py --def $(FAULTS_DIR)/floorplan_wide_die.def \
	    --config flow/config.mk --lef $(CHECK_LEFS),FAULT floorplan_outline: die)

$(FAULTS_DIR)/decap_missing_cell.result:
	$(call expect_fault,decap_missing_cell,python3 flow/decap_capacitance.py --work $(FAULTS_DIR)/decap_missing_cell \
	    --cells DECAPx3,has no subcircuit DECAPx3_ASAP7_75t_R)

$(FAULTS_DIR)/drc_sample_one_draw.result:
	$(call expect_fault,drc_sample_one_draw,$(KLAYOUT_PYTHON) flow/drc_windows.py --min-share $(DRC_SAMPLE_SHARE) \
	    build/signoff/lovat_rwl,drc_windows FAIL: 20.0% of the windows judged)

# The report scripts read a sign-off run, so their bad inputs are damaged copies of the whole run's
# folder.
$(FAULTS_DIR)/timing_table_missing_group.result:
	@python3 tests/cases/signoff_run_copy.py --run $(SIGNOFF_RUN) --out $(FAULTS_DIR)/timing_table_missing_group/run \
	    --drop-group timing/func/SS/hold.rpt hclk
	$(call expect_fault,timing_table_missing_group,$(call timing_table_command,\
	    $(FAULTS_DIR)/timing_table_missing_group/run,$(FAULTS_DIR)/timing_table_missing_group),\
	    timing/func/SS/hold.rpt: no section of path group hclk)

$(FAULTS_DIR)/view_compare_missing_spef.result:
	@python3 tests/cases/signoff_run_copy.py --run $(SIGNOFF_RUN) --out $(FAULTS_DIR)/view_compare_missing_spef/run \
	    --drop parasitics/FF.spef
	$(call expect_fault,view_compare_missing_spef,$(call view_compare_command,\
	    $(FAULTS_DIR)/view_compare_missing_spef/run,$(FAULTS_DIR)/view_compare_missing_spef),\
	    sign-off extraction of FF)

$(FAULTS_DIR)/drc_full_m3_spacing.result:
	@mkdir -p $(FAULTS_DIR)/drc_full_m3_spacing
	@$(KLAYOUT_PYTHON) tests/cases/drc_full_m3_spacing.py --gds $(DRC_FULL_GDS) \
	    --out $(FAULTS_DIR)/drc_full_m3_spacing/final.gds
	$(call expect_fault,drc_full_m3_spacing,$(call drc_full_command,$(FAULTS_DIR)/drc_full_m3_spacing/final.gds,\
	    $(FAULTS_DIR)/drc_full_m3_spacing/work) --window 8 12,fault: M3.S.2 has)

$(FAULTS_DIR)/drc_full_missing_list.result:
	@mkdir -p $(FAULTS_DIR)/drc_full_missing_list
	@rm -f $(FAULTS_DIR)/drc_full_missing_list/drc_stock.csv
	$(call expect_fault,drc_full_missing_list,$(call drc_full_command,$(DRC_FULL_GDS),\
	    $(FAULTS_DIR)/drc_full_missing_list/work,$(FAULTS_DIR)/drc_full_missing_list/drc_stock.csv) --window 8 12,\
	    drc_full FAIL: no stock list)

$(FAULTS_DIR)/sync_settling_open_reset_sync.result:
	@mkdir -p $(FAULTS_DIR)
	@sed -f tests/cases/sync_settling_open_reset_sync.sed $(FINAL_DEF) > $(FAULTS_DIR)/sync_settling_open_reset_sync.def
	$(call expect_fault,sync_settling_open_reset_sync,TIMING_LEFS="$(CHECK_LEFS)" \
	    TIMING_DEF=$(FAULTS_DIR)/sync_settling_open_reset_sync.def TIMING_LIBERTY="$(call check_liberty,SS)" \
	    TIMING_SPEF=$(CHECK_SPEF_SS) TIMING_SDC=$(LOVAT_CONSTRAINTS) TIMING_MODE=func TIMING_ROLE=slow \
	    TIMING_REPORT=$(FAULTS_DIR)/sync_settling_open_reset_sync.rpt \
	    openroad -exit -no_splash -threads $(CHECK_THREADS) flow/sync_settling.tcl,second stage of u_core_reset_sync)

check-faults: $(FAULT_RESULTS)
	@missed=$$(grep -l missed $(FAULT_RESULTS) | wc -l); \
	if [ $$missed -ne 0 ]; then echo "check-faults: $$missed of $(words $(CHECK_FAULTS)) bad inputs not caught"; exit 1; fi; \
	echo "check-faults: all $(words $(CHECK_FAULTS)) bad inputs caught"
