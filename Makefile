# ============================================================================
# Makefile : build, test and sign-off entry points of Sandpiper-VWS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_JOBS ?= 8
CONFIG       := signoff/sandpiper_vws.toml

.PHONY: all test ci unit signoff-function signoff-early signoff clean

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
include eco/eco.mk

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The README's test command, and what CI runs
test: ci

ci: unit signoff-function ci-place pin-order-check signoff-early

unit: model-test unit-infra unit-front unit-sched unit-handoff

# Function group of the sign-off on version 1.1's RTL and benches, with
# coverage and mutants
signoff-function: eco-function

# Constraints and taps on the placed, stitched database
signoff-early: ci-place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/db/3_2_scan_stitch.odb --out build/signoff/ci-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Version 1.0's final database from its own sources, the ECO of version 1.1
# on it, its GDS and hand-off views, then the sign-off command and the
# project's own checks. Every step runs, and the target fails if any did.
SIGNOFF_OUT := build/signoff/full

signoff: eco-gds eco-handoff
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) > build/signoff/full.log 2>&1 || status=1; \
	tail -n 40 build/signoff/full.log; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(ECO_DB)/6_final.v || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_DB)/6_final.odb SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(ECO_DB)/6_final.odb CLOCK_SPEF=$(ECO_DB)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory occ-sim OCC_DB=$(ECO_DB)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory gatesim-standin CONFIG=$(ECO_CONFIG) GATESIM_SYNTH=$(ECO_NETLIST) \
	  GATESIM_FINAL=$(ECO_DB)/6_final.v || status=1; \
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF) || status=1; \
	exit $$status

clean:
	rm -rf build/*
