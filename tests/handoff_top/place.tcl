# ============================================================================
# place.tcl : floorplan and placement of the hand-off test top
# ============================================================================

source $::env(ORFS_VARS)

set views $::env(HANDOFF_DIR)
set build $::env(CHECK_BUILD)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/sandpiper_vws.lef
read_verilog $build/handoff_top.v
link_design handoff_top

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block's interfaces leave its north edge and its clocks and test ports
# its west edge, so the hub registers get the wider margins there. Margins
# are whole sites and rows.
set site_width 0.054
set row_height 0.27
set west_margin  [expr { 400 * $site_width }]
set east_margin  [expr { 200 * $site_width }]
set south_margin [expr { 40 * $row_height }]
set north_margin [expr { 80 * $row_height }]

set master [[ord::get_db] findMaster sandpiper_vws]
set block_width  [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width  [expr { $west_margin + $block_width + $east_margin }]
set die_height [expr { $south_margin + $block_height + $north_margin }]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Block and ports
# ----------------------------------------------------------------------------

place_inst -name block -location [list $west_margin $south_margin] -orientation R0 -status FIRM
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Hub registers
# ----------------------------------------------------------------------------

global_placement -skip_io -density 0.6
detailed_placement
check_placement -verbose

write_db $build/handoff_top.odb
