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

eco-synth-run: RTL_SOURCES = $(ECO_RTL)
eco-synth-run:
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_DIR)/synth)
