# ============================================================================
# handoff_top.sdc : clocks and modes of the hand-off test top
# ============================================================================

# The timing script sets mode to func, shift or capture before reading this
# file, and sets the hub clocks' latency once the block's clock pins are timed.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each hub clock is a clock of its own with the period of the block's clock,
# ideal, so that its latency can be set to the block's reference arrival
set period(core_clk) 1250
set period(dev_clk)  1000
set period(scan_clk) 10000

if { $mode == "shift" } {
  set block_clocks { scan_clk }
  set hub_clock(core) scan_clk
  set hub_clock(dev)  scan_clk
} else {
  set block_clocks { core_clk dev_clk scan_clk }
  set hub_clock(core) core_clk
  set hub_clock(dev)  dev_clk
}

foreach clock $block_clocks {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_propagated_clock [get_clocks $block_clocks]
create_clock -name hub_core_clk -period $period($hub_clock(core)) [get_ports hub_core_clk]
create_clock -name hub_dev_clk  -period $period($hub_clock(dev))  [get_ports hub_dev_clk]

# Uncertainty of the block's clocks, on the hub clocks alike
set setup_uncertainty(core_clk) 37.5
set setup_uncertainty(dev_clk)  30
set setup_uncertainty(scan_clk) 300
set hold_uncertainty 8
foreach clock $block_clocks {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
}
foreach side { core dev } {
  set_clock_uncertainty -setup $setup_uncertainty($hub_clock($side)) [get_clocks hub_${side}_clk]
}
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The model of each mode holds its own constants, and the top's inputs are
# tied to the same values
if { $mode == "func" } {
  set_case_analysis 0 [get_ports {test_mode test_scan_enable test_trigger scan_clk}]
} elseif { $mode == "shift" } {
  set_case_analysis 1 [get_ports {test_mode test_scan_enable}]
  set_case_analysis 0 [get_ports {core_clk dev_clk}]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports test_scan_enable]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05
