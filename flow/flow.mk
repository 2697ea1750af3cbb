# ============================================================================
# flow.mk : synthesis to GDS of sandpiper_vws
# ============================================================================

FLOW_THREADS ?= 8
DESIGN_JSON  ?= design.json
FLOW_SDC     ?= constraints/flow.sdc

# The flow SDC sources its neighbours, so all of them count as its content
FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))

FLOW_BUILD   ?= build/flow
FLOW_DB      := $(FLOW_BUILD)/db
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_ORFS_WORK    := $(FLOW_BUILD)/orfs
FLOW_ORFS_RESULTS := $(FLOW_ORFS_WORK)/results/asap7/sandpiper_vws/base
FLOW_ORFS_VARS := $(FLOW_ORFS_WORK)/objects/asap7/sandpiper_vws/base/vars.tcl
FLOW_NETLIST := $(FLOW_ORFS_RESULTS)/1_2_yosys.v

# The platform sets its own list, so the additions go on the command line.
# DFFHQx4 has no scan twin. SLVT cells, at most 32 % of the block by the
# specification, are left to repair and the clock tree.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_ORFS_WORK)) \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(FLOW_THREADS)

# Environment of every OpenROAD stage
FLOW_STAGE_ENV = FLOW_DIR=$(abspath flow) FLOW_DB=$(abspath $(FLOW_DB)) \
  FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) ORFS_VARS=$(abspath $(FLOW_ORFS_VARS)) DESIGN_NAME=sandpiper_vws \
  FLOW_LIMITS=$(abspath signoff/sandpiper_vws.limits.toml)
FLOW_OPENROAD = $(FLOW_STAGE_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

FLOW_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON))

.PHONY: synth floorplan place cts route eco final gds handoff ci-place flow-force
flow-force:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not their dates: the
# stamp is rewritten only when its content differs.
define flow_content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# design.json counts through its file list only, so that bench settings
# there never start synthesis again
FLOW_SYNTH_INPUTS = flow/config.mk $(FLOW_RTL_FILES) $(FLOW_SDC_FILES)

$(FLOW_STAMPS)/1_synth.sha: flow-force
	$(call flow_content_stamp,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE))

# ORFS appends to vars.tcl, and a stage that sources it takes the last value
# of each setting. The old file is removed first, so that a setting of an
# earlier run (FLOW_SDC given on its command line) can't outlive that run.
# Yosys names each source by its path from the working folder, and those
# names order its passes, so a patched copy is synthesized from its own
# folder to keep the unchanged modules as they were.
FLOW_SYNTH_DIR ?= .

$(FLOW_NETLIST) $(FLOW_ORFS_VARS) &: $(FLOW_STAMPS)/1_synth.sha
	@mkdir -p $(FLOW_LOGS)
	cd $(FLOW_SYNTH_DIR) && $(FLOW_ORFS) clean_synth > $(abspath $(FLOW_LOGS))/1_synth.log 2>&1
	cd $(FLOW_SYNTH_DIR) && $(FLOW_ORFS) synth >> $(abspath $(FLOW_LOGS))/1_synth.log 2>&1
	rm -f $(FLOW_ORFS_VARS) $(FLOW_ORFS_VARS:.tcl=.gdb)
	$(FLOW_ORFS) vars >> $(FLOW_LOGS)/1_synth.log 2>&1
	@touch $(FLOW_NETLIST) $(FLOW_ORFS_VARS)

synth: $(FLOW_NETLIST) $(FLOW_ORFS_VARS)

# ----------------------------------------------------------------------------
# Stages after synthesis
# ----------------------------------------------------------------------------

FLOW_COMMON_INPUTS = flow/setup.tcl $(FLOW_ORFS_VARS)

# stage name, script, inputs besides the script and the shared ones
define flow_stage
$(FLOW_STAMPS)/$(1).sha: flow-force | $(filter %.odb %.v,$(3))
	$$(call flow_content_stamp,flow/$(2).tcl $(FLOW_COMMON_INPUTS) $(3))

$(FLOW_DB)/$(1).odb: $(FLOW_STAMPS)/$(1).sha
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_OPENROAD) flow/$(2).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
	@test -f $$@
endef

