# ============================================================================
# pll_clocks.sdc : core_clk and dev_clk from their PLLs
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold  8    [get_clocks core_clk]

create_clock -name dev_clk -period 1000 [get_ports dev_clk]
set_clock_uncertainty -setup 30 [get_clocks dev_clk]
set_clock_uncertainty -hold  8  [get_clocks dev_clk]
