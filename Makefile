SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG = signoff/lovat_rwl.toml

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include checks/checks.mk
include flow/reports.mk
include eco/eco.mk
include flow/grade.mk
include respin/respin.mk
include release_1_2_2/release.mk

# release 1.2.2's views stage, view check, idle-window check and mutant proofs
include flow/hand_off.mk flow/view_check.mk checks/idle_window.mk tools/proofs.mk

.PHONY: all test function-ci

all: bench flow-place

# the test command: bench, coverage, mutants and the lock in sign-off for release 1.0, for the
# patched copy of release 1.1, for release 1.2.1's copy and for release 1.2.2's, side by side, with
# the lock and design of the 1.2 GHz grade; then the patched bench on its bad copies, the backdoor
# runs of the bench, and the placed flow and its checks
# The patched copies are made first, so that the runs side by side find them made.
test:
	$(MAKE) --no-print-directory release-1.2.2-source
	$(MAKE) --no-print-directory -j 5 function-ci eco-function-ci grade-function-ci respin-function-ci \
	    release-1.2.2-function-ci
	$(MAKE) --no-print-directory eco-bench-faults-ci bench-backdoor flow-ci

.PHONY: eco-bench-faults-ci
eco-bench-faults-ci:
	$(MAKE) --no-print-directory -j 5 eco-bench-faults

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

# each DEF that a sign-off target rebuilt against its md5 in the committed table
# The grade's DEF is the one that the grade's variables name, so release 1.2.1's sign-off, which
# runs release 1.2's target with its own variables, holds its own DEF.
DEF_MD5_TABLE = signoff/def_md5.csv
DEF_MD5_DEFS_1.0 = build/flow/final.def
DEF_MD5_DEFS_1.1 = $(DEF_MD5_DEFS_1.0) build/eco/final.def
DEF_MD5_DEFS_1.2 = $(DEF_MD5_DEFS_1.1) $(GRADE_BUILD)/final.def
DEF_MD5_DEFS_1.2.1 = $(DEF_MD5_DEFS_1.1) build/respin/final.def
DEF_MD5_DEFS_1.2.2 = $(DEF_MD5_DEFS_1.2.1)
def-md5-%:
	python3 flow/def_md5.py --table $(DEF_MD5_TABLE) $(DEF_MD5_DEFS_$*)

# the md5 step on its bad input: release 1.2.1's DEF with one byte changed, which must fail
# (tests/cases/README.rst)
DEF_MD5_FAULT_DIR ?= build/def_md5_fault
.PHONY: def-md5-fault
def-md5-fault:
	@mkdir -p $(DEF_MD5_FAULT_DIR)
	sed -f tests/cases/def_md5_row_moved.sed build/respin/final.def > $(DEF_MD5_FAULT_DIR)/final.def
	@python3 flow/def_md5.py --table $(DEF_MD5_TABLE) --read build/respin/final.def=$(DEF_MD5_FAULT_DIR)/final.def \
	    build/respin/final.def > $(DEF_MD5_FAULT_DIR)/def_md5.txt; \
	    status=$$?; grep -F -q 'def md5 FAIL: release 1.2.1: $(DEF_MD5_FAULT_DIR)/final.def has md5 ' $(DEF_MD5_FAULT_DIR)/def_md5.txt \
	    && [ $$status -eq 1 ] && echo "def_md5_row_moved: failed as expected" \
	    || { echo "def_md5_row_moved: the md5 step did not fail as expected"; cat $(DEF_MD5_FAULT_DIR)/def_md5.txt; exit 1; }

# the whole sign-off of release 1.2.2 from committed files: release 1.0's layout and release 1.1's
# ECO on it, whose DEF is the frozen start of the 1.2 GHz grade, release 1.2.1's layout of the grade
# to GDS, its hand-off views and equivalence, the DEF md5 step, the sign-off command on release
# 1.2.2's configuration, the project's own checks, the timing table, the views against flat timing,
# the path classes, the synchronizers' settling time, the DRC deck on every window and release
# 1.2.1's goals, all on release 1.2.1's files with release 1.2.2's sign-off run; then the views of
# both parts with their check and its bad inputs, and the idle-window check with its planted
# survivors; SIGNOFF_FLAGS=--record
# writes the run's figures to runs/, --release applies the release bars
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-release-1.2.1 signoff-release-1.2 signoff-release-1.1 signoff-release-1.0
signoff: release-1.2.2-design
	$(MAKE) --no-print-directory grade-design grade-final grade-views eco-views grade-equivalence $(respin_variables)
	$(MAKE) --no-print-directory def-md5-1.2.2 def-md5-fault
	signoff run $(RELEASE_SIGNOFF_CONFIG) -j 8 --out $(RELEASE_SIGNOFF_RUN) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-check-all grade-check-floorplan grade-lef-compare $(release_variables)
	$(MAKE) --no-print-directory grade-reports grade-classes grade-sync-settling grade-drc-full $(release_variables) \
	    CLASSES_DIR=$(RELEASE_BUILD)/classes
	$(MAKE) --no-print-directory respin-goals respin-goals-fault GOALS_RUN=$(RELEASE_SIGNOFF_RUN) \
	    GOALS_DIR=$(RELEASE_BUILD)/goals
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory hand-off-views-lovat_rwl hand-off-views-lovat_rwl_1200 $(release_view_variables)
	$(MAKE) --no-print-directory view-check-lovat_rwl view-check-lovat_rwl_1200 $(release_view_variables)
	$(MAKE) --no-print-directory view-check-faults $(release_view_variables)
	$(MAKE) --no-print-directory check-idle-window

# release 1.2.1 on the respin's own copy, layout and configuration
signoff-release-1.2.1:
	$(MAKE) --no-print-directory signoff-release-1.2 $(respin_variables)
	$(MAKE) --no-print-directory respin-goals respin-goals-fault

# release 1.2 on the grade's own layout and configuration
signoff-release-1.2: grade-design grade-final grade-views eco-views grade-equivalence
	$(MAKE) --no-print-directory def-md5-1.2
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-check-all grade-check-floorplan grade-lef-compare
	$(MAKE) --no-print-directory grade-reports grade-classes grade-sync-settling grade-drc-full

# release 1.1 on the ECO's own layout and configuration
signoff-release-1.1: flow-final eco-layout eco-views eco-equivalence
	$(MAKE) --no-print-directory def-md5-1.1
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-check-all
	$(MAKE) --no-print-directory eco-reports eco-paths eco-decap-capacitance eco-drc-full

# release 1.0 on its own layout and configuration
signoff-release-1.0: flow-final flow-views
	$(MAKE) --no-print-directory def-md5-1.0
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-all
	$(MAKE) --no-print-directory flow-timing-table flow-view-compare drc-full
