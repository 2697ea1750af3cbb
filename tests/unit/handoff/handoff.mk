# ============================================================================
# handoff.mk : unit tests, lint and trial synthesis of the hand-off units
# ============================================================================

HANDOFF_BUILD    := build/rtl_handoff
HANDOFF_TESTS    := tests/unit/handoff
HANDOFF_PLATFORM ?= /opt/orfs/flow/platforms/asap7
HANDOFF_CELLS    := $(HANDOFF_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

HANDOFF_INFLIGHT := rtl/vws_pkg.sv rtl/vws_inflight.sv rtl/vws_clock_gate.sv
HANDOFF_FIFO     := rtl/vws_pkg.sv rtl/vws_extent_fifo.sv rtl/vws_extent_reader.sv rtl/vws_joint_reset.sv rtl/vws_sync.sv \
                    rtl/vws_secded_encode.sv rtl/vws_secded_decode.sv rtl/vws_regfile_fifo.sv
HANDOFF_OUT      := rtl/vws_pkg.sv rtl/vws_extent_out.sv
HANDOFF_CDC      := rtl/vws_pkg.sv rtl/vws_completion_cdc.sv rtl/vws_joint_reset.sv rtl/vws_sync.sv
HANDOFF_ALL      := rtl/vws_pkg.sv rtl/vws_inflight.sv rtl/vws_extent_fifo.sv rtl/vws_extent_reader.sv \
                    rtl/vws_extent_out.sv rtl/vws_completion_cdc.sv rtl/vws_joint_reset.sv rtl/vws_sync.sv rtl/vws_reset_sync.sv \
                    rtl/vws_secded_encode.sv rtl/vws_secded_decode.sv rtl/vws_regfile_fifo.sv rtl/vws_clock_gate.sv

HANDOFF_INFLIGHT_SIM := $(HANDOFF_INFLIGHT) $(HANDOFF_CELLS) $(HANDOFF_TESTS)/tb_vws_inflight.sv
HANDOFF_SYSTEM_SIM   := $(HANDOFF_ALL) macros/fakeregfile_64x64.sv $(HANDOFF_CELLS) $(HANDOFF_TESTS)/tb_vws_handoff.sv

HANDOFF_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style
HANDOFF_LINT      := verilator --lint-only -Wall -Wno-SPECIFYIGN $(HANDOFF_TESTS)/handoff_lint.vlt

HANDOFF_SEEDS     := 1 2 3
HANDOFF_SCENARIOS := traffic dev_reset core_reset both_reset mixed sweep completion_burst double_error close_resets

# Reset pipeline depths of core_clk and dev_clk, each side leading. A reset
# of both domains together tolerates a core_clk pipeline up to about 3 ns
# behind the dev_clk one; a reset of one domain alone tolerates any skew.
HANDOFF_SKEWS     := 1/4 3/1 4/2
HANDOFF_SKEWS_ONE := 1/12 6/1

# A run passes only when its log holds a PASS line
HANDOFF_EXPECT = grep -h '^\(PASS\|FAIL\|ERROR\)' $(1) | head -20 && grep -q '^PASS' $(1)

.PHONY: unit-handoff unit-handoff-lint unit-handoff-inflight unit-handoff-system unit-handoff-synth

unit-handoff: unit-handoff-lint unit-handoff-inflight unit-handoff-system

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

unit-handoff-lint:
	mkdir -p $(HANDOFF_BUILD)
	$(HANDOFF_LINT) --top-module vws_inflight $(HANDOFF_INFLIGHT) -v $(HANDOFF_CELLS)
	$(HANDOFF_LINT) --top-module vws_extent_fifo $(HANDOFF_FIFO) macros/fakeregfile_64x64.sv
	$(HANDOFF_LINT) --top-module vws_extent_out $(HANDOFF_OUT)
	$(HANDOFF_LINT) --top-module vws_completion_cdc $(HANDOFF_CDC)

# ----------------------------------------------------------------------------
# In-flight table against its cycle model, on both simulators
# ----------------------------------------------------------------------------

unit-handoff-inflight:
	mkdir -p $(HANDOFF_BUILD)
	$(HANDOFF_VERILATOR) --top-module tb_vws_inflight -Mdir $(HANDOFF_BUILD)/verilator_inflight $(HANDOFF_INFLIGHT_SIM) \
	    > $(HANDOFF_BUILD)/inflight_verilator_build.log 2>&1 || (tail -20 $(HANDOFF_BUILD)/inflight_verilator_build.log && false)
	iverilog -g2012 -o $(HANDOFF_BUILD)/inflight.vvp $(HANDOFF_INFLIGHT_SIM) > $(HANDOFF_BUILD)/inflight_icarus_build.log 2>&1 \
	    || (tail -20 $(HANDOFF_BUILD)/inflight_icarus_build.log && false)
	for seed in $(HANDOFF_SEEDS); do \
	    log=$(HANDOFF_BUILD)/inflight_verilator_$$seed.log; \
	    timeout 120 $(HANDOFF_BUILD)/verilator_inflight/Vtb_vws_inflight +seed=$$seed > $$log 2>&1; \
	    $(call HANDOFF_EXPECT,$$log) || exit 1; \
	done
	log=$(HANDOFF_BUILD)/inflight_icarus.log; \
	timeout 300 vvp -n $(HANDOFF_BUILD)/inflight.vvp +seed=1 > $$log 2>&1; \
	$(call HANDOFF_EXPECT,$$log)

# ----------------------------------------------------------------------------
# The four units across two clocks: every scenario on Verilator over several
# seeds, the reset scenarios at skewed reset pipelines, each scenario once on
# Icarus in four states
# ----------------------------------------------------------------------------

unit-handoff-system:
	mkdir -p $(HANDOFF_BUILD)
	$(HANDOFF_VERILATOR) --top-module tb_vws_handoff -Mdir $(HANDOFF_BUILD)/verilator_handoff $(HANDOFF_SYSTEM_SIM) \
	    > $(HANDOFF_BUILD)/handoff_verilator_build.log 2>&1 || (tail -20 $(HANDOFF_BUILD)/handoff_verilator_build.log && false)
	iverilog -g2012 -o $(HANDOFF_BUILD)/handoff.vvp $(HANDOFF_SYSTEM_SIM) > $(HANDOFF_BUILD)/handoff_icarus_build.log 2>&1 \
	    || (tail -20 $(HANDOFF_BUILD)/handoff_icarus_build.log && false)
	for scenario in $(HANDOFF_SCENARIOS); do \
	    for seed in $(HANDOFF_SEEDS); do \
	        log=$(HANDOFF_BUILD)/handoff_$${scenario}_$$seed.log; \
	        timeout 120 $(HANDOFF_BUILD)/verilator_handoff/Vtb_vws_handoff +scenario=$$scenario +seed=$$seed > $$log 2>&1; \
	        $(call HANDOFF_EXPECT,$$log) || exit 1; \
	    done; \
	done
	for skew in $(HANDOFF_SKEWS); do \
	    for scenario in core_reset both_reset mixed sweep close_resets; do \
	        log=$(HANDOFF_BUILD)/handoff_$${scenario}_skew_$$(echo $$skew | tr / _).log; \
	        timeout 120 $(HANDOFF_BUILD)/verilator_handoff/Vtb_vws_handoff +scenario=$$scenario +seed=11 \
	            +core_reset_stages=$${skew%/*} +dev_reset_stages=$${skew#*/} > $$log 2>&1; \
	        $(call HANDOFF_EXPECT,$$log) || exit 1; \
	    done; \
	done
	for skew in $(HANDOFF_SKEWS_ONE); do \
	    for scenario in core_reset dev_reset; do \
	        log=$(HANDOFF_BUILD)/handoff_$${scenario}_skew_$$(echo $$skew | tr / _).log; \
	        timeout 120 $(HANDOFF_BUILD)/verilator_handoff/Vtb_vws_handoff +scenario=$$scenario +seed=12 \
	            +core_reset_stages=$${skew%/*} +dev_reset_stages=$${skew#*/} > $$log 2>&1; \
	        $(call HANDOFF_EXPECT,$$log) || exit 1; \
	    done; \
	done
	for scenario in $(HANDOFF_SCENARIOS); do \
	    log=$(HANDOFF_BUILD)/handoff_$${scenario}_icarus.log; \
	    timeout 300 vvp -n $(HANDOFF_BUILD)/handoff.vvp +scenario=$$scenario +seed=4 > $$log 2>&1; \
	    $(call HANDOFF_EXPECT,$$log) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Trial synthesis and slow-corner timing of each unit, without wires
# ----------------------------------------------------------------------------

HANDOFF_SYNTH := $(HANDOFF_BUILD)/synth
HANDOFF_UNIT_LIB := $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_LEFS  := $(HANDOFF_PLATFORM)/lef
HANDOFF_LOGIC := SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120

HANDOFF_SYNTH_ENV = HANDOFF_LIBERTY="$(HANDOFF_SYNTH)/seq.lib $(foreach name,$(HANDOFF_LOGIC),$(HANDOFF_SYNTH)/$(name).lib)" \
    HANDOFF_MACROS=$(HANDOFF_UNIT_LIB)/fakeregfile_64x64.lib \
    HANDOFF_LEF="$(HANDOFF_LEFS)/asap7_tech_1x_201209.lef $(HANDOFF_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef $(HANDOFF_LEFS)/fakeregfile_64x64.lef" \
    HANDOFF_RC=$(HANDOFF_PLATFORM)/setRC.tcl

# $(1) unit name, $(2) sources, $(3) tightest clock period in ps
define HANDOFF_SYNTH_UNIT
	$(HANDOFF_SYNTH_ENV) HANDOFF_TOP=vws_$(1) HANDOFF_SOURCES="$(2)" HANDOFF_OUTPUT=$(HANDOFF_SYNTH)/vws_$(1) HANDOFF_PERIOD=$(3) \
	    timeout 900 yosys -q -c $(HANDOFF_TESTS)/handoff_synth.tcl > $(HANDOFF_SYNTH)/vws_$(1).yosys.log 2>&1 \
	    || (tail -20 $(HANDOFF_SYNTH)/vws_$(1).yosys.log && false)
	$(HANDOFF_SYNTH_ENV) HANDOFF_TOP=vws_$(1) HANDOFF_OUTPUT=$(HANDOFF_SYNTH)/vws_$(1) \
	    timeout 600 openroad -no_init -threads 4 -exit $(HANDOFF_TESTS)/handoff_timing.tcl > $(HANDOFF_SYNTH)/vws_$(1).openroad.log 2>&1 \
	    || (tail -20 $(HANDOFF_SYNTH)/vws_$(1).openroad.log && false)
	echo "vws_$(1): $$(grep -m1 -E 'cells$$' $(HANDOFF_SYNTH)/vws_$(1).stat)"
	grep -H slack $(HANDOFF_SYNTH)/vws_$(1).*.timing
endef

unit-handoff-synth:
	mkdir -p $(HANDOFF_SYNTH)
	cp $(HANDOFF_UNIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(HANDOFF_SYNTH)/seq.lib
	for name in $(HANDOFF_LOGIC); do zcat $(HANDOFF_UNIT_LIB)/asap7sc7p5t_$$name.lib.gz > $(HANDOFF_SYNTH)/$$name.lib; done
	$(call HANDOFF_SYNTH_UNIT,inflight,$(HANDOFF_INFLIGHT),1250)
	$(call HANDOFF_SYNTH_UNIT,extent_fifo,$(HANDOFF_FIFO),1000)
	$(call HANDOFF_SYNTH_UNIT,extent_out,$(HANDOFF_OUT),1000)
	$(call HANDOFF_SYNTH_UNIT,completion_cdc,$(HANDOFF_CDC),1000)

# ----------------------------------------------------------------------------
# Seeded faults, each of which a testbench must catch
# ----------------------------------------------------------------------------

.PHONY: unit-handoff-faults

unit-handoff-faults:
	HANDOFF_CELLS=$(HANDOFF_CELLS) $(HANDOFF_TESTS)/handoff_faults.sh
