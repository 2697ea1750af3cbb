// ============================================================================
// vws_extent_reader.sv : extent FIFO read side and dev-side recovery
// ============================================================================

module vws_extent_reader
    import vws_pkg::*;
(
    input  logic                                  dev_clock,
    input  logic                                  dev_reset,
    input  logic                                  core_reset_dev,

    input  logic [$clog2(FIFO_WORDS):0]           written_gray,
    output logic [$clog2(FIFO_WORDS):0]           handed_gray,
    output logic                                  clean,
    output logic                                  corrected_seen,
    output logic                                  uncorrectable_seen,

    output logic                                  read_enable,
    output logic [$clog2(FIFO_WORDS)-1:0]         read_address,
    input  logic [63:0]                           read_page_word,
    input  logic [63:0]                           read_frame_word,

    output logic                                  page_valid,
    output logic [ADDRESS_BITS-1:0]               page_address,
    output logic [FRAME_BITS-1:0]                 page_frame,
    output logic [TAG_BITS-1:0]                   page_tag,
    output logic                                  page_last,
    input  logic                                  page_ready,
    output logic                                  recovery,

    input  logic                                  output_valid,
    input  logic                                  output_holds_last,
    input  logic                                  beat_taken,
    input  logic                                  beat_last,

    input  logic                                  completion_taken,
    output logic                                  completion_drop
);

    localparam int POSITION_BITS    = $clog2(FIFO_WORDS);
    localparam int COUNT_BITS       = POSITION_BITS + 1;
    localparam int OUTSTANDING_BITS = $clog2(INFLIGHT_ENTRIES + 1);
    localparam int QUEUE_DEPTH      = 4;
    localparam int QUEUE_BITS       = 2;
    localparam int PAGE_BITS        = 1 + TAG_BITS + FRAME_BITS + ADDRESS_BITS;
    localparam int LOCATION_BITS    = 1 + TAG_BITS + ADDRESS_BITS;
    localparam int DATA_BITS        = 57;
    localparam int CHECK_BITS       = 6;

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

    logic [COUNT_BITS-1:0]       written_gray_synced;
    logic [COUNT_BITS-1:0]       written_extents;

    logic [POSITION_BITS-1:0]    read_position;
    logic [COUNT_BITS-1:0]       decoded_extents;
    logic                        read_valid;
    logic [POSITION_BITS-1:0]    read_word_position;
    logic [COUNT_BITS-1:0]       read_written;
    logic                        word_valid;
    logic [POSITION_BITS-1:0]    word_position;
    logic [COUNT_BITS-1:0]       word_written;
    logic [CHECK_BITS:0]         word_page_check;
    logic [LOCATION_BITS-1:0]    word_page_data;
    logic [CHECK_BITS:0]         word_frame_check;
    logic [FRAME_BITS-1:0]       word_frame_data;
    logic                        word_accept;
    logic                        word_flush;
    logic                        issue;
    logic [QUEUE_BITS+1:0]       reserved;

    logic [DATA_BITS-1:0]        page_data;
    logic                        page_corrected;
    logic                        page_uncorrectable;
    logic [DATA_BITS-1:0]        frame_data;
    logic                        frame_corrected;
    logic                        frame_uncorrectable;
    logic [PAGE_BITS-1:0]        decoded_page;
    logic                        decoded_last;

    logic [PAGE_BITS-1:0]        queue_page [QUEUE_DEPTH];
    logic [QUEUE_BITS-1:0]       queue_head;
    logic [QUEUE_BITS-1:0]       queue_tail;
    logic [QUEUE_BITS:0]         queue_count;
    logic                        head_last;
    logic                        head_ready;
    logic                        cut_last;
    logic                        pop_allowed;
    logic                        pop;

    logic [POSITION_BITS-1:0]    committed_position;
    logic [POSITION_BITS-1:0]    committed_next;
    logic [POSITION_BITS-1:0]    open_pages;
    logic [COUNT_BITS-1:0]       handed_extents;
    logic [COUNT_BITS-1:0]       handed_next;
    logic [OUTSTANDING_BITS-1:0] outstanding_pages;

    logic                        extent_open;
    logic                        dropping;
    logic                        dropped;
    logic                        finish_reads;
    logic                        word_usable;
    logic                        word_bad;
    logic                        stopped;
    logic                        joint_reset;

    // ========================================================================
    // Written extents from core_clk
    // ========================================================================

    vws_sync #(
        .WIDTH (COUNT_BITS)
    ) written_sync (
        .clock    (dev_clock),
        .data_in  (written_gray),
        .data_out (written_gray_synced)
    );

    always_ff @(posedge dev_clock) begin
        written_extents <= to_binary(written_gray_synced);
    end

    // ========================================================================
    // Recovery state
    // ========================================================================

    // Extent open on the port
    assign extent_open = output_valid || (open_pages != '0) || beat_taken;

    // Recovery flags
    assign recovery        = !clean;
    assign completion_drop = recovery;
    assign dropping        = recovery && !extent_open;

    // In recovery the written count is not used, because core_clk may have
    // cleared it. Only the rest of the open extent is read.
    assign finish_reads = recovery
                          && extent_open
                          && (decoded_extents == handed_extents)
                          && !beat_last;

    always_ff @(posedge dev_clock) begin
        dropped <= dropping;
        if (core_reset_dev) begin
            clean <= 1'b0;
        end
        else if (dropping && dropped && (outstanding_pages == '0) && (written_extents == '0)) begin
            clean <= 1'b1;
        end
    end

    // ========================================================================
    // Read issue
    // ========================================================================

    // A word is read ahead of knowing where its extent ends. It is kept only
    // if its extent was whole in the FIFO when it was read, otherwise it and
    // the read behind it are dropped and reading starts again from it.
    assign word_usable = word_valid
                         && !dev_reset
                         && (clean ? (word_written != decoded_extents) : finish_reads);
    assign word_flush  = word_valid && !word_accept;

    // A word with an uncorrectable page or frame half is never queued. Reading
    // stops at it until the drop that ends a core_clk recovery, so its page
    // and every page behind it stay off the extent stream. The page queued
    // before it, if its extent goes on, leaves with last set (see the queue).
    assign word_bad    = word_usable && (page_uncorrectable || frame_uncorrectable);
    assign word_accept = word_usable && !word_bad;

    always_ff @(posedge dev_clock) begin
        if (dropping) begin
            stopped <= 1'b0;
        end
        else if (word_bad) begin
            stopped <= 1'b1;
        end
    end

    assign reserved = (QUEUE_BITS+2)'(read_valid) + (QUEUE_BITS+2)'(word_valid) + (QUEUE_BITS+2)'(queue_count);
    assign issue    = !dev_reset
                      && !stopped
                      && !word_flush
                      && (reserved < (QUEUE_BITS+2)'(QUEUE_DEPTH))
                      && (clean ? (written_extents != decoded_extents) : finish_reads);

    // Register file read
    assign read_enable  = issue;
    assign read_address = read_position;

    // The read words are registered before the decode, because the register
    // file output and the decoder together leave no room for the wire from
    // the macro column
    always_ff @(posedge dev_clock) begin
        if (dev_reset || dropping || word_flush) begin
            read_valid <= 1'b0;
            word_valid <= 1'b0;
        end
        else begin
            read_valid <= issue;
            word_valid <= read_valid;
        end
        read_word_position <= read_position;
        read_written <= written_extents;
        word_position <= read_word_position;
        word_written <= read_written;
        word_page_check <= read_page_word[63 -: CHECK_BITS+1];
        word_page_data <= read_page_word[LOCATION_BITS-1:0];
        word_frame_check <= read_frame_word[63 -: CHECK_BITS+1];
        word_frame_data <= read_frame_word[FRAME_BITS-1:0];
    end

    // Read position
    always_ff @(posedge dev_clock) begin
        if (dropping) begin
            read_position <= '0;
        end
        else if (dev_reset) begin
            read_position <= committed_next;
        end
        else if (word_flush) begin
            read_position <= word_position;
        end
        else if (issue) begin
            read_position <= read_position + POSITION_BITS'(1);
        end
    end

    // Extents read whole
    always_ff @(posedge dev_clock) begin
        if (dropping) begin
            decoded_extents <= '0;
        end
        else if (dev_reset) begin
            decoded_extents <= handed_next;
        end
        else if ((word_accept && decoded_last) || (pop && cut_last)) begin
            decoded_extents <= decoded_extents + COUNT_BITS'(1);
        end
    end

    // ========================================================================
    // Decode
    // ========================================================================

    // Unused data bits are written as zero and decoded as zero, which is the
    // same code shortened to the bits in use
    vws_secded_decode #(
        .DATA_BITS  (DATA_BITS),
        .CHECK_BITS (CHECK_BITS)
    ) page_decode (
        .codeword      ({word_page_check, (DATA_BITS-LOCATION_BITS)'(0), word_page_data}),
        .data          (page_data),
        .corrected     (page_corrected),
        .uncorrectable (page_uncorrectable)
    );

    vws_secded_decode #(
        .DATA_BITS  (DATA_BITS),
        .CHECK_BITS (CHECK_BITS)
    ) frame_decode (
        .codeword      ({word_frame_check, (DATA_BITS-FRAME_BITS)'(0), word_frame_data}),
        .data          (frame_data),
        .corrected     (frame_corrected),
        .uncorrectable (frame_uncorrectable)
    );

    // Page fields
    assign decoded_last = page_data[ADDRESS_BITS+TAG_BITS];
    assign decoded_page = {decoded_last,
                           page_data[ADDRESS_BITS +: TAG_BITS],
                           frame_data[FRAME_BITS-1:0],
                           page_data[ADDRESS_BITS-1:0]};

    // Sticky error flags
    always_ff @(posedge dev_clock) begin
        if (core_reset_dev) begin
            corrected_seen <= 1'b0;
            uncorrectable_seen <= 1'b0;
        end
        else begin
            if (word_usable && (page_corrected || frame_corrected)) begin
                corrected_seen <= 1'b1;
            end
            if (word_bad) begin
                uncorrectable_seen <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Page queue
    // ========================================================================

    // A page that does not end its extent leaves only once the word behind it
    // has been decoded and found usable: in the cycle in which that word is
    // queued, or later. If reading stopped at that word instead, the page is
    // the last one of its extent that can be handed off, and it leaves with
    // last set, so that every extent begun on the port ends with
    // extent_tlast. The extent is then counted as read whole and handed off
    // as usual; the FIFO words left behind it are dropped by the recovery
    // that the uncorrectable word calls for. Reads are issued only against
    // free places, four for full rate.
    assign head_last   = queue_page[queue_head][PAGE_BITS-1];
    assign cut_last    = stopped && (queue_count == (QUEUE_BITS+1)'(1)) && !head_last;
    assign head_ready  = head_last || (queue_count > (QUEUE_BITS+1)'(1)) || word_accept || stopped;
    assign pop_allowed = clean || (extent_open && !output_holds_last && !beat_last);
    assign page_valid  = (queue_count != '0) && head_ready && pop_allowed;
    assign pop         = page_valid && page_ready;

    // Queue head to the output slice
    assign {page_tag, page_frame, page_address} = queue_page[queue_head][PAGE_BITS-2:0];
    assign page_last = head_last || cut_last;

    // Queue places
    always_ff @(posedge dev_clock) begin
        if (word_accept) begin
            queue_page[queue_tail] <= decoded_page;
        end
    end

    // Queue pointers
    always_ff @(posedge dev_clock) begin
        if (dev_reset || dropping) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end
        else begin
            queue_tail <= queue_tail + QUEUE_BITS'(word_accept);
            queue_head <= queue_head + QUEUE_BITS'(pop);
            queue_count <= queue_count + (QUEUE_BITS+1)'(word_accept) - (QUEUE_BITS+1)'(pop);
        end
    end

    // ========================================================================
    // Hand-off position
    // ========================================================================

    // Kept through a dev_clk reset alone. The drop at the end of a core_clk
    // recovery returns it to zero. The port may still hand off an extent in
    // the first cycle of a dev_clk reset, so the open pages are cleared only
    // once extent_tvalid is low. An extent ended before an uncorrectable word
    // moves the position to that word, short of where core_clk freed it to;
    // reading stays stopped there until the drop.
    assign committed_next = beat_last ? committed_position + open_pages + POSITION_BITS'(1) : committed_position;
    assign handed_next    = handed_extents + COUNT_BITS'(beat_last);

    always_ff @(posedge dev_clock) begin
        if (dropping) begin
            committed_position <= '0;
            open_pages <= '0;
            handed_extents <= '0;
            handed_gray <= '0;
        end
        else begin
            committed_position <= committed_next;
            handed_extents <= handed_next;
            handed_gray <= to_gray(handed_next);
            if (beat_last) begin
                open_pages <= '0;
            end
            else if (dev_reset && !output_valid) begin
                open_pages <= '0;
            end
            else if (beat_taken) begin
                open_pages <= open_pages + POSITION_BITS'(1);
            end
        end
    end

    // Pages awaiting completion, cleared only by both resets together
    vws_joint_reset joint (
        .clock          (dev_clock),
        .dev_reset      (dev_reset),
        .core_reset_dev (core_reset_dev),
        .joint_reset    (joint_reset)
    );

    always_ff @(posedge dev_clock) begin
        if (joint_reset) begin
            outstanding_pages <= '0;
        end
        else if (beat_last) begin
            outstanding_pages <= outstanding_pages
                                 + OUTSTANDING_BITS'(open_pages)
                                 + OUTSTANDING_BITS'(!completion_taken);
        end
        else if (completion_taken && (outstanding_pages != '0)) begin
            outstanding_pages <= outstanding_pages - OUTSTANDING_BITS'(1);
        end
    end

endmodule
