# ============================================================================
# occ.mk : clock controller simulation on a built database
# ============================================================================

OCC_DB      ?= build/flow/db/6_final.odb
OCC_SPEF    ?= $(wildcard $(basename $(OCC_DB)).spef)
OCC_SEED    ?= 1
OCC_THREADS ?= 4
OCC_BUILD   := build/occ
OCC_LOG     := $(OCC_BUILD)/occ.log

# Corner and the SDF field it takes: late delays at SS, early ones at FF
OCC_CORNERS := slow:max fast:min

.PHONY: occ-sim

# Every step that cannot run ends the log in OCC FAIL
occ-sim:
	@mkdir -p $(OCC_BUILD)
	@rm -rf $(OCC_LOG) $(OCC_BUILD)/occ_cells.txt $(OCC_BUILD)/*.sdf $(OCC_BUILD)/slow $(OCC_BUILD)/fast
	@fail() { echo "OCC FAIL: $$1" | tee -a $(OCC_LOG); exit 1; }; \
	for tool in openroad iverilog vvp python3; do \
	    command -v $$tool > /dev/null || fail "$$tool is not installed"; \
	done; \
	test -f $(OCC_DB) || fail "no database $(OCC_DB)"; \
	test -f $(FLOW_ORFS_VARS) || fail "no flow variables $(FLOW_ORFS_VARS); run make synth"; \
	echo "Database $(OCC_DB), seed $(OCC_SEED)" | tee $(OCC_LOG); \
	$(FLOW_STAGE_ENV) OCC_DB=$(abspath $(OCC_DB)) OCC_OUT=$(abspath $(OCC_BUILD)) \
	    OCC_SPEF=$(if $(OCC_SPEF),$(abspath $(OCC_SPEF))) \
	    timeout 1800 openroad -no_init -no_splash -exit -threads $(OCC_THREADS) scripts/occ_extract.tcl \
	    > $(OCC_BUILD)/extract.log 2>&1 || true; \
	{ grep '^OCC-EXTRACT\|^\[ERROR' $(OCC_BUILD)/extract.log || true; } | tee -a $(OCC_LOG); \
	grep -q '^OCC-EXTRACT DONE' $(OCC_BUILD)/extract.log || fail "extraction, see $(OCC_BUILD)/extract.log"; \
	failed=""; \
	for entry in $(OCC_CORNERS); do \
	    corner=$${entry%%:*}; \
	    run=$(OCC_BUILD)/$$corner; \
	    mkdir -p $$run; \
	    python3 scripts/occ_netlist.py --cells $(OCC_BUILD)/occ_cells.txt --sdf $(OCC_BUILD)/$$corner.sdf \
	        --field $${entry##*:} --output $$run/occ_netlist.v --arguments $$run/probes.args \
	        > $$run/netlist.log 2>&1 || { cat $$run/netlist.log | tee -a $(OCC_LOG); fail "$$corner netlist"; }; \
	    cat $$run/netlist.log | tee -a $(OCC_LOG); \
	    iverilog -g2012 -o $$run/occ.vvp -s occ_tb tests/occ/occ_tb.sv tests/occ/occ_cells.sv $$run/occ_netlist.v \
	        > $$run/build.log 2>&1 || { head -20 $$run/build.log | tee -a $(OCC_LOG); fail "$$corner build"; }; \
	    mapfile -t probes < $$run/probes.args; \
	    timeout 600 vvp -n $$run/occ.vvp +corner=$$corner +seed=$(OCC_SEED) "$${probes[@]}" \
	        > $$run/sim.log 2>&1 || true; \
	    { grep '^ERROR' $$run/sim.log || true; } | head -20 | tee -a $(OCC_LOG); \
	    { grep '^OCC' $$run/sim.log || true; } | tee -a $(OCC_LOG); \
	    grep -q "^OCC-RUN $$corner PASS" $$run/sim.log || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || fail "pulse checks at$$failed"; \
	echo "OCC PASS" | tee -a $(OCC_LOG)
	@tail -1 $(OCC_LOG) | grep -qx 'OCC PASS'
