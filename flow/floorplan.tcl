# ============================================================================
# floorplan.tcl : fixed outline and its utilization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_name
read_checked_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
    incr cell_count
  }
}

# The outline was sized at 53 % from the netlist of run 05 and is now fixed,
# so a later netlist changes the utilization, never the die.
set core_width  222.48
set core_height 139.05
set utilization [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

puts [format "Floorplan %-22s %10d" "standard cells" $cell_count]
puts [format "Floorplan %-22s %10.1f um2" "standard cell area" $cell_area]
puts [format "Floorplan %-22s %10.1f um2" "macro area" $macro_area]
puts [format "Floorplan %-22s %10.1f x %.2f um" "core" $core_width $core_height]
puts [format "Floorplan %-22s %10.3f" "aspect" [expr { $core_width / $core_height }]]
puts [format "Floorplan %-22s %10.2f %%" "utilization" [expr { 100.0 * $utilization }]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [expr { $core_width + 2 * $core_margin }]
set die_height [expr { $core_height + 2 * $core_margin }]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

report_design_area
write_stage 2_1_floorplan
