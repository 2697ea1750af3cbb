# ============================================================================
# pins.tcl : hub order on the north edge, clocks and test west
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_macros 0

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

set pin_length 0.24
set north_layer M5
set west_layer  M4

proc track_grid { layer direction } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $direction == "x" } {
    return [list [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]] \
      [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]]
  }
  return [list [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]] \
    [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]]
}

proc snap_to_track { value origin pitch } {
  return [expr { $origin + $pitch * round(($value - $origin) / $pitch) }]
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Each interface gets a share of the edge in proportion to its pins, in the
# hub's order from west to east, and its pins spread evenly over the share.
set interfaces {victim status reuse watermark completion extent}
set interface_gap 2.0
set north_pins 0
foreach interface $interfaces {
  set pins($interface) [port_names ${interface}_*]
  incr north_pins [llength $pins($interface)]
}

lassign [track_grid $north_layer x] track_origin track_pitch
set span [expr { $core_x1 - $core_x0 - $interface_gap * ([llength $interfaces] - 1) }]
set x $core_x0
foreach interface $interfaces {
  set share [expr { $span * [llength $pins($interface)] / $north_pins }]
  set pitch [expr { $share / [llength $pins($interface)] }]
  set slot  [expr { $x + $pitch / 2 }]
  foreach name $pins($interface) {
    place_pin -pin_name $name -layer $north_layer \
      -location [list [snap_to_track $slot $track_origin $track_pitch] \
        [expr { $die_y1 - $pin_length / 2 }]] \
      -pin_size [list 0.024 $pin_length]
    set slot [expr { $slot + $pitch }]
  }
  puts [format "North %-10s %4d pins %8.2f to %8.2f um" $interface \
    [llength $pins($interface)] $x [expr { $x + $share }]]
  set x [expr { $x + $share + $interface_gap }]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Clocks first at the north end, then resets and test ports, all above the
# run buffers, whose edge-flush halos leave no room for pin access.
set west_pins [concat core_clk dev_clk scan_clk core_rst_n dev_rst_n \
  test_mode test_scan_enable test_trigger [port_names test_scan_in*] [port_names test_scan_out*]]
set west_floor 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMin] == [[$block getCoreArea] xMin] } {
    set west_floor [expr { max($west_floor, [ord::dbu_to_microns [$box yMax]] + $edge_clearance) }]
  }
}

lassign [track_grid $west_layer y] track_origin track_pitch
set west_top   [expr { $core_y1 - 2.0 }]
set west_pitch [expr { min(2.16, ($west_top - $west_floor) / [llength $west_pins]) }]
set slot $west_top
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_layer \
    -location [list [expr { $pin_length / 2 }] [snap_to_track $slot $track_origin $track_pitch]] \
    -pin_size [list $pin_length 0.024]
  set slot [expr { $slot - $west_pitch }]
}
puts [format "West %d pins %8.2f to %8.2f um" [llength $west_pins] $slot $west_top]

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    error "port [$bterm getName] has no place on the plan"
  }
}

write_stage 2_3_pins
