# ============================================================================
# fill_final.tcl : filler cells, final database, DEF, netlist, picture
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
set previous_stage 5_3_eco
source $::env(FLOW_DIR)/load_built.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires already there.
set filler_cells [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_stage 6_final
write_def $db_dir/6_final.def
write_verilog $db_dir/6_final.v

# ----------------------------------------------------------------------------
# Report and picture
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $db_dir/6_final.spef
foreach corner { slow fast } {
  read_spef -corner $corner $db_dir/6_final.spef
}
report_stage 6_final "extracted parasitics"

# Below about 0.15 um a pixel the viewer leaves standard cells out, so
# the picture is drawn at twice the size and scaled down to 64 colours.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/final_full.png
exec magick $reports_dir/final_full.png -resize 800x -colors 64 PNG8:$reports_dir/final.png
file delete $reports_dir/final_full.png
