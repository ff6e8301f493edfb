VIEWS_DIR = $(FLOW_DIR)/views
VIEW_KIT = $(FLOW_HOME)/platforms/asap7
VIEW_SRAM_LIBERTY = $(VIEW_KIT)/lib/NLDM/fakeram_256x128.lib $(VIEW_KIT)/lib/NLDM/fakeram_256x64.lib
VIEW_CORNERS = SS TT FF
VIEW_MODES = func func_fresh shift shift_fresh
VIEW_INPUTS = $(FLOW_DIR)/final.odb flow/views.tcl flow/views.mk

# Liberty of kit corner $(1), every Vt, with the typical-only SRAM views
view_liberty = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib, \
	$(VIEW_KIT)/lib/NLDM/asap7sc7p5t_$(group))) $(VIEW_SRAM_LIBERTY)
view_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

VIEW_FILES = $(VIEWS_DIR)/lovat_rwl.gds $(VIEWS_DIR)/lovat_rwl.lef $(VIEWS_DIR)/lovat_rwl.v \
	$(VIEWS_DIR)/lovat_rwl.spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lovat_rwl_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lovat_rwl_$(mode).sdc)
VIEWS_STAGE_INPUTS = $(FLOW_DIR)/hash/final flow/views.tcl flow/views.mk \
	$(sort constraints/lovat_rwl.sdc $(LOVAT_CONSTRAINTS)) constraints/grade.tcl tools/tools.mk

# hand-off views of the final layout, a stage like the others: all are made afresh when the content
# of the final stage or of these scripts changes
.PHONY: flow-views flow-views-run flow-view-files
flow-views: flow-final
	$(call stage,views,$(VIEWS_STAGE_INPUTS),$(VIEW_FILES))

flow-views-run:
	rm -rf $(VIEWS_DIR)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(FLOW_DIR) flow-view-files

flow-view-files: $(VIEW_FILES)

$(VIEWS_DIR)/lovat_rwl.gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The timing views come from constraints without the board's driving cell, whose delay would
# otherwise enter every arc of the model. A grade's own constraint file sources the copy.
VIEW_CONSTRAINTS = $(VIEWS_DIR)/constraints/$(notdir $(LOVAT_CONSTRAINTS))
$(VIEWS_DIR)/constraints/lovat_rwl.sdc: constraints/lovat_rwl.sdc constraints/grade.tcl
	mkdir -p $(VIEWS_DIR)/constraints
	cp constraints/grade.tcl $(VIEWS_DIR)/constraints/grade.tcl
	grep -v set_driving_cell constraints/lovat_rwl.sdc > $@

$(VIEWS_DIR)/constraints/lovat_rwl_%.sdc: constraints/lovat_rwl_%.sdc $(VIEWS_DIR)/constraints/lovat_rwl.sdc
	cp $< $@

$(VIEWS_DIR)/lovat_rwl.lef $(VIEWS_DIR)/lovat_rwl.v $(VIEWS_DIR)/lovat_rwl.spef: $(VIEWS_DIR)/lovat_rwl.%: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_DIR)
	VIEW=$(if $(filter v,$*),netlist,$*) VIEW_LIBERTY="$(call view_liberty,SS)" VIEW_DATABASE=$(FLOW_DIR)/final.odb \
	    VIEW_RULES=$(VIEW_KIT)/rcx_patterns.rules VIEW_OUT=$@ $(call layout_script,flow/views.tcl,$@.log)

# one session for each corner, so that each view holds its own corner's delays
$(VIEWS_DIR)/lovat_rwl_%.lib: $(VIEW_INPUTS) $(VIEWS_DIR)/lovat_rwl.spef $(VIEW_CONSTRAINTS)
	VIEW=lib VIEW_CORNER=$* VIEW_ROLE=$(call view_role,$*) VIEW_MODE=func VIEW_LIBERTY="$(call view_liberty,$*)" \
	    VIEW_DATABASE=$(FLOW_DIR)/final.odb VIEW_SPEF=$(VIEWS_DIR)/lovat_rwl.spef \
	    VIEW_SDC=$(VIEW_CONSTRAINTS) VIEW_OUT=$@ $(call layout_script,flow/views.tcl,$@.log)

# constraints of each mode as the slow corner reads them, port budgets against the built tree
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lovat_rwl_$(mode).sdc): $(VIEWS_DIR)/lovat_rwl_%.sdc: $(VIEW_INPUTS) \
	    $(VIEWS_DIR)/lovat_rwl.spef $(LOVAT_CONSTRAINTS) constraints/lovat_rwl.sdc constraints/grade.tcl
	VIEW=sdc VIEW_MODE=$* VIEW_ROLE=slow VIEW_LIBERTY="$(call view_liberty,SS)" \
	    VIEW_DATABASE=$(FLOW_DIR)/final.odb VIEW_SPEF=$(VIEWS_DIR)/lovat_rwl.spef \
	    VIEW_SDC=$(LOVAT_CONSTRAINTS) VIEW_OUT=$@ $(call layout_script,flow/views.tcl,$@.log)
