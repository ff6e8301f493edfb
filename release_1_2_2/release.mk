RELEASE_DIR ?= $(CURDIR)/build/release_1_2_2
RELEASE_SOURCE = $(RELEASE_DIR)/src
RELEASE_BUILD = $(patsubst $(CURDIR)/%,%,$(RELEASE_DIR))
RELEASE_PATCHES = $(sort $(wildcard release_1_2_2/*.patch))
RELEASE_SIGNOFF_CONFIG = signoff/lovat_rwl_1_2_2.toml
RELEASE_SIGNOFF_RUN = build/signoff/lovat_rwl_1_2_2

# release 1.2.2 on release 1.2.1's netlist, layout and GDS, with its own copy of the sources
# The grade's checks and reports run on release 1.2.1's files and read this release's sign-off run.
release_variables = $(respin_variables) GRADE_SIGNOFF_CONFIG=$(RELEASE_SIGNOFF_CONFIG) \
	GRADE_SIGNOFF_RUN=$(RELEASE_SIGNOFF_RUN)

# The views of both parts and their check read sign-off's extraction of the layout that each part
# is: release 1.1's from its parasitics run, release 1.2.1's from this release's sign-off run.
release_view_variables = HAND_OFF_RUN_lovat_rwl=$(ECO_PARASITICS_RUN) HAND_OFF_RUN_lovat_rwl_1200=$(RELEASE_SIGNOFF_RUN) \
	VIEW_CHECK_RUN_lovat_rwl=$(ECO_PARASITICS_RUN) VIEW_CHECK_CONFIG_lovat_rwl_1200=$(RELEASE_SIGNOFF_CONFIG) \
	VIEW_CHECK_RUN_lovat_rwl_1200=$(RELEASE_SIGNOFF_RUN)

# patched copy
# Release 1.2.1's patched copy, with this release's patches on top. The respin's copy and folder
# stay as release 1.2.1 was signed off with them.
RELEASE_SOURCE_INPUTS = $(RESPIN_DIR)/hash/source $(RELEASE_PATCHES) release_1_2_2/release.mk
.PHONY: release-1.2.2-source release-1.2.2-source-run release-1.2.2-design
release-1.2.2-source: respin-source
	@mkdir -p $(RELEASE_DIR)/hash
	@hash=$$(cat $(RELEASE_SOURCE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(RELEASE_DIR)/hash/source 2>/dev/null)" ] && ls $(RELEASE_SOURCE)/design.json > /dev/null 2>&1; then \
	    echo "release 1.2.2 source: inputs unchanged, kept"; \
	else \
	    rm -f $(RELEASE_DIR)/hash/source; \
	    $(MAKE) --no-print-directory release-1.2.2-source-run || exit 1; \
	    echo $$hash > $(RELEASE_DIR)/hash/source; \
	fi

release-1.2.2-source-run:
	rm -rf $(RELEASE_SOURCE)
	mkdir -p $(RELEASE_SOURCE)
	cp -r $(RESPIN_SOURCE)/rtl $(RESPIN_SOURCE)/tb $(RESPIN_SOURCE)/design.json $(RELEASE_SOURCE)/
	for patch in $(RELEASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RELEASE_SOURCE) < $$patch || exit 1; done
	sed -i 's#$(patsubst $(CURDIR)/%,%,$(RESPIN_SOURCE))/#$(patsubst $(CURDIR)/%,%,$(RELEASE_SOURCE))/#g' $(RELEASE_SOURCE)/design.json

# design description: release 1.2.1's, made by the grade's step from this release's copy
release-1.2.2-design:
	@$(MAKE) --no-print-directory grade-design $(respin_variables) GRADE_DIR=$(RELEASE_DIR) \
	    GRADE_SOURCE=$(RELEASE_SOURCE) GRADE_SOURCE_STEP=release-1.2.2-source

# sign-off's function checks of this release's copy, for CI
.PHONY: release-1.2.2-function-ci
release-1.2.2-function-ci: release-1.2.2-design
	signoff run $(RELEASE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/release_1_2_2_function -j 4

# sign-off's extraction of release 1.1's layout, which the 1.0 GHz part's views read: the
# parasitics check alone, whose run also times every mode at every corner
ECO_PARASITICS_RUN = build/signoff/eco_parasitics
.PHONY: eco-parasitics
eco-parasitics: eco-layout eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only parasitics --out $(ECO_PARASITICS_RUN) -j 4
	@for corner in SS TT FF; do test -s $(ECO_PARASITICS_RUN)/parasitics/$$corner.spef \
	    || { echo "eco parasitics: no $$corner.spef in $(ECO_PARASITICS_RUN)/parasitics"; exit 1; }; done
