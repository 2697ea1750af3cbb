# ============================================================================
# resets.sdc : asynchronous domain reset inputs
# ============================================================================

# core_rst_n and dev_rst_n are asynchronous. They reach the reset
# synchronizers of both domains and the controllers, and in test mode the
# reset pipelines through the bypass. The bound keeps each within one dev_clk
# period, the shorter one.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n dev_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dev_rst_n}]
