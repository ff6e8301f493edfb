ifeq ($(origin layout_script),undefined)
include tools/tools.mk
endif

HAND_OFF_DIR ?= build/release_1_2_2/views
HAND_OFF_JOBS ?= 8
HAND_OFF_KIT = $(FLOW_HOME)/platforms/asap7
HAND_OFF_LEFS = $(addprefix $(HAND_OFF_KIT)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef)

# parts: the 1.0 GHz part on release 1.1's layout and the 1.2 GHz grade on release 1.2.1's, each
# with the sign-off run whose extraction and libraries it is written on
HAND_OFF_PARTS = lovat_rwl lovat_rwl_1200
HAND_OFF_RUN_lovat_rwl ?= build/signoff/lovat_rwl_eco
HAND_OFF_LAYOUT_lovat_rwl = build/eco
HAND_OFF_STAGE_lovat_rwl = build/eco/hash/layout
HAND_OFF_SDC_lovat_rwl = lovat_rwl.sdc
HAND_OFF_RUN_lovat_rwl_1200 ?= build/signoff/lovat_rwl_1_2_1
HAND_OFF_LAYOUT_lovat_rwl_1200 = build/respin
HAND_OFF_STAGE_lovat_rwl_1200 = build/respin/hash/final
HAND_OFF_SDC_lovat_rwl_1200 = lovat_rwl_1_2_1.sdc

# conditions of the sign-off timing table, as mode_corner, and the role of each corner
HAND_OFF_CONDITIONS = func_SS func_TT func_FF func_fresh_SS func_fresh_FF shift_SS shift_TT shift_FF \
	shift_fresh_SS shift_fresh_FF
HAND_OFF_ANALYSES = late early
hand_off_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
hand_off_corner = $(lastword $(subst _, ,$(1)))
hand_off_mode = $(patsubst %_$(call hand_off_corner,$(1)),%,$(1))
hand_off_condition = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
hand_off_analysis = $(lastword $(subst _, ,$(1)))

