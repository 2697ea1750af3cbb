# ============================================================================
# eco_route.tcl : routing of the patched database on kept guides
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 7_1_patch
source $::env(FLOW_DIR)/load_built.tcl

set block [ord::get_db_block]
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed [dict create]
set report [open $reports_dir/7_1_patch.txt]
while { [gets $report line] >= 0 } {
  if { [lindex $line 0] == "net" } {
    dict set changed [lindex $line 1] 1
  }
}
close $report
if { [dict size $changed] == 0 } {
  error "the patch report lists no changed net"
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# As in the block's own ECO stage, every wire is routed again: the
# unchanged nets on the guides that the start database kept from its global
# route, the changed nets on new guides.
proc saved_guides { net } {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc restore_guides { net guides } {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
}

set old_guides [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $changed [$net getName]] } {
    set guides [saved_guides $net]
    if { [llength $guides] > 0 } {
      dict set old_guides [$net getName] $guides
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $reports_dir/7_2_congestion.rpt -verbose
set kept_guides 0
dict for { name guides } $old_guides {
  restore_guides [$block findNet $name] $guides
  incr kept_guides
}
puts "ECO route: [dict size $changed] nets on new guides, $kept_guides on kept guides"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/7_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set route_violations [drt::detailed_route_num_drvs]

check_antennas -report_file $reports_dir/7_2_antennas.rpt
if { ![design_is_routed] || $route_violations > 0 } {
  write_db $db_dir/7_2_route_failed.odb
  error "detailed route left $route_violations violations or unrouted nets"
}

# Written ahead of extraction, which drops the router's patches
write_stage 7_2_route

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $db_dir/7_2_route.spef
foreach corner { slow fast } {
  read_spef -corner $corner $db_dir/7_2_route.spef
}

set lines [list "ECO route on extracted parasitics (ps), written by flow/eco_route.tcl" ""]
lappend lines [format "Nets on new guides   %7d" [dict size $changed]]
lappend lines [format "Nets on kept guides  %7d" $kept_guides]
lappend lines [format "Route violations     %7d" $route_violations]
lappend lines [format "Stage time           %7d s" [expr { [clock seconds] - $stage_start }]]
lappend lines ""
foreach { check delay } { setup max  hold min } {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                          -endpoint_path_count 1]]
  lappend lines [format "%-6s worst %8.1f ps, failing endpoints %6d" $check $worst $failing]
}
set output [open $reports_dir/7_2_route.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
