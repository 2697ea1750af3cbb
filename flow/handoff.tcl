# ============================================================================
# handoff.tcl : abstract, timing model and constraints of the final block
# ============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

set view      $::env(HANDOFF_VIEW)
set out_dir   $::env(HANDOFF_DIR)
set final_dir $::env(FLOW_DB)

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the top.
set corner [expr { $view == "fast" ? "FAST" : "SLOW" }]
set read_files {}
foreach lib_file $::env(${corner}_LIB_FILES) {
  if { [lsearch -exact $read_files $lib_file] < 0 } {
    read_liberty $lib_file
    lappend read_files $lib_file
  }
}
read_db $final_dir/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if { $view == "lef" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/sandpiper_vws.lef
  exit
}

# ----------------------------------------------------------------------------
# Constraints per mode
# ----------------------------------------------------------------------------

# at_mean_arrival turns each port budget into a reference pin on the built
# tree, and write_sdc gives the result with every value resolved
set ::clock_tree_built 1
if { [regexp {^sdc_(.*)$} $view -> mode] } {
  read_sdc [file normalize $::env(FLOW_DIR)/../constraints/$mode.sdc]
  write_sdc -no_timestamp $out_dir/sandpiper_vws.$mode.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model, functional mode
# ----------------------------------------------------------------------------

read_sdc [file normalize $::env(FLOW_DIR)/../constraints/func.sdc]
read_spef $final_dir/6_final.spef
set_propagated_clock [all_clocks]

# The clock ports' driving cell would be counted into every arc of the model
set_input_transition 0 [get_ports {core_clk dev_clk scan_clk}]

write_timing_model -library_name sandpiper_vws_$view -cell_name sandpiper_vws \
  $out_dir/sandpiper_vws_$view.lib
