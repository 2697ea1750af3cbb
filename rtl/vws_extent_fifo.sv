// ============================================================================
// vws_extent_fifo.sv : two-clock extent FIFO with SEC-DED words
// ============================================================================

module vws_extent_fifo
    import vws_pkg::*;
(
    input  logic                    clock,
    input  logic                    reset,
    input  logic                    dev_clock,
    input  logic                    dev_reset,
    input  logic                    core_reset_dev,

    input  logic                    fifo_write_valid,
    input  logic [ADDRESS_BITS-1:0] fifo_write_address,
    input  logic [FRAME_BITS-1:0]   fifo_write_frame,
    input  logic [TAG_BITS-1:0]     fifo_write_tag,
    input  logic                    fifo_write_last,
    output logic                    fifo_write_ready,

    input  logic                    inject_fifo_armed,
    input  logic                    inject_double,
    output logic                    inject_fifo_taken,

    output logic                    recovering,
    output logic                    fifo_corrected_seen,
    output logic                    fifo_uncorrectable_seen,

    output logic                    page_valid,
    output logic [ADDRESS_BITS-1:0] page_address,
    output logic [FRAME_BITS-1:0]   page_frame,
    output logic [TAG_BITS-1:0]     page_tag,
    output logic                    page_last,
    input  logic                    page_ready,
    output logic                    recovery,
    input  logic                    output_valid,
    input  logic                    output_holds_last,
    input  logic                    beat_taken,
    input  logic                    beat_last,

    input  logic                    completion_taken,
    output logic                    completion_drop
);

    localparam int POSITION_BITS = $clog2(FIFO_WORDS);
    localparam int COUNT_BITS    = POSITION_BITS + 1;
    localparam int LENGTH_BITS   = $clog2(EXTENT_PAGES);
    localparam int WORD_DATA     = 57;
    localparam int CHECK_BITS    = 6;

    function automatic logic [COUNT_BITS-1:0] to_gray(input logic [COUNT_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [COUNT_BITS-1:0] to_binary(input logic [COUNT_BITS-1:0] gray);
        logic [COUNT_BITS-1:0] binary;
        for (int index = 0; index < COUNT_BITS; index++) begin
            binary[index] = ^(gray >> index);
        end
        return binary;
    endfunction

    logic                     write_accept;
    logic [COUNT_BITS-1:0]    write_position;
    logic [COUNT_BITS-1:0]    words_used;
    logic                     write_valid;
    logic [POSITION_BITS-1:0] write_word_position;
    logic [ADDRESS_BITS-1:0]  write_address;
    logic [FRAME_BITS-1:0]    write_frame;
    logic [TAG_BITS-1:0]      write_tag;
    logic                     write_last;
    logic [63:0]              page_codeword;
    logic [63:0]              page_word;
    logic [63:0]              frame_word;

    logic [LENGTH_BITS-1:0]   extent_words;
    logic [LENGTH_BITS-1:0]   extent_length [FIFO_WORDS];
    logic [COUNT_BITS-1:0]    written_extents;
    logic [COUNT_BITS-1:0]    written_gray;
    logic                     written_hold;

    logic [COUNT_BITS-1:0]    handed_gray;
    logic [COUNT_BITS-1:0]    handed_gray_synced;
    logic [COUNT_BITS-1:0]    handed_extents;
    logic [COUNT_BITS-1:0]    freed_extents;
    logic [COUNT_BITS-1:0]    free_position;

    logic                     clean;
    logic                     clean_synced;
    logic                     clean_dropped;
    logic                     reset_previous;
    logic                     corrected_seen;
    logic                     uncorrectable_seen;

    logic                     read_enable;
    logic [POSITION_BITS-1:0] read_address;
    logic [63:0]              read_page_word;
    logic [63:0]              read_frame_word;

    // ========================================================================
    // Write side
    // ========================================================================

    assign write_accept = fifo_write_valid && fifo_write_ready;
    assign words_used   = write_position - free_position;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_position <= '0;
            write_valid <= 1'b0;
        end
        else begin
            write_position <= write_position + COUNT_BITS'(write_accept);
            write_valid <= write_accept;
        end
    end

    // Write stage
    always_ff @(posedge clock) begin
        write_word_position <= write_position[POSITION_BITS-1:0];
        write_address <= fifo_write_address;
        write_frame <= fifo_write_frame;
        write_tag <= fifo_write_tag;
        write_last <= fifo_write_last;
    end

    // Ready counts only words freed by earlier hand-offs
    always_ff @(posedge clock) begin
        if (reset || recovering) begin
            fifo_write_ready <= 1'b0;
        end
        else begin
            fifo_write_ready <= (words_used + COUNT_BITS'(write_accept)) < COUNT_BITS'(FIFO_WORDS);
        end
    end

    // Extended Hamming code of the same case study, section 3.3
    vws_secded_encode #(
        .DATA_BITS  (WORD_DATA),
        .CHECK_BITS (CHECK_BITS)
    ) page_encode (
        .data     (WORD_DATA'({write_last, write_tag, write_address})),
        .codeword (page_codeword)
    );

    vws_secded_encode #(
        .DATA_BITS  (WORD_DATA),
        .CHECK_BITS (CHECK_BITS)
    ) frame_encode (
        .data     (WORD_DATA'(write_frame)),
        .codeword (frame_word)
    );

    // Taken in the write cycle itself, so that the armed bit is clear before
    // the next word is written
    assign inject_fifo_taken = write_valid && inject_fifo_armed;
    assign page_word         = page_codeword ^ {62'd0, inject_fifo_taken && inject_double, inject_fifo_taken};

    vws_regfile_fifo page_bank (
        .write_clock   (clock),
        .write_enable  (write_valid),
        .write_address (write_word_position),
        .write_data    (page_word),
        .read_clock    (dev_clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_page_word)
    );

    vws_regfile_fifo frame_bank (
        .write_clock   (clock),
        .write_enable  (write_valid),
        .write_address (write_word_position),
        .write_data    (frame_word),
        .read_clock    (dev_clock),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_frame_word)
    );

    // ========================================================================
    // Written extents, counted at the word that carries last
    // ========================================================================

    // Gray-coded counts cross in both directions as in the FIFO memory of the
    // case study on fault-tolerance techniques in VHDL, section 3.1.4. They
    // count whole extents, so that each step changes one bit.

    always_ff @(posedge clock) begin
        if (reset) begin
            extent_words <= '0;
            written_extents <= '0;
        end
        else if (write_valid) begin
            if (write_last) begin
                extent_words <= '0;
                written_extents <= written_extents + COUNT_BITS'(1);
            end
            else begin
                extent_words <= extent_words + LENGTH_BITS'(1);
            end
        end
    end

    // Extent lengths less one
    always_ff @(posedge clock) begin
        if (write_valid && write_last) begin
            extent_length[written_extents[POSITION_BITS-1:0]] <= extent_words;
        end
    end

    // The Gray count follows one cycle after the words are in the register
    // file. After a core_clk reset it keeps its old value until the dev side
    // is seen in recovery, because until then the dev side still trusts it.
    assign written_hold = (reset || recovering) && !clean_dropped;

    always_ff @(posedge clock) begin
        if (!written_hold) begin
            written_gray <= to_gray(written_extents);
        end
    end

    // ========================================================================
    // Hand-offs from dev_clk, freeing words
    // ========================================================================

    vws_sync #(
        .WIDTH (COUNT_BITS)
    ) handed_sync (
        .clock    (clock),
        .data_in  (handed_gray),
        .data_out (handed_gray_synced)
    );

    always_ff @(posedge clock) begin
        handed_extents <= to_binary(handed_gray_synced);
    end

    // One extent freed per cycle; the count may jump while recovering
    always_ff @(posedge clock) begin
        if (reset) begin
            freed_extents <= '0;
            free_position <= '0;
        end
        else if (!recovering && (freed_extents != handed_extents)) begin
            freed_extents <= freed_extents + COUNT_BITS'(1);
            free_position <= free_position + COUNT_BITS'(extent_length[freed_extents[POSITION_BITS-1:0]]) + COUNT_BITS'(1);
        end
    end

    // ========================================================================
    // Recovery after a core_clk reset
    // ========================================================================

    vws_sync #(
        .WIDTH (1)
    ) clean_sync (
        .clock    (clock),
        .data_in  (clean),
        .data_out (clean_synced)
    );

    // clean must be seen low after the reset begins, so that a level left
    // over from before the reset never ends the recovery
    always_ff @(posedge clock) begin
        reset_previous <= reset;
        if (reset && !reset_previous) begin
            clean_dropped <= 1'b0;
        end
        else if (!clean_synced) begin
            clean_dropped <= 1'b1;
        end
    end

    // Recovering flag
    always_ff @(posedge clock) begin
        if (reset) begin
            recovering <= 1'b1;
        end
        else if (clean_dropped && clean_synced && (handed_extents == '0)) begin
            recovering <= 1'b0;
        end
    end

    // Error flags
    vws_sync #(
        .WIDTH (2)
    ) flag_sync (
        .clock    (clock),
        .data_in  ({uncorrectable_seen, corrected_seen}),
        .data_out ({fifo_uncorrectable_seen, fifo_corrected_seen})
    );

    // ========================================================================
    // Read side
    // ========================================================================

    vws_extent_reader reader (
        .dev_clock          (dev_clock),
        .dev_reset          (dev_reset),
        .core_reset_dev     (core_reset_dev),
        .written_gray       (written_gray),
        .handed_gray        (handed_gray),
        .clean              (clean),
        .corrected_seen     (corrected_seen),
        .uncorrectable_seen (uncorrectable_seen),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_page_word     (read_page_word),
        .read_frame_word    (read_frame_word),
        .page_valid         (page_valid),
        .page_address       (page_address),
        .page_frame         (page_frame),
        .page_tag           (page_tag),
        .page_last          (page_last),
        .page_ready         (page_ready),
        .recovery           (recovery),
        .output_valid       (output_valid),
        .output_holds_last  (output_holds_last),
        .beat_taken         (beat_taken),
        .beat_last          (beat_last),
        .completion_taken   (completion_taken),
        .completion_drop    (completion_drop)
    );

endmodule
