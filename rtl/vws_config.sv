// ============================================================================
// vws_config.sv : registers, counters and status answers
// ============================================================================

module vws_config
    import vws_pkg::*;
(
    input  logic          clock,
    input  logic          reset,
    input  logic          test_scan_enable,

    input  logic          config_valid,
    input  logic [127:0]  config_beat,
    output logic          config_ready,

    output logic          status_tvalid,
    output logic [63:0]   status_tdata,
    input  logic          status_tready,

    output logic [4:0]    drain_runs,
    output logic [15:0]   drain_age,
    output logic [9:0]    store_limit,
    output logic [2:0]    extent_boundary,
    output logic          flush,

    output logic          inject_store_armed,
    output logic          inject_runbuf_armed,
    output logic          inject_fifo_armed,
    output logic          inject_double,
    input  logic          inject_store_taken,
    input  logic          inject_runbuf_taken,
    input  logic          inject_fifo_taken,

    input  logic          victim_accepted,
    input  logic          malformed,
    input  logic          store_corrected,
    input  logic          store_uncorrectable,
    input  logic          runbuf_corrected,
    input  logic          runbuf_uncorrectable,
    input  logic          stray_completion,
    input  logic          extent_written,
    input  logic          watermark_backwards,

    input  logic [9:0]    store_occupancy,
    input  logic [6:0]    inflight_occupancy,
    input  logic [63:0]   watermark,
    input  logic          fifo_corrected_seen,
    input  logic          fifo_uncorrectable_seen
);

    // ========================================================================
    // Codes
    // ========================================================================

    localparam logic [7:0] OPCODE_READ  = 8'h01;
    localparam logic [7:0] OPCODE_WRITE = 8'h02;
    localparam logic [7:0] OPCODE_FLUSH = 8'h03;

    localparam logic [7:0] RESULT_DONE             = 8'h00;
    localparam logic [7:0] RESULT_UNKNOWN_OPCODE   = 8'h01;
    localparam logic [7:0] RESULT_UNKNOWN_REGISTER = 8'h02;
    localparam logic [7:0] RESULT_READ_ONLY        = 8'h03;

    localparam logic [7:0] INDEX_IDENT                  = 8'h00;
    localparam logic [7:0] INDEX_DRAIN_RUNS             = 8'h01;
    localparam logic [7:0] INDEX_DRAIN_AGE              = 8'h02;
    localparam logic [7:0] INDEX_STORE_LIMIT            = 8'h03;
    localparam logic [7:0] INDEX_ERROR_STATUS           = 8'h04;
    localparam logic [7:0] INDEX_ERROR_INJECT           = 8'h05;
    localparam logic [7:0] INDEX_CORRECTED_COUNT        = 8'h06;
    localparam logic [7:0] INDEX_UNCORRECTABLE_COUNT    = 8'h07;
    localparam logic [7:0] INDEX_MALFORMED_COUNT        = 8'h08;
    localparam logic [7:0] INDEX_STRAY_COMPLETION_COUNT = 8'h09;
    localparam logic [7:0] INDEX_VICTIM_COUNT           = 8'h0A;
    localparam logic [7:0] INDEX_EXTENT_COUNT           = 8'h0B;
    localparam logic [7:0] INDEX_STORE_OCCUPANCY        = 8'h0C;
    localparam logic [7:0] INDEX_INFLIGHT_OCCUPANCY     = 8'h0D;
    localparam logic [7:0] INDEX_WATERMARK_LOW          = 8'h0E;
    localparam logic [7:0] INDEX_WATERMARK_HIGH         = 8'h0F;
    localparam logic [7:0] INDEX_EXTENT_BOUNDARY        = 8'h10;

    localparam logic [31:0] IDENT_VALUE = {16'h5657, 8'(NUM_BINS), 8'h02};

    // Bits 2 and 6 of ERROR_STATUS are cleared only by reset
    localparam logic [6:0] ERROR_CLEARABLE = 7'b0111011;

    // ========================================================================
    // Beat register
    // ========================================================================

    logic        request_valid;
    logic [7:0]  request_opcode;
    logic [7:0]  request_register;
    logic [15:0] request_value;
    logic        busy;

    assign config_ready = !busy;

    // One beat at a time: the next is taken once the answer has left
    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
            request_valid <= 1'b0;
        end
        else begin
            if (config_valid && !busy) begin
                busy <= 1'b1;
            end
            else if (status_tvalid && status_tready) begin
                busy <= 1'b0;
            end
            request_valid <= config_valid && !busy;
        end
    end

    always_ff @(posedge clock) begin
        if (config_valid && !busy) begin
            request_opcode <= config_beat[127:120];
            request_register <= config_beat[39:32];
            request_value <= config_beat[15:0];
        end
    end

    // ========================================================================
    // Decode
    // ========================================================================

    logic request_read;
    logic request_write;
    logic request_flush;
    logic register_known;
    logic register_writable;
    logic write_drain_runs;
    logic write_drain_age;
    logic write_store_limit;
    logic write_error_status;
    logic write_error_inject;
    logic write_extent_boundary;
    logic write_settings;

    assign request_read  = request_opcode == OPCODE_READ;
    assign request_write = request_opcode == OPCODE_WRITE;
    assign request_flush = request_opcode == OPCODE_FLUSH;

    assign register_known    = request_register <= INDEX_EXTENT_BOUNDARY;
    assign register_writable = ((request_register >= INDEX_DRAIN_RUNS) && (request_register <= INDEX_ERROR_INJECT))
                            || (request_register == INDEX_EXTENT_BOUNDARY);

    assign write_drain_runs   = request_valid && request_write && (request_register == INDEX_DRAIN_RUNS);
    assign write_drain_age    = request_valid && request_write && (request_register == INDEX_DRAIN_AGE);
    assign write_store_limit  = request_valid && request_write && (request_register == INDEX_STORE_LIMIT);
    assign write_error_status = request_valid && request_write && (request_register == INDEX_ERROR_STATUS);
    assign write_error_inject = request_valid && request_write && (request_register == INDEX_ERROR_INJECT);
    assign write_extent_boundary = request_valid && request_write && (request_register == INDEX_EXTENT_BOUNDARY);
    assign write_settings     = write_drain_runs || write_drain_age || write_store_limit || write_error_inject;

    // ========================================================================
    // Settings, behind a clock gate
    // ========================================================================

    logic       settings_clock;
    logic [1:0] inject_target;

    vws_clock_gate settings_gate (
        .clock       (clock),
        .enable      (write_settings || reset),
        .test_enable (test_scan_enable),
        .gated_clock (settings_clock)
    );

    always_ff @(posedge settings_clock) begin
        if (reset) begin
            drain_runs <= 5'd8;
            drain_age <= 16'd1024;
            store_limit <= 10'd448;
            inject_target <= 2'd0;
            inject_double <= 1'b0;
        end
        else begin
            if (write_drain_runs) begin
                drain_runs <= request_value[4:0];
            end
            if (write_drain_age) begin
                drain_age <= request_value[15:0];
            end
            if (write_store_limit) begin
                store_limit <= request_value[9:0];
            end
            if (write_error_inject) begin
                inject_target <= request_value[1:0];
                inject_double <= request_value[2];
            end
        end
    end

    // ========================================================================
    // Extent boundary
    // ========================================================================

    // Off the settings gate, so that its three bits need no gate of their own
    always_ff @(posedge clock) begin
        if (reset) begin
            extent_boundary <= 3'd5;
        end
        else if (write_extent_boundary) begin
            extent_boundary <= request_value[2:0];
        end
    end

    // ========================================================================
    // Error injection
    // ========================================================================

    // A write arms or disarms. A taken pulse in the same cycle belongs to the
    // earlier arming, so the write wins.
    logic inject_armed;
    logic inject_taken;

    assign inject_taken = (inject_store_taken && inject_target == 2'd0)
                       || (inject_runbuf_taken && inject_target == 2'd1)
                       || (inject_fifo_taken && inject_target == 2'd2);

    always_ff @(posedge clock) begin
        if (reset) begin
            inject_armed <= 1'b0;
        end
        else if (write_error_inject) begin
            inject_armed <= request_value[3];
        end
        else if (inject_taken) begin
            inject_armed <= 1'b0;
        end
    end

    assign inject_store_armed  = inject_armed && (inject_target == 2'd0);
    assign inject_runbuf_armed = inject_armed && (inject_target == 2'd1);
    assign inject_fifo_armed   = inject_armed && (inject_target == 2'd2);

    // ========================================================================
    // Flush
    // ========================================================================

    always_ff @(posedge clock) begin
        if (reset) begin
            flush <= 1'b0;
        end
        else begin
            flush <= request_valid && request_flush;
        end
    end

    // ========================================================================
    // Events
    // ========================================================================

    logic victim_event;
    logic malformed_event;
    logic store_corrected_event;
    logic store_uncorrectable_event;
    logic runbuf_corrected_event;
    logic runbuf_uncorrectable_event;
    logic stray_event;
    logic extent_event;
    logic backwards_event;

    always_ff @(posedge clock) begin
        if (reset) begin
            victim_event <= 1'b0;
            malformed_event <= 1'b0;
            store_corrected_event <= 1'b0;
            store_uncorrectable_event <= 1'b0;
            runbuf_corrected_event <= 1'b0;
            runbuf_uncorrectable_event <= 1'b0;
            stray_event <= 1'b0;
            extent_event <= 1'b0;
            backwards_event <= 1'b0;
        end
        else begin
            victim_event <= victim_accepted;
            malformed_event <= malformed;
            store_corrected_event <= store_corrected;
            store_uncorrectable_event <= store_uncorrectable;
            runbuf_corrected_event <= runbuf_corrected;
            runbuf_uncorrectable_event <= runbuf_uncorrectable;
            stray_event <= stray_completion;
            extent_event <= extent_written;
            backwards_event <= watermark_backwards;
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    logic [15:0] corrected_count;
    logic [15:0] uncorrectable_count;
    logic [15:0] malformed_count;
    logic [15:0] stray_count;
    logic [31:0] victim_count;
    logic [31:0] extent_count;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + 17'(increment);
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    always_ff @(posedge clock) begin
        if (reset) begin
            corrected_count <= '0;
            uncorrectable_count <= '0;
            malformed_count <= '0;
            stray_count <= '0;
            victim_count <= '0;
            extent_count <= '0;
        end
        else begin
            corrected_count <= saturating_add(corrected_count, 2'(store_corrected_event) + 2'(runbuf_corrected_event));
            uncorrectable_count <= saturating_add(uncorrectable_count, 2'(store_uncorrectable_event) + 2'(runbuf_uncorrectable_event));
            malformed_count <= saturating_add(malformed_count, 2'(malformed_event));
            stray_count <= saturating_add(stray_count, 2'(stray_event));
            victim_count <= victim_count + 32'(victim_event);
            extent_count <= extent_count + 32'(extent_event);
        end
    end

    // ========================================================================
    // Error status
    // ========================================================================

    logic [6:0] error_status;
    logic [6:0] error_set;
    logic [6:0] error_clear;

    assign error_set = {fifo_corrected_seen, stray_event, backwards_event, malformed_event,
                        fifo_uncorrectable_seen, runbuf_uncorrectable_event, store_uncorrectable_event};
    assign error_clear = write_error_status ? (request_value[6:0] & ERROR_CLEARABLE) : 7'h00;

    // A flag raised in the cycle of a clear stays set
    always_ff @(posedge clock) begin
        if (reset) begin
            error_status <= '0;
        end
        else begin
            error_status <= (error_status & ~error_clear) | error_set;
        end
    end

    // ========================================================================
    // Answer
    // ========================================================================

    // The answer is built one cycle after the operation, so it shows the
    // registers as the operation left them.
    logic        answer_valid;
    logic [7:0]  answer_opcode;
    logic [7:0]  answer_register;
    logic [7:0]  answer_result;
    logic        answer_has_value;
    logic [7:0]  result;
    logic [31:0] register_value;

    always_comb begin
        if (request_read) begin
            result = register_known ? RESULT_DONE : RESULT_UNKNOWN_REGISTER;
        end
        else if (request_write) begin
            if (!register_known) begin
                result = RESULT_UNKNOWN_REGISTER;
            end
            else if (!register_writable) begin
                result = RESULT_READ_ONLY;
            end
            else begin
                result = RESULT_DONE;
            end
        end
        else if (request_flush) begin
            result = RESULT_DONE;
        end
        else begin
            result = RESULT_UNKNOWN_OPCODE;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            answer_valid <= 1'b0;
        end
        else begin
            answer_valid <= request_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (request_valid) begin
            answer_opcode <= request_opcode;
            answer_register <= request_flush ? 8'h00 : request_register;
            answer_result <= result;
            answer_has_value <= (request_read || request_write) && (result == RESULT_DONE);
        end
    end

    always_comb begin
        case (answer_register)
            INDEX_IDENT:                  register_value = IDENT_VALUE;
            INDEX_DRAIN_RUNS:             register_value = 32'(drain_runs);
            INDEX_DRAIN_AGE:              register_value = 32'(drain_age);
            INDEX_STORE_LIMIT:            register_value = 32'(store_limit);
            INDEX_ERROR_STATUS:           register_value = 32'(error_status);
            INDEX_ERROR_INJECT:           register_value = 32'({inject_armed, inject_double, inject_target});
            INDEX_CORRECTED_COUNT:        register_value = 32'(corrected_count);
            INDEX_UNCORRECTABLE_COUNT:    register_value = 32'(uncorrectable_count);
            INDEX_MALFORMED_COUNT:        register_value = 32'(malformed_count);
            INDEX_STRAY_COMPLETION_COUNT: register_value = 32'(stray_count);
            INDEX_VICTIM_COUNT:           register_value = victim_count;
            INDEX_EXTENT_COUNT:           register_value = extent_count;
            INDEX_STORE_OCCUPANCY:        register_value = 32'(store_occupancy);
            INDEX_INFLIGHT_OCCUPANCY:     register_value = 32'(inflight_occupancy);
            INDEX_WATERMARK_LOW:          register_value = watermark[31:0];
            INDEX_WATERMARK_HIGH:         register_value = watermark[63:32];
            INDEX_EXTENT_BOUNDARY:        register_value = 32'(extent_boundary);
            default:                      register_value = 32'h0;
        endcase
    end

    // ========================================================================
    // Status port
    // ========================================================================

    always_ff @(posedge clock) begin
        if (reset) begin
            status_tvalid <= 1'b0;
        end
        else if (answer_valid) begin
            status_tvalid <= 1'b1;
        end
        else if (status_tready) begin
            status_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (answer_valid) begin
            status_tdata <= {answer_opcode, answer_result, answer_register, 8'h00,
                             answer_has_value ? register_value : 32'h0};
        end
    end

endmodule
