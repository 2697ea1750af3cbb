# ============================================================================
# unit.mk : unit tests of wrappers, macro models and clock controller
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

UNIT_INFRA_BUILD   := build/unit-infra
UNIT_INFRA_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_INFRA_SEEDS   := 1 2 3 4 5 6 7 8
UNIT_INFRA_PERIODS := 1.25 1.0

UNIT_OCC_SOURCES    := tests/unit/tb_vws_occ.sv rtl/vws_occ.sv rtl/vws_clock_gate.sv
UNIT_MEMORY_SOURCES := tests/unit/tb_vws_memories.sv rtl/vws_sram_store.sv rtl/vws_sram_runbuf.sv \
                       rtl/vws_regfile_fifo.sv macros/fakeram_256x128.sv macros/fakeram7_128x64.sv \
                       macros/fakeregfile_64x64.sv
UNIT_SYNC_SOURCES   := tests/unit/tb_vws_sync_cells.sv rtl/vws_sync.sv rtl/vws_reset_sync.sv \
                       rtl/vws_clock_gate.sv

UNIT_VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN

# A run passes only when its log holds a PASS line
UNIT_INFRA_EXPECT = grep -h '^\(PASS\|FAIL\|ERROR\)' $(1) | head -20 && grep -q '^PASS' $(1)

.PHONY: unit-infra unit-infra-occ unit-infra-memories unit-infra-sync

unit-infra: unit-infra-occ unit-infra-memories unit-infra-sync

# ----------------------------------------------------------------------------
# Clock controller, both PLL periods, several phases
# ----------------------------------------------------------------------------

unit-infra-occ:
	mkdir -p $(UNIT_INFRA_BUILD)
	test -f $(UNIT_INFRA_CELLS)
	iverilog -g2012 -o $(UNIT_INFRA_BUILD)/occ.vvp $(UNIT_OCC_SOURCES) $(UNIT_INFRA_CELLS) \
	    2> $(UNIT_INFRA_BUILD)/occ_compile.log || (cat $(UNIT_INFRA_BUILD)/occ_compile.log && false)
	for period in $(UNIT_INFRA_PERIODS); do \
	    for seed in $(UNIT_INFRA_SEEDS); do \
	        log=$(UNIT_INFRA_BUILD)/occ_$${period}_$${seed}.log; \
	        timeout 60 vvp -n $(UNIT_INFRA_BUILD)/occ.vvp +pll_period=$$period +seed=$$seed > $$log 2>&1; \
	        $(call UNIT_INFRA_EXPECT,$$log) || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Macro models behind their wrappers, on both simulators
# ----------------------------------------------------------------------------

unit-infra-memories:
	mkdir -p $(UNIT_INFRA_BUILD)
	iverilog -g2012 -o $(UNIT_INFRA_BUILD)/memories.vvp $(UNIT_MEMORY_SOURCES)
	timeout 60 vvp -n $(UNIT_INFRA_BUILD)/memories.vvp > $(UNIT_INFRA_BUILD)/memories_icarus.log 2>&1; \
	    $(call UNIT_INFRA_EXPECT,$(UNIT_INFRA_BUILD)/memories_icarus.log)
	verilator $(UNIT_VERILATOR_FLAGS) --top-module tb_vws_memories -Mdir $(UNIT_INFRA_BUILD)/verilator_memories \
	    $(UNIT_MEMORY_SOURCES) > $(UNIT_INFRA_BUILD)/memories_verilator_build.log 2>&1 \
	    || (tail -20 $(UNIT_INFRA_BUILD)/memories_verilator_build.log && false)
	timeout 60 $(UNIT_INFRA_BUILD)/verilator_memories/Vtb_vws_memories > $(UNIT_INFRA_BUILD)/memories_verilator.log 2>&1; \
	    $(call UNIT_INFRA_EXPECT,$(UNIT_INFRA_BUILD)/memories_verilator.log)

# ----------------------------------------------------------------------------
# Synchronizers and clock gate, on both simulators
# ----------------------------------------------------------------------------

unit-infra-sync:
	mkdir -p $(UNIT_INFRA_BUILD)
	test -f $(UNIT_INFRA_CELLS)
	iverilog -g2012 -o $(UNIT_INFRA_BUILD)/sync_cells.vvp $(UNIT_SYNC_SOURCES) $(UNIT_INFRA_CELLS) \
	    2> $(UNIT_INFRA_BUILD)/sync_cells_compile.log || (cat $(UNIT_INFRA_BUILD)/sync_cells_compile.log && false)
	timeout 60 vvp -n $(UNIT_INFRA_BUILD)/sync_cells.vvp > $(UNIT_INFRA_BUILD)/sync_cells_icarus.log 2>&1; \
	    $(call UNIT_INFRA_EXPECT,$(UNIT_INFRA_BUILD)/sync_cells_icarus.log)
	verilator $(UNIT_VERILATOR_FLAGS) --top-module tb_vws_sync_cells -Mdir $(UNIT_INFRA_BUILD)/verilator_sync_cells \
	    $(UNIT_SYNC_SOURCES) $(UNIT_INFRA_CELLS) > $(UNIT_INFRA_BUILD)/sync_cells_verilator_build.log 2>&1 \
	    || (tail -20 $(UNIT_INFRA_BUILD)/sync_cells_verilator_build.log && false)
	timeout 60 $(UNIT_INFRA_BUILD)/verilator_sync_cells/Vtb_vws_sync_cells > $(UNIT_INFRA_BUILD)/sync_cells_verilator.log 2>&1; \
	    $(call UNIT_INFRA_EXPECT,$(UNIT_INFRA_BUILD)/sync_cells_verilator.log)
