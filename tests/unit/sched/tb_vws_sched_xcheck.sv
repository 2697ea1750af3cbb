// ============================================================================
// tb_vws_sched_xcheck.sv : four-state reset check of the scheduler units
// ============================================================================

`timescale 1ns/1ps

module tb_vws_sched_xcheck;

    import vws_pkg::*;

    localparam int REGION_BITS   = $clog2(RUNS_PER_BIN);
    localparam int SEQUENCE_BITS = REGION_BITS + 1;
    localparam int INDEX_BITS    = $clog2(RUN_LENGTH);
    localparam int RUNBUF_BITS   = $clog2(RUNS_PER_BIN * RUN_LENGTH);

    logic clock;
    logic reset;
    int   errors;
    int   pages;

    initial begin
        clock = 1'b0;
        forever begin
            #0.625 clock = ~clock;
        end
    end

    // ========================================================================
    // Units
    // ========================================================================

    logic [NUM_BINS-1:0]                                      insert_valid;
    logic [NUM_BINS-1:0]                                      insert_ready;
    logic [ADDRESS_BITS-1:0]                                  insert_address;
    logic [SLOT_BITS-1:0]                                     insert_slot;
    logic [LSN_BITS-1:0]                                      insert_lsn;
    logic                                                     watermark_valid;
    logic [LSN_BITS-1:0]                                      watermark_lsn;
    logic [LSN_BITS-1:0]                                      watermark;
    logic                                                     watermark_backwards;
    logic                                                     flush;
    logic                                                     inject_runbuf_taken;
    logic [NUM_BINS-1:0]                                      bin_open_occupied;
    logic [NUM_BINS-1:0][REGION_BITS:0]                       bin_open_runs;
    logic [NUM_BINS-1:0]                                      bin_close_taken;
    logic [NUM_BINS-1:0]                                      bin_eligible;
    logic [NUM_BINS-1:0]                                      bin_close_request;
    logic [NUM_BINS-1:0]                                      bin_drain_done;
    logic [NUM_BINS-1:0]                                      bin_run_write;
    logic [NUM_BINS-1:0]                                      bin_inject_select;
    logic                                                     bin_inject_double;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0]                    bin_closed_regions;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][INDEX_BITS-1:0]    bin_closed_lengths;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][SEQUENCE_BITS-1:0] bin_closed_sequences;
    logic [NUM_BINS-1:0][SEQUENCE_BITS-1:0]                   bin_closed_first_sequence;
    logic [NUM_BINS-1:0][REGION_BITS:0]                       bin_closed_runs;
    logic [NUM_BINS-1:0]                                      bin_read_request;
    logic [RUNBUF_BITS-1:0]                                   bin_read_address;
    logic [NUM_BINS-1:0][63:0]                                bin_read_data;
    logic                                                     drain_start;
    logic [BIN_BITS-1:0]                                      drain_bin;
    logic                                                     drain_done;
    logic                                                     page_valid;
    logic [ADDRESS_BITS-1:0]                                  page_address;
    logic [SLOT_BITS-1:0]                                     page_slot;
    logic                                                     page_drain_end;
    logic                                                     runbuf_corrected;
    logic                                                     runbuf_uncorrectable;

    for (genvar b = 0; b < NUM_BINS; b++) begin : bin_units
        vws_bin bin (
            .clock                 (clock),
            .reset                 (reset),
            .test_scan_enable      (1'b0),
            .insert_valid          (insert_valid[b]),
            .insert_address        (insert_address),
            .insert_slot           (insert_slot),
            .insert_lsn            (insert_lsn),
            .insert_ready          (insert_ready[b]),
            .watermark             (watermark),
            .close_request         (bin_close_request[b]),
            .close_taken           (bin_close_taken[b]),
            .open_occupied         (bin_open_occupied[b]),
            .open_runs             (bin_open_runs[b]),
            .eligible              (bin_eligible[b]),
            .drain_done            (bin_drain_done[b]),
            .run_write             (bin_run_write[b]),
            .inject_select         (bin_inject_select[b]),
            .inject_double         (bin_inject_double),
            .closed_regions        (bin_closed_regions[b]),
            .closed_lengths        (bin_closed_lengths[b]),
            .closed_sequences      (bin_closed_sequences[b]),
            .closed_first_sequence (bin_closed_first_sequence[b]),
            .closed_runs           (bin_closed_runs[b]),
            .read_request          (bin_read_request[b]),
            .read_address          (bin_read_address),
            .read_data             (bin_read_data[b])
        );
    end

    vws_drain drain (
        .clock               (clock),
        .reset               (reset),
        .watermark_valid     (watermark_valid),
        .watermark_lsn       (watermark_lsn),
        .watermark           (watermark),
        .watermark_backwards (watermark_backwards),
        .drain_runs          (5'd8),
        .drain_age           (16'd1024),
        .store_limit         (10'd448),
        .flush               (flush),
        .store_occupancy     (10'd0),
        .inject_runbuf_armed (1'b0),
        .inject_double       (1'b0),
        .inject_runbuf_taken (inject_runbuf_taken),
        .bin_open_occupied   (bin_open_occupied),
        .bin_open_runs       (bin_open_runs),
        .bin_close_taken     (bin_close_taken),
        .bin_eligible        (bin_eligible),
        .bin_close_request   (bin_close_request),
        .bin_drain_done      (bin_drain_done),
        .bin_run_write       (bin_run_write),
        .bin_inject_select   (bin_inject_select),
        .bin_inject_double   (bin_inject_double),
        .drain_start         (drain_start),
        .drain_bin           (drain_bin),
        .drain_done          (drain_done)
    );

    vws_merge merge (
        .clock                     (clock),
        .reset                     (reset),
        .test_scan_enable          (1'b0),
        .drain_start               (drain_start),
        .drain_bin                 (drain_bin),
        .drain_done                (drain_done),
        .bin_closed_regions        (bin_closed_regions),
        .bin_closed_lengths        (bin_closed_lengths),
        .bin_closed_sequences      (bin_closed_sequences),
        .bin_closed_first_sequence (bin_closed_first_sequence),
        .bin_closed_runs           (bin_closed_runs),
        .read_request              (bin_read_request),
        .read_address              (bin_read_address),
        .read_data                 (bin_read_data),
        .page_valid                (page_valid),
        .page_address              (page_address),
        .page_slot                 (page_slot),
        .page_drain_end            (page_drain_end),
        .page_ready                (1'b1),
        .runbuf_corrected          (runbuf_corrected),
        .runbuf_uncorrectable      (runbuf_uncorrectable)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    logic [NUM_BINS+8:0] control;

    assign control = {insert_ready, bin_read_request, page_valid, drain_start, drain_done, watermark_backwards,
                      inject_runbuf_taken, runbuf_corrected, runbuf_uncorrectable};

    always @(posedge clock) begin
        if (!reset) begin
            if ((^control) === 1'bx) begin
                if (errors < 10) begin
                    $display("ERROR %0t control output unknown: %b", $realtime, control);
                end
                errors = errors + 1;
            end
            if (page_valid) begin
                pages = pages + 1;
                if ((^{page_address, page_slot, page_drain_end}) === 1'bx) begin
                    $display("ERROR %0t page fields unknown", $realtime);
                    errors = errors + 1;
                end
            end
        end
    end

    // A few victims in every bin, a flush, then the watermark
    initial begin
        errors = 0;
        pages = 0;
        reset = 1'b1;
        insert_valid = '0;
        insert_address = '0;
        insert_slot = '0;
        insert_lsn = '0;
        watermark_valid = 1'b0;
        watermark_lsn = '0;
        flush = 1'b0;
        repeat (4) @(posedge clock);
        @(negedge clock);
        reset = 1'b0;
        repeat (20) @(negedge clock);
        for (int n = 0; n < 40; n++) begin
            insert_address = ADDRESS_BITS'(n * 29);
            insert_slot = SLOT_BITS'(n);
            insert_lsn = LSN_BITS'(n + 1);
            insert_valid = '0;
            insert_valid[(n * 29 / 32) % NUM_BINS] = insert_ready[(n * 29 / 32) % NUM_BINS];
            @(negedge clock);
        end
        insert_valid = '0;
        repeat (10) @(negedge clock);
        flush = 1'b1;
        @(negedge clock);
        flush = 1'b0;
        watermark_valid = 1'b1;
        watermark_lsn = 64'd100;
        repeat (600) @(negedge clock);
        if (pages == 0) begin
            $display("ERROR no page left");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS xcheck, %0d pages", pages);
        end
        else begin
            $display("FAIL xcheck: %0d errors", errors);
        end
        $finish;
    end

endmodule
