# ============================================================================
# flow.sdc : placement, tree and repair, all modes at once
# ============================================================================

# Shared files sit beside this one. ORFS reads a copy of this file from its
# results folder, and finds them through its design folder there.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/pll_clocks.sdc]} {
    set constraints [file normalize $::env(DESIGN_DIR)/../constraints]
}

source $constraints/pll_clocks.sdc
source $constraints/scan_clock.sdc
source $constraints/environment.sdc

# ----------------------------------------------------------------------------
# Clock controllers
# ----------------------------------------------------------------------------

# test_mode, test_scan_enable and the multiplexer selects are left free here,
# so every register sees its PLL clock and scan_clk, and repair fixes hold on
# the shift paths as well. A multiplexer passes only one of the two at a time,
# so paths between a PLL clock and scan_clk are not timed in this file.
set_clock_groups -logically_exclusive -group {core_clk dev_clk} -group scan_clk

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set dev_side  [at_mean_arrival dev_clk]
set scan_side [at_mean_arrival scan_clk]
source $constraints/interfaces.sdc

# Mode inputs and scan inputs, driven by the test controller on scan_clk
set test_inputs [get_ports {test_mode test_scan_enable test_scan_in*}]
set_input_delay {*}$scan_side -max 4000 $test_inputs
set_input_delay {*}$scan_side -min 0    $test_inputs

# Scan outputs, against the clock of their chain and against scan_clk
set core_chains [get_ports {test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4]
                            test_scan_out[5] test_scan_out[6] test_scan_out[7] test_scan_out[8] test_scan_out[9]}]
set_output_delay {*}$core_side -max 500  $core_chains
set_output_delay {*}$core_side -min 0    $core_chains
set_output_delay {*}$dev_side  -max 500  [get_ports {test_scan_out[10]}]
set_output_delay {*}$dev_side  -min 0    [get_ports {test_scan_out[10]}]
set_output_delay {*}$scan_side -max 4000 [get_ports test_scan_out*] -add_delay
set_output_delay {*}$scan_side -min 0    [get_ports test_scan_out*] -add_delay

# The flow's constraint check wants a clock on every input, so the
# asynchronous inputs are given one here at no delay. The bounds below still
# decide their timing.
set asynchronous_inputs [get_ports {core_rst_n dev_rst_n test_trigger}]
set_input_delay {*}$core_side 0 $asynchronous_inputs

# Shift mode holds every interface to its budget against scan_clk, on which
# the dev_clk registers arrive ahead of the mean (80 ps at FF in run 05). The
# budgets are added beside the PLL clock ones, so that hold repair sees them.
set core_side [concat $scan_side -add_delay]
set dev_side  $core_side
source $constraints/interfaces.sdc

# ----------------------------------------------------------------------------
# Crossings and resets
# ----------------------------------------------------------------------------

source $constraints/resets.sdc
source $constraints/crossings.sdc

# Shift mode times the completion entries as ordinary scan_clk paths, so
# their hold exception is narrowed to paths launched on dev_clk
unset_path_exceptions -hold -from [get_cells completion_cdc/entry_tag*] -to [get_pins completion_cdc/clear_tag*/D]
set_false_path -hold -from [get_clocks dev_clk] -through [get_pins completion_cdc/entry_tag*/QN] \
  -to [get_pins completion_cdc/clear_tag*/D]

source $constraints/controller_crossings.sdc