$(eval $(call flow_stage,2_1_floorplan,floorplan,$(FLOW_NETLIST) $(FLOW_SDC_FILES)))
$(eval $(call flow_stage,2_2_macros,macros,$(FLOW_DB)/2_1_floorplan.odb))
$(eval $(call flow_stage,2_3_pins,pins,$(FLOW_DB)/2_2_macros.odb))
$(eval $(call flow_stage,2_4_pdn,pdn,$(FLOW_DB)/2_3_pins.odb))
$(eval $(call flow_stage,2_5_scan_swap,scan_swap,$(FLOW_DB)/2_4_pdn.odb flow/units.tcl))
$(eval $(call flow_stage,3_1_global_place,global_place,$(FLOW_DB)/2_5_scan_swap.odb $(FLOW_SDC_FILES)))
$(eval $(call flow_stage,3_2_scan_stitch,scan_stitch,$(FLOW_DB)/3_1_global_place.odb $(FLOW_SDC_FILES)))
$(eval $(call flow_stage,3_3_repair,repair,$(FLOW_DB)/3_2_scan_stitch.odb $(FLOW_SDC_FILES)))

floorplan: $(FLOW_DB)/2_5_scan_swap.odb

$(FLOW_STAMPS)/place_report.sha: flow-force | $(FLOW_DB)/3_3_repair.odb
	$(call flow_content_stamp,flow/place_report.tcl flow/units.tcl $(FLOW_COMMON_INPUTS) $(FLOW_DB)/3_3_repair.odb)

# The picture needs Qt, which runs without a display only off screen
$(FLOW_REPORTS)/place_summary.txt: $(FLOW_STAMPS)/place_report.sha
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/place_report.tcl \
	  > $(FLOW_LOGS)/place_report.log 2>&1 || { tail -20 $(FLOW_LOGS)/place_report.log; exit 1; }

place: $(FLOW_DB)/3_3_repair.odb $(FLOW_REPORTS)/place_summary.txt

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

FLOW_CLOCK_INPUTS = flow/clock_setup.tcl flow/load_built.tcl $(FLOW_SDC_FILES)

# The tree and its repair run in two sessions (see load_built.tcl)
$(eval $(call flow_stage,4_1_cts_tree,cts,$(FLOW_DB)/3_3_repair.odb $(FLOW_CLOCK_INPUTS)))
$(eval $(call flow_stage,4_1_cts,cts_repair,$(FLOW_DB)/4_1_cts_tree.odb $(FLOW_CLOCK_INPUTS)))
$(eval $(call flow_stage,5_1_global_route,global_route,$(FLOW_DB)/4_1_cts.odb $(FLOW_CLOCK_INPUTS) flow/vt_swap.tcl))
$(eval $(call flow_stage,5_2_detailed_route,detail_route,$(FLOW_DB)/5_1_global_route.odb $(FLOW_CLOCK_INPUTS)))
$(eval $(call flow_stage,5_3_eco,eco,$(FLOW_DB)/5_2_detailed_route.odb $(FLOW_CLOCK_INPUTS)))

cts: $(FLOW_DB)/4_1_cts.odb

route: $(FLOW_DB)/5_2_detailed_route.odb

eco: $(FLOW_DB)/5_3_eco.odb

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

FLOW_FINAL_VIEWS = $(FLOW_DB)/6_final.odb $(FLOW_DB)/6_final.def $(FLOW_DB)/6_final.v

$(FLOW_STAMPS)/6_1_fill_final.sha: flow-force | $(FLOW_DB)/5_3_eco.odb
	$(call flow_content_stamp,flow/fill_final.tcl $(FLOW_COMMON_INPUTS) $(FLOW_CLOCK_INPUTS) \
	  $(FLOW_DB)/5_3_eco.odb)

# The picture needs Qt, which runs without a display only off screen
$(FLOW_FINAL_VIEWS) &: $(FLOW_STAMPS)/6_1_fill_final.sha
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/fill_final.tcl > $(FLOW_LOGS)/6_1_fill_final.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_1_fill_final.log; exit 1; }
	@touch $(FLOW_FINAL_VIEWS)

final: $(FLOW_FINAL_VIEWS)

# Settings of the synthesis run, as ORFS wrote them
flow_orfs_setting = $(shell echo 'source $(FLOW_ORFS_VARS); puts [join [lmap name {$(1)} { set ::env($$name) }]]' \
  | FLOW_HOME=$(FLOW_HOME) tclsh)

