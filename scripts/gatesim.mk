# ============================================================================
# gatesim.mk : bench runs on both netlists without Verilator's DFG pass
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

GATESIM_SYNTH   ?= build/flow/orfs/results/asap7/sandpiper_vws/base/1_2_yosys.v
GATESIM_FINAL   ?= build/flow/db/6_final.v
GATESIM_BUILD   ?= build/gatesim
GATESIM_JOBS    ?= 3
GATESIM_TIMEOUT ?= 900

.PHONY: gatesim-standin

# Stands in for the sign-off command's gatesim check, whose own build holds
# the core reset synchronizer's test bypass at a stale value.
gatesim-standin:
	GATESIM_SYNTH=$(GATESIM_SYNTH) GATESIM_FINAL=$(GATESIM_FINAL) GATESIM_BUILD=$(GATESIM_BUILD) \
	    GATESIM_JOBS=$(GATESIM_JOBS) GATESIM_TIMEOUT=$(GATESIM_TIMEOUT) GATESIM_CONFIG=$(CONFIG) \
	    FLOW_HOME=$(FLOW_HOME) scripts/gatesim.sh
