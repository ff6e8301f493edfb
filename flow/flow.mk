include tools/tools.mk

FLOW_DIR ?= $(CURDIR)/build/flow
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/lovat_rwl/base
ORFS_LOGS = $(FLOW_DIR)/orfs/logs/asap7/lovat_rwl/base
ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/asap7/lovat_rwl/base
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LEF_FILES = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef

SYNTH_INPUTS = $(RTL_SOURCES) $(wildcard constraints/*) $(TOOL_SCRIPTS)
FLOORPLAN_INPUTS = $(FLOW_DIR)/hash/synth $(sort flow/config.mk $(LOVAT_CONFIG_BASES) $(LOVAT_CONFIG)) flow/scan_swap.tcl flow/regions.tcl \
	flow/floorplan.tcl flow/pdn.tcl $(wildcard constraints/*) $(TOOL_SCRIPTS)
GLOBAL_INPUTS = $(FLOW_DIR)/hash/floorplan flow/pins.tcl flow/scan_stitch.tcl $(LOVAT_GLOBAL_INPUTS)
PLACE_INPUTS = $(FLOW_DIR)/hash/global flow/check_layout.tcl
CTS_INPUTS = $(FLOW_DIR)/hash/place flow/clock.tcl flow/post_cts.tcl flow/report.tcl tools/layout_hooks.tcl
GRT_INPUTS = $(FLOW_DIR)/hash/cts flow/post_grt.tcl
ROUTE_INPUTS = $(FLOW_DIR)/hash/grt flow/decap.tcl
ECO_INPUTS = $(FLOW_DIR)/hash/route flow/eco.tcl
FINAL_INPUTS = $(FLOW_DIR)/hash/eco flow/final_rc.tcl

# Runs stage $(1) unless the content of its inputs $(2), the stage before included, hashes as it
# did when the stage last ended well and its outputs $(3) are still there.
define stage
	@mkdir -p $(FLOW_DIR)/hash
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(FLOW_DIR)/hash/$(1) 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(FLOW_DIR)/hash/$(1); \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow-$(1)-run || exit 1; \
	    echo $$hash > $(FLOW_DIR)/hash/$(1); \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-global flow-place flow-cts flow-grt flow-route flow-eco flow-final
flow-synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(FLOW_DIR)/synth/lovat_rwl.v)

flow-floorplan: flow-synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def)

flow-global: flow-floorplan
	$(call stage,global,$(GLOBAL_INPUTS),$(FLOW_DIR)/global.odb $(FLOW_DIR)/global.def)

flow-place: flow-global
	$(call stage,place,$(PLACE_INPUTS),$(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def)

flow-cts: flow-place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def)

flow-grt: flow-cts
	$(call stage,grt,$(GRT_INPUTS),$(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt.def)

flow-route: flow-grt
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.def)

flow-eco: flow-route
	$(call stage,eco,$(ECO_INPUTS),$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def)

flow-final: flow-eco
	$(call stage,final,$(FINAL_INPUTS),$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds)

# synthesis
.PHONY: flow-synth-run flow-floorplan-run flow-global-run flow-place-run flow-cts-run flow-grt-run \
	flow-route-run flow-eco-run flow-final-run
flow-synth-run:
	rm -rf $(FLOW_DIR)/synth
	mkdir -p $(FLOW_DIR)/synth
	$(call synthesize,$(FLOW_DIR)/synth)

# floorplan, SRAMs, taps and power grid
# The netlist and a constraint file that sources the committed one stand in for the ORFS
# synthesis step, which this flow does not run.
flow-floorplan-run:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/floorplan.* $(FLOW_DIR)/global.* $(FLOW_DIR)/placed.*
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_DIR)/synth/lovat_rwl.v $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(LOVAT_CONSTRAINTS)" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(orfs) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOW_DIR)/floorplan.odb
	$(call write_views,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/floorplan)

# first global placement and scan stitching, pins, global placement with timing
flow-global-run:
	rm -f $(FLOW_DIR)/global.* $(FLOW_DIR)/placed.*
	$(orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/global.odb
	$(call write_views,$(FLOW_DIR)/global.odb,$(FLOW_DIR)/global)

# repair of slew and load, detailed placement, and the checks on the result
flow-place-run:
	rm -f $(FLOW_DIR)/placed.*
	$(orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(check_layout)
	cp $(ORFS_LOGS)/3_checks.log $(FLOW_DIR)/placed.checks.log
	cp $(ORFS_RESULTS)/3_place.odb $(FLOW_DIR)/placed.odb
	cp $(ORFS_RESULTS)/scan_chains.txt $(FLOW_DIR)/scan_chains.txt
	$(call write_views,$(FLOW_DIR)/placed.odb,$(FLOW_DIR)/placed)

# trunk, root gates and leaf trees, then timing repair against the built tree
flow-cts-run:
	rm -f $(FLOW_DIR)/cts.*
	$(orfs) do-4_1_cts do-4_cts
	$(call stage_report,4_cts)
	cp $(ORFS_REPORTS)/4_cts_figures.rpt $(FLOW_DIR)/cts.figures.rpt
	cp $(ORFS_RESULTS)/4_cts.odb $(FLOW_DIR)/cts.odb
	$(call write_views,$(FLOW_DIR)/cts.odb,$(FLOW_DIR)/cts)

# global routing, with repair on its parasitics; it stops on overflow, or on timing too far
# from met for detailed routing
flow-grt-run:
	rm -f $(FLOW_DIR)/grt.*
	$(orfs) do-5_1_grt
	$(call stage_report,5_1_grt)
	cp $(ORFS_REPORTS)/5_1_grt_figures.rpt $(FLOW_DIR)/grt.figures.rpt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(FLOW_DIR)/grt.odb
	$(call write_views,$(FLOW_DIR)/grt.odb,$(FLOW_DIR)/grt)

# detailed routing with antenna repair, filler cells, and extraction for the ECO
flow-route-run:
	rm -f $(FLOW_DIR)/route.* $(ORFS_RESULTS)/5_3_fillcell.spef
	$(orfs) do-5_2_route do-5_3_fillcell
	$(call stage_report,5_3_fillcell,5_1_grt)
	cp $(ORFS_REPORTS)/5_3_fillcell_figures.rpt $(FLOW_DIR)/route.figures.rpt
	echo "router violations $$(grep -c '^violation type' $(ORFS_REPORTS)/5_route_drc.rpt)" >> $(FLOW_DIR)/route.figures.rpt
	cp $(ORFS_RESULTS)/5_3_fillcell.odb $(FLOW_DIR)/route.odb
	$(call write_views,$(FLOW_DIR)/route.odb,$(FLOW_DIR)/route)

# repair of the last violations on the routed database and its parasitics
flow-eco-run:
	rm -f $(FLOW_DIR)/eco.* $(ORFS_RESULTS)/5_route.* $(ORFS_REPORTS)/5_4_eco_drc.rpt
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call stage_report,5_route)
	cp $(ORFS_REPORTS)/5_route_figures.rpt $(FLOW_DIR)/eco.figures.rpt
	echo "router violations $$(cat $(ORFS_REPORTS)/5_4_eco_drc.rpt 2>/dev/null | grep -c '^violation type')" \
	    >> $(FLOW_DIR)/eco.figures.rpt
	cp $(ORFS_RESULTS)/5_route.odb $(FLOW_DIR)/eco.odb
	$(call write_views,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/eco)

# final database, report and the GDS merge; the kit gives no metal fill rules, so the fill step
# passes the routed database on
flow-final-run:
	rm -f $(FLOW_DIR)/final.* $(ORFS_RESULTS)/6_*
	$(orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call stage_report,6_final)
	cp $(ORFS_REPORTS)/6_final_figures.rpt $(FLOW_DIR)/final.figures.rpt
	cp $(ORFS_RESULTS)/6_final.odb $(FLOW_DIR)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_DIR)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_DIR)/final.gds

# checks of the placed design for CI
.PHONY: flow-check-floorplan flow-equivalence flow-early flow-picture flow-ci
flow-check-floorplan: flow-place
	python3 flow/check_floorplan.py --def $(FLOW_DIR)/placed.def --config flow/config.mk \
	    --lef $(LEF_FILES) > $(FLOW_DIR)/placed.floorplan.txt; status=$$?; \
	    cat $(FLOW_DIR)/placed.floorplan.txt; exit $$status

flow-equivalence: flow-place
	$(call equivalence,$(FLOW_DIR)/placed.v,$(realpath $(FLOW_DIR))/equivalence)

flow-early: flow-place
	signoff run signoff/lovat_rwl.toml --early $(FLOW_DIR)/placed.def -j 4

flow-picture: flow-place
	LEF_FILES="$(LEF_FILES)" DEF=$(FLOW_DIR)/placed.def IMAGE=$(FLOW_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/placed.png.log 2>&1

flow-ci: flow-place flow-check-floorplan flow-equivalence flow-early

include flow/views.mk

# picture of the routed layout, and the small copy that the README shows
flow-picture-final: flow-final
	LEF_FILES="$(LEF_FILES)" DEF=$(FLOW_DIR)/final.def IMAGE=$(FLOW_DIR)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(FLOW_DIR)/final.png.log 2>&1
	convert $(FLOW_DIR)/final.png -resize 50% -colors 64 doc/images/lovat_rwl_routed.png

# placement by unit, and the wire length of the nets on the macros' pins, placed and routed
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: flow-picture-units flow-macro-nets
flow-picture-units: flow-place
	$(KLAYOUT_PYTHON) flow/picture_units.py --def $(FLOW_DIR)/placed.def --lef $(LEF_FILES) \
	    --image $(FLOW_DIR)/placed_units.png
	convert $(FLOW_DIR)/placed_units.png -colors 64 doc/images/lovat_rwl_units.png

flow-macro-nets: flow-place
	for stage in placed $(if $(wildcard $(FLOW_DIR)/final.def),final); do \
	    LEF_FILES="$(LEF_FILES)" DEF=$(FLOW_DIR)/$$stage.def WORK=$(FLOW_DIR)/macro_nets REPORT=$(FLOW_DIR)/$$stage.macro_nets.txt \
	        openroad -exit -no_splash -threads $(THREADS) flow/macro_nets.tcl > $(FLOW_DIR)/$$stage.macro_nets.log 2>&1 \
	        || exit 1; \
	    cat $(FLOW_DIR)/$$stage.macro_nets.txt; \
	done

# capacitance of the decap cells of the final layout, from ngspice runs of the kit's cell netlists
.PHONY: flow-decap-capacitance
flow-decap-capacitance: flow-final
	python3 flow/decap_capacitance.py --work $(FLOW_DIR)/decap_capacitance --corners TT SS --flavours R \
	    --jobs 2 --def $(FLOW_DIR)/final.def --out $(FLOW_DIR)/decap_capacitance.csv
