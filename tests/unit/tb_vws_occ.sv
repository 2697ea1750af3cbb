// ============================================================================
// tb_vws_occ.sv : unit testbench of the on-chip clock controller
// ============================================================================

`timescale 1ns/1ps

module tb_vws_occ;

    localparam int CHAIN_LENGTH = 8;

    real pll_period;
    real scan_period;
    real pll_phase;
    int  seed;
    int  seed_value;
    int  errors;

    logic pll_clock;
    logic scan_clock;
    logic reset_n;
    logic test_mode;
    logic test_scan_enable;
    logic test_trigger;
    logic clock_out;

    vws_occ dut (
        .pll_clock        (pll_clock),
        .scan_clock       (scan_clock),
        .reset_n          (reset_n),
        .test_mode        (test_mode),
        .test_scan_enable (test_scan_enable),
        .test_trigger     (test_trigger),
        .clock_out        (clock_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    // The generators note each rising edge before it happens, so that the
    // monitor can tell which clock a clock_out edge came from.
    realtime last_pll_rise;
    realtime last_scan_rise;
    int      pll_pulses_in;

    initial begin
        pll_period = 1.25;
        scan_period = 10.0;
        seed = 1;
        void'($value$plusargs("pll_period=%f", pll_period));
        void'($value$plusargs("seed=%d", seed));
        seed_value = seed;
        pll_phase = ($urandom(seed) % 1000) * pll_period / 1000.0;
        last_pll_rise = -1.0;
        last_scan_rise = -1.0;
        pll_pulses_in = 0;
        pll_clock = 1'b0;
        scan_clock = 1'b0;
    end

    initial begin
        #0.001;
        #(pll_phase);
        forever begin
            #(pll_period / 2.0);
            if (!pll_clock) begin
                last_pll_rise = $realtime;
                pll_pulses_in = pll_pulses_in + 1;
            end
            pll_clock = ~pll_clock;
        end
    end

    initial begin
        #0.001;
        forever begin
            #(scan_period / 2.0);
            if (!scan_clock) begin
                last_scan_rise = $realtime;
            end
            scan_clock = ~scan_clock;
        end
    end

    // ========================================================================
    // Pulse monitor
    // ========================================================================

    // Every high pulse on clock_out must be a whole pulse of one of the two
    // clocks, and every low gap at least 45% of the PLL period.
    realtime rise_time;
    realtime fall_time;
    bit      monitor_on;
    int      pll_edges;
    int      scan_edges;
    int      short_pulses;
    bit      rise_from_pll;

    initial begin
        fall_time = 0.0;
        monitor_on = 1'b0;
        pll_edges = 0;
        scan_edges = 0;
        short_pulses = 0;
    end

    always @(clock_out) begin
        if (monitor_on && clock_out !== 1'b0 && clock_out !== 1'b1) begin
            $display("ERROR %0t clock_out is unknown", $realtime);
            errors = errors + 1;
        end
    end

    always @(posedge clock_out) begin
        rise_time = $realtime;
        if (monitor_on && rise_time - fall_time < 0.45 * pll_period) begin
            $display("ERROR %0t low gap of %0.3f ns on clock_out", $realtime, rise_time - fall_time);
            errors = errors + 1;
            short_pulses = short_pulses + 1;
        end
        if (last_pll_rise == rise_time) begin
            rise_from_pll = 1'b1;
            pll_edges = pll_edges + 1;
        end
        else if (last_scan_rise == rise_time) begin
            rise_from_pll = 1'b0;
            scan_edges = scan_edges + 1;
        end
        else if (monitor_on) begin
            $display("ERROR %0t clock_out rises with neither clock", $realtime);
            errors = errors + 1;
        end
    end

    always @(negedge clock_out) begin
        realtime width;
        real     period;
        fall_time = $realtime;
        width = fall_time - rise_time;
        period = rise_from_pll ? pll_period : scan_period;
        if (monitor_on && (width < 0.45 * period || width > 0.55 * period)) begin
            $display("ERROR %0t pulse of %0.3f ns on clock_out, period %0.3f ns", $realtime, width, period);
            errors = errors + 1;
            short_pulses = short_pulses + 1;
        end
    end

    // ========================================================================
    // Scan chain model
    // ========================================================================

    // One chain of scan flip-flops on clock_out with a fixed functional path,
    // so that a stray capture edge changes the unloaded word.
    logic [CHAIN_LENGTH-1:0] chain;
    logic                    scan_in;
    int                      capture_edges;
    int                      capture_pll_edges;
    realtime                 capture_times [4];

    function automatic logic [CHAIN_LENGTH-1:0] functional_next(logic [CHAIN_LENGTH-1:0] value);
        return {value[CHAIN_LENGTH-2:0], value[CHAIN_LENGTH-1]} ^ 8'h5a;
    endfunction

    always @(posedge clock_out) begin
        if (test_scan_enable) begin
            chain <= {chain[CHAIN_LENGTH-2:0], scan_in};
        end
        else begin
            chain <= functional_next(chain);
            if (capture_edges < 4) begin
                capture_times[capture_edges] = $realtime;
            end
            capture_edges = capture_edges + 1;
            if (last_pll_rise == $realtime) begin
                capture_pll_edges = capture_pll_edges + 1;
            end
        end
    end

    // ========================================================================
    // Stimulus tasks
    // ========================================================================

    // Test inputs change while scan_clock is high after a rising edge
    task automatic scan_cycle();
        real delay;
        @(posedge scan_clock);
        delay = 0.5 + ($urandom % 350) / 100.0;
        #(delay);
    endtask

    task automatic scan_cycles(int count);
        repeat (count) begin
            scan_cycle();
        end
    endtask

    task automatic check(bit condition, string message);
        if (!condition) begin
            $display("ERROR %0t %s", $realtime, message);
            errors = errors + 1;
        end
    endtask

    // Counts clock_out edges over a number of PLL cycles and compares them
    // with the PLL edges in the same window.
    task automatic check_full_rate(int cycles, string label);
        int pll_before;
        int out_before;
        int scan_before;
        pll_before = pll_pulses_in;
        out_before = pll_edges;
        scan_before = scan_edges;
        repeat (cycles) begin
            @(posedge pll_clock);
        end
        #0.01;
        check(pll_edges - out_before == pll_pulses_in - pll_before, {label, ": clock_out misses PLL pulses"});
        check(scan_edges == scan_before, {label, ": scan_clk edge on clock_out"});
    endtask

    realtime trigger_time;

    task automatic raise_trigger();
        test_trigger = 1'b1;
        trigger_time = $realtime;
    endtask

    // The pair follows the trigger edge by three to four PLL cycles
    task automatic check_pulse_pair(string label);
        realtime latency;
        realtime spacing;
        if (capture_edges == 2) begin
            latency = capture_times[0] - trigger_time;
            spacing = capture_times[1] - capture_times[0];
            check(spacing > pll_period - 0.001 && spacing < pll_period + 0.001, $sformatf("%s: pulses %0.4f ns apart", label, spacing));
            check(latency >= 3.0 * pll_period - 0.001 && latency <= 4.0 * pll_period + 0.001, $sformatf("%s: first pulse %0.3f ns after the trigger", label, latency));
        end
    endtask

    task automatic load_chain(logic [CHAIN_LENGTH-1:0] pattern);
        int count_before;
        count_before = scan_edges;
        for (int i = CHAIN_LENGTH - 1; i >= 0; i--) begin
            scan_in = pattern[i];
            scan_cycle();
        end
        check(scan_edges - count_before == CHAIN_LENGTH, "load: shift edge count");
        check(chain === pattern, "load: chain contents");
    endtask

    // Capture by one trigger, then unload, with test_scan_enable low in between
    task automatic capture_and_unload(logic [CHAIN_LENGTH-1:0] pattern);
        logic [CHAIN_LENGTH-1:0] expected;
        int                      pll_before;
        int                      scan_before;

        expected = functional_next(functional_next(pattern));
        capture_edges = 0;
        capture_pll_edges = 0;
        pll_before = pll_edges;
        scan_before = scan_edges;

        test_scan_enable = 1'b0;
        scan_cycles(1 + $urandom % 2);
        raise_trigger();
        scan_cycles(1 + $urandom % 2);
        test_trigger = 1'b0;
        test_scan_enable = 1'b1;

        // Nothing but the two pulses may pass before the first unload edge
        check(capture_edges == 2, $sformatf("capture: %0d edges with scan enable low", capture_edges));
        check(capture_pll_edges == 2, "capture: capture edges are not PLL pulses");
        check(pll_edges - pll_before == 2, "capture: PLL pulse count");
        check(scan_edges == scan_before, "capture: scan_clk edge between shifts");
        check_pulse_pair("capture");
        check(chain === expected, "capture: chain contents after capture");

        load_chain(CHAIN_LENGTH'($urandom));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [CHAIN_LENGTH-1:0] pattern;
        int count_before;

        errors = 0;
        reset_n = 1'b0;
        test_mode = 1'b1;
        test_scan_enable = 1'b1;
        test_trigger = 1'b0;
        scan_in = 1'b0;
        capture_edges = 0;
        capture_pll_edges = 0;

        // Power-up in shift mode, where reset_n does not reach the controller
        // and the inputs alone settle its state
        scan_cycles(3);
        monitor_on = 1'b1;
        count_before = pll_edges;
        load_chain(CHAIN_LENGTH'($urandom));
        check(pll_edges == count_before, "power-up in shift: PLL pulses");

        // Leaving test mode with reset_n low, while scan_clock is low
        @(negedge scan_clock);
        #1;
        test_mode = 1'b0;
        test_scan_enable = 1'b0;

        // Functional mode, PLL clock runs during reset
        check_full_rate(8, "func in reset");
        scan_cycle();
        reset_n = 1'b1;
        check_full_rate(40, "func");

        // Functional to shift
        scan_cycle();
        test_mode = 1'b1;
        test_scan_enable = 1'b1;
        count_before = scan_edges;
        scan_cycles(2);
        check(scan_edges == count_before, "shift entry: scan side opened before the pulse gate was held");
        check(pll_edges > 0, "shift entry: no PLL pulses");

        // Shift, capture, shift
        for (int round = 0; round < 6; round++) begin
            pattern = CHAIN_LENGTH'($urandom);
            load_chain(pattern);
            capture_and_unload(pattern);
            scan_cycle();
        end

        // Trigger in shift mode gives no pulse
        count_before = pll_edges;
        raise_trigger();
        scan_cycles(3);
        test_trigger = 1'b0;
        scan_cycles(2);
        check(pll_edges == count_before, "shift: trigger passed PLL pulses");

        // Shift to functional
        test_mode = 1'b0;
        test_scan_enable = 1'b0;
        scan_cycles(1);
        check_full_rate(40, "func after shift");

        // Round trips between functional and shift
        for (int round = 0; round < 6; round++) begin
            scan_cycle();
            test_mode = 1'b1;
            test_scan_enable = 1'b1;
            scan_cycles(2);
            load_chain(CHAIN_LENGTH'($urandom));
            test_mode = 1'b0;
            test_scan_enable = 1'b0;
            scan_cycles(1);
            check_full_rate(16, "func after round trip");
        end

        // Functional to capture, several triggers
        scan_cycle();
        test_mode = 1'b1;
        scan_cycles(1);
        for (int round = 0; round < 6; round++) begin
            count_before = pll_edges;
            capture_edges = 0;
            raise_trigger();
            scan_cycles(1 + $urandom % 2);
            test_trigger = 1'b0;
            scan_cycles(1 + $urandom % 2);
            check(pll_edges - count_before == 2, $sformatf("capture only: %0d pulses per trigger", pll_edges - count_before));
            check(capture_edges == 2, "capture only: edges with scan enable low");
            check_pulse_pair("capture only");
        end

        // Reset in test mode does not disturb the controller
        count_before = pll_edges;
        reset_n = 1'b0;
        scan_cycles(3);
        reset_n = 1'b1;
        scan_cycles(2);
        check(pll_edges == count_before, "capture: reset_n in test mode passed PLL pulses");

        // Capture to shift, then back to functional from shift
        test_scan_enable = 1'b1;
        pattern = CHAIN_LENGTH'($urandom);
        load_chain(pattern);
        capture_and_unload(pattern);
        test_mode = 1'b0;
        test_scan_enable = 1'b0;
        scan_cycles(1);
        check_full_rate(40, "func after capture");

        // Reset in functional mode
        scan_cycle();
        reset_n = 1'b0;
        check_full_rate(20, "func in second reset");
        reset_n = 1'b1;
        check_full_rate(20, "func after second reset");

        monitor_on = 1'b0;
        if (errors == 0 && short_pulses == 0) begin
            $display("PASS tb_vws_occ pll_period=%0.3f seed=%0d pll_edges=%0d scan_edges=%0d", pll_period, seed_value, pll_edges, scan_edges);
        end
        else begin
            $display("FAIL tb_vws_occ pll_period=%0.3f seed=%0d errors=%0d", pll_period, seed_value, errors);
        end
        $finish;
    end

    initial begin
        #20000;
        $display("FAIL tb_vws_occ time-out");
        $finish;
    end

endmodule
