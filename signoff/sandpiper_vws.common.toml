# ============================================================================
# sandpiper_vws.common.toml : sign-off settings shared by every version
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Port limits beyond the specification's interface budgets
# ----------------------------------------------------------------------------

# Clocks, resets and test ports, every mode
[[timing.port]]
name    = ["core_clk", "dev_clk", "scan_clk", "core_rst_n", "dev_rst_n", "test_*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan outputs against their chain's clock outside shift
[[timing.port]]
name      = ["test_scan_out*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.50]

# Scan ports against scan_clk
[[timing.port]]
name      = ["test_scan_in*", "test_scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Interface ports in shift mode, where scan_clk clocks both domains
[[timing.port]]
name      = ["victim_*", "status_*", "reuse_*", "watermark_*", "completion_*", "extent_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { test_scan_enable = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan cells after floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["extent_tdata[63]", "extent_tdata[64]", "extent_tdata[65]", "extent_tdata[66]", "extent_tdata[67]", "extent_tdata[68]", "extent_tdata[69]", "extent_tdata[70]",
          "extent_tdata[71]", "extent_tdata[72]", "extent_tdata[73]", "extent_tdata[74]", "extent_tdata[75]", "extent_tdata[76]", "extent_tdata[77]", "extent_tdata[78]",
          "extent_tdata[79]", "extent_tdata[80]", "extent_tdata[81]", "extent_tdata[82]", "extent_tdata[83]", "extent_tdata[84]", "extent_tdata[85]", "extent_tdata[86]",
          "extent_tdata[87]", "extent_tdata[88]", "extent_tdata[89]", "extent_tdata[90]", "extent_tdata[91]", "extent_tdata[92]", "extent_tdata[93]", "extent_tdata[94]",
          "extent_tdata[95]", "extent_tdata[96]", "extent_tdata[97]", "extent_tdata[98]", "extent_tdata[99]", "extent_tdata[100]", "extent_tdata[101]", "extent_tdata[102]",
          "extent_tdata[103]", "extent_tdata[104]", "extent_tdata[105]", "extent_tdata[106]", "extent_tdata[107]", "extent_tdata[108]", "extent_tdata[109]", "extent_tdata[110]",
          "extent_tdata[111]", "extent_tdata[112]", "extent_tdata[113]", "extent_tdata[114]", "extent_tdata[115]", "extent_tdata[116]", "extent_tdata[117]", "extent_tdata[118]",
          "extent_tdata[119]", "extent_tdata[120]", "extent_tdata[121]", "extent_tdata[122]", "extent_tdata[123]", "extent_tdata[124]", "extent_tdata[125]", "extent_tdata[126]",
          "extent_tdata[127]"]
reason = "bits [127:63] of a page beat are zero by the interface datasheet"

[[allow]]
what   = "constant_output"
names  = ["status_tdata[32]", "status_tdata[33]", "status_tdata[34]", "status_tdata[35]", "status_tdata[36]", "status_tdata[37]", "status_tdata[38]", "status_tdata[39]"]
reason = "bits [39:32] of a status answer are zero by the interface datasheet"

[[allow]]
what   = "constant_output"
names  = ["status_tdata[50]", "status_tdata[51]", "status_tdata[52]", "status_tdata[53]", "status_tdata[54]", "status_tdata[55]"]
reason = "the result field holds codes 0x00 to 0x03 only, so its upper six bits stay zero"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["extent_fifo.written_gray", "extent_fifo.reader.handed_gray"]
reason = "Gray-coded counts of extents written and handed off, which step by one, except a jump to zero while the far side is in recovery and tests it only for zero"

[[crossing]]
scheme = "synchroniser"
from   = ["completion_cdc.*"]
to     = ["completion_cdc.write_gray_sync.first_stage", "completion_cdc.read_gray_sync.first_stage"]
reason = "Gray-coded FIFO pointers; synthesis may share a pointer's top bit with its binary count, so they are named by their synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["extent_fifo.reader.clean", "extent_fifo.reader.corrected_seen", "extent_fifo.reader.uncorrectable_seen"]
reason = "single-bit levels, each synchronized alone and read as a level"

[[crossing]]
scheme = "qualified"
from   = ["completion_cdc.entry_tag"]
to     = ["completion_cdc.clear_tag"]
reason = "completion FIFO words, read only once the synchronized write pointer shows them, two core_clk edges after the write"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "dev_rst_n"]
to     = ["core_reset_sync.*", "dev_reset_sync.*", "core_reset_dev_sync.*"]
modes  = ["func"]
reason = "asynchronous domain resets, asserted at once and released through two stages on each clock that they reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "dev_rst_n"]
to     = ["core_occ.*", "dev_occ.*"]
modes  = ["func"]
reason = "the controllers' flip-flops take the raw reset; in functional mode they already hold their reset values when it is released, so the release changes no state"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "dev_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the tester drives the resets as data through the synchronizer bypass, held steady around every clock pulse"

[[crossing]]
scheme = "synchroniser"
from   = ["test_trigger"]
to     = ["core_occ.trigger_first", "dev_occ.trigger_first"]
modes  = ["capture"]
reason = "the trigger input is asynchronous to both PLL clocks and passes two stages in each controller"

[[crossing]]
scheme = "synchroniser"
from   = ["core_occ.test_mode_second", "dev_occ.test_mode_second"]
to     = ["core_occ.pll_held_first", "dev_occ.pll_held_first"]
modes  = ["capture"]
reason = "a level from the PLL side of each controller, passed to its scan side through two stages"
