GRADE_DIR ?= $(CURDIR)/build/grade_1200
GRADE_CONFIG = flow/config_1200.mk
GRADE_CONFIG_BASES =
GRADE_CONSTRAINTS = constraints/lovat_rwl_1200.sdc
GRADE_PERIOD_NS = 0.833
GRADE_SIGNOFF_CONFIG = signoff/lovat_rwl_1200.toml
GRADE_SIGNOFF_RUN = build/signoff/lovat_rwl_1200
GRADE_SOURCE_STEP = eco-source
GRADE_SOURCE = $(ECO_SOURCE)
GRADE_RTL = $(ECO_RTL)
GRADE_PICTURE = doc/images/lovat_rwl_1200_routed.png
GRADE_BUILD = $(patsubst $(CURDIR)/%,%,$(GRADE_DIR))

# the 1.2 GHz grade: release 1.1's patched sources, synthesized and laid out anew at the grade's
# period, in release 1.1's outline with its pins
grade_flow = $(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(GRADE_DIR) LOVAT_CONFIG=$(GRADE_CONFIG) LOVAT_CONFIG_BASES="$(GRADE_CONFIG_BASES)" \
	LOVAT_CONSTRAINTS=$(GRADE_CONSTRAINTS) LOVAT_GLOBAL_INPUTS="flow/pins_frozen.tcl build/eco/final.def" \
	RTL_SOURCES="$(GRADE_RTL)"

GRADE_STAGES = synth floorplan global place cts grt route eco final views
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-design grade-equivalence grade-early grade-picture
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_SOURCE_STEP) eco-layout
	$(grade_flow) flow-$*

# design description of the grade: the patched copy's, with the core clock at the grade's period
grade-design: $(GRADE_SOURCE_STEP)
	@mkdir -p $(GRADE_DIR)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    clock = design["clocks"][0]; assert clock["port"] == "clk"; \
	    clock["period_ns"] = clock["target_ns"] = float(sys.argv[2]); \
	    design["flow"] = {"config": sys.argv[3], "sdc": [sys.argv[4]]}; \
	    json.dump(design, open(sys.argv[5], "w"), indent=2)' \
	    $(GRADE_SOURCE)/design.json $(GRADE_PERIOD_NS) $(GRADE_CONFIG) $(GRADE_CONSTRAINTS) $(GRADE_DIR)/design.json

# equivalence of the grade's routed netlist to the patched RTL
grade-equivalence: grade-final
	$(call equivalence,$(GRADE_DIR)/final.v,$(realpath $(GRADE_DIR))/equivalence,$(GRADE_RTL),$(realpath $(GRADE_DIR))/synth/hints)

grade-early: grade-place grade-design
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_DIR)/placed.def -j 4 --out build/signoff/grade_early

# the routed layout, and the small copy for the documents
grade-picture: grade-final
	LEF_FILES="$(LEF_FILES)" DEF=$(GRADE_DIR)/final.def IMAGE=$(GRADE_DIR)/final.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
	    > $(GRADE_DIR)/final.png.log 2>&1
	convert $(GRADE_DIR)/final.png -resize 50% -colors 64 $(GRADE_PICTURE)

# the project's checks and reports on the grade's layout and its sign-off run
GRADE_CHECK_VARIABLES = SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_RUN=$(GRADE_SIGNOFF_RUN) \
	CHECK_DESIGN=$(GRADE_BUILD)/design.json FINAL_DEF=$(GRADE_BUILD)/final.def \
	FINAL_NETLIST=$(GRADE_BUILD)/final.v FINAL_SCAN_CHAINS=$(GRADE_BUILD)/scan_chains.txt \
	CHECKS_DIR=$(GRADE_BUILD)/checks REPORTS_DIR=$(GRADE_BUILD)/reports VIEWS_DIR=$(GRADE_DIR)/views \
	DRC_FULL_GDS=$(GRADE_BUILD)/final.gds DRC_FULL_DIR=$(GRADE_BUILD)/drc_full \
	LOVAT_CONSTRAINTS=$(GRADE_CONSTRAINTS) CHECK_PERIOD_NS=$(GRADE_PERIOD_NS)
.PHONY: grade-check-all grade-reports grade-drc-full grade-check-faults grade-check-floorplan
grade-check-%: grade-design
	@$(MAKE) --no-print-directory check-$* $(GRADE_CHECK_VARIABLES)

grade-check-all: grade-design
	@$(MAKE) --no-print-directory check-all $(GRADE_CHECK_VARIABLES)

grade-check-faults: grade-design
	@$(MAKE) --no-print-directory check-faults $(GRADE_CHECK_VARIABLES)

grade-reports:
	@$(MAKE) --no-print-directory flow-timing-table flow-view-compare $(GRADE_CHECK_VARIABLES)

grade-drc-full:
	@$(MAKE) --no-print-directory drc-full $(GRADE_CHECK_VARIABLES)

# the floorplan and scan check of the grade's placed design, as it stands
grade-check-floorplan:
	python3 flow/check_floorplan.py --def $(GRADE_DIR)/placed.def --config flow/config.mk $(GRADE_CONFIG_BASES) $(GRADE_CONFIG) \
	    --lef $(LEF_FILES) > $(GRADE_DIR)/placed.floorplan.txt; status=$$?; \
	    cat $(GRADE_DIR)/placed.floorplan.txt; exit $$status

