# ============================================================================
# Makefile : build, test and sign-off entry points of Sandpiper-VWS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_JOBS ?= 8
CONFIG       := signoff/sandpiper_vws.toml

.PHONY: all test ci unit signoff-function signoff-early clean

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

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The README's test command, and what CI runs
test: ci

ci: unit signoff-function ci-place signoff-early

unit: model-test unit-infra unit-front unit-sched unit-handoff

# Function group of the sign-off on the RTL and benches
signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-function

# Constraints and taps on the placed, stitched database
signoff-early: ci-place
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early build/flow/db/3_2_scan_stitch.odb --out build/signoff/ci-early

clean:
	rm -rf build/*
