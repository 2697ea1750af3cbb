# ============================================================================
# shift.sdc : scan shift, scan_clk in both domains
# ============================================================================

# Shared files sit beside this one
set constraints [file dirname [file normalize [info script]]]

source $constraints/scan_clock.sdc
source $constraints/environment.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift mode is test_mode high, fixed for the whole test
set_case_analysis 1 [get_ports test_mode]

# The scan flip-flops take their scan input on every scan_clk edge
set_case_analysis 1 [get_ports test_scan_enable]

# The PLL clocks are left untimed here. With the PLL side closed they reach
# only the controllers' PLL-side flip-flops, and capture mode times those.
set_case_analysis 0 [get_ports {core_clk dev_clk}]

# ----------------------------------------------------------------------------
# Clock controllers
# ----------------------------------------------------------------------------

# The multiplexer selects are registered, so no constant on a test input
# reaches them in the timer. Their flip-flops have only QN, which holds the
# inverse of the register.

# Shift mode keeps pll_select at 0, so the PLL clock is kept off each domain
set_case_analysis 1 [get_pins {core_occ/pll_select$*/QN dev_occ/pll_select$*/QN}]

# Shift mode keeps scan_select at 1, so scan_clk reaches each domain
set_case_analysis 0 [get_pins {core_occ/scan_select$*/QN dev_occ/scan_select$*/QN}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Both domains run on scan_clk, so the interfaces are held to their budgets
# against it
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival scan_clk]
set dev_side  $core_side
source $constraints/interfaces.sdc

# Scan ports, driven and sampled by the test controller on scan_clk
set_input_delay  {*}$core_side -max 4000 [get_ports test_scan_in*]
set_input_delay  {*}$core_side -min 0    [get_ports test_scan_in*]
set_output_delay {*}$core_side -max 4000 [get_ports test_scan_out*]
set_output_delay {*}$core_side -min 0    [get_ports test_scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both domains shift on scan_clk, so the paths between them are timed as
# ordinary paths here and only the reset inputs are bounded
source $constraints/resets.sdc
