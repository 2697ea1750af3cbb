// ============================================================================
// vws_extent_out.sv : extent stream output register slice
// ============================================================================

module vws_extent_out
    import vws_pkg::*;
(
    input  logic                    dev_clock,
    input  logic                    dev_reset,
    input  logic                    recovery,

    input  logic                    page_valid,
    input  logic [ADDRESS_BITS-1:0] page_address,
    input  logic [FRAME_BITS-1:0]   page_frame,
    input  logic [TAG_BITS-1:0]     page_tag,
    input  logic                    page_last,
    output logic                    page_ready,

    output logic                    extent_tvalid,
    output logic [127:0]            extent_tdata,
    output logic                    extent_tlast,
    input  logic                    extent_tready,

    output logic                    output_holds_last,
    output logic                    beat_taken,
    output logic                    beat_last
);

    localparam int PAGE_BITS = TAG_BITS + FRAME_BITS + ADDRESS_BITS;

    logic [PAGE_BITS-1:0] output_page;
    logic                 skid_valid;
    logic [PAGE_BITS-1:0] skid_page;
    logic                 skid_last;
    logic                 output_free;
    logic                 page_taken;
    logic                 cut;

    assign page_ready  = !skid_valid;
    assign page_taken  = page_valid && page_ready;
    assign output_free = !extent_tvalid || extent_tready;

    // In recovery nothing may follow the last page of the extent on the port,
    // so a page already waiting in the skid register is dropped with it
    assign cut = recovery && extent_tvalid && extent_tready && extent_tlast;

    // ========================================================================
    // Valid bits
    // ========================================================================

    always_ff @(posedge dev_clock) begin
        if (dev_reset || cut) begin
            extent_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else if (output_free) begin
            extent_tvalid <= skid_valid || page_taken;
            skid_valid <= 1'b0;
        end
        else if (page_taken) begin
            skid_valid <= 1'b1;
        end
    end

    // ========================================================================
    // Data
    // ========================================================================

    always_ff @(posedge dev_clock) begin
        if (output_free) begin
            if (skid_valid) begin
                output_page <= skid_page;
                extent_tlast <= skid_last;
            end
            else begin
                output_page <= {page_tag, page_frame, page_address};
                // The FIFO word behind an idle page can be one never written
                extent_tlast <= page_taken && page_last;
            end
        end
    end

    always_ff @(posedge dev_clock) begin
        if (!skid_valid) begin
            skid_page <= {page_tag, page_frame, page_address};
            skid_last <= page_last;
        end
    end

    assign extent_tdata = {(128 - PAGE_BITS)'(0), output_page};

    // ========================================================================
    // Beat record for the hand-off position
    // ========================================================================

    assign output_holds_last = (extent_tvalid && extent_tlast) || (skid_valid && skid_last);

    // Kept through a dev_clk reset, so that a hand-off in its first cycle counts
    always_ff @(posedge dev_clock) begin
        beat_taken <= extent_tvalid && extent_tready;
        beat_last <= extent_tvalid && extent_tready && extent_tlast;
    end

endmodule
