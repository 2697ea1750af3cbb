# ============================================================================
# load_built.tcl : stage database with constraints on the built tree
# ============================================================================

# Sourced at the top level of a stage script after the tree is built. The
# flag makes at_mean_arrival give each port budget a -reference_pin, which
# OpenSTA can't replace, so the SDC is read once in a fresh session.
read_db $db_dir/$previous_stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $dont_use_cells
set_clock_wiring
set_propagated_clock [all_clocks]
