// ============================================================================
// scan_shift_tb.sv : shift of every scan chain on the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  CHAINS        = 11;
    localparam int  MAX_CYCLES    = 4096;
    localparam int  TAIL_CYCLES   = 64;
    localparam int  ENTRY_CYCLES  = 4;
    localparam int  RESET_CYCLES  = 16;
    localparam real CORE_PERIOD   = 1.25;
    localparam real DEV_PERIOD    = 1.00;
    localparam real SCAN_PERIOD   = 10.0;
    localparam real DRIVE_DELAY   = 1.0;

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

    logic          core_rst_n = 1'b0;
    logic          dev_rst_n = 1'b0;
    logic          test_mode = 1'b0;
    logic          test_scan_enable = 1'b0;
    logic [10:0]   test_scan_in = 'x;
    logic [10:0]   test_scan_out;
    logic          victim_tready;
    logic          status_tvalid;
    logic [63:0]   status_tdata;
    logic          reuse_request_ready;
    logic          reuse_response_valid;
    logic          reuse_response_hold;
    logic          completion_ready;
    logic          extent_tvalid;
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
        .test_trigger         (1'b0),
        .test_scan_in         (test_scan_in),
        .test_scan_out        (test_scan_out),
        .victim_tvalid        (1'b0),
        .victim_tready        (victim_tready),
        .victim_tdata         (128'h0),
        .victim_tuser         (1'b0),
        .status_tvalid        (status_tvalid),
        .status_tready        (1'b1),
        .status_tdata         (status_tdata),
        .reuse_request_valid  (1'b0),
        .reuse_request_ready  (reuse_request_ready),
        .reuse_request_frame  (16'h0),
        .reuse_response_valid (reuse_response_valid),
        .reuse_response_hold  (reuse_response_hold),
        .watermark_valid      (1'b0),
        .watermark_lsn        (64'h0),
        .completion_valid     (1'b0),
        .completion_ready     (completion_ready),
        .completion_tag       (7'h0),
        .extent_tvalid        (extent_tvalid),
        .extent_tready        (1'b1),
        .extent_tdata         (extent_tdata),
        .extent_tlast         (extent_tlast)
    );

    // ========================================================================
    // Chains
    // ========================================================================

    int   lengths [CHAINS];
    int   inverts [CHAINS];
    logic pattern [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];
    int   cycles;
    int   seed;
    int   errors;

    initial begin
        int longest;
        int length;
        int invert;
        int first_known;
        int mismatches;
        int first_mismatch;
        logic expected;

        errors = 0;
        longest = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        // Chains that are not given are not in this netlist
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 0;
            inverts[chain] = 0;
            if ($value$plusargs($sformatf("length_%0d=%%d", chain), length)) begin
                if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert)) begin
                    $display("ERROR no inversion given for chain %0d", chain);
                    $display("SCAN-SHIFT FAIL");
                    $fatal(1);
                end
                lengths[chain] = length;
                inverts[chain] = invert;
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        cycles = longest + TAIL_CYCLES;
        if (longest == 0 || cycles > MAX_CYCLES) begin
            $display("ERROR chain lengths out of range, longest %0d", longest);
            $display("SCAN-SHIFT FAIL");
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < cycles; cycle++) begin
                pattern[chain][cycle] = $random(seed);
            end
        end

        // Functional mode under reset, which sets both clock controllers
        fork
            repeat (RESET_CYCLES) @(posedge core_clk);
            repeat (RESET_CYCLES) @(posedge dev_clk);
            repeat (2) @(posedge scan_clk);
        join
        core_rst_n = 1'b1;
        dev_rst_n = 1'b1;
        repeat (2) @(posedge scan_clk);

        // Shift mode, entered in the high phase of scan_clk with the PLL
        // clocks running. The scan inputs stay unknown until the pattern
        // starts, so a chain's output is known first after exactly its length.
        #(DRIVE_DELAY);
        test_mode = 1'b1;
        test_scan_enable = 1'b1;
        repeat (ENTRY_CYCLES) @(posedge scan_clk);
        $display("NOTE %0.1f ns: shift mode, %0d cycles for the longest chain of %0d", $realtime, cycles, longest);

        // Shift: drive after the rising edge, observe at the falling edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(DRIVE_DELAY);
            for (int chain = 0; chain < CHAINS; chain++) begin
                test_scan_in[chain] = pattern[chain][cycle];
            end
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = test_scan_out[chain];
            end
            @(posedge scan_clk);
        end

        // Each output is the input of exactly its length before, with the
        // chain's own inversion, and unknown until then
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] == 0) begin
                continue;
            end
            first_known = -1;
            mismatches = 0;
            first_mismatch = -1;
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (first_known < 0 && (observed[chain][cycle] === 1'b0 || observed[chain][cycle] === 1'b1)) begin
                    first_known = cycle;
                end
                if (cycle >= lengths[chain]) begin
                    expected = pattern[chain][cycle - lengths[chain]] ^ inverts[chain][0];
                    if (observed[chain][cycle] !== expected) begin
                        mismatches++;
                        if (first_mismatch < 0) begin
                            first_mismatch = cycle;
                        end
                    end
                end
            end
            if (first_known != lengths[chain] || mismatches > 0) begin
                errors++;
                $display("ERROR chain %2d: length %0d, output known from cycle %0d, %0d of %0d bits wrong, first at cycle %0d",
                         chain, lengths[chain], first_known, mismatches, cycles - lengths[chain], first_mismatch);
                if (first_known >= 0) begin
                    $display("ERROR chain %2d: first known output %b, first input %b, inversion expected %0d",
                             chain, observed[chain][first_known], pattern[chain][0], inverts[chain]);
                end
            end
            else begin
                $display("CHAIN %0d PASS %0d registers, %s output, %0d bits as shifted in",
                         chain, lengths[chain], inverts[chain] ? "inverted" : "true", cycles - lengths[chain]);
            end
        end

        if (errors > 0) begin
            $display("SCAN-SHIFT FAIL (%0d chains)", errors);
            $fatal(1);
        end
        $display("SCAN-SHIFT PASS");
        $finish;
    end

endmodule
