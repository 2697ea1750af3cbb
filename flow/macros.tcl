# ============================================================================
# macros.tcl : run buffers, store banks and extent FIFO by query
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan 0

set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width  [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# Macro origins snap to 2.16 um in y, a common multiple of the row height
# (0.27) and the M4 track pitch (0.048), so every pin sits on a track.
set snap_y 2.16
set snap_x 0.054

# Sorted by name, so bin 2 comes before bin 10
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc macro_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc input_count { master_name } {
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
      incr count
    }
  }
  return $count
}

# x and y count from the core's lower left corner. A macro on the core's
# edge keeps one halo from it, which holds its power ring and leaves no row.
proc place_at { inst x y orientation } {
  global core_x0 core_y0 snap_x snap_y
  set x [expr { $core_x0 + $snap_x * floor($x / $snap_x + 1e-6) }]
  set y [expr { $snap_y * floor(($core_y0 + $y) / $snap_y + 1e-6) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# A facing channel holds about five hold buffers for each macro input at
# half density, and is never narrower than the 14 um that a tapped row needs.
set hold_buffer_area [master_area [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]]

proc channel_width { inputs height } {
  global hold_buffer_area edge_clearance
  set room [expr { 5 * $inputs * $hold_buffer_area / (0.5 * $height) }]
  return [expr { max($edge_clearance, $room) }]
}

# ----------------------------------------------------------------------------
# Run buffers
# ----------------------------------------------------------------------------

# Two rows of facing pairs in the south-west, bin 0 at the north-west.
# The first of a pair is mirrored so that its pins face the shared channel,
# and neighbouring pairs stand back to back, with only their halos between.
set run_buffers [instances_of fakeram7_128x64]
lassign [macro_size fakeram7_128x64] run_width run_height
set pair_count    [expr { ([llength $run_buffers] + 1) / 2 }]
set pairs_per_row [expr { ($pair_count + 1) / 2 }]
set row_pitch     [expr { $run_height + 2 * $macro_halo }]
set run_channel   [channel_width [expr { 4 * [input_count fakeram7_128x64] }] \
  [expr { $run_height + $row_pitch }]]
set pair_pitch    [expr { 2 * $run_width + $run_channel + 2 * $macro_halo }]
set run_east      [expr { $macro_halo + $pairs_per_row * $pair_pitch - 2 * $macro_halo }]

set index 0
foreach inst $run_buffers {
  set pair   [expr { $index / 2 }]
  set row    [expr { $pair / $pairs_per_row }]
  set column [expr { $pair % $pairs_per_row }]
  set x [expr { $macro_halo + $column * $pair_pitch + ($index % 2) * ($run_width + $run_channel) }]
  set y [expr { $macro_halo + (1 - $row) * $row_pitch }]
  place_at $inst $x $y [expr { $index % 2 ? "R0" : "MY" }]
  incr index
}

# ----------------------------------------------------------------------------
# Extent FIFO
# ----------------------------------------------------------------------------

# One column under the extent pins, F0 above F1, pins facing west to the
# coalescer, with tapped rows east of it and round its north end.
set fifo_files [instances_of fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] fifo_width fifo_height
set fifo_x   [expr { $core_width - $edge_clearance - $fifo_width }]
set fifo_top [expr { $core_height - $edge_clearance }]
foreach inst $fifo_files {
  set fifo_top [expr { $snap_y * floor(($core_y0 + $fifo_top) / $snap_y) - $core_y0 }]
  place_at $inst $fifo_x [expr { $fifo_top - $fifo_height }] R0
  set fifo_top [expr { $fifo_top - $fifo_height - 2 * $macro_halo }]
}

# ----------------------------------------------------------------------------
# Store banks
# ----------------------------------------------------------------------------

# A facing pair on the south edge, centred between the run buffers and the
# FIFO column with at least 14 um of tapped rows on either side.
set store_banks [instances_of fakeram_256x128]
lassign [macro_size fakeram_256x128] store_width store_height
set store_channel [channel_width [expr { 2 * [input_count fakeram_256x128] }] $store_height]
set store_span    [expr { 2 * $store_width + $store_channel }]
set free_west     [expr { $run_east + $edge_clearance }]
set free_east     [expr { $fifo_x - $edge_clearance }]
if { $free_east - $free_west < $store_span } {
  error [format "store banks need %.1f um between the run buffers and the FIFO, %.1f um are free" \
    $store_span [expr { $free_east - $free_west }]]
}
set store_x [expr { ($free_west + $free_east - $store_span) / 2 }]
place_at [lindex $store_banks 0] $store_x $macro_halo MY
place_at [lindex $store_banks 1] [expr { $store_x + $store_width + $store_channel }] $macro_halo R0

puts [format "Channel run buffers %6.2f um, store %6.2f um" $run_channel $store_channel]

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros [concat $run_buffers $store_banks $fifo_files]
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if { $other != $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
      && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

write_stage 2_2_macros
