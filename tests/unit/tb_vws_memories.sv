// ============================================================================
// tb_vws_memories.sv : unit testbench of the SRAM and register file wrappers
// ============================================================================

`timescale 1ns/1ps

module tb_vws_memories;

    localparam int CYCLES = 4000;

    int  errors;
    bit  four_state;
    int  seed;

    logic core_clock;
    logic dev_clock;

    initial begin
        logic probe;
        probe = 1'bx;
        four_state = (probe === 1'bx);
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        errors = 0;
        core_clock = 1'b0;
        dev_clock = 1'b0;
    end

    // Write and read clocks never share an edge
    always #0.625 core_clock = ~core_clock;

    initial begin
        #0.1;
        forever begin
            #0.5 dev_clock = ~dev_clock;
        end
    end

    task automatic report(bit condition, string message);
        if (!condition) begin
            if (errors < 20) begin
                $display("ERROR %0t %s", $realtime, message);
            end
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Single-port SRAMs
    // ========================================================================

    logic         store_enable;
    logic         store_write_enable;
    logic [7:0]   store_address;
    logic [127:0] store_write_data;
    logic [127:0] store_read_data;
    logic [127:0] store_reference [256];
    bit           store_written [256];
    logic [127:0] store_expected;
    bit           store_known;

    logic         runbuf_enable;
    logic         runbuf_write_enable;
    logic [6:0]   runbuf_address;
    logic [63:0]  runbuf_write_data;
    logic [63:0]  runbuf_read_data;
    logic [63:0]  runbuf_reference [128];
    bit           runbuf_written [128];
    logic [63:0]  runbuf_expected;
    bit           runbuf_known;

    vws_sram_store store (
        .clock        (core_clock),
        .enable       (store_enable),
        .write_enable (store_write_enable),
        .address      (store_address),
        .write_data   (store_write_data),
        .read_data    (store_read_data)
    );

    vws_sram_runbuf runbuf (
        .clock        (core_clock),
        .enable       (runbuf_enable),
        .write_enable (runbuf_write_enable),
        .address      (runbuf_address),
        .write_data   (runbuf_write_data),
        .read_data    (runbuf_read_data)
    );

    // Reference update at each rising edge
    always @(posedge core_clock) begin
        if (store_enable) begin
            store_known = store_written[store_address];
            store_expected = store_reference[store_address];
            if (store_write_enable) begin
                store_reference[store_address] = store_write_data;
                store_written[store_address] = 1'b1;
            end
        end
        if (runbuf_enable) begin
            runbuf_known = runbuf_written[runbuf_address];
            runbuf_expected = runbuf_reference[runbuf_address];
            if (runbuf_write_enable) begin
                runbuf_reference[runbuf_address] = runbuf_write_data;
                runbuf_written[runbuf_address] = 1'b1;
            end
        end
    end

    // Stimulus and read check, away from the edge
    initial begin
        logic [127:0] store_held;
        logic [63:0]  runbuf_held;
        store_enable = 1'b0;
        runbuf_enable = 1'b0;
        store_known = 1'b0;
        runbuf_known = 1'b0;
        #0.3;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            store_enable = ($urandom % 4) != 0;
            store_write_enable = ($urandom % 2) != 0;
            store_address = 8'((cycle < 1000) ? $urandom % 16 : $urandom);
            store_write_data = {$urandom, $urandom, $urandom, $urandom};
            runbuf_enable = ($urandom % 4) != 0;
            runbuf_write_enable = ($urandom % 2) != 0;
            runbuf_address = 7'((cycle < 1000) ? $urandom % 16 : $urandom);
            runbuf_write_data = {$urandom, $urandom};
            store_held = store_read_data;
            runbuf_held = runbuf_read_data;
            @(posedge core_clock);
            #0.3;
            if (!store_enable) begin
                report(store_read_data === store_held, "store read data not held");
            end
            else if (store_known) begin
                report(store_read_data === store_expected, "store read data");
            end
            else if (four_state && store_enable) begin
                report($isunknown(store_read_data), "store read of an unwritten word is defined");
            end
            if (!runbuf_enable) begin
                report(runbuf_read_data === runbuf_held, "run buffer read data not held");
            end
            else if (runbuf_known) begin
                report(runbuf_read_data === runbuf_expected, "run buffer read data");
            end
            else if (four_state && runbuf_enable) begin
                report($isunknown(runbuf_read_data), "run buffer read of an unwritten word is defined");
            end
        end
    end

    // ========================================================================
    // Two-clock register file
    // ========================================================================

    logic        fifo_write_enable;
    logic [5:0]  fifo_write_address;
    logic [63:0] fifo_write_data;
    logic        fifo_read_enable;
    logic [5:0]  fifo_read_address;
    logic [63:0] fifo_read_data;
    logic [63:0] fifo_reference [64];
    bit          fifo_written [64];
    logic [63:0] fifo_expected;
    bit          fifo_known;

    // The wrapper writes whole words; the model's bit mask is driven here
    logic [63:0] mask;
    logic [63:0] masked_read_data;
    logic [63:0] masked_reference [64];
    bit          masked_written [64];
    logic [63:0] masked_expected;
    bit          masked_known;

    vws_regfile_fifo fifo (
        .write_clock   (core_clock),
        .write_enable  (fifo_write_enable),
        .write_address (fifo_write_address),
        .write_data    (fifo_write_data),
        .read_clock    (dev_clock),
        .read_enable   (fifo_read_enable),
        .read_address  (fifo_read_address),
        .read_data     (fifo_read_data)
    );

    fakeregfile_64x64 masked (
        .wclk      (core_clock),
        .wen_in    (fifo_write_enable),
        .waddr_in  (fifo_write_address),
        .wdata_in  (fifo_write_data),
        .wmask_in  (mask),
        .rclk      (dev_clock),
        .ren_in    (fifo_read_enable),
        .raddr_in  (fifo_read_address),
        .rdata_out (masked_read_data)
    );

    always @(posedge core_clock) begin
        if (fifo_write_enable) begin
            fifo_reference[fifo_write_address] = fifo_write_data;
            fifo_written[fifo_write_address] = 1'b1;
            if (masked_written[fifo_write_address]) begin
                masked_reference[fifo_write_address] = (masked_reference[fifo_write_address] & ~mask) | (fifo_write_data & mask);
            end
            else if (mask == {64{1'b1}}) begin
                masked_reference[fifo_write_address] = fifo_write_data;
                masked_written[fifo_write_address] = 1'b1;
            end
        end
    end

    always @(posedge dev_clock) begin
        if (fifo_read_enable) begin
            fifo_known = fifo_written[fifo_read_address];
            fifo_expected = fifo_reference[fifo_read_address];
            masked_expected = masked_reference[fifo_read_address];
            masked_known = masked_written[fifo_read_address];
        end
    end

    // Write side
    initial begin
        fifo_write_enable = 1'b0;
        #0.3;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            fifo_write_enable = ($urandom % 3) != 0;
            fifo_write_address = 6'($urandom);
            fifo_write_data = {$urandom, $urandom};
            mask = (cycle < 200 || ($urandom % 2) != 0) ? {64{1'b1}} : {$urandom, $urandom};
            @(posedge core_clock);
            #0.3;
        end
    end

    // Read side and check, held data included
    initial begin
        logic [63:0] held;
        fifo_read_enable = 1'b0;
        fifo_known = 1'b0;
        masked_known = 1'b0;
        #0.4;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            held = fifo_read_data;
            fifo_read_enable = ($urandom % 3) != 0;
            fifo_read_address = 6'($urandom);
            @(posedge dev_clock);
            #0.2;
            if (!fifo_read_enable) begin
                report(fifo_read_data === held, "register file read data not held");
            end
            else if (fifo_known) begin
                report(fifo_read_data === fifo_expected, "register file read data");
                if (masked_known) begin
                    report(masked_read_data === masked_expected, "register file masked write");
                end
            end
        end
        #5;
        if (errors == 0) begin
            $display("PASS tb_vws_memories four_state=%0d", four_state);
        end
        else begin
            $display("FAIL tb_vws_memories errors=%0d", errors);
        end
        $finish;
    end

endmodule