# the endpoints of a routed layout that miss the grade's period, sorted into the classes of the
# grade's plan: release 1.1's layout as the start, and the grade's own
# Each corner is timed on the extraction of the sign-off run that judged the layout, named in the
# report. An extraction older than the DEF belongs to an earlier layout, so it stops the report.
GRADE_CLASS_RUNS = func:SS:slow func_fresh:SS:slow func:FF:fast
CLASSES_RUN ?= $(GRADE_SIGNOFF_RUN)
CLASSES_DIR ?= $(GRADE_BUILD)/classes
grade_classes = @mkdir -p $(2); for run in $(GRADE_CLASS_RUNS); do \
	    IFS=: read mode corner role <<< "$$run"; spef=$(3)/parasitics/$$corner.spef; \
	    test -s $$spef || { echo "classes: no extraction $$spef"; exit 1; }; \
	    test $$spef -nt $(1) || { echo "classes: $$spef is older than $(1)"; exit 1; }; \
	done; for run in $(GRADE_CLASS_RUNS); do \
	    IFS=: read mode corner role <<< "$$run"; \
	    case $$corner in SS) liberty="$(call check_liberty,SS)";; FF) liberty="$(call check_liberty,FF)";; esac; \
	    TIMING_LEFS="$(CHECK_LEFS)" TIMING_DEF=$(1) TIMING_LIBERTY="$$liberty" \
	    TIMING_SPEF=$(3)/parasitics/$$corner.spef TIMING_SDC=$(GRADE_CONSTRAINTS) TIMING_MODE=$$mode TIMING_ROLE=$$role \
	    TIMING_ENDPOINTS=$(2)/$$mode.$$corner.tsv TIMING_SETUP_BELOW=50 TIMING_HOLD_BELOW=5 \
	    openroad -exit -no_splash -threads 4 flow/endpoint_slack.tcl > $(2)/$$mode.$$corner.log 2>&1 & \
	done; wait; for run in $(GRADE_CLASS_RUNS); do \
	    IFS=: read mode corner role <<< "$$run"; \
	    grep -q '^session hold endpoints' $(2)/$$mode.$$corner.log || { echo "classes: $$mode $$corner failed, see $(2)/$$mode.$$corner.log"; exit 1; }; \
	    python3 flow/path_classes.py $(2)/$$mode.$$corner.tsv --title "$$mode at $$corner" \
	        --extraction $(3)/parasitics/$$corner.spef --setup-below 50 --hold-below 5 || exit 1; echo; \
	done | tee $(2)/classes.rst; exit $${PIPESTATUS[0]}

.PHONY: grade-classes-release-1.1 grade-classes
grade-classes-release-1.1: eco-layout
	$(call grade_classes,build/eco/final.def,build/grade_1200/classes_release_1_1,build/signoff/lovat_rwl_eco)

grade-classes:
	$(call grade_classes,$(GRADE_BUILD)/final.def,$(CLASSES_DIR),$(CLASSES_RUN))

# sign-off's lock and design checks of the grade, for CI
.PHONY: grade-function-ci
grade-function-ci: grade-design
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design --out build/signoff/$(notdir $(GRADE_SIGNOFF_RUN))_function -j 4

# the grade's LEF abstract against release 1.1's: the same outline and the same pins, shape for shape
.PHONY: grade-lef-compare
grade-lef-compare:
	python3 flow/lef_compare.py build/eco/views/lovat_rwl.lef $(GRADE_DIR)/views/lovat_rwl.lef --macro lovat_rwl

# settling time of every synchronizer's first stage at SS aged, for layout $(1) with parasitics $(3)
# and constraints $(4), into folder $(2)
sync_settling = @mkdir -p $(2); TIMING_LEFS="$(CHECK_LEFS)" TIMING_DEF=$(1) TIMING_LIBERTY="$(call check_liberty,SS)" \
	TIMING_SPEF=$(3) TIMING_SDC=$(4) TIMING_MODE=func TIMING_ROLE=slow TIMING_REPORT=$(2)/paths.rpt \
	openroad -exit -no_splash -threads 4 flow/sync_settling.tcl > $(2)/settling.log 2>&1 \
	&& grep -q '^settling summary' $(2)/settling.log || { echo "settling: failed, see $(2)/settling.log"; exit 1; }; \
	grep -E '^settling (least|summary)' $(2)/settling.log

.PHONY: grade-sync-settling-release-1.1 grade-sync-settling
grade-sync-settling-release-1.1: eco-layout
	$(call sync_settling,build/eco/final.def,build/grade_1200/settling_release_1_1/1000,$(ECO_RESULTS)/6_final.spef,constraints/lovat_rwl.sdc)
	$(call sync_settling,build/eco/final.def,build/grade_1200/settling_release_1_1/833,$(ECO_RESULTS)/6_final.spef,$(GRADE_CONSTRAINTS))

grade-sync-settling:
	$(call sync_settling,$(GRADE_BUILD)/final.def,$(GRADE_BUILD)/settling,$(firstword $(wildcard \
	    $(GRADE_SIGNOFF_RUN)/parasitics/SS.spef) $(GRADE_DIR)/orfs/results/asap7/lovat_rwl/base/6_final.spef),$(GRADE_CONSTRAINTS))
