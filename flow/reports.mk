SIGNOFF_RUN ?= build/signoff/lovat_rwl
REPORTS_DIR ?= build/reports
REPORT_JOBS ?= 6
REPORT_TIMEOUT ?= 1800
REPORT_CORNERS = SS TT FF
report_liberty = $(foreach corner,$(REPORT_CORNERS),--liberty $(corner) "$(call check_liberty,$(corner))")

# Both reports read a finished sign-off run and the files it was made from, and rebuild nothing.

# worst slacks and paths of sign-off run $(1), with TNS from own sessions on its extraction, into
# folder $(2)
timing_table_command = python3 -B flow/timing_table.py --config $(SIGNOFF_CONFIG) --run $(1) --def $(FINAL_DEF) \
	--lefs $(CHECK_LEFS) $(report_liberty) --sdc $(LOVAT_CONSTRAINTS) --jobs $(REPORT_JOBS) \
	--timeout $(REPORT_TIMEOUT) --work $(2)/timing --log $(2)/timing_table.log --out $(2)/timing_table.rst

.PHONY: flow-timing-table
flow-timing-table:
	@mkdir -p $(REPORTS_DIR)
	@$(call timing_table_command,$(SIGNOFF_RUN),$(REPORTS_DIR))

# the hand-off Liberty views against flat timing of the routed design, port by port, with sign-off
# run $(1), into folder $(2)
REPORT_VIEWS ?= $(patsubst $(CURDIR)/%,%,$(VIEWS_DIR))
view_compare_command = python3 -B flow/view_compare.py --config $(SIGNOFF_CONFIG) --run $(1) --views $(REPORT_VIEWS) \
	--def $(FINAL_DEF) --lefs $(CHECK_LEFS) $(report_liberty) --sdc $(LOVAT_CONSTRAINTS) \
	--grade constraints/grade.tcl --jobs $(REPORT_JOBS) --timeout $(REPORT_TIMEOUT) \
	--work $(2)/view_compare --log $(2)/view_compare.log --out $(2)/view_compare.rst

.PHONY: flow-view-compare
flow-view-compare:
	@mkdir -p $(REPORTS_DIR)
	@$(call view_compare_command,$(SIGNOFF_RUN),$(REPORTS_DIR))
