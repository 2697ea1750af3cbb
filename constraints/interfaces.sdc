# ============================================================================
# interfaces.sdc : budgets of the north-edge interfaces
# ============================================================================

# The mode file sets core_side and dev_side to the clock words of the two
# domains, counted from the mean clock arrival at the registers.

# ----------------------------------------------------------------------------
# Victim stream, core_clk
# ----------------------------------------------------------------------------

set victim_inputs [get_ports {victim_tvalid victim_tuser victim_tdata*}]
set_input_delay  {*}$core_side -max 560 $victim_inputs
set_input_delay  {*}$core_side -min 0   $victim_inputs
set_output_delay {*}$core_side -max 500 [get_ports victim_tready]
set_output_delay {*}$core_side -min 0   [get_ports victim_tready]

# ----------------------------------------------------------------------------
# Status stream, core_clk
# ----------------------------------------------------------------------------

set status_outputs [get_ports {status_tvalid status_tdata*}]
set_output_delay {*}$core_side -max 500 $status_outputs
set_output_delay {*}$core_side -min 0   $status_outputs
set_input_delay  {*}$core_side -max 500 [get_ports status_tready]
set_input_delay  {*}$core_side -min 0   [get_ports status_tready]

# ----------------------------------------------------------------------------
# Reuse check, core_clk
# ----------------------------------------------------------------------------

set reuse_inputs  [get_ports {reuse_request_valid reuse_request_frame*}]
set reuse_outputs [get_ports {reuse_request_ready reuse_response_valid reuse_response_hold}]
set_input_delay  {*}$core_side -max 500 $reuse_inputs
set_input_delay  {*}$core_side -min 0   $reuse_inputs
set_output_delay {*}$core_side -max 500 $reuse_outputs
set_output_delay {*}$core_side -min 0   $reuse_outputs

# ----------------------------------------------------------------------------
# Watermark, core_clk
# ----------------------------------------------------------------------------

set watermark_inputs [get_ports {watermark_valid watermark_lsn*}]
set_input_delay {*}$core_side -max 650 $watermark_inputs
set_input_delay {*}$core_side -min 0   $watermark_inputs

# ----------------------------------------------------------------------------
# Completions, dev_clk
# ----------------------------------------------------------------------------

set completion_inputs [get_ports {completion_valid completion_tag*}]
set_input_delay  {*}$dev_side -max 450 $completion_inputs
set_input_delay  {*}$dev_side -min 0   $completion_inputs
set_output_delay {*}$dev_side -max 500 [get_ports completion_ready]
set_output_delay {*}$dev_side -min 0   [get_ports completion_ready]

# ----------------------------------------------------------------------------
# Extent stream, dev_clk
# ----------------------------------------------------------------------------

set extent_outputs [get_ports {extent_tvalid extent_tlast extent_tdata*}]
set_output_delay {*}$dev_side -max 500 $extent_outputs
set_output_delay {*}$dev_side -min 0   $extent_outputs
set_input_delay  {*}$dev_side -max 500 [get_ports extent_tready]
set_input_delay  {*}$dev_side -min 0   [get_ports extent_tready]
