// ============================================================================
// sandpiper_vws_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module sandpiper_vws_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  VICTIM_LIMIT   = 65536;
    localparam int  EPOCH_LIMIT    = 512;
    localparam int  RESET_MARGIN   = 8;
    localparam int  RELEASE_MARGIN = 16;
    localparam int  CLEAR_CYCLES   = 16;
    localparam int  SETTLE_CYCLES  = 64;
    localparam int  QUIET_CYCLES   = 48;
    localparam int  RESEND_DELAY   = 200;
    localparam int  WINDOW_MARGIN  = 32;
    localparam int  WINDOW_LIMIT   = 104;
    localparam real NEVER          = 1.0e30;

    // Victim life
    localparam byte PLANNED   = 0;
    localparam byte ACCEPTED  = 1;
    localparam byte SEEN      = 2;
    localparam byte HANDED    = 3;
    localparam byte COMPLETED = 4;
    localparam byte DEAD      = 5;

    // Reuse answers
    localparam int FREE   = 0;
    localparam int HOLD   = 1;
    localparam int EITHER = 2;

    // Opcodes and results
    localparam logic [7:0] READ             = 8'h01;
    localparam logic [7:0] WRITE            = 8'h02;
    localparam logic [7:0] FLUSH            = 8'h03;
    localparam logic [7:0] DONE             = 8'h00;
    localparam logic [7:0] UNKNOWN_OPCODE   = 8'h01;
    localparam logic [7:0] UNKNOWN_REGISTER = 8'h02;
    localparam logic [7:0] READ_ONLY        = 8'h03;

    // Registers
    localparam logic [7:0] IDENT               = 8'h00;
    localparam logic [7:0] DRAIN_RUNS          = 8'h01;
    localparam logic [7:0] DRAIN_AGE           = 8'h02;
    localparam logic [7:0] STORE_LIMIT         = 8'h03;
    localparam logic [7:0] ERROR_STATUS        = 8'h04;
    localparam logic [7:0] ERROR_INJECT        = 8'h05;
    localparam logic [7:0] CORRECTED_COUNT     = 8'h06;
    localparam logic [7:0] UNCORRECTABLE_COUNT = 8'h07;
    localparam logic [7:0] MALFORMED_COUNT     = 8'h08;
    localparam logic [7:0] STRAY_COUNT         = 8'h09;
    localparam logic [7:0] VICTIM_COUNT        = 8'h0A;
    localparam logic [7:0] EXTENT_COUNT        = 8'h0B;
    localparam logic [7:0] STORE_OCCUPANCY     = 8'h0C;
    localparam logic [7:0] INFLIGHT_OCCUPANCY  = 8'h0D;
    localparam logic [7:0] WATERMARK_LOW       = 8'h0E;
    localparam logic [7:0] WATERMARK_HIGH      = 8'h0F;
    localparam logic [7:0] EXTENT_BOUNDARY     = 8'h10;

    // ERROR_STATUS bits
    localparam int STORE_ERROR_BIT     = 0;
    localparam int RUN_BUFFER_BIT      = 1;
    localparam int FIFO_ERROR_BIT      = 2;
    localparam int MALFORMED_BIT       = 3;
    localparam int BACKWARDS_BIT       = 4;
    localparam int STRAY_BIT           = 5;
    localparam int FIFO_CORRECTED_BIT  = 6;

    // Error injection targets
    localparam int TARGET_STORE      = 0;
    localparam int TARGET_RUN_BUFFER = 1;
    localparam int TARGET_FIFO       = 2;

    // Watermark driver modes
    localparam int WATERMARK_FIXED = 0;
    localparam int WATERMARK_TRAIL = 1;

    // Reset kinds
    localparam int RESET_CORE = 0;
    localparam int RESET_DEV  = 1;
    localparam int RESET_BOTH = 2;

    // ========================================================================
    // Check classes
    // ========================================================================

    localparam int ORIGIN         = 0;
    localparam int DURABLE        = 1;
    localparam int ADDRESS_ORDER  = 2;
    localparam int EXTENT_SHAPE   = 3;
    localparam int EXACTLY_ONCE   = 4;
    localparam int BEAT_FIELDS    = 5;
    localparam int TAGS           = 6;
    localparam int REUSE_TIMING   = 7;
    localparam int REUSE_ANSWER   = 8;
    localparam int STATUS_ORDER   = 9;
    localparam int REGISTERS      = 10;
    localparam int RESET_PORTS    = 11;
    localparam int HANDSHAKE      = 12;
    localparam int RECOVERY       = 13;
    localparam int DRAIN_RULES    = 14;
    localparam int CAPACITY       = 15;
    localparam int THROUGHPUT     = 16;
    localparam int LIVENESS       = 17;
    localparam int ERROR_CODES    = 18;
    localparam int TEST_MODE      = 19;
    localparam int BOUNDARY       = 20;
    localparam int CLASS_COUNT    = 21;

    string class_names [CLASS_COUNT] = '{
        "origin", "watermark", "address_order", "extent_shape", "exactly_once",
        "beat_fields", "tags", "reuse_timing", "reuse_answer", "status",
        "registers", "reset_ports", "handshake", "recovery", "drain_rules",
        "capacity", "throughput", "liveness", "secded", "test_mode", "boundary"
    };

    int class_checked  [CLASS_COUNT];
    int class_failed   [CLASS_COUNT];
    bit class_required [CLASS_COUNT];

    function automatic bit check(int kind, bit condition);
        class_checked[kind]++;
        if (!condition)
            class_failed[kind]++;
        return condition;
    endfunction

    function automatic void report(int kind, string message);
        if (class_failed[kind] <= 12)
            $display("ERROR %0.3f ns %s: %s", $realtime, class_names[kind], message);
    endfunction

    `define EXPECT(kind, condition, message) begin if (!check(kind, (condition))) report(kind, $sformatf message); end

    // ========================================================================
    // Ports
    // ========================================================================

    logic         core_clk = 1'b0;
    logic         dev_clk  = 1'b0;
    logic         scan_clk = 1'b0;

    // The resets start high and fall at time zero, so that every flop with an
    // asynchronous reset sees an edge whatever its start state
    logic         core_rst_n = 1'b1;
    logic         dev_rst_n  = 1'b1;

    logic         test_mode    = 1'b0;
    logic         test_scan_enable;
    logic         test_trigger = 1'b0;

    // Tasks that are not inlined write these copies, and edge-controlled
    // processes drive the ports from them, because Verilator does not see a
    // write made in such a task when it schedules logic that reads a level.
    logic         core_rst_n_drive   = 1'b1;
    logic         dev_rst_n_drive    = 1'b1;
    logic         test_mode_drive    = 1'b0;
    logic         test_trigger_drive = 1'b0;

    always @(posedge core_rst_n_drive or negedge core_rst_n_drive)
        core_rst_n = core_rst_n_drive;
    always @(posedge dev_rst_n_drive or negedge dev_rst_n_drive)
        dev_rst_n = dev_rst_n_drive;
    always @(posedge test_mode_drive or negedge test_mode_drive)
        test_mode = test_mode_drive;
    always @(posedge test_trigger_drive or negedge test_trigger_drive)
        test_trigger = test_trigger_drive;

    logic [10:0]  test_scan_in;
    logic [10:0]  test_scan_out;

    logic         victim_tvalid;
    logic         victim_tready;
    logic [127:0] victim_tdata;
    logic         victim_tuser;

    logic         status_tvalid;
    logic         status_tready;
    logic [63:0]  status_tdata;

    logic         reuse_request_valid;
    logic         reuse_request_ready;
    logic [15:0]  reuse_request_frame;
    logic         reuse_response_valid;
    logic         reuse_response_hold;

    logic         watermark_valid;
    logic [63:0]  watermark_lsn;

    logic         completion_valid;
    logic         completion_ready;
    logic [6:0]   completion_tag;

    logic         extent_tvalid;
    logic         extent_tready;
    logic [127:0] extent_tdata;
    logic         extent_tlast;

    sandpiper_vws dut (
        .core_clk             (core_clk),
        .dev_clk              (dev_clk),
        .scan_clk             (scan_clk),
        .core_rst_n           (core_rst_n),
        .dev_rst_n            (dev_rst_n),
        .test_mode            (test_mode),
        .test_scan_enable     (test_scan_enable),
        .test_trigger         (test_trigger),
        .test_scan_in         (test_scan_in),
        .test_scan_out        (test_scan_out),
        .victim_tvalid        (victim_tvalid),
        .victim_tready        (victim_tready),
        .victim_tdata         (victim_tdata),
        .victim_tuser         (victim_tuser),
        .status_tvalid        (status_tvalid),
        .status_tready        (status_tready),
        .status_tdata         (status_tdata),
        .reuse_request_valid  (reuse_request_valid),
        .reuse_request_ready  (reuse_request_ready),
        .reuse_request_frame  (reuse_request_frame),
        .reuse_response_valid (reuse_response_valid),
        .reuse_response_hold  (reuse_response_hold),
        .watermark_valid      (watermark_valid),
        .watermark_lsn        (watermark_lsn),
        .completion_valid     (completion_valid),
        .completion_ready     (completion_ready),
        .completion_tag       (completion_tag),
        .extent_tvalid        (extent_tvalid),
        .extent_tready        (extent_tready),
        .extent_tdata         (extent_tdata),
        .extent_tlast         (extent_tlast)
    );

    // ========================================================================
    // Run settings and random numbers
    // ========================================================================

    string test_name;
    int    seed;
    real   core_period;
    real   dev_period;
    real   scan_period;
    real   dev_phase;
    real   run_limit_ns;
    bit    clocks_enabled;
    bit    power_on_done;
    bit    finished;
    int    bin_count;
    bit    bin_count_known;

    logic [63:0] random_state;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
        logic [31:0] span;
        span = 32'(high - low + 1);
        return low + int'(random32() % span);
    endfunction

    function automatic bit chance(int percent);
        return int'(random32() % 32'd100) < percent;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        core_clk = 1'b0;
        wait (clocks_enabled);
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        dev_clk = 1'b0;
        wait (clocks_enabled);
        #(dev_phase);
        forever begin
            #(dev_period / 2.0);
            dev_clk = ~dev_clk;
        end
    end

    initial begin
        scan_clk = 1'b0;
        wait (clocks_enabled);
        forever begin
            #(scan_period / 2.0);
            scan_clk = ~scan_clk;
        end
    end

    // ========================================================================
    // Victim records
    // ========================================================================

    int          victim_total;
    logic [39:0] victim_address  [VICTIM_LIMIT];
    logic [15:0] victim_frame    [VICTIM_LIMIT];
    logic [63:0] victim_lsn      [VICTIM_LIMIT];
    int          victim_epoch    [VICTIM_LIMIT];
    byte         victim_state    [VICTIM_LIMIT];
    real         accept_time     [VICTIM_LIMIT];
    real         seen_time       [VICTIM_LIMIT];
    real         handed_time     [VICTIM_LIMIT];
    real         complete_time   [VICTIM_LIMIT];
    real         dead_time       [VICTIM_LIMIT];
    logic [6:0]  victim_tag      [VICTIM_LIMIT];
    int          previous_copy   [VICTIM_LIMIT];
    int          victim_extent   [VICTIM_LIMIT];
    bit          may_drop        [VICTIM_LIMIT];
    int          boundary_low    [VICTIM_LIMIT];
    int          victim_window   [VICTIM_LIMIT];

    int          frame_current   [65536];
    int          frame_previous  [65536];
    int          free_frames     [$];
    int          last_by_address [logic [39:0]];
    int          live_victims    [$];
    int          live_count;
    int          drop_pending;
    int          drop_allowance;

    logic [63:0] next_lsn;

    function automatic int new_victim(logic [39:0] address, logic [15:0] frame, logic [63:0] lsn);
        int vid;
        if (victim_total >= VICTIM_LIMIT) begin
            $display("ERROR %0.3f ns bench: victim record limit reached", $realtime);
            finish_run();
        end
        vid = victim_total;
        victim_total++;
        victim_address[vid]  = address;
        victim_frame[vid]    = frame;
        victim_lsn[vid]      = lsn;
        victim_epoch[vid]    = -1;
        victim_state[vid]    = PLANNED;
        accept_time[vid]     = NEVER;
        seen_time[vid]       = NEVER;
        handed_time[vid]     = NEVER;
        complete_time[vid]   = NEVER;
        dead_time[vid]       = NEVER;
        victim_tag[vid]      = '0;
        previous_copy[vid]   = -1;
        victim_extent[vid]   = -1;
        may_drop[vid]        = 1'b0;
        boundary_low[vid]    = 0;
        victim_window[vid]   = -1;
        frame_previous[frame] = frame_current[frame];
        frame_current[frame]  = vid;
        return vid;
    endfunction

    function automatic bit terminal(int vid);
        return victim_state[vid] == COMPLETED || victim_state[vid] == DEAD;
    endfunction

    function automatic logic [34:0] granule_in_bin(int bin);
        logic [34:0] step;
        step = 35'(random32() & 32'h0FFF_FFFF);
        return 35'(bin) + 35'(bin_count) * step;
    endfunction

    function automatic int bin_of(logic [39:0] address);
        return int'(address[39:5] % 35'(bin_count));
    endfunction

    // ========================================================================
    // Stream of beats offered on the victim port
    // ========================================================================

    typedef struct {
        logic         user;
        logic [127:0] data;
        int           vid;
    } beat_t;

    beat_t beat_queue [$];
    bit    beat_offered;
    bit    victim_hold;
    int    victim_gap_percent;

    function automatic logic [127:0] victim_beat(int vid);
        return {8'h00, victim_lsn[vid], victim_frame[vid], victim_address[vid]};
    endfunction

    function automatic void queue_victim(int vid);
        beat_t beat;
        beat.user = 1'b0;
        beat.data = victim_beat(vid);
        beat.vid  = vid;
        beat_queue.push_back(beat);
    endfunction

    function automatic void queue_config(logic [7:0] opcode, logic [7:0] register, logic [31:0] value);
        beat_t beat;
        beat.user = 1'b1;
        beat.data = {opcode, 80'h0, register, value};
        beat.vid  = -1;
        beat_queue.push_back(beat);
    endfunction

    function automatic void queue_malformed(logic [7:0] opcode, logic [39:0] address, logic [15:0] frame);
        beat_t beat;
        beat.user = 1'b0;
        beat.data = {opcode, next_lsn, frame, address};
        beat.vid  = -1;
        beat_queue.push_back(beat);
    endfunction

    // ========================================================================
    // Reset bookkeeping
    // ========================================================================

    int  epoch;
    bit  accepting_old;
    bit  both_requested;
    bit  reset_both;
    int  core_reset_count;
    real core_assert_time;
    real core_release_time;
    real last_core_assert;
    real last_core_release;
    int  core_low_edges;
    int  core_high_edges;
    bit  core_strict;
    bit  recovery_pending;
    real recovery_end_time;
    int  old_open;
    int  current_open;
    int  recoveries;

    real dev_assert_time;
    real last_dev_assert;
    real last_dev_release;
    int  dev_low_edges;
    int  dev_high_edges;
    bit  dev_strict;
    bit  dev_low_previous;
    bit  device_reset;

    int  resend_list [$];
    real resend_due;

    int  victims_in_epoch   [EPOCH_LIMIT];
    int  malformed_in_epoch [EPOCH_LIMIT];
    int  seen_in_epoch      [EPOCH_LIMIT];
    int  extents_in_epoch   [EPOCH_LIMIT];

    // ========================================================================
    // Register model
    // ========================================================================

    logic [31:0] model_drain_runs;
    logic [31:0] model_drain_age;
    logic [31:0] model_store_limit;
    logic [31:0] model_boundary;
    logic [2:0]  model_inject;
    int          inject_armed;          // FREE: 0, HOLD: 1, EITHER: unknown
    bit          inject_consumed;
    int          stuck_slots;
    int          corrected_low;
    int          corrected_high;
    int          uncorrectable_low;
    int          uncorrectable_high;
    real         error_must  [7];
    real         error_may   [7];
    real         error_until [7];
    real         stray_times [$];
    real         recent_completions [$];
    int          ready_low_cycles;

    real         watermark_times  [$];
    logic [63:0] watermark_values [$];
    logic [63:0] watermark_stored;
    logic [63:0] watermark_highest = '0;

    function automatic void reset_register_model(real now);
        model_drain_runs   = 32'd8;
        model_drain_age    = 32'd1024;
        model_store_limit  = 32'd448;
        model_boundary     = 32'd5;
        model_inject       = 3'd0;
        inject_armed       = FREE;
        inject_consumed    = 1'b0;
        stuck_slots        = 0;
        corrected_low      = 0;
        corrected_high     = 0;
        uncorrectable_low  = 0;
        uncorrectable_high = 0;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            error_must[bit_index] = NEVER;
            error_may[bit_index]  = NEVER;
        end
        stray_times.delete();
        watermark_times.delete();
        watermark_values.delete();
        watermark_stored = '0;
    endfunction

    function automatic void error_event(int bit_index, real now, real settle);
        if (now < error_may[bit_index])
            error_may[bit_index] = now;
        if (now + settle < error_must[bit_index])
            error_must[bit_index] = now + settle;
        if (now + settle > error_until[bit_index])
            error_until[bit_index] = now + settle;
    endfunction

    function automatic void error_settle(int bit_index, real now);
        if (error_may[bit_index] < NEVER) begin
            error_must[bit_index]  = now;
            error_until[bit_index] = now;
        end
    endfunction

    // Stored watermark as of a time, from the change points of this epoch
    function automatic logic [63:0] watermark_at(real when);
        for (int index = watermark_times.size() - 1; index >= 0; index--)
            if (watermark_times[index] <= when)
                return watermark_values[index];
        return '0;
    endfunction

    // ========================================================================
    // Extent boundary history and generation windows
    // ========================================================================

    typedef int int_queue_t [$];

    // The k of each EXTENT_BOUNDARY write accepted since the last core_clk
    // reset, in stream order, after the reset value
    int  boundary_history [$];

    // A window opens on a quiet block with every close rule off and ends at
    // the next FLUSH or drain threshold write. Only a FLUSH taken before it
    // can still close a bin, once, right after the bin's first victim, so
    // victims of a bin after that margin share one generation.
    int  window_id;
    int  window_serial;
    real window_first [10];
    int  window_count [10];

    function automatic int boundary_k(logic [31:0] value);
        return value[2:0] > 3'd5 ? 5 : int'(value[2:0]);
    endfunction

    // Boundary of 2^k pages between an address and the next one
    function automatic bit boundary_between(int k, logic [39:0] address);
        logic [39:0] mask;
        mask = (40'd1 << k) - 40'd1;
        return (address & mask) == mask;
    endfunction

    function automatic void boundary_restart();
        boundary_history.delete();
        boundary_history.push_back(5);
        window_id = -1;
    endfunction

    function automatic bit closes_off();
        return (model_drain_runs == 0 || model_drain_runs > 16) && model_drain_age == 0 && model_store_limit == 0;
    endfunction

    function automatic void window_victim(int vid, real now);
        int bin;
        if (window_id < 0)
            return;
        bin = bin_of(victim_address[vid]);
        if (window_count[bin] == 0)
            window_first[bin] = now;
        window_count[bin]++;
        if (now >= window_first[bin] + WINDOW_MARGIN * core_period && window_count[bin] <= WINDOW_LIMIT)
            victim_window[vid] = window_id;
    endfunction

    function automatic void open_window();
        `EXPECT(BOUNDARY, closes_off() && beat_queue.size() == 0 && config_pending.size() == 0 && quiet_now($realtime),
                ("generation window opened with a close rule on or the block busy"))
        window_serial++;
        window_id = window_serial;
        for (int bin = 0; bin < 10; bin++)
            window_count[bin] = 0;
    endfunction

    // ========================================================================
    // Status answers expected
    // ========================================================================

    typedef struct {
        logic [7:0]  opcode;
        logic [7:0]  register;
        logic [31:0] value;
        real         accept_time;
        int          epoch;
        int          victims;
        int          malformed;
        int          seen;
        int          extents;
        int          open_pages;
        int          completions;
        bit          quiet;
        bit          optional;
    } config_t;

    config_t     config_pending [$];
    int          answers_total;
    logic [31:0] last_answer_data;
    logic [7:0]  last_answer_result;

    // ========================================================================
    // Reuse requests expected
    // ========================================================================

    typedef struct {
        int          cycle;
        logic [15:0] frame;
        real         request_time;
        bit          optional;
        bit          must_hold;
    } request_t;

    request_t    reuse_pending [$];
    bit          request_offered;
    logic [15:0] request_frame;
    int          reuse_percent;
    bit          focus_valid;
    logic [15:0] focus_frame;
    logic [15:0] recent_frames [3][8] = '{default: '{default: '0}};
    int          recent_next   [3];
    int          answer_last   [65536];
    int          answer_vid    [65536];
    int          answer_phase  [65536];
    int          answer_epoch  [65536];
    int          hold_answers;
    bit          ready_seen_high;
    int          free_answers;

    function automatic void remember(int kind, logic [15:0] frame);
        recent_frames[kind][recent_next[kind]] = frame;
        recent_next[kind] = (recent_next[kind] + 1) % 8;
    endfunction

    // ========================================================================
    // Extent stream, hub side
    // ========================================================================

    bit           extent_open;
    int           extent_serial;
    int           extent_pages [$];
    logic [128:0] extent_beats [$];
    logic [39:0]  extent_first;
    logic [39:0]  extent_last_address;
    bit           beat_waiting;
    logic [128:0] beat_previous;
    bit           resend_expected;
    int           resend_index;
    int           prefix_pages [$];
    logic [128:0] prefix_beats [$];
    int           index_owner  [64];
    bit           index_known  [64];
    bit           index_generation [64];
    int           pages_seen;
    int           pages_handed;
    int           extents_handed;
    int           extent_length_total;
    real          handoff_times [$];
    real          last_seen_time;
    int           open_pages_limit;
    int           extent_ready_percent;
    bit           extent_manual;
    bit           extent_manual_ready;

    // Set from the stop at an uncorrectable extent FIFO word until the end of
    // the recovery that the controller starts for it
    bit           stream_stopped;

    // Last page on the extent stream and the history indices that it may
    // have taken
    bit           track_valid;
    int           track_vid;
    logic [39:0]  track_address;
    bit           track_last;
    int           track_set [$];

    // ========================================================================
    // Device
    // ========================================================================

    int          device_vids [$];
    real         device_due  [$];
    bit          completion_offered;
    int          completion_vid;
    logic [6:0]  completion_offer_tag;
    logic [6:0]  stray_queue [$];
    bit          completions_paused;
    real         completion_delay_low;
    real         completion_delay_high;
    int          completions_total;
    real         last_completion_time;

    // ========================================================================
    // Watermark driver
    // ========================================================================

    int          watermark_mode;
    int          watermark_trail;
    logic [63:0] watermark_value;
    bit          watermark_level;
    int          trail_cycles [$];
    logic [63:0] trail_lsns   [$];

    // ========================================================================
    // Counters and state shared by the monitors
    // ========================================================================

    int  core_cycle;
    int  dev_cycle;
    int  status_ready_percent;
    bit  status_waiting;
    logic [63:0] status_previous;
    int  victims_accepted;
    real first_accept_time;
    real last_accept_time;

    // ========================================================================
    // Recovery after a core_clk reset
    // ========================================================================

    // Victims from before a core_clk reset that were not handed off are gone
    // from the block. After a reset of both the controller forgets them too;
    // after a core_clk reset alone it sends them again.
    function automatic void retire_old_victims(real now);
        int kept [$];
        int vid;
        resend_list.delete();
        foreach (live_victims[index]) begin
            vid = live_victims[index];
            if (terminal(vid))
                continue;
            if (victim_epoch[vid] >= epoch) begin
                kept.push_back(vid);
                continue;
            end
            if (!reset_both && (victim_state[vid] == SEEN || victim_state[vid] == HANDED))
                report(RECOVERY, $sformatf("page of frame %h from before the reset still open at the end of recovery", victim_frame[vid]));
            if (may_drop[vid] && victim_state[vid] == ACCEPTED)
                drop_pending--;
            victim_state[vid] = DEAD;
            dead_time[vid]    = now;
            if (!may_drop[vid])
                live_count--;
            if (reset_both)
                free_frames.push_back(int'(victim_frame[vid]));
            else
                resend_list.push_back(vid);
        end
        live_victims = kept;
        for (int index = 0; index < 64; index++) begin
            index_owner[index] = -1;
            index_known[index] = 1'b0;
        end
    endfunction

    // The extent stream follows the AXI4-Stream rules: a packet ends at
    // extent_tlast or at a dev_clk reset, and nothing else. The hub sees only
    // the stream and dev_rst_n, so a core_clk recovery ends no extent: one
    // still open goes on with the next beat, whose page must follow it.
    function automatic void recovery_over(real now);
        if (!reset_both)
            `EXPECT(EXTENT_SHAPE, !extent_open,
                    ("recovery ended with an extent of %0d pages open on the extent stream without extent_tlast",
                     extent_pages.size()))
        stream_stopped = 1'b0;
        `EXPECT(RECOVERY, old_open == 0,
                ("victim_tready high while %0d pages from before the reset are not completed", old_open))
        if (reset_both)
            `EXPECT(RECOVERY, now - last_core_release <= (RELEASE_MARGIN + 1) * core_period,
                    ("victim_tready rose %0.1f cycles after a reset of both", (now - last_core_release) / core_period))
        recovery_pending  = 1'b0;
        recovery_end_time = now;
        recoveries++;
        if (!reset_both)
            retire_old_victims(now);

        // The stream pauses before the resends, so that a stale page of the
        // same frame cannot pass as one of them, and no new victim goes first.
        if (resend_list.size() > 0) begin
            resend_due  = now + RESEND_DELAY * core_period;
            victim_hold = 1'b1;
        end
    endfunction

    // The controller sends again, in arrival order, every victim whose extent
    // it has not seen handed off. The resends start after a pause, so that a
    // stale page of the same frame cannot pass as one of them.
    function automatic void insert_resends();
        int position;
        int vid;
        beat_t beat;
        position = beat_offered ? 1 : 0;
        foreach (resend_list[index]) begin
            vid = new_victim(victim_address[resend_list[index]], victim_frame[resend_list[index]],
                             victim_lsn[resend_list[index]]);
            beat.user = 1'b0;
            beat.data = victim_beat(vid);
            beat.vid  = vid;
            beat_queue.insert(position, beat);
            position++;
        end
        resend_list.delete();
        victim_hold = 1'b0;
    endfunction

    // ========================================================================
    // Reuse answer rules
    // ========================================================================

    function automatic bit in_recovery(real when);
        if (core_reset_count == 0 || when < last_core_assert)
            return 1'b0;
        return recovery_pending || when < recovery_end_time;
    endfunction

    function automatic int reuse_expected(logic [15:0] frame, real when);
        int result;
        int vid;
        int ahead;
        if (core_reset_count > 0 && when >= last_core_assert) begin
            if (when < last_core_assert + RESET_MARGIN * core_period)
                return EITHER;

            // A request is answered from the state of the cycle after it, and
            // the registered victim_tready rises one or two cycles after
            // recovery ends, so a request three cycles before that rise may
            // be answered either way.
            if (recovery_pending)
                return HOLD;
            ahead = int'((recovery_end_time - when) / core_period);
            if (ahead > 3)
                return HOLD;
            if (ahead == 3)
                return EITHER;
        end
        result = FREE;
        for (int which = 0; which < 2; which++) begin
            vid = which == 0 ? frame_current[frame] : frame_previous[frame];
            if (vid < 0)
                continue;
            if (victim_state[vid] == PLANNED || accept_time[vid] > when)
                continue;
            if (victim_state[vid] == DEAD && when >= dead_time[vid])
                continue;
            if (seen_time[vid] < when) begin
                if (complete_time[vid] >= when)
                    return HOLD;
                if (when - complete_time[vid] < CLEAR_CYCLES * core_period)
                    result = EITHER;
            end
            else
                result = EITHER;
        end
        return result;
    endfunction

    function automatic string frame_history(logic [15:0] frame);
        string text;
        int    vid;
        text = $sformatf("last core_clk reset %0.3f to %0.3f ns%s, recovery end %0.3f ns", last_core_assert,
                         last_core_release, reset_both ? " with dev_clk" : "", recovery_end_time);
        for (int which = 0; which < 2; which++) begin
            vid = which == 0 ? frame_current[frame] : frame_previous[frame];
            if (vid >= 0)
                text = {text, $sformatf("; victim %0d state %0d accepted %0.3f seen %0.3f handed %0.3f completed %0.3f",
                                        vid, victim_state[vid], accept_time[vid], seen_time[vid], handed_time[vid],
                                        complete_time[vid])};
        end
        return text;
    endfunction

    // The victim of a frame that a request at this time is about
    function automatic int reuse_context(logic [15:0] frame, real when);
        int vid;
        vid = frame_current[frame];
        if (vid >= 0 && victim_state[vid] != PLANNED && accept_time[vid] < when)
            return vid;
        vid = frame_previous[frame];
        if (vid >= 0 && victim_state[vid] != PLANNED && accept_time[vid] < when)
            return vid;
        return -1;
    endfunction

    function automatic void reuse_answer(logic [15:0] frame, real when, bit hold);
        int expected;
        int vid;
        int phase;
        int older;
        bit clean;
        expected = reuse_expected(frame, when);
        if (hold)
            hold_answers++;
        else
            free_answers++;
        if (expected == HOLD)
            `EXPECT(REUSE_ANSWER, hold, ("frame %h requested at %0.3f ns answered free, expected hold (%s)", frame, when,
                                         frame_history(frame)))
        else if (expected == FREE)
            `EXPECT(REUSE_ANSWER, !hold, ("frame %h requested at %0.3f ns answered hold, expected free (%s)", frame, when,
                                          frame_history(frame)))

        // Within one victim's life the answer changes once each way at most
        if (in_recovery(when))
            return;
        vid = reuse_context(frame, when);
        if (vid < 0)
            return;
        phase = complete_time[vid] < when ? 1 : 0;
        older = frame_previous[frame];
        clean = vid != frame_current[frame] || older < 0 || older == vid
                || when >= complete_time[older] + CLEAR_CYCLES * core_period;
        if (!clean || victim_state[vid] == DEAD)
            return;
        if (answer_vid[frame] == vid && answer_phase[frame] == phase && answer_epoch[frame] == epoch) begin
            if (phase == 0)
                `EXPECT(REUSE_ANSWER, !(answer_last[frame] == HOLD && !hold),
                        ("frame %h answered hold then free before its completion", frame))
            else
                `EXPECT(REUSE_ANSWER, !(answer_last[frame] == FREE && hold),
                        ("frame %h answered free then hold after its completion", frame))
        end
        answer_vid[frame]   = vid;
        answer_phase[frame] = phase;
        answer_epoch[frame] = epoch;
        answer_last[frame]  = hold ? HOLD : FREE;
    endfunction

    // ========================================================================
    // Status answer check
    // ========================================================================

    function automatic bit read_only(logic [7:0] register);
        return register == IDENT || (register >= CORRECTED_COUNT && register <= WATERMARK_HIGH);
    endfunction

    function automatic void check_range(string name, logic [31:0] value, longint low, longint high);
        `EXPECT(REGISTERS, longint'(value) >= low && longint'(value) <= high,
                ("%s read %0d, expected %0d to %0d", name, value, low, high))
    endfunction

    function automatic void check_error_status(logic [31:0] value, real accepted, real now, string what);
        logic [6:0] must;
        logic [6:0] may;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            must[bit_index] = error_must[bit_index] <= accepted;
            may[bit_index]  = error_may[bit_index] <= now;
        end
        `EXPECT(REGISTERS, (value[6:0] & must) == must && (value[6:0] & ~(may | must)) == 7'd0 && value[31:7] == '0,
                ("%s ERROR_STATUS %h, bits that must be set %h, may be set %h", what, value, must, may))
    endfunction

    function automatic void check_register(config_t entry, logic [31:0] value, real now);
        logic [63:0] low;
        logic [63:0] high;
        int          lower;
        int          victims_now;
        int          stray_low;
        int          stray_high;
        case (entry.register)
            IDENT: begin
                `EXPECT(REGISTERS, value[31:16] == 16'h5657 && value[7:0] == 8'h02
                        && (bin_count_known ? int'(value[15:8]) == bin_count : value[15:8] >= 8'd6 && value[15:8] <= 8'd10),
                        ("IDENT read %h", value))
            end
            DRAIN_RUNS:
                `EXPECT(REGISTERS, value == model_drain_runs, ("DRAIN_RUNS read %h, expected %h", value, model_drain_runs))
            DRAIN_AGE:
                `EXPECT(REGISTERS, value == model_drain_age, ("DRAIN_AGE read %h, expected %h", value, model_drain_age))
            STORE_LIMIT:
                `EXPECT(REGISTERS, value == model_store_limit, ("STORE_LIMIT read %h, expected %h", value, model_store_limit))
            EXTENT_BOUNDARY:
                `EXPECT(REGISTERS, value == model_boundary, ("EXTENT_BOUNDARY read %h, expected %h", value, model_boundary))
            ERROR_STATUS:
                check_error_status(value, entry.accept_time, now, "READ");
            ERROR_INJECT: begin
                `EXPECT(REGISTERS, value[2:0] == model_inject && value[31:4] == '0
                        && (inject_armed == EITHER || int'(value[3]) == inject_armed),
                        ("ERROR_INJECT read %h, expected target bits %h, armed %0d", value, model_inject, inject_armed))
            end
            CORRECTED_COUNT:
                check_range("CORRECTED_COUNT", value, corrected_low, corrected_high);
            UNCORRECTABLE_COUNT:
                check_range("UNCORRECTABLE_COUNT", value, uncorrectable_low, uncorrectable_high);
            MALFORMED_COUNT:
                check_range("MALFORMED_COUNT", value, entry.malformed, entry.malformed);
            STRAY_COUNT: begin
                stray_low = 0;
                stray_high = 0;
                foreach (stray_times[index]) begin
                    if (stray_times[index] + SETTLE_CYCLES * core_period <= entry.accept_time)
                        stray_low++;
                    if (stray_times[index] <= now)
                        stray_high++;
                end
                check_range("STRAY_COMPLETION_COUNT", value, stray_low, stray_high);
            end
            VICTIM_COUNT: begin
                // Whether a malformed victim beat counts as a victim accepted is
                // left open by the datasheet, so both counts pass.
                `EXPECT(REGISTERS, int'(value) == entry.victims || int'(value) == entry.victims + entry.malformed,
                        ("VICTIM_COUNT read %0d, expected %0d (%0d malformed beats)", value, entry.victims, entry.malformed))
            end
            EXTENT_COUNT: begin
                if (entry.quiet)
                    check_range("EXTENT_COUNT", value, entry.extents, entry.extents);
                else
                    check_range("EXTENT_COUNT", value, entry.extents, 64'hFFFF_FFFF);
            end
            STORE_OCCUPANCY: begin
                victims_now = victims_in_epoch[entry.epoch];
                if (entry.quiet)
                    check_range("STORE_OCCUPANCY", value, stuck_slots, stuck_slots);
                else
                    check_range("STORE_OCCUPANCY", value, 0,
                                victims_now - entry.seen < 512 ? victims_now - entry.seen : 512);
            end
            INFLIGHT_OCCUPANCY: begin
                lower = entry.open_pages - (completions_total - entry.completions);
                if (lower < 0)
                    lower = 0;
                if (entry.quiet)
                    check_range("INFLIGHT_OCCUPANCY", value, 0, 0);
                else
                    check_range("INFLIGHT_OCCUPANCY", value, lower, 64);
            end
            WATERMARK_LOW: begin
                low  = watermark_at(entry.accept_time - 8 * core_period);
                high = watermark_at(now);
                if (entry.accept_time - 8 * core_period < last_core_release + 8 * core_period)
                    low = '0;
                if (low[63:32] == high[63:32])
                    check_range("WATERMARK_LOW", value, low[31:0], high[31:0]);
            end
            WATERMARK_HIGH: begin
                low  = watermark_at(entry.accept_time - 8 * core_period);
                high = watermark_at(now);
                if (entry.accept_time - 8 * core_period < last_core_release + 8 * core_period)
                    low = '0;
                check_range("WATERMARK_HIGH", value, low[63:32], high[63:32]);
            end
            default: ;
        endcase
    endfunction

    function automatic void apply_write(config_t entry, logic [31:0] answer, real now);
        logic [31:0] written;
        written = entry.value;
        case (entry.register)
            DRAIN_RUNS: begin
                model_drain_runs = {27'd0, written[4:0]};
                `EXPECT(REGISTERS, answer == model_drain_runs, ("WRITE DRAIN_RUNS answered %h, expected %h", answer, model_drain_runs))
            end
            DRAIN_AGE: begin
                model_drain_age = {16'd0, written[15:0]};
                `EXPECT(REGISTERS, answer == model_drain_age, ("WRITE DRAIN_AGE answered %h, expected %h", answer, model_drain_age))
            end
            STORE_LIMIT: begin
                model_store_limit = {22'd0, written[9:0]};
                `EXPECT(REGISTERS, answer == model_store_limit, ("WRITE STORE_LIMIT answered %h, expected %h", answer, model_store_limit))
            end
            EXTENT_BOUNDARY: begin
                model_boundary = {29'd0, written[2:0]};
                `EXPECT(REGISTERS, answer == model_boundary, ("WRITE EXTENT_BOUNDARY answered %h, expected %h", answer, model_boundary))
            end
            ERROR_STATUS: begin
                // Bits 2 and 6 are cleared only by a core_clk reset
                for (int bit_index = 0; bit_index < 7; bit_index++) begin
                    if (written[bit_index] && bit_index != FIFO_ERROR_BIT && bit_index != FIFO_CORRECTED_BIT) begin
                        error_must[bit_index] = NEVER;
                        error_may[bit_index]  = error_until[bit_index] > entry.accept_time ? entry.accept_time : NEVER;
                    end
                end
                check_error_status(answer, entry.accept_time, now, "WRITE answer");
            end
            ERROR_INJECT: begin
                model_inject = written[2:0];
                if (written[3]) begin
                    inject_armed    = live_count == 0 && victims_planned() == 0 ? HOLD : EITHER;
                    inject_consumed = 1'b0;
                end
                else
                    inject_armed = FREE;
                `EXPECT(REGISTERS, answer[2:0] == model_inject && answer[31:4] == '0
                        && (inject_armed == EITHER || int'(answer[3]) == inject_armed),
                        ("WRITE ERROR_INJECT answered %h", answer))
            end
            default: ;
        endcase
    endfunction

    function automatic int victims_planned();
        int count;
        count = 0;
        foreach (beat_queue[index])
            if (beat_queue[index].vid >= 0)
                count++;
        return count;
    endfunction

    function automatic void check_answer(config_t entry, logic [63:0] answer, real now);
        logic [7:0]  result;
        logic [7:0]  register;
        logic [31:0] data;
        logic [7:0]  expected_result;
        logic [7:0]  expected_register;
        result   = answer[55:48];
        register = answer[47:40];
        data     = answer[31:0];
        last_answer_data   = data;
        last_answer_result = result;
        expected_register = entry.register;
        if (entry.opcode == FLUSH)
            expected_result = DONE;
        else if (entry.opcode != READ && entry.opcode != WRITE)
            expected_result = UNKNOWN_OPCODE;
        else if (entry.register > EXTENT_BOUNDARY)
            expected_result = UNKNOWN_REGISTER;
        else if (entry.opcode == WRITE && read_only(entry.register))
            expected_result = READ_ONLY;
        else
            expected_result = DONE;
        if (entry.opcode == FLUSH)
            expected_register = 8'h00;

        `EXPECT(STATUS_ORDER, answer[63:56] == entry.opcode && register == expected_register
                && result == expected_result && answer[39:32] == 8'h00,
                ("answer %h to opcode %h register %h, expected result %h", answer, entry.opcode, entry.register, expected_result))
        if (expected_result != DONE || entry.opcode == FLUSH) begin
            `EXPECT(STATUS_ORDER, data == 32'h0, ("answer %h carries data for a FLUSH or an error", answer))
            return;
        end
        if (entry.opcode == READ)
            check_register(entry, data, now);
        else
            apply_write(entry, data, now);
    endfunction

    // ========================================================================
    // Victim stream acceptance
    // ========================================================================

    function automatic void beat_accepted(real now);
        beat_t   beat;
        config_t entry;
        int      vid;
        int      accept_epoch;
        beat = beat_queue.pop_front();
        beat_offered = 1'b0;
        accept_epoch = accepting_old ? epoch - 1 : epoch;

        if (beat.user) begin
            entry.opcode      = beat.data[127:120];
            entry.register    = beat.data[39:32];
            entry.value       = beat.data[31:0];
            entry.accept_time = now;
            entry.epoch       = epoch;
            entry.victims     = victims_in_epoch[epoch];
            entry.malformed   = malformed_in_epoch[epoch];
            entry.seen        = seen_in_epoch[epoch];
            entry.extents     = extents_in_epoch[epoch];
            entry.open_pages  = current_open;
            entry.completions = completions_total;
            entry.quiet       = quiet_now(now);
            entry.optional    = accepting_old;
            config_pending.push_back(entry);
            if (!accepting_old && entry.opcode == WRITE && entry.register == EXTENT_BOUNDARY)
                boundary_history.push_back(boundary_k(entry.value));
            if (entry.opcode == FLUSH || (entry.opcode == WRITE && entry.register >= DRAIN_RUNS && entry.register <= STORE_LIMIT))
                window_id = -1;
            return;
        end

        if (beat.data[127:120] != 8'h00) begin
            if (!accepting_old) begin
                malformed_in_epoch[epoch]++;
                error_event(MALFORMED_BIT, now, 0.0);
            end
            return;
        end

        vid = beat.vid;
        victim_state[vid] = ACCEPTED;
        accept_time[vid]  = now;
        victim_epoch[vid] = accept_epoch;
        victims_in_epoch[accept_epoch]++;
        victims_accepted++;
        if (first_accept_time >= NEVER)
            first_accept_time = now;
        last_accept_time = now;
        live_victims.push_back(vid);
        boundary_low[vid] = boundary_history.size() - 1;
        if (!accepting_old)
            window_victim(vid, now);
        if (!may_drop[vid])
            live_count++;
        else
            drop_pending++;
        if (last_by_address.exists(victim_address[vid]))
            previous_copy[vid] = last_by_address[victim_address[vid]];
        last_by_address[victim_address[vid]] = vid;
        trail_cycles.push_back(core_cycle);
        trail_lsns.push_back(victim_lsn[vid]);
        remember(0, victim_frame[vid]);
        if (inject_armed == HOLD)
            inject_armed = EITHER;
        inject_consumed = 1'b1;
    endfunction

    // ========================================================================
    // Quiet: nothing left in the block, the device or the stream
    // ========================================================================

    function automatic bit quiet_now(real now);
        return live_count == 0 && drop_pending <= drop_allowance && device_vids.size() == 0 && !completion_offered && stray_queue.size() == 0
               && !extent_open && !resend_expected && !recovery_pending && resend_list.size() == 0
               && now - last_completion_time >= QUIET_CYCLES * core_period
               && now - last_seen_time >= QUIET_CYCLES * core_period;
    endfunction

    // ========================================================================
    // Core clock side: monitor and drivers
    // ========================================================================

    bit           next_victim_valid;
    logic [127:0] next_victim_data   = '0;
    bit           next_victim_user;
    bit           next_status_ready;
    bit           next_request_valid;
    logic [15:0]  next_request_frame = '0;
    bit           next_watermark_valid;
    logic [63:0]  next_watermark_lsn = '0;

    // Set while the bench holds test mode, when core_clk and dev_clk no
    // longer clock the registers behind the ports
    bit           scan_window;

    always @(posedge core_clk) begin : core_side
        real now;
        bit  expected_answer;
        request_t request;
        now = $realtime;
        core_cycle++;

        // Reset tracking
        if (!core_rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            if (core_low_edges == 1)
                core_reset_begin(now);
        end
        else begin
            if (core_low_edges > 0)
                core_reset_end(now);
            core_low_edges = 0;
            core_high_edges++;
        end
        core_strict = !core_rst_n && core_low_edges > RESET_MARGIN && !scan_window;

        // Ports that must show the reset
        if (core_strict) begin
            `EXPECT(RESET_PORTS, !victim_tready, ("victim_tready high during core_clk reset"))
            `EXPECT(RESET_PORTS, !reuse_request_ready, ("reuse_request_ready high during core_clk reset"))
        end
        if (core_rst_n && core_high_edges > RELEASE_MARGIN && !scan_window)
            `EXPECT(RESET_PORTS, reuse_request_ready, ("reuse_request_ready low outside core_clk reset"))

        // End of recovery
        if (recovery_pending && core_rst_n && core_high_edges > 0 && victim_tready)
            recovery_over(now);
        if (resend_list.size() > 0 && now >= resend_due)
            insert_resends();

        // Victim stream
        if (victim_tvalid && victim_tready) begin
            if (core_strict)
                report(RESET_PORTS, "victim beat accepted during core_clk reset");
            `EXPECT(STATUS_ORDER, !answer_outstanding(),
                    ("beat accepted before the answer to the previous configuration beat was accepted"))
            beat_accepted(now);
        end

        // Status stream
        if (status_waiting && core_rst_n && core_low_edges == 0 && now - last_core_release > 4 * core_period)
            `EXPECT(HANDSHAKE, status_tvalid && status_tdata == status_previous,
                    ("status answer %h withdrawn or changed before it was accepted", status_previous))
        if (status_tvalid && status_tready && !core_strict) begin
            while (config_pending.size() > 0 && config_pending[0].optional && core_rst_n)
                void'(config_pending.pop_front());
            if (config_pending.size() == 0) begin
                if (core_rst_n && now - last_core_release > 4 * core_period)
                    `EXPECT(STATUS_ORDER, 1'b0, ("status answer %h with no configuration beat", status_tdata))
            end
            else begin
                answers_total++;
                if (config_pending[0].optional)
                    void'(config_pending.pop_front());
                else
                    check_answer(config_pending.pop_front(), status_tdata, now);
            end
        end
        status_waiting  = status_tvalid && !status_tready;
        status_previous = status_tdata;

        // Reuse check
        expected_answer = reuse_pending.size() > 0 && reuse_pending[0].cycle == core_cycle - 3;
        if (reuse_response_valid) begin
            if (expected_answer) begin
                request = reuse_pending.pop_front();
                check(REUSE_TIMING, 1'b1);
                if (!request.optional)
                    reuse_answer(request.frame, request.request_time, reuse_response_hold);
                else if (request.must_hold)
                    `EXPECT(REUSE_ANSWER, reuse_response_hold,
                            ("request for frame %h taken in the cycle before reuse_request_ready fell in reset answered free",
                             request.frame))
            end
            else if (!(in_reset_window(now)))
                `EXPECT(REUSE_TIMING, 1'b0, ("reuse answer with no request three cycles earlier"))
        end
        else if (expected_answer) begin
            request = reuse_pending.pop_front();
            if (!request.optional)
                `EXPECT(REUSE_TIMING, 1'b0, ("no reuse answer three cycles after the request for frame %h", request.frame))
        end
        while (reuse_pending.size() > 0 && reuse_pending[0].cycle < core_cycle - 3)
            void'(reuse_pending.pop_front());

        // A request taken in the last cycle before reuse_request_ready falls
        // in reset is still answered, with hold, if it is answered at all
        if (!core_rst_n && !reuse_request_ready && ready_seen_high && reuse_pending.size() > 0
            && reuse_pending[reuse_pending.size() - 1].cycle == core_cycle - 1)
            reuse_pending[reuse_pending.size() - 1].must_hold = 1'b1;
        ready_seen_high = reuse_request_ready;
        if (reuse_request_valid && reuse_request_ready) begin
            if (core_strict)
                report(RESET_PORTS, "reuse request accepted during core_clk reset");
            request.cycle        = core_cycle;
            request.frame        = reuse_request_frame;
            request.request_time = now;
            request.optional     = !core_rst_n;
            request.must_hold    = 1'b0;
            reuse_pending.push_back(request);
            request_offered = 1'b0;
        end

        // Watermark as the block samples it
        if (watermark_valid) begin
            if (watermark_lsn > watermark_highest)
                watermark_highest = watermark_lsn;
            if (core_rst_n && core_high_edges > 0) begin
                if (watermark_lsn < watermark_stored && core_high_edges > 8)
                    error_event(BACKWARDS_BIT, now, 16 * core_period);
                if (watermark_lsn > watermark_stored) begin
                    watermark_stored = watermark_lsn;
                    watermark_times.push_back(now);
                    watermark_values.push_back(watermark_lsn);
                end
            end
        end

        drive_core();
    end

    function automatic bit answer_outstanding();
        foreach (config_pending[index])
            if (!config_pending[index].optional)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit in_reset_window(real now);
        return !core_rst_n || now - last_core_release < 4 * core_period;
    endfunction

    function automatic void core_reset_begin(real now);
        core_reset_count++;
        last_core_assert = core_assert_time;
        reset_both       = both_requested;
        accepting_old    = 1'b1;
        epoch++;
        if (epoch >= EPOCH_LIMIT) begin
            $display("ERROR %0.3f ns bench: epoch limit reached", now);
            finish_run();
        end
        old_open     = reset_both ? 0 : old_open + current_open;
        current_open = 0;
        recovery_pending  = 1'b1;
        recovery_end_time = NEVER;
        foreach (config_pending[index])
            config_pending[index].optional = 1'b1;
        foreach (reuse_pending[index])
            reuse_pending[index].optional = 1'b1;
        resend_list.delete();
        boundary_restart();
    endfunction

    function automatic void core_reset_end(real now);
        accepting_old     = 1'b0;
        last_core_release = core_release_time;
        reset_register_model(now);
        for (int index = config_pending.size() - 1; index >= 0; index--)
            if (config_pending[index].optional)
                config_pending.delete(index);
        if (reset_both)
            retire_old_victims(last_core_release);
    endfunction

    function automatic logic [15:0] pick_reuse_frame();
        int pick;
        if (focus_valid)
            return focus_frame;
        pick = random_range(0, 99);
        if (pick < 25)
            return recent_frames[0][random_range(0, 7)];
        if (pick < 50)
            return recent_frames[1][random_range(0, 7)];
        if (pick < 75)
            return recent_frames[2][random_range(0, 7)];
        if (pick < 85)
            return 16'h8000 | 16'(random32());
        return 16'(random32() & 32'h0FFF);
    endfunction

    function automatic void drive_core();
        // Victim stream
        if (!beat_offered && beat_queue.size() > 0 && !victim_hold && !chance(victim_gap_percent))
            beat_offered = 1'b1;
        next_victim_valid = beat_offered;
        next_victim_data  = beat_offered ? beat_queue[0].data : '0;
        next_victim_user  = beat_offered ? beat_queue[0].user : 1'b0;

        // Status
        next_status_ready = chance(status_ready_percent);

        // Reuse requests
        if (!request_offered && (focus_valid || (reuse_percent > 0 && chance(reuse_percent)))) begin
            request_offered = 1'b1;
            request_frame   = pick_reuse_frame();
        end
        next_request_valid = request_offered;
        next_request_frame = request_frame;

        // Watermark
        if (watermark_mode == WATERMARK_TRAIL) begin
            while (trail_cycles.size() > 0 && trail_cycles[0] <= core_cycle - watermark_trail) begin
                if (trail_lsns[0] > watermark_value)
                    watermark_value = trail_lsns[0];
                void'(trail_cycles.pop_front());
                void'(trail_lsns.pop_front());
            end
        end
        else begin
            trail_cycles.delete();
            trail_lsns.delete();
        end
        next_watermark_valid = watermark_level;
        next_watermark_lsn   = watermark_value;
    endfunction

    always @(negedge core_clk) begin
        victim_tvalid       <= next_victim_valid;
        victim_tdata        <= next_victim_data;
        victim_tuser        <= next_victim_user;
        status_tready       <= next_status_ready;
        reuse_request_valid <= next_request_valid;
        reuse_request_frame <= next_request_frame;
        watermark_valid     <= next_watermark_valid;
        watermark_lsn       <= next_watermark_lsn;
    end

    // ========================================================================
    // Dev clock side: hub, device and monitor
    // ========================================================================

    bit         next_extent_ready;
    bit         next_completion_valid;
    logic [6:0] next_completion_tag = '0;

    always @(posedge dev_clk) begin : dev_side
        real now;
        now = $realtime;
        dev_cycle++;

        if (!dev_rst_n) begin
            dev_low_edges++;
            dev_high_edges = 0;
            if (dev_low_edges == 1)
                dev_reset_begin(now);
        end
        else begin
            if (dev_low_edges > 0)
                dev_reset_end(now);
            dev_low_edges = 0;
            dev_high_edges++;
        end
        dev_strict = !dev_rst_n && dev_low_edges > RESET_MARGIN;

        if (dev_strict) begin
            `EXPECT(RESET_PORTS, !extent_tvalid, ("extent_tvalid high during dev_clk reset"))
            `EXPECT(RESET_PORTS, !completion_ready, ("completion_ready high during dev_clk reset"))
        end
        // Outside reset completion_ready may fall only while the crossing
        // can be full: eight completions taken within the time it needs to
        // pass them to core_clk at one per cycle.
        if (dev_rst_n && dev_high_edges > RELEASE_MARGIN && !completion_ready && !scan_window) begin
            ready_low_cycles++;
            if (core_rst_n && now - last_core_release > 25.0)
                `EXPECT(RESET_PORTS, recent_completions.size() >= 8 && now - recent_completions[recent_completions.size() - 8] < 30.0,
                        ("completion_ready low outside dev_clk reset with the completion crossing not full (eighth last completion at %0.3f ns)",
                         recent_completions.size() >= 8 ? recent_completions[recent_completions.size() - 8] : -1.0))
        end

        // The extent port is undefined until the power-on reset has reached it
        if (power_on_done)
            extent_side(now);
        completion_side(now);
        dev_low_previous = !dev_rst_n;
        drive_dev(now);
    end

    function automatic void dev_reset_begin(real now);
        last_dev_assert = dev_assert_time;
        if (both_requested) begin
            device_reset = 1'b1;
            device_vids.delete();
            device_due.delete();
            completion_offered = 1'b0;
        end
    endfunction

    // A dev_clk reset alone cuts the extent that was being sent; it is sent
    // again whole. A reset of both clears it with everything else.
    function automatic void dev_reset_end(real now);
        last_dev_release = now;
        if (device_reset) begin
            device_reset    = 1'b0;
            extent_open     = 1'b0;
            resend_expected = 1'b0;
            extent_pages.delete();
            extent_beats.delete();
            prefix_pages.delete();
            prefix_beats.delete();
            return;
        end
        if (extent_open && recovery_pending && !reset_both) begin
            drop_open_extent();
            return;
        end
        if (extent_open) begin
            if (!(resend_expected && resend_index < prefix_pages.size())) begin
                prefix_pages = extent_pages;
                prefix_beats = extent_beats;
            end
            resend_expected = 1'b1;
            resend_index    = 0;
            extent_open     = 1'b0;
            extent_pages.delete();
            extent_beats.delete();
        end
        else if (resend_expected)
            resend_index = 0;
    endfunction

    // The hub discards an extent cut before its extent_tlast, so its pages
    // wait again to be sent by the controller after recovery
    function automatic void drop_open_extent();
        foreach (extent_pages[index]) begin
            victim_state[extent_pages[index]] = ACCEPTED;
            seen_time[extent_pages[index]]    = NEVER;
            old_open--;
        end
        extent_open = 1'b0;
        extent_pages.delete();
        extent_beats.delete();
    endfunction

    function automatic void extent_side(real now);
        logic [128:0] beat;
        bit           exempt;
        bit           fresh;
        beat   = {extent_tlast, extent_tdata};
        exempt = !dev_rst_n || dev_low_previous;

        if (beat_waiting && !exempt)
            `EXPECT(HANDSHAKE, extent_tvalid && beat == beat_previous,
                    ("extent beat %h withdrawn or changed before it was accepted", beat_previous[127:0]))
        fresh = extent_tvalid && !(beat_waiting && beat == beat_previous);
        if (fresh)
            new_page_beat(beat, now);

        if (extent_tvalid && extent_tready) begin
            beat_waiting = 1'b0;
            if (extent_tlast && extent_open)
                hand_off(now);
        end
        else begin
            beat_waiting  = extent_tvalid;
            beat_previous = beat;
        end
    endfunction

    // ========================================================================
    // Extent boundary in force
    // ========================================================================

    // Two pages of one bin leave in different generations only in the order
    // in which they were accepted
    function automatic bit same_generation(int earlier, int later);
        if (drop_allowance > 0)
            return 1'b0;
        if (accept_time[later] < accept_time[earlier])
            return 1'b1;
        return victim_window[earlier] >= 0 && victim_window[earlier] == victim_window[later];
    endfunction

    // Consecutive pages under the settings k_first and k_next. Pages that do
    // not follow each other by address are left to the extent form check.
    function automatic bit boundary_fits(int k_first, int k_next, logic [39:0] address, bit last, bit contiguous,
                                         bit certain);
        bit crossing;
        if (!contiguous)
            return 1'b1;
        crossing = boundary_between(k_first, address) || boundary_between(k_next, address);
        if (!last)
            return !crossing;
        return crossing || !certain;
    endfunction

    function automatic string boundary_text(int_queue_t indices);
        string text;
        text = "";
        foreach (indices[index]) begin
            if (index > 0)
                text = {text, ", "};
            text = {text, $sformatf("#%0d k=%0d", indices[index], boundary_history[indices[index]])};
        end
        return text;
    endfunction

    // The history indices that each page may have taken, carried along the
    // extent stream, never decreasing
    function automatic void boundary_track(int vid, logic [39:0] address, bit last);
        int         low;
        int         high;
        int_queue_t fits;
        string      relation;
        bit         contiguous;
        bit         certain;
        if (victim_epoch[vid] != epoch) begin
            track_valid = 1'b0;
            return;
        end
        high = boundary_history.size() - 1;
        low  = boundary_low[vid] < high ? boundary_low[vid] : high;
        if (!track_valid || victim_epoch[track_vid] != epoch) begin
            for (int index = low; index <= high; index++)
                fits.push_back(index);
        end
        else begin
            if (bin_of(address) == bin_of(track_address) && same_generation(track_vid, vid))
                `EXPECT(ADDRESS_ORDER, address >= track_address,
                        ("page %h left right after page %h of the same generation", address, track_address))
            contiguous = address == track_address + 40'd1;
            certain    = contiguous && same_generation(track_vid, vid);
            for (int index = low; index <= high; index++)
                foreach (track_set[position]) begin
                    if (track_set[position] > index)
                        break;
                    if (boundary_fits(boundary_history[track_set[position]], boundary_history[index], track_address,
                                      track_last, contiguous, certain)) begin
                        fits.push_back(index);
                        break;
                    end
                end
            if (!check(BOUNDARY, fits.size() > 0)) begin
                if (track_last)
                    relation = "after the end of the extent of page";
                else
                    relation = "in one extent with page";
                if (certain)
                    relation = {relation, " of its generation"};
                report(BOUNDARY, {$sformatf("page %h %s %h fits no setting in force ", address, relation, track_address),
                                  $sformatf("(settings open to the earlier page %s, to this page %s, ", boundary_text(track_set),
                                            boundary_text(fits_range(low, high))),
                                  $sformatf("victims accepted at %0.3f and %0.3f ns)", accept_time[track_vid], accept_time[vid])});
                fits = fits_range(low, high);
            end
        end
        track_valid   = 1'b1;
        track_vid     = vid;
        track_address = address;
        track_last    = last;
        track_set     = fits;
    endfunction

    function automatic int_queue_t fits_range(int low, int high);
        int_queue_t indices;
        for (int index = low; index <= high; index++)
            indices.push_back(index);
        return indices;
    endfunction

    function automatic void new_page_beat(logic [128:0] beat, real now);
        logic [39:0] address;
        logic [15:0] frame;
        logic [6:0]  tag;
        logic [39:0] true_address;
        int          vid;
        int          earlier;
        address = beat[39:0];
        frame   = beat[55:40];
        tag     = beat[62:56];
        last_seen_time = now;
        `EXPECT(BEAT_FIELDS, beat[127:63] == '0, ("page beat %h has bits above 62 set", beat[127:0]))
        if (stream_stopped)
            `EXPECT(ERROR_CODES, 1'b0, ("page %h offered while an uncorrectable extent FIFO word holds the stream", address))

        // Resend of an extent cut by a dev_clk reset
        if (resend_expected && resend_index < prefix_beats.size()) begin
            `EXPECT(RECOVERY, beat == prefix_beats[resend_index],
                    ("page %0d of the resent extent is %h, expected %h", resend_index, beat, prefix_beats[resend_index]))
            if (beat == prefix_beats[resend_index]) begin
                if (resend_index == 0) begin
                    extent_open = 1'b1;
                    extent_pages.delete();
                    extent_beats.delete();
                end
                extent_pages.push_back(prefix_pages[resend_index]);
                extent_beats.push_back(beat);
                resend_index++;
                if (resend_index == prefix_beats.size()) begin
                    resend_expected = 1'b0;
                    check(RECOVERY, 1'b1);
                end
                return;
            end
            resend_expected = 1'b0;
        end

        vid = frame_current[frame];
        if (vid < 0 || victim_state[vid] != ACCEPTED) begin
            `EXPECT(ORIGIN, 1'b0, ("page %h of frame %h matches no victim waiting for hand-off", address, frame))
            return;
        end
        true_address = victim_address[vid];
        `EXPECT(ORIGIN, address == true_address,
                ("page of frame %h carries address %h, the victim had %h", frame, address, true_address))

        // Start of an extent
        if (!extent_open) begin
            extent_open = 1'b1;
            extent_serial++;
            extent_pages.delete();
            extent_beats.delete();
            extent_first = true_address;
            if (victim_epoch[vid] >= 0 && victim_epoch[vid] < EPOCH_LIMIT)
                extents_in_epoch[victim_epoch[vid]]++;
            if (recovery_pending)
                `EXPECT(RECOVERY, now < last_core_assert + 16 * dev_period,
                        ("extent started during recovery from a core_clk reset"))
        end
        else begin
            `EXPECT(EXTENT_SHAPE, true_address == extent_last_address + 40'd1 && true_address[39:5] == extent_first[39:5]
                    && extent_pages.size() < 32,
                    ("page %h follows %h in an extent of %0d pages starting at %h", true_address, extent_last_address,
                     extent_pages.size(), extent_first))
        end
        extent_last_address = true_address;
        extent_pages.push_back(vid);
        extent_beats.push_back(beat);
        boundary_track(vid, true_address, beat[128]);

        // Page from before a core_clk reset
        if (victim_epoch[vid] < epoch && !recovery_pending)
            `EXPECT(RECOVERY, 1'b0, ("page of frame %h from before a core_clk reset seen after recovery", frame))

        // Durable
        `EXPECT(DURABLE, victim_lsn[vid] <= watermark_highest,
                ("page %h with LSN %h seen while the highest watermark driven was %h", address, victim_lsn[vid], watermark_highest))

        // Equal addresses
        earlier = previous_copy[vid];
        if (earlier >= 0) begin
            `EXPECT(ADDRESS_ORDER, victim_state[earlier] != ACCEPTED || may_drop[earlier],
                    ("page %h of frame %h left ahead of the earlier copy in frame %h", true_address, frame, victim_frame[earlier]))
            `EXPECT(ADDRESS_ORDER, victim_extent[earlier] != extent_serial || victim_state[earlier] == DEAD,
                    ("two copies of address %h in one extent", true_address))
        end

        // Tag generation rule
        begin
            int index;
            index = int'(tag[5:0]);
            `EXPECT(TAGS, index_owner[index] < 0 || terminal(index_owner[index]),
                    ("tag index %0d given to frame %h while frame %h is still in flight", index, frame,
                     victim_frame[index_owner[index] < 0 ? 0 : index_owner[index]]))
            if (index_known[index])
                `EXPECT(TAGS, tag[6] != index_generation[index],
                        ("tag index %0d allocated twice with generation %0d", index, tag[6]))
            index_known[index]      = 1'b1;
            index_generation[index] = tag[6];
            index_owner[index]      = vid;
        end

        if (may_drop[vid])
            drop_pending--;
        victim_state[vid]  = SEEN;
        seen_time[vid]     = now;
        victim_tag[vid]    = tag;
        victim_extent[vid] = extent_serial;
        pages_seen++;
        if (victim_epoch[vid] == epoch)
            seen_in_epoch[epoch]++;
        if (victim_epoch[vid] < epoch) begin
            if (!reset_both)
                old_open++;
        end
        else
            current_open++;
        remember(1, frame);
        `EXPECT(CAPACITY, current_open <= 64, ("%0d pages in flight, more than the 64 entries", current_open))
        if (current_open > open_pages_limit)
            open_pages_limit = current_open;
    endfunction

    function automatic void hand_off(real now);
        int vid;
        `EXPECT(EXTENT_SHAPE, extent_pages.size() >= 1 && extent_pages.size() <= 32,
                ("extent of %0d pages", extent_pages.size()))
        foreach (extent_pages[index]) begin
            vid = extent_pages[index];
            `EXPECT(EXACTLY_ONCE, victim_state[vid] == SEEN, ("page of frame %h handed off twice", victim_frame[vid]))
            victim_state[vid] = HANDED;
            handed_time[vid]  = now;
            pages_handed++;
            handoff_times.push_back(now);
            if (!device_reset) begin
                device_vids.push_back(vid);
                device_due.push_back(now + completion_delay_low
                                     + (completion_delay_high - completion_delay_low) * real'(random_range(0, 1000)) / 1000.0);
            end
        end
        extents_handed++;
        extent_length_total += extent_pages.size();
        extent_open = 1'b0;
        extent_pages.delete();
        extent_beats.delete();
    endfunction

    function automatic void completion_side(real now);
        int vid;
        if (completion_valid && completion_ready) begin
            if (dev_strict)
                report(RESET_PORTS, "completion accepted during dev_clk reset");
            completions_total++;
            last_completion_time = now;
            recent_completions.push_back(now);
            if (recent_completions.size() > 16)
                void'(recent_completions.pop_front());
            vid = completion_vid;
            if (vid < 0) begin
                stray_times.push_back(now);
                error_event(STRAY_BIT, now, SETTLE_CYCLES * core_period);
            end
            else begin
                victim_state[vid]  = COMPLETED;
                complete_time[vid] = now;
                if (!may_drop[vid])
                    live_count--;
                if (frame_current[victim_frame[vid]] == vid)
                    free_frames.push_back(int'(victim_frame[vid]));
                if (victim_epoch[vid] < epoch) begin
                    if (!reset_both)
                        old_open--;
                end
                else
                    current_open--;
                remember(2, victim_frame[vid]);
            end
            completion_offered = 1'b0;
        end
    endfunction

    function automatic void drive_dev(real now);
        int due [$];
        int pick;
        if (extent_manual)
            next_extent_ready = extent_manual_ready;
        else
            next_extent_ready = chance(extent_ready_percent);

        if (!completion_offered && !device_reset) begin
            if (stray_queue.size() > 0) begin
                completion_offered   = 1'b1;
                completion_vid       = -1;
                completion_offer_tag = stray_queue.pop_front();
            end
            else if (!completions_paused && device_vids.size() > 0) begin
                foreach (device_due[index])
                    if (device_due[index] <= now && due.size() < 16)
                        due.push_back(index);
                if (due.size() > 0) begin
                    pick = due[random_range(0, due.size() - 1)];
                    completion_offered   = 1'b1;
                    completion_vid       = device_vids[pick];
                    completion_offer_tag = victim_tag[completion_vid];
                    device_vids.delete(pick);
                    device_due.delete(pick);
                end
            end
        end
        next_completion_valid = completion_offered;
        next_completion_tag   = completion_offered ? completion_offer_tag : 7'd0;
    endfunction

    always @(negedge dev_clk) begin
        extent_tready    <= extent_manual ? extent_manual_ready : next_extent_ready;
        completion_valid <= next_completion_valid;
        completion_tag   <= next_completion_tag;
    end

    // ========================================================================
    // Run end
    // ========================================================================

    function automatic void finish_run();
        bit failed;
        if (finished)
            return;
        finished = 1'b1;
        failed = 1'b0;
        $display("SUMMARY test=%s seed=%0d victims=%0d pages=%0d extents=%0d answers=%0d reuse hold=%0d free=%0d resets=%0d",
                 test_name, seed, victims_accepted, pages_handed, extents_handed, answers_total,
                 hold_answers, free_answers, core_reset_count);
        for (int kind = 0; kind < CLASS_COUNT; kind++) begin
            $display("CHECK %-14s checked %8d failed %5d%s", class_names[kind], class_checked[kind], class_failed[kind],
                     class_required[kind] && class_checked[kind] == 0 ? "  (required, did not run)" : "");
            if (class_failed[kind] > 0 || (class_required[kind] && class_checked[kind] == 0))
                failed = 1'b1;
        end
        if (failed)
            $display("BENCH FAIL");
        else
            $display("BENCH PASS");
        $finish;
    endfunction

    initial begin
        wait (clocks_enabled);
        #(run_limit_ns);
        $display("ERROR %0.3f ns liveness: run time limit of %0.0f ns reached", $realtime, run_limit_ns);
        class_failed[LIVENESS]++;
        finish_run();
    end

    // ========================================================================
    // Test helpers
    // ========================================================================

    // Tasks that wait are not inlined, because every inlined copy adds to the
    // one coroutine of the main process, which then takes g++ most of an hour.
    // Their use of module variables is reported as IMPURE.
    /* verilator lint_off IMPURE */

    task automatic phase(string name);
        $display("NOTE %0.1f ns %s", $realtime, name);
    endtask

    task automatic cycles(int count);
        /*verilator no_inline_task*/
        repeat (count) @(posedge core_clk);
    endtask

    task automatic dev_cycles(int count);
        /*verilator no_inline_task*/
        repeat (count) @(posedge dev_clk);
    endtask

    task automatic push_victim(logic [39:0] address, logic [63:0] lsn, output int vid);
        /*verilator no_inline_task*/
        while (free_frames.size() == 0)
            @(posedge core_clk);
        vid = new_victim(address, 16'(free_frames.pop_front()), lsn);
        queue_victim(vid);
    endtask

    task automatic send_victim(logic [39:0] address);
        /*verilator no_inline_task*/
        int vid;
        push_victim(address, next_lsn, vid);
        next_lsn++;
    endtask

    task automatic wait_stream(int limit = 20000);
        /*verilator no_inline_task*/
        int waited;
        waited = 0;
        while (beat_queue.size() > 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                `EXPECT(LIVENESS, 1'b0, ("victim stream blocked for %0d cycles with %0d beats waiting", limit, beat_queue.size()))
                finish_run();
            end
        end
    endtask

    task automatic wait_answers(int limit = 20000);
        /*verilator no_inline_task*/
        int waited;
        waited = 0;
        while (beat_queue.size() > 0 || config_pending.size() > 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                `EXPECT(LIVENESS, 1'b0, ("%0d status answers missing after %0d cycles", config_pending.size(), limit))
                finish_run();
            end
        end
        check(LIVENESS, 1'b1);
    endtask

    task automatic read_register(logic [7:0] register);
        queue_config(READ, register, 32'h0);
    endtask

    task automatic write_register(logic [7:0] register, logic [31:0] value);
        queue_config(WRITE, register, value);
    endtask

    task automatic wait_quiet(string label, int limit = 30000);
        /*verilator no_inline_task*/
        int waited;
        waited = 0;
        while (!(beat_queue.size() == 0 && config_pending.size() == 0 && quiet_now($realtime))) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                `EXPECT(LIVENESS, 1'b0,
                        ("%s: block not quiet after %0d cycles (beats %0d, answers %0d, victims %0d, device %0d, extent open %0d, recovery %0d)",
                         label, limit, beat_queue.size(), config_pending.size(), live_count, device_vids.size(),
                         extent_open, recovery_pending))
                finish_run();
            end
        end
        check(LIVENESS, 1'b1);
    endtask

    // Returns once no page has been offered for the given number of cycles
    task automatic wait_pages_settled(int quiet);
        /*verilator no_inline_task*/
        int waited;
        int last_count;
        waited = 0;
        last_count = -1;
        while (waited < quiet) begin
            cycles(20);
            waited = pages_seen == last_count ? waited + 20 : 0;
            last_count = pages_seen;
        end
    endtask

    // Make every LSN sent so far durable, close every generation and wait
    task automatic drain_all(string label);
        /*verilator no_inline_task*/
        watermark_mode  = WATERMARK_FIXED;
        watermark_level = 1'b1;
        if (next_lsn > watermark_value)
            watermark_value = next_lsn;
        wait_stream();
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet(label);
    endtask

    task automatic wait_recovery(int limit = 20000);
        /*verilator no_inline_task*/
        int waited;
        waited = 0;
        while (recovery_pending || !core_rst_n) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                `EXPECT(LIVENESS, 1'b0, ("recovery from a core_clk reset not over after %0d cycles", limit))
                finish_run();
            end
        end
    endtask

    // Assert a reset now for the given time, at least 16 cycles of each clock
    task automatic apply_reset(int kind, real length);
        /*verilator no_inline_task*/
        $display("NOTE %0.3f ns %s reset for %0.3f ns", $realtime,
                 kind == RESET_CORE ? "core_clk" : kind == RESET_DEV ? "dev_clk" : "core_clk and dev_clk", length);
        both_requested = kind == RESET_BOTH;
        if (kind != RESET_DEV) begin
            core_assert_time = $realtime;
            core_rst_n_drive = 1'b0;
        end
        if (kind != RESET_CORE) begin
            dev_assert_time = $realtime;
            dev_rst_n_drive = 1'b0;
        end
        #(length);
        if (kind != RESET_DEV) begin
            core_release_time = $realtime;
            core_rst_n_drive = 1'b1;
        end
        if (kind != RESET_CORE)
            dev_rst_n_drive = 1'b1;
    endtask

    // A reset at a random phase of both clocks
    task automatic random_reset(int kind, real length);
        /*verilator no_inline_task*/
        #(real'(random_range(1, 999)) / 1000.0 * core_period);
        apply_reset(kind, length);
        if (kind != RESET_DEV)
            wait_recovery();
        else
            dev_cycles(RELEASE_MARGIN + 4);
    endtask

    task automatic final_checks();
        /*verilator no_inline_task*/
        int total;
        drain_all("final drain");
        for (int register = 0; register <= 16; register++)
            read_register(8'(register));
        wait_answers();
        wait_quiet("final reads");
        total = 0;
        for (int vid = 0; vid < victim_total; vid++) begin
            if (victim_state[vid] == DEAD || (may_drop[vid] && victim_state[vid] == ACCEPTED))
                continue;
            total++;
            `EXPECT(EXACTLY_ONCE, victim_state[vid] == COMPLETED,
                    ("victim %0d (address %h, frame %h) ended in state %0d", vid, victim_address[vid], victim_frame[vid],
                     victim_state[vid]))
        end
        $display("NOTE %0d victims accounted, highest pages in flight %0d, mean extent %0.2f pages", total,
                 open_pages_limit, extents_handed > 0 ? real'(extent_length_total) / real'(extents_handed) : 0.0);
    endtask

    // ========================================================================
    // Traffic generators
    // ========================================================================

    // Waits name module variables only. A wait on a local of a task that is
    // not inlined is evaluated at another point of the time step, which
    // reorders the processes that share the random generator.
    bit generator_stop;
    int generator_sent;
    int generator_count;

    logic [39:0] recent_addresses [64] = '{default: '0};

    // Mixed random and sequential addresses, in every bin or in one, with a
    // few pages evicted again while an earlier copy may still be held
    task automatic generate_mixed(int count, int bin, int sequential_percent, int queue_limit);
        /*verilator no_inline_task*/
        int          remaining_run;
        logic [39:0] address;
        generator_sent = 0;
        remaining_run = 0;
        address = '0;
        while (generator_sent < count && !generator_stop) begin
            while (beat_queue.size() >= queue_limit && !generator_stop)
                @(posedge core_clk);
            if (generator_stop)
                break;
            if (remaining_run == 0 && generator_sent > 64 && chance(2)) begin
                send_victim(recent_addresses[random_range(0, 63)]);
                generator_sent++;
                continue;
            end
            if (remaining_run == 0) begin
                if (chance(sequential_percent)) begin
                    remaining_run = random_range(2, 48);
                    address = bin < 0 ? {random32()[7:0], random32()} : {granule_in_bin(bin), 5'(random_range(0, 31))};
                end
                else begin
                    remaining_run = 1;
                    address = bin < 0 ? {random32()[7:0], random32()} : {granule_in_bin(bin), 5'(random_range(0, 31))};
                end
            end
            send_victim(address);
            recent_addresses[generator_sent % 64] = address;
            generator_sent++;
            remaining_run--;
            address = address + 40'd1;
            if (bin >= 0 && address[4:0] == 5'd0)
                address = {address[39:5] + 35'(bin_count - 1), 5'd0};
        end
    endtask

    task automatic generate_sequential(int count, logic [39:0] start, int queue_limit);
        /*verilator no_inline_task*/
        logic [39:0] address;
        address = start;
        generator_sent = 0;
        while (generator_sent < count && !generator_stop) begin
            while (beat_queue.size() >= queue_limit)
                @(posedge core_clk);
            send_victim(address);
            generator_sent++;
            address = address + 40'd1;
        end
    endtask

    // ========================================================================
    // Throughput
    // ========================================================================

    // Core cycles per page handed off, from the hand-off of the tenth part of
    // the stream to the last victim of the stream accepted, while every cycle
    // still offers a victim.
    task automatic steady_figure(string name, int stream, real stream_end, output real figure);
        /*verilator no_inline_task*/
        int  start_index;
        int  count;
        real start_time;
        figure = 0.0;
        start_index = stream / 10;
        count = 0;
        foreach (handoff_times[index])
            if (handoff_times[index] <= stream_end)
                count++;
        if (count - start_index < 1000) begin
            `EXPECT(THROUGHPUT, 1'b0, ("%s: only %0d pages handed off in the steady state", name, count - start_index))
            return;
        end
        start_time = handoff_times[start_index];
        figure = (stream_end - start_time) / core_period / real'(count - start_index - 1);
        $display("FIGURE %s %0.3f", name, figure);
        $display("NOTE %s over %0d pages from %0.1f ns to %0.1f ns", name, count - start_index - 1, start_time, stream_end);
    endtask

    // ========================================================================
    // Start and identification
    // ========================================================================

    task automatic power_on();
        /*verilator no_inline_task*/
        both_requested   = 1'b1;
        core_assert_time = 0.0;
        dev_assert_time  = 0.0;
        core_rst_n_drive = 1'b0;
        dev_rst_n_drive  = 1'b0;
        clocks_enabled   = 1'b1;
        #(40 * core_period);
        core_release_time = $realtime;
        core_rst_n_drive = 1'b1;
        dev_rst_n_drive = 1'b1;
        power_on_done = 1'b1;
        wait_recovery();
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
        /*verilator no_inline_task*/
        real figure;
        int  stream;
        int  reads;
        stream = 16000;
        completion_delay_low  = 20.0;
        completion_delay_high = 100.0;
        reuse_percent = 30;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;

        generator_sent = 0;
        fork
            generate_mixed(stream, -1, 50, 4);
        join_none
        reads = 0;
        while (generator_sent < stream) begin
            cycles(2500);
            if (generator_sent < stream) begin
                queue_config(READ, 8'(random_range(6, 15)), 32'h0);
                reads++;
            end
        end
        wait_stream();
        begin
            real stream_end;
            stream_end = last_accept_time;
            steady_figure("cycles_per_page", stream, stream_end, figure);
            $display("FIGURE cycles_per_page_k5 %0.3f", figure);
            $display("FIGURE steady_start_ns %0.1f", handoff_times.size() > stream / 10 ? handoff_times[stream / 10] : 0.0);
            $display("FIGURE steady_end_ns %0.1f", stream_end);
        end
        `EXPECT(THROUGHPUT, figure > 0.0 && figure <= 2.0,
                ("workload takes %0.3f core cycles per page, the specification's limit is 2.0", figure))
        final_checks();
    endtask

    // ========================================================================
    // Test: sequential stream
    // ========================================================================

    task automatic test_sequential();
        /*verilator no_inline_task*/
        real figure;
        int  stream;
        stream = 12000;
        // Mean time from hand-off to completion just under the 75 ns bound
        completion_delay_low  = 66.0;
        completion_delay_high = 80.0;
        reuse_percent = 10;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;
        generator_sent  = 0;
        generator_count = stream;
        fork
            generate_sequential(stream, {granule_in_bin(0), 5'd0}, 4);
        join_none
        wait (generator_sent == generator_count);
        wait_stream();
        steady_figure("sequential_cycles_per_page", stream, last_accept_time, figure);
        `EXPECT(THROUGHPUT, figure > 0.0 && figure <= 2.0,
                ("sequential stream takes %0.3f core cycles per page, the specification's limit is 2.0", figure))
        final_checks();
    endtask

    // ========================================================================
    // Test: one bin
    // ========================================================================

    task automatic one_bin_stream(string name, int stream, int bin, bit print_figure);
        /*verilator no_inline_task*/
        real figure;
        real whole;
        real start_time;
        real end_time;
        int  first;
        first = victim_total;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;
        generator_sent  = 0;
        generator_count = stream;
        generator_stop  = 1'b0;
        fork
            generate_mixed(stream, bin, 50, 4);
        join_none
        wait (generator_sent == generator_count);
        wait_stream();
        if (print_figure)
            steady_figure(name, stream, last_accept_time, figure);
        drain_all(name);

        // Every page is written once and read once on one single-port run
        // buffer, so the whole stream can never beat two cycles per page.
        start_time = accept_time[first];
        end_time   = 0.0;
        for (int vid = first; vid < victim_total; vid++)
            if (handed_time[vid] < NEVER && handed_time[vid] > end_time)
                end_time = handed_time[vid];
        whole = (end_time - start_time) / core_period / real'(victim_total - first);
        $display("NOTE %s whole stream %0.3f core cycles per page", name, whole);
        `EXPECT(THROUGHPUT, whole >= 1.99,
                ("%s: %0.3f core cycles per page, below the single-port bound of 2.0", name, whole))
    endtask

    task automatic test_one_bin();
        /*verilator no_inline_task*/
        completion_delay_low  = 20.0;
        completion_delay_high = 100.0;
        reuse_percent = 10;
        one_bin_stream("one_bin_cycles_per_page", 8000, random_range(0, bin_count - 1), 1'b1);
        final_checks();
    endtask

    // ========================================================================
    // Test: resets alone in mid-traffic
    // ========================================================================

    task automatic wait_extent_open(int limit = 20000);
        /*verilator no_inline_task*/
        int waited;
        waited = 0;
        while (!extent_open && waited < limit) begin
            @(posedge dev_clk);
            waited++;
        end
    endtask

    // Core_clk reset alone with a READ held on the victim port through the
    // reset, so it is accepted in the first cycle that recovery allows.
    task automatic core_reset_in_traffic(real length, bit pause_completions);
        /*verilator no_inline_task*/
        generator_stop = 1'b1;
        wait_stream();
        if (pause_completions) begin
            completions_paused = 1'b1;
            #40.0;
        end
        wait_extent_open();
        #(real'(random_range(1, 999)) / 1000.0 * core_period);
        fork
            apply_reset(RESET_CORE, length);
            begin
                #(2 * core_period);
                read_register(DRAIN_RUNS);
                read_register(VICTIM_COUNT);
                read_register(ERROR_STATUS);
                read_register(EXTENT_BOUNDARY);
            end
        join
        if (pause_completions)
            #30.0;
        completions_paused = 1'b0;
        wait_recovery();
        wait_answers();
        generator_stop = 1'b0;
    endtask

    task automatic dev_reset_in_traffic(real length);
        /*verilator no_inline_task*/
        wait_extent_open();
        @(posedge dev_clk);
        #(real'(random_range(1, 999)) / 1000.0 * dev_period);
        apply_reset(RESET_DEV, length);
        dev_cycles(RELEASE_MARGIN + 4);
    endtask

    task automatic traffic_burst(int count);
        /*verilator no_inline_task*/
        generator_stop  = 1'b0;
        generator_sent  = 0;
        generator_count = count;
        fork
            generate_mixed(count, -1, 50, 4);
        join_none
        wait (generator_sent >= generator_count || generator_stop);
    endtask

    task automatic test_resets();
        /*verilator no_inline_task*/
        completion_delay_low  = 100.0;
        completion_delay_high = 300.0;
        reuse_percent        = 100;
        victim_gap_percent   = 20;
        extent_ready_percent = 60;
        status_ready_percent = 70;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;

        write_register(DRAIN_RUNS, 32'd5);
        write_register(DRAIN_AGE, 32'd300);
        traffic_burst(2500);

        // Core alone, stale completions after the release
        core_reset_in_traffic(30 * core_period, 1'b1);
        traffic_burst(2000);

        // Dev alone, mid-extent
        dev_reset_in_traffic(30 * dev_period);
        traffic_burst(2000);

        // Core alone with victims offered through the reset and the extent
        // stalled by the hub for part of recovery
        generator_stop = 1'b0;
        generator_sent = 0;
        fork
            generate_mixed(100000, -1, 50, 4);
        join_none
        cycles(1000);
        wait_extent_open();
        extent_manual       = 1'b1;
        extent_manual_ready = 1'b0;
        fork
            random_reset(RESET_CORE, 20 * core_period);
            begin
                cycles(200);
                extent_manual = 1'b0;
            end
        join
        cycles(1500);
        generator_stop = 1'b1;
        wait_stream();
        traffic_burst(1000);

        // Dev alone with completions offered and the hub stalled
        extent_manual       = 1'b1;
        extent_manual_ready = 1'b0;
        cycles(300);
        dev_reset_in_traffic(24 * dev_period);
        extent_manual = 1'b0;
        traffic_burst(2000);

        // Core alone while a status answer waits
        generator_stop = 1'b1;
        wait_stream();
        status_ready_percent = 0;
        read_register(VICTIM_COUNT);
        read_register(EXTENT_COUNT);
        cycles(20);
        random_reset(RESET_CORE, 20 * core_period);
        status_ready_percent = 70;
        traffic_burst(1500);

        // Dev alone during recovery from a core_clk reset, while the dev side
        // finishes an extent that the hub holds back
        generator_stop = 1'b1;
        wait_stream();
        wait_extent_open();
        extent_manual       = 1'b1;
        extent_manual_ready = 1'b0;
        #(real'(random_range(1, 999)) / 1000.0 * core_period);
        apply_reset(RESET_CORE, 20 * core_period);
        cycles(30);
        `EXPECT(RECOVERY, recovery_pending && extent_open, ("no extent left to finish during recovery"))
        apply_reset(RESET_DEV, 20 * dev_period);
        extent_manual = 1'b0;
        wait_recovery();
        traffic_burst(1500);

        generator_stop = 1'b1;
        wait_stream();
        final_checks();
        `EXPECT(RECOVERY, recoveries >= 4, ("%0d recoveries seen", recoveries))
    endtask

    // ========================================================================
    // Test: resets at the minimum length
    // ========================================================================

    // One short extent stalled with its last beat offered; the hub takes that
    // beat at a known dev_clk edge, and the reset starts a given number of
    // dev_clk cycles from that edge.
    task automatic handoff_sweep(int kind, int offset);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        int          waited;
        drain_all("sweep start");
        extent_manual       = 1'b1;
        extent_manual_ready = 1'b0;
        granule = granule_in_bin(random_range(0, bin_count - 1));
        for (int page = 0; page < 3; page++)
            send_victim({granule, 5'(page + 4)});
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        waited = 0;
        forever begin
            @(posedge dev_clk);
            waited++;
            if (extent_tvalid && extent_tlast && !extent_tready)
                break;
            if (waited > 20000) begin
                `EXPECT(LIVENESS, 1'b0, ("sweep extent never reached its last beat"))
                finish_run();
            end
            if (extent_tvalid && !extent_tlast && !extent_tready) begin
                extent_manual_ready = 1'b1;
                @(posedge dev_clk);
                extent_manual_ready = 1'b0;
            end
        end
        fork
            begin
                #(7.1 * dev_period);
                extent_manual_ready = 1'b1;
            end
            begin
                #((8.3 + offset) * dev_period);
                apply_reset(kind, 16 * core_period);
            end
        join
        extent_manual = 1'b0;
        if (kind != RESET_DEV)
            wait_recovery();
        dev_cycles(RELEASE_MARGIN + 4);
        drain_all("sweep end");
        read_register(INFLIGHT_OCCUPANCY);
        read_register(STORE_OCCUPANCY);
        wait_answers();
    endtask

    // One completion held back, released so that the device offers it at a
    // known dev_clk edge, and the reset starts around that edge.
    task automatic completion_sweep(int kind, int offset);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        drain_all("sweep start");
        completions_paused = 1'b1;
        granule = granule_in_bin(random_range(0, bin_count - 1));
        send_victim({granule, 5'd9});
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        while (device_vids.size() == 0)
            @(posedge dev_clk);
        #(completion_delay_high + 5.0);
        @(posedge dev_clk);
        fork
            begin
                #(7.1 * dev_period);
                completions_paused = 1'b0;
            end
            begin
                #((9.3 + offset) * dev_period);
                apply_reset(kind, 16 * core_period);
            end
        join
        completions_paused = 1'b0;
        if (kind != RESET_DEV)
            wait_recovery();
        dev_cycles(RELEASE_MARGIN + 4);
        drain_all("sweep end");
        read_register(INFLIGHT_OCCUPANCY);
        read_register(STORE_OCCUPANCY);
        wait_answers();
    endtask

    task automatic test_reset_min();
        /*verilator no_inline_task*/
        completion_delay_low  = 10.0;
        completion_delay_high = 150.0;
        reuse_percent        = 60;
        victim_gap_percent   = 10;
        extent_ready_percent = 80;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;

        // Random start states, each reset at the minimum length
        for (int round = 0; round < 9; round++) begin
            traffic_burst(random_range(300, 900));
            cycles(random_range(0, 300));
            random_reset(round % 3, 16 * core_period);
        end
        generator_stop = 1'b1;
        wait_stream();

        // Sweeps around a hand-off and a completion crossing
        for (int kind = 0; kind < 3; kind++)
            for (int offset = -6; offset <= 6; offset++)
                handoff_sweep(kind, offset);
        for (int kind = 0; kind < 3; kind++)
            for (int offset = -6; offset <= 6; offset++)
                completion_sweep(kind, offset);

        watermark_mode = WATERMARK_TRAIL;
        traffic_burst(1000);
        generator_stop = 1'b1;
        wait_stream();
        final_checks();
    endtask

    // ========================================================================
    // Test: resets close together
    // ========================================================================

    // The device offers nothing here and the crossing is empty, so once
    // completion_ready has risen after a dev_clk reset it must stay high
    task automatic watch_completion_ready(int count);
        /*verilator no_inline_task*/
        bit risen;
        risen = 1'b0;
        repeat (count) begin
            @(posedge dev_clk);
            if (completion_ready)
                risen = 1'b1;
            else if (risen)
                `EXPECT(RESET_PORTS, 1'b0, ("completion_ready fell %0.3f ns after dev_rst_n rose, with the completion crossing empty",
                                            $realtime - last_dev_release))
        end
    endtask

    // Two resets alone of the minimum length, the second falling a given time
    // after the first rises, while the device holds pages. The dev side keeps
    // its count, so recovery must wait for those pages.
    task automatic spaced_resets(int first_kind, real delay);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        int          second_kind;
        int          pages;
        real         length;
        drain_all("spaced resets start");

        // Pages held by the device
        completions_paused = 1'b1;
        granule = granule_in_bin(random_range(0, bin_count - 1));
        pages = random_range(2, 12);
        for (int page = 0; page < pages; page++)
            send_victim({granule, 5'(20 - page)});
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        while (device_vids.size() < pages)
            @(posedge dev_clk);

        // Resets that do not overlap
        length = 16 * core_period;
        second_kind = first_kind == RESET_CORE ? RESET_DEV : RESET_CORE;
        #(real'(random_range(1, 999)) / 1000.0 * core_period);
        fork
            apply_reset(first_kind, length);
            begin
                #(length + delay);
                apply_reset(second_kind, length);
            end
            begin
                #(first_kind == RESET_DEV ? length : 2.0 * length + delay);
                watch_completion_ready(48);
            end
        join

        // Held well past the point at which a reset of both would recover
        cycles(200);
        completions_paused = 1'b0;
        wait_recovery();

        // New traffic after recovery
        for (int index = 0; index < 8; index++)
            send_victim({granule_in_bin(random_range(0, bin_count - 1)), 5'(random_range(0, 31))});
        drain_all("spaced resets end");
        read_register(STRAY_COUNT);
        read_register(INFLIGHT_OCCUPANCY);
        read_register(ERROR_STATUS);
        wait_answers();
    endtask

    // The second reset falls at each half dev cycle up to 8 dev cycles after
    // the first rises. The first step is 1 ps late, because two edges in one
    // time step have no order.
    task automatic test_reset_spacing();
        /*verilator no_inline_task*/
        real delay;
        reuse_percent        = 100;
        extent_ready_percent = 70;
        status_ready_percent = 70;
        for (int step = 0; step <= 16; step++) begin
            delay = step == 0 ? 0.001 : 0.5 * step * dev_period;
            spaced_resets(RESET_CORE, delay);
            spaced_resets(RESET_DEV, delay);
        end
        final_checks();
    endtask

    // ========================================================================
    // Test: reuse checks
    // ========================================================================

    // Ask for one frame in every cycle from before its victim is sent until
    // well after its completion, so that the answer crosses the insert and
    // the clear of its entry.
    task automatic focus_on_victim(logic [39:0] address, real delay);
        /*verilator no_inline_task*/
        int vid;
        completion_delay_low  = delay;
        completion_delay_high = delay;
        push_victim(address, next_lsn, vid);
        next_lsn++;
        focus_frame = victim_frame[vid];
        focus_valid = 1'b1;
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        while (victim_state[vid] != COMPLETED)
            @(posedge core_clk);
        cycles(40);
        focus_valid = 1'b0;
        wait_quiet("focus");
    endtask

    task automatic test_reuse();
        /*verilator no_inline_task*/
        // A small frame pool, so frames come back soon after completion
        free_frames.delete();
        for (int frame = 0; frame < 96; frame++)
            free_frames.push_back(frame);
        completion_delay_low  = 3.0;
        completion_delay_high = 40.0;
        reuse_percent        = 100;
        victim_gap_percent   = 30;
        extent_ready_percent = 80;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;
        write_register(DRAIN_AGE, 32'd64);
        traffic_burst(5000);
        generator_stop = 1'b1;
        wait_stream();
        drain_all("reuse traffic");

        watermark_mode = WATERMARK_FIXED;
        for (int step = 0; step < 40; step++)
            focus_on_victim({granule_in_bin(step % bin_count), 5'(step)}, 1.0 + 0.37 * step);
        final_checks();
        `EXPECT(REUSE_ANSWER, hold_answers > 1000 && free_answers > 1000,
                ("only %0d hold and %0d free answers", hold_answers, free_answers))
    endtask

    // ========================================================================
    // Test: corners
    // ========================================================================

    task automatic config_between_victims();
        /*verilator no_inline_task*/
        logic [7:0] opcodes [4] = '{8'h00, 8'h04, 8'h7F, 8'hFF};
        for (int register = 0; register <= 16; register++) begin
            send_victim({random32()[7:0], random32()});
            read_register(8'(register));
        end

        // Target and double-error bits unarmed, then writes to the other
        // settings, whose low bits differ, must leave them as written
        write_register(ERROR_INJECT, 32'h0000_0006);
        write_register(DRAIN_RUNS, 32'hFFFF_FFE5);
        send_victim({random32()[7:0], random32()});
        write_register(DRAIN_AGE, 32'h1234_ABCD);
        write_register(STORE_LIMIT, 32'hFFFF_F5FF);
        write_register(EXTENT_BOUNDARY, 32'hFFFF_FFF6);
        read_register(DRAIN_RUNS);
        read_register(DRAIN_AGE);
        read_register(STORE_LIMIT);
        read_register(EXTENT_BOUNDARY);
        read_register(ERROR_INJECT);
        for (int register = 0; register < 16; register++)
            if (read_only(8'(register))) begin
                write_register(8'(register), 32'hFFFF_FFFF);
                send_victim({random32()[7:0], random32()});
            end
        read_register(8'h11);
        write_register(8'h11, 32'h5);
        read_register(8'h7F);
        write_register(8'hFF, 32'h1);
        foreach (opcodes[index]) begin
            queue_config(opcodes[index], 8'h00, 32'h0000_0055);
            send_victim({random32()[7:0], random32()});
        end
        write_register(ERROR_STATUS, 32'h0000_007F);
        queue_config(FLUSH, 8'h00, 32'h0);
        write_register(DRAIN_RUNS, 32'd8);
        write_register(DRAIN_AGE, 32'd1024);
        write_register(STORE_LIMIT, 32'd448);
        write_register(EXTENT_BOUNDARY, 32'd5);
        read_register(ERROR_INJECT);
        write_register(ERROR_INJECT, 32'h0);
        wait_answers();
    endtask

    function automatic int seen_count(int first, int last);
        int count;
        count = 0;
        for (int vid = first; vid <= last; vid++)
            if (victim_state[vid] >= SEEN && victim_state[vid] != DEAD)
                count++;
        return count;
    endfunction

    task automatic drain_rule_checks();
        /*verilator no_inline_task*/
        int          first;
        int          last;
        int          order [$];
        logic [34:0] granule;
        int          bin;
        watermark_mode  = WATERMARK_FIXED;
        watermark_value = next_lsn + 64'd100000;
        write_register(DRAIN_RUNS, 32'd0);
        write_register(DRAIN_AGE, 32'd0);
        write_register(STORE_LIMIT, 32'd0);
        wait_answers();

        // With every close rule off nothing leaves; FLUSH then drains one
        // generation in address order, equal addresses in arrival order.
        bin = random_range(0, bin_count - 1);
        granule = granule_in_bin(bin);
        first = victim_total;
        for (int index = 0; index < 14; index++)
            send_victim({granule, 5'(random_range(0, 31))});
        last = victim_total - 1;
        wait_stream();
        cycles(1500);
        `EXPECT(DRAIN_RULES, seen_count(first, last) == 0,
                ("%0d pages left with every close rule disabled and no FLUSH", seen_count(first, last)))
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet("generation order");
        for (int vid = first; vid <= last; vid++)
            for (int other = first; other <= last; other++)
                if (victim_address[vid] < victim_address[other])
                    `EXPECT(DRAIN_RULES, seen_time[vid] < seen_time[other],
                            ("address %h left after %h in one generation", victim_address[vid], victim_address[other]))

        // FLUSH covers the victims before it and none after it
        granule = granule_in_bin(bin);
        first = victim_total;
        for (int index = 0; index < 5; index++)
            send_victim({granule, 5'(index * 3)});
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_answers();

        // Victims inserted within 8 cycles of the close may still join it
        cycles(20);
        for (int index = 0; index < 5; index++)
            send_victim({granule, 5'(index * 3 + 1)});
        last = victim_total - 1;
        wait_stream();
        cycles(1500);
        `EXPECT(DRAIN_RULES, seen_count(first, first + 4) == 5 && seen_count(first + 5, last) == 0,
                ("FLUSH drained %0d of the 5 victims before it and %0d of the 5 after it",
                 seen_count(first, first + 4), seen_count(first + 5, last)))
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet("flush scope");

        // DRAIN_AGE closes a generation that many cycles after its first arrival
        write_register(DRAIN_AGE, 32'd300);
        wait_answers();
        first = victim_total;
        send_victim({granule_in_bin(bin), 5'd7});
        wait_quiet("drain age");
        `EXPECT(DRAIN_RULES, seen_time[first] - accept_time[first] >= 298 * core_period,
                ("page left %0.1f cycles after arrival with DRAIN_AGE at 300", (seen_time[first] - accept_time[first]) / core_period))
        write_register(DRAIN_AGE, 32'd0);

        // DRAIN_RUNS closes at two written runs
        write_register(DRAIN_RUNS, 32'd2);
        wait_answers();
        granule = granule_in_bin(bin);
        first = victim_total;
        for (int index = 0; index < 15; index++)
            send_victim({granule, 5'(index * 2)});
        wait_stream();
        cycles(1500);
        `EXPECT(DRAIN_RULES, seen_count(first, first + 14) == 0,
                ("%0d pages left with one written run and DRAIN_RUNS at 2", seen_count(first, first + 14)))
        send_victim({granule, 5'd30});
        send_victim({granule, 5'd31});
        last = victim_total - 1;
        wait_stream();
        cycles(1500);
        `EXPECT(DRAIN_RULES, seen_count(first, last) >= 16,
                ("only %0d of 17 pages left after two runs were written with DRAIN_RUNS at 2", seen_count(first, last)))
        write_register(DRAIN_RUNS, 32'd0);
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet("drain runs");

        // STORE_LIMIT closes every generation at 20 victims held
        write_register(STORE_LIMIT, 32'd20);
        wait_answers();
        first = victim_total;
        for (int index = 0; index < 19; index++)
            send_victim({granule_in_bin(index % bin_count), 5'(index)});
        wait_stream();
        cycles(1500);
        `EXPECT(DRAIN_RULES, seen_count(first, victim_total - 1) == 0,
                ("%0d pages left with 19 victims held and STORE_LIMIT at 20", seen_count(first, victim_total - 1)))
        send_victim({granule_in_bin(0), 5'd29});
        wait_stream();
        cycles(1500);
        `EXPECT(DRAIN_RULES, seen_count(first, first + 18) == 19,
                ("%0d of 19 pages left after the store reached STORE_LIMIT", seen_count(first, first + 18)))
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet("store limit");

        write_register(DRAIN_RUNS, 32'd8);
        write_register(DRAIN_AGE, 32'd1024);
        write_register(STORE_LIMIT, 32'd448);
        wait_answers();
        next_lsn = watermark_value + 64'd1;
    endtask

    task automatic equal_addresses();
        /*verilator no_inline_task*/
        logic [39:0] address;
        logic [34:0] granule;
        int          bin;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;

        // In one run, and in two runs of one bin
        bin = random_range(0, bin_count - 1);
        granule = granule_in_bin(bin);
        address = {granule, 5'd17};
        for (int copy = 0; copy < 4; copy++)
            send_victim(address);
        for (int index = 0; index < 10; index++)
            send_victim({granule, 5'(index)});
        send_victim(address);
        drain_all("equal addresses in runs");

        // Across region reuse, with copies spread over many runs
        address = {granule_in_bin(bin), 5'd3};
        for (int index = 0; index < 400; index++) begin
            if (index % 9 == 0)
                send_victim(address);
            else
                send_victim({granule_in_bin(bin), 5'(random_range(0, 31))});
        end
        drain_all("equal addresses across regions");

        // 300 copies of one address
        address = {random32()[7:0], random32()};
        for (int copy = 0; copy < 300; copy++)
            send_victim(address);
        drain_all("300 copies");
    endtask

    // Victims offered until the port stops taking them; returns how many of
    // them were accepted.
    task automatic fill_until_stall(int count, int bin, output int accepted);
        /*verilator no_inline_task*/
        int first;
        int stalled;
        int last_count;
        first = victim_total;
        for (int index = 0; index < count; index++) begin
            if (bin < 0)
                send_victim({granule_in_bin(index % bin_count) , 5'(index / bin_count)});
            else
                send_victim({granule_in_bin(bin), 5'(random_range(0, 31))});
        end
        stalled = 0;
        last_count = -1;
        while (stalled < 400) begin
            cycles(10);
            if (victims_accepted == last_count)
                stalled += 10;
            else
                stalled = 0;
            last_count = victims_accepted;
        end
        accepted = 0;
        for (int vid = first; vid < victim_total; vid++)
            if (victim_state[vid] != PLANNED)
                accepted++;
    endtask

    task automatic full_store_and_bin();
        /*verilator no_inline_task*/
        int accepted;
        int bin;
        watermark_mode = WATERMARK_FIXED;
        next_lsn = watermark_value + 64'd1;

        fill_until_stall(600, -1, accepted);
        // 512 held, one waiting at the head of ingress and up to three behind it
        `EXPECT(CAPACITY, accepted >= 513 && accepted <= 516,
                ("store full after %0d victims, expected 513 to 516", accepted))
        $display("NOTE store stalled after %0d victims", accepted);
        drain_all("full store");

        bin = random_range(0, bin_count - 1);
        fill_until_stall(150, bin, accepted);
        // Sixteen regions of eight, one of which may hold the partial run
        // that the DRAIN_RUNS close wrote, and up to four beats in ingress
        `EXPECT(CAPACITY, accepted >= 121 && accepted <= 132,
                ("bin full after %0d victims, expected 121 to 132", accepted))
        $display("NOTE bin stalled after %0d victims", accepted);
        drain_all("full bin");
    endtask

    // A little more than the store holds, to one bin after another or to
    // every bin in turn, with close rules that the batch never meets. The
    // full store alone closes the generations, and nothing leaves before.
    task automatic full_store_close(logic [31:0] drain_runs, logic [31:0] store_limit, bit interleave);
        /*verilator no_inline_task*/
        int  per_bin;
        int  first;
        int  bin;
        real first_seen;
        drain_all("full store close start");

        // Close rules out of reach
        watermark_mode  = WATERMARK_FIXED;
        watermark_value = next_lsn + 64'd100000;
        write_register(DRAIN_RUNS, drain_runs);
        write_register(DRAIN_AGE, 32'd0);
        write_register(STORE_LIMIT, store_limit);
        wait_answers();

        // Batch and FLUSH
        per_bin = 512 / bin_count + 2;
        first = victim_total;
        for (int index = 0; index < per_bin * bin_count; index++) begin
            bin = interleave ? index % bin_count : index / per_bin;
            send_victim({granule_in_bin(bin), 5'(random_range(0, 31))});
        end
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_stream();
        wait_answers();
        wait_quiet("full store close");

        // Nothing left before the store was full
        first_seen = NEVER;
        for (int vid = first; vid < victim_total; vid++)
            if (seen_time[vid] < first_seen)
                first_seen = seen_time[vid];
        `EXPECT(DRAIN_RULES, first_seen >= accept_time[first + 511],
                ("DRAIN_RUNS %0d STORE_LIMIT %0d: first page left at %0.3f ns, before the 512th victim was accepted at %0.3f ns",
                 drain_runs, store_limit, first_seen, accept_time[first + 511]))
        read_register(STORE_OCCUPANCY);
        read_register(VICTIM_COUNT);
        wait_answers();
        next_lsn = watermark_value + 64'd1;
    endtask

    // DRAIN_RUNS at 0, above 16, and between the runs that a bin reaches and
    // 16; STORE_LIMIT at 0 and above the store size
    task automatic full_store_cases();
        /*verilator no_inline_task*/
        int unmet_runs;
        unmet_runs = (512 / bin_count + 2) / 8 + 1;
        if (unmet_runs < 8)
            unmet_runs = 8;
        full_store_close(32'd0, 32'd0, 1'b0);
        full_store_close(32'd17, 32'd1023, 1'b0);
        full_store_close(32'(unmet_runs), 32'd513, 1'b0);
        full_store_close(32'd31, 32'd0, 1'b1);
        write_register(DRAIN_RUNS, 32'd8);
        write_register(DRAIN_AGE, 32'd1024);
        write_register(STORE_LIMIT, 32'd448);
        wait_answers();
    endtask

    task automatic full_inflight_table();
        /*verilator no_inline_task*/
        completions_paused = 1'b1;
        watermark_mode = WATERMARK_FIXED;
        watermark_value = next_lsn + 64'd1000;
        for (int index = 0; index < 150; index++)
            send_victim({random32()[7:0], random32()});
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_stream();
        wait_pages_settled(600);
        `EXPECT(CAPACITY, current_open == 64, ("%0d pages in flight with completions held back, expected 64", current_open))
        read_register(INFLIGHT_OCCUPANCY);
        wait_answers();
        completions_paused = 1'b0;
        drain_all("full in-flight table");
        next_lsn = watermark_value + 64'd1;
    endtask

    task automatic watermark_backwards();
        /*verilator no_inline_task*/
        logic [63:0] high;
        drain_all("before watermark");
        watermark_mode = WATERMARK_FIXED;
        high = watermark_value;
        cycles(20);
        read_register(WATERMARK_LOW);
        read_register(WATERMARK_HIGH);
        wait_answers();
        watermark_value = high - 64'd500;
        cycles(40);
        read_register(ERROR_STATUS);
        read_register(WATERMARK_LOW);
        read_register(WATERMARK_HIGH);
        wait_answers();
        watermark_value = high;
        cycles(30);
        write_register(ERROR_STATUS, 32'h10);
        read_register(ERROR_STATUS);
        wait_answers();
        // A lower value with watermark_valid low is not sampled
        watermark_level = 1'b0;
        watermark_value = high - 64'd900;
        cycles(30);
        read_register(ERROR_STATUS);
        wait_answers();
        watermark_value = high + 64'd10;
        cycles(5);
        watermark_level = 1'b1;
        cycles(30);
        read_register(WATERMARK_LOW);
        read_register(ERROR_STATUS);
        wait_answers();
    endtask

    task automatic stray_completions();
        /*verilator no_inline_task*/
        int vid;
        logic [6:0] tag;
        drain_all("before stray");
        stray_queue.push_back(7'h15);
        cycles(100);
        read_register(STRAY_COUNT);
        read_register(ERROR_STATUS);
        wait_answers();

        // Wrong generation for a tag in flight; the entry must stay held
        completions_paused = 1'b1;
        push_victim({random32()[7:0], random32()}, next_lsn, vid);
        next_lsn++;
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        while (victim_state[vid] != HANDED)
            @(posedge core_clk);
        tag = victim_tag[vid];
        stray_queue.push_back({~tag[6], tag[5:0]});
        cycles(100);
        focus_frame = victim_frame[vid];
        focus_valid = 1'b1;
        cycles(40);
        focus_valid = 1'b0;
        read_register(STRAY_COUNT);
        read_register(INFLIGHT_OCCUPANCY);
        wait_answers();
        completions_paused = 1'b0;
        drain_all("after stray");
        write_register(ERROR_STATUS, 32'h20);
        read_register(ERROR_STATUS);
        wait_answers();
    endtask

    task automatic malformed_beats();
        /*verilator no_inline_task*/
        logic [7:0] opcodes [3] = '{8'h01, 8'h80, 8'hFF};
        foreach (opcodes[index]) begin
            queue_malformed(opcodes[index], {random32()[7:0], random32()}, 16'hC000 + 16'(index));
            send_victim({random32()[7:0], random32()});
        end
        read_register(MALFORMED_COUNT);
        read_register(VICTIM_COUNT);
        read_register(ERROR_STATUS);
        write_register(ERROR_STATUS, 32'h08);
        read_register(ERROR_STATUS);
        read_register(MALFORMED_COUNT);
        wait_answers();
        drain_all("malformed");
    endtask

    task automatic status_backpressure();
        /*verilator no_inline_task*/
        status_ready_percent = 25;
        for (int index = 0; index < 60; index++) begin
            read_register(8'(random_range(0, 15)));
            send_victim({random32()[7:0], random32()});
        end
        wait_answers();
        status_ready_percent = 100;
        drain_all("status backpressure");
    endtask

    task automatic test_corners();
        /*verilator no_inline_task*/
        completion_delay_low  = 10.0;
        completion_delay_high = 120.0;
        reuse_percent        = 40;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;
        config_between_victims();
        drain_all("configuration");
        drain_rule_checks();
        equal_addresses();
        full_store_and_bin();
        full_store_cases();
        full_inflight_table();
        watermark_backwards();
        stray_completions();
        malformed_beats();
        status_backpressure();
        final_checks();
    endtask

    // ========================================================================
    // Test: full store
    // ========================================================================

    task automatic test_full_store();
        /*verilator no_inline_task*/
        extent_ready_percent = 80;
        status_ready_percent = 80;
        reuse_percent        = 30;
        full_store_cases();
        final_checks();
    endtask

    // ========================================================================
    // Test: SEC-DED error injection
    // ========================================================================

    task automatic error_case(int target, bit double_error);
        /*verilator no_inline_task*/
        int first;
        int dropped;
        int offered;
        drain_all("before injection");
        write_register(ERROR_INJECT, {28'd0, 1'b1, double_error, 2'(target)});
        wait_answers();
        first = victim_total;
        if (target == TARGET_RUN_BUFFER) begin
            for (int index = 0; index < 8; index++)
                send_victim({granule_in_bin(1), 5'(index * 4)});
        end
        else
            send_victim({granule_in_bin(2), 5'd12});
        if (double_error && target != TARGET_FIFO)
            for (int vid = first; vid < victim_total; vid++)
                may_drop[vid] = 1'b1;
        if (target == TARGET_RUN_BUFFER && double_error)
            stuck_slots = 1;
        if (target == TARGET_FIFO)
            error_event(double_error ? FIFO_ERROR_BIT : FIFO_CORRECTED_BIT, $realtime, NEVER);
        else if (double_error) begin
            error_event(target == TARGET_STORE ? STORE_ERROR_BIT : RUN_BUFFER_BIT, $realtime, NEVER);
            uncorrectable_high++;
        end
        else
            corrected_high++;
        drop_allowance = double_error && target != TARGET_FIFO ? 1 : 0;

        // The lone page must never be offered
        if (double_error && target == TARGET_FIFO) begin
            watermark_value = next_lsn;
            queue_config(FLUSH, 8'h00, 32'h0);
            wait_answers();
            lost_fifo_word(first, victim_total - 1, offered);
            `EXPECT(ERROR_CODES, offered == 0,
                    ("%0d pages offered after a double error in the extent FIFO word of a lone victim", offered))
            read_register(ERROR_STATUS);
            read_register(ERROR_INJECT);
            read_register(STORE_OCCUPANCY);
            wait_answers();
            return;
        end

        drain_all("after injection");
        cycles(400);
        wait_quiet("after injection");

        // Outcome
        if (target == TARGET_FIFO)
            error_settle(double_error ? FIFO_ERROR_BIT : FIFO_CORRECTED_BIT, $realtime);
        else if (double_error) begin
            error_settle(target == TARGET_STORE ? STORE_ERROR_BIT : RUN_BUFFER_BIT, $realtime);
            uncorrectable_low++;
        end
        else
            corrected_low++;
        if (inject_consumed)
            inject_armed = FREE;
        dropped = 0;
        for (int vid = first; vid < victim_total; vid++)
            if (victim_state[vid] == ACCEPTED)
                dropped++;
        `EXPECT(ERROR_CODES, dropped == (double_error && target != TARGET_FIFO ? 1 : 0),
                ("%0d pages dropped after a %s error in target %0d", dropped, double_error ? "double" : "single", target))
        read_register(ERROR_STATUS);
        read_register(CORRECTED_COUNT);
        read_register(UNCORRECTABLE_COUNT);
        read_register(STORE_OCCUPANCY);
        read_register(INFLIGHT_OCCUPANCY);
        read_register(ERROR_INJECT);
        write_register(ERROR_STATUS, 32'h7F);
        read_register(ERROR_STATUS);
        wait_answers();

        // A double error is fatal: the controller resets the core_clk domain
        if (double_error || target == TARGET_FIFO) begin
            random_reset(RESET_CORE, 20 * core_period);
            read_register(ERROR_STATUS);
            read_register(STORE_OCCUPANCY);
            read_register(CORRECTED_COUNT);
            wait_answers();
        end
        drop_allowance = 0;
    endtask

    // Gives the number of the victims offered before the stream stopped. If
    // the injection missed them all are offered, and ERROR_STATUS bit 2 must
    // then stay clear.
    task automatic lost_fifo_word(int first, int last, output int offered);
        /*verilator no_inline_task*/
        int count;
        int handed;
        count = last - first + 1;

        // Stop at the lost word. The pages before it must form a whole extent
        // on the stream, its last page with extent_tlast; the stream then
        // stays silent until the core_clk reset.
        wait_pages_settled(400);
        offered = seen_count(first, last);
        if (offered < count) begin
            error_settle(FIFO_ERROR_BIT, $realtime);
            stream_stopped = 1'b1;
            `EXPECT(EXTENT_SHAPE, !extent_open,
                    ("%0d pages before an uncorrectable extent FIFO word left without extent_tlast on the last of them",
                     extent_pages.size()))
        end
        else begin
            error_must[FIFO_ERROR_BIT] = NEVER;
            error_may[FIFO_ERROR_BIT]  = NEVER;
        end
        read_register(ERROR_STATUS);
        read_register(EXTENT_COUNT);
        wait_answers();

        // Reset, cut and resend
        random_reset(RESET_CORE, 20 * core_period);
        drain_all("after the lost word");
        handed = 0;
        for (int vid = first; vid < victim_total; vid++) begin
            if (handed_time[vid] < NEVER)
                handed++;
            `EXPECT(EXACTLY_ONCE, victim_state[vid] == COMPLETED || (victim_state[vid] == DEAD && handed_time[vid] >= NEVER),
                    ("victim %0d (address %h) ended in state %0d after a lost extent FIFO word", vid, victim_address[vid],
                     victim_state[vid]))
        end
        `EXPECT(EXACTLY_ONCE, handed == count,
                ("%0d pages handed off for %0d victims around a lost extent FIFO word", handed, count))
    endtask

    // The injection is armed a given number of cycles after the watermark
    // releases a 32-page extent, so that it takes a word part way along
    task automatic lost_word_in_extent(int delay, output int offered);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        int          first;
        drain_all("lost word start");
        next_lsn = watermark_value + 64'd1;
        granule  = granule_in_bin(random_range(0, bin_count - 1));
        first    = victim_total;
        for (int page = 31; page >= 0; page--)
            send_victim({granule, 5'(page)});
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_answers();
        cycles(20);

        watermark_value = next_lsn;
        cycles(delay);
        write_register(ERROR_INJECT, 32'h0000_000E);
        error_event(FIFO_ERROR_BIT, $realtime, NEVER);
        wait_answers();
        lost_fifo_word(first, victim_total - 1, offered);
    endtask

    task automatic test_secded();
        /*verilator no_inline_task*/
        int offered;
        int first_page;
        int middle;
        int last_page;
        completion_delay_low  = 10.0;
        completion_delay_high = 60.0;
        reuse_percent = 30;
        watermark_mode = WATERMARK_FIXED;
        for (int target = 0; target < 3; target++) begin
            error_case(target, 1'b0);
            error_case(target, 1'b1);
        end
        // Two single errors in a row are both counted
        error_case(TARGET_STORE, 1'b0);
        error_case(TARGET_RUN_BUFFER, 1'b0);

        phase("Extent FIFO double error along an extent");
        first_page = 0;
        middle     = 0;
        last_page  = 0;
        for (int delay = 16; delay <= 64; delay++) begin
            lost_word_in_extent(delay, offered);
            $display("NOTE injection %0d cycles after the watermark: %0d of 32 pages offered", delay, offered);
            if (offered == 0)
                first_page++;
            if (offered > 0 && offered < 31)
                middle++;
            if (offered == 31)
                last_page++;
        end
        `EXPECT(ERROR_CODES, first_page > 0 && middle > 0 && last_page > 0,
                ("the sweep stopped %0d extents at the first page, %0d part way and %0d at the last page",
                 first_page, middle, last_page))
        final_checks();
    endtask

    // ========================================================================
    // Test: design review cases and protocol model counterexamples
    // ========================================================================

    // R1: a victim with a high LSN reaches a bin in the cycle in which the
    // bin's closed generation becomes eligible.
    task automatic arrival_in_compare_cycle(int delay);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        logic [63:0] closed_lsn;
        int          bin;
        drain_all("compare cycle start");
        watermark_mode = WATERMARK_FIXED;
        bin = random_range(0, bin_count - 1);
        granule = granule_in_bin(bin);
        closed_lsn = next_lsn + 64'd10;
        watermark_value = closed_lsn - 64'd1;
        next_lsn = closed_lsn + 64'd1;
        for (int index = 0; index < 3; index++) begin
            int vid;
            push_victim({granule, 5'(index)}, closed_lsn - 64'(index), vid);
        end
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_answers();
        cycles(30);
        @(posedge core_clk);
        fork
            begin
                cycles(4);
                watermark_value = closed_lsn;
            end
            begin
                cycles(4 + delay - 1);
                send_victim({granule, 5'd20});
            end
        join
        cycles(600);
        drain_all("compare cycle end");
    endtask

    // L1 and the recovery counterexample: a core_clk reset while pages are at
    // the device and an extent is in progress; every reuse request during
    // recovery answers hold, stale completions are dropped.
    task automatic core_reset_mid_extent();
        /*verilator no_inline_task*/
        int stray_before;
        completion_delay_low  = 150.0;
        completion_delay_high = 250.0;
        extent_ready_percent  = 40;
        reuse_percent         = 100;
        watermark_mode  = WATERMARK_TRAIL;
        traffic_burst(800);
        core_reset_in_traffic(24 * core_period, 1'b1);
        extent_ready_percent = 100;
        traffic_burst(600);
        generator_stop = 1'b1;
        wait_stream();
        drain_all("core reset mid-extent");
        read_register(STRAY_COUNT);
        read_register(INFLIGHT_OCCUPANCY);
        wait_answers();
        completion_delay_low  = 10.0;
        completion_delay_high = 100.0;
    endtask

    // Two copies of one address sent before a core_clk reset are sent again
    // after it, and still leave in arrival order.
    task automatic resend_order();
        /*verilator no_inline_task*/
        logic [39:0] address;
        drain_all("resend order start");
        watermark_mode = WATERMARK_FIXED;
        address = {random32()[7:0], random32()};
        send_victim(address);
        send_victim({random32()[7:0], random32()});
        send_victim(address);
        wait_stream();
        cycles(10);
        random_reset(RESET_CORE, 20 * core_period);
        drain_all("resend order end");
    endtask

    // L2: dev_clk reset with the extent FIFO full and the hub stalled
    task automatic dev_reset_fifo_full();
        /*verilator no_inline_task*/
        drain_all("fifo full start");
        extent_manual       = 1'b1;
        extent_manual_ready = 1'b0;
        watermark_mode = WATERMARK_FIXED;
        for (int index = 0; index < 200; index++)
            send_victim({random32()[7:0], random32()});
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_stream();
        cycles(800);
        @(posedge dev_clk);
        #(0.37);
        apply_reset(RESET_DEV, 20 * dev_period);
        dev_cycles(5);
        extent_manual = 1'b0;
        drain_all("fifo full end");
        read_register(INFLIGHT_OCCUPANCY);
        wait_answers();
    endtask

    // A closed generation above the watermark must wait, also when it closes
    // just after the drain of the one before it has taken its last entry.
    task automatic stale_eligible(int pages, int delay);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        int          vid;
        drain_all("stale eligible start");
        watermark_mode = WATERMARK_FIXED;
        granule = granule_in_bin(random_range(0, bin_count - 1));
        watermark_value = next_lsn + 64'd40;
        for (int index = 0; index < pages; index++)
            send_victim({granule, 5'(index)});
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_answers();
        cycles(delay);
        push_victim({granule, 5'd30}, watermark_value + 64'd500, vid);
        queue_config(FLUSH, 8'h00, 32'h0);
        cycles(600);
        next_lsn = watermark_value + 64'd501;
        drain_all("stale eligible end");
    endtask

    // A victim with a high LSN reaches a bin in the cycles after a FLUSH has
    // closed the bin on a durable generation, while its compare runs.
    task automatic arrival_after_close(int delay);
        /*verilator no_inline_task*/
        logic [34:0] granule;
        logic [63:0] durable;
        int          vid;
        drain_all("arrival after close start");
        watermark_mode = WATERMARK_FIXED;
        granule = granule_in_bin(random_range(0, bin_count - 1));
        durable = next_lsn + 64'd100;
        watermark_value = durable;
        push_victim({granule, 5'd1}, durable, vid);
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_answers();
        cycles(delay);
        push_victim({granule, 5'd2}, durable + 64'd80, vid);
        cycles(600);
        next_lsn = durable + 64'd81;
        drain_all("arrival after close end");
    endtask

    // A completion inside the crossing when a core_clk reset comes must not
    // clear the entry that a later page takes with the same tag.
    task automatic completion_across_core_reset(int offset);
        /*verilator no_inline_task*/
        logic [39:0] address;
        int          first;
        int          second;
        int          waited;
        drain_all("completion across reset start");
        random_reset(RESET_CORE, 20 * core_period);
        drain_all("fresh table");
        completions_paused = 1'b1;
        address = {random32()[7:0], random32()};
        push_victim(address, next_lsn, first);
        next_lsn++;
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        while (device_vids.size() == 0)
            @(posedge dev_clk);
        #(completion_delay_high + 5.0);
        @(posedge dev_clk);
        fork
            begin
                #(7.1 * dev_period);
                completions_paused = 1'b0;
            end
            begin
                #((9.3 + offset) * dev_period);
                apply_reset(RESET_CORE, 16 * core_period);
            end
        join
        waited = 0;
        while (victim_state[first] != COMPLETED && waited < 2000) begin
            @(posedge dev_clk);
            waited++;
        end
        completions_paused = 1'b1;
        wait_recovery();

        // The same address again, in another frame, held at the device
        push_victim(address, next_lsn, second);
        next_lsn++;
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        waited = 0;
        while (victim_state[second] != HANDED && waited < 20000) begin
            @(posedge core_clk);
            waited++;
        end
        focus_frame = victim_frame[second];
        focus_valid = 1'b1;
        cycles(60);
        focus_valid = 1'b0;
        completions_paused = 1'b0;
        drain_all("completion across reset end");
        read_register(STRAY_COUNT);
        read_register(INFLIGHT_OCCUPANCY);
        wait_answers();
    endtask

    // A reset of both, with the controller and the device, while a page is at
    // the device: the frame answers free once the short recovery has ended.
    task automatic reset_both_device_busy();
        /*verilator no_inline_task*/
        int vid;
        drain_all("reset of both start");
        completions_paused = 1'b1;
        push_victim({random32()[7:0], random32()}, next_lsn, vid);
        next_lsn++;
        watermark_value = next_lsn;
        queue_config(FLUSH, 8'h00, 32'h0);
        while (victim_state[vid] != HANDED)
            @(posedge core_clk);
        focus_frame = victim_frame[vid];
        focus_valid = 1'b1;
        cycles(10);
        random_reset(RESET_BOTH, 16 * core_period);
        cycles(20);
        focus_valid = 1'b0;
        completions_paused = 1'b0;
        read_register(INFLIGHT_OCCUPANCY);
        read_register(STORE_OCCUPANCY);
        wait_answers();
        drain_all("reset of both end");
    endtask

    task automatic test_review();
        /*verilator no_inline_task*/
        int bin;
        completion_delay_low  = 10.0;
        completion_delay_high = 100.0;
        reuse_percent = 50;

        phase("R1: arrival in the compare cycle");
        for (int delay = -3; delay <= 4; delay++)
            arrival_in_compare_cycle(delay);

        phase("R2 and L4: equal addresses, region reuse and run-sequence wrap");
        write_register(DRAIN_RUNS, 32'd2);
        equal_addresses();
        write_register(DRAIN_RUNS, 32'd8);

        phase("R3 and L3: a full bin, then released");
        full_store_and_bin();

        phase("R5: one bin fed every two cycles, the watermark 100 cycles behind");
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;
        bin = random_range(0, bin_count - 1);
        begin
            real feed_start;
            feed_start = $realtime;
            for (int index = 0; index < 3000; index++) begin
                send_victim({granule_in_bin(bin), 5'(random_range(0, 31))});
                cycles(2);
            end
            wait_stream();
            $display("NOTE bin fed every two cycles took %0.0f cycles for 3000 victims",
                     (accept_time[victim_total - 1] - feed_start) / core_period);
        end
        drain_all("R5");

        phase("L1: core_clk reset mid-extent, reuse requests and stale completions");
        core_reset_mid_extent();
        resend_order();

        phase("L2: dev_clk reset with the extent FIFO full and extent_tready low");
        dev_reset_fifo_full();

        phase("B3: the single-bin bound");
        one_bin_stream("review_one_bin_cycles_per_page", 3000, bin, 1'b0);

        phase("Protocol model: arrival in the compare cycle");
        for (int delay = 0; delay <= 8; delay++)
            arrival_after_close(delay);

        phase("Protocol model: completion across a core_clk reset");
        for (int offset = -4; offset <= 6; offset++)
            completion_across_core_reset(offset);

        phase("Protocol model: reset of both with a page at the device");
        reset_both_device_busy();

        phase("Protocol model: stale eligible after a drain");
        for (int delay = 0; delay <= 16; delay++)
            stale_eligible(1, delay);
        for (int delay = 0; delay <= 32; delay += 8)
            stale_eligible(24, delay);

        phase("Protocol model: reuse requests across insert and clear");
        watermark_mode = WATERMARK_FIXED;
        for (int step = 0; step < 12; step++)
            focus_on_victim({granule_in_bin(step % bin_count), 5'(step)}, 2.0 + 0.41 * step);
        final_checks();
    endtask

    // ========================================================================
    // Test: capture mode
    // ========================================================================

    // Test inputs change 1 ns after a rising edge of scan_clk
    task automatic scan_step(int count = 1);
        /*verilator no_inline_task*/
        repeat (count) @(posedge scan_clk);
        #1.0;
    endtask

    // One launch and one capture pulse in each domain
    task automatic trigger_pair();
        /*verilator no_inline_task*/
        test_trigger_drive = 1'b1;
        scan_step();
        test_trigger_drive = 1'b0;
        scan_step();
    endtask

    // Every interface idle, so that no monitor counts a frozen handshake
    task automatic enter_capture();
        /*verilator no_inline_task*/
        reuse_percent = 0;
        while (request_offered || reuse_pending.size() > 0)
            @(posedge core_clk);
        extent_manual       = 1'b1;
        extent_manual_ready = 1'b0;
        cycles(4);
        scan_window = 1'b1;
        scan_step();
        test_mode_drive = 1'b1;
        scan_step();
    endtask

    task automatic leave_capture();
        /*verilator no_inline_task*/
        test_mode_drive = 1'b0;
        scan_step(2);
        scan_window   = 1'b0;
        extent_manual = 1'b0;
    endtask

    task automatic test_capture();
        /*verilator no_inline_task*/
        int  first;
        real stopped;
        real domain_cycles;
        completion_delay_low  = 20.0;
        completion_delay_high = 100.0;
        watermark_mode  = WATERMARK_FIXED;
        watermark_value = next_lsn + 64'd10000;
        write_register(DRAIN_AGE, 32'd600);
        wait_answers();

        // Without triggers the core_clk registers see no edge, so DRAIN_AGE
        // counts only the cycles outside capture mode
        first = victim_total;
        send_victim({granule_in_bin(random_range(0, bin_count - 1)), 5'd9});
        wait_stream();
        cycles(40);
        enter_capture();
        stopped = $realtime;
        scan_step(100);
        leave_capture();
        stopped = $realtime - stopped;
        wait_quiet("capture without triggers");
        domain_cycles = (seen_time[first] - accept_time[first] - stopped) / core_period;
        $display("NOTE page left %0.1f functional cycles after arrival, %0.1f ns in capture mode", domain_cycles, stopped);
        `EXPECT(TEST_MODE, domain_cycles >= 590.0,
                ("page left %0.1f functional cycles after arrival with DRAIN_AGE at 600 and %0.1f ns in capture mode",
                 domain_cycles, stopped))

        // In test mode core_rst_n reaches the reset pipeline directly: the
        // registers leave reset two pulses after it rises and the registered
        // reuse_request_ready rises one pulse later
        enter_capture();
        both_requested   = 1'b0;
        core_assert_time = $realtime;
        core_rst_n_drive = 1'b0;
        scan_step();
        repeat (10)
            trigger_pair();
        `EXPECT(TEST_MODE, !reuse_request_ready && !victim_tready,
                ("reuse_request_ready %b victim_tready %b after ten triggers with core_rst_n low in capture mode",
                 reuse_request_ready, victim_tready))
        core_release_time = $realtime;
        core_rst_n_drive  = 1'b1;
        scan_step();
        repeat (2)
            trigger_pair();
        `EXPECT(TEST_MODE, reuse_request_ready,
                ("reuse_request_ready low two triggers after core_rst_n rose in capture mode"))
        leave_capture();
        wait_recovery();

        // The reset in capture mode was a core_clk reset
        read_register(DRAIN_AGE);
        read_register(VICTIM_COUNT);
        wait_answers();
        reuse_percent = 20;
        traffic_burst(600);
        final_checks();
    endtask

    // ========================================================================
    // Test: extent boundary
    // ========================================================================

    logic [39:0] batch_addresses [$];
    logic [31:0] boundary_plan   [$];

    // Runs in either direction, so that the pages of a run also arrive in
    // the reverse of their order on the extent stream
    task automatic generate_boundary_mix(int count, int sequential_percent, int queue_limit);
        /*verilator no_inline_task*/
        int          remaining_run;
        bit          descending;
        logic [39:0] address;
        generator_sent = 0;
        remaining_run  = 0;
        descending     = 1'b0;
        address        = '0;
        while (generator_sent < count && !generator_stop) begin
            while (beat_queue.size() >= queue_limit && !generator_stop)
                @(posedge core_clk);
            if (generator_stop)
                break;
            if (remaining_run == 0 && generator_sent > 64 && chance(2)) begin
                send_victim(recent_addresses[random_range(0, 63)]);
                generator_sent++;
                continue;
            end
            if (remaining_run == 0) begin
                remaining_run = chance(sequential_percent) ? random_range(2, 48) : 1;
                descending    = chance(50);
                address       = {random32()[7:0], random32()};
            end
            send_victim(address);
            recent_addresses[generator_sent % 64] = address;
            generator_sent++;
            remaining_run--;
            address = descending ? address - 40'd1 : address + 40'd1;
        end
    endtask

    task automatic generate_walk(int count, logic [39:0] start, bit descending, int queue_limit);
        /*verilator no_inline_task*/
        logic [39:0] address;
        address = start;
        generator_sent = 0;
        while (generator_sent < count && !generator_stop) begin
            while (beat_queue.size() >= queue_limit)
                @(posedge core_clk);
            send_victim(address);
            generator_sent++;
            address = descending ? address - 40'd1 : address + 40'd1;
        end
    endtask

    // Settings from the plan written while a generator runs, each held for
    // a random time, some followed at once by another
    task automatic boundary_under_traffic(int hold_low, int hold_high);
        /*verilator no_inline_task*/
        int step;
        step = 0;
        while (generator_sent < generator_count && !generator_stop) begin
            cycles(random_range(hold_low, hold_high));
            if (generator_sent >= generator_count)
                break;
            write_register(EXTENT_BOUNDARY, boundary_plan[step % boundary_plan.size()]);
            if (chance(25)) begin
                cycles(random_range(2, 12));
                write_register(EXTENT_BOUNDARY, boundary_plan[(step + 5) % boundary_plan.size()]);
            end
            step++;
        end
        while (generator_sent < generator_count && !generator_stop)
            @(posedge core_clk);
        wait_stream();
    endtask

    task automatic traffic_at(string kind, int count, logic [39:0] start);
        /*verilator no_inline_task*/
        generator_stop  = 1'b0;
        generator_sent  = 0;
        generator_count = count;
        if (kind == "random")
            fork
                generate_boundary_mix(count, 50, 4);
            join_none
        else
            fork
                generate_walk(count, start, kind == "descending", 4);
            join_none
    endtask

    // Workload traffic at one setting, measured as in the workload run
    task automatic boundary_throughput(logic [31:0] value);
        /*verilator no_inline_task*/
        real   figure;
        int    stream;
        string name;
        stream = 16000;
        drain_all("throughput start");
        write_register(EXTENT_BOUNDARY, value);
        wait_answers();
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;
        handoff_times.delete();
        generator_stop  = 1'b0;
        generator_sent  = 0;
        generator_count = stream;
        fork
            generate_mixed(stream, -1, 50, 4);
        join_none
        while (generator_sent < stream) begin
            cycles(2500);
            if (generator_sent < stream)
                queue_config(READ, 8'(random_range(6, 16)), 32'h0);
        end
        wait_stream();
        name = $sformatf("cycles_per_page_k%0d", boundary_k(value));
        steady_figure(name, stream, last_accept_time, figure);
        `EXPECT(THROUGHPUT, figure > 0.0 && figure <= 2.0,
                ("%s: %0.3f core cycles per page at EXTENT_BOUNDARY %0d, the specification's limit is 2.0", name, figure,
                 value))
    endtask

    task automatic send_run(logic [39:0] start, int length, int order);
        /*verilator no_inline_task*/
        logic [39:0] run [$];
        logic [39:0] swap;
        int          pick;
        for (int index = 0; index < length; index++)
            run.push_back(start + 40'(index));
        if (order == 1)
            run.reverse();
        if (order == 2)
            for (int index = length - 1; index > 0; index--) begin
                pick      = random_range(0, index);
                swap      = run[index];
                run[index] = run[pick];
                run[pick]  = swap;
            end
        foreach (run[index]) begin
            send_victim(run[index]);
            batch_addresses.push_back(run[index]);
        end
    endtask

    function automatic int expected_extents(int k);
        logic [39:0] sorted [$];
        int          count;
        sorted = batch_addresses;
        sorted.sort();
        count = sorted.size();
        for (int index = 1; index < sorted.size(); index++)
            if (sorted[index] == sorted[index - 1] + 40'd1 && !boundary_between(k, sorted[index - 1]))
                count--;
        return count;
    endfunction

    // One bin with more runs than DRAIN_RUNS would allow, drained as one
    // generation, in address order and in extents as long as k = 5 allows
    task automatic boundary_large_generation(int count);
        /*verilator no_inline_task*/
        int          bin;
        int          extents_before;
        int          expected;
        logic [34:0] granules [4];
        logic [39:0] address;
        wait_quiet("large generation start");
        open_window();
        extents_before = extents_handed;
        write_register(EXTENT_BOUNDARY, 32'd5);
        batch_addresses.delete();
        bin = random_range(0, bin_count - 1);
        foreach (granules[index])
            granules[index] = granule_in_bin(bin);
        for (int index = 0; index < count; index++) begin
            address = {granules[random_range(0, 3)], 5'(random_range(0, 31))};
            send_victim(address);
            batch_addresses.push_back(address);
            if (index == 0) begin
                wait_stream();
                cycles(WINDOW_MARGIN + 8);
            end
        end
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet("large generation");
        expected = expected_extents(5);
        $display("NOTE one generation of %0d pages in bin %0d left in %0d extents", count, bin, extents_handed - extents_before);
        `EXPECT(BOUNDARY, extents_handed - extents_before == expected,
                ("one generation of %0d pages left in %0d extents, expected %0d", count, extents_handed - extents_before,
                 expected))
    endtask

    // Every close rule off, so each bin drains its batch as one generation
    // after the FLUSH, and every extent must be as long as the setting
    // allows. A second setting, if any, is written halfway.
    task automatic boundary_batch(logic [31:0] value, bit change, logic [31:0] second_value);
        /*verilator no_inline_task*/
        int          per_bin [10];
        int          extra   [10];
        int          extents_before;
        int          expected;
        int          length;
        bit          room;
        logic [39:0] start;
        wait_quiet("batch start");
        open_window();
        extents_before = extents_handed;
        write_register(EXTENT_BOUNDARY, value);
        batch_addresses.delete();
        for (int bin = 0; bin < 10; bin++)
            per_bin[bin] = 0;

        // One lone victim per bin takes the first cycles of the window
        for (int bin = 0; bin < bin_count; bin++) begin
            start = {granule_in_bin(bin), 5'(random_range(0, 31))};
            send_victim(start);
            batch_addresses.push_back(start);
            per_bin[bin]++;
        end
        wait_stream();
        cycles(WINDOW_MARGIN + 8);

        for (int run = 0; run < 16; run++) begin
            if (change && run == 8)
                write_register(EXTENT_BOUNDARY, second_value);
            start  = {random32()[7:0], random32()};
            length = random_range(1, 40);
            for (int bin = 0; bin < 10; bin++)
                extra[bin] = 0;
            for (int index = 0; index < length; index++)
                extra[bin_of(start + 40'(index))]++;
            room = 1'b1;
            for (int bin = 0; bin < bin_count; bin++)
                if (per_bin[bin] + extra[bin] + 1 > 72)
                    room = 1'b0;
            if (!room)
                continue;
            send_run(start, length, random_range(0, 2));
            if (chance(30)) begin
                start = start + 40'(random_range(0, length - 1));
                send_victim(start);
                batch_addresses.push_back(start);
                extra[bin_of(start)]++;
            end
            for (int bin = 0; bin < 10; bin++)
                per_bin[bin] += extra[bin];
        end
        for (int index = 0; index < 24; index++) begin
            start = {random32()[7:0], random32()};
            if (per_bin[bin_of(start)] >= 72)
                continue;
            send_victim(start);
            batch_addresses.push_back(start);
            per_bin[bin_of(start)]++;
        end
        queue_config(FLUSH, 8'h00, 32'h0);
        wait_quiet("batch");

        $display("NOTE batch at EXTENT_BOUNDARY %0d%s: %0d pages in %0d extents", value,
                 change ? $sformatf(" then %0d", second_value) : "", batch_addresses.size(), extents_handed - extents_before);
        if (!change) begin
            expected = expected_extents(boundary_k(value));
            `EXPECT(BOUNDARY, extents_handed - extents_before == expected,
                    ("%0d pages at EXTENT_BOUNDARY %0d left in %0d extents, expected %0d", batch_addresses.size(), value,
                     extents_handed - extents_before, expected))
        end
    endtask

    task automatic test_boundary();
        /*verilator no_inline_task*/
        logic [31:0] steady [4] = '{32'd0, 32'd2, 32'd4, 32'd5};
        completion_delay_low  = 20.0;
        completion_delay_high = 100.0;
        reuse_percent   = 30;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;

        phase("EXTENT_BOUNDARY as a register");
        read_register(EXTENT_BOUNDARY);
        for (int value = 0; value < 8; value++) begin
            write_register(EXTENT_BOUNDARY, 32'(value));
            read_register(EXTENT_BOUNDARY);
        end
        write_register(EXTENT_BOUNDARY, 32'hFFFF_FFF9);
        read_register(EXTENT_BOUNDARY);
        write_register(EXTENT_BOUNDARY, 32'h0000_000E);
        read_register(EXTENT_BOUNDARY);
        read_register(8'h11);
        write_register(8'h11, 32'd2);
        read_register(8'hFF);
        write_register(EXTENT_BOUNDARY, 32'd5);
        read_register(EXTENT_BOUNDARY);
        wait_answers();

        phase("Throughput at k = 0 and k = 4");
        boundary_throughput(32'd0);
        boundary_throughput(32'd4);

        phase("One generation per bin at each setting");
        drain_all("batches start");
        write_register(DRAIN_RUNS, 32'd0);
        write_register(DRAIN_AGE, 32'd0);
        write_register(STORE_LIMIT, 32'd0);
        wait_answers();
        watermark_mode  = WATERMARK_FIXED;
        watermark_value = next_lsn + 64'd100000;
        begin
            logic [31:0] values [8] = '{32'd5, 32'd0, 32'd2, 32'd4, 32'd6, 32'd7, 32'd1, 32'd3};
            foreach (values[index])
                boundary_batch(values[index], 1'b0, 32'd0);
        end
        boundary_batch(32'd5, 1'b1, 32'd2);
        boundary_batch(32'd0, 1'b1, 32'd4);
        for (int round = 0; round < 3; round++)
            boundary_large_generation(100);
        wait_quiet("batches end");
        write_register(DRAIN_RUNS, 32'd8);
        write_register(DRAIN_AGE, 32'd1024);
        write_register(STORE_LIMIT, 32'd448);
        wait_answers();
        next_lsn        = watermark_value + 64'd1;
        watermark_mode  = WATERMARK_TRAIL;
        watermark_trail = 100;

        phase("Settings 0, 2, 4 and 5 held under random and sequential traffic");
        foreach (steady[index]) begin
            write_register(EXTENT_BOUNDARY, steady[index]);
            traffic_at("random", 900, '0);
            wait (generator_sent == generator_count);
            wait_stream();
            traffic_at("descending", 350, {random32()[7:0], random32()});
            wait (generator_sent == generator_count);
            wait_stream();
            traffic_at("ascending", 250, {random32()[7:0], random32()});
            wait (generator_sent == generator_count);
            wait_stream();
        end

        phase("Settings changed under random traffic");
        extent_ready_percent = 70;
        status_ready_percent = 80;
        boundary_plan = '{32'd0, 32'd2, 32'd4, 32'd5, 32'd2, 32'd0, 32'd5, 32'd4, 32'd6, 32'd3, 32'd7, 32'd1};
        traffic_at("random", 5000, '0);
        boundary_under_traffic(150, 1200);

        phase("Settings changed under sequential traffic");
        traffic_at("ascending", 2000, {random32()[7:0], random32()});
        boundary_under_traffic(100, 600);
        traffic_at("descending", 2000, {random32()[7:0], random32()});
        boundary_under_traffic(100, 600);

        phase("core_clk reset restores k = 5");
        extent_ready_percent = 100;
        status_ready_percent = 100;
        write_register(EXTENT_BOUNDARY, 32'd3);
        traffic_burst(800);
        core_reset_in_traffic(24 * core_period, 1'b0);
        traffic_burst(800);
        generator_stop = 1'b1;
        wait_stream();
        final_checks();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        test_name = "workload";
        seed = 1;
        core_period = 1.25;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        dev_period  = 1.0;
        scan_period = 10.0;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
        void'(random32());
        dev_phase = real'(random_range(1, 999)) / 1000.0;
        if (int'(dev_phase * 1000.0) % 125 == 0)
            dev_phase = dev_phase + 0.013;
        run_limit_ns = 400000.0;
        $display("NOTE test %s seed %0d core period %0.3f ns dev period %0.3f ns dev phase %0.3f ns",
                 test_name, seed, core_period, dev_period, dev_phase);

        // Functional mode, test inputs at 0
        test_mode_drive  = 1'b0;
        test_scan_enable = 1'b0;
        test_trigger_drive = 1'b0;
        test_scan_in     = '0;
        victim_tvalid       = 1'b0;
        victim_tdata        = '0;
        victim_tuser        = 1'b0;
        status_tready       = 1'b0;
        reuse_request_valid = 1'b0;
        reuse_request_frame = '0;
        watermark_valid     = 1'b0;
        watermark_lsn       = '0;
        completion_valid    = 1'b0;
        completion_tag      = '0;
        extent_tready       = 1'b0;

        // Bench state
        for (int frame = 0; frame < 65536; frame++) begin
            frame_current[frame]  = -1;
            frame_previous[frame] = -1;
            answer_vid[frame]     = -1;
        end
        for (int frame = 0; frame < 16384; frame++)
            free_frames.push_back(frame);
        for (int index = 0; index < 64; index++)
            index_owner[index] = -1;
        next_lsn = 64'h0000_0042_0000_1000;
        watermark_value = next_lsn - 64'd1;
        watermark_level = 1'b1;
        watermark_mode = WATERMARK_FIXED;
        watermark_trail = 100;
        status_ready_percent = 100;
        extent_ready_percent = 100;
        victim_gap_percent = 0;
        completion_delay_low  = 20.0;
        completion_delay_high = 100.0;
        first_accept_time = NEVER;
        last_completion_time = -NEVER;
        last_seen_time = -NEVER;
        last_core_release = 0.0;
        recovery_end_time = NEVER;
        for (int bit_index = 0; bit_index < 7; bit_index++)
            error_until[bit_index] = -NEVER;
        bin_count = 8;
        reset_register_model(0.0);
        boundary_restart();

        for (int kind = 0; kind < CLASS_COUNT; kind++)
            class_required[kind] = 1'b1;
        class_required[DRAIN_RULES] = test_name == "corners" || test_name == "full_store";
        class_required[THROUGHPUT]  = test_name == "workload" || test_name == "sequential" || test_name == "one_bin"
                                      || test_name == "review" || test_name == "boundary";
        class_required[ERROR_CODES] = test_name == "secded";
        class_required[TEST_MODE]   = test_name == "capture";
        class_required[CAPACITY]    = 1'b1;
        class_required[HANDSHAKE]   = test_name != "workload" && test_name != "sequential" && test_name != "one_bin"
                                      && test_name != "secded" && test_name != "capture";
        class_required[ADDRESS_ORDER] = test_name != "sequential";
        class_required[RECOVERY]    = test_name == "resets" || test_name == "reset_min" || test_name == "review"
                                      || test_name == "secded" || test_name == "reset_spacing";

        power_on();

        // IDENT gives NUM_BINS, which the address patterns need
        queue_config(READ, IDENT, 32'h0);
        while (answers_total == 0 && core_cycle < 5000)
            @(posedge core_clk);
        if (answers_total == 0) begin
            `EXPECT(LIVENESS, 1'b0, ("no answer to the first READ of IDENT"))
            finish_run();
        end
        bin_count = int'(last_answer_data[15:8]);
        `EXPECT(REGISTERS, bin_count >= 6 && bin_count <= 10, ("IDENT gives %0d bins", bin_count))
        if (bin_count < 6 || bin_count > 10)
            bin_count = 8;
        $display("NOTE %0d bins", bin_count);
        bin_count_known = 1'b1;

        case (test_name)
            "workload":      test_workload();
            "sequential":    test_sequential();
            "one_bin":       test_one_bin();
            "resets":        test_resets();
            "reset_min":     test_reset_min();
            "reuse":         test_reuse();
            "corners":       test_corners();
            "secded":        test_secded();
            "review":        test_review();
            "capture":       test_capture();
            "boundary":      test_boundary();
            "reset_spacing": test_reset_spacing();
            "full_store":    test_full_store();
            default: begin
                $display("ERROR unknown test %s", test_name);
                class_failed[LIVENESS]++;
            end
        endcase
        finish_run();
    end

    /* verilator lint_on IMPURE */

    `undef EXPECT

endmodule
