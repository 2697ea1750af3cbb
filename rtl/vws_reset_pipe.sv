// ============================================================================
// vws_reset_pipe.sv : synchronous reset distribution pipeline
// ============================================================================

module vws_reset_pipe #(
    parameter int STAGES = 2
) (
    input  logic clock,
    input  logic reset_n_in,
    output logic reset
);

    logic [STAGES-1:0] stage;

    // Each stage is an ordinary scan flip-flop, so the tree can fan the reset
    // out from the last stage without a timing path back to the synchronizer.
    always_ff @(posedge clock) begin
        stage <= {stage[STAGES-2:0], !reset_n_in};
    end

    assign reset = stage[STAGES-1];

endmodule