# Liberty of corner $(1) as sign-off run $(2) reads it: the kit's cells, and its sequential cells
# in the run's own copy, whose clock gates pass the clock with the enable held
hand_off_cells = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz AO_$(vt)VT_$(1)_nldm_211120.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz, \
	$(HAND_OFF_KIT)/lib/NLDM/asap7sc7p5t_$(group)) \
	$(2)/liberty$(HAND_OFF_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
hand_off_liberty = $(call hand_off_cells,$(1),$(2)) $(HAND_OFF_KIT)/lib/NLDM/fakeram_256x128.lib \
	$(HAND_OFF_KIT)/lib/NLDM/fakeram_256x64.lib

# the views stage of release 1.2.2 for each part: all views are made afresh when the part's
# layout, the sign-off run's extraction or libraries, or these scripts change
hand_off_files = $(addprefix $(HAND_OFF_DIR)/$(1)/,lovat_rwl.gds lovat_rwl.lef lovat_rwl.v views.csv \
	$(foreach corner,SS TT FF,lovat_rwl_$(corner).spef) \
	$(foreach mode,func func_fresh shift shift_fresh,lovat_rwl_$(mode).sdc) \
	$(foreach condition,$(HAND_OFF_CONDITIONS),$(foreach analysis,$(HAND_OFF_ANALYSES),lovat_rwl_$(condition)_$(analysis).lib)))
hand_off_inputs = $(HAND_OFF_STAGE_$(1)) $(foreach corner,SS TT FF,$(HAND_OFF_RUN_$(1))/parasitics/$(corner).spef) \
	$(filter-out $(HAND_OFF_KIT)/%,$(foreach corner,SS TT FF,$(call hand_off_cells,$(corner),$(HAND_OFF_RUN_$(1))))) \
	flow/hand_off.tcl flow/hand_off.mk flow/views.tcl $(sort constraints/lovat_rwl.sdc \
	constraints/$(HAND_OFF_SDC_$(1))) constraints/grade.tcl tools/tools.mk

.PHONY: $(addprefix hand-off-views-,$(HAND_OFF_PARTS)) hand-off-files
$(addprefix hand-off-views-,$(HAND_OFF_PARTS)): hand-off-views-%:
	@mkdir -p $(HAND_OFF_DIR)/$*
	@hash=$$(cat $(call hand_off_inputs,$*) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(HAND_OFF_DIR)/work/$*/hash 2>/dev/null)" ] && ls $(call hand_off_files,$*) > /dev/null 2>&1; then \
	    echo "hand-off views $*: inputs unchanged, kept"; \
	else \
	    start=$$(date +%s); \
	    rm -rf $(HAND_OFF_DIR)/$* $(HAND_OFF_DIR)/work/$* && mkdir -p $(HAND_OFF_DIR)/$* $(HAND_OFF_DIR)/work/$*/logs; \
	    $(MAKE) --no-print-directory -f flow/hand_off.mk -j $(HAND_OFF_JOBS) HAND_OFF_PART=$* THREADS=1 \
	        HAND_OFF_DIR=$(HAND_OFF_DIR) HAND_OFF_RUN_$*=$(HAND_OFF_RUN_$*) hand-off-files || exit 1; \
	    echo $$hash > $(HAND_OFF_DIR)/work/$*/hash; \
	    echo "hand-off views $*: $$(( $$(date +%s) - start )) s"; \
	fi

ifdef HAND_OFF_PART
PART_DIR = $(HAND_OFF_DIR)/$(HAND_OFF_PART)
PART_RUN = $(HAND_OFF_RUN_$(HAND_OFF_PART))
PART_LAYOUT = $(HAND_OFF_LAYOUT_$(HAND_OFF_PART))
PART_WORK = $(HAND_OFF_DIR)/work/$(HAND_OFF_PART)
PART_LOGS = $(PART_WORK)/logs
PART_MODELS = $(filter %.lib,$(call hand_off_files,$(HAND_OFF_PART)))

hand-off-files: $(call hand_off_files,$(HAND_OFF_PART))

$(call hand_off_files,$(HAND_OFF_PART)): | $(PART_LOGS)

$(PART_LOGS):
	mkdir -p $@

$(PART_DIR)/lovat_rwl.gds: $(PART_LAYOUT)/final.gds
	cp $< $@

$(PART_DIR)/lovat_rwl_%.spef: $(PART_RUN)/parasitics/%.spef
	cp $< $@

$(PART_DIR)/lovat_rwl.lef $(PART_DIR)/lovat_rwl.v: $(PART_DIR)/lovat_rwl.%: $(PART_LAYOUT)/final.odb
	VIEW=$(if $(filter v,$*),netlist,$*) VIEW_LIBERTY="$(call hand_off_liberty,SS,$(PART_RUN))" \
	    VIEW_DATABASE=$(PART_LAYOUT)/final.odb VIEW_OUT=$@ $(call layout_script,flow/views.tcl,$(PART_LOGS)/$(notdir $@).log)

# constraints of each mode as the slow corner reads them on sign-off's extraction
$(PART_DIR)/lovat_rwl_%.sdc: $(PART_LAYOUT)/final.odb $(PART_RUN)/parasitics/SS.spef constraints/lovat_rwl.sdc \
	    constraints/$(HAND_OFF_SDC_$(HAND_OFF_PART)) constraints/grade.tcl
	VIEW=sdc VIEW_MODE=$* VIEW_ROLE=slow VIEW_LIBERTY="$(call hand_off_liberty,SS,$(PART_RUN))" \
	    VIEW_DATABASE=$(PART_LAYOUT)/final.odb VIEW_SPEF=$(PART_RUN)/parasitics/SS.spef \
	    VIEW_SDC=constraints/$(HAND_OFF_SDC_$(HAND_OFF_PART)) VIEW_OUT=$@ $(call layout_script,flow/views.tcl,$(PART_LOGS)/$(notdir $@).log)

# The models come from constraints without the board's driving cell, whose delay would otherwise
# enter every arc, that of the clock port included.
$(PART_WORK)/constraints/lovat_rwl.sdc: constraints/lovat_rwl.sdc constraints/grade.tcl
	mkdir -p $(PART_WORK)/constraints
	cp constraints/grade.tcl $(PART_WORK)/constraints/grade.tcl
	grep -v set_driving_cell constraints/lovat_rwl.sdc > $@

$(PART_WORK)/constraints/lovat_rwl_%.sdc: constraints/lovat_rwl_%.sdc $(PART_WORK)/constraints/lovat_rwl.sdc
	cp $< $@

PART_CONSTRAINTS = $(PART_WORK)/constraints/$(HAND_OFF_SDC_$(HAND_OFF_PART))

# derates of each condition, as the timer holds them once the mode's constraints are read
$(PART_WORK)/derates/%.tcl: $(PART_LAYOUT)/final.odb $(PART_CONSTRAINTS) | $(PART_LOGS)
	mkdir -p $(PART_WORK)/derates
	HAND_OFF_STEP=derates HAND_OFF_MODE=$(call hand_off_mode,$*) HAND_OFF_ROLE=$(call hand_off_role,$(call hand_off_corner,$*)) \
	    HAND_OFF_LIBERTY="$(call hand_off_liberty,$(call hand_off_corner,$*),$(PART_RUN))" \
	    HAND_OFF_DATABASE=$(PART_LAYOUT)/final.odb HAND_OFF_SDC=$(PART_CONSTRAINTS) HAND_OFF_OUT=$@ \
	    $(call layout_script,flow/hand_off.tcl,$(PART_LOGS)/derates_$(notdir $@).log)

# one model for each condition and analysis, each in a session of its own, on Liberty copies
# scaled by the condition's cell derates; the copies are removed once the model is written
.SECONDEXPANSION:
$(PART_MODELS): $(PART_DIR)/lovat_rwl_%.lib: $(PART_LAYOUT)/final.odb $(PART_CONSTRAINTS) \
	    $$(PART_WORK)/derates/$$(call hand_off_condition,$$*).tcl
	HAND_OFF_STEP=liberty HAND_OFF_DERATES=$(PART_WORK)/derates/$(call hand_off_condition,$*).tcl \
	    HAND_OFF_ANALYSIS=$(call hand_off_analysis,$*) \
	    HAND_OFF_LIBERTY="$(call hand_off_liberty,$(call hand_off_corner,$(call hand_off_condition,$*)),$(PART_RUN))" \
	    HAND_OFF_CELL_LIBERTY="$(call hand_off_cells,$(call hand_off_corner,$(call hand_off_condition,$*)),$(PART_RUN))" \
	    HAND_OFF_CELL_LEFS="$(HAND_OFF_LEFS)" HAND_OFF_OUT=$(PART_WORK)/liberty/$* \
	    tclsh flow/hand_off.tcl > $(PART_LOGS)/$(notdir $@).liberty.log 2>&1
	HAND_OFF_STEP=model HAND_OFF_DERATES=$(PART_WORK)/derates/$(call hand_off_condition,$*).tcl \
	    HAND_OFF_ANALYSIS=$(call hand_off_analysis,$*) HAND_OFF_LIBERTY=$(PART_WORK)/liberty/$* \
	    HAND_OFF_MODE=$(call hand_off_mode,$(call hand_off_condition,$*)) \
	    HAND_OFF_ROLE=$(call hand_off_role,$(call hand_off_corner,$(call hand_off_condition,$*))) \
	    HAND_OFF_DATABASE=$(PART_LAYOUT)/final.odb HAND_OFF_SDC=$(PART_CONSTRAINTS) \
	    HAND_OFF_SPEF=$(PART_RUN)/parasitics/$(call hand_off_corner,$(call hand_off_condition,$*)).spef \
	    HAND_OFF_LIBRARY=$(HAND_OFF_PART)_$* HAND_OFF_OUT=$@ $(call layout_script,flow/hand_off.tcl,$(PART_LOGS)/$(notdir $@).log)
	rm -rf $(PART_WORK)/liberty/$*

# manifest of the models, which the view check reads
$(PART_DIR)/views.csv: $(PART_MODELS)
	printf '%s\n' mode,corner,analysis,file $(foreach condition,$(HAND_OFF_CONDITIONS),$(foreach analysis,$(HAND_OFF_ANALYSES), \
	    $(call hand_off_mode,$(condition)),$(call hand_off_corner,$(condition)),$(analysis),lovat_rwl_$(condition)_$(analysis).lib)) > $@
endif
