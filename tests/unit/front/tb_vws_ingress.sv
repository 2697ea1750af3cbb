// ============================================================================
// tb_vws_ingress.sv : unit testbench of the victim stream ingress
// ============================================================================

`timescale 1ns/1ps

module tb_vws_ingress;

    import vws_pkg::*;

    logic clock;
    logic reset;
    int   errors;
    int   seed;

    logic                       recovering;
    logic                       victim_tvalid;
    logic                       victim_tuser;
    logic [127:0]               victim_tdata;
    logic                       victim_tready;
    logic                       store_write_valid;
    logic [DESCRIPTOR_BITS-1:0] store_write_descriptor;
    logic                       store_write_ready;
    logic [SLOT_BITS-1:0]       store_write_slot;
    logic [NUM_BINS-1:0]        bin_insert_valid;
    logic [ADDRESS_BITS-1:0]    bin_insert_address;
    logic [SLOT_BITS-1:0]       bin_insert_slot;
    logic [LSN_BITS-1:0]        bin_insert_lsn;
    logic [NUM_BINS-1:0]        bin_insert_ready;
    logic                       config_valid;
    logic [127:0]               config_beat;
    logic                       config_ready;
    logic                       victim_accepted;
    logic                       malformed;

    vws_ingress dut (.*);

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
    // Expected order of inserts and hand-overs
    // ========================================================================

    // Bit 128 marks a configuration beat
    logic [128:0] expected [$];

    int victims_sent;
    int malformed_sent;
    int configs_sent;
    int victims_inserted;
    int configs_taken;
    int victim_pulses;
    int malformed_pulses;
    int accepted_cycles;

    // Stimulus settings of the running phase
    int valid_percent;
    int config_percent;
    int malformed_percent;
    int store_percent;
    int bin_percent;
    int recover_percent;
    int sequential;

    logic [ADDRESS_BITS-1:0] next_address;

    function automatic logic [127:0] make_victim();
        logic [ADDRESS_BITS-1:0] address;
        logic [FRAME_BITS-1:0]   frame;
        logic [LSN_BITS-1:0]     lsn;
        if (sequential != 0) begin
            address = next_address;
            next_address = next_address + 1'b1;
        end
        else begin
            address = {$urandom, $urandom};
        end
        frame = 16'($urandom);
        lsn = {$urandom, $urandom};
        return {8'h00, lsn, frame, address};
    endfunction

    function automatic int expected_bin(logic [127:0] data);
        logic [ADDRESS_BITS-1:0] address;
        address = data[ADDRESS_BITS-1:0];
        return int'((address >> 5) % NUM_BINS);
    endfunction

    // ========================================================================
    // Source with AXI4-Stream hold
    // ========================================================================

    logic config_pending;

    task automatic new_beat();
        int choice;
        choice = $urandom % 100;
        if (choice < config_percent) begin
            victim_tuser = 1'b1;
            victim_tdata = {$urandom, $urandom, $urandom, $urandom};
            victim_tdata[127:120] = 8'($urandom % 5);
        end
        else if (choice < config_percent + malformed_percent) begin
            victim_tuser = 1'b0;
            victim_tdata = make_victim();
            victim_tdata[127:120] = 8'(1 + ($urandom % 255));
        end
        else begin
            victim_tuser = 1'b0;
            victim_tdata = make_victim();
        end
    endtask

    // ========================================================================
    // Neighbour models
    // ========================================================================

    int config_wait;

    always @(posedge clock) begin
        if (reset) begin
            config_ready <= 1'b1;
            config_wait = 0;
        end
        else begin
            if (config_valid && config_ready) begin
                config_ready <= 1'b0;
                config_wait = 2 + ($urandom % 8);
            end
            else if (!config_ready) begin
                config_wait--;
                if (config_wait == 0) begin
                    config_ready <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Checks at each edge
    // ========================================================================

    logic recovering_previous;

    always @(posedge clock) begin
        logic [128:0] head;
        if (!reset) begin
            // Port
            if (recovering_previous) begin
                check(!victim_tready, "victim_tready while recovering");
            end
            if (victim_tvalid && victim_tready) begin
                accepted_cycles++;
                check(!config_pending, "beat accepted while a configuration beat is open");
                if (victim_tuser) begin
                    expected.push_back({1'b1, victim_tdata});
                    configs_sent++;
                    config_pending = 1'b1;
                end
                else if (victim_tdata[127:120] != 8'h00) begin
                    malformed_sent++;
                end
                else begin
                    expected.push_back({1'b0, victim_tdata});
                    victims_sent++;
                end
            end

            // Inserts
            check(store_write_valid == (bin_insert_valid != '0), "store write and bin insert apart");
            check($countones(bin_insert_valid) <= 1, "bin_insert_valid not one-hot");
            if (store_write_valid) begin
                check(store_write_ready, "store write without ready");
                check((bin_insert_valid & bin_insert_ready) == bin_insert_valid, "insert into a bin that is not ready");
                check(bin_insert_slot == store_write_slot, "bin slot differs from the store slot");
                if (expected.size() == 0) begin
                    check(0, "insert with nothing expected");
                end
                else begin
                    head = expected.pop_front();
                    check(!head[128], "victim inserted ahead of a configuration beat");
                    check(store_write_descriptor == head[DESCRIPTOR_BITS-1:0], "store descriptor");
                    check(bin_insert_address == head[ADDRESS_BITS-1:0], "bin address");
                    check(bin_insert_lsn == head[119:56], "bin LSN");
                    check(bin_insert_valid[expected_bin(head[127:0])], $sformatf("bins %b expected %0d", bin_insert_valid, expected_bin(head[127:0])));
                    victims_inserted++;
                end
            end

            // Hand-over
            if (config_valid && config_ready) begin
                check(!store_write_valid, "hand-over and insert in one cycle");
                if (expected.size() == 0) begin
                    check(0, "configuration beat with nothing expected");
                end
                else begin
                    head = expected.pop_front();
                    check(head[128], "configuration beat ahead of a victim");
                    check(config_beat[127:120] == head[127:120], "configuration opcode");
                    check(config_beat[39:0] == head[39:0], "configuration register and value");
                    check(victim_pulses == victims_sent, "victim pulses behind at the hand-over");
                    check(malformed_pulses == malformed_sent, "malformed pulses behind at the hand-over");
                    configs_taken++;
                end
            end
            if (config_pending && config_valid === 1'b0 && config_ready && configs_taken == configs_sent) begin
                config_pending = 1'b0;
            end

            if (victim_accepted) begin
                victim_pulses++;
            end
            if (malformed) begin
                malformed_pulses++;
            end
        end
        recovering_previous = recovering;
    end

    // ========================================================================
    // Driver
    // ========================================================================

    // The handshake is taken at the edge, so the driver keeps its own copy
    logic victim_tready_sampled;

    always @(posedge clock) begin
        victim_tready_sampled <= victim_tvalid && victim_tready;
    end

    task automatic run(int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clock);
            #0.2;
            if (!victim_tvalid || victim_tready_sampled) begin
                victim_tvalid = ($urandom % 100) < valid_percent;
                new_beat();
            end
            store_write_ready = ($urandom % 100) < store_percent;
            store_write_slot = SLOT_BITS'($urandom);
            for (int bin = 0; bin < NUM_BINS; bin++) begin
                bin_insert_ready[bin] = ($urandom % 100) < bin_percent;
            end
            if (recover_percent > 0 && ($urandom % 100) < 2) begin
                recovering = !recovering;
            end
            else if (recover_percent == 0) begin
                recovering = 1'b0;
            end
        end
    endtask

    task automatic drain();
        valid_percent = 0;
        store_percent = 100;
        bin_percent = 100;
        recover_percent = 0;
        run(40);
    endtask

    task automatic set_phase(int valid, int configs, int malformed_share, int store, int bin_share, int recover, int in_order);
        valid_percent = valid;
        config_percent = configs;
        malformed_percent = malformed_share;
        store_percent = store;
        bin_percent = bin_share;
        recover_percent = recover;
        sequential = in_order;
    endtask

    initial begin
        int start_accepted;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        errors = 0;
        reset = 1'b1;
        recovering = 1'b0;
        victim_tvalid = 1'b0;
        victim_tuser = 1'b0;
        victim_tdata = '0;
        store_write_ready = 1'b0;
        store_write_slot = '0;
        bin_insert_ready = '0;
        config_pending = 1'b0;
        next_address = 40'h12_3456_7800;
        repeat (4) @(posedge clock);
        #0.2;
        reset = 1'b0;

        // Full rate with every neighbour ready
        set_phase(100, 0, 0, 100, 100, 0, 1);
        run(20);
        start_accepted = accepted_cycles;
        run(1000);
        check(accepted_cycles - start_accepted >= 999, $sformatf("%0d beats in 1000 cycles", accepted_cycles - start_accepted));
        drain();

        // Back-pressure from the store and the bins
        set_phase(90, 0, 0, 50, 70, 0, 0);
        run(3000);
        drain();

        // Configuration and malformed beats between victims
        set_phase(80, 8, 8, 70, 80, 0, 0);
        run(5000);
        drain();

        // Sequential addresses, granules move from bin to bin
        set_phase(95, 2, 2, 80, 60, 0, 1);
        run(3000);
        drain();

        // Recovery stops the stream
        set_phase(80, 5, 5, 80, 80, 1, 0);
        run(3000);
        drain();

        check(expected.size() == 0, $sformatf("%0d beats never left", expected.size()));
        check(victim_pulses == victims_sent, "victim pulse count");
        check(malformed_pulses == malformed_sent, "malformed pulse count");
        $display("victims %0d malformed %0d configuration %0d", victims_sent, malformed_sent, configs_sent);

        // Reset in mid-traffic
        set_phase(80, 5, 5, 80, 80, 0, 0);
        run(100);
        @(posedge clock);
        #0.2;
        reset = 1'b1;
        repeat (3) @(posedge clock);
        #0.1;
        check(!victim_tready, "victim_tready during reset");
        expected.delete();
        config_pending = 1'b0;
        victim_tvalid = 1'b0;
        #0.1;
        reset = 1'b0;
        victims_sent = 0;
        malformed_sent = 0;
        victim_pulses = 0;
        malformed_pulses = 0;
        configs_sent = 0;
        configs_taken = 0;
        run(1000);
        drain();
        check(expected.size() == 0, "beats left after the reset run");
        check(victim_pulses == victims_sent, "victim pulse count after reset");

        if (errors == 0) begin
            $display("PASS tb_vws_ingress");
        end
        else begin
            $display("FAIL tb_vws_ingress: %0d errors", errors);
        end
        $finish;
    end

endmodule
