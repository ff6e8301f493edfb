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
include release_1_2_3/release.mk

# release 1.2.2's views stage, view check, idle-window check and mutant proofs
include flow/hand_off.mk flow/view_check.mk checks/idle_window.mk tools/proofs.mk

.PHONY: all test function-ci

all: bench flow-place

# the test command: bench, coverage, mutants and the lock in sign-off for release 1.0, for the
# patched copy of release 1.1, for release 1.2.1's copy and for release 1.2.3's, side by side, with
# the lock and design of the 1.2 GHz grade and the lock, design and bench of release 1.2.3's grade;
# then the patched benches on their bad copies, the backdoor runs of the bench, and the placed flow
# and its checks
# The patched copies are made first, so that the runs side by side find them made.
test:
	$(MAKE) --no-print-directory release-1.2.3-design
	$(MAKE) --no-print-directory -j 6 function-ci eco-function-ci grade-function-ci respin-function-ci \
	    release-1.2.3-function-ci-1000 release-1.2.3-function-ci-1200
	$(MAKE) --no-print-directory eco-bench-faults-ci release-1.2.3-bench-faults bench-backdoor flow-ci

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

# the md5 step on its bad input: a rebuilt DEF with one byte changed, which must fail
# (tests/cases/README.rst)
DEF_MD5_FAULT_DIR ?= build/def_md5_fault
DEF_MD5_FAULT_DEF ?= build/respin/final.def
DEF_MD5_FAULT_RELEASE ?= 1.2.1
.PHONY: def-md5-fault
def-md5-fault:
	@mkdir -p $(DEF_MD5_FAULT_DIR)
	sed -f tests/cases/def_md5_row_moved.sed $(DEF_MD5_FAULT_DEF) > $(DEF_MD5_FAULT_DIR)/final.def
	@python3 flow/def_md5.py --table $(DEF_MD5_TABLE) --read $(DEF_MD5_FAULT_DEF)=$(DEF_MD5_FAULT_DIR)/final.def \
	    $(DEF_MD5_FAULT_DEF) > $(DEF_MD5_FAULT_DIR)/def_md5.txt; \
	    status=$$?; grep -F -q 'def md5 FAIL: release $(DEF_MD5_FAULT_RELEASE): $(DEF_MD5_FAULT_DIR)/final.def has md5 ' $(DEF_MD5_FAULT_DIR)/def_md5.txt \
	    && [ $$status -eq 1 ] && echo "def_md5_row_moved: failed as expected" \
	    || { echo "def_md5_row_moved: the md5 step did not fail as expected"; cat $(DEF_MD5_FAULT_DIR)/def_md5.txt; exit 1; }

# the whole sign-off of release 1.2.3 from committed files: release 1.0's layout and release 1.1's
# ECO on it, whose DEF is the frozen start of both parts, both parts' layouts to GDS with their
# views and equivalence, the DEF md5 step and its bad input, the sign-off command on each part's
# configuration one after the other, each part's own checks and reports on its own sign-off run,
# release 1.2.1's goals on the grade, then the hand-off views of both parts with their check and
# its bad inputs, and the idle-window check with its planted survivors on this release's copy;
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/, --release applies the release bars
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-release-1.2.2 signoff-release-1.2.1 signoff-release-1.2 signoff-release-1.1 signoff-release-1.0
signoff: release-1.2.3-design
	$(MAKE) --no-print-directory release-1.2.3-1000-final release-1.2.3-1000-views release-1.2.3-1000-equivalence
	$(MAKE) --no-print-directory release-1.2.3-1200-final release-1.2.3-1200-views release-1.2.3-1200-equivalence eco-views
	$(MAKE) --no-print-directory def-md5-1.2.3
	$(MAKE) --no-print-directory def-md5-fault DEF_MD5_FAULT_DEF=$(RELEASE_1_2_3_BUILD)/part_1000/final.def \
	    DEF_MD5_FAULT_RELEASE=1.2.3
	signoff run $(RELEASE_1_2_3_SIGNOFF_1000) -j 8 --out $(RELEASE_1_2_3_RUN_1000) $(SIGNOFF_FLAGS)
	signoff run $(RELEASE_1_2_3_SIGNOFF_1200) -j 8 --out $(RELEASE_1_2_3_RUN_1200) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory release-1.2.3-1000-check-all release-1.2.3-1000-check-floorplan release-1.2.3-1000-lef-compare
	$(MAKE) --no-print-directory release-1.2.3-1000-reports release-1.2.3-1000-sync-settling release-1.2.3-1000-drc-full
	$(MAKE) --no-print-directory release-1.2.3-1200-check-all release-1.2.3-1200-check-floorplan release-1.2.3-1200-lef-compare
	$(MAKE) --no-print-directory release-1.2.3-1200-reports release-1.2.3-1200-classes release-1.2.3-1200-sync-settling \
	    release-1.2.3-1200-drc-full
	$(MAKE) --no-print-directory respin-goals respin-goals-fault GOALS_RUN=$(RELEASE_1_2_3_RUN_1200) \
	    GOALS_DEF=$(RELEASE_1_2_3_BUILD)/part_1200/final.def GOALS_DIR=$(RELEASE_1_2_3_BUILD)/part_1200/goals
	$(MAKE) --no-print-directory release-1.2.3-hand-off-views-lovat_rwl release-1.2.3-hand-off-views-lovat_rwl_1200
	$(MAKE) --no-print-directory release-1.2.3-view-check-lovat_rwl release-1.2.3-view-check-lovat_rwl_1200
	$(MAKE) --no-print-directory release-1.2.3-view-check-faults
	$(MAKE) --no-print-directory release-1.2.3-check-idle-window-as-is release-1.2.3-check-idle-window-faults

# release 1.2.2 on release 1.2.1's layout with its own copy and sign-off run: the project's checks
# and reports, the views of the two parts that release 1.2.2 signed off, their check and the
# idle-window check
signoff-release-1.2.2: release-1.2.2-design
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
