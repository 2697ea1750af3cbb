# ============================================================================
# repair.tcl : port buffers, design and setup repair, legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_2_scan_stitch
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# A buffer at every port that switches, as sign-off asks
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup only: hold is repaired once the clock tree gives real skew, since
# ideal clocks here would place hold buffers that the tree makes wrong.
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3_3_repair
