# ============================================================================
# eco.mk : version 1.1 as an ECO on version 1.0's final database
# ============================================================================

ECO_NAME    := extent_boundary
ECO_DIR     := eco/$(ECO_NAME)
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_JSON    := $(ECO_DIR)/design.json
ECO_CONFIG  := signoff/sandpiper_vws_eco.toml
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_DB      := $(ECO_BUILD)/db
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CONES   := $(ECO_BUILD)/cones
ECO_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-src eco-function

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The RTL and benches of version 1.0 stay as they are, so that make rebuilds
# its database. Version 1.1's sources are a patched copy.
$(ECO_STAMPS)/src.sha: flow-force
	$(call flow_content_stamp,$(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/.patched: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# Function group of the sign-off on version 1.1's RTL and benches
eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# ----------------------------------------------------------------------------
# Synthesis of version 1.1
# ----------------------------------------------------------------------------

# The block's own synthesis settings on the patched RTL; its netlist is the
# ECO configuration's files.synth
ECO_SYNTH_BUILD   := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_BUILD)/orfs/results/asap7/sandpiper_vws/base/1_2_yosys.v

ECO_NETLIST       := $(ECO_BUILD)/sandpiper_vws_synth.v

# Yosys's results for a module also follow the names elsewhere in the
# design, so a module whose source is unchanged can come out restructured
# (the SEC-DED decoders did). Its start netlist is kept, and only the
# modules of changed sources come from the new run.
$(ECO_STAMPS)/splice.sha: flow-force | eco-synth
	$(call flow_content_stamp,flow/eco_splice.py $(FLOW_NETLIST) $(ECO_SYNTH_NETLIST))

$(ECO_NETLIST): $(ECO_STAMPS)/splice.sha
	python3 flow/eco_splice.py --start $(FLOW_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --start-rtl rtl --new-rtl $(ECO_SRC)/rtl --output $@.partial
	mv $@.partial $@

eco-synth: eco-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_SYNTH_BUILD) DESIGN_JSON=$(ECO_JSON) FLOW_SYNTH_DIR=$(ECO_SRC) synth

.PHONY: eco-synth

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------


# Both netlists flattened, with the cells as boxes, for the comparison
ECO_FLATTEN = yosys -q -p "$(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  read_liberty -lib $(firstword $(wildcard $(ECO_LIBS)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*));))\
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_64x64,read_liberty -lib $(ECO_LIBS)/$(macro).lib;)\
  read_verilog $(1); hierarchy -top sandpiper_vws; setattr -mod -unset keep_hierarchy *;\
  setattr -unset keep_hierarchy *; flatten; write_json $(2)"

$(ECO_STAMPS)/cones.sha: flow-force | $(ECO_NETLIST)
	$(call flow_content_stamp,flow/eco_cones.py $(FLOW_NETLIST) $(ECO_NETLIST))

$(ECO_CONES)/patch.txt: $(ECO_STAMPS)/cones.sha
	@mkdir -p $(ECO_CONES) $(ECO_LOGS)
	$(call ECO_FLATTEN,$(FLOW_NETLIST),$(ECO_CONES)/start.json) > $(ECO_LOGS)/cones.log 2>&1
	$(call ECO_FLATTEN,$(ECO_NETLIST),$(ECO_CONES)/new.json) >> $(ECO_LOGS)/cones.log 2>&1
	python3 flow/eco_cones.py --old $(ECO_CONES)/start.json --new $(ECO_CONES)/new.json --lib-dir $(ECO_LIBS) \
	  --work-dir $(ECO_CONES) --jobs 4 --patch $@.partial >> $(ECO_LOGS)/cones.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/cones.log; exit 1; }
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Patch, route and final views
# ----------------------------------------------------------------------------

# The stages read the block's settings and start from its final database
ECO_STAGE_ENV = $(FLOW_STAGE_ENV) FLOW_DB=$(abspath $(ECO_DB)) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) \
  ECO_PATCH=$(abspath $(ECO_CONES))/patch.txt ECO_BASE_SPEF=$(abspath $(FLOW_DB))/6_final.spef \
  ECO_START_REPORTS=$(abspath $(FLOW_REPORTS))
ECO_OPENROAD  = $(ECO_STAGE_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

$(ECO_DB)/7_0_start.odb: $(FLOW_DB)/6_final.odb
	@mkdir -p $(ECO_DB)
	ln -sfn $(abspath $<) $@

$(ECO_STAMPS)/7_1_patch.sha: flow-force | $(ECO_DB)/7_0_start.odb $(ECO_CONES)/patch.txt
	$(call flow_content_stamp,flow/eco_patch.tcl $(FLOW_COMMON_INPUTS) $(FLOW_CLOCK_INPUTS) \
	  $(FLOW_DB)/6_final.odb $(FLOW_DB)/6_final.spef $(FLOW_REPORTS)/scan_chains.txt $(ECO_CONES)/patch.txt)

$(ECO_DB)/7_1_patch.odb: $(ECO_STAMPS)/7_1_patch.sha
	@mkdir -p $(ECO_LOGS)
	$(ECO_OPENROAD) flow/eco_patch.tcl > $(ECO_LOGS)/7_1_patch.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_1_patch.log; exit 1; }

$(ECO_STAMPS)/7_2_route.sha: flow-force | $(ECO_DB)/7_1_patch.odb
	$(call flow_content_stamp,flow/eco_route.tcl $(FLOW_COMMON_INPUTS) $(FLOW_CLOCK_INPUTS) $(ECO_DB)/7_1_patch.odb)

$(ECO_DB)/7_2_route.odb: $(ECO_STAMPS)/7_2_route.sha
	$(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_LOGS)/7_2_route.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/7_2_route.log; exit 1; }

# The block's fill stage reads its ECO stage's database by name
ECO_FINAL_VIEWS = $(ECO_DB)/6_final.odb $(ECO_DB)/6_final.def $(ECO_DB)/6_final.v

$(ECO_STAMPS)/6_1_fill_final.sha: flow-force | $(ECO_DB)/7_2_route.odb
	$(call flow_content_stamp,flow/fill_final.tcl $(FLOW_COMMON_INPUTS) $(FLOW_CLOCK_INPUTS) $(ECO_DB)/7_2_route.odb)

$(ECO_FINAL_VIEWS) &: $(ECO_STAMPS)/6_1_fill_final.sha
	ln -sfn 7_2_route.odb $(ECO_DB)/5_3_eco.odb
	QT_QPA_PLATFORM=offscreen $(ECO_OPENROAD) flow/fill_final.tcl > $(ECO_LOGS)/6_1_fill_final.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_1_fill_final.log; exit 1; }
	@touch $(ECO_FINAL_VIEWS)

$(eval $(call flow_gds,$(ECO_DB),$(ECO_STAMPS),$(ECO_LOGS)))

.PHONY: eco-patch eco-route eco-final eco-gds eco-handoff

eco-patch: $(ECO_DB)/7_1_patch.odb

eco-route: $(ECO_DB)/7_2_route.odb

eco-final: $(ECO_FINAL_VIEWS)

eco-gds: $(ECO_DB)/6_final.gds

# The block's hand-off rules on version 1.1's final database
ECO_HANDOFF = HANDOFF_DB=$(ECO_DB) HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_CHECK=$(ECO_BUILD)/handoff_check

eco-handoff: eco-gds
	$(MAKE) --no-print-directory $(ECO_HANDOFF) handoff
