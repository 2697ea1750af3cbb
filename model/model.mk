# ============================================================================
# model.mk : reference model, its cases and the case bench
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

CASE_BINS    ?= 6
CASE_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASE_PERIOD  := 1.25
CASE_LIMIT   := 60

# One line per bench run, the same plusargs as the sign-off configuration
CASE_BUILD := build/cases
CASE_RUNS  := \
  +cases=sequential_granules,equal_address~+seed=1 \
  +cases=random_bins,store_limit~+seed=2~+gaps=20~+backpressure=20 \
  +cases=configuration_v1_1,malformed_beats,error_inject,watermark_hold,stalled_victim_v1_1,full_bin~+seed=3~+gaps=10~+backpressure=40 \
  +cases=extent_boundary,sequential_granules~+seed=4~+gaps=20~+backpressure=30

CASE_VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module vws_case_tb

.PHONY: cases model-test case-bench

# ----------------------------------------------------------------------------
# Expected outcomes
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py --bins $(CASE_BINS)

model-test:
	python3 -m pytest -q model/tests

# ----------------------------------------------------------------------------
# Case bench on the RTL
# ----------------------------------------------------------------------------

# A run passes only when its last line is BENCH PASS
case-bench:
	mkdir -p $(CASE_BUILD)
	test -f $(CASE_CELLS)
	python3 model/make_cases.py --bins $(CASE_BINS) --version 1.1 --check
	verilator $(CASE_VERILATOR_FLAGS) -Mdir $(CASE_BUILD)/obj \
	    tb/vws_case_tb.sv $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    macros/*.sv $(CASE_CELLS) > $(CASE_BUILD)/build.log 2>&1 || (tail -30 $(CASE_BUILD)/build.log && false)
	@status=0; number=0; \
	for run in $(CASE_RUNS); do \
	  number=$$((number + 1)); \
	  log=$(CASE_BUILD)/run_$$number.log; \
	  timeout $(CASE_LIMIT) $(CASE_BUILD)/obj/Vvws_case_tb $$(echo $$run | tr '~' ' ') +period_ns=$(CASE_PERIOD) > $$log 2>&1; \
	  grep -v '^- ' $$log | grep -m 10 '^ERROR' || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "CASE RUN $$number PASS $$(echo $$run | tr '~' ' ')"; \
	  else \
	    echo "CASE RUN $$number FAIL $$(echo $$run | tr '~' ' '), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