# The layer map sits in the KLayout technology, whose LEF paths count from
# the DEF's folder, so it is written there. $(1) database folder, $(2) stamp
# folder, $(3) log folder
define flow_gds
$(2)/6_2_gds.sha: flow-force | $(1)/6_final.def
	$$(call flow_content_stamp,$(1)/6_final.def $(FLOW_ORFS_VARS))

$(1)/6_final.gds: $(2)/6_2_gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $$(call flow_orfs_setting,TECH_LEF SC_LEF ADDITIONAL_LEFS) \
	  --reference-dir $$(abspath $(1)) > $(3)/6_2_gds.log 2>&1
	GDS_ALLOW_EMPTY='$$(call flow_orfs_setting,GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=sandpiper_vws \
	  -rd in_def=$$(abspath $(1))/6_final.def \
	  -rd in_files="$$(call flow_orfs_setting,GDS_FILES)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$$(abspath $(1))/6_final.partial.gds \
	  -rd tech_file=$$(abspath $(1))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(3)/6_2_gds.log 2>&1 \
	  || { tail -20 $(3)/6_2_gds.log; exit 1; }
	mv $(1)/6_final.partial.gds $$@
endef
$(eval $(call flow_gds,$(FLOW_DB),$(FLOW_STAMPS),$(FLOW_LOGS)))

gds: $(FLOW_DB)/6_final.gds

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci-place: $(FLOW_DB)/3_2_scan_stitch.odb
	FLOW_CHECK_DB=$(abspath $(FLOW_DB))/3_2_scan_stitch.odb $(FLOW_OPENROAD) \
	  scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
	  || { grep '^Check' $(FLOW_LOGS)/check_floorplan.log; tail -5 $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	@grep '^Check' $(FLOW_LOGS)/check_floorplan.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_DB      ?= $(FLOW_DB)
HANDOFF_THREADS ?= 1
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := ss ff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_BASE    := $(HANDOFF_DIR)/sandpiper_vws

HANDOFF_SPEF  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef)
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BASE)_$(mode).sdc)
HANDOFF_LIB   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(HANDOFF_BASE)_$(mode)_$(corner).lib $(HANDOFF_BASE)_$(mode)_$(corner)_min.lib))
HANDOFF_VIEWS := $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_sim.v \
                 $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB)

# Every view rebuilds after the final database or the script changes
HANDOFF_INPUTS := $(HANDOFF_DB)/6_final.odb flow/handoff.tcl

# One session a view. $(1) view, $(2) log name, $(3) further settings
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	$(FLOW_STAGE_ENV) FLOW_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_VIEW=$(1) $(3) \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@test -s $@ || { echo "empty hand-off view $@"; exit 1; }
endef

$(HANDOFF_BASE).gds: $(HANDOFF_DB)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE).v: $(HANDOFF_DB)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BASE)_sim.v: $(HANDOFF_INPUTS)
	$(call handoff_session,netlist,netlist)

$(HANDOFF_BASE).lef: $(HANDOFF_INPUTS)
	$(call handoff_session,lef,lef)

$(HANDOFF_BASE)_%.spef: $(HANDOFF_INPUTS)
	$(call handoff_session,spef,spef_$*,HANDOFF_CORNER=$*)

# The budgets' reference registers are picked on both corners' parasitics
$(HANDOFF_BASE)_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF_SPEF) $(FLOW_SDC_FILES)
	$(call handoff_session,sdc,sdc_$*,HANDOFF_MODE=$*)

# The latest paths, and the earliest in the _min model
define handoff_model
$(HANDOFF_BASE)_$(1)_$(2).lib $(HANDOFF_BASE)_$(1)_$(2)_min.lib &: \
  $(HANDOFF_INPUTS) $(HANDOFF_BASE)_$(1).sdc $(HANDOFF_BASE)_$(2).spef
	$$(call handoff_session,lib,lib_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))
	@test -s $(HANDOFF_BASE)_$(1)_$(2)_min.lib || { echo "empty hand-off view $(HANDOFF_BASE)_$(1)_$(2)_min.lib"; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# make -j 2 runs two sessions at a time
handoff: $(HANDOFF_VIEWS)
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "HANDOFF FAIL: $$view missing or empty"; exit 1; }; \
	done
	@ls -l $(HANDOFF_VIEWS)
	@echo "HANDOFF PASS: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

