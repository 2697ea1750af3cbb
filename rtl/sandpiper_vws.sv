// ============================================================================
// sandpiper_vws.sv : victim write-back ordering scheduler, top level
// ============================================================================

module sandpiper_vws
    import vws_pkg::*;
(
    input  logic          core_clk,
    input  logic          dev_clk,
    input  logic          scan_clk,
    input  logic          core_rst_n,
    input  logic          dev_rst_n,

    input  logic          test_mode,
    input  logic          test_scan_enable,
    input  logic          test_trigger,
    input  logic [10:0]   test_scan_in,
    output logic [10:0]   test_scan_out,

    input  logic          victim_tvalid,
    output logic          victim_tready,
    input  logic [127:0]  victim_tdata,
    input  logic          victim_tuser,

    output logic          status_tvalid,
    input  logic          status_tready,
    output logic [63:0]   status_tdata,

    input  logic          reuse_request_valid,
    output logic          reuse_request_ready,
    input  logic [15:0]   reuse_request_frame,
    output logic          reuse_response_valid,
    output logic          reuse_response_hold,

    input  logic          watermark_valid,
    input  logic [63:0]   watermark_lsn,

    input  logic          completion_valid,
    output logic          completion_ready,
    input  logic [6:0]    completion_tag,

    output logic          extent_tvalid,
    input  logic          extent_tready,
    output logic [127:0]  extent_tdata,
    output logic          extent_tlast
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clock;
    logic dev_clock;
    logic core_reset_n_sync;
    logic dev_reset_n_sync;
    logic core_reset_n_dev_sync;
    logic reset;
    logic dev_reset;
    logic core_reset_dev;

    vws_occ core_occ (
        .pll_clock        (core_clk),
        .scan_clock       (scan_clk),
        .reset_n          (core_rst_n),
        .test_mode        (test_mode),
        .test_scan_enable (test_scan_enable),
        .test_trigger     (test_trigger),
        .clock_out        (core_clock)
    );

    vws_occ dev_occ (
        .pll_clock        (dev_clk),
        .scan_clock       (scan_clk),
        .reset_n          (dev_rst_n),
        .test_mode        (test_mode),
        .test_scan_enable (test_scan_enable),
        .test_trigger     (test_trigger),
        .clock_out        (dev_clock)
    );

    // Domain resets
    vws_reset_sync core_reset_sync (
        .clock       (core_clock),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n_sync)
    );

    vws_reset_pipe core_reset_pipe (
        .clock      (core_clock),
        .reset_n_in (core_reset_n_sync),
        .reset      (reset)
    );

    vws_reset_sync dev_reset_sync (
        .clock       (dev_clock),
        .reset_n_in  (dev_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (dev_reset_n_sync)
    );

    vws_reset_pipe dev_reset_pipe (
        .clock      (dev_clock),
        .reset_n_in (dev_reset_n_sync),
        .reset      (dev_reset)
    );

    // Core reset seen on the dev side, for the FIFO read side and recovery
    vws_reset_sync core_reset_dev_sync (
        .clock       (dev_clock),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n_dev_sync)
    );

    vws_reset_pipe core_reset_dev_pipe (
        .clock      (dev_clock),
        .reset_n_in (core_reset_n_dev_sync),
        .reset      (core_reset_dev)
    );

    // Chains are stitched in the layout
    assign test_scan_out = '0;

    // ========================================================================
    // Unit signals
    // ========================================================================

    // Ingress, store, configuration
    logic                        recovering;
    logic                        store_write_valid;
    logic [DESCRIPTOR_BITS-1:0]  store_write_descriptor;
    logic                        store_write_ready;
    logic [SLOT_BITS-1:0]        store_write_slot;
    logic [NUM_BINS-1:0]         bin_insert_valid;
    logic [ADDRESS_BITS-1:0]     bin_insert_address;
    logic [SLOT_BITS-1:0]        bin_insert_slot;
    logic [LSN_BITS-1:0]         bin_insert_lsn;
    logic [NUM_BINS-1:0]         bin_insert_ready;
    logic                        config_valid;
    logic [127:0]                config_beat;
    logic                        config_ready;
    logic                        victim_accepted;
    logic                        malformed;
    logic [4:0]                  drain_runs;
    logic [15:0]                 drain_age;
    logic [9:0]                  store_limit;
    logic [2:0]                  extent_boundary;
    logic                        flush;
    logic                        inject_store_armed;
    logic                        inject_runbuf_armed;
    logic                        inject_fifo_armed;
    logic                        inject_double;
    logic                        inject_store_taken;
    logic                        inject_runbuf_taken;
    logic                        inject_fifo_taken;
    logic                        store_corrected;
    logic                        store_uncorrectable;
    logic                        runbuf_corrected;
    logic                        runbuf_uncorrectable;
    logic                        stray_completion;
    logic                        extent_written;
    logic                        watermark_backwards;
    logic [9:0]                  store_occupancy;
    logic [6:0]                  inflight_occupancy;
    logic [LSN_BITS-1:0]         watermark;
    logic                        fifo_corrected_seen;
    logic                        fifo_uncorrectable_seen;

    // Store read
    logic                        store_read_valid;
    logic [SLOT_BITS-1:0]        store_read_slot;
    logic                        store_read_data_valid;
    logic [DESCRIPTOR_BITS-1:0]  store_read_descriptor;
    logic                        store_read_uncorrectable;

    // Bins, drain and merge
    localparam int RUN_COUNT_BITS = $clog2(RUNS_PER_BIN) + 1;
    localparam int LENGTH_BITS    = $clog2(RUN_LENGTH);
    localparam int WORD_BITS      = $clog2(RUNS_PER_BIN * RUN_LENGTH);

    logic [NUM_BINS-1:0]                                       bin_close_request;
    logic [NUM_BINS-1:0]                                       bin_close_taken;
    logic [NUM_BINS-1:0]                                       bin_open_occupied;
    logic [NUM_BINS-1:0][RUN_COUNT_BITS-1:0]                   bin_open_runs;
    logic [NUM_BINS-1:0]                                       bin_eligible;
    logic [NUM_BINS-1:0]                                       bin_drain_done;
    logic [NUM_BINS-1:0]                                       bin_run_write;
    logic [NUM_BINS-1:0]                                       bin_inject_select;
    logic                                                      bin_inject_double;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0]                     bin_closed_regions;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][LENGTH_BITS-1:0]    bin_closed_lengths;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][RUN_COUNT_BITS-1:0] bin_closed_sequences;
    logic [NUM_BINS-1:0][RUN_COUNT_BITS-1:0]                   bin_closed_first_sequence;
    logic [NUM_BINS-1:0][RUN_COUNT_BITS-1:0]                   bin_closed_runs;
    logic [NUM_BINS-1:0]                                       bin_read_request;
    logic [WORD_BITS-1:0]                                      bin_read_address;
    logic [NUM_BINS-1:0][63:0]                                 bin_read_data;
    logic                                                      drain_start;
    logic [BIN_BITS-1:0]                                       drain_bin;
    logic                                                      drain_done;

    // Merge to coalescer
    logic                        page_valid;
    logic [ADDRESS_BITS-1:0]     page_address;
    logic [SLOT_BITS-1:0]        page_slot;
    logic                        page_drain_end;
    logic                        page_ready;

    // Hand-off
    logic                        alloc_valid;
    logic [FRAME_BITS-1:0]       alloc_frame;
    logic                        alloc_ready;
    logic [TAG_BITS-1:0]         alloc_tag;
    logic                        fifo_write_valid;
    logic [ADDRESS_BITS-1:0]     fifo_write_address;
    logic [FRAME_BITS-1:0]       fifo_write_frame;
    logic [TAG_BITS-1:0]         fifo_write_tag;
    logic                        fifo_write_last;
    logic                        fifo_write_ready;
    logic                        clear_valid;
    logic [TAG_BITS-1:0]         clear_tag;

    // Dev side
    logic                        out_page_valid;
    logic [ADDRESS_BITS-1:0]     out_page_address;
    logic [FRAME_BITS-1:0]       out_page_frame;
    logic [TAG_BITS-1:0]         out_page_tag;
    logic                        out_page_last;
    logic                        out_page_ready;
    logic                        dev_recovery;
    logic                        output_holds_last;
    logic                        beat_taken;
    logic                        beat_last;
    logic                        completion_taken;
    logic                        completion_drop;

    // ========================================================================
    // Ingress, store and configuration
    // ========================================================================

    vws_ingress ingress (
        .clock                  (core_clock),
        .reset                  (reset),
        .recovering             (recovering),
        .victim_tvalid          (victim_tvalid),
        .victim_tuser           (victim_tuser),
        .victim_tdata           (victim_tdata),
        .victim_tready          (victim_tready),
        .store_write_valid      (store_write_valid),
        .store_write_descriptor (store_write_descriptor),
        .store_write_ready      (store_write_ready),
        .store_write_slot       (store_write_slot),
        .bin_insert_valid       (bin_insert_valid),
        .bin_insert_address     (bin_insert_address),
        .bin_insert_slot        (bin_insert_slot),
        .bin_insert_lsn         (bin_insert_lsn),
        .bin_insert_ready       (bin_insert_ready),
        .config_valid           (config_valid),
        .config_beat            (config_beat),
        .config_ready           (config_ready),
        .victim_accepted        (victim_accepted),
        .malformed              (malformed)
    );

    vws_store store (
        .clock               (core_clock),
        .reset               (reset),
        .write_valid         (store_write_valid),
        .write_descriptor    (store_write_descriptor),
        .write_ready         (store_write_ready),
        .write_slot          (store_write_slot),
        .read_valid          (store_read_valid),
        .read_slot           (store_read_slot),
        .read_data_valid     (store_read_data_valid),
        .read_descriptor     (store_read_descriptor),
        .read_uncorrectable  (store_read_uncorrectable),
        .occupancy           (store_occupancy),
        .inject_armed        (inject_store_armed),
        .inject_double       (inject_double),
        .inject_taken        (inject_store_taken),
        .corrected_event     (store_corrected),
        .uncorrectable_event (store_uncorrectable)
    );

    vws_config configuration (
        .clock                   (core_clock),
        .reset                   (reset),
        .test_scan_enable        (test_scan_enable),
        .config_valid            (config_valid),
        .config_beat             (config_beat),
        .config_ready            (config_ready),
        .status_tvalid           (status_tvalid),
        .status_tdata            (status_tdata),
        .status_tready           (status_tready),
        .drain_runs              (drain_runs),
        .drain_age               (drain_age),
        .store_limit             (store_limit),
        .extent_boundary         (extent_boundary),
        .flush                   (flush),
        .inject_store_armed      (inject_store_armed),
        .inject_runbuf_armed     (inject_runbuf_armed),
        .inject_fifo_armed       (inject_fifo_armed),
        .inject_double           (inject_double),
        .inject_store_taken      (inject_store_taken),
        .inject_runbuf_taken     (inject_runbuf_taken),
        .inject_fifo_taken       (inject_fifo_taken),
        .victim_accepted         (victim_accepted),
        .malformed               (malformed),
        .store_corrected         (store_corrected),
        .store_uncorrectable     (store_uncorrectable),
        .runbuf_corrected        (runbuf_corrected),
        .runbuf_uncorrectable    (runbuf_uncorrectable),
        .stray_completion        (stray_completion),
        .extent_written          (extent_written),
        .watermark_backwards     (watermark_backwards),
        .store_occupancy         (store_occupancy),
        .inflight_occupancy      (inflight_occupancy),
        .watermark               (watermark),
        .fifo_corrected_seen     (fifo_corrected_seen),
        .fifo_uncorrectable_seen (fifo_uncorrectable_seen)
    );

    // ========================================================================
    // Bins, drain and merge
    // ========================================================================

    for (genvar bin = 0; bin < NUM_BINS; bin++) begin : bin_units
        vws_bin bin_unit (
            .clock                 (core_clock),
            .reset                 (reset),
            .test_scan_enable      (test_scan_enable),
            .insert_valid          (bin_insert_valid[bin]),
            .insert_address        (bin_insert_address),
            .insert_slot           (bin_insert_slot),
            .insert_lsn            (bin_insert_lsn),
            .insert_ready          (bin_insert_ready[bin]),
            .watermark             (watermark),
            .close_request         (bin_close_request[bin]),
            .close_taken           (bin_close_taken[bin]),
            .open_occupied         (bin_open_occupied[bin]),
            .open_runs             (bin_open_runs[bin]),
            .eligible              (bin_eligible[bin]),
            .drain_done            (bin_drain_done[bin]),
            .run_write             (bin_run_write[bin]),
            .inject_select         (bin_inject_select[bin]),
            .inject_double         (bin_inject_double),
            .closed_regions        (bin_closed_regions[bin]),
            .closed_lengths        (bin_closed_lengths[bin]),
            .closed_sequences      (bin_closed_sequences[bin]),
            .closed_first_sequence (bin_closed_first_sequence[bin]),
            .closed_runs           (bin_closed_runs[bin]),
            .read_request          (bin_read_request[bin]),
            .read_address          (bin_read_address),
            .read_data             (bin_read_data[bin])
        );
    end

    vws_drain drain (
        .clock               (core_clock),
        .reset               (reset),
        .watermark_valid     (watermark_valid),
        .watermark_lsn       (watermark_lsn),
        .watermark           (watermark),
        .watermark_backwards (watermark_backwards),
        .drain_runs          (drain_runs),
        .drain_age           (drain_age),
        .store_limit         (store_limit),
        .flush               (flush),
        .store_occupancy     (store_occupancy),
        .inject_runbuf_armed (inject_runbuf_armed),
        .inject_double       (inject_double),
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
        .clock                     (core_clock),
        .reset                     (reset),
        .test_scan_enable          (test_scan_enable),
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
        .page_ready                (page_ready),
        .runbuf_corrected          (runbuf_corrected),
        .runbuf_uncorrectable      (runbuf_uncorrectable)
    );

    // ========================================================================
    // Coalescer and in-flight table
    // ========================================================================

    vws_coalesce coalesce (
        .clock                    (core_clock),
        .reset                    (reset),
        .extent_boundary          (extent_boundary),
        .page_valid               (page_valid),
        .page_address             (page_address),
        .page_slot                (page_slot),
        .page_drain_end           (page_drain_end),
        .page_ready               (page_ready),
        .store_read_valid         (store_read_valid),
        .store_read_slot          (store_read_slot),
        .store_read_data_valid    (store_read_data_valid),
        .store_read_descriptor    (store_read_descriptor),
        .store_read_uncorrectable (store_read_uncorrectable),
        .alloc_valid              (alloc_valid),
        .alloc_frame              (alloc_frame),
        .alloc_ready              (alloc_ready),
        .alloc_tag                (alloc_tag),
        .fifo_write_valid         (fifo_write_valid),
        .fifo_write_address       (fifo_write_address),
        .fifo_write_frame         (fifo_write_frame),
        .fifo_write_tag           (fifo_write_tag),
        .fifo_write_last          (fifo_write_last),
        .fifo_write_ready         (fifo_write_ready),
        .extent_written           (extent_written)
    );

    vws_inflight inflight (
        .clock                (core_clock),
        .reset                (reset),
        .test_scan_enable     (test_scan_enable),
        .recovering           (recovering),
        .alloc_valid          (alloc_valid),
        .alloc_frame          (alloc_frame),
        .alloc_ready          (alloc_ready),
        .alloc_tag            (alloc_tag),
        .clear_valid          (clear_valid),
        .clear_tag            (clear_tag),
        .reuse_request_valid  (reuse_request_valid),
        .reuse_request_frame  (reuse_request_frame),
        .reuse_request_ready  (reuse_request_ready),
        .reuse_response_valid (reuse_response_valid),
        .reuse_response_hold  (reuse_response_hold),
        .occupancy            (inflight_occupancy),
        .stray_completion     (stray_completion)
    );

    // ========================================================================
    // Extent FIFO, dev side and completions
    // ========================================================================

    vws_extent_fifo extent_fifo (
        .clock                   (core_clock),
        .reset                   (reset),
        .dev_clock               (dev_clock),
        .dev_reset               (dev_reset),
        .core_reset_dev          (core_reset_dev),
        .fifo_write_valid        (fifo_write_valid),
        .fifo_write_address      (fifo_write_address),
        .fifo_write_frame        (fifo_write_frame),
        .fifo_write_tag          (fifo_write_tag),
        .fifo_write_last         (fifo_write_last),
        .fifo_write_ready        (fifo_write_ready),
        .inject_fifo_armed       (inject_fifo_armed),
        .inject_double           (inject_double),
        .inject_fifo_taken       (inject_fifo_taken),
        .recovering              (recovering),
        .fifo_corrected_seen     (fifo_corrected_seen),
        .fifo_uncorrectable_seen (fifo_uncorrectable_seen),
        .page_valid              (out_page_valid),
        .page_address            (out_page_address),
        .page_frame              (out_page_frame),
        .page_tag                (out_page_tag),
        .page_last               (out_page_last),
        .page_ready              (out_page_ready),
        .recovery                (dev_recovery),
        .output_valid            (extent_tvalid),
        .output_holds_last       (output_holds_last),
        .beat_taken              (beat_taken),
        .beat_last               (beat_last),
        .completion_taken        (completion_taken),
        .completion_drop         (completion_drop)
    );

    vws_extent_out extent_out (
        .dev_clock         (dev_clock),
        .dev_reset         (dev_reset),
        .recovery          (dev_recovery),
        .page_valid        (out_page_valid),
        .page_address      (out_page_address),
        .page_frame        (out_page_frame),
        .page_tag          (out_page_tag),
        .page_last         (out_page_last),
        .page_ready        (out_page_ready),
        .extent_tvalid     (extent_tvalid),
        .extent_tdata      (extent_tdata),
        .extent_tlast      (extent_tlast),
        .extent_tready     (extent_tready),
        .output_holds_last (output_holds_last),
        .beat_taken        (beat_taken),
        .beat_last         (beat_last)
    );

    vws_completion_cdc completion_cdc (
        .dev_clock        (dev_clock),
        .dev_reset        (dev_reset),
        .core_reset_dev   (core_reset_dev),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag),
        .completion_ready (completion_ready),
        .completion_drop  (completion_drop),
        .completion_taken (completion_taken),
        .clock            (core_clock),
        .reset            (reset),
        .clear_valid      (clear_valid),
        .clear_tag        (clear_tag)
    );

endmodule
