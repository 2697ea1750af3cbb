// ============================================================================
// xcheck_tb.sv : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real CORE_PERIOD   = 1.25;
    localparam real DEV_PERIOD    = 1.00;
    localparam real SCAN_PERIOD   = 10.0;
    localparam real DRIVE_DELAY   = 0.10;
    localparam real SAMPLE_MARGIN = 0.05;

    localparam int RESET_CYCLES      = 16;
    localparam int IDLE_BEFORE       = 200;
    localparam int IDLE_AFTER        = 300;
    localparam int VICTIMS           = 8;
    localparam int REUSE_REQUESTS    = 3;
    localparam int DRAIN_LIMIT       = 4000;
    localparam int ERROR_PRINT_LIMIT = 10;

    localparam logic [7:0]  READ      = 8'h01;
    localparam logic [7:0]  FLUSH     = 8'h03;
    localparam logic [7:0]  IDENT     = 8'h00;
    localparam logic [63:0] WATERMARK = 64'h0000_0000_0000_1000;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk = 1'b0;
    logic dev_clk = 1'b0;
    logic scan_clk = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #(DEV_PERIOD / 2) dev_clk = !dev_clk;
    always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

    // ========================================================================
    // Design
    // ========================================================================

    logic          core_rst_n = 1'b1;
    logic          dev_rst_n = 1'b1;
    logic          test_mode = 1'b0;
    logic          test_scan_enable = 1'b0;
    logic          test_trigger = 1'b0;
    logic [10:0]   test_scan_in = '0;
    logic [10:0]   test_scan_out;
    logic          victim_tvalid = 1'b0;
    logic          victim_tready;
    logic [127:0]  victim_tdata = '0;
    logic          victim_tuser = 1'b0;
    logic          status_tvalid;
    logic          status_tready = 1'b1;
    logic [63:0]   status_tdata;
    logic          reuse_request_valid = 1'b0;
    logic          reuse_request_ready;
    logic [15:0]   reuse_request_frame = '0;
    logic          reuse_response_valid;
    logic          reuse_response_hold;
    logic          watermark_valid = 1'b0;
    logic [63:0]   watermark_lsn = '0;
    logic          completion_valid = 1'b0;
    logic          completion_ready;
    logic [6:0]    completion_tag = '0;
    logic          extent_tvalid;
    logic          extent_tready = 1'b1;
    logic [127:0]  extent_tdata;
    logic          extent_tlast;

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
    // Checks
    // ========================================================================

    // Checked outputs
    localparam int VICTIM_TREADY        = 0;
    localparam int STATUS_TVALID        = 1;
    localparam int REUSE_REQUEST_READY  = 2;
    localparam int REUSE_RESPONSE_VALID = 3;
    localparam int REUSE_RESPONSE_HOLD  = 4;
    localparam int STATUS_TDATA         = 5;
    localparam int COMPLETION_READY     = 6;
    localparam int EXTENT_TVALID        = 7;
    localparam int EXTENT_TLAST         = 8;
    localparam int EXTENT_TDATA         = 9;
    localparam int OUTPUTS              = 10;

    string output_names [OUTPUTS] = '{
        "victim_tready", "status_tvalid", "reuse_request_ready", "reuse_response_valid",
        "reuse_response_hold", "status_tdata while status_tvalid",
        "completion_ready", "extent_tvalid", "extent_tlast", "extent_tdata while extent_tvalid"
    };

    bit  checking = 1'b0;
    int  errors = 0;
    int  unknown_samples [OUTPUTS];
    real first_unknown [OUTPUTS];
    real last_unknown [OUTPUTS];
    int  scan_unknown [11];
    int  core_samples = 0;
    int  dev_samples = 0;
    int  status_answers = 0;
    int  reuse_answers = 0;
    int  hold_answers = 0;
    int  pages = 0;
    int  extents = 0;
    int  completions = 0;

    task automatic check_known(input int index, input logic [127:0] value, input bit unknown);
        if (unknown) begin
            if (errors < ERROR_PRINT_LIMIT) begin
                $display("ERROR %0.3f ns: %s is unknown (%0h)", $realtime, output_names[index], value);
            end
            if (unknown_samples[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            last_unknown[index] = $realtime;
            unknown_samples[index]++;
            errors++;
        end
    endtask

    // Outputs are registered on the rising edge, so each one is sampled just
    // before the next rising edge of its clock, where the receiver takes it.
    always @(posedge core_clk) begin
        #(CORE_PERIOD - SAMPLE_MARGIN);
        if (checking) begin
            core_samples++;
            check_known(VICTIM_TREADY, victim_tready, (^victim_tready) === 1'bx);
            check_known(STATUS_TVALID, status_tvalid, (^status_tvalid) === 1'bx);
            check_known(REUSE_REQUEST_READY, reuse_request_ready, (^reuse_request_ready) === 1'bx);
            check_known(REUSE_RESPONSE_VALID, reuse_response_valid, (^reuse_response_valid) === 1'bx);
            check_known(REUSE_RESPONSE_HOLD, reuse_response_hold, (^reuse_response_hold) === 1'bx);
            for (int chain = 0; chain < 10; chain++) begin
                scan_unknown[chain] += (test_scan_out[chain] !== 1'b0 && test_scan_out[chain] !== 1'b1);
            end
            check_known(STATUS_TDATA, status_tdata, status_tvalid === 1'b1 && (^status_tdata) === 1'bx);
            if (status_tvalid === 1'b1 && status_tready === 1'b1) begin
                status_answers++;
            end
            if (reuse_response_valid === 1'b1) begin
                reuse_answers++;
                hold_answers += (reuse_response_hold === 1'b1);
            end
        end
    end

    always @(posedge dev_clk) begin
        #(DEV_PERIOD - SAMPLE_MARGIN);
        if (checking) begin
            dev_samples++;
            check_known(COMPLETION_READY, completion_ready, (^completion_ready) === 1'bx);
            check_known(EXTENT_TVALID, extent_tvalid, (^extent_tvalid) === 1'bx);
            check_known(EXTENT_TLAST, extent_tlast, (^extent_tlast) === 1'bx);
            scan_unknown[10] += (test_scan_out[10] !== 1'b0 && test_scan_out[10] !== 1'b1);
            check_known(EXTENT_TDATA, extent_tdata, extent_tvalid === 1'b1 && (^extent_tdata) === 1'bx);
        end
    end

    // ========================================================================
    // Device side
    // ========================================================================

    // Each page beat taken is completed a few dev cycles later
    logic [6:0] tag_queue [$];

    always @(posedge dev_clk) begin
        if (extent_tvalid === 1'b1 && extent_tready === 1'b1) begin
            pages++;
            tag_queue.push_back(extent_tdata[62:56]);
            if (extent_tlast === 1'b1) begin
                extents++;
            end
        end
    end

    initial begin
        forever begin
            @(posedge dev_clk);
            if (tag_queue.size() > 0 && checking) begin
                repeat (4) @(posedge dev_clk);
                #(DRIVE_DELAY);
                completion_valid = 1'b1;
                completion_tag = tag_queue.pop_front();
                do begin
                    @(posedge dev_clk);
                end while (completion_ready !== 1'b1);
                completions++;
                #(DRIVE_DELAY);
                completion_valid = 1'b0;
                completion_tag = '0;
            end
        end
    end

    // ========================================================================
    // Core side
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
        #(DRIVE_DELAY);
    endtask

    // One beat, held until accepted
    task automatic send_beat(input logic user, input logic [127:0] data);
        victim_tvalid = 1'b1;
        victim_tuser = user;
        victim_tdata = data;
        do begin
            @(posedge core_clk);
        end while (victim_tready !== 1'b1);
        #(DRIVE_DELAY);
        victim_tvalid = 1'b0;
        victim_tuser = 1'b0;
        victim_tdata = '0;
    endtask

    task automatic send_victim(input logic [39:0] address, input logic [15:0] frame, input logic [63:0] lsn);
        send_beat(1'b0, {8'h00, lsn, frame, address});
    endtask

    task automatic send_config(input logic [7:0] opcode, input logic [7:0] register_index);
        send_beat(1'b1, {opcode, 80'h0, register_index, 32'h0});
    endtask

    task automatic reuse_request(input logic [15:0] frame);
        reuse_request_valid = 1'b1;
        reuse_request_frame = frame;
        do begin
            @(posedge core_clk);
        end while (reuse_request_ready !== 1'b1);
        #(DRIVE_DELAY);
        reuse_request_valid = 1'b0;
        reuse_request_frame = '0;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int waited;

        // Both resets together, for the minimum length in each clock
        core_cycles(4);
        core_rst_n = 1'b0;
        dev_rst_n = 1'b0;
        fork
            repeat (RESET_CYCLES) @(posedge core_clk);
            repeat (RESET_CYCLES) @(posedge dev_clk);
        join
        checking = 1'b1;
        #(DRIVE_DELAY);
        core_rst_n = 1'b1;
        dev_rst_n = 1'b1;
        $display("NOTE %0.3f ns: resets released, checking from here", $realtime);

        // Idle
        core_cycles(IDLE_BEFORE);

        // A few victims in three bins, an answer, a reuse check and a flush
        watermark_valid = 1'b1;
        watermark_lsn = WATERMARK;
        core_cycles(4);
        for (int n = 0; n < VICTIMS / 2; n++) begin
            send_victim(40'h100 + 40'(n), 16'(n + 1), 64'(n + 1));
        end
        for (int n = 0; n < VICTIMS / 4; n++) begin
            send_victim(40'h200 + 40'(n), 16'(n + 11), 64'(n + 11));
        end
        for (int n = 0; n < VICTIMS / 4; n++) begin
            send_victim(40'h45 + 40'(2 * n), 16'(n + 21), 64'(n + 21));
        end
        send_config(READ, IDENT);
        reuse_request(16'd1);
        send_config(FLUSH, 8'h00);

        // Drain, with reuse checks while a frame is held and after it is free
        waited = 0;
        while (pages == 0 && waited < DRAIN_LIMIT) begin
            core_cycles(1);
            waited++;
        end
        reuse_request(16'd1);
        while (completions < VICTIMS && waited < DRAIN_LIMIT) begin
            core_cycles(1);
            waited++;
        end
        core_cycles(16);
        reuse_request(16'd1);

        // Idle
        core_cycles(IDLE_AFTER);
        checking = 1'b0;

        // Verdict
        $display("NOTE %0d core and %0d dev samples, %0d status answers, %0d reuse answers (%0d hold)",
                 core_samples, dev_samples, status_answers, reuse_answers, hold_answers);
        $display("NOTE %0d pages in %0d extents handed off, %0d completions", pages, extents, completions);
        if (pages != VICTIMS || completions != VICTIMS || status_answers != 2 || reuse_answers != REUSE_REQUESTS) begin
            $display("ERROR traffic did not reach every output: %0d of %0d pages, %0d status answers, %0d reuse answers",
                     pages, VICTIMS, status_answers, reuse_answers);
            errors++;
        end
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_samples[index] > 0) begin
                $display("ERROR %s unknown in %0d samples, from %0.3f ns to %0.3f ns",
                         output_names[index], unknown_samples[index], first_unknown[index], last_unknown[index]);
            end
        end
        // Outside shift mode a scan output shows the last flip-flop of its
        // chain, which has no reset, so it is counted but not judged.
        for (int chain = 0; chain < 11; chain++) begin
            if (scan_unknown[chain] > 0) begin
                $display("NOTE test_scan_out[%0d] unknown in %0d samples", chain, scan_unknown[chain]);
            end
        end
        if (errors > 0) begin
            $display("XCHECK FAIL (%0d errors)", errors);
            $fatal(1);
        end
        $display("XCHECK PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(200_000.0);
        $display("ERROR watchdog at %0.3f ns", $realtime);
        $display("XCHECK FAIL");
        $fatal(1);
    end

endmodule
