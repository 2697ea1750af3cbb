// ============================================================================
// lint.vlt : lint waivers for the scheduler units
// ============================================================================

`verilator_config

// Library cell model behind the clock gate wrapper
lint_off -file "*/asap7sc7p5t_SEQ_*"

// Each unit uses only part of the size package
lint_off -rule UNUSEDPARAM -file "*/vws_pkg.sv"

// Run words carry zero padding above the slot field
lint_off -rule UNUSEDSIGNAL -file "*/vws_merge.sv" -match "*landing_data*"
