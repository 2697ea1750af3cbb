// ============================================================================
// launch_register.v : hub flip-flops driving block inputs
// ============================================================================

module launch_register #(
    parameter WIDTH = 1
) (
    input              clock,
    output [WIDTH-1:0] q
);

    // Each flip-flop toggles, so its output changes every cycle
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bit_reg
            DFFHQNx1_ASAP7_75t_R flop (.CLK(clock), .D(q[i]), .QN(q[i]));
        end
    endgenerate

endmodule
