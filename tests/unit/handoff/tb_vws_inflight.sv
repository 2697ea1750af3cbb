// ============================================================================
// tb_vws_inflight.sv : unit testbench of the in-flight table
// ============================================================================

`timescale 1ns/1ps

module tb_vws_inflight;

    import vws_pkg::*;

    localparam int ENTRIES       = INFLIGHT_ENTRIES;
    localparam int INDEX_BITS    = $clog2(INFLIGHT_ENTRIES);
    localparam int ANSWER_SLOTS  = 8;

    int errors;
    int seed;
    int random_state;
    int cycle;

    logic                  clock;
    logic                  reset;
    logic                  test_scan_enable;
    logic                  recovering;
    logic                  alloc_valid;
    logic [FRAME_BITS-1:0] alloc_frame;
    logic                  alloc_ready;
    logic [TAG_BITS-1:0]   alloc_tag;
    logic                  clear_valid;
    logic [TAG_BITS-1:0]   clear_tag;
    logic                  reuse_request_valid;
    logic [FRAME_BITS-1:0] reuse_request_frame;
    logic                  reuse_request_ready;
    logic                  reuse_response_valid;
    logic                  reuse_response_hold;
    logic [6:0]            occupancy;
    logic                  stray_completion;

    vws_inflight dut (
        .clock                (clock),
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
        .occupancy            (occupancy),
        .stray_completion     (stray_completion)
    );

    task automatic check(bit condition, string message);
        if (!condition) begin
            if (errors < 30) begin
                $display("ERROR %0t cycle %0d %s", $realtime, cycle, message);
            end
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Clock
    // ========================================================================

    initial begin
        clock = 1'b0;
        forever begin
            #0.625 clock = !clock;
        end
    end

    // ========================================================================
    // Reference model, updated at every rising edge
    // ========================================================================

    bit                    model_valid [ENTRIES];
    bit                    model_generation [ENTRIES];
    logic [FRAME_BITS-1:0] model_frame [ENTRIES];
    int                    model_count;
    bit                    stage_valid;
    logic [FRAME_BITS-1:0] stage_frame;
    bit                    answer_due [ANSWER_SLOTS];
    bit                    answer_hold [ANSWER_SLOTS];
    bit                    stray_expected;
    bit                    reset_previous;
    bit                    model_known;
    int                    reset_cycles;

    // Coverage
    int requests;
    int holds;
    int frees;
    int insert_bypass;
    int clear_bypass;
    int clear_with_other_holder;
    int full_cycles;
    int full_requests;
    int strays;
    int clears;
    int allocations;
    int recovering_answers;
    int reset_answers;

    initial begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            model_valid[entry] = 1'b0;
            model_generation[entry] = 1'b0;
            model_frame[entry] = '0;
        end
        for (int slot = 0; slot < ANSWER_SLOTS; slot++) begin
            answer_due[slot] = 1'b0;
            answer_hold[slot] = 1'b0;
        end
        model_count = 0;
        stage_valid = 1'b0;
        stray_expected = 1'b0;
        reset_previous = 1'b1;
        model_known = 1'b0;
        reset_cycles = 0;
        cycle = 0;
    end

    always @(posedge clock) begin
        bit                    hold;
        bit                    table_hit;
        bit                    cleared_hit;
        int                    index;
        bit                    match;
        int                    slot;

        slot = cycle % ANSWER_SLOTS;

        // The model is compared once a reset has set the state
        if (model_known) begin
            check(reuse_request_ready == !reset_previous, "reuse_request_ready is not the inverse of the last reset");
            check(occupancy == 7'(model_count), $sformatf("occupancy %0d, model %0d", occupancy, model_count));
            check(stray_completion == stray_expected, $sformatf("stray_completion %0b, model %0b", stray_completion, stray_expected));
            check(reuse_response_valid == answer_due[slot], $sformatf("reuse_response_valid %0b, model %0b", reuse_response_valid, answer_due[slot]));
            if (answer_due[slot] && reuse_response_valid) begin
                check(reuse_response_hold == answer_hold[slot], $sformatf("reuse_response_hold %0b, model %0b", reuse_response_hold, answer_hold[slot]));
            end
            if (model_count == ENTRIES) begin
                check(!alloc_ready, "alloc_ready high with a full table");
                full_cycles = full_cycles + 1;
            end
            if (recovering) begin
                check(!alloc_ready, "alloc_ready high while recovering");
            end
        end
        answer_due[slot] = 1'b0;

        // Match of the request registered in the previous cycle
        if (stage_valid) begin
            table_hit = 1'b0;
            cleared_hit = 1'b0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (model_valid[entry] && model_frame[entry] == stage_frame) begin
                    if (clear_valid
                        && clear_tag[INDEX_BITS-1:0] == INDEX_BITS'(entry)
                        && clear_tag[INDEX_BITS] == model_generation[entry]) begin
                        cleared_hit = 1'b1;
                    end
                    else begin
                        table_hit = 1'b1;
                    end
                end
            end
            hold = recovering || table_hit || (alloc_valid && alloc_frame == stage_frame);
            answer_due[(cycle + 2) % ANSWER_SLOTS] = 1'b1;
            answer_hold[(cycle + 2) % ANSWER_SLOTS] = hold;
            requests = requests + 1;
            if (hold) begin
                holds = holds + 1;
            end
            else begin
                frees = frees + 1;
            end
            if (alloc_valid && alloc_frame == stage_frame && !table_hit && !recovering) begin
                insert_bypass = insert_bypass + 1;
            end
            if (cleared_hit && !table_hit && !hold) begin
                clear_bypass = clear_bypass + 1;
            end
            if (cleared_hit && table_hit) begin
                clear_with_other_holder = clear_with_other_holder + 1;
            end
            if (model_count == ENTRIES) begin
                full_requests = full_requests + 1;
            end
            if (recovering) begin
                recovering_answers = recovering_answers + 1;
            end
            if (reset) begin
                reset_answers = reset_answers + 1;
            end
        end
        stage_valid = reuse_request_valid && reuse_request_ready;
        stage_frame = reuse_request_frame;

        // Table updates; a reset wins over both, the stray pulse does not look at it
        stray_expected = 1'b0;
        if (clear_valid) begin
            index = int'(clear_tag[INDEX_BITS-1:0]);
            match = model_valid[index] && model_generation[index] == clear_tag[INDEX_BITS];
            stray_expected = !match;
        end
        if (reset) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                model_valid[entry] = 1'b0;
                model_generation[entry] = 1'b0;
            end
            model_count = 0;
            reset_cycles = reset_cycles + 1;

            // The request pipeline has no reset and runs empty in four cycles
            if (reset_cycles >= 4) begin
                model_known = 1'b1;
            end
        end
        else begin
            if (clear_valid) begin
                clears = clears + 1;
                if (match) begin
                    model_valid[index] = 1'b0;
                    model_count = model_count - 1;
                end
                else begin
                    strays = strays + 1;
                end
            end
            if (alloc_valid) begin
                check(alloc_ready, "alloc_valid without alloc_ready");
                index = int'(alloc_tag[INDEX_BITS-1:0]);
                check(!model_valid[index], $sformatf("entry %0d allocated while valid", index));
                check(alloc_tag[INDEX_BITS] == !model_generation[index], $sformatf("entry %0d generation did not flip", index));
                model_valid[index] = 1'b1;
                model_generation[index] = !model_generation[index];
                model_frame[index] = alloc_frame;
                model_count = model_count + 1;
                allocations = allocations + 1;
            end
        end
        reset_previous = reset;
        cycle = cycle + 1;
    end

    // ========================================================================
    // Stimulus, driven at the falling edge
    // ========================================================================

    int                    alloc_percent;
    int                    clear_percent;
    int                    request_percent;
    logic [FRAME_BITS-1:0] planned_frame;
    int                    planned_clear;

    function automatic logic [FRAME_BITS-1:0] small_frame();
        return FRAME_BITS'($urandom_range(47, 0));
    endfunction

    // Module-level list, because Icarus does not take a queue in an automatic function
    int candidates [$];

    function automatic int random_valid_entry(int avoid);
        candidates.delete();
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (model_valid[entry] && entry != avoid) begin
                candidates.push_back(entry);
            end
        end
        if (candidates.size() == 0) begin
            return -1;
        end
        return candidates[$urandom_range(candidates.size() - 1, 0)];
    endfunction

    task automatic drive_cycle();
        int choice;
        int entry;
        @(negedge clock);

        // Allocation uses the frame planned in the previous cycle
        alloc_frame = planned_frame;
        alloc_valid = alloc_ready && ($urandom_range(99, 0) < alloc_percent);
        planned_frame = small_frame();

        // Clear planned in the previous cycle, or a stray
        clear_valid = 1'b0;
        clear_tag = '0;
        if (planned_clear >= 0 && model_valid[planned_clear]) begin
            clear_valid = 1'b1;
            clear_tag = {model_generation[planned_clear], INDEX_BITS'(planned_clear)};
        end
        else if ($urandom_range(99, 0) < 3) begin
            clear_valid = 1'b1;
            clear_tag = TAG_BITS'($urandom());
        end
        planned_clear = -1;
        if ($urandom_range(99, 0) < clear_percent) begin
            planned_clear = random_valid_entry(clear_valid ? int'(clear_tag[INDEX_BITS-1:0]) : -1);
        end
        if (clear_valid && $urandom_range(99, 0) < 5) begin
            clear_tag[INDEX_BITS] = !clear_tag[INDEX_BITS];
        end

        // Requests aim at next cycle's insert and clear
        reuse_request_valid = $urandom_range(99, 0) < request_percent;
        choice = $urandom_range(3, 0);
        if (choice == 0) begin
            reuse_request_frame = planned_frame;
        end
        else if (choice == 1 && planned_clear >= 0) begin
            reuse_request_frame = model_frame[planned_clear];
        end
        else if (choice == 2) begin
            entry = random_valid_entry(-1);
            reuse_request_frame = (entry >= 0) ? model_frame[entry] : small_frame();
        end
        else begin
            reuse_request_frame = small_frame();
        end
    endtask

    task automatic run_cycles(int count);
        for (int index = 0; index < count; index++) begin
            drive_cycle();
        end
    endtask

    task automatic reset_for(int count);
        @(negedge clock);
        reset = 1'b1;
        recovering = 1'b1;
        run_cycles(count);
        @(negedge clock);
        reset = 1'b0;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = seed;
        void'($urandom(random_state));
        errors = 0;
        requests = 0;
        holds = 0;
        frees = 0;
        insert_bypass = 0;
        clear_bypass = 0;
        clear_with_other_holder = 0;
        full_cycles = 0;
        full_requests = 0;
        strays = 0;
        clears = 0;
        allocations = 0;
        recovering_answers = 0;
        reset_answers = 0;
        planned_frame = '0;
        planned_clear = -1;
        alloc_percent = 60;
        clear_percent = 50;
        request_percent = 90;

        test_scan_enable = 1'b0;
        alloc_valid = 1'b0;
        alloc_frame = '0;
        clear_valid = 1'b0;
        clear_tag = '0;
        reuse_request_valid = 1'b0;
        reuse_request_frame = '0;
        reset = 1'b1;
        recovering = 1'b1;

        // Power-up reset with requests already flowing
        run_cycles(16);
        @(negedge clock);
        reset = 1'b0;
        run_cycles(8);
        @(negedge clock);
        recovering = 1'b0;

        // Random traffic
        run_cycles(4000);

        // Fill the table and hold it full
        alloc_percent = 100;
        clear_percent = 0;
        run_cycles(200);
        clear_percent = 3;
        run_cycles(400);
        clear_percent = 0;
        run_cycles(100);

        // Drain
        alloc_percent = 10;
        clear_percent = 90;
        run_cycles(600);

        // Recovering holds every answer and stops allocation
        alloc_percent = 60;
        clear_percent = 50;
        @(negedge clock);
        recovering = 1'b1;
        run_cycles(200);
        @(negedge clock);
        recovering = 1'b0;
        run_cycles(500);

        // Resets in mid-traffic, at the minimum length
        for (int round = 0; round < 12; round++) begin
            run_cycles($urandom_range(300, 20));
            reset_for(16);
            run_cycles($urandom_range(12, 2));
            @(negedge clock);
            recovering = 1'b0;
        end

        // Scan enable opens every clock gate and must not change the function
        @(negedge clock);
        test_scan_enable = 1'b1;
        run_cycles(1000);
        @(negedge clock);
        test_scan_enable = 1'b0;
        run_cycles(2000);

        $display("requests %0d holds %0d frees %0d insert_bypass %0d clear_bypass %0d clear_with_other_holder %0d",
                 requests, holds, frees, insert_bypass, clear_bypass, clear_with_other_holder);
        $display("allocations %0d clears %0d strays %0d full_cycles %0d full_requests %0d recovering_answers %0d reset_answers %0d",
                 allocations, clears, strays, full_cycles, full_requests, recovering_answers, reset_answers);

        check(insert_bypass > 20, "too few requests met a same-cycle insert");
        check(clear_bypass > 20, "too few requests met a same-cycle clear");
        check(clear_with_other_holder > 0, "no request met a clear with another holder");
        check(full_cycles > 100, "the table was never held full");
        check(full_requests > 50, "too few requests against a full table");
        check(strays > 20, "too few stray completions");
        check(reset_answers > 5, "too few requests answered across a reset");

        if (errors == 0) begin
            $display("PASS tb_vws_inflight seed %0d", seed);
        end
        else begin
            $display("FAIL tb_vws_inflight seed %0d errors %0d", seed, errors);
        end
        $finish;
    end

endmodule
