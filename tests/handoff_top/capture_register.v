// ============================================================================
// capture_register.v : hub flip-flops sampling block outputs
// ============================================================================

module capture_register #(
    parameter WIDTH = 1
) (
    input             clock,
    input [WIDTH-1:0] d
);

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bit_reg
            DFFHQNx1_ASAP7_75t_R flop (.CLK(clock), .D(d[i]), .QN());
        end
    endgenerate

endmodule
