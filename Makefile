# ============================================================================
# Makefile : build, test and sign-off entry points of Sandpiper-VWS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_JOBS ?= 8
CONFIG       := signoff/sandpiper_vws.toml

.PHONY: all test ci unit signoff-function bench-bins signoff-early signoff clean

all: test

# ----------------------------------------------------------------------------
# Fragments by area
# ----------------------------------------------------------------------------

include tests/unit/unit.mk
include model/murphi/model.mk
include model/model.mk
include tests/unit/front/front.mk
include tests/unit/sched/sched.mk
include tests/unit/handoff/handoff.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/occ.mk
include scripts/gatesim.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The README's test command, and what CI runs
test: ci

ci: unit signoff-function bench-bins ci-place pin-order-check signoff-early

unit: model-test unit-infra unit-front unit-sched unit-handoff

# Function group of the sign-off, with coverage and mutants
signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Bench runs of the defect repairs at ten bins, the top of the bin range
bench-bins:
	$(MAKE) --no-print-directory -f tb/bench.mk bench-bins

# Constraints and taps on the placed, stitched database
signoff-early: ci-place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/db/3_2_scan_stitch.odb --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Synthesis to GDS, the hand-off views, then the sign-off command and the
# project's own checks on the final block. Every step runs, and the target
# fails if any did.
SIGNOFF_OUT := build/signoff/full

signoff: gds handoff
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) > build/signoff/full.log 2>&1 || status=1; \
	tail -n 40 build/signoff/full.log; \
	$(MAKE) --no-print-directory xcheck NETLIST=build/flow/db/6_final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=build/flow/db/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory occ-sim OCC_DB=build/flow/db/6_final.odb || status=1; \
	$(MAKE) --no-print-directory gatesim-standin || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

clean:
	rm -rf build/*
