# ============================================================================
# bench.mk : build and run the top-level testbench
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

BENCH_BUILD   ?= build/bench
BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL     := $(shell jq -r '.files[]' design.json)
BENCH_SOURCES := $(BENCH_RTL) $(wildcard macros/*.sv) $(BENCH_CELLS) tb/sandpiper_vws_tb.sv
BENCH_BINARY  := $(BENCH_BUILD)/obj/Vsandpiper_vws_tb

# Runs as test:seed, in the order of the plusargs in design.json
BENCH_RUNS := workload:1 sequential:2 one_bin:3 resets:4 reset_min:5 reuse:6 corners:7 secded:8 review:9 capture:10 boundary:11

BENCH_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
                   --top-module sandpiper_vws_tb

.PHONY: bench

$(BENCH_BINARY): $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_BUILD)
	test -f $(BENCH_CELLS)
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || (grep -m 20 '%Error' $(BENCH_BUILD)/build.log; false)

# A run passes only when its last line is BENCH PASS. Verilator's own closing
# lines start with '- ' and are skipped.
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    log=$(BENCH_BUILD)/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout 120 $(BENCH_BINARY) +test=$$test +seed=$$seed +period_ns=1.25 > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    grep -h '^FIGURE' $$log | sed "s/^/$$test: /"; \
	    grep -h '^ERROR' $$log | head -n 5 | sed "s/^/$$test: /"; \
	    printf '%-12s %-11s %6.1f s\n' $$test "$$last" $$seconds; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
