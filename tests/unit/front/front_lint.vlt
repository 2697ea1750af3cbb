// ============================================================================
// front_lint.vlt : lint waivers for the front-end units
// ============================================================================

`verilator_config

// Package sizes that a single unit leaves unused
lint_off -rule UNUSEDPARAM -file "*rtl/vws_pkg.sv"

// Standard-cell simulation models
lint_off -rule SPECIFYIGN -file "*asap7sc7p5t_*.v"
lint_off -rule UNUSEDSIGNAL -file "*asap7sc7p5t_*.v"
lint_off -rule UNDRIVEN -file "*asap7sc7p5t_*.v"
lint_off -rule BLKSEQ -file "*asap7sc7p5t_*.v"
lint_off -rule DECLFILENAME -file "*asap7sc7p5t_*.v"

// The coalescer takes each address from the corrected descriptor and has
// no use for the page LSN
lint_off -rule UNUSEDSIGNAL -file "*rtl/vws_coalesce.sv" -match "*page_address*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vws_coalesce.sv" -match "*store_read_descriptor*"

// A configuration beat leaves bits [119:40] unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/vws_config.sv" -match "*config_beat*"
