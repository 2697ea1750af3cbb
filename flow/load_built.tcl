# ============================================================================
# load_built.tcl : stage database with constraints on the built tree
# ============================================================================

# Sourced at the top level of a stage script after the tree is built.
# Note that this OpenSTA times port delays given with -reference_pin from
# the ideal clock edge once clocks are propagated, so port paths carry the
# whole insertion delay here and inputs take hold buffers for it.
read_db $db_dir/$previous_stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $dont_use_cells
set_clock_wiring
set_propagated_clock [all_clocks]
