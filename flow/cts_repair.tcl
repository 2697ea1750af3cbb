# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 4_1_cts_tree
source $::env(FLOW_DIR)/load_built.tcl
estimate_parasitics -placement
report_checks -path_delay min -corner fast -through [get_ports {watermark_lsn[0]}] \
  -format full_clock_expanded

repair_timing -setup -setup_margin 0 -repair_tns 100

# Hold buffers take no SLVT, which is kept for speed and the clock
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 10
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage 4_1_cts
report_stage 4_1_cts "estimated wires"
