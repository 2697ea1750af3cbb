// ============================================================================
// tb_vws_config.sv : unit testbench of registers, counters and answers
// ============================================================================

`timescale 1ns/1ps

module tb_vws_config;

    import vws_pkg::*;

    logic clock;
    logic reset;
    int   errors;
    int   seed;

    logic         test_scan_enable;
    logic         config_valid;
    logic [127:0] config_beat;
    logic         config_ready;
    logic         status_tvalid;
    logic [63:0]  status_tdata;
    logic         status_tready;
    logic [4:0]   drain_runs;
    logic [15:0]  drain_age;
    logic [9:0]   store_limit;
    logic         flush;
    logic         inject_store_armed;
    logic         inject_runbuf_armed;
    logic         inject_fifo_armed;
    logic         inject_double;
    logic         inject_store_taken;
    logic         inject_runbuf_taken;
    logic         inject_fifo_taken;
    logic         victim_accepted;
    logic         malformed;
    logic         store_corrected;
    logic         store_uncorrectable;
    logic         runbuf_corrected;
    logic         runbuf_uncorrectable;
    logic         stray_completion;
    logic         extent_written;
    logic         watermark_backwards;
    logic [9:0]   store_occupancy;
    logic [6:0]   inflight_occupancy;
    logic [63:0]  watermark;
    logic         fifo_corrected_seen;
    logic         fifo_uncorrectable_seen;
    logic [2:0]   extent_boundary;

    vws_config dut (.*);

    initial begin
        clock = 1'b0;
        forever begin
            #0.625 clock = ~clock;
        end
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            if (errors < 30) begin
                $display("ERROR %0t %s", $realtime, message);
            end
            errors++;
        end
    endtask

    // ========================================================================
    // Reference registers
    // ========================================================================

    logic [4:0]  model_drain_runs;
    logic [15:0] model_drain_age;
    logic [9:0]  model_store_limit;
    logic [6:0]  model_error_status;
    logic [3:0]  model_inject;
    int          model_corrected;
    int          model_uncorrectable;
    int          model_malformed;
    int          model_stray;
    logic [31:0] model_victims;
    logic [31:0] model_extents;
    logic [2:0]  model_extent_boundary;
    int          flush_pulses;
    logic [6:0]  edge_flags;

    function automatic int saturate(int count);
        return (count > 16'hFFFF) ? 16'hFFFF : count;
    endfunction

    task automatic model_reset();
        model_drain_runs = 5'd8;
        model_drain_age = 16'd1024;
        model_store_limit = 10'd448;
        model_error_status = '0;
        model_inject = '0;
        model_corrected = 0;
        model_uncorrectable = 0;
        model_malformed = 0;
        model_stray = 0;
        model_victims = '0;
        model_extents = '0;
        model_extent_boundary = 3'd5;
    endtask

    // Events are counted at the edge that samples them
    always @(posedge clock) begin
        if (!reset) begin
            model_corrected = saturate(model_corrected + int'(store_corrected) + int'(runbuf_corrected));
            model_uncorrectable = saturate(model_uncorrectable + int'(store_uncorrectable) + int'(runbuf_uncorrectable));
            model_malformed = saturate(model_malformed + int'(malformed));
            model_stray = saturate(model_stray + int'(stray_completion));
            model_victims = model_victims + 32'(victim_accepted);
            model_extents = model_extents + 32'(extent_written);
            edge_flags = {fifo_corrected_seen, stray_completion, watermark_backwards, malformed,
                          fifo_uncorrectable_seen, runbuf_uncorrectable, store_uncorrectable};
            model_error_status = model_error_status | edge_flags;
            if (flush) begin
                flush_pulses++;
            end
        end
    end

    function automatic logic [31:0] model_read(logic [7:0] index);
        case (index)
            8'h00: return {16'h5657, 8'(NUM_BINS), 8'h02};
            8'h01: return 32'(model_drain_runs);
            8'h02: return 32'(model_drain_age);
            8'h03: return 32'(model_store_limit);
            8'h04: return 32'(model_error_status);
            8'h05: return 32'(model_inject);
            8'h06: return 32'(model_corrected);
            8'h07: return 32'(model_uncorrectable);
            8'h08: return 32'(model_malformed);
            8'h09: return 32'(model_stray);
            8'h0A: return model_victims;
            8'h0B: return model_extents;
            8'h0C: return 32'(store_occupancy);
            8'h0D: return 32'(inflight_occupancy);
            8'h0E: return watermark[31:0];
            8'h0F: return watermark[63:32];
            8'h10: return 32'(model_extent_boundary);
            default: return 32'h0;
        endcase
    endfunction

    // Applies the beat to the model and returns the answer it expects
    function automatic logic [63:0] model_answer(logic [7:0] opcode, logic [7:0] index, logic [31:0] value);
        logic [7:0]  result;
        logic [31:0] data;
        logic [7:0]  register_field;
        result = 8'h00;
        data = 32'h0;
        register_field = index;
        case (opcode)
            8'h01: begin
                if (index > 8'h10) begin
                    result = 8'h02;
                end
                else begin
                    data = model_read(index);
                end
            end
            8'h02: begin
                if (index > 8'h10) begin
                    result = 8'h02;
                end
                else if (index < 8'h01 || (index > 8'h05 && index != 8'h10)) begin
                    result = 8'h03;
                end
                else begin
                    case (index)
                        8'h01: model_drain_runs = value[4:0];
                        8'h02: model_drain_age = value[15:0];
                        8'h03: model_store_limit = value[9:0];
                        // Flags sampled with the beat itself land with the clear and stay
                        8'h04: model_error_status = (model_error_status & ~(value[6:0] & 7'b0111011)) | edge_flags;
                        8'h05: model_inject = value[3:0];
                        8'h10: model_extent_boundary = value[2:0];
                        default: ;
                    endcase
                    data = model_read(index);
                end
            end
            8'h03: begin
                register_field = 8'h00;
            end
            default: begin
                result = 8'h01;
            end
        endcase
        return {opcode, result, register_field, 8'h00, data};
    endfunction

    // ========================================================================
    // Beat and answer
    // ========================================================================

    int ready_percent;
    int event_percent;
    int answers;

    // Events are held off while a beat is processed, unless a test asks
    bit quiet;

    task automatic random_events();
        int chance;
        chance = quiet ? 0 : event_percent;
        victim_accepted = ($urandom % 100) < chance;
        malformed = ($urandom % 100) < chance / 4;
        store_corrected = ($urandom % 100) < chance / 2;
        store_uncorrectable = ($urandom % 100) < chance / 8;
        runbuf_corrected = ($urandom % 100) < chance / 2;
        runbuf_uncorrectable = ($urandom % 100) < chance / 8;
        stray_completion = ($urandom % 100) < chance / 8;
        extent_written = ($urandom % 100) < chance / 2;
        watermark_backwards = ($urandom % 100) < chance / 8;
        if (!quiet) begin
            store_occupancy = 10'($urandom % 513);
            inflight_occupancy = 7'($urandom % 65);
            if (($urandom % 4) == 0) begin
                watermark = {$urandom, $urandom};
            end
            // The FIFO flags are levels, but they can fall when the dev side
            // alone is reset, and the register bits must not follow
            if (chance > 0 && ($urandom % 200) == 0) begin
                fifo_corrected_seen = !fifo_corrected_seen;
            end
            if (chance > 0 && ($urandom % 300) == 0) begin
                fifo_uncorrectable_seen = !fifo_uncorrectable_seen;
            end
        end
    endtask

    task automatic idle(int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clock);
            #0.2;
            random_events();
            status_tready = ($urandom % 100) < ready_percent;
        end
    endtask

    // One beat from hand-over to accepted answer
    task automatic transact(logic [7:0] opcode, logic [7:0] index, logic [31:0] value, output logic [63:0] answer);
        logic [63:0] expected;
        logic [63:0] held;
        bit          holding;
        int          flushes_before;
        int          cycles;
        bit          taken;
        config_valid = 1'b1;
        config_beat = {$urandom, $urandom, $urandom, $urandom};
        config_beat[127:120] = opcode;
        config_beat[39:32] = index;
        config_beat[31:0] = value;
        flushes_before = flush_pulses;
        taken = 1'b0;
        cycles = 0;
        while (!taken) begin
            @(posedge clock);
            taken = config_valid && config_ready;
            cycles++;
            check(cycles < 100, "configuration beat never taken");
            if (cycles >= 100) begin
                return;
            end
            if (!taken) begin
                #0.2;
                random_events();
                status_tready = ($urandom % 100) < ready_percent;
            end
        end

        // The model has counted the events of the hand-over edge by now
        #0.1;
        quiet = 1'b1;
        random_events();
        config_valid = 1'b0;
        config_beat = 'x;
        expected = model_answer(opcode, index, value);

        // Answer
        cycles = 0;
        holding = 1'b0;
        forever begin
            #0.1;
            check(!config_ready, "config_ready while a beat is processed");
            @(posedge clock);
            if (holding) begin
                check(status_tvalid && status_tdata == held, $sformatf("answer changed before it was taken: %b %h %h", status_tvalid, status_tdata, held));
            end
            if (status_tvalid && status_tready) begin
                answer = status_tdata;
                break;
            end
            if (status_tvalid) begin
                held = status_tdata;
                holding = 1'b1;
            end
            cycles++;
            if (cycles > 200) begin
                check(0, "no answer");
                return;
            end
            #0.2;
            random_events();
            status_tready = ($urandom % 100) < ready_percent;
        end
        answers++;
        check(answer == expected, $sformatf("op %h reg %h value %h: answer %h expected %h", opcode, index, value, answer, expected));
        #0.2;
        status_tready = ($urandom % 100) < ready_percent;
        @(posedge clock);
        #0.1;
        check(!status_tvalid || !status_tready, "second answer for one beat");
        check(config_ready, "config_ready low after the answer");
        check(flush_pulses == flushes_before + ((opcode == 8'h03) ? 1 : 0), "flush pulse count");
        quiet = 1'b0;
        #0.1;
        random_events();
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic check_outputs();
        check(drain_runs == model_drain_runs, "drain_runs output");
        check(drain_age == model_drain_age, "drain_age output");
        check(store_limit == model_store_limit, "store_limit output");
        check(inject_store_armed == (model_inject[3] && model_inject[1:0] == 2'd0), "store armed output");
        check(inject_runbuf_armed == (model_inject[3] && model_inject[1:0] == 2'd1), "run buffer armed output");
        check(inject_fifo_armed == (model_inject[3] && model_inject[1:0] == 2'd2), "FIFO armed output");
        check(inject_double == model_inject[2], "double output");
        check(extent_boundary == model_extent_boundary, "extent_boundary output");
    endtask

    task automatic read_all();
        logic [63:0] answer;
        for (int index = 0; index < 18; index++) begin
            transact(8'h01, 8'(index), $urandom, answer);
        end
    endtask

    task automatic pulse_taken(int target);
        @(posedge clock);
        #0.2;
        inject_store_taken = (target == 0);
        inject_runbuf_taken = (target == 1);
        inject_fifo_taken = (target == 2);
        @(posedge clock);
        if (model_inject[1:0] == 2'(target)) begin
            model_inject[3] = 1'b0;
        end
        #0.2;
        inject_store_taken = 1'b0;
        inject_runbuf_taken = 1'b0;
        inject_fifo_taken = 1'b0;
    endtask

    initial begin
        logic [63:0] answer;
        logic [7:0]  opcode;
        logic [7:0]  index;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        errors = 0;
        answers = 0;
        flush_pulses = 0;
        reset = 1'b1;
        test_scan_enable = 1'b0;
        config_valid = 1'b0;
        config_beat = '0;
        status_tready = 1'b0;
        inject_store_taken = 1'b0;
        inject_runbuf_taken = 1'b0;
        inject_fifo_taken = 1'b0;
        quiet = 1'b1;
        event_percent = 0;
        ready_percent = 100;
        store_occupancy = '0;
        inflight_occupancy = '0;
        watermark = '0;
        fifo_corrected_seen = 1'b0;
        fifo_uncorrectable_seen = 1'b0;
        random_events();
        model_reset();
        repeat (4) @(posedge clock);
        #0.2;
        reset = 1'b0;
        quiet = 1'b0;
        @(posedge clock);
        #0.2;
        check(!status_tvalid, "status_tvalid after reset");
        check(config_ready, "config_ready after reset");
        check_outputs();

        // Reset values of every register, and an unknown one
        read_all();
        check_outputs();

        // Writes of every register, read-only ones included
        for (int index = 0; index < 18; index++) begin
            transact(8'h02, 8'(index), 32'hFFFF_FFF7, answer);
            check_outputs();
        end
        transact(8'h02, 8'h01, 32'd3, answer);
        transact(8'h02, 8'h02, 32'd77, answer);
        transact(8'h02, 8'h03, 32'd300, answer);
        check_outputs();
        read_all();

        // Unknown opcodes, flush
        transact(8'h00, 8'h01, 32'h0, answer);
        transact(8'h04, 8'h02, 32'h0, answer);
        transact(8'hFF, 8'h20, 32'h0, answer);
        transact(8'h03, 8'h05, 32'h1234, answer);
        transact(8'h03, 8'h00, 32'h0, answer);

        // Events, levels and a slow status port
        event_percent = 30;
        ready_percent = 40;
        idle(200);
        read_all();
        for (int round = 0; round < 300; round++) begin
            idle($urandom % 6);
            opcode = 8'(1 + ($urandom % 3));
            if (($urandom % 10) == 0) begin
                opcode = 8'($urandom);
            end
            index = 8'($urandom % 17);
            if (($urandom % 10) == 0) begin
                index = 8'($urandom);
            end
            transact(opcode, index, {$urandom} & (($urandom % 2) ? 32'hFFFF_FFFF : 32'h0000_007F), answer);
            check_outputs();
        end

        // The FIFO flags survive a clear after their levels have fallen
        event_percent = 0;
        fifo_corrected_seen = 1'b1;
        fifo_uncorrectable_seen = 1'b1;
        idle(2);
        fifo_corrected_seen = 1'b0;
        fifo_uncorrectable_seen = 1'b0;
        idle(2);
        transact(8'h02, 8'h04, 32'h7F, answer);
        check(answer[6] && answer[2], "FIFO flags cleared by a write");

        // A flag raised in the cycle of its clear stays set
        event_percent = 0;
        idle(4);
        transact(8'h02, 8'h04, 32'h7F, answer);
        idle(1);
        malformed = 1'b1;
        transact(8'h02, 8'h04, 32'h08, answer);
        check(answer[3] == 1'b1, "malformed flag lost in the cycle of its clear");

        // Arming and taken pulses
        transact(8'h02, 8'h05, 32'h8, answer);
        check_outputs();
        pulse_taken(1);
        pulse_taken(2);
        idle(2);
        check_outputs();
        check(inject_store_armed, "store armed cleared by another target");
        pulse_taken(0);
        idle(1);
        check(!inject_store_armed, "store armed after taken");
        check_outputs();
        transact(8'h01, 8'h05, 32'h0, answer);
        transact(8'h02, 8'h05, 32'hE, answer);
        check_outputs();
        transact(8'h02, 8'h05, 32'hD, answer);
        check_outputs();
        pulse_taken(1);
        idle(1);
        check_outputs();
        transact(8'h01, 8'h05, 32'h0, answer);

        // A write that arms again wins over a taken pulse of the same cycle
        transact(8'h02, 8'h05, 32'h8, answer);
        fork
            transact(8'h02, 8'h05, 32'h8, answer);
            begin
                @(posedge clock);
                #0.2;
                inject_store_taken = 1'b1;
                @(posedge clock);
                #0.2;
                inject_store_taken = 1'b0;
            end
        join
        idle(1);
        check(inject_store_armed, "new arming lost to a taken pulse");

        // Saturation of the 16-bit counters
        quiet = 1'b1;
        store_corrected = 1'b1;
        runbuf_corrected = 1'b1;
        malformed = 1'b1;
        for (int cycle = 0; cycle < 32800; cycle++) begin
            @(posedge clock);
        end
        #0.2;
        store_corrected = 1'b0;
        runbuf_corrected = 1'b0;
        malformed = 1'b0;
        idle(2);
        transact(8'h01, 8'h06, 32'h0, answer);
        check(answer[31:0] == 32'h0000_FFFF, "corrected count does not saturate");
        transact(8'h01, 8'h08, 32'h0, answer);

        // Reset in the middle of a beat restores everything
        fork
            transact(8'h02, 8'h01, 32'd5, answer);
            begin
                @(posedge clock);
                @(posedge clock);
                #0.2;
                reset = 1'b1;
            end
        join_any
        disable fork;
        config_valid = 1'b0;
        quiet = 1'b1;
        random_events();
        repeat (3) @(posedge clock);
        #0.2;
        check(!status_tvalid, "status_tvalid during reset");
        reset = 1'b0;
        model_reset();
        fifo_corrected_seen = 1'b0;
        fifo_uncorrectable_seen = 1'b0;
        @(posedge clock);
        #0.2;
        check_outputs();
        quiet = 1'b0;
        read_all();

        $display("answers %0d flushes %0d", answers, flush_pulses);
        if (errors == 0) begin
            $display("PASS tb_vws_config");
        end
        else begin
            $display("FAIL tb_vws_config: %0d errors", errors);
        end
        $finish;
    end

endmodule
