# the hand-off views of each part against flat timing of its routed block on sign-off's extraction,
# which fails outside the accuracy bounds and on any pin mismatch
VIEW_CHECK_DIR ?= build/release_1_2_2/view_check
VIEW_CHECK_JOBS ?= 8
VIEW_CHECK_TIMEOUT ?= 1800
VIEW_CHECK_CORNERS = SS TT FF
VIEW_CHECK_PARTS = lovat_rwl lovat_rwl_1200

# the 1.0 GHz part on release 1.1's layout
VIEW_CHECK_VIEWS_lovat_rwl ?= build/release_1_2_2/views/lovat_rwl
VIEW_CHECK_CONFIG_lovat_rwl ?= signoff/lovat_rwl_eco.toml
VIEW_CHECK_RUN_lovat_rwl ?= build/signoff/lovat_rwl_eco
VIEW_CHECK_DEF_lovat_rwl ?= build/eco/final.def
VIEW_CHECK_SDC_lovat_rwl ?= constraints/lovat_rwl.sdc
VIEW_CHECK_TODAY_lovat_rwl ?= build/eco/views

# the 1.2 GHz grade on release 1.2.1's layout
VIEW_CHECK_VIEWS_lovat_rwl_1200 ?= build/release_1_2_2/views/lovat_rwl_1200
VIEW_CHECK_CONFIG_lovat_rwl_1200 ?= signoff/lovat_rwl_1_2_1.toml
VIEW_CHECK_RUN_lovat_rwl_1200 ?= build/signoff/lovat_rwl_1_2_1
VIEW_CHECK_DEF_lovat_rwl_1200 ?= build/respin/final.def
VIEW_CHECK_SDC_lovat_rwl_1200 ?= constraints/lovat_rwl_1_2_1.sdc
VIEW_CHECK_TODAY_lovat_rwl_1200 ?= build/respin/views

# part $(1), views folder $(2), into folder $(3)
view_check_command = python3 -B flow/view_check.py --part $(1) --config $(VIEW_CHECK_CONFIG_$(1)) \
	--run $(VIEW_CHECK_RUN_$(1)) --views $(2) --def $(VIEW_CHECK_DEF_$(1)) --sdc $(VIEW_CHECK_SDC_$(1)) \
	--lefs $(CHECK_LEFS) $(foreach corner,$(VIEW_CHECK_CORNERS),--liberty $(corner) "$(call check_liberty,$(corner))") \
	--grade constraints/grade.tcl --jobs $(VIEW_CHECK_JOBS) --timeout $(VIEW_CHECK_TIMEOUT) \
	--work $(3)/work --out $(3)/view_check.rst

.PHONY: $(addprefix view-check-,$(VIEW_CHECK_PARTS))
$(addprefix view-check-,$(VIEW_CHECK_PARTS)): view-check-%:
	@mkdir -p $(VIEW_CHECK_DIR)/$*
	@$(call view_check_command,$*,$(VIEW_CHECK_VIEWS_$*),$(VIEW_CHECK_DIR)/$*)

# The check on its bad inputs (tests/cases/README.rst), each of which must fail with its message:
# today's views, whose clock-to-output arcs carry no derate, and views whose first model has lost
# the pin of mv_tlast. The second takes the part's views where the views stage has written them,
# and today's views otherwise.
# $(1) case, $(2) part, $(3) expected part of the verdict
define view_check_expect
	@$(call view_check_command,$(2),$(VIEW_CHECK_DIR)/faults/$(1)_$(2)/views,$(VIEW_CHECK_DIR)/faults/$(1)_$(2)) \
	    > $(VIEW_CHECK_DIR)/faults/$(1)_$(2)/verdict.txt; status=$$?; \
	    grep -q '^view check FAIL $(2): .*$(3)' $(VIEW_CHECK_DIR)/faults/$(1)_$(2)/verdict.txt && [ $$status -ne 0 ] \
	    && echo "view_check_$(1) $(2): failed as expected" \
	    || { echo "view_check_$(1) $(2): the view check did not fail as expected"; \
	         cat $(VIEW_CHECK_DIR)/faults/$(1)_$(2)/verdict.txt; exit 1; }
endef

view_check_underated_says = func SS clock to output, max: [0-9]* arcs over 2 ps optimistic

.PHONY: view-check-faults $(addprefix view-check-fault-underated-,$(VIEW_CHECK_PARTS)) \
	$(addprefix view-check-fault-dropped-pin-,$(VIEW_CHECK_PARTS))
view-check-faults: $(addprefix view-check-fault-underated-,$(VIEW_CHECK_PARTS)) view-check-fault-dropped-pin-lovat_rwl

$(addprefix view-check-fault-underated-,$(VIEW_CHECK_PARTS)): view-check-fault-underated-%:
	@mkdir -p $(VIEW_CHECK_DIR)/faults/underated_$*
	python3 tests/cases/view_check_todays_views.py --views $(VIEW_CHECK_TODAY_$*) \
	    --out $(VIEW_CHECK_DIR)/faults/underated_$*/views
	$(call view_check_expect,underated,$*,$(view_check_underated_says))

$(addprefix view-check-fault-dropped-pin-,$(VIEW_CHECK_PARTS)): view-check-fault-dropped-pin-%:
	@mkdir -p $(VIEW_CHECK_DIR)/faults/dropped_pin_$*
	$(if $(wildcard $(VIEW_CHECK_VIEWS_$*)/views.csv),,python3 tests/cases/view_check_todays_views.py \
	    --views $(VIEW_CHECK_TODAY_$*) --out $(VIEW_CHECK_DIR)/faults/dropped_pin_$*/base)
	python3 tests/cases/view_check_dropped_pin.py --port mv_tlast \
	    --views $(if $(wildcard $(VIEW_CHECK_VIEWS_$*)/views.csv),$(VIEW_CHECK_VIEWS_$*),$(VIEW_CHECK_DIR)/faults/dropped_pin_$*/base) \
	    --out $(VIEW_CHECK_DIR)/faults/dropped_pin_$*/views
	$(call view_check_expect,dropped_pin,$*,pins: Liberty view [^ ]* lacks port mv_tlast)
