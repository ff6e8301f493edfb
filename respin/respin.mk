RESPIN_DIR ?= $(CURDIR)/build/respin
RESPIN_SOURCE = $(RESPIN_DIR)/src
RESPIN_PATCHES = $(sort $(wildcard respin/*.patch))
RESPIN_RTL = $(RESPIN_SOURCE)/rtl/lovat_pkg.sv $(filter-out %/lovat_pkg.sv,$(sort $(wildcard $(RESPIN_SOURCE)/rtl/*.sv)))
RESPIN_SIGNOFF_CONFIG = signoff/lovat_rwl_1_2_1.toml

# release 1.2.1: the 1.2 GHz grade laid out again, from release 1.1's patched copy with this
# release's own patches on top, by the grade's targets with its own settings and folders
respin_variables = GRADE_DIR=$(RESPIN_DIR) GRADE_CONFIG=flow/config_1_2_1.mk GRADE_CONFIG_BASES=flow/config_1200.mk \
	GRADE_CONSTRAINTS=constraints/lovat_rwl_1_2_1.sdc GRADE_SIGNOFF_CONFIG=$(RESPIN_SIGNOFF_CONFIG) \
	GRADE_SIGNOFF_RUN=build/signoff/lovat_rwl_1_2_1 GRADE_SOURCE_STEP=respin-source \
	GRADE_SOURCE=$(RESPIN_SOURCE) GRADE_RTL='$$(RESPIN_RTL)' \
	GRADE_PICTURE=doc/images/lovat_rwl_1_2_1_routed.png

# patched copy
# Release 1.1's patched copy, with this release's patches on top; the design description points
# at the copy.
RESPIN_SOURCE_INPUTS = $(ECO_DIR)/hash/source $(RESPIN_PATCHES) respin/respin.mk
.PHONY: respin-source respin-source-run
respin-source: eco-source
	@mkdir -p $(RESPIN_DIR)/hash
	@hash=$$(cat $(RESPIN_SOURCE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(RESPIN_DIR)/hash/source 2>/dev/null)" ] && ls $(RESPIN_SOURCE)/design.json > /dev/null 2>&1; then \
	    echo "respin source: inputs unchanged, kept"; \
	else \
	    rm -f $(RESPIN_DIR)/hash/source; \
	    $(MAKE) --no-print-directory respin-source-run || exit 1; \
	    echo $$hash > $(RESPIN_DIR)/hash/source; \
	fi

respin-source-run:
	rm -rf $(RESPIN_SOURCE)
	mkdir -p $(RESPIN_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(RESPIN_SOURCE)/
	for patch in $(RESPIN_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RESPIN_SOURCE) < $$patch || exit 1; done
	sed -i 's#$(patsubst $(CURDIR)/%,%,$(ECO_SOURCE))/#$(patsubst $(CURDIR)/%,%,$(RESPIN_SOURCE))/#g' $(RESPIN_SOURCE)/design.json

# every grade target of the respin
respin-%:
	@$(MAKE) --no-print-directory grade-$* $(respin_variables)

# sign-off's function checks of the respin's patched copy, for CI
.PHONY: respin-function-ci
respin-function-ci: respin-design
	signoff run $(RESPIN_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/respin_function -j 4

# the release's own goals, from a sign-off run's extraction and timing of func at SS: the port
# paths into root gate enables, the worst setup slack and the core scan ports' budget
GOALS_RUN ?= build/signoff/lovat_rwl_1_2_1
GOALS_DEF ?= build/respin/final.def
GOALS_DIR ?= build/respin/goals
.PHONY: respin-goals
respin-goals:
	@mkdir -p $(GOALS_DIR)
	@TIMING_LEFS="$(CHECK_LEFS)" TIMING_DEF=$(GOALS_DEF) TIMING_LIBERTY="$(call check_liberty,SS)" \
	    TIMING_SPEF=$(GOALS_RUN)/parasitics/SS.spef TIMING_SDC=constraints/lovat_rwl_1_2_1.sdc TIMING_MODE=func \
	    TIMING_ROLE=slow TIMING_ENDPOINTS=$(GOALS_DIR)/ports.tsv \
	    openroad -exit -no_splash -threads 4 flow/root_gate_ports.tcl > $(GOALS_DIR)/ports.log 2>&1 \
	    && grep -q '^root_gate_ports summary' $(GOALS_DIR)/ports.log \
	    || { echo "goals FAIL: the port listing failed, see $(GOALS_DIR)/ports.log"; exit 1; }
	python3 flow/goals.py --facts $(GOALS_RUN)/timing/func/SS/sta.tsv --ports $(GOALS_DIR)/ports.tsv \
	    | tee $(GOALS_DIR)/goals.txt; exit $${PIPESTATUS[0]}

# the perturbed layout: the same inputs with one stated change of placement, timed by sign-off's
# extraction and timing in a run folder of its own, and held to the same goals
PERTURBED_DIR = $(CURDIR)/build/respin_perturbed
.PHONY: respin-perturbed
respin-perturbed:
	$(MAKE) --no-print-directory grade-final grade-design $(respin_variables) GRADE_DIR=$(PERTURBED_DIR) \
	    GRADE_CONFIG=flow/config_1_2_1_perturbed.mk GRADE_CONFIG_BASES="flow/config_1200.mk flow/config_1_2_1.mk"
	signoff run $(RESPIN_SIGNOFF_CONFIG) -D respin=build/respin_perturbed --only timing \
	    --out build/signoff/respin_perturbed -j 8
	$(MAKE) --no-print-directory respin-goals GOALS_RUN=build/signoff/respin_perturbed \
	    GOALS_DEF=build/respin_perturbed/final.def GOALS_DIR=build/respin_perturbed/goals

# the goals script on its bad input: sign-off's timing table with the integer half of 833 ps on
# scan port 0, which must fail (tests/cases/README.rst)
.PHONY: respin-goals-fault
respin-goals-fault:
	@mkdir -p $(GOALS_DIR)/fault
	sed -f tests/cases/goals_integer_scan_budget.sed $(GOALS_RUN)/timing/func/SS/sta.tsv > $(GOALS_DIR)/fault/sta.tsv
	@python3 flow/goals.py --facts $(GOALS_DIR)/fault/sta.tsv --ports $(GOALS_DIR)/ports.tsv > $(GOALS_DIR)/fault/goals.txt; \
	    status=$$?; grep -q '^goals FAIL: scan budget scan_in\[0\] 416.0 ps' $(GOALS_DIR)/fault/goals.txt && [ $$status -ne 0 ] \
	    && echo "goals_integer_scan_budget: failed as expected" \
	    || { echo "goals_integer_scan_budget: the goals script did not fail as expected"; cat $(GOALS_DIR)/fault/goals.txt; exit 1; }
