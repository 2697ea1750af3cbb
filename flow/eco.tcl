# ============================================================================
# eco.tcl : repair of the routed block on its extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 5_2_detailed_route
source $::env(FLOW_DIR)/load_built.tcl

set block [ord::get_db_block]

# The tree's own buffers and their output nets share names (the tap padding
# buffers, clkbuf_0_core_clock_tap_1_delay_0 and the like). Verilog forbids
# that in one module, and extraction writes such a net's nodes under the
# instance's name, so the net loses its parasitics. Those nets are renamed.
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# New and changed nets have no parasitics until they are routed, and the
# whole block is routed again after the repair, so the margins keep room
# for both. Every wire routed again on kept guides moved slack by up to
# 7 ps on another asap7 block; the hold margin keeps that and 3 ps more for
# the new nets' wires.
set eco_slew_margin  20
set eco_cap_margin   20
set eco_setup_margin 5
set eco_hold_margin  10

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read one SPEF
proc extract_and_read { spef_file } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner { slow fast } {
    read_spef -corner $corner $spef_file
  }
}

proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# Worst slack and failing endpoints per check, and electrical misses
proc timing_summary { } {
  set lines {}
  foreach { check delay } { setup max  hold min } {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                            -endpoint_path_count 1]]
    lappend lines [format "%-6s worst %8.1f ps, failing endpoints %6d" $check $worst $failing]
  }
  foreach corner { slow fast } {
    tee -variable text -quiet [list report_check_types -max_slew -max_capacitance -violators -corner $corner]
    set over [llength [lsearch -all [split $text \n] "*VIOLATED*"]]
    lappend lines [format "slew and capacitance at %-4s: %d pins over" $corner $over]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_and_read $db_dir/5_3_eco_input.spef
set timing_before [timing_summary]
puts "Before repair\n[join $timing_before \n]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The repair reads the extracted parasitics of every net that it leaves
# alone. Nets that it makes or changes have none until they are routed, so
# the margins keep room for their wires. No global route runs ahead of it,
# since the resizer stops on the routes rebuilt from a routed database
# (RSZ-0074) and the router's callback crashed on the first cell swap in
# run 05's trial.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp
report_check_types -max_slew -max_capacitance -violators
set repair_seconds [expr { [clock seconds] - $stage_start }]

# Only new and resized cells may move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] \
    && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets on a new, moved or resized cell, and nets whose pins changed
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net]) } {
    dict set rerouted $name 1
  }
}
puts "ECO: [llength $changed] cells new or changed, [dict size $rerouted] nets changed"

# Every wire is routed again, on the guides of the global route stage for
# the nets that the repair left alone and on new guides for the changed
# nets. Routing only the changed nets around the wires of the others was
# tried on run 07 (79 cells, 152 nets): the router left 250 violations
# against the wires it could not move after 37 passes, or stopped on a pin
# without access point (DRT-1231). Keeping the clock nets' wires without
# guides stopped the router with broken clock nets at its first pass
# (DRT-0206, run 11 trial). Routing every net again from new guides (run 10)
# ended clean but moved the clock arrivals: core_clk insertion rose from
# 349.8 ps on the detailed route to 363.7 ps, and hold at FF fell from +6 ps
# on the repair's parasitics to -7.8 ps.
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

set route_violations 0
set kept_guides 0
if { [dict size $rerouted] > 0 } {
  set old_guides [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $rerouted [$net getName]] } {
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
  global_route -congestion_report_file $reports_dir/5_3_congestion.rpt -verbose
  dict for { name guides } $old_guides {
    restore_guides [$block findNet $name] $guides
    incr kept_guides
  }
  puts "ECO: [dict size $rerouted] nets on new guides, $kept_guides on the global route stage's guides"
  detailed_route \
    -output_drc $reports_dir/5_3_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
}

check_antennas -report_file $reports_dir/5_3_antennas.rpt
if { ![design_is_routed] || $route_violations > 0 } {
  write_db $db_dir/5_3_eco_failed.odb
  error "detailed route left $route_violations violations or unrouted nets"
}

# Written ahead of extraction, which drops the router's patches
write_stage 5_3_eco

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

extract_and_read $db_dir/5_3_eco.spef
set timing_after [timing_summary]

set resized 0
set added 0
set moved 0
set added_masters [dict create]
foreach inst $changed {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    incr added
    dict incr added_masters $master
  } elseif { [lindex [dict get $before $name] 0] != $master } {
    incr resized
  } else {
    incr moved
  }
}
set removed [expr { [dict size $before] + $added - [llength [$block getInsts]] }]

set lines [list "ECO on extracted parasitics (ps), written by flow/eco.tcl" ""]
lappend lines [format "Cells resized        %7d" $resized]
lappend lines [format "Cells added          %7d  %s" $added [join [lmap {m n} $added_masters { list $m $n }] {, }]]
lappend lines [format "Cells removed        %7d" $removed]
lappend lines [format "Cells moved only     %7d" $moved]
lappend lines [format "Nets changed         %7d" [dict size $rerouted]]
lappend lines [format "Nets on old guides   %7d" $kept_guides]
lappend lines [format "Route violations     %7d" $route_violations]
lappend lines [format "Repair time          %7d s" $repair_seconds]
lappend lines [format "Stage time           %7d s" [expr { [clock seconds] - $stage_start }]]
lappend lines "" "Before (flow constraints, extracted)" {*}$timing_before "" "After" {*}$timing_after

set report [open $reports_dir/5_3_eco_changes.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
