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

.PHONY: all test function-ci

all: bench flow-place

# the test command: bench, coverage, mutants and the lock in sign-off for release 1.0, for the
# patched copy of release 1.1 and for release 1.2.1's copy, side by side, with the lock and design
# of the 1.2 GHz grade; then the patched bench on its bad copies, the backdoor runs of the bench,
# and the placed flow and its checks
# The patched copies are made first, so that the runs side by side find them made.
test:
	$(MAKE) --no-print-directory respin-source
	$(MAKE) --no-print-directory -j 4 function-ci eco-function-ci grade-function-ci respin-function-ci
	$(MAKE) --no-print-directory eco-bench-faults-ci bench-backdoor flow-ci

.PHONY: eco-bench-faults-ci
eco-bench-faults-ci:
	$(MAKE) --no-print-directory -j 5 eco-bench-faults

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

# the whole sign-off from committed files: release 1.0's layout and release 1.1's ECO on it, whose
# DEF is the frozen start of the 1.2 GHz grade, release 1.2.1's layout of the grade to GDS, its
# hand-off views and equivalence, the sign-off command on its configuration, the project's own
# checks, the timing table, the views against flat timing, the path classes, the synchronizers'
# settling time, the DRC deck on every window and the release's own goals; SIGNOFF_FLAGS=--record
# writes the run's figures to runs/, --release applies the release bars
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-release-1.2 signoff-release-1.1 signoff-release-1.0
signoff:
	$(MAKE) --no-print-directory signoff-release-1.2 $(respin_variables)
	$(MAKE) --no-print-directory respin-goals respin-goals-fault

# release 1.2 on the grade's own layout and configuration
signoff-release-1.2: grade-design grade-final grade-views eco-views grade-equivalence
	signoff run $(GRADE_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-check-all grade-check-floorplan grade-lef-compare
	$(MAKE) --no-print-directory grade-reports grade-classes grade-sync-settling grade-drc-full

# release 1.1 on the ECO's own layout and configuration
signoff-release-1.1: flow-final eco-layout eco-views eco-equivalence
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-check-all
	$(MAKE) --no-print-directory eco-reports eco-paths eco-decap-capacitance eco-drc-full

# release 1.0 on its own layout and configuration
signoff-release-1.0: flow-final flow-views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-all
	$(MAKE) --no-print-directory flow-timing-table flow-view-compare drc-full
