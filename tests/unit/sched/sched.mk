# ============================================================================
# sched.mk : unit tests of the scheduler units (bins, drain, merge)
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

UNIT_SCHED_BUILD  := build/rtl_sched
UNIT_SCHED_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_SCHED_RTL    := rtl/vws_pkg.sv rtl/vws_bin.sv rtl/vws_drain.sv rtl/vws_merge.sv rtl/vws_clock_gate.sv \
                     rtl/vws_secded_encode.sv rtl/vws_secded_decode.sv rtl/vws_sram_runbuf.sv
UNIT_SCHED_MODELS := macros/fakeram7_128x64.sv $(UNIT_SCHED_CELLS)
UNIT_SCHED_TESTS  := random order compare_cycle full_bin full_close peak inject stall flush conditions sustained
UNIT_SCHED_SEEDS  := 1 2 3

UNIT_SCHED_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN

# A run passes only when its log holds a PASS line
UNIT_SCHED_EXPECT = grep -h '^\(PASS\|FAIL\|ERROR\|FIGURE\|NOTE\)' $(1) | head -20 && grep -q '^PASS' $(1)

.PHONY: unit-sched unit-sched-lint unit-sched-sim unit-sched-xcheck unit-sched-bins

unit-sched: unit-sched-lint unit-sched-sim unit-sched-xcheck unit-sched-bins

# ----------------------------------------------------------------------------
# Lint, one unit at a time
# ----------------------------------------------------------------------------

unit-sched-lint:
	mkdir -p $(UNIT_SCHED_BUILD)
	for top in vws_bin vws_drain vws_merge; do \
	    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $$top \
	        tests/unit/sched/lint.vlt $(UNIT_SCHED_RTL) $(UNIT_SCHED_MODELS) \
	        > $(UNIT_SCHED_BUILD)/lint_$$top.log 2>&1 || (cat $(UNIT_SCHED_BUILD)/lint_$$top.log && exit 1); \
	done

# ----------------------------------------------------------------------------
# Bins, drain and merge with a small driver
# ----------------------------------------------------------------------------

unit-sched-sim:
	mkdir -p $(UNIT_SCHED_BUILD)
	test -f $(UNIT_SCHED_CELLS)
	$(UNIT_SCHED_VERILATOR) --top-module tb_vws_sched -Mdir $(UNIT_SCHED_BUILD)/verilator \
	    tests/unit/sched/tb_vws_sched.sv $(UNIT_SCHED_RTL) $(UNIT_SCHED_MODELS) \
	    > $(UNIT_SCHED_BUILD)/verilator_build.log 2>&1 || (tail -30 $(UNIT_SCHED_BUILD)/verilator_build.log && false)
	for test in $(UNIT_SCHED_TESTS); do \
	    for seed in $(UNIT_SCHED_SEEDS); do \
	        log=$(UNIT_SCHED_BUILD)/$${test}_$${seed}.log; \
	        timeout 120 $(UNIT_SCHED_BUILD)/verilator/Vtb_vws_sched +test=$$test +seed=$$seed > $$log 2>&1; \
	        $(call UNIT_SCHED_EXPECT,$$log) || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Four-state run on Icarus: no unknown control output after reset
# ----------------------------------------------------------------------------

unit-sched-xcheck:
	mkdir -p $(UNIT_SCHED_BUILD)
	iverilog -g2012 -o $(UNIT_SCHED_BUILD)/xcheck.vvp rtl/vws_pkg.sv tests/unit/sched/tb_vws_sched_xcheck.sv \
	    $(filter-out rtl/vws_pkg.sv,$(UNIT_SCHED_RTL)) $(UNIT_SCHED_MODELS) \
	    2> $(UNIT_SCHED_BUILD)/xcheck_compile.log || (cat $(UNIT_SCHED_BUILD)/xcheck_compile.log && false)
	timeout 120 vvp -n $(UNIT_SCHED_BUILD)/xcheck.vvp > $(UNIT_SCHED_BUILD)/xcheck.log 2>&1; \
	    $(call UNIT_SCHED_EXPECT,$(UNIT_SCHED_BUILD)/xcheck.log)

# ----------------------------------------------------------------------------
# Other bin counts, from a copy of the size package
# ----------------------------------------------------------------------------

UNIT_SCHED_BIN_COUNTS := 6 10
UNIT_SCHED_BIN_TESTS  := random order full_bin full_close peak inject

unit-sched-bins:
	for bins in $(UNIT_SCHED_BIN_COUNTS); do \
	    dir=$(UNIT_SCHED_BUILD)/bins_$$bins; \
	    mkdir -p $$dir; \
	    bits=$$(python3 -c "import math; print(max(1, math.ceil(math.log2($$bins))))"); \
	    sed -e "s/NUM_BINS *= *[0-9]*;/NUM_BINS         = $$bins;/" -e "s/BIN_BITS *= *[0-9]*;/BIN_BITS         = $$bits;/" \
	        rtl/vws_pkg.sv > $$dir/vws_pkg.sv; \
	    grep -q "NUM_BINS *= $$bins;" $$dir/vws_pkg.sv || exit 1; \
	    $(UNIT_SCHED_VERILATOR) --top-module tb_vws_sched -Mdir $$dir/verilator \
	        tests/unit/sched/tb_vws_sched.sv $$dir/vws_pkg.sv $(filter-out rtl/vws_pkg.sv,$(UNIT_SCHED_RTL)) $(UNIT_SCHED_MODELS) \
	        > $$dir/verilator_build.log 2>&1 || (tail -30 $$dir/verilator_build.log && exit 1); \
	    for test in $(UNIT_SCHED_BIN_TESTS); do \
	        log=$$dir/$${test}.log; \
	        timeout 120 $$dir/verilator/Vtb_vws_sched +test=$$test +seed=1 > $$log 2>&1; \
	        echo "NUM_BINS $$bins:"; \
	        $(call UNIT_SCHED_EXPECT,$$log) || exit 1; \
	    done; \
	done
