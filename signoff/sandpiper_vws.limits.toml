# ============================================================================
# sandpiper_vws.limits.toml : specification limits of the block
# ============================================================================

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned size of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for static IR drop, from the specification
[power]
macro_mw.fakeram_256x128   = 1.6
macro_mw.fakeram7_128x64   = 0.7
macro_mw.fakeregfile_64x64 = 0.6

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name           = "dev_clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets, north edge, func and capture modes
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "victim_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "status_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "reuse_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "watermark_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.65]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "completion_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "extent_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Sustained output of one page per two core cycles
[[goal]]
figure = "bench_cycles_per_page"
max    = 2.0

# Outline at the 53% starting utilization, fixed at RTL freeze
# (die 226.80 x 143.37 um)
[[goal]]
figure = "die_area_um2"
max    = 32520
