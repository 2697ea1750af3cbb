# ============================================================================
# global_place.tcl : timing-driven global placement and legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_5_scan_swap

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

# Cells fill their free area to the density that they have, plus room for
# the buffers of repair and hold fixing.
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}
set free_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area }]
set density   [expr { min(0.75, $cell_area / $free_area + 0.15) }]
puts [format "Global placement density %.3f (cells %.3f of the free area)" \
  $density [expr { $cell_area / $free_area }]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven mode spent over six minutes in its first net reweighting
# at this size without reaching the next iteration, so the placement is
# wirelength and routability driven, and timing is repaired afterwards.
global_placement -routability_driven -density $density

# One tie cell for each load, beside it, as synthesis shares them
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  set tie_lib  [get_name [get_property $tie_cell library]]
  repair_tie_fanout $tie_lib/[lindex $tie 0]/[lindex $tie 1]
}
global_connect

# Legal now, so the CI checks and the scan stitching see final positions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_stage 3_1_global_place
