# ============================================================================
# clock_reroute.tcl : clock trunks rerouted at the default width
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 5_2_detailed_route
source $::env(FLOW_DIR)/load_built.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trunk and H-tree nets
# ----------------------------------------------------------------------------

# The double width and spacing rule of the trunk and H-tree leaves joints at
# the M4 and M5 vias that are not rectangles (Rect Only), which the router
# can't clear. Those nets lose the rule and their wires, and are routed again
# along their global-route guides.
set rerouted 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [llength [$net getGuides]] == 0 } {
    error "clock net [$net getName] has no global-route guides"
  }
  $net setNonDefaultRule NULL
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Clock nets rerouted without their rule: $rerouted"
if { $rerouted == 0 } {
  error "no net with a non-default rule found"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/5_3_route_drc.rpt \
  -verbose 1
check_antennas -report_file $reports_dir/5_3_antennas.rpt
if { ![design_is_routed] } {
  error "design has unrouted nets"
}

write_stage 5_3_clock_reroute
