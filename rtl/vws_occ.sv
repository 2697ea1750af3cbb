// ============================================================================
// vws_occ.sv : on-chip clock controller for one PLL clock
// ============================================================================

module vws_occ (
    input  logic pll_clock,
    input  logic scan_clock,
    input  logic reset_n,
    input  logic test_mode,
    input  logic test_scan_enable,
    input  logic test_trigger,
    output logic clock_out
);

    logic controller_reset_n;
    logic shift_request;

    logic test_mode_first;
    logic test_mode_second;
    logic pll_request_first;
    logic pll_request_second;
    logic scan_closed_first;
    logic scan_closed_second;
    logic trigger_first;
    logic trigger_second;
    logic trigger_previous;
    logic capture_start;
    logic capture_pending;
    logic pulse_enable;
    logic pulse_clock;
    logic pll_select;

    logic pll_held_first;
    logic pll_held_second;
    logic scan_select;

    // In test mode the tester drives reset_n as data for the domain registers.
    // It is kept away from the controller there, because its reset state runs
    // the PLL clock at full rate.
    assign controller_reset_n = reset_n | test_mode;

    assign shift_request = test_mode & test_scan_enable;

    // ========================================================================
    // PLL side
    // ========================================================================

    // Synchronizers into the PLL domain
    always_ff @(posedge pll_clock or negedge controller_reset_n) begin
        if (!controller_reset_n) begin
            test_mode_first <= 1'b0;
            test_mode_second <= 1'b0;
            pll_request_first <= 1'b1;
            pll_request_second <= 1'b1;
            scan_closed_first <= 1'b1;
            scan_closed_second <= 1'b1;
            trigger_first <= 1'b0;
            trigger_second <= 1'b0;
            trigger_previous <= 1'b0;
        end
        else begin
            test_mode_first <= test_mode;
            test_mode_second <= test_mode_first;
            pll_request_first <= !shift_request;
            pll_request_second <= pll_request_first;
            scan_closed_first <= !scan_select;
            scan_closed_second <= scan_closed_first;
            trigger_first <= test_trigger;
            trigger_second <= trigger_first;
            trigger_previous <= trigger_second;
        end
    end

    // A trigger is taken only with the PLL side open and the scan side closed,
    // so that a pair of pulses is never split by the multiplexer.
    assign capture_start = trigger_second & !trigger_previous & pll_request_second & scan_closed_second;

    // Pulse gate enable, two cycles per trigger in test mode
    // In functional mode it opens only once the scan side has closed.
    always_ff @(posedge pll_clock or negedge controller_reset_n) begin
        if (!controller_reset_n) begin
            capture_pending <= 1'b0;
            pulse_enable <= 1'b1;
        end
        else begin
            capture_pending <= capture_start;
            pulse_enable <= (!test_mode_second & scan_closed_second) | capture_start | capture_pending;
        end
    end

    vws_clock_gate pulse_gate (
        .clock       (pll_clock),
        .enable      (pulse_enable),
        .test_enable (1'b0),
        .gated_clock (pulse_clock)
    );

    // PLL select, falling-edge stage
    always_ff @(negedge pll_clock or negedge controller_reset_n) begin
        if (!controller_reset_n) begin
            pll_select <= 1'b1;
        end
        else begin
            pll_select <= pll_request_second;
        end
    end

    // ========================================================================
    // Scan side
    // ========================================================================

    // Pulse gate held, seen on scan_clock
    always_ff @(posedge scan_clock or negedge controller_reset_n) begin
        if (!controller_reset_n) begin
            pll_held_first <= 1'b0;
            pll_held_second <= 1'b0;
        end
        else begin
            pll_held_first <= test_mode_second;
            pll_held_second <= pll_held_first;
        end
    end

    // Scan select, falling-edge stage
    // test_scan_enable changes while scan_clock is high after a rising edge.
    // The scan side therefore closes on the falling edge after the last shift
    // edge, before the next rising edge can reach the registers with scan
    // enable low. A rising-edge stage here would let that edge through.
    always_ff @(negedge scan_clock or negedge controller_reset_n) begin
        if (!controller_reset_n) begin
            scan_select <= 1'b0;
        end
        else begin
            scan_select <= shift_request & pll_held_second;
        end
    end

    // ========================================================================
    // Clock multiplexer
    // ========================================================================

    // Each select changes only while its own clock is low
    assign clock_out = (pulse_clock & pll_select) | (scan_clock & scan_select);

endmodule
