`verilator_config
// ============================================================================
// handoff_lint.vlt : lint waivers for the hand-off units
// ============================================================================

// Library cell models and the shared package are not linted here
lint_off -file "*asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNUSEDPARAM -file "*vws_pkg.sv"

// The cell models carry a timescale and the RTL does not
lint_off -rule TIMESCALEMOD

// The FIFO words leave data bits unused above the page and frame fields
lint_off -rule UNUSEDSIGNAL -file "*vws_extent_reader.sv" -match "*page_data*"
lint_off -rule UNUSEDSIGNAL -file "*vws_extent_reader.sv" -match "*frame_data*"
lint_off -rule UNUSEDSIGNAL -file "*vws_extent_reader.sv" -match "*read_page_word*"
lint_off -rule UNUSEDSIGNAL -file "*vws_extent_reader.sv" -match "*read_frame_word*"
