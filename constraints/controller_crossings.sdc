# ============================================================================
# controller_crossings.sdc : trigger and handshake into the controllers
# ============================================================================

# ----------------------------------------------------------------------------
# Trigger
# ----------------------------------------------------------------------------

# test_trigger is asynchronous to both PLL clocks and enters each controller
# through its two-stage synchronizer. It is bounded at one dev_clk period.
set trigger_stages [get_pins {core_occ/trigger_first$*/D dev_occ/trigger_first$*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports test_trigger] -to $trigger_stages
set_false_path -hold -from [get_ports test_trigger] -to $trigger_stages

# ----------------------------------------------------------------------------
# Pulse gate held, PLL side to scan side
# ----------------------------------------------------------------------------

# test_mode_second crosses to scan_clk through pll_held_first and
# pll_held_second. Each crossing is bounded at one period of its PLL clock.
set_max_delay -ignore_clock_latency 1250 -from [get_cells {core_occ/test_mode_second$*}] -to [get_pins {core_occ/pll_held_first$*/D}]
set_false_path -hold -from [get_cells {core_occ/test_mode_second$*}] -to [get_pins {core_occ/pll_held_first$*/D}]
set_max_delay -ignore_clock_latency 1000 -from [get_cells {dev_occ/test_mode_second$*}] -to [get_pins {dev_occ/pll_held_first$*/D}]
set_false_path -hold -from [get_cells {dev_occ/test_mode_second$*}] -to [get_pins {dev_occ/pll_held_first$*/D}]
