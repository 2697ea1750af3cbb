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
BENCH_RUNS := workload:1 sequential:2 one_bin:3 resets:4 reset_min:5 reuse:6 corners:7 secded:8 review:9 capture:10 boundary:11 reset_spacing:12

BENCH_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
                   --top-module sandpiper_vws_tb

.PHONY: bench bench-bins

$(BENCH_BINARY): $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_BUILD)
	test -f $(BENCH_CELLS)
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/obj $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || (grep -m 20 '%Error' $(BENCH_BUILD)/build.log; false)

# A run passes only when its last line is BENCH PASS. Verilator's own closing
# lines start with '- ' and are skipped.
# $(1) binary, $(2) build folder, $(3) runs
define BENCH_RUN_ALL
	@status=0; \
	for run in $(3); do \
	    test=$${run%%:*}; seed=$${run##*:}; \
	    log=$(2)/$$test.log; \
	    start=$$(date +%s.%N); \
	    timeout 120 $(1) +test=$$test +seed=$$seed +period_ns=1.25 > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    grep -h '^FIGURE' $$log | sed "s/^/$$test: /"; \
	    grep -h '^ERROR' $$log | head -n 5 | sed "s/^/$$test: /"; \
	    printf '%-14s %-11s %6.1f s\n' $$test "$$last" $$seconds; \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status
endef

bench: $(BENCH_BINARY)
	$(call BENCH_RUN_ALL,$(BENCH_BINARY),$(BENCH_BUILD),$(BENCH_RUNS))

# ----------------------------------------------------------------------------
# Ten bins, from a copy of the size package
# ----------------------------------------------------------------------------

BENCH_BINS_BUILD  := $(BENCH_BUILD)/bins_10
BENCH_BINS_BINARY := $(BENCH_BINS_BUILD)/obj/Vsandpiper_vws_tb
BENCH_BINS_RUNS   := full_store:13 reset_spacing:12 secded:8

$(BENCH_BINS_BINARY): $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_BINS_BUILD)
	test -f $(BENCH_CELLS)
	sed -e "s/\(NUM_BINS *= *\)[0-9]*/\110/" -e "s/\(BIN_BITS *= *\)[0-9]*/\14/" rtl/vws_pkg.sv > $(BENCH_BINS_BUILD)/vws_pkg.sv
	grep -q "NUM_BINS *= *10;" $(BENCH_BINS_BUILD)/vws_pkg.sv
	grep -q "BIN_BITS *= *4;" $(BENCH_BINS_BUILD)/vws_pkg.sv
	$(BENCH_VERILATOR) -Mdir $(BENCH_BINS_BUILD)/obj $(BENCH_BINS_BUILD)/vws_pkg.sv $(filter-out rtl/vws_pkg.sv,$(BENCH_SOURCES)) \
	    > $(BENCH_BINS_BUILD)/build.log 2>&1 || (grep -m 20 '%Error' $(BENCH_BINS_BUILD)/build.log; false)

# The bench takes the bin count from IDENT, so each log must show ten bins
bench-bins: $(BENCH_BINS_BINARY)
	$(call BENCH_RUN_ALL,$(BENCH_BINS_BINARY),$(BENCH_BINS_BUILD),$(BENCH_BINS_RUNS))
	for run in $(BENCH_BINS_RUNS); do grep -q '^NOTE 10 bins' $(BENCH_BINS_BUILD)/$${run%%:*}.log || exit 1; done
