// ============================================================================
// vws_drain.sv : watermark, generation close and drain selection
// ============================================================================

module vws_drain
    import vws_pkg::*;
(
    input  logic                                       clock,
    input  logic                                       reset,

    input  logic                                       watermark_valid,
    input  logic [LSN_BITS-1:0]                        watermark_lsn,
    output logic [LSN_BITS-1:0]                        watermark,
    output logic                                       watermark_backwards,

    input  logic [4:0]                                 drain_runs,
    input  logic [15:0]                                drain_age,
    input  logic [9:0]                                 store_limit,
    input  logic                                       flush,
    input  logic [9:0]                                 store_occupancy,

    input  logic                                       inject_runbuf_armed,
    input  logic                                       inject_double,
    output logic                                       inject_runbuf_taken,

    input  logic [NUM_BINS-1:0]                        bin_open_occupied,
    input  logic [NUM_BINS-1:0][$clog2(RUNS_PER_BIN):0] bin_open_runs,
    input  logic [NUM_BINS-1:0]                        bin_close_taken,
    input  logic [NUM_BINS-1:0]                        bin_eligible,
    output logic [NUM_BINS-1:0]                        bin_close_request,
    output logic [NUM_BINS-1:0]                        bin_drain_done,
    input  logic [NUM_BINS-1:0]                        bin_run_write,
    output logic [NUM_BINS-1:0]                        bin_inject_select,
    output logic                                       bin_inject_double,

    output logic                                       drain_start,
    output logic [BIN_BITS-1:0]                        drain_bin,
    input  logic                                       drain_done
);

    localparam int RUN_COUNT_BITS = $clog2(RUNS_PER_BIN) + 1;

    // ========================================================================
    // Watermark
    // ========================================================================

    logic                watermark_pin_valid;
    logic [LSN_BITS-1:0] watermark_pin_lsn;

    always_ff @(posedge clock) begin
        if (reset) begin
            watermark_pin_valid <= 1'b0;
        end
        else begin
            watermark_pin_valid <= watermark_valid;
        end
    end

    always_ff @(posedge clock) begin
        watermark_pin_lsn <= watermark_lsn;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            watermark <= '0;
            watermark_backwards <= 1'b0;
        end
        else begin
            if (watermark_pin_valid && watermark_pin_lsn > watermark) begin
                watermark <= watermark_pin_lsn;
            end
            watermark_backwards <= watermark_pin_valid & (watermark_pin_lsn < watermark);
        end
    end

    // ========================================================================
    // Close conditions
    // ========================================================================

    logic [4:0]  runs_threshold;
    logic [15:0] age_threshold;
    logic [9:0]  store_threshold;
    logic [9:0]  store_level;
    logic        flush_seen;
    logic        store_high;
    logic        runs_enabled;

    always_ff @(posedge clock) begin
        if (reset) begin
            runs_threshold <= '0;
            age_threshold <= '0;
            store_threshold <= '0;
            store_level <= '0;
            flush_seen <= 1'b0;
            store_high <= 1'b0;
        end
        else begin
            runs_threshold <= drain_runs;
            age_threshold <= drain_age;
            store_threshold <= store_limit;
            store_level <= store_occupancy;
            flush_seen <= flush;
            // A full store closes every open generation whatever STORE_LIMIT
            // holds, since the victim that waits for room holds back every
            // beat behind it, a FLUSH among them
            store_high <= ((store_threshold != '0) & (store_level >= store_threshold))
                          | (store_level >= 10'(SLOTS));
        end
    end

    // Thresholds above the run count of a bin never close
    assign runs_enabled = (runs_threshold != '0) & (runs_threshold <= 5'(RUNS_PER_BIN));

    logic [NUM_BINS-1:0]        flush_pending;
    logic [NUM_BINS-1:0][15:0]  open_age;

    for (genvar b = 0; b < NUM_BINS; b++) begin : bin_close
        logic runs_reached;
        logic age_reached;

        assign runs_reached = runs_enabled & (RUN_COUNT_BITS'(bin_open_runs[b]) >= RUN_COUNT_BITS'(runs_threshold));
        assign age_reached  = (age_threshold != '0) & (open_age[b] >= age_threshold);

        // A flush waits while the bin holds a closed generation, and lapses
        // when the bin has nothing open
        always_ff @(posedge clock) begin
            if (reset) begin
                flush_pending[b] <= 1'b0;
                open_age[b] <= '0;
                bin_close_request[b] <= 1'b0;
            end
            else begin
                if (flush_seen) begin
                    flush_pending[b] <= 1'b1;
                end
                else if (bin_close_taken[b] || !bin_open_occupied[b]) begin
                    flush_pending[b] <= 1'b0;
                end

                if (bin_close_taken[b] || !bin_open_occupied[b]) begin
                    open_age[b] <= '0;
                end
                else if (open_age[b] != '1) begin
                    open_age[b] <= open_age[b] + 1'b1;
                end

                bin_close_request[b] <= runs_reached | age_reached | store_high | flush_pending[b];
            end
        end
    end

    // ========================================================================
    // Drain selection, round robin
    // ========================================================================

    logic                busy;
    logic [BIN_BITS-1:0] last_bin;
    logic                pick_valid;
    logic [BIN_BITS-1:0] pick_bin;

    always_comb begin
        pick_valid = 1'b0;
        pick_bin = last_bin;
        for (int offset = NUM_BINS; offset >= 1; offset--) begin
            if (bin_eligible[(int'(last_bin) + offset) % NUM_BINS]) begin
                pick_valid = 1'b1;
                pick_bin = BIN_BITS'((int'(last_bin) + offset) % NUM_BINS);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            last_bin <= BIN_BITS'(NUM_BINS - 1);
            drain_start <= 1'b0;
            drain_bin <= '0;
        end
        else begin
            drain_start <= 1'b0;
            if (drain_done) begin
                busy <= 1'b0;
            end
            else if (!busy && pick_valid) begin
                busy <= 1'b1;
                last_bin <= pick_bin;
                drain_start <= 1'b1;
                drain_bin <= pick_bin;
            end
        end
    end

    always_comb begin
        for (int b = 0; b < NUM_BINS; b++) begin
            bin_drain_done[b] = drain_done & (drain_bin == BIN_BITS'(b));
        end
    end

    // ========================================================================
    // Run-buffer error injection
    // ========================================================================

    // The armed error goes to the lowest bin that writes a run word first
    logic inject_armed;
    logic inject_spent;
    logic inject_enable;

    assign inject_enable = inject_armed & !inject_spent;

    always_comb begin
        for (int b = 0; b < NUM_BINS; b++) begin
            bin_inject_select[b] = inject_enable & bin_run_write[b] & !(|(bin_run_write & NUM_BINS'((1 << b) - 1)));
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            inject_armed <= 1'b0;
            bin_inject_double <= 1'b0;
            inject_spent <= 1'b0;
            inject_runbuf_taken <= 1'b0;
        end
        else begin
            inject_armed <= inject_runbuf_armed;
            bin_inject_double <= inject_double;
            inject_runbuf_taken <= |bin_inject_select;
            if (|bin_inject_select) begin
                inject_spent <= 1'b1;
            end
            else if (!inject_armed) begin
                inject_spent <= 1'b0;
            end
        end
    end

endmodule
