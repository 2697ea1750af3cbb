# ============================================================================
# config.mk : ORFS synthesis settings for sandpiper_vws
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

export DESIGN_NAME     = sandpiper_vws
export DESIGN_NICKNAME = sandpiper_vws
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; root = sys.argv[2]; \
  print(" ".join(os.path.join(root, name) for name in json.load(open(sys.argv[1]))["files"]))' \
  $(DESIGN_JSON) $(PROJECT_DIR))
export SDC_FILE     ?= $(PROJECT_DIR)/constraints/flow.sdc

# The built-in SystemVerilog reader misses parts of the language that the RTL uses
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_NAMES = fakeram_256x128 fakeram7_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The register files ship no layout, so the merge must accept empty cells
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner, which the block closes at (the platform defaults to fast)
export CORNER = WC

# Flip-flops and the cells that synthesis picks come from the first flavour
export ASAP7_USE_VT = RVT LVT SLVT

# The stock full and half adder cells make slow carry chains at this clock
export ADDER_MAP_FILE =

# Generic gates go to the ABC speed script only once, after flip-flop mapping
export SYNTH_ARGS = -noabc

# ABC aims at core_clk, the domain that holds nearly all of the logic
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Every module stays a level of its own, so each cell keeps its unit's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Arrays become flip-flops under their RTL names before any memory pass
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
