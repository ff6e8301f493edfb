include tools/idle_window_sim.mk

# The root gates and the ungated registers in the workload run's idle window, and the staging
# macros' writes over the whole run, on release 1.2.2's copy of the sources, then on its bad
# inputs. check-idle-window-as-is judges the copy as it stands and remakes nothing, so that a fault
# planted in the copy is judged as planted.
IDLE_WINDOW_COPY ?= build/release_1_2_2/src
IDLE_WINDOW_DESIGN ?= build/release_1_2_2/design.json
IDLE_WINDOW_DIR ?= build/release_1_2_2/idle_window
IDLE_WINDOW_MODELS = rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
idle_window_command = python3 checks/idle_window.py --design $(1) --models $(IDLE_WINDOW_MODELS) --work $(2) \
	--simulator "$(IDLE_WINDOW_SIMULATOR)"

.PHONY: check-idle-window check-idle-window-as-is check-idle-window-faults
check-idle-window: release-1.2.2-design
	@$(MAKE) --no-print-directory check-idle-window-as-is
	@$(MAKE) --no-print-directory check-idle-window-faults

check-idle-window-as-is:
	@mkdir -p $(IDLE_WINDOW_DIR)
	@$(call idle_window_command,$(IDLE_WINDOW_DESIGN),$(IDLE_WINDOW_DIR)) > $(IDLE_WINDOW_DIR)/check.log 2>&1; \
	    status=$$?; grep -E '^(fault: |idle_window )' $(IDLE_WINDOW_DIR)/check.log || tail -5 $(IDLE_WINDOW_DIR)/check.log; \
	    exit $$status

# the check on its bad inputs: each survivor that only a clock request, an idle register or a
# staging write shows, planted by its patch in a copy of the copy (tests/cases/README.rst)
IDLE_WINDOW_FAULTS = output_slice_busy_stuck completion_offset_every_cycle slice_early_last_inverted \
	tracker_busy_reset staging_write_enable_stuck
idle_window_says_output_slice_busy_stuck = append gate enable high on 1999 edges of the idle window
idle_window_says_completion_offset_every_cycle = u_tracker.mirror_port_offset changed on
idle_window_says_slice_early_last_inverted = u_append.slice_early_last changed on
idle_window_says_tracker_busy_reset = tracker gate enable still high 1 edge after the core reset
idle_window_says_staging_write_enable_stuck = u_mover.u_staging_low write enable asserted in

check-idle-window-faults: $(foreach fault,$(IDLE_WINDOW_FAULTS),check-idle-window-fault-$(fault))
	@echo "idle window faults: all $(words $(IDLE_WINDOW_FAULTS)) caught"

check-idle-window-fault-%:
	@test -s $(IDLE_WINDOW_DESIGN) || { echo "idle window fault $*: no design description $(IDLE_WINDOW_DESIGN)"; exit 1; }
	@rm -rf $(IDLE_WINDOW_DIR)/faults/$*
	@mkdir -p $(IDLE_WINDOW_DIR)/faults/$*
	@cp -r $(IDLE_WINDOW_COPY) $(IDLE_WINDOW_DIR)/faults/$*/src
	@patch -s -p1 -d $(IDLE_WINDOW_DIR)/faults/$*/src < tests/cases/mutant_$*.patch
	@sed 's#$(IDLE_WINDOW_COPY)/#$(IDLE_WINDOW_DIR)/faults/$*/src/#g' $(IDLE_WINDOW_DESIGN) \
	    > $(IDLE_WINDOW_DIR)/faults/$*/design.json
	@$(call idle_window_command,$(IDLE_WINDOW_DIR)/faults/$*/design.json,$(IDLE_WINDOW_DIR)/faults/$*) \
	    > $(IDLE_WINDOW_DIR)/faults/$*/check.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF -- "$(idle_window_says_$*)" $(IDLE_WINDOW_DIR)/faults/$*/check.log; then \
	    echo "idle window fault $*: caught ($(idle_window_says_$*))"; \
	else \
	    echo "idle window fault $*: exit status $$status, without \"$(idle_window_says_$*)\", see $(IDLE_WINDOW_DIR)/faults/$*/check.log"; \
	    exit 1; \
	fi
