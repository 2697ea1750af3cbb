// ============================================================================
// vws_joint_reset.sv : reset of both domains together, as seen in dev_clk
// ============================================================================

module vws_joint_reset (
    input  logic clock,
    input  logic dev_reset,
    input  logic core_reset_dev,
    output logic joint_reset
);

    // Both resets together hold the two dev_clk reset pipelines high together
    // for at least 16 cycles (interface datasheet, section 8.1). Resets whose
    // low times do not overlap at the pins can hold them high together for up
    // to three cycles, because an assertion reaches its pipeline two edges
    // after the input falls and a release four to five edges after it rises.
    // Eight cycles high together decide. The history has no reset, so that it
    // holds known values after eight cycles from any start state.
    logic [6:0] both_history;

    always_ff @(posedge clock) begin
        both_history <= {both_history[5:0], dev_reset && core_reset_dev};
    end

    assign joint_reset = dev_reset && core_reset_dev && (&both_history);

endmodule
