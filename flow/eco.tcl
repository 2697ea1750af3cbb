# ============================================================================
# eco.tcl : timing repair on extracted parasitics of the routed block
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 5_2_detailed_route
source $::env(FLOW_DIR)/load_built.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $db_dir/5_3_eco_input.spef
foreach corner { slow fast } {
  read_spef -corner $corner $db_dir/5_3_eco_input.spef
}
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, before the repair, to
# find what it touched
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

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

# Changed nets are estimated from placement until they are routed again.
# Incremental global routing can't serve here, since the routed database has
# no guides for the repair to read (RSZ-0074).
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 5
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells

# Only new and resized cells may move in legalisation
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

# The wires of every net on a new, moved or resized cell, and of every net
# whose pins changed, are routed again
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
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells new or changed, [dict size $rerouted] nets routed again"

# Guides for every net; the router keeps the wires that are left
global_route -congestion_report_file $reports_dir/5_3_congestion.rpt

detailed_route \
  -output_drc $reports_dir/5_3_route_drc.rpt \
  -verbose 1

check_antennas -report_file $reports_dir/5_3_antennas.rpt
if { ![design_is_routed] } {
  error "design has unrouted nets"
}

write_stage 5_3_eco
