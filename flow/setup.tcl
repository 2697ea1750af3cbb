# ============================================================================
# setup.tcl : libraries, corners and shared settings of every stage
# ============================================================================

source $::env(ORFS_VARS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The FF and SS views of a few XOR and half-adder cells name their arcs
# differently. Each corner still times with its own view.
suppress_message STA 1111

set db_dir      $::env(FLOW_DB)
set reports_dir $::env(FLOW_REPORTS)
set design_name $::env(DESIGN_NAME)
file mkdir $db_dir $reports_dir

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# slow: SS, 0.63 V, 100 C, for setup; fast: FF, 0.77 V, 25 C, for hold
define_corners slow fast
foreach corner {slow fast} {
  set read_files {}
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    if { [lsearch -exact $read_files $lib_file] < 0 } {
      read_liberty -corner $corner $lib_file
      lappend read_files $lib_file
    }
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set core_margin        2.16
set macro_halo         2.16
set edge_clearance     14.0
set min_routing_layer  M2
set max_routing_layer  M7

# Scan flops and SLVT cells, kept from synthesis, are free for repair
set dont_use_cells [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {^(SDF\*|\*_ASAP7_75t_SL)$}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc load_stage { db_name { with_timing 1 } } {
  global db_dir dont_use_cells min_routing_layer max_routing_layer
  read_db $db_dir/$db_name.odb
  if { $with_timing } {
    read_checked_sdc $::env(FLOW_SDC)
    source $::env(SET_RC_TCL)
  }
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
}

# A constraint that matches nothing would leave paths untimed without an error
proc read_checked_sdc { sdc_file } {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $sdc_log]
  if { $misses > 0 } {
    error "$misses constraints in $sdc_file match nothing"
  }
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
proc check_constraints { } {
  tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -loops -generated_clocks]
  if { [string trim $setup_log] != {} } {
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc write_stage { db_name } {
  global db_dir
  write_db $db_dir/$db_name.odb.partial
  file rename -force $db_dir/$db_name.odb.partial $db_dir/$db_name.odb
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
