# ============================================================================
# pdn.tcl : taps, core grid and macro rings
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_pins 0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows inside a macro's halo are cut, so no cell is placed there.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# A ring on M5 and M6 inside each macro's halo, and M5 and M6 straps across
# its M4 supply rails. The rings go in first: the core grid built after
# them takes them as existing shapes and crosses them with its straps,
# where a single pass would stop the core straps at every ring.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_ring -grid macros -layers {M5 M6} -widths {0.216 0.288} -spacings {0.096 0.096} \
  -core_offsets {0.384 0.384}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

# pdngen names a via by its cut array only, and the core pass below reuses
# any via of that name. This one fills the 96 nm high SRAM pins, and on the
# core's M2 to M5 stacks that M4 pad breaks M4.W.3 (an even multiple of the
# 24 nm minimum width). Its own cut pitch keeps the two vias apart.
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch {0.072 0.072}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
pdngen -reset

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The grid ends on M6, whose straps carry the supply pins. It stays below
# the M6 to M7 vias whose default cut pitch breaks the deck's spacing.
define_pdn_grid -name rings -existing
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/power_grid_$net.rpt
}

write_stage 2_4_pdn
