// ============================================================================
// vws_completion_cdc.sv : completion crossing, eight-entry Gray-pointer FIFO
// ============================================================================

module vws_completion_cdc
    import vws_pkg::*;
(
    input  logic                dev_clock,
    input  logic                dev_reset,
    input  logic                core_reset_dev,
    input  logic                completion_valid,
    input  logic [TAG_BITS-1:0] completion_tag,
    output logic                completion_ready,
    input  logic                completion_drop,
    output logic                completion_taken,

    input  logic                clock,
    input  logic                reset,
    output logic                clear_valid,
    output logic [TAG_BITS-1:0] clear_tag
);

    localparam int DEPTH         = 8;
    localparam int INDEX_BITS    = $clog2(DEPTH);
    localparam int POINTER_BITS  = INDEX_BITS + 1;

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;
        for (int index = 0; index < POINTER_BITS; index++) begin
            binary[index] = ^(gray >> index);
        end
        return binary;
    endfunction

    logic [TAG_BITS-1:0]     taken_tag;
    logic [TAG_BITS-1:0]     entry_tag [DEPTH];
    logic                    write_enable;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray_synced;
    logic [POINTER_BITS-1:0] read_pointer_seen;
    logic [POINTER_BITS-1:0] stored_entries;
    logic                    completion_accepted;
    logic [POINTER_BITS:0]   committed_entries;

    logic [POINTER_BITS-1:0] write_gray_synced;
    logic                    not_empty;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic                    joint_reset;

    // ========================================================================
    // Device side
    // ========================================================================

    // Port register
    always_ff @(posedge dev_clock) begin
        completion_taken <= completion_valid && completion_ready;
        taken_tag <= completion_tag;
    end

    assign write_enable       = completion_taken && !completion_drop;
    assign write_pointer_next = write_pointer + POINTER_BITS'(1);

    // Gray-coded pointers as in the FIFO memory of the case study on
    // fault-tolerance techniques in VHDL, section 3.1.4
    always_ff @(posedge dev_clock) begin
        if (write_enable) begin
            entry_tag[write_pointer[INDEX_BITS-1:0]] <= taken_tag;
        end
    end

    // Cleared only by both resets together. A pointer that jumped while the
    // other side was still running would be read there as a Gray mixture, and
    // the two resets reach their registers at different times. The core side
    // is still in reset when the joint reset is decided, and follows the
    // cleared pointer there.
    vws_joint_reset joint (
        .clock          (dev_clock),
        .dev_reset      (dev_reset),
        .core_reset_dev (core_reset_dev),
        .joint_reset    (joint_reset)
    );

    always_ff @(posedge dev_clock) begin
        if (joint_reset) begin
            write_pointer <= '0;
            write_gray <= '0;
        end
        else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray <= to_gray(write_pointer_next);
        end
    end

    vws_sync #(
        .WIDTH (POINTER_BITS)
    ) read_gray_sync (
        .clock    (dev_clock),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    always_ff @(posedge dev_clock) begin
        read_pointer_seen <= to_binary(read_gray_synced);
    end

    // Take the difference at pointer width so that it wraps. A size cast
    // around the subtraction would widen the operands first.
    assign stored_entries = write_pointer - read_pointer_seen;

    // Space for the completion in the port register, the one accepted now
    // and one more, so that ready can be registered
    assign completion_accepted = completion_valid && completion_ready;
    assign committed_entries   = (POINTER_BITS+1)'(stored_entries)
                                 + (POINTER_BITS+1)'(completion_taken)
                                 + (POINTER_BITS+1)'(completion_accepted);

    always_ff @(posedge dev_clock) begin
        if (dev_reset) begin
            completion_ready <= 1'b0;
        end
        else begin
            completion_ready <= committed_entries < (POINTER_BITS+1)'(DEPTH);
        end
    end

    // ========================================================================
    // Core side
    // ========================================================================

    vws_sync #(
        .WIDTH (POINTER_BITS)
    ) write_gray_sync (
        .clock    (clock),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    assign not_empty         = write_gray_synced != read_gray;
    assign read_pointer_next = read_pointer + POINTER_BITS'(1);

    // A core_clk reset empties the crossing by following the write pointer
    always_ff @(posedge clock) begin
        if (reset) begin
            read_pointer <= to_binary(write_gray_synced);
            read_gray <= write_gray_synced;
            clear_valid <= 1'b0;
        end
        else begin
            clear_valid <= not_empty;
            if (not_empty) begin
                read_pointer <= read_pointer_next;
                read_gray <= to_gray(read_pointer_next);
            end
        end
    end

    // Entries are written at least two core_clk edges before the synchronized
    // pointer shows them, so they are stable when taken here
    always_ff @(posedge clock) begin
        if (not_empty) begin
            clear_tag <= entry_tag[read_pointer[INDEX_BITS-1:0]];
        end
    end

endmodule
