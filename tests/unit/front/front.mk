# ============================================================================
# front.mk : unit tests, lint and trial synthesis of the front-end units
# ============================================================================

FRONT_BUILD     := build/rtl_front
FRONT_TESTS     := tests/unit/front
FRONT_PLATFORM  ?= /opt/orfs/flow/platforms/asap7
FRONT_CELLS     := $(FRONT_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FRONT_SEEDS     := 1 2 3

FRONT_INGRESS_RTL  := rtl/vws_pkg.sv rtl/vws_ingress.sv
FRONT_STORE_RTL    := rtl/vws_pkg.sv rtl/vws_store.sv rtl/vws_store_free_list.sv rtl/vws_secded_encode.sv \
                      rtl/vws_secded_decode.sv rtl/vws_sram_store.sv
FRONT_CONFIG_RTL   := rtl/vws_pkg.sv rtl/vws_config.sv rtl/vws_clock_gate.sv
FRONT_COALESCE_RTL := rtl/vws_pkg.sv rtl/vws_coalesce.sv

FRONT_INGRESS_SIM  := $(FRONT_INGRESS_RTL) $(FRONT_TESTS)/tb_vws_ingress.sv
FRONT_STORE_SIM    := $(FRONT_STORE_RTL) macros/fakeram_256x128.sv $(FRONT_TESTS)/tb_vws_store.sv
FRONT_CONFIG_SIM   := $(FRONT_CONFIG_RTL) $(FRONT_CELLS) $(FRONT_TESTS)/tb_vws_config.sv
FRONT_COALESCE_SIM := $(FRONT_COALESCE_RTL) $(FRONT_TESTS)/tb_vws_coalesce.sv

# Verilator 5.046 splits the configuration bench's long initial block into
# several functions and loses a fork's join variable on the way, so the
# functions are not split
FRONT_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
                   --output-split-cfuncs 0
FRONT_LINT      := verilator --lint-only -Wall --timescale 1ns/1ps $(FRONT_TESTS)/front_lint.vlt

# A run passes only when its log holds a PASS line
FRONT_EXPECT = grep -h '^\(PASS\|FAIL\|ERROR\)' $(1) | head -20 && grep -q '^PASS' $(1)

.PHONY: unit-front unit-front-lint unit-front-ingress unit-front-store unit-front-config unit-front-coalesce \
        unit-front-faults unit-front-synth

unit-front: unit-front-lint unit-front-ingress unit-front-store unit-front-config unit-front-coalesce

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

unit-front-lint:
	mkdir -p $(FRONT_BUILD)
	$(FRONT_LINT) --top-module vws_ingress $(FRONT_INGRESS_RTL)
	$(FRONT_LINT) --top-module vws_store $(FRONT_STORE_RTL) macros/fakeram_256x128.sv
	$(FRONT_LINT) --top-module vws_config $(FRONT_CONFIG_RTL) $(FRONT_CELLS)
	$(FRONT_LINT) --top-module vws_coalesce $(FRONT_COALESCE_RTL)

# ----------------------------------------------------------------------------
# Unit tests, on Verilator over several seeds and once on Icarus
# ----------------------------------------------------------------------------

# $(1) unit name, $(2) sources
define FRONT_UNIT_TEST
	mkdir -p $(FRONT_BUILD)
	$(FRONT_VERILATOR) --top-module tb_vws_$(1) -Mdir $(FRONT_BUILD)/verilator_$(1) $(2) \
	    > $(FRONT_BUILD)/$(1)_verilator_build.log 2>&1 || (tail -20 $(FRONT_BUILD)/$(1)_verilator_build.log && false)
	iverilog -g2012 -o $(FRONT_BUILD)/$(1).vvp $(2) > $(FRONT_BUILD)/$(1)_icarus_build.log 2>&1 \
	    || (tail -20 $(FRONT_BUILD)/$(1)_icarus_build.log && false)
	for seed in $(FRONT_SEEDS); do \
	    log=$(FRONT_BUILD)/$(1)_verilator_$$seed.log; \
	    timeout 120 $(FRONT_BUILD)/verilator_$(1)/Vtb_vws_$(1) +seed=$$seed > $$log 2>&1; \
	    $(call FRONT_EXPECT,$$log) || exit 1; \
	done
	log=$(FRONT_BUILD)/$(1)_icarus.log; \
	timeout 300 vvp -n $(FRONT_BUILD)/$(1).vvp +seed=1 > $$log 2>&1; \
	$(call FRONT_EXPECT,$$log)
endef

# The bin number is checked again at the other accepted bin counts, with
# the package rewritten into the build folder
FRONT_BIN_COUNTS := 6 7 9 10

unit-front-ingress:
	$(call FRONT_UNIT_TEST,ingress,$(FRONT_INGRESS_SIM))
	for bins in $(FRONT_BIN_COUNTS); do \
	    variant=$(FRONT_BUILD)/bins_$$bins; \
	    mkdir -p $$variant; \
	    bits=$$(( bins > 8 ? 4 : 3 )); \
	    sed -e "s/\(NUM_BINS *= *\)[0-9]*/\1$$bins/" -e "s/\(BIN_BITS *= *\)[0-9]*/\1$$bits/" rtl/vws_pkg.sv > $$variant/vws_pkg.sv; \
	    grep -q "NUM_BINS *= *$$bins;" $$variant/vws_pkg.sv || exit 1; \
	    $(FRONT_VERILATOR) --top-module tb_vws_ingress -Mdir $$variant/verilator $$variant/vws_pkg.sv \
	        $(filter-out rtl/vws_pkg.sv,$(FRONT_INGRESS_SIM)) > $$variant/build.log 2>&1 || (tail -20 $$variant/build.log && exit 1) || exit 1; \
	    timeout 120 $$variant/verilator/Vtb_vws_ingress +seed=$$bins > $$variant/run.log 2>&1; \
	    $(call FRONT_EXPECT,$$variant/run.log) || exit 1; \
	done

unit-front-store:
	$(call FRONT_UNIT_TEST,store,$(FRONT_STORE_SIM))

unit-front-config:
	$(call FRONT_UNIT_TEST,config,$(FRONT_CONFIG_SIM))

unit-front-coalesce:
	$(call FRONT_UNIT_TEST,coalesce,$(FRONT_COALESCE_SIM))

# ----------------------------------------------------------------------------
# Seeded faults, each of which a unit testbench must catch
# ----------------------------------------------------------------------------

unit-front-faults:
	FRONT_CELLS=$(FRONT_CELLS) $(FRONT_TESTS)/front_faults.sh

# ----------------------------------------------------------------------------
# Trial synthesis and slow-corner timing of each unit, without wires
# ----------------------------------------------------------------------------

FRONT_SYNTH   := $(FRONT_BUILD)/synth
FRONT_LIB     := $(FRONT_PLATFORM)/lib/NLDM
FRONT_LEF_DIR := $(FRONT_PLATFORM)/lef
FRONT_LOGIC   := SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120

FRONT_SYNTH_ENV = FRONT_ABC_SCRIPT=$(FRONT_TESTS)/front_abc.script \
    FRONT_LIBERTY="$(FRONT_SYNTH)/seq.lib $(foreach name,$(FRONT_LOGIC),$(FRONT_SYNTH)/$(name).lib)" \
    FRONT_MACROS=$(FRONT_LIB)/fakeram_256x128.lib \
    FRONT_LEF="$(FRONT_LEF_DIR)/asap7_tech_1x_201209.lef $(FRONT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(FRONT_LEF_DIR)/fakeram_256x128.lef" \
    FRONT_RC=$(FRONT_PLATFORM)/setRC.tcl

# $(1) unit name, $(2) sources
define FRONT_SYNTH_UNIT
	$(FRONT_SYNTH_ENV) FRONT_TOP=vws_$(1) FRONT_SOURCES="$(2)" FRONT_OUTPUT=$(FRONT_SYNTH)/vws_$(1) \
	    timeout 900 yosys -q -c $(FRONT_TESTS)/front_synth.tcl > $(FRONT_SYNTH)/vws_$(1).yosys.log 2>&1 \
	    || (tail -20 $(FRONT_SYNTH)/vws_$(1).yosys.log && false)
	$(FRONT_SYNTH_ENV) FRONT_TOP=vws_$(1) FRONT_OUTPUT=$(FRONT_SYNTH)/vws_$(1) \
	    timeout 600 openroad -no_init -threads 4 -exit $(FRONT_TESTS)/front_timing.tcl > $(FRONT_SYNTH)/vws_$(1).openroad.log 2>&1 \
	    || (tail -20 $(FRONT_SYNTH)/vws_$(1).openroad.log && false)
	echo "vws_$(1): $$(grep -m1 -E 'cells$$' $(FRONT_SYNTH)/vws_$(1).stat)"
	grep -H slack $(FRONT_SYNTH)/vws_$(1).register.timing $(FRONT_SYNTH)/vws_$(1).input.timing $(FRONT_SYNTH)/vws_$(1).output.timing
endef

unit-front-synth:
	mkdir -p $(FRONT_SYNTH)
	cp $(FRONT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(FRONT_SYNTH)/seq.lib
	for name in $(FRONT_LOGIC); do zcat $(FRONT_LIB)/asap7sc7p5t_$$name.lib.gz > $(FRONT_SYNTH)/$$name.lib; done
	$(call FRONT_SYNTH_UNIT,ingress,$(FRONT_INGRESS_RTL))
	$(call FRONT_SYNTH_UNIT,store,$(FRONT_STORE_RTL))
	$(call FRONT_SYNTH_UNIT,config,$(FRONT_CONFIG_RTL))
	$(call FRONT_SYNTH_UNIT,coalesce,$(FRONT_COALESCE_RTL))
