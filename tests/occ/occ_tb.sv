// ============================================================================
// occ_tb.sv : clock controller pulses on the netlist with corner delays
// ============================================================================

`timescale 1ps/1fs

// Edges of one clock signal, checked after the run against the windows that
// the testbench records
module occ_probe #(
    parameter int  DOMAIN = 0,
    parameter      LABEL  = "out",
    parameter real PERIOD = 1000.0
) (
    input logic clock
);

    localparam int EDGE_LIMIT = 16384;

    realtime edge_time [0:EDGE_LIMIT-1];
    logic    edge_value [0:EDGE_LIMIT-1];
    int      edges;
    int      unknowns;
    logic    previous;

    initial begin
        edges = 0;
        unknowns = 0;
        previous = 1'bx;
    end

    always @(clock) begin
        if (clock !== 1'b0 && clock !== 1'b1) begin
            if (occ_tb.monitoring) begin
                unknowns = unknowns + 1;
            end
        end
        else if (clock !== previous && edges < EDGE_LIMIT) begin
            edge_time[edges] = $realtime;
            edge_value[edges] = clock;
            edges = edges + 1;
        end
        previous = clock;
    end

    // Rising edges in [start, stop)
    function automatic int rises_between(realtime start, realtime stop);
        int count;
        count = 0;
        for (int i = 0; i < edges; i++) begin
            if (edge_value[i] === 1'b1 && edge_time[i] >= start && edge_time[i] < stop) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    task automatic analyse();
        realtime limit;
        realtime phase;
        realtime all_high;
        realtime all_low;
        realtime pair_high;
        realtime pair_gap;
        realtime pair_spacing_error;
        realtime first_rise;
        int      pair_fewest;
        int      pair_most;
        int      stray;
        int      rate_misses;
        int      count;
        int      expected;
        int      pulses_seen;
        realtime rise_at;
        realtime fall_at;
        string   name;

        limit = 0.45 * PERIOD;
        if (!$value$plusargs({LABEL, "=%s"}, name)) begin
            name = LABEL;
        end

        // Every high and low phase after the monitor starts
        all_high = 1.0e9;
        all_low = 1.0e9;
        for (int i = 1; i < edges; i++) begin
            if (edge_time[i - 1] >= occ_tb.monitor_start) begin
                phase = edge_time[i] - edge_time[i - 1];
                if (edge_value[i - 1] === 1'b1 && phase < all_high) begin
                    all_high = phase;
                end
                if (edge_value[i - 1] === 1'b0 && phase < all_low) begin
                    all_low = phase;
                end
            end
        end

        // Pulse pairs, quiet capture windows and rates
        pair_fewest = 1000;
        pair_most = 0;
        pair_high = 1.0e9;
        pair_gap = 1.0e9;
        pair_spacing_error = 0.0;
        stray = 0;
        rate_misses = 0;
        for (int w = DOMAIN; w < occ_tb.windows; w = w + 2) begin
            if (occ_tb.window_kind[w] == occ_tb.PAIR) begin
                pulses_seen = 0;
                fall_at = -1.0;
                for (int i = 0; i < edges; i++) begin
                    if (edge_value[i] === 1'b1 && edge_time[i] >= occ_tb.window_start[w] && edge_time[i] < occ_tb.window_stop[w]) begin
                        rise_at = edge_time[i];
                        pulses_seen = pulses_seen + 1;
                        if (pulses_seen == 1) begin
                            first_rise = rise_at;
                        end
                        if (pulses_seen == 2) begin
                            if (rise_at - fall_at < pair_gap) begin
                                pair_gap = rise_at - fall_at;
                            end
                            if ((rise_at - first_rise - PERIOD) ** 2 > pair_spacing_error ** 2) begin
                                pair_spacing_error = rise_at - first_rise - PERIOD;
                            end
                        end
                        if (i + 1 < edges && edge_time[i + 1] - rise_at < pair_high) begin
                            pair_high = edge_time[i + 1] - rise_at;
                        end
                        if (i + 1 < edges) begin
                            fall_at = edge_time[i + 1];
                        end
                    end
                end
                if (pulses_seen < pair_fewest) begin
                    pair_fewest = pulses_seen;
                end
                if (pulses_seen > pair_most) begin
                    pair_most = pulses_seen;
                end
            end
            else begin
                count = rises_between(occ_tb.window_start[w] + occ_tb.PROBE_LAG, occ_tb.window_stop[w] + occ_tb.PROBE_LAG);
                expected = occ_tb.window_source[w];
                if (occ_tb.window_kind[w] == occ_tb.QUIET) begin
                    stray = stray + count;
                end
                else if (count - expected > occ_tb.window_slack[w] || expected - count > occ_tb.window_slack[w]) begin
                    rate_misses = rate_misses + 1;
                    $display("ERROR %0s %0s: %0d rising edges from %0.1f to %0.1f ps, %0d expected",
                             occ_tb.corner, name, count, occ_tb.window_start[w], occ_tb.window_stop[w], expected);
                end
            end
        end

        $display("OCC-PROBE %-5s %-4s %-24s pair %0d-%0d high %6.1f gap %6.1f spacing %+5.1f | all high %6.1f low %6.1f | stray %0d, rate misses %0d, unknown %0d | %0s",
                 occ_tb.corner, DOMAIN ? "dev" : "core", LABEL, pair_fewest, pair_most, pair_high, pair_gap, pair_spacing_error,
                 all_high, all_low, stray, rate_misses, unknowns, name);
        occ_tb.collect(DOMAIN, name, pair_fewest, pair_most, stray, pair_high, pair_gap, pair_spacing_error,
                       all_high, all_low, rate_misses, unknowns);
    endtask

endmodule

module occ_tb;

    localparam real CORE_PERIOD = 1250.0;
    localparam real DEV_PERIOD  = 1000.0;
    localparam real SCAN_PERIOD = 10000.0;
    localparam real PROBE_LAG   = 2000.0;
    localparam int  ROUNDS      = 3;
    localparam int  TRIGGERS    = 4;
    localparam int  SHIFT_EDGES = 8;

    localparam int PAIR  = 0;
    localparam int QUIET = 1;
    localparam int RATE  = 2;

    string corner;
    int    seed;
    int    dev_seed;

    logic core_clk;
    logic dev_clk;
    logic scan_clk;
    logic test_mode;
    logic test_scan_enable;
    logic test_trigger;
    logic core_rst_n;
    logic dev_rst_n;
    logic core_out;
    logic dev_out;
    logic [3:0] core_sink;
    logic [3:0] dev_sink;

    occ_netlist dut (
        .core_clk         (core_clk),
        .dev_clk          (dev_clk),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .test_scan_enable (test_scan_enable),
        .test_trigger     (test_trigger),
        .core_rst_n       (core_rst_n),
        .dev_rst_n        (dev_rst_n),
        .core_out         (core_out),
        .dev_out          (dev_out),
        .core_sink        (core_sink),
        .dev_sink         (dev_sink)
    );

    // ========================================================================
    // Probes
    // ========================================================================

    occ_probe #(.DOMAIN(0), .LABEL("core_out"),   .PERIOD(CORE_PERIOD)) core_out_probe   (.clock(core_out));
    occ_probe #(.DOMAIN(0), .LABEL("core_sink0"), .PERIOD(CORE_PERIOD)) core_sink0_probe (.clock(core_sink[0]));
    occ_probe #(.DOMAIN(0), .LABEL("core_sink1"), .PERIOD(CORE_PERIOD)) core_sink1_probe (.clock(core_sink[1]));
    occ_probe #(.DOMAIN(0), .LABEL("core_sink2"), .PERIOD(CORE_PERIOD)) core_sink2_probe (.clock(core_sink[2]));
    occ_probe #(.DOMAIN(0), .LABEL("core_sink3"), .PERIOD(CORE_PERIOD)) core_sink3_probe (.clock(core_sink[3]));
    occ_probe #(.DOMAIN(1), .LABEL("dev_out"),    .PERIOD(DEV_PERIOD))  dev_out_probe    (.clock(dev_out));
    occ_probe #(.DOMAIN(1), .LABEL("dev_sink0"),  .PERIOD(DEV_PERIOD))  dev_sink0_probe  (.clock(dev_sink[0]));
    occ_probe #(.DOMAIN(1), .LABEL("dev_sink1"),  .PERIOD(DEV_PERIOD))  dev_sink1_probe  (.clock(dev_sink[1]));
    occ_probe #(.DOMAIN(1), .LABEL("dev_sink2"),  .PERIOD(DEV_PERIOD))  dev_sink2_probe  (.clock(dev_sink[2]));
    occ_probe #(.DOMAIN(1), .LABEL("dev_sink3"),  .PERIOD(DEV_PERIOD))  dev_sink3_probe  (.clock(dev_sink[3]));

    // ========================================================================
    // Clocks
    // ========================================================================

    int core_rises;
    int dev_rises;
    int scan_rises;

    initial begin
        corner = "none";
        seed = 1;
        void'($value$plusargs("corner=%s", corner));
        void'($value$plusargs("seed=%d", seed));
        dev_seed = seed + 1;
        core_rises = 0;
        dev_rises = 0;
        scan_rises = 0;
    end

    // Each PLL starts at its own random phase. The inputs and clocks stay
    // unknown until 1 ps, so that every model sees their first value as a
    // change.
    initial begin
        realtime phase;
        #1;
        core_clk = 1'b0;
        phase = ($urandom(seed) % 1250);
        #(phase);
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = ~core_clk;
            core_rises = core_rises + core_clk;
        end
    end

    initial begin
        realtime phase;
        #1;
        dev_clk = 1'b0;
        phase = ($urandom(dev_seed) % 1000);
        #(phase);
        forever begin
            #(DEV_PERIOD / 2.0);
            dev_clk = ~dev_clk;
            dev_rises = dev_rises + dev_clk;
        end
    end

    initial begin
        #1;
        scan_clk = 1'b0;
        forever begin
            #(SCAN_PERIOD / 2.0);
            scan_clk = ~scan_clk;
            scan_rises = scan_rises + scan_clk;
        end
    end

    // ========================================================================
    // Windows
    // ========================================================================

    localparam int WINDOW_LIMIT = 256;

    realtime monitor_start;
    bit      monitoring;
    int      windows;
    int      window_kind   [0:WINDOW_LIMIT-1];
    realtime window_start  [0:WINDOW_LIMIT-1];
    realtime window_stop   [0:WINDOW_LIMIT-1];
    int      window_source [0:WINDOW_LIMIT-1];
    int      window_slack  [0:WINDOW_LIMIT-1];

    realtime open_time;
    int      open_core;
    int      open_dev;
    int      open_scan;

    // A steady mode is opened at one input change and closed at the next
    task automatic open_window();
        open_time = $realtime;
        open_core = core_rises;
        open_dev = dev_rises;
        open_scan = scan_rises;
    endtask

    // Rate windows are kept per domain, core in even and dev in odd entries
    task automatic close_rate_window(bit scan);
        for (int domain = 0; domain < 2; domain++) begin
            window_kind[windows] = RATE;
            window_start[windows] = open_time;
            window_stop[windows] = $realtime;
            window_source[windows] = scan ? scan_rises - open_scan : domain ? dev_rises - open_dev : core_rises - open_core;
            window_slack[windows] = scan ? 0 : 1;
            windows = windows + 1;
        end
    endtask

    task automatic add_window(int kind, realtime start, realtime stop);
        for (int domain = 0; domain < 2; domain++) begin
            window_kind[windows] = kind;
            window_start[windows] = start;
            window_stop[windows] = stop;
            window_source[windows] = 0;
            window_slack[windows] = 0;
            windows = windows + 1;
        end
    endtask

    // ========================================================================
    // Tester sequence
    // ========================================================================

    // Test inputs change 0.5 ns to 4 ns after a rising edge of scan_clk
    task automatic scan_step();
        @(posedge scan_clk);
        #(500 + $urandom % 3501);
    endtask

    task automatic scan_steps(int count);
        repeat (count) begin
            scan_step();
        end
    endtask

    task automatic functional(int steps);
        test_mode = 1'b0;
        test_scan_enable = 1'b0;
        scan_steps(2);
        open_window();
        scan_steps(steps);
        close_rate_window(1'b0);
    endtask

    // The third rising edge after the change is the first shift edge
    task automatic shift_from_functional();
        test_mode = 1'b1;
        test_scan_enable = 1'b1;
        scan_steps(3);
        open_window();
        scan_steps(SHIFT_EDGES);
        close_rate_window(1'b1);
    endtask

    task automatic shift_from_capture();
        test_scan_enable = 1'b1;
        open_window();
        scan_steps(SHIFT_EDGES);
        close_rate_window(1'b1);
    endtask

    // Each trigger window runs from its rising edge to the next trigger, or
    // past test_scan_enable rising after the last one. From test_scan_enable
    // falling to the first trigger nothing may pass.
    task automatic capture(int count);
        realtime quiet_start;
        test_scan_enable = 1'b0;
        quiet_start = $realtime + PROBE_LAG;
        scan_steps(1 + $urandom % 2);
        for (int trigger = 0; trigger < count; trigger++) begin
            test_trigger = 1'b1;
            if (trigger == 0) begin
                add_window(QUIET, quiet_start, $realtime);
            end
            else begin
                window_stop[windows - 2] = $realtime;
                window_stop[windows - 1] = $realtime;
            end
            add_window(PAIR, $realtime, $realtime);
            scan_steps(1 + $urandom % 2);
            test_trigger = 1'b0;
            scan_steps(1 + $urandom % 2);
        end
        window_stop[windows - 2] = $realtime + PROBE_LAG;
        window_stop[windows - 1] = $realtime + PROBE_LAG;
    endtask

    initial begin
        windows = 0;
        monitoring = 1'b0;
        monitor_start = 20000.0;

        // Power-up in functional mode with both resets low
        #1;
        test_mode = 1'b0;
        test_scan_enable = 1'b0;
        test_trigger = 1'b0;
        core_rst_n = 1'b0;
        dev_rst_n = 1'b0;
        #(monitor_start - 1);
        monitoring = 1'b1;
        scan_steps(2);
        core_rst_n = 1'b1;
        dev_rst_n = 1'b1;
        functional(4);

        for (int round = 0; round < ROUNDS; round++) begin
            shift_from_functional();
            capture(TRIGGERS);
            shift_from_capture();
            capture(1);
            shift_from_capture();
            functional(4);
        end
        #(SCAN_PERIOD);
        finish_run();
    end

    initial begin
        #(SCAN_PERIOD * 2000);
        $display("ERROR %s: sequence did not finish", corner);
        $display("OCC-RUN %0s FAIL", corner);
        $finish;
    end

    // ========================================================================
    // Results
    // ========================================================================

    string   worst_probe [0:1][0:3];
    int      fewest      [0:1];
    int      most        [0:1];
    int      stray_total [0:1];
    realtime pair_high   [0:1];
    realtime pair_gap    [0:1];
    realtime spacing     [0:1];
    realtime all_high    [0:1];
    realtime all_low     [0:1];
    int      rate_total  [0:1];
    int      unknown_total [0:1];

    initial begin
        for (int domain = 0; domain < 2; domain++) begin
            fewest[domain] = 1000;
            most[domain] = 0;
            stray_total[domain] = 0;
            pair_high[domain] = 1.0e9;
            pair_gap[domain] = 1.0e9;
            spacing[domain] = 0.0;
            all_high[domain] = 1.0e9;
            all_low[domain] = 1.0e9;
            rate_total[domain] = 0;
            unknown_total[domain] = 0;
        end
    end

    task automatic collect(int domain, string name, int probe_fewest, int probe_most, int probe_stray,
                           realtime probe_pair_high, realtime probe_pair_gap, realtime probe_spacing,
                           realtime probe_high, realtime probe_low, int probe_rate, int probe_unknown);
        if (probe_fewest < fewest[domain]) begin
            fewest[domain] = probe_fewest;
        end
        if (probe_most > most[domain]) begin
            most[domain] = probe_most;
        end
        stray_total[domain] = stray_total[domain] + probe_stray;
        if (probe_pair_high < pair_high[domain]) begin
            pair_high[domain] = probe_pair_high;
            worst_probe[domain][0] = name;
        end
        if (probe_pair_gap < pair_gap[domain]) begin
            pair_gap[domain] = probe_pair_gap;
            worst_probe[domain][1] = name;
        end
        if (probe_spacing ** 2 > spacing[domain] ** 2) begin
            spacing[domain] = probe_spacing;
        end
        if (probe_high < all_high[domain]) begin
            all_high[domain] = probe_high;
            worst_probe[domain][2] = name;
        end
        if (probe_low < all_low[domain]) begin
            all_low[domain] = probe_low;
            worst_probe[domain][3] = name;
        end
        rate_total[domain] = rate_total[domain] + probe_rate;
        unknown_total[domain] = unknown_total[domain] + probe_unknown;
    endtask

    function automatic string verdict(bit good);
        return good ? "PASS" : "FAIL";
    endfunction

    task automatic finish_run();
        bit      pass;
        bit      good;
        real     period;
        realtime limit;
        string   domain_name;
        int      triggers;
        int      rate_windows;

        core_out_probe.analyse();
        core_sink0_probe.analyse();
        core_sink1_probe.analyse();
        core_sink2_probe.analyse();
        core_sink3_probe.analyse();
        dev_out_probe.analyse();
        dev_sink0_probe.analyse();
        dev_sink1_probe.analyse();
        dev_sink2_probe.analyse();
        dev_sink3_probe.analyse();

        triggers = 0;
        rate_windows = 0;
        for (int w = 0; w < windows; w = w + 2) begin
            triggers = triggers + (window_kind[w] == PAIR);
            rate_windows = rate_windows + (window_kind[w] == RATE);
        end

        pass = 1'b1;
        for (int domain = 0; domain < 2; domain++) begin
            period = domain ? DEV_PERIOD : CORE_PERIOD;
            limit = 0.45 * period;
            domain_name = domain ? "dev" : "core";

            good = fewest[domain] == 2 && most[domain] == 2 && stray_total[domain] == 0
                && pair_high[domain] >= limit && pair_gap[domain] >= limit && spacing[domain] ** 2 < (0.1 * period) ** 2;
            pass = pass & good;
            $display("OCC %-4s %-5s pair      %s  %0d triggers, %0d to %0d pulses each, %0d stray, spacing %+0.1f ps; high %6.1f ps (%4.1f %%) at %0s; gap %6.1f ps (%4.1f %%) at %0s",
                     domain_name, corner, verdict(good), triggers, fewest[domain], most[domain], stray_total[domain], spacing[domain],
                     pair_high[domain], 100.0 * pair_high[domain] / period, worst_probe[domain][0],
                     pair_gap[domain], 100.0 * pair_gap[domain] / period, worst_probe[domain][1]);

            good = all_high[domain] >= limit && all_low[domain] >= limit && unknown_total[domain] == 0;
            pass = pass & good;
            $display("OCC %-4s %-5s switching %s  limit %0.1f ps, %0d unknown; high %6.1f ps (%4.1f %%) at %0s; low %6.1f ps (%4.1f %%) at %0s",
                     domain_name, corner, verdict(good), limit, unknown_total[domain],
                     all_high[domain], 100.0 * all_high[domain] / period, worst_probe[domain][2],
                     all_low[domain], 100.0 * all_low[domain] / period, worst_probe[domain][3]);

            good = rate_total[domain] == 0;
            pass = pass & good;
            $display("OCC %-4s %-5s rate      %s  %0d func and shift windows, %0d probe misses",
                     domain_name, corner, verdict(good), rate_windows, rate_total[domain]);
        end
        $display("OCC-RUN %0s %s", corner, verdict(pass));
        $finish;
    endtask

endmodule
