// ============================================================================
// occ_cells.sv : transport delay, register and clock gate models
// ============================================================================

`timescale 1ps/1fs

// Every transition is kept, so a short pulse reaches the output at its own
// width. A pulse shorter than the difference of the two delays would change
// the order of its edges, so its later edge is held back to the earlier one
// and it leaves with zero width instead of vanishing.
module occ_delay #(
    parameter real RISE = 0.0,
    parameter real FALL = 0.0
) (
    input  logic in,
    output logic out
);

    realtime due;

    initial begin
        out = 1'bx;
        due = 0.0;
    end

    always @(in) begin : schedule
        realtime at;
        at = $realtime + ((in === 1'b1) ? RISE : (in === 1'b0) ? FALL : ((RISE < FALL) ? RISE : FALL));
        if (at < due) begin
            at = due;
        end
        due = at;
        out <= #(at - $realtime) in;
    end

endmodule

// DFFASRHQNx1: rising-edge register with active-low set and reset, QN only
module occ_dff_asr #(
    parameter real CLOCK_RISE = 0.0,
    parameter real CLOCK_FALL = 0.0,
    parameter real SET_FALL   = 0.0,
    parameter real RESET_RISE = 0.0
) (
    input  logic CLK,
    input  logic D,
    input  logic SETN,
    input  logic RESETN,
    output logic QN
);

    logic    state;
    realtime due;

    initial begin
        state = 1'bx;
        QN = 1'bx;
        due = 0.0;
    end

    task automatic update(input logic value, input real delay);
        realtime at;
        at = $realtime + delay;
        if (at < due) begin
            at = due;
        end
        due = at;
        state = value;
        QN <= #(at - $realtime) ~value;
    endtask

    always @(RESETN or SETN) begin
        if (RESETN === 1'b0) begin
            update(1'b0, RESET_RISE);
        end
        else if (SETN === 1'b0) begin
            update(1'b1, SET_FALL);
        end
        else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
            update(1'bx, 0.0);
        end
    end

    always @(posedge CLK) begin
        if (RESETN === 1'b1 && SETN === 1'b1) begin
            update(D, (D === 1'b1) ? CLOCK_FALL : CLOCK_RISE);
        end
    end

endmodule

// ICGx1: enable latched while CLK is low, gated clock delayed by the CLK arc
module occ_icg #(
    parameter real RISE = 0.0,
    parameter real FALL = 0.0
) (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic latched;

    always @(CLK or ENA or SE) begin
        if (CLK !== 1'b1) begin
            latched = ENA | SE;
        end
    end

    occ_delay #(.RISE(RISE), .FALL(FALL)) output_delay (
        .in  (CLK & latched),
        .out (GCLK)
    );

endmodule
