// ============================================================================
// tb_vws_store.sv : unit testbench of the descriptor store
// ============================================================================

`timescale 1ns/1ps

module tb_vws_store;

    import vws_pkg::*;

    localparam int LATENCY = 3;

    logic clock;
    logic reset;
    int   errors;
    int   seed;

    logic                       write_valid;
    logic [DESCRIPTOR_BITS-1:0] write_descriptor;
    logic                       write_ready;
    logic [SLOT_BITS-1:0]       write_slot;
    logic                       read_valid;
    logic [SLOT_BITS-1:0]       read_slot;
    logic                       read_data_valid;
    logic [DESCRIPTOR_BITS-1:0] read_descriptor;
    logic                       read_uncorrectable;
    logic [9:0]                 occupancy;
    logic                       inject_armed;
    logic                       inject_double;
    logic                       inject_taken;
    logic                       corrected_event;
    logic                       uncorrectable_event;

    vws_store dut (.*);

    initial begin
        clock = 1'b0;
        forever begin
            #0.625 clock = ~clock;
        end
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            if (errors < 20) begin
                $display("ERROR %0t %s", $realtime, message);
            end
            errors++;
        end
    endtask

    // ========================================================================
    // Reference
    // ========================================================================

    logic [DESCRIPTOR_BITS-1:0] contents [SLOTS];
    bit                         held [SLOTS];
    bit                         injected_single [SLOTS];
    bit                         injected_double [SLOTS];
    int                         held_count;
    int                         held_lagged;

    // Reads in flight: valid, slot, expected data and error kind
    bit                         pending_valid [LATENCY+1];
    logic [DESCRIPTOR_BITS-1:0] pending_data [LATENCY+1];
    bit                         pending_single [LATENCY+1];
    bit                         pending_double [LATENCY+1];

    int writes;
    int reads;
    int injections;
    int corrected_seen;
    int uncorrectable_seen;
    int bank_read_cycles;
    int writes_beside_read;

    // Stimulus choices for the next cycle, set by the running phase
    int write_percent;
    int read_percent;
    int read_bank_only;

    function automatic logic [DESCRIPTOR_BITS-1:0] random_descriptor();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic int pick_held_slot(int bank);
        int start;
        int slot;
        start = $urandom % SLOTS;
        for (int step = 0; step < SLOTS; step++) begin
            slot = (start + step) % SLOTS;
            if (held[slot] && (bank < 0 || (slot / 256) == bank)) begin
                return slot;
            end
        end
        return -1;
    endfunction

    // Drive inputs a little after the edge, check and update at the edge
    task automatic drive_cycle();
        int slot;
        #0.2;
        read_valid = 1'b0;
        read_slot = 'x;
        if (($urandom % 100) < read_percent) begin
            slot = pick_held_slot(read_bank_only);
            if (slot >= 0) begin
                read_valid = 1'b1;
                read_slot = SLOT_BITS'(slot);
            end
        end
        #0.1;
        write_valid = write_ready && (($urandom % 100) < write_percent);
        if (write_valid) begin
            write_descriptor = random_descriptor();
        end
    endtask

    always @(posedge clock) begin
        if (!reset) begin
            // Output check for the read issued LATENCY cycles ago
            check(read_data_valid == pending_valid[LATENCY], "read_data_valid timing");
            if (pending_valid[LATENCY] && read_data_valid) begin
                check(read_uncorrectable == pending_double[LATENCY], "uncorrectable flag");
                check(uncorrectable_event == pending_double[LATENCY], "uncorrectable event");
                check(corrected_event == pending_single[LATENCY], "corrected event");
                if (!pending_double[LATENCY]) begin
                    check(read_descriptor == pending_data[LATENCY], $sformatf("read data %h expected %h", read_descriptor, pending_data[LATENCY]));
                end
            end
            else begin
                check(!corrected_event && !uncorrectable_event, "event without a read");
            end
            if (corrected_event) begin
                corrected_seen++;
            end
            if (uncorrectable_event) begin
                uncorrectable_seen++;
            end
            // The count trails the handshakes by two edges
            check(occupancy == 10'(held_lagged), $sformatf("occupancy %0d expected %0d", occupancy, held_lagged));
            held_lagged = held_count;

            for (int stage = LATENCY; stage > 0; stage--) begin
                pending_valid[stage] = pending_valid[stage-1];
                pending_data[stage] = pending_data[stage-1];
                pending_single[stage] = pending_single[stage-1];
                pending_double[stage] = pending_double[stage-1];
            end
            pending_valid[1] = read_valid;
            if (read_valid) begin
                check(held[read_slot], "read of a free slot");
                pending_data[1] = contents[read_slot];
                pending_single[1] = injected_single[read_slot];
                pending_double[1] = injected_double[read_slot];
                held[read_slot] = 1'b0;
                held_count--;
                reads++;
                bank_read_cycles++;
            end

            if (write_ready && read_valid) begin
                check(write_slot[SLOT_BITS-1] != read_slot[SLOT_BITS-1], "write slot in the bank being read");
            end
            if (write_valid) begin
                check(write_ready, "write without ready");
                check(!held[write_slot], $sformatf("write to held slot %0d", write_slot));
                contents[write_slot] = write_descriptor;
                held[write_slot] = 1'b1;
                // The cycle after an injection is kept clean while armed falls
                injected_single[write_slot] = inject_armed && !inject_taken && !inject_double;
                injected_double[write_slot] = inject_armed && !inject_taken && inject_double;
                held_count++;
                writes++;
                if (read_valid) begin
                    writes_beside_read++;
                end
            end
            if (inject_taken) begin
                injections++;
            end

            // The configuration unit clears the armed level on the pulse
            if (inject_taken) begin
                inject_armed <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Phases
    // ========================================================================

    task automatic run(int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clock);
            drive_cycle();
        end
    endtask

    task automatic settle();
        write_percent = 0;
        read_percent = 0;
        run(LATENCY + 2);
    endtask

    initial begin
        int cycle_count;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        errors = 0;
        reset = 1'b1;
        write_valid = 1'b0;
        read_valid = 1'b0;
        write_descriptor = '0;
        read_slot = '0;
        inject_armed = 1'b0;
        inject_double = 1'b0;
        read_bank_only = -1;
        held_count = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            held[slot] = 1'b0;
        end
        for (int stage = 0; stage <= LATENCY; stage++) begin
            pending_valid[stage] = 1'b0;
        end
        repeat (4) @(posedge clock);
        #0.2;
        reset = 1'b0;

        // Fill to the last slot, then hold
        write_percent = 100;
        read_percent = 0;
        cycle_count = 0;
        while (held_count < SLOTS && cycle_count < 2000) begin
            @(posedge clock);
            drive_cycle();
            cycle_count++;
        end
        check(held_count == SLOTS, $sformatf("store filled to %0d", held_count));
        check(cycle_count < SLOTS + 16, $sformatf("fill took %0d cycles", cycle_count));
        run(8);
        check(!write_ready, "write_ready with every slot held");

        // Empty it again
        write_percent = 0;
        read_percent = 100;
        run(SLOTS + 8);
        settle();
        check(held_count == 0, "store not emptied");

        // Reads from one bank force writes into the other
        for (int bank = 0; bank < 2; bank++) begin
            write_percent = 100;
            read_percent = 0;
            run(260);
            read_bank_only = bank;
            read_percent = 100;
            writes_beside_read = 0;
            bank_read_cycles = 0;
            run(100);
            check(writes_beside_read > 90, $sformatf("only %0d writes beside %0d reads of bank %0d", writes_beside_read, bank_read_cycles, bank));
            read_bank_only = -1;
            write_percent = 0;
            run(SLOTS + 8);
            settle();
        end

        // Random traffic
        write_percent = 60;
        read_percent = 55;
        run(6000);

        // Single error, exactly one word
        settle();
        injections = 0;
        corrected_seen = 0;
        inject_double = 1'b0;
        inject_armed = 1'b1;
        write_percent = 100;
        read_percent = 0;
        run(6);
        write_percent = 0;
        read_percent = 100;
        run(SLOTS + 8);
        settle();
        check(injections == 1, $sformatf("%0d single injections", injections));
        check(corrected_seen == 1, $sformatf("%0d corrected reads", corrected_seen));

        // Double error
        injections = 0;
        uncorrectable_seen = 0;
        inject_double = 1'b1;
        inject_armed = 1'b1;
        write_percent = 50;
        read_percent = 0;
        run(10);
        write_percent = 0;
        read_percent = 100;
        run(SLOTS + 8);
        settle();
        check(injections == 1, $sformatf("%0d double injections", injections));
        check(uncorrectable_seen == 1, $sformatf("%0d uncorrectable reads", uncorrectable_seen));

        // Arming under random traffic
        inject_double = 1'b0;
        write_percent = 60;
        read_percent = 55;
        injections = 0;
        corrected_seen = 0;
        for (int round = 0; round < 20; round++) begin
            inject_armed = 1'b1;
            run(40);
        end
        write_percent = 0;
        read_percent = 100;
        run(SLOTS + 8);
        settle();
        check(injections == 20, $sformatf("%0d injections in 20 armings", injections));
        check(corrected_seen == 20, $sformatf("%0d corrected in 20 armings", corrected_seen));

        // Reset in mid-traffic empties the store
        write_percent = 70;
        read_percent = 30;
        run(300);
        @(posedge clock);
        #0.2;
        reset = 1'b1;
        write_valid = 1'b0;
        read_valid = 1'b0;
        repeat (3) @(posedge clock);
        #0.2;
        reset = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            held[slot] = 1'b0;
        end
        held_count = 0;
        held_lagged = 0;
        for (int stage = 0; stage <= LATENCY; stage++) begin
            pending_valid[stage] = 1'b0;
        end
        write_percent = 100;
        read_percent = 0;
        cycle_count = 0;
        while (held_count < SLOTS && cycle_count < 2000) begin
            @(posedge clock);
            drive_cycle();
            cycle_count++;
        end
        check(held_count == SLOTS, "refill after reset");
        write_percent = 0;
        read_percent = 100;
        run(SLOTS + 8);
        settle();

        finish();
    end

    task automatic finish();
        $display("writes %0d reads %0d", writes, reads);
        if (errors == 0) begin
            $display("PASS tb_vws_store");
        end
        else begin
            $display("FAIL tb_vws_store: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
