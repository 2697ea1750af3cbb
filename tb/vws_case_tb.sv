// ============================================================================
// vws_case_tb.sv : replay of the reference model's cases
// ============================================================================

`timescale 1ns/1ps

module vws_case_tb;

    // ========================================================================
    // Case image layout
    // ========================================================================

    localparam int IMAGE_WORDS   = 16384;
    localparam int BENCH_WORD    = IMAGE_WORDS - 1;
    localparam int MAX_BINS      = 16;
    localparam int RESET_CYCLES  = 24;
    localparam int SETTLE_CYCLES = 64;
    localparam int STALL_LIMIT   = 3000;
    localparam int HOLD_CYCLES   = 32;
    localparam int BEHIND_LIMIT  = 3;
    localparam int RESET_QUIET   = 18;
    localparam int CROSSING_SIZE = 8;
    localparam int CROSSING_TIME = 80;

    localparam logic [7:0] KIND_HEADER      = 8'h01;
    localparam logic [7:0] KIND_BEAT        = 8'h10;
    localparam logic [7:0] KIND_WATERMARK   = 8'h11;
    localparam logic [7:0] KIND_WAIT        = 8'h12;
    localparam logic [7:0] KIND_SYNC        = 8'h13;
    localparam logic [7:0] KIND_REUSE       = 8'h14;
    localparam logic [7:0] KIND_COMPLETIONS = 8'h15;
    localparam logic [7:0] KIND_STRAY       = 8'h16;
    localparam logic [7:0] KIND_IDLE        = 8'h17;
    localparam logic [7:0] KIND_STATUS      = 8'h20;
    localparam logic [7:0] KIND_PAGE        = 8'h21;
    localparam logic [7:0] KIND_END         = 8'hFF;

    logic [255:0] image [IMAGE_WORDS];

    int bin_total;
    int step_count;
    int status_count;
    int page_count;
    int page_first;
    int bin_pages [MAX_BINS][$];

    // ========================================================================
    // Settings
    // ========================================================================

    real   core_period;
    int    seed;
    int    gap_percent;
    int    backpressure_percent;
    int    error_limit;
    bit    trace;
    string case_list;
    string case_folder;
    string case_name;

    initial begin
        core_period = 1.25;
        seed = 1;
        gap_percent = 0;
        backpressure_percent = 0;
        error_limit = 10;
        case_list = "equal_address";
        case_folder = "tests/cases";
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gaps=%d", gap_percent));
        void'($value$plusargs("backpressure=%d", backpressure_percent));
        void'($value$plusargs("cases=%s", case_list));
        void'($value$plusargs("case_dir=%s", case_folder));
        void'($value$plusargs("max_errors=%d", error_limit));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
    end

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk = 1'b0;
    logic dev_clk  = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        #0.01;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // dev_clk starts off phase so that the two clocks rarely share an edge
    initial begin
        #0.37;
        forever #0.5 dev_clk = ~dev_clk;
    end

    initial forever #5.0 scan_clk = ~scan_clk;

    // ========================================================================
    // Design
    // ========================================================================

    logic         core_rst_n = 1'b0;
    logic         dev_rst_n  = 1'b0;
    logic         resetting  = 1'b1;

    logic         victim_tvalid = 1'b0;
    logic         victim_tready;
    logic [127:0] victim_tdata  = '0;
    logic         victim_tuser  = 1'b0;
    logic         status_tvalid;
    logic         status_tready = 1'b0;
    logic [63:0]  status_tdata;
    logic         reuse_request_valid = 1'b0;
    logic         reuse_request_ready;
    logic [15:0]  reuse_request_frame = '0;
    logic         reuse_response_valid;
    logic         reuse_response_hold;
    logic         watermark_valid = 1'b0;
    logic [63:0]  watermark_lsn   = '0;
    logic         completion_valid = 1'b0;
    logic         completion_ready;
    logic [6:0]   completion_tag   = '0;
    logic         extent_tvalid;
    logic         extent_tready = 1'b0;
    logic [127:0] extent_tdata;
    logic         extent_tlast;
    logic [10:0]  test_scan_out;

    sandpiper_vws dut (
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
        .extent_tlast         (extent_tlast),
        .core_clk             (core_clk),
        .dev_clk              (dev_clk),
        .scan_clk             (scan_clk),
        .core_rst_n           (core_rst_n),
        .dev_rst_n            (dev_rst_n),
        .test_mode            (1'b0),
        .test_scan_enable     (1'b0),
        .test_trigger         (1'b0),
        .test_scan_in         (11'b0),
        .test_scan_out        (test_scan_out)
    );

    // ========================================================================
    // Failure reporting
    // ========================================================================

    int errors   = 0;
    int progress = 0;

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    endtask

    task automatic fail(string message);
        errors = errors + 1;
        $display("ERROR %0t %s: %s", $realtime, case_name, message);
        if (errors >= error_limit) begin
            finish_run();
        end
    endtask

    // ========================================================================
    // Victim stream driver
    // ========================================================================

    int beat_queue [$];
    bit beat_active    = 1'b0;
    int beat_index     = 0;
    int beat_gap       = 0;
    int beats_accepted = 0;
    realtime offered_at = 0.0;
    int watermark_epoch;
    realtime watermark_at = 0.0;

    // Victim waiting for room in its bin, and the well-formed beats accepted behind it
    int waiting_epoch = 0;
    int waiting_line  = 0;
    int behind_count  = 0;

    // Configuration beat whose answer is still due
    int answers_due     = 0;
    int answer_line     = 0;
    bit answer_reported = 1'b0;

    always @(posedge core_clk) begin
        if (resetting) begin
            beat_active = 1'b0;
            beat_gap = 0;
            waiting_epoch = 0;
            answers_due = 0;
            victim_tvalid <= 1'b0;
        end
        else begin
            // victim_tready stays low from the cycle after a configuration beat is
            // accepted up to and including the cycle in which its answer is accepted
            if (answers_due > 0 && victim_tready && !answer_reported) begin
                fail($sformatf("victim_tready high before the answer to the configuration beat of line %0d was accepted",
                               answer_line));
                answer_reported = 1'b1;
            end
            if (status_tvalid && status_tready && answers_due > 0) begin
                answers_due = answers_due - 1;
            end

            // The waiting victim cannot enter before the watermark that frees it has been driven
            if (waiting_epoch != 0 && watermark_epoch >= waiting_epoch && $realtime > watermark_at) begin
                waiting_epoch = 0;
            end

            if (beat_active && victim_tvalid && victim_tready) begin
                // A malformed beat is dropped at decode and takes no place in ingress
                if (waiting_epoch != 0 && (image[beat_index][128] || image[beat_index][127:120] == 8'h00)) begin
                    behind_count = behind_count + 1;
                    if (behind_count == BEHIND_LIMIT + 1) begin
                        fail($sformatf("line %0d: %0d well-formed beats accepted behind the victim of line %0d while it waits for room in its bin",
                                       image[beat_index][223:192], behind_count, waiting_line));
                    end
                end
                if (image[beat_index][191:160] != 0 && !image[beat_index][129]) begin
                    waiting_epoch = int'(image[beat_index][191:160]);
                    waiting_line = int'(image[beat_index][223:192]);
                    behind_count = 0;
                end
                if (image[beat_index][128]) begin
                    answers_due = answers_due + 1;
                    answer_line = int'(image[beat_index][223:192]);
                    answer_reported = 1'b0;
                end
                beat_active = 1'b0;
                beats_accepted = beats_accepted + 1;
                progress = progress + 1;
            end
            if (!beat_active) begin
                if (beat_gap > 0) begin
                    beat_gap = beat_gap - 1;
                    victim_tvalid <= 1'b0;
                end
                else if (beat_queue.size() > 0) begin
                    beat_index = beat_queue.pop_front();
                    victim_tdata <= image[beat_index][127:0];
                    victim_tuser <= image[beat_index][128];
                    victim_tvalid <= 1'b1;
                    beat_active = 1'b1;
                    offered_at = $realtime;
                    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                        beat_gap = $urandom_range(3, 1);
                    end
                end
                else begin
                    victim_tvalid <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Status answers
    // ========================================================================

    typedef struct packed {
        logic [63:0] data;
        logic [63:0] mask;
        logic [31:0] line;
        logic        capture;
    } status_expect_t;

    status_expect_t status_plan [$];
    logic [63:0]    captured_status;

    always @(posedge core_clk) begin
        if (!resetting && status_tvalid && status_tready) begin
            if (status_plan.size() == 0) begin
                fail($sformatf("status answer 0x%016h with no configuration beat", status_tdata));
            end
            else begin
                status_expect_t expected;
                expected = status_plan.pop_front();
                if (expected.capture) begin
                    captured_status = status_tdata;
                end
                else if (((status_tdata ^ expected.data) & expected.mask) != 64'h0) begin
                    fail($sformatf("line %0d: status 0x%016h, expected 0x%016h under mask 0x%016h",
                                   expected.line, status_tdata, expected.data, expected.mask));
                end
            end
            progress = progress + 1;
        end
        status_tready <= ($urandom_range(99) >= backpressure_percent);
    end

    // ========================================================================
    // Extent stream
    // ========================================================================

    int          page_next [MAX_BINS];
    int          bin_handed [MAX_BINS];
    int          handed_off;
    int          extent_length;
    logic [39:0] extent_address;
    int          extent_bin;
    logic [6:0]  extent_tags [$];
    logic [63:0] watermark_highest;
    longint      dev_cycle = 0;

    // Completions due, one entry per page
    logic [6:0]  completion_tags [$];
    longint      completion_due [$];
    bit          completion_stray [$];
    bit          completion_busy = 1'b0;
    bit          withholding;

    task automatic check_page();
        logic [39:0]  address;
        logic [15:0]  frame;
        logic [255:0] expected;
        int           bin;

        address = extent_tdata[39:0];
        frame = extent_tdata[55:40];
        bin = int'(address[39:5] % 35'(bin_total));
        if (trace) begin
            $display("PAGE %0t bin %0d address 0x%010h frame 0x%04h last %0d", $realtime, bin, address, frame, extent_tlast);
        end
        if (extent_tdata[127:63] != 0) begin
            fail($sformatf("page 0x%010h: bits [127:63] are 0x%h", address, extent_tdata[127:63]));
        end

        // Against the bin's own sequence
        if (page_next[bin] >= bin_pages[bin].size()) begin
            fail($sformatf("page 0x%010h frame 0x%04h: bin %0d has no page left", address, frame, bin));
        end
        else begin
            expected = image[bin_pages[bin][page_next[bin]]];
            if (address != expected[39:0] || frame != expected[55:40] || extent_tlast != expected[56]) begin
                fail($sformatf("bin %0d page %0d: 0x%010h frame 0x%04h last %0d, expected 0x%010h frame 0x%04h last %0d",
                               bin, page_next[bin], address, frame, extent_tlast,
                               expected[39:0], expected[55:40], expected[56]));
            end
            if (expected[127:64] > watermark_highest) begin
                fail($sformatf("page 0x%010h handed off with LSN 0x%016h above every watermark driven (0x%016h)",
                               address, expected[127:64], watermark_highest));
            end
            else if (expected[191:128] > watermark_highest) begin
                fail($sformatf("page 0x%010h handed off before its generation's LSN maximum 0x%016h was durable (watermark 0x%016h)",
                               address, expected[191:128], watermark_highest));
            end
            page_next[bin] = page_next[bin] + 1;
        end

        // Extent form
        if (extent_length > 0) begin
            if (address != extent_address + 40'd1 || address[39:5] != extent_address[39:5]) begin
                fail($sformatf("page 0x%010h does not continue the extent at 0x%010h", address, extent_address));
            end
        end
        else begin
            extent_bin = bin;
        end
        extent_address = address;
        extent_length = extent_length + 1;
        extent_tags.push_back(extent_tdata[62:56]);

        // Hand-off
        if (extent_tlast) begin
            handed_off = handed_off + extent_length;
            bin_handed[extent_bin] = bin_handed[extent_bin] + extent_length;
            foreach (extent_tags[index]) begin
                completion_tags.push_back(extent_tags[index]);
                completion_due.push_back(dev_cycle + longint'($urandom_range(30, 4)));
                completion_stray.push_back(1'b0);
            end
            extent_tags.delete();
            extent_length = 0;
        end
        progress = progress + 1;
    endtask

    always @(posedge dev_clk) begin
        dev_cycle = dev_cycle + 1;
        if (!resetting && extent_tvalid && extent_tready) begin
            check_page();
        end
        extent_tready <= ($urandom_range(99) >= backpressure_percent);
    end

    // ========================================================================
    // Completions
    // ========================================================================

    // Completions accepted in the last CROSSING_TIME dev cycles, which the crossing may still hold
    longint      crossing_times [$];
    bit          crossing_ready_seen;
    bit          crossing_reported;

    always @(posedge dev_clk) begin
        if (resetting) begin
            completion_busy = 1'b0;
            completion_valid <= 1'b0;
            crossing_times.delete();
            crossing_ready_seen = 1'b0;
            crossing_reported = 1'b0;
        end
        else begin
            while (crossing_times.size() > 0 && crossing_times[0] + longint'(CROSSING_TIME) <= dev_cycle) begin
                void'(crossing_times.pop_front());
            end
            if (completion_ready) begin
                crossing_ready_seen = 1'b1;
            end
            else if (crossing_ready_seen && crossing_times.size() < CROSSING_SIZE && !crossing_reported) begin
                fail($sformatf("completion_ready low with %0d completions accepted in the last %0d dev cycles",
                               crossing_times.size(), CROSSING_TIME));
                crossing_reported = 1'b1;
            end
            if (completion_busy && completion_valid && completion_ready) begin
                completion_busy = 1'b0;
                completion_valid <= 1'b0;
                crossing_times.push_back(dev_cycle);
                progress = progress + 1;
            end
            if (!completion_busy) begin
                int chosen;
                chosen = -1;
                foreach (completion_tags[index]) begin
                    if (chosen < 0 && completion_due[index] <= dev_cycle && (!withholding || completion_stray[index])) begin
                        chosen = index;
                    end
                end
                if (chosen >= 0) begin
                    completion_tag <= completion_tags[chosen];
                    completion_valid <= 1'b1;
                    completion_busy = 1'b1;
                    completion_tags.delete(chosen);
                    completion_due.delete(chosen);
                    completion_stray.delete(chosen);
                end
            end
        end
    end

    // ========================================================================
    // Reuse answers
    // ========================================================================

    logic [2:0]  reuse_pipe = '0;
    logic [32:0] reuse_expect [$];

    always @(posedge core_clk) begin
        if (resetting) begin
            reuse_pipe = '0;
        end
        else begin
            if (reuse_response_valid != reuse_pipe[2]) begin
                fail($sformatf("reuse_response_valid is %0d, three cycles after a request it must be %0d",
                               reuse_response_valid, reuse_pipe[2]));
            end
            else if (reuse_response_valid) begin
                logic [32:0] expected;
                expected = reuse_expect.pop_front();
                if (reuse_response_hold != expected[32]) begin
                    fail($sformatf("line %0d: reuse answered %s, expected %s", expected[31:0],
                                   reuse_response_hold ? "hold" : "free", expected[32] ? "hold" : "free"));
                end
                progress = progress + 1;
            end
            if (reuse_request_valid && !reuse_request_ready) begin
                fail("reuse_request_ready low outside reset");
            end
            reuse_pipe = {reuse_pipe[1:0], reuse_request_valid && reuse_request_ready};
        end
    end

    // ========================================================================
    // Outputs in reset
    // ========================================================================

    // A reset of the minimum length reaches every register, and the registered
    // ready and valid outputs follow one cycle later.
    int core_reset_cycles = 0;
    int dev_reset_cycles  = 0;
    bit core_reset_failed;
    bit dev_reset_failed;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            core_reset_cycles = 0;
        end
        else begin
            core_reset_cycles = core_reset_cycles + 1;
            if (core_reset_cycles == 1) begin
                core_reset_failed = 1'b0;
            end
            if (core_reset_cycles >= RESET_QUIET && !core_reset_failed
                    && (victim_tready || status_tvalid || reuse_request_ready || reuse_response_valid)) begin
                core_reset_failed = 1'b1;
                fail($sformatf("cycle %0d of a core_clk reset: victim_tready %0d status_tvalid %0d reuse_request_ready %0d reuse_response_valid %0d",
                               core_reset_cycles, victim_tready, status_tvalid, reuse_request_ready, reuse_response_valid));
            end
        end
    end

    always @(posedge dev_clk) begin
        if (dev_rst_n) begin
            dev_reset_cycles = 0;
        end
        else begin
            dev_reset_cycles = dev_reset_cycles + 1;
            if (dev_reset_cycles == 1) begin
                dev_reset_failed = 1'b0;
            end
            if (dev_reset_cycles >= RESET_QUIET && !dev_reset_failed && (completion_ready || extent_tvalid)) begin
                dev_reset_failed = 1'b1;
                fail($sformatf("cycle %0d of a dev_clk reset: completion_ready %0d extent_tvalid %0d",
                               dev_reset_cycles, completion_ready, extent_tvalid));
            end
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    int last_progress = 0;
    int still_cycles  = 0;

    always @(posedge core_clk) begin
        if (progress != last_progress || resetting) begin
            last_progress = progress;
            still_cycles = 0;
        end
        else begin
            still_cycles = still_cycles + 1;
            if (still_cycles > STALL_LIMIT) begin
                fail($sformatf("no progress for %0d core cycles: %0d beats accepted, beat of line %0d %s, %0d pages handed off, %0d answers due",
                               STALL_LIMIT, beats_accepted, image[beat_index][223:192], beat_active ? "offered" : "accepted",
                               handed_off, status_plan.size()));
                finish_run();
            end
        end
    end

    // ========================================================================
    // Sequencer
    // ========================================================================

    task automatic step_progress();
        progress = progress + 1;
    endtask

    task automatic reset_block();
        resetting = 1'b1;
        @(posedge core_clk);
        core_rst_n <= 1'b0;
        dev_rst_n <= 1'b0;
        watermark_valid <= 1'b0;
        watermark_lsn <= '0;
        reuse_request_valid <= 1'b0;
        beat_queue.delete();
        status_plan.delete();
        reuse_expect.delete();
        completion_tags.delete();
        completion_due.delete();
        completion_stray.delete();
        extent_tags.delete();
        extent_length = 0;
        handed_off = 0;
        beats_accepted = 0;
        watermark_epoch = 0;
        watermark_highest = '0;
        withholding = 1'b0;
        for (int bin = 0; bin < MAX_BINS; bin++) begin
            page_next[bin] = 0;
            bin_handed[bin] = 0;
        end

        // 24 core cycles cover 16 cycles of both clocks
        repeat (RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1'b1;
        dev_rst_n <= 1'b1;
        repeat (2) @(posedge core_clk);
        resetting = 1'b0;
    endtask

    function automatic bit stream_held();
        return beat_active && image[beat_index][129] && $realtime - offered_at >= HOLD_CYCLES * core_period;
    endfunction

    task automatic wait_stream();
        while (beat_queue.size() != 0 || beat_active) begin
            @(posedge core_clk);
        end
    endtask

    task automatic check_ident();
        status_expect_t capture;
        image[BENCH_WORD] = '0;
        image[BENCH_WORD][128] = 1'b1;
        image[BENCH_WORD][127:120] = 8'h01;
        capture = '0;
        capture.capture = 1'b1;
        status_plan.push_back(capture);
        beat_queue.push_back(BENCH_WORD);
        wait_stream();
        while (status_plan.size() != 0) begin
            @(posedge core_clk);
        end
        if (captured_status[63:40] != 24'h010000 || captured_status[31:16] != 16'h5657) begin
            fail($sformatf("READ IDENT answered 0x%016h", captured_status));
        end
        else if (int'(captured_status[15:8]) != bin_total) begin
            fail($sformatf("IDENT gives NUM_BINS %0d but the case was made for %0d; run make cases CASE_BINS=%0d",
                           captured_status[15:8], bin_total, captured_status[15:8]));
            finish_run();
        end
    endtask

    task automatic wait_quiet(int count, int line);
        wait_stream();
        while (status_plan.size() != 0 || handed_off < count) begin
            @(posedge core_clk);
        end
        while (!withholding && (completion_tags.size() != 0 || completion_busy)) begin
            @(posedge core_clk);
        end
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        if (handed_off != count) begin
            fail($sformatf("line %0d: %0d pages handed off, expected %0d", line, handed_off, count));
        end
        if (extent_length != 0) begin
            fail($sformatf("line %0d: an extent of %0d pages is still open", line, extent_length));
        end
    endtask

    task automatic reuse_request(logic [15:0] frame, logic hold, int line);
        @(posedge core_clk);
        reuse_request_valid <= 1'b1;
        reuse_request_frame <= frame;
        reuse_expect.push_back({hold, 32'(line)});
        @(posedge core_clk);
        reuse_request_valid <= 1'b0;
        repeat (4) @(posedge core_clk);
    endtask

    task automatic load_case();
        string path;
        path = {case_folder, "/", case_name, ".hex"};
        for (int index = 0; index < IMAGE_WORDS; index++) begin
            image[index] = '0;
        end
        $readmemh(path, image);
        if (image[0][255:248] != KIND_HEADER) begin
            fail($sformatf("%s holds no case image", path));
            finish_run();
        end
        bin_total = int'(image[0][7:0]);
        step_count = int'(image[0][63:32]);
        status_count = int'(image[0][95:64]);
        page_count = int'(image[0][127:96]);
        page_first = 1 + step_count + status_count;
        if (bin_total < 1 || bin_total > MAX_BINS || page_first + page_count + 1 >= BENCH_WORD
                || image[page_first + page_count][255:248] != KIND_END) begin
            fail($sformatf("%s is damaged or too large", path));
            finish_run();
        end
        for (int bin = 0; bin < MAX_BINS; bin++) begin
            bin_pages[bin].delete();
        end
        for (int index = 1 + step_count; index < page_first; index++) begin
            if (image[index][255:248] != KIND_STATUS) begin
                fail($sformatf("%s: word %0d is not a status record", path, index));
                finish_run();
            end
        end
        for (int index = page_first; index < page_first + page_count; index++) begin
            if (image[index][255:248] != KIND_PAGE || int'(image[index][199:192]) >= bin_total) begin
                fail($sformatf("%s: word %0d is not a page record", path, index));
                finish_run();
            end
            bin_pages[int'(image[index][199:192])].push_back(index);
        end
    endtask

    task automatic run_case();
        int           status_index;
        logic [255:0] word;
        int           line;

        load_case();
        reset_block();
        check_ident();
        status_index = 1 + step_count;

        for (int index = 1; index <= step_count; index++) begin
            word = image[index];
            line = int'(word[223:192]);
            case (word[255:248])
                KIND_BEAT: begin
                    if (word[128]) begin
                        status_expect_t expected;
                        expected.data = image[status_index][63:0];
                        expected.mask = image[status_index][127:64];
                        expected.line = image[status_index][223:192];
                        expected.capture = 1'b0;
                        status_plan.push_back(expected);
                        status_index = status_index + 1;
                    end
                    beat_queue.push_back(index);

                    // Beats behind a waiting victim are all queued, or the watermark behind them is never reached
                    while (beat_queue.size() > 4 && !word[129]) begin
                        @(posedge core_clk);
                    end
                end
                KIND_WATERMARK: begin
                    // Beats behind a waiting victim stay at the port, so the stream counts as
                    // held once one of them has been offered for HOLD_CYCLES.
                    while (beat_queue.size() != 0 && !stream_held()) begin
                        @(posedge core_clk);
                    end
                    if (waiting_epoch == watermark_epoch + 1) begin
                        while (beat_active && !stream_held()) begin
                            @(posedge core_clk);
                        end
                    end
                    repeat (int'(word[95:64])) @(posedge core_clk);
                    @(posedge core_clk);
                    watermark_valid <= 1'b1;
                    watermark_lsn <= word[63:0];
                    watermark_epoch = watermark_epoch + 1;
                    watermark_at = $realtime;
                    if (word[63:0] > watermark_highest) begin
                        watermark_highest = word[63:0];
                    end
                    step_progress();
                end
                KIND_WAIT: begin
                    wait_quiet(int'(word[31:0]), line);
                    step_progress();
                end
                KIND_SYNC: begin
                    while (bin_handed[int'(word[71:64])] < int'(word[31:0])) begin
                        @(posedge core_clk);
                    end
                    step_progress();
                end
                KIND_REUSE: begin
                    reuse_request(word[15:0], word[16], line);
                end
                KIND_COMPLETIONS: begin
                    withholding = word[0];
                    step_progress();
                end
                KIND_STRAY: begin
                    completion_tags.push_back(word[6:0]);
                    completion_due.push_back(dev_cycle);
                    completion_stray.push_back(1'b1);
                    step_progress();
                end
                KIND_IDLE: begin
                    wait_stream();
                    repeat (int'(word[31:0])) @(posedge core_clk);
                    step_progress();
                end
                default: begin
                    fail($sformatf("step %0d has unknown kind 0x%02h", index, word[255:248]));
                    finish_run();
                end
            endcase
        end

        // Everything expected was seen
        for (int bin = 0; bin < bin_total; bin++) begin
            if (page_next[bin] != bin_pages[bin].size()) begin
                fail($sformatf("bin %0d handed off %0d of its %0d pages", bin, page_next[bin], bin_pages[bin].size()));
            end
        end
        if (reuse_expect.size() != 0) begin
            fail($sformatf("%0d reuse requests were never answered", reuse_expect.size()));
        end
        $display("CASE %s: %0d pages, %0d status answers, %0d steps", case_name, page_count, status_count, step_count);
    endtask

    initial begin
        int start;
        #1;
        start = 0;
        for (int index = 0; index <= case_list.len(); index++) begin
            if (index == case_list.len() || case_list[index] == ",") begin
                if (index > start) begin
                    case_name = case_list.substr(start, index - 1);
                    run_case();
                end
                start = index + 1;
            end
        end
        finish_run();
    end

endmodule