# The block from its LEF and Liberty in a test top, between hub registers,
# timed in each mode and corner and compared with the block's own timing
HANDOFF_CHECK      ?= build/handoff_check
HANDOFF_CHECK_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_CHECK_ENV   = ORFS_VARS=$(abspath $(FLOW_ORFS_VARS)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
                      CHECK_BUILD=$(abspath $(HANDOFF_CHECK))
HANDOFF_CHECK_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

.PHONY: handoff-check

$(HANDOFF_CHECK)/handoff_top.v: tests/handoff_top/elaborate.tcl tests/handoff_top/handoff_top.v \
  tests/handoff_top/launch_register.v tests/handoff_top/capture_register.v $(HANDOFF_BASE)_func_ss.lib
	@mkdir -p $(@D)
	$(HANDOFF_CHECK_ENV) CHECK_CELLS=$(HANDOFF_CHECK_CELLS) CHECK_MODEL=$(abspath $(HANDOFF_BASE))_func_ss.lib \
	  yosys -q -c tests/handoff_top/elaborate.tcl > $(HANDOFF_CHECK)/elaborate.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/elaborate.log; exit 1; }

$(HANDOFF_CHECK)/handoff_top.odb: $(HANDOFF_CHECK)/handoff_top.v $(HANDOFF_BASE).lef tests/handoff_top/place.tcl
	$(HANDOFF_CHECK_ENV) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) tests/handoff_top/place.tcl \
	  > $(HANDOFF_CHECK)/place.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/place.log; exit 1; }

# $(1) mode, $(2) corner
define handoff_check_run
$(HANDOFF_CHECK)/block_$(1)_$(2).tcl: tests/handoff_top/block_timing.tcl $(HANDOFF_BASE).v \
  $(HANDOFF_BASE)_$(1).sdc $(HANDOFF_BASE)_$(2).spef
	@mkdir -p $$(@D)
	$(HANDOFF_CHECK_ENV) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) tests/handoff_top/block_timing.tcl \
	  > $(HANDOFF_CHECK)/block_$(1)_$(2).log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_CHECK)/block_$(1)_$(2).log; exit 1; }

$(HANDOFF_CHECK)/top_$(1)_$(2).log: tests/handoff_top/top_timing.tcl tests/handoff_top/handoff_top.sdc \
  $(HANDOFF_CHECK)/handoff_top.odb $(HANDOFF_CHECK)/block_$(1)_$(2).tcl \
  $(HANDOFF_BASE)_$(1)_$(2).lib $(HANDOFF_BASE)_$(1)_$(2)_min.lib
	$(HANDOFF_CHECK_ENV) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) tests/handoff_top/top_timing.tcl \
	  > $$@.partial 2>&1 || { tail -20 $$@.partial; exit 1; }
	mv $$@.partial $$@
endef
$(foreach run,$(HANDOFF_CHECK_RUNS),$(eval $(call handoff_check_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# A run without its verdict line counts as failed
handoff-check: handoff $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK)/top_$(run).log)
	@status=0; \
	for run in $(HANDOFF_CHECK_RUNS); do \
	    log=$(HANDOFF_CHECK)/top_$$run.log; \
	    { grep -h '^\(LATENCY\|FAIL\)' $$log || true; } | sed -n "s/^/$$run /; 1,20p"; \
	    grep -q '^HANDOFF-CHECK .* PASS' $$log || status=1; \
	done; \
	grep -h -m1 '^mode ' $(HANDOFF_CHECK)/top_func_ss.log > $(HANDOFF_CHECK)/summary.txt; \
	for run in $(HANDOFF_CHECK_RUNS); do \
	    grep -h '^ROW ' $(HANDOFF_CHECK)/top_$$run.log | cut -c5- >> $(HANDOFF_CHECK)/summary.txt; \
	done; \
	cat $(HANDOFF_CHECK)/summary.txt; \
	grep -h '^HANDOFF-CHECK' $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK)/top_$(run).log); \
	if [ $$status = 0 ]; then echo "HANDOFF-CHECK PASS"; else echo "HANDOFF-CHECK FAIL"; exit 1; fi

# The abstract and the models are committed, and sign-off proves that they
# equal the views just built. This renews the committed copies.
.PHONY: handoff-update
handoff-update: $(HANDOFF_BASE).lef $(HANDOFF_LIB)
	@mkdir -p handoff
	cp $^ handoff/
