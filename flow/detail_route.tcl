# ============================================================================
# detail_route.tcl : detailed routing on the global route's guides
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 5_1_global_route
source $::env(FLOW_DIR)/load_built.tcl

detailed_route \
  -output_drc $reports_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports_dir/5_2_antennas.rpt
if { ![design_is_routed] } {
  error "design has unrouted nets"
}

write_stage 5_2_detailed_route
