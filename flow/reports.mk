SIGNOFF_RUN ?= build/signoff/lovat_rwl
REPORTS_DIR ?= build/reports
REPORT_JOBS ?= 6
REPORT_TIMEOUT ?= 1800
REPORT_CORNERS = SS TT FF
report_liberty = $(foreach corner,$(REPORT_CORNERS),--liberty $(corner) "$(call check_liberty,$(corner))")

# Both reports read a finished sign-off run and the files it was made from, and rebuild nothing.

# worst slacks and paths of the sign-off run, with TNS from own sessions on its extraction
.PHONY: flow-timing-table
flow-timing-table:
	@mkdir -p $(REPORTS_DIR)
	@python3 -B flow/timing_table.py --config $(SIGNOFF_CONFIG) --run $(SIGNOFF_RUN) --def $(FINAL_DEF) \
	    --lefs $(CHECK_LEFS) $(report_liberty) --sdc constraints/lovat_rwl.sdc --jobs $(REPORT_JOBS) \
	    --timeout $(REPORT_TIMEOUT) --work $(REPORTS_DIR)/timing --log $(REPORTS_DIR)/timing_table.log \
	    --out $(REPORTS_DIR)/timing_table.rst

# the hand-off Liberty views against flat timing of the routed design, port by port
REPORT_VIEWS ?= $(patsubst $(CURDIR)/%,%,$(VIEWS_DIR))
.PHONY: flow-view-compare
flow-view-compare:
	@mkdir -p $(REPORTS_DIR)
	@python3 -B flow/view_compare.py --config $(SIGNOFF_CONFIG) --run $(SIGNOFF_RUN) --views $(REPORT_VIEWS) \
	    --def $(FINAL_DEF) --lefs $(CHECK_LEFS) $(report_liberty) --sdc constraints/lovat_rwl.sdc \
	    --grade constraints/grade.tcl --jobs $(REPORT_JOBS) --timeout $(REPORT_TIMEOUT) \
	    --work $(REPORTS_DIR)/view_compare --log $(REPORTS_DIR)/view_compare.log \
	    --out $(REPORTS_DIR)/view_compare.rst
