SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG = signoff/lovat_rwl.toml

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include checks/checks.mk
include flow/reports.mk
include eco/eco.mk

.PHONY: all test function-ci

all: bench flow-place

# the test command: bench, coverage, mutants and the lock in sign-off for release 1.0 and for the
# patched copy of release 1.1, the patched bench on its bad copies, the backdoor runs of the bench,
# then the placed flow and its checks
test: function-ci eco-function-ci eco-bench-faults-ci bench-backdoor flow-ci

.PHONY: eco-bench-faults-ci
eco-bench-faults-ci:
	$(MAKE) --no-print-directory -j 5 eco-bench-faults

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

# the whole sign-off from committed files: release 1.0's layout to GDS, the ECO of release 1.1 on
# it, the ECO's hand-off views, the sign-off command on the ECO's configuration, the project's own
# checks, the timing table, the views against flat timing, the slack at the ECO's registers, the
# decap capacitance before and after the ECO and the DRC deck on every window;
# SIGNOFF_FLAGS=--record writes the run's figures to runs/, --release applies the release bars
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-release-1.0
signoff: flow-final eco-layout eco-views eco-equivalence
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-check-all
	$(MAKE) --no-print-directory eco-reports eco-paths eco-decap-capacitance eco-drc-full

# the same on release 1.0's own layout and configuration
signoff-release-1.0: flow-final flow-views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-all
	$(MAKE) --no-print-directory flow-timing-table flow-view-compare drc-full
