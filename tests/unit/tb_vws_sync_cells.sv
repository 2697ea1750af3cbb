// ============================================================================
// tb_vws_sync_cells.sv : unit testbench of synchronizers and the clock gate
// ============================================================================

`timescale 1ns/1ps

module tb_vws_sync_cells;

    int errors;

    logic clock;
    logic clock_running;

    initial begin
        errors = 0;
        clock = 1'b0;
        clock_running = 1'b1;
    end

    always begin
        #0.5;
        if (clock_running) begin
            clock = ~clock;
        end
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            $display("ERROR %0t %s", $realtime, message);
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Level synchronizer
    // ========================================================================

    logic [2:0] sync_in;
    logic [2:0] sync_out;

    vws_sync #(
        .WIDTH (3)
    ) level_sync (
        .clock    (clock),
        .data_in  (sync_in),
        .data_out (sync_out)
    );

    // ========================================================================
    // Reset synchronizer
    // ========================================================================

    logic reset_n_in;
    logic test_mode;
    logic reset_n_out;

    vws_reset_sync reset_sync (
        .clock       (clock),
        .reset_n_in  (reset_n_in),
        .test_mode   (test_mode),
        .reset_n_out (reset_n_out)
    );

    // ========================================================================
    // Clock gate
    // ========================================================================

    logic    gate_enable;
    logic    gate_test_enable;
    logic    gated_clock;
    realtime gated_rise;
    int      gated_pulses;
    int      short_gated_pulses;

    vws_clock_gate gate (
        .clock       (clock),
        .enable      (gate_enable),
        .test_enable (gate_test_enable),
        .gated_clock (gated_clock)
    );

    initial begin
        gated_pulses = 0;
        short_gated_pulses = 0;
    end

    always @(posedge gated_clock) begin
        gated_rise = $realtime;
        gated_pulses = gated_pulses + 1;
    end

    always @(negedge gated_clock) begin
        if (gated_pulses > 0 && $realtime - gated_rise < 0.5) begin
            $display("ERROR %0t gated pulse of %0.3f ns", $realtime, $realtime - gated_rise);
            short_gated_pulses = short_gated_pulses + 1;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int count;

        sync_in = 3'b000;
        reset_n_in = 1'b1;
        test_mode = 1'b0;
        gate_enable = 1'b0;
        gate_test_enable = 1'b0;
        repeat (4) begin
            @(posedge clock);
        end

        // Level synchronizer, two edges per bit
        #0.2;
        sync_in = 3'b101;
        @(posedge clock);
        #0.1;
        check(sync_out == 3'b000, "sync: output after one edge");
        @(posedge clock);
        #0.1;
        check(sync_out == 3'b101, "sync: output after two edges");
        sync_in = 3'b011;
        @(posedge clock);
        #0.1;
        check(sync_out == 3'b101, "sync: second change after one edge");
        @(posedge clock);
        #0.1;
        check(sync_out == 3'b011, "sync: second change after two edges");

        // Reset synchronizer, assertion with the clock stopped
        @(negedge clock);
        clock_running = 1'b0;
        #0.3;
        reset_n_in = 1'b0;
        #0.01;
        check(reset_n_out == 1'b0, "reset sync: assertion is not asynchronous");
        #0.2;
        reset_n_in = 1'b1;
        #2;
        check(reset_n_out == 1'b0, "reset sync: released without a clock");
        clock_running = 1'b1;

        // Release on the second rising edge after reset_n_in rises
        @(posedge clock);
        #0.1;
        check(reset_n_out == 1'b0, "reset sync: released after one edge");
        @(posedge clock);
        #0.1;
        check(reset_n_out == 1'b1, "reset sync: not released after two edges");

        // Test mode follows the port
        test_mode = 1'b1;
        #0.1;
        reset_n_in = 1'b0;
        #0.01;
        check(reset_n_out == 1'b0, "reset sync: test mode assertion");
        @(posedge clock);
        #0.1;
        reset_n_in = 1'b1;
        #0.01;
        check(reset_n_out == 1'b1, "reset sync: test mode does not follow the port");
        test_mode = 1'b0;
        repeat (2) begin
            @(posedge clock);
        end

        // Clock gate, enable changed in the high phase passes whole pulses
        count = gated_pulses;
        @(posedge clock);
        #0.2;
        gate_enable = 1'b1;
        repeat (4) begin
            @(posedge clock);
        end
        #0.2;
        gate_enable = 1'b0;
        repeat (3) begin
            @(posedge clock);
        end
        #0.1;
        check(gated_pulses - count == 4, $sformatf("clock gate: %0d pulses for four enabled cycles", gated_pulses - count));

        // Enable changed in the low phase
        @(negedge clock);
        #0.2;
        gate_enable = 1'b1;
        @(negedge clock);
        #0.2;
        gate_enable = 1'b0;
        repeat (2) begin
            @(posedge clock);
        end
        #0.1;
        check(gated_pulses - count == 5, "clock gate: low-phase enable");

        // Test enable opens the gate
        gate_test_enable = 1'b1;
        repeat (3) begin
            @(posedge clock);
        end
        gate_test_enable = 1'b0;
        #0.1;
        check(gated_pulses - count == 8, "clock gate: test enable");
        check(short_gated_pulses == 0, "clock gate: short pulse");

        if (errors == 0) begin
            $display("PASS tb_vws_sync_cells");
        end
        else begin
            $display("FAIL tb_vws_sync_cells errors=%0d", errors);
        end
        $finish;
    end

endmodule
