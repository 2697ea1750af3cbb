# ============================================================================
# global_route.tcl : global routing, repair on routed wires, antennas
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_setup.tcl
source $::env(FLOW_DIR)/vt_swap.tcl
set previous_stage 4_1_cts
source $::env(FLOW_DIR)/load_built.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Without resistance awareness the router took one level-1 clock net of
# tap 6 round a 117 um detour, partly on M2 and M3, where the tree builder
# had planned 60 um on M5 and M6. Its 160 registers then came 40 ps late
# and core_clk insertion reached 379 ps. With it, that net takes 80 um and
# the latest register 346 ps.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -resistance_aware -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Setup repair here reroutes every net that it touches, and made no progress
# in 20 minutes on 491 endpoints. Setup is repaired after detailed routing,
# on extracted parasitics, in the ECO stage.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Extraction read run 05's worst paths about 45 ps below these estimates.
# SLVT twins on every path under 60 ps buy that back without touching a wire.
swap_slow_paths 60 0.25 4

# Extraction read hold up to 10 ps below these estimates where run 05's
# paths sat at the margin, so 12 ps is kept here
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 12
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair.rpt

check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF of this kit carries no antenna rules, so a diode is
# placed only if the check ever finds a net.
if { [check_antennas -report_file $reports_dir/5_1_antennas.rpt] > 0 } {
  global_route -start_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  global_connect
  detailed_placement
  global_route -end_incremental
}

estimate_parasitics -global_routing
write_stage 5_1_global_route
report_stage 5_1_global_route "global route parasitics"
