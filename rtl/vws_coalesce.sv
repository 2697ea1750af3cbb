// ============================================================================
// vws_coalesce.sv : store read, extent ends, in-flight and FIFO write
// ============================================================================

module vws_coalesce
    import vws_pkg::*;
(
    input  logic                       clock,
    input  logic                       reset,
    input  logic [2:0]                 extent_boundary,

    input  logic                       page_valid,
    input  logic [ADDRESS_BITS-1:0]    page_address,
    input  logic [SLOT_BITS-1:0]       page_slot,
    input  logic                       page_drain_end,
    output logic                       page_ready,

    output logic                       store_read_valid,
    output logic [SLOT_BITS-1:0]       store_read_slot,
    input  logic                       store_read_data_valid,
    input  logic [DESCRIPTOR_BITS-1:0] store_read_descriptor,
    input  logic                       store_read_uncorrectable,

    output logic                       alloc_valid,
    output logic [FRAME_BITS-1:0]      alloc_frame,
    input  logic                       alloc_ready,
    input  logic [TAG_BITS-1:0]        alloc_tag,

    output logic                       fifo_write_valid,
    output logic [ADDRESS_BITS-1:0]    fifo_write_address,
    output logic [FRAME_BITS-1:0]      fifo_write_frame,
    output logic [TAG_BITS-1:0]        fifo_write_tag,
    output logic                       fifo_write_last,
    input  logic                       fifo_write_ready,

    output logic                       extent_written
);

    function automatic int log2(input int value);
        int result;
        result = 0;
        while ((1 << result) < value) begin
            result++;
        end
        return result;
    endfunction

    // Seven pages cover the store latency and the page held back, so pages
    // flow at one per cycle while nothing downstream stalls.
    localparam int QUEUE_DEPTH   = 7;
    localparam int INDEX_BITS    = 3;
    localparam int COUNT_BITS    = 3;
    localparam int READ_LATENCY  = 3;
    localparam int GRANULE_SHIFT = log2(EXTENT_PAGES);

    // ========================================================================
    // Store read
    // ========================================================================

    logic                    accept;
    logic                    read_drain_end;
    logic [READ_LATENCY-1:0] drain_end_delay;

    assign accept = page_valid && page_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            store_read_valid <= 1'b0;
        end
        else begin
            store_read_valid <= accept;
        end
    end

    always_ff @(posedge clock) begin
        store_read_slot <= page_slot;
        read_drain_end <= page_drain_end;
        drain_end_delay <= {drain_end_delay[READ_LATENCY-2:0], read_drain_end};
    end

    // ========================================================================
    // Arrival from the store
    // ========================================================================

    logic [ADDRESS_BITS-1:0] arrival_address;
    logic [FRAME_BITS-1:0]   arrival_frame;
    logic                    arrival_drain_end;
    logic                    arrival_good;
    logic                    arrival_dropped;
    logic                    arrival_terminal;
    logic                    arrival_continues;
    logic [ADDRESS_BITS-1:0] previous_address;

    assign arrival_address   = store_read_descriptor[ADDRESS_BITS-1:0];
    assign arrival_frame     = store_read_descriptor[ADDRESS_BITS +: FRAME_BITS];
    assign arrival_drain_end = drain_end_delay[READ_LATENCY-1];
    assign arrival_good      = store_read_data_valid && !store_read_uncorrectable;
    assign arrival_dropped   = store_read_data_valid && store_read_uncorrectable;

    // Offset bits inside the aligned range of the boundary in force
    logic [GRANULE_SHIFT-1:0] boundary_mask;

    always_comb begin
        for (int position = 0; position < GRANULE_SHIFT; position++) begin
            boundary_mask[position] = (extent_boundary > 3'(position));
        end
    end

    // A page whose offset in its range is the last one ends its extent
    // whatever follows, so the following page is compared in the offset only.
    // A page that starts a range never continues one, which ends an extent
    // under way at a boundary written after its earlier pages arrived.
    assign arrival_terminal  = ((arrival_address[GRANULE_SHIFT-1:0] | ~boundary_mask) == '1) || arrival_drain_end;
    assign arrival_continues = (arrival_address[ADDRESS_BITS-1:GRANULE_SHIFT] == previous_address[ADDRESS_BITS-1:GRANULE_SHIFT])
                            && (arrival_address[GRANULE_SHIFT-1:0] == previous_address[GRANULE_SHIFT-1:0] + 1'b1)
                            && ((arrival_address[GRANULE_SHIFT-1:0] & boundary_mask) != '0);

    always_ff @(posedge clock) begin
        if (arrival_good) begin
            previous_address <= arrival_address;
        end
    end

    // ========================================================================
    // Page queue
    // ========================================================================

    logic [ADDRESS_BITS-1:0] queue_address [QUEUE_DEPTH];
    logic [FRAME_BITS-1:0]   queue_frame [QUEUE_DEPTH];
    logic                    queue_terminal [QUEUE_DEPTH];
    logic                    queue_continues [QUEUE_DEPTH];

    logic [INDEX_BITS-1:0]   write_index;
    logic [INDEX_BITS-1:0]   tail_index;
    logic [INDEX_BITS-1:0]   head_index;
    logic [INDEX_BITS-1:0]   next_index;
    logic [COUNT_BITS-1:0]   count;
    logic                    mark_tail;

    function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
        return (index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
    endfunction

    // A dropped page that ends a drain passes its end to the page before it
    assign mark_tail = arrival_dropped && arrival_drain_end && (count != '0);

    always_ff @(posedge clock) begin
        if (arrival_good) begin
            queue_address[write_index] <= arrival_address;
            queue_frame[write_index] <= arrival_frame;
            queue_continues[write_index] <= arrival_continues;
        end
    end

    always_ff @(posedge clock) begin
        if (arrival_good) begin
            queue_terminal[write_index] <= arrival_terminal;
        end
        else if (mark_tail) begin
            queue_terminal[tail_index] <= 1'b1;
        end
    end

    // ========================================================================
    // Extent end and write
    // ========================================================================

    // The head page is written once the page after it is known, or at once
    // when nothing can follow it in its extent.
    logic head_valid;
    logic next_valid;
    logic head_terminal;
    logic writable;
    logic fire;

    assign head_valid    = count != '0;
    assign next_valid    = count > COUNT_BITS'(1);
    assign head_terminal = queue_terminal[head_index];
    assign writable      = head_valid && (head_terminal || next_valid);
    assign fire          = writable && alloc_ready && fifo_write_ready;

    assign fifo_write_valid   = writable && alloc_ready;
    assign fifo_write_address = queue_address[head_index];
    assign fifo_write_frame   = queue_frame[head_index];
    assign fifo_write_tag     = alloc_tag;
    assign fifo_write_last    = head_terminal || !queue_continues[next_index];

    assign alloc_valid    = fire;
    assign alloc_frame    = queue_frame[head_index];
    assign extent_written = fire && fifo_write_last;

    always_ff @(posedge clock) begin
        if (reset) begin
            write_index <= '0;
            tail_index <= INDEX_BITS'(QUEUE_DEPTH - 1);
            head_index <= '0;
            next_index <= INDEX_BITS'(1);
            count <= '0;
        end
        else begin
            if (arrival_good) begin
                write_index <= step(write_index);
                tail_index <= write_index;
            end
            if (fire) begin
                head_index <= next_index;
                next_index <= step(next_index);
            end
            count <= count + COUNT_BITS'(arrival_good) - COUNT_BITS'(fire);
        end
    end

    // ========================================================================
    // Page credit
    // ========================================================================

    // Pages accepted and not yet written or dropped, including the reads in
    // flight, never exceed the queue.
    logic [COUNT_BITS-1:0] outstanding;
    logic [COUNT_BITS-1:0] outstanding_next;

    assign outstanding_next = outstanding + COUNT_BITS'(accept) - COUNT_BITS'(fire) - COUNT_BITS'(arrival_dropped);

    always_ff @(posedge clock) begin
        if (reset) begin
            outstanding <= '0;
            page_ready <= 1'b0;
        end
        else begin
            outstanding <= outstanding_next;
            page_ready <= outstanding_next < COUNT_BITS'(QUEUE_DEPTH);
        end
    end

endmodule
