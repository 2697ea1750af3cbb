# ============================================================================
# detail_route.tcl : detailed routing on the global route's guides
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 5_1_global_route
source $::env(FLOW_DIR)/load_built.tcl

# The trunk and H-tree keep their double width and spacing rule through
# global routing, for the room it reserves. Routed with it, the joints of the
# wide wires at the M4 and M5 vias are not rectangles (Rect Only), and about
# 150 such violations stayed from the 15th iteration to the 34th, so the
# nets are routed at the default width.
set wide_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr wide_nets
  }
}
puts "Clock nets routed at the default width: $wide_nets"

detailed_route \
  -output_drc $reports_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports_dir/5_2_antennas.rpt
if { ![design_is_routed] } {
  error "design has unrouted nets"
}

write_stage 5_2_detailed_route
