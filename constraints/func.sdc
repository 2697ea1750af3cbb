# ============================================================================
# func.sdc : functional mode, both PLL clocks at full rate
# ============================================================================

# Shared files sit beside this one
set constraints [file dirname [file normalize [info script]]]

source $constraints/pll_clocks.sdc
source $constraints/environment.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional mode is test_mode low, fixed for the whole mode
set_case_analysis 0 [get_ports test_mode]

# The scan flip-flops capture their functional input in this mode
set_case_analysis 0 [get_ports test_scan_enable]

# The test controller holds the scan inputs and the trigger low in functional use
set_case_analysis 0 [get_ports {test_trigger test_scan_in*}]

# scan_clk is left untimed here. With the scan side closed it reaches only the
# controllers' scan-side flip-flops, and capture mode times those.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Clock controllers
# ----------------------------------------------------------------------------

# The multiplexer selects are registered, so no constant on a test input
# reaches them in the timer. Their flip-flops have only QN, which holds the
# inverse of the register.

# Functional mode keeps pll_select at 1, so the PLL clock reaches each domain
set_case_analysis 0 [get_pins {core_occ/pll_select$*/QN dev_occ/pll_select$*/QN}]

# Functional mode keeps scan_select at 0, so scan_clk is kept off each domain
set_case_analysis 1 [get_pins {core_occ/scan_select$*/QN dev_occ/scan_select$*/QN}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set dev_side  [at_mean_arrival dev_clk]
source $constraints/interfaces.sdc

# Scan outputs, timed against the clock of their chain
set core_chains [get_ports {test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4]
                            test_scan_out[5] test_scan_out[6] test_scan_out[7] test_scan_out[8] test_scan_out[9]}]
set_output_delay {*}$core_side -max 500 $core_chains
set_output_delay {*}$core_side -min 0   $core_chains
set_output_delay {*}$dev_side  -max 500 [get_ports {test_scan_out[10]}]
set_output_delay {*}$dev_side  -min 0   [get_ports {test_scan_out[10]}]

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

source $constraints/resets.sdc
source $constraints/crossings.sdc
