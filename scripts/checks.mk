# ============================================================================
# checks.mk : four-state reset check and scan shift simulation
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

CHECKS_BUILD  := build/checks
CHECKS_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MODELS := $(CHECKS_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
                 $(CHECKS_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $(CHECKS_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
                 $(CHECKS_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                 $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(CHECKS_CELLS)/empty.v
CHECKS_ICG    := $(CHECKS_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECKS_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Netlist for xcheck (Verilog or database); empty for the RTL
NETLIST ?=

# Database and chain report for scan-shift
SCAN_DB     ?= build/flow/db/3_2_scan_stitch.odb
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
SCAN_JOBS   ?= 4

# A run passes only on its PASS line
CHECKS_EXPECT = grep -h '^\(ERROR\|NOTE\|XCHECK\)' $(1) | tail -25 && grep -q '^XCHECK PASS' $(1)

.PHONY: checks xcheck scan-shift clock-check

checks: xcheck scan-shift

# ----------------------------------------------------------------------------
# Four-state run: no control output unknown after reset
# ----------------------------------------------------------------------------

ifeq ($(strip $(NETLIST)),)

xcheck:
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@test -f $(CHECKS_ICG) || { echo "XCHECK FAIL: no cell models in $(CHECKS_CELLS)"; exit 1; }
	iverilog -g2012 -o $(CHECKS_BUILD)/xcheck/rtl.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv \
	    $(CHECKS_RTL) macros/*.sv $(CHECKS_ICG) > $(CHECKS_BUILD)/xcheck/rtl_build.log 2>&1 \
	    || { grep -i error $(CHECKS_BUILD)/xcheck/rtl_build.log | head -20; echo "XCHECK FAIL: RTL build"; exit 1; }
	timeout 120 vvp -n $(CHECKS_BUILD)/xcheck/rtl.vvp > $(CHECKS_BUILD)/xcheck/rtl.log 2>&1 || true; \
	    $(call CHECKS_EXPECT,$(CHECKS_BUILD)/xcheck/rtl.log)

else

# A database is written out as Verilog first
CHECKS_NETLIST_DIR    := $(CHECKS_BUILD)/xcheck/$(basename $(notdir $(NETLIST)))
CHECKS_NETLIST_SOURCE := $(if $(filter .odb,$(suffix $(NETLIST))),$(CHECKS_NETLIST_DIR)/written.v,$(NETLIST))

xcheck:
	@mkdir -p $(CHECKS_NETLIST_DIR)
	@test -f $(NETLIST) || { echo "XCHECK FAIL: no netlist $(NETLIST)"; exit 1; }
	@test -f $(CHECKS_ICG) || { echo "XCHECK FAIL: no cell models in $(CHECKS_CELLS)"; exit 1; }
	if [ "$(suffix $(NETLIST))" = ".odb" ]; then \
	    SCAN_DB=$(NETLIST) SCAN_OUT=$(CHECKS_NETLIST_DIR) SCAN_STEP=write SCAN_NETLIST=$(CHECKS_NETLIST_SOURCE) \
	        openroad -no_init -no_splash -exit -threads 1 scripts/scan_netlist.tcl \
	        > $(CHECKS_NETLIST_DIR)/write.log 2>&1 || true; \
	    grep -q '^SCAN-NETLIST DONE' $(CHECKS_NETLIST_DIR)/write.log \
	        || { tail -5 $(CHECKS_NETLIST_DIR)/write.log; echo "XCHECK FAIL: netlist not written"; exit 1; }; \
	fi
	python3 scripts/sim_netlist.py --cells $(CHECKS_MODELS) --input $(CHECKS_NETLIST_SOURCE) \
	    --output $(CHECKS_NETLIST_DIR)/netlist_sim.v || { echo "XCHECK FAIL: netlist preparation"; exit 1; }
	iverilog -g2012 -o $(CHECKS_NETLIST_DIR)/netlist.vvp -s xcheck_tb tests/xcheck/xcheck_tb.sv \
	    $(CHECKS_NETLIST_DIR)/netlist_sim.v macros/*.sv $(CHECKS_MODELS) > $(CHECKS_NETLIST_DIR)/build.log 2>&1 \
	    || { grep -i error $(CHECKS_NETLIST_DIR)/build.log | head -20; echo "XCHECK FAIL: netlist build"; exit 1; }
	timeout 300 vvp -n $(CHECKS_NETLIST_DIR)/netlist.vvp > $(CHECKS_NETLIST_DIR)/netlist.log 2>&1 || true; \
	    $(call CHECKS_EXPECT,$(CHECKS_NETLIST_DIR)/netlist.log)

endif

# ----------------------------------------------------------------------------
# Scan shift through every chain of the stitched database
# ----------------------------------------------------------------------------

scan-shift:
	SCAN_DB=$(SCAN_DB) SCAN_REPORT=$(SCAN_REPORT) SCAN_BUILD=$(CHECKS_BUILD)/scan SCAN_JOBS=$(SCAN_JOBS) \
	    FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

# ----------------------------------------------------------------------------
# Clock trees per mode and corner, cell mix
# ----------------------------------------------------------------------------

CLOCK_DB    ?= build/flow/db/6_final.odb
CLOCK_SPEF  ?= build/flow/db/6_final.spef
CLOCK_MODES := func shift capture

# One session per mode, since each reads its own SDC. An empty CLOCK_SPEF
# estimates wires from placement, for stages before routing.
clock-check:
	@mkdir -p $(CHECKS_BUILD)/clock
	@test -f $(CLOCK_DB) || { echo "CLOCK-CHECK FAIL: no database $(CLOCK_DB)"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || test -f $(CLOCK_SPEF) || { echo "CLOCK-CHECK FAIL: no parasitics $(CLOCK_SPEF)"; exit 1; }
	@for mode in $(CLOCK_MODES); do \
	    $(FLOW_STAGE_ENV) CLOCK_MODE=$$mode CLOCK_DB=$(abspath $(CLOCK_DB)) \
	        CLOCK_SPEF=$(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF))) \
	        openroad -no_init -no_splash -exit -threads 4 scripts/clock_check.tcl \
	        > $(CHECKS_BUILD)/clock/$$mode.log 2>&1 & \
	done; wait
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	    grep -h '^\(NOTE\|CLOCK\|CELLS\)' $(CHECKS_BUILD)/clock/$$mode.log; \
	    grep -q "^CLOCK-MODE $$mode PASS" $(CHECKS_BUILD)/clock/$$mode.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "CLOCK-CHECK PASS"; else echo "CLOCK-CHECK FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------

UNIT_CELLS_STAT ?= $(FLOW_ORFS_WORK)/reports/asap7/sandpiper_vws/base/synth_stat.txt

.PHONY: unit-cells
unit-cells: $(FLOW_NETLIST)
	python3 scripts/unit_cells.py $(UNIT_CELLS_STAT) doc/unit_cells.rst

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

PIN_DB    ?= $(FLOW_DB)/6_final.odb
PIN_BUILD := build/pins

.PHONY: pin-order pin-order-check

# The datasheet's table, from the final database
pin-order:
	@mkdir -p $(PIN_BUILD)
	PIN_DB=$(PIN_DB) PIN_TABLE=doc/pin_order.rst openroad -no_init -no_splash -exit -threads 1 \
	  scripts/pin_order.tcl > $(PIN_BUILD)/pin_order.log 2>&1 || { tail -5 $(PIN_BUILD)/pin_order.log; exit 1; }
	python3 tests/pins/check_pin_order.py doc/pin_order.rst doc/specification.rst

# The placed database's pins equal the table, which follows the hub order
pin-order-check: $(FLOW_DB)/3_2_scan_stitch.odb
	@mkdir -p $(PIN_BUILD)
	PIN_DB=$(FLOW_DB)/3_2_scan_stitch.odb PIN_TABLE=$(PIN_BUILD)/pin_order.rst \
	  openroad -no_init -no_splash -exit -threads 1 scripts/pin_order.tcl \
	  > $(PIN_BUILD)/pin_order.log 2>&1 || { tail -5 $(PIN_BUILD)/pin_order.log; exit 1; }
	python3 tests/pins/check_pin_order.py doc/pin_order.rst doc/specification.rst
	diff -u doc/pin_order.rst $(PIN_BUILD)/pin_order.rst

# ----------------------------------------------------------------------------
# Register behind each port
# ----------------------------------------------------------------------------

PORT_DB   ?= $(FLOW_DB)/6_final.odb
PORT_SPEF ?= $(FLOW_DB)/6_final.spef

.PHONY: port-registers
port-registers:
	@mkdir -p build/ports
	$(FLOW_STAGE_ENV) PORT_DB=$(abspath $(PORT_DB)) PORT_SPEF=$(abspath $(PORT_SPEF)) \
	  PORT_TABLE=$(abspath doc/port_registers.rst) \
	  openroad -no_init -no_splash -exit -threads 2 scripts/port_registers.tcl \
	  > build/ports/port_registers.log 2>&1 || { tail -5 build/ports/port_registers.log; exit 1; }
	@tail -1 build/ports/port_registers.log
