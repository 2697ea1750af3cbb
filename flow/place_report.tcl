# ============================================================================
# place_report.tcl : slack, utilization, cell counts and picture
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/units.tcl
load_stage 3_3_repair
read_unit_map $::env(FLOW_NETLIST) $design_name
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $reports_dir/place_summary.txt w]

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

proc clock_slack { clock corner delay } {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    return {}
  }
  # A later search frees the paths of this one, so the slack is read now
  set wns [get_property [lindex $worst 0] slack]
  set total 0.0
  set failing [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  return [list $wns $total [llength $failing]]
}

puts $report "Timing after placement (ps, estimated wires, ideal clocks)"
puts $report [format "  %-10s %-6s %-6s %10s %12s %10s" clock check corner WNS TNS failing]
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clock_names {
  foreach { check delay corner } { setup max slow  hold min slow  hold min fast } {
    set figures [clock_slack $clock $corner $delay]
    if { $figures == {} } {
      continue
    }
    lassign $figures wns tns failing
    puts $report [format "  %-10s %-6s %-6s %10.1f %12.1f %10d" $clock $check $corner $wns $tns $failing]
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
array set area {cells 0.0 macros 0.0}
array set vt_count {}
array set unit_count {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set area(macros) [expr { $area(macros) + [master_area $master] }]
    continue
  }
  set area(cells) [expr { $area(cells) + [master_area $master] }]
  incr cell_count
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  incr vt_count($flavour)

  set top_level [lindex [split [$inst getName] /] 0]
  if { [string first / [$inst getName]] < 0 } {
    set unit [expr { [string match TAP_* $top_level] ? "(taps)" : "(top and flow)" }]
  } else {
    set top_level [string map {\\ {}} $top_level]
    set unit [expr { [info exists unit_type($top_level)] ? "$unit_type($top_level) $top_level" : $top_level }]
  }
  incr unit_count($unit)
}

puts $report ""
puts $report [format "Core %.2f x %.2f um, %.0f um2" [expr { $core_x1 - $core_x0 }] \
  [expr { $core_y1 - $core_y0 }] $core_area]
puts $report [format "Utilization %.2f %% (cells %.0f um2, macros %.0f um2)" \
  [expr { 100.0 * ($area(cells) + $area(macros)) / $core_area }] $area(cells) $area(macros)]

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

puts $report ""
puts $report "Cells by threshold voltage"
foreach flavour [lsort [array names vt_count]] {
  puts $report [format "  %-6s %8d %6.1f %%" $flavour $vt_count($flavour) \
    [expr { 100.0 * $vt_count($flavour) / $cell_count }]]
}
puts $report [format "  %-6s %8d" all $cell_count]

puts $report ""
puts $report "Cells by unit"
foreach unit [lsort -dictionary [array names unit_count]] {
  puts $report [format "  %-40s %8d" $unit $unit_count($unit)]
}
close $report

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Below about 0.15 um a pixel the viewer leaves standard cells out, and the
# supply nets would cover them.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/placement.png

puts [read [open $reports_dir/place_summary.txt]]
