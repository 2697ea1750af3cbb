// ============================================================================
// vws_bin.sv : address bin with run sorter and run buffer
// ============================================================================

module vws_bin
    import vws_pkg::*;
(
    input  logic                                                      clock,
    input  logic                                                      reset,
    input  logic                                                      test_scan_enable,

    input  logic                                                      insert_valid,
    input  logic [ADDRESS_BITS-1:0]                                   insert_address,
    input  logic [SLOT_BITS-1:0]                                      insert_slot,
    input  logic [LSN_BITS-1:0]                                       insert_lsn,
    output logic                                                      insert_ready,

    input  logic [LSN_BITS-1:0]                                       watermark,
    input  logic                                                      close_request,
    output logic                                                      close_taken,
    output logic                                                      open_occupied,
    output logic [$clog2(RUNS_PER_BIN):0]                             open_runs,
    output logic                                                      eligible,
    input  logic                                                      drain_done,

    output logic                                                      run_write,
    input  logic                                                      inject_select,
    input  logic                                                      inject_double,

    output logic [RUNS_PER_BIN-1:0]                                   closed_regions,
    output logic [RUNS_PER_BIN-1:0][$clog2(RUN_LENGTH)-1:0]           closed_lengths,
    output logic [RUNS_PER_BIN-1:0][$clog2(RUNS_PER_BIN):0]           closed_sequences,
    output logic [$clog2(RUNS_PER_BIN):0]                             closed_first_sequence,
    output logic [$clog2(RUNS_PER_BIN):0]                             closed_runs,

    input  logic                                                      read_request,
    input  logic [$clog2(RUNS_PER_BIN*RUN_LENGTH)-1:0]                read_address,
    output logic [63:0]                                               read_data
);

    localparam int INDEX_BITS          = $clog2(RUN_LENGTH);
    localparam int REGION_BITS         = $clog2(RUNS_PER_BIN);
    localparam int SEQUENCE_BITS       = REGION_BITS + 1;
    localparam int REGION_COUNT_BITS   = REGION_BITS + 1;
    localparam int NEED_BITS           = REGION_BITS + 2;
    localparam int SORTER_COUNT_BITS   = INDEX_BITS + 1;
    localparam int RUNBUF_ADDRESS_BITS = REGION_BITS + INDEX_BITS;
    localparam int ENTRY_BITS          = SLOT_BITS + ADDRESS_BITS;
    localparam int CODE_DATA_BITS      = 57;
    localparam int CODE_CHECK_BITS     = 6;
    localparam int BUFFER_WORDS        = 3;

    localparam logic [SORTER_COUNT_BITS-1:0] SORTER_FULL = SORTER_COUNT_BITS'(RUN_LENGTH);
    localparam logic [NEED_BITS-1:0]         REGION_LIMIT = NEED_BITS'(RUNS_PER_BIN);

    // Sorter classes, in sort order
    localparam logic [1:0] WRITING = 2'd0;
    localparam logic [1:0] CLOSING = 2'd1;
    localparam logic [1:0] FILLING = 2'd2;

    // Region states
    localparam logic [1:0] FREE   = 2'd0;
    localparam logic [1:0] OPEN   = 2'd1;
    localparam logic [1:0] CLOSED = 2'd2;

    // ========================================================================
    // Registers
    // ========================================================================

    // Arrival stage
    logic                    arrival_valid;
    logic                    arrival_closing;
    logic [ADDRESS_BITS-1:0] arrival_address;
    logic [SLOT_BITS-1:0]    arrival_slot;

    // Sorter
    logic [RUN_LENGTH-1:0]                   entry_valid;
    logic [RUN_LENGTH-1:0][1:0]              entry_class;
    logic [RUN_LENGTH-1:0][ADDRESS_BITS-1:0] entry_address;
    logic [RUN_LENGTH-1:0][SLOT_BITS-1:0]    entry_slot;
    logic [SORTER_COUNT_BITS-1:0]            sorter_count;
    logic [SORTER_COUNT_BITS-1:0]            writing_count;
    logic [SORTER_COUNT_BITS-1:0]            closing_count;
    logic [SORTER_COUNT_BITS-1:0]            filling_count;
    logic                                    pop;

    // Current run
    logic [REGION_BITS-1:0] write_region;
    logic [INDEX_BITS-1:0]  write_index;
    logic                   write_closed;

    // Write buffer, a ring of three words with one-hot pointers
    logic [BUFFER_WORDS-1:0]                           buffer_valid;
    logic [BUFFER_WORDS-1:0]                           buffer_closed;
    logic [BUFFER_WORDS-1:0][RUNBUF_ADDRESS_BITS-1:0]  buffer_address;
    logic [BUFFER_WORDS-1:0][ENTRY_BITS-1:0]           buffer_entry;
    logic [BUFFER_WORDS-1:0][1:0]                      buffer_flip;
    logic [BUFFER_WORDS-1:0]                           buffer_read;
    logic [BUFFER_WORDS-1:0]                           buffer_write;

    // Region table
    logic [RUNS_PER_BIN-1:0][1:0]               region_state;
    logic [RUNS_PER_BIN-1:0][INDEX_BITS-1:0]    region_length;
    logic [RUNS_PER_BIN-1:0][SEQUENCE_BITS-1:0] region_sequence;
    logic [REGION_COUNT_BITS-1:0]               allocated_count;
    logic [REGION_COUNT_BITS-1:0]               open_count;
    logic [REGION_COUNT_BITS-1:0]               closed_count;
    logic [SEQUENCE_BITS-1:0]                   next_sequence;
    logic [SEQUENCE_BITS-1:0]                   open_first_sequence;
    logic [SEQUENCE_BITS-1:0]                   first_sequence;

    // Generations
    logic                regions_full;
    logic                closed_valid;
    logic [LSN_BITS-1:0] open_maximum;
    logic [LSN_BITS-1:0] closed_maximum;

    // ========================================================================
    // Cycle events
    // ========================================================================

    logic       insert_accept;
    logic       transfer;
    logic       can_close;
    logic       close_now;
    logic       start;
    logic       start_closing;
    logic       start_filling;
    logic       run_closed;
    logic [1:0] arrival_class;
    logic       write_now;

    assign insert_accept = insert_valid & insert_ready;
    assign transfer      = arrival_valid & ((sorter_count != SORTER_FULL) | pop);

    assign can_close = !closed_valid
                     & ((open_count != '0) | (filling_count != '0) | (arrival_valid & !arrival_closing));
    assign close_now = (close_request | regions_full) & can_close;

    assign start         = pop & (writing_count == '0);
    assign start_closing = start & (closing_count != '0);
    assign start_filling = start & (closing_count == '0);
    assign run_closed    = start_closing | close_now;

    assign arrival_class = (arrival_closing | close_now) ? CLOSING : FILLING;

    // Merge reads take the port first
    assign write_now = |(buffer_valid & buffer_read) & !read_request;

    // ========================================================================
    // Sorter
    // ========================================================================

    logic [RUN_LENGTH-1:0][1:0] effective_class;
    logic [RUN_LENGTH-1:0]      goes_after;
    logic [RUN_LENGTH:0]        after_extended;

    // Class of each entry once this cycle's start and close apply
    always_comb begin
        for (int i = 0; i < RUN_LENGTH; i++) begin
            if (entry_class[i] == WRITING) begin
                effective_class[i] = WRITING;
            end
            else if (entry_class[i] == CLOSING) begin
                effective_class[i] = start_closing ? WRITING : CLOSING;
            end
            else if (start_filling) begin
                effective_class[i] = WRITING;
            end
            else begin
                effective_class[i] = close_now ? CLOSING : FILLING;
            end
        end
    end

    // Entries that sort after the arrival; equal addresses keep arrival order
    always_comb begin
        for (int i = 0; i < RUN_LENGTH; i++) begin
            goes_after[i] = !entry_valid[i]
                          | (effective_class[i] > arrival_class)
                          | ((effective_class[i] == arrival_class) & (entry_address[i] > arrival_address));
        end
    end

    assign after_extended = {1'b1, goes_after};

    // Neighbours of each position
    logic [RUN_LENGTH-1:0]                   lower_valid;
    logic [RUN_LENGTH-1:0][1:0]              lower_class;
    logic [RUN_LENGTH-1:0][ADDRESS_BITS-1:0] lower_address;
    logic [RUN_LENGTH-1:0][SLOT_BITS-1:0]    lower_slot;
    logic [RUN_LENGTH-1:0]                   lower_after;
    logic [RUN_LENGTH-1:0]                   upper_valid;
    logic [RUN_LENGTH-1:0][1:0]              upper_class;
    logic [RUN_LENGTH-1:0][ADDRESS_BITS-1:0] upper_address;
    logic [RUN_LENGTH-1:0][SLOT_BITS-1:0]    upper_slot;

    assign lower_valid   = {entry_valid[RUN_LENGTH-2:0], 1'b0};
    assign lower_class   = {effective_class[RUN_LENGTH-2:0], WRITING};
    assign lower_address = {entry_address[RUN_LENGTH-2:0], ADDRESS_BITS'(0)};
    assign lower_slot    = {entry_slot[RUN_LENGTH-2:0], SLOT_BITS'(0)};
    assign lower_after   = {goes_after[RUN_LENGTH-2:0], 1'b0};
    assign upper_valid   = {1'b0, entry_valid[RUN_LENGTH-1:1]};
    assign upper_class   = {WRITING, effective_class[RUN_LENGTH-1:1]};
    assign upper_address = {entry_address[0], entry_address[RUN_LENGTH-1:1]};
    assign upper_slot    = {entry_slot[0], entry_slot[RUN_LENGTH-1:1]};

    // Position select. A pop shifts every entry down by one, an arrival
    // shifts the entries after it up by one.
    logic [RUN_LENGTH-1:0] take_lower;
    logic [RUN_LENGTH-1:0] take_arrival;
    logic [RUN_LENGTH-1:0] take_upper;

    always_comb begin
        for (int i = 0; i < RUN_LENGTH; i++) begin
            if (pop) begin
                take_lower[i]   = 1'b0;
                take_arrival[i] = transfer & !goes_after[i] & after_extended[i+1];
                take_upper[i]   = !(transfer & goes_after[i]) & !take_arrival[i];
            end
            else begin
                take_lower[i]   = transfer & lower_after[i];
                take_arrival[i] = transfer & goes_after[i] & !lower_after[i];
                take_upper[i]   = 1'b0;
            end
        end
    end

    // Valid and class bits
    always_ff @(posedge clock) begin
        if (reset) begin
            entry_valid <= '0;
            entry_class <= '0;
        end
        else begin
            for (int i = 0; i < RUN_LENGTH; i++) begin
                if (take_arrival[i]) begin
                    entry_valid[i] <= 1'b1;
                    entry_class[i] <= arrival_class;
                end
                else if (take_lower[i]) begin
                    entry_valid[i] <= lower_valid[i];
                    entry_class[i] <= lower_class[i];
                end
                else if (take_upper[i]) begin
                    entry_valid[i] <= upper_valid[i];
                    entry_class[i] <= upper_class[i];
                end
                else begin
                    entry_class[i] <= effective_class[i];
                end
            end
        end
    end

    // Entry banks, one clock gate each
    for (genvar i = 0; i < RUN_LENGTH; i++) begin : entry_bank
        logic                    bank_clock;
        logic [ADDRESS_BITS-1:0] address;
        logic [SLOT_BITS-1:0]    slot;

        vws_clock_gate bank_gate (
            .clock       (clock),
            .enable      (take_arrival[i] | take_lower[i] | take_upper[i]),
            .test_enable (test_scan_enable),
            .gated_clock (bank_clock)
        );

        always_ff @(posedge bank_clock) begin
            if (take_arrival[i]) begin
                address <= arrival_address;
                slot <= arrival_slot;
            end
            else if (take_lower[i]) begin
                address <= lower_address[i];
                slot <= lower_slot[i];
            end
            else begin
                address <= upper_address[i];
                slot <= upper_slot[i];
            end
        end

        assign entry_address[i] = address;
        assign entry_slot[i]    = slot;
    end

    // ========================================================================
    // Class counts and arrival stage
    // ========================================================================

    logic [SORTER_COUNT_BITS-1:0] run_length;
    logic [SORTER_COUNT_BITS-1:0] sorter_count_next;
    logic [SORTER_COUNT_BITS-1:0] writing_count_next;
    logic [SORTER_COUNT_BITS-1:0] closing_count_next;
    logic [SORTER_COUNT_BITS-1:0] filling_count_next;
    logic                         transfer_closing;
    logic                         transfer_filling;
    logic                         arrival_stays;
    logic                         arrival_stays_closing;

    assign run_length       = start_closing ? closing_count : filling_count;
    assign transfer_closing = transfer & (arrival_class == CLOSING);
    assign transfer_filling = transfer & (arrival_class == FILLING);

    assign sorter_count_next  = sorter_count - SORTER_COUNT_BITS'(pop) + SORTER_COUNT_BITS'(transfer);
    assign writing_count_next = (start ? run_length : writing_count) - SORTER_COUNT_BITS'(pop);
    assign closing_count_next = (start_closing ? '0 : closing_count)
                              + ((close_now & !start_filling) ? filling_count : '0)
                              + SORTER_COUNT_BITS'(transfer_closing);
    assign filling_count_next = ((start_filling | close_now) ? '0 : filling_count)
                              + SORTER_COUNT_BITS'(transfer_filling);

    assign arrival_stays         = arrival_valid & !transfer;
    assign arrival_stays_closing = arrival_stays & (arrival_closing | close_now);

    always_ff @(posedge clock) begin
        if (reset) begin
            sorter_count <= '0;
            writing_count <= '0;
            closing_count <= '0;
            filling_count <= '0;
            arrival_valid <= 1'b0;
            arrival_closing <= 1'b0;
        end
        else begin
            sorter_count <= sorter_count_next;
            writing_count <= writing_count_next;
            closing_count <= closing_count_next;
            filling_count <= filling_count_next;
            arrival_valid <= insert_accept | arrival_stays;
            arrival_closing <= !insert_accept & arrival_stays_closing;
        end
    end

    logic arrival_clock;

    vws_clock_gate arrival_gate (
        .clock       (clock),
        .enable      (insert_accept),
        .test_enable (test_scan_enable),
        .gated_clock (arrival_clock)
    );

    always_ff @(posedge arrival_clock) begin
        arrival_address <= insert_address;
        arrival_slot <= insert_slot;
    end

    // ========================================================================
    // Region table
    // ========================================================================

    logic [RUNS_PER_BIN-1:0]      free_mask;
    logic [REGION_BITS-1:0]       free_region;
    logic [REGION_COUNT_BITS-1:0] allocated_count_next;

    always_comb begin
        for (int r = 0; r < RUNS_PER_BIN; r++) begin
            free_mask[r] = (region_state[r] == FREE);
        end
    end

    // Lowest free region
    always_comb begin
        free_region = '0;
        for (int r = RUNS_PER_BIN - 1; r >= 0; r--) begin
            if (free_mask[r]) begin
                free_region = REGION_BITS'(r);
            end
        end
    end

    assign allocated_count_next = allocated_count + REGION_COUNT_BITS'(start) - (drain_done ? closed_count : '0);

    always_ff @(posedge clock) begin
        if (reset) begin
            region_state <= '0;
        end
        else begin
            for (int r = 0; r < RUNS_PER_BIN; r++) begin
                if (start && free_region == REGION_BITS'(r)) begin
                    region_state[r] <= run_closed ? CLOSED : OPEN;
                end
                else if (close_now && region_state[r] == OPEN) begin
                    region_state[r] <= CLOSED;
                end
                else if (drain_done && region_state[r] == CLOSED) begin
                    region_state[r] <= FREE;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (start) begin
            region_length[free_region] <= INDEX_BITS'(run_length - 1'b1);
            region_sequence[free_region] <= next_sequence;
        end
    end

    // A full bin closes its open generation. The flag takes the count after
    // this cycle's drain end, so that a bin full only with the drained
    // generation's regions never closes the open one.
    always_ff @(posedge clock) begin
        if (reset) begin
            regions_full <= 1'b0;
        end
        else begin
            regions_full <= (allocated_count_next == REGION_COUNT_BITS'(RUNS_PER_BIN));
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            allocated_count <= '0;
            open_count <= '0;
            closed_count <= '0;
            next_sequence <= '0;
            open_first_sequence <= '0;
            first_sequence <= '0;
        end
        else begin
            allocated_count <= allocated_count_next;
            if (close_now) begin
                open_count <= '0;
            end
            else if (start && !run_closed) begin
                open_count <= open_count + 1'b1;
            end
            if (drain_done) begin
                closed_count <= '0;
            end
            else begin
                closed_count <= (close_now ? open_count : closed_count) + REGION_COUNT_BITS'(start & run_closed);
            end
            next_sequence <= next_sequence + SEQUENCE_BITS'(start);
            if (start && !run_closed && open_count == '0) begin
                open_first_sequence <= next_sequence;
            end
            // The closed generation's runs carry consecutive sequence numbers
            if (close_now) begin
                first_sequence <= (open_count != '0) ? open_first_sequence : next_sequence;
            end
        end
    end

    // ========================================================================
    // Run write
    // ========================================================================

    logic [RUNBUF_ADDRESS_BITS-1:0] push_address;
    logic [1:0]                     push_flip;
    logic                           push_closed;
    logic [1:0]                     buffer_count;
    logic [RUNBUF_ADDRESS_BITS-1:0] head_address;
    logic [ENTRY_BITS-1:0]          head_entry;
    logic [1:0]                     head_flip;

    assign push_address = start ? {free_region, INDEX_BITS'(0)} : {write_region, write_index};
    assign push_flip    = inject_select ? {inject_double, 1'b1} : 2'b00;
    assign push_closed  = start ? run_closed : (write_closed | close_now);

    always_comb begin
        buffer_count = '0;
        head_address = '0;
        head_entry = '0;
        head_flip = '0;
        for (int i = 0; i < BUFFER_WORDS; i++) begin
            buffer_count = buffer_count + 2'(buffer_valid[i]);
            head_address = head_address | ({RUNBUF_ADDRESS_BITS{buffer_read[i]}} & buffer_address[i]);
            head_entry = head_entry | ({ENTRY_BITS{buffer_read[i]}} & buffer_entry[i]);
            head_flip = head_flip | ({2{buffer_read[i]}} & buffer_flip[i]);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            write_region <= '0;
            write_index <= '0;
            write_closed <= 1'b0;
        end
        else if (start) begin
            write_region <= free_region;
            write_index <= INDEX_BITS'(1);
            write_closed <= run_closed;
        end
        else begin
            write_index <= write_index + INDEX_BITS'(pop);
            write_closed <= write_closed | close_now;
        end
    end

    // Buffer control
    always_ff @(posedge clock) begin
        if (reset) begin
            buffer_valid <= '0;
            buffer_closed <= '0;
            buffer_read <= BUFFER_WORDS'(1);
            buffer_write <= BUFFER_WORDS'(1);
        end
        else begin
            for (int i = 0; i < BUFFER_WORDS; i++) begin
                if (pop && buffer_write[i]) begin
                    buffer_valid[i] <= 1'b1;
                    buffer_closed[i] <= push_closed;
                end
                else begin
                    buffer_valid[i] <= buffer_valid[i] & !(write_now & buffer_read[i]);
                    buffer_closed[i] <= buffer_closed[i] | close_now;
                end
            end
            if (write_now) begin
                buffer_read <= {buffer_read[BUFFER_WORDS-2:0], buffer_read[BUFFER_WORDS-1]};
            end
            if (pop) begin
                buffer_write <= {buffer_write[BUFFER_WORDS-2:0], buffer_write[BUFFER_WORDS-1]};
            end
        end
    end

    // Buffer words, one clock gate each
    for (genvar i = 0; i < BUFFER_WORDS; i++) begin : buffer_word
        logic                           word_clock;
        logic [RUNBUF_ADDRESS_BITS-1:0] address;
        logic [ENTRY_BITS-1:0]          entry;
        logic [1:0]                     flip;

        vws_clock_gate word_gate (
            .clock       (clock),
            .enable      (pop & buffer_write[i]),
            .test_enable (test_scan_enable),
            .gated_clock (word_clock)
        );

        always_ff @(posedge word_clock) begin
            address <= push_address;
            entry <= {entry_slot[0], entry_address[0]};
            flip <= push_flip;
        end

        assign buffer_address[i] = address;
        assign buffer_entry[i]   = entry;
        assign buffer_flip[i]    = flip;
    end

    // Run buffer port
    logic [CODE_DATA_BITS+CODE_CHECK_BITS:0] write_codeword;
    logic [63:0]                             write_data;

    vws_secded_encode #(
        .DATA_BITS  (CODE_DATA_BITS),
        .CHECK_BITS (CODE_CHECK_BITS)
    ) encoder (
        .data     (CODE_DATA_BITS'(head_entry)),
        .codeword (write_codeword)
    );

    // An armed injection inverts data bit 0, or bits 0 and 1
    assign write_data = write_codeword ^ 64'(head_flip);

    vws_sram_runbuf run_buffer (
        .clock        (clock),
        .enable       (read_request | write_now),
        .write_enable (write_now),
        .address      (read_request ? read_address : head_address),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // ========================================================================
    // Generations
    // ========================================================================

    logic closed_valid_next;
    logic closed_written;

    assign closed_valid_next = (closed_valid & !drain_done) | close_now;

    always_ff @(posedge clock) begin
        if (reset) begin
            closed_valid <= 1'b0;
            open_maximum <= '0;
        end
        else begin
            closed_valid <= closed_valid_next;
            if (close_now) begin
                open_maximum <= insert_accept ? insert_lsn : '0;
            end
            else if (insert_accept && insert_lsn > open_maximum) begin
                open_maximum <= insert_lsn;
            end
        end
    end

    logic closed_clock;

    vws_clock_gate closed_gate (
        .clock       (clock),
        .enable      (close_now),
        .test_enable (test_scan_enable),
        .gated_clock (closed_clock)
    );

    always_ff @(posedge closed_clock) begin
        closed_maximum <= open_maximum;
    end

    // Every closed entry has left the sorter and the write buffer
    assign closed_written = closed_valid
                          & (closing_count == '0)
                          & !(arrival_valid & arrival_closing)
                          & !((writing_count != '0) & write_closed)
                          & !(|(buffer_valid & buffer_closed));

    // The end of a drain clears eligible at once, so that the registered
    // compare never restarts a drain on the generation just freed.
    always_ff @(posedge clock) begin
        if (reset) begin
            eligible <= 1'b0;
            close_taken <= 1'b0;
        end
        else begin
            eligible <= closed_written & (closed_maximum <= watermark) & !drain_done;
            close_taken <= close_now;
        end
    end

    // ========================================================================
    // Write decision and insert ready, one cycle ahead
    // ========================================================================

    logic                         start_possible_next;
    logic                         pop_next;
    logic [SORTER_COUNT_BITS-1:0] closing_total_next;
    logic [SORTER_COUNT_BITS-1:0] filling_total_next;
    logic                         ready_kept;
    logic                         ready_accepted;

    // Runs needed by a number of sorter entries of one class
    function automatic logic [NEED_BITS-1:0] runs_for(input logic [SORTER_COUNT_BITS:0] entries);
        if (entries == '0) begin
            return '0;
        end
        else if (entries <= (SORTER_COUNT_BITS + 1)'(RUN_LENGTH)) begin
            return NEED_BITS'(1);
        end
        else begin
            return NEED_BITS'(2);
        end
    endfunction

    // A victim is taken only while the sorter's runs, counting the next
    // victim, still have regions. A run that a close splits off the next
    // victim then waits for the drain of the closed generation.
    function automatic logic regions_allow(
        input logic [REGION_COUNT_BITS-1:0] allocated,
        input logic [SORTER_COUNT_BITS-1:0] closing_entries,
        input logic [SORTER_COUNT_BITS-1:0] filling_entries
    );
        logic [NEED_BITS-1:0] need;
        need = NEED_BITS'(allocated) + runs_for({1'b0, closing_entries}) + runs_for({1'b0, filling_entries} + 1'b1);
        return need <= REGION_LIMIT;
    endfunction

    assign start_possible_next = ((closing_count_next != '0)
                                  & !(arrival_stays_closing & (sorter_count_next != SORTER_FULL)))
                               | (filling_count_next == SORTER_FULL);

    // The decision leaves out this cycle's write, which waits on the merge's
    // late read request. The third buffer word covers it.
    assign pop_next = ((buffer_count + 2'(pop)) < 2'(BUFFER_WORDS)) & ((writing_count_next != '0) | start_possible_next);

    // Two versions, picked by the accept at the end of the cycle
    assign closing_total_next = closing_count_next + SORTER_COUNT_BITS'(arrival_stays_closing);
    assign filling_total_next = filling_count_next + SORTER_COUNT_BITS'(arrival_stays & !arrival_stays_closing);

    assign ready_kept = (!arrival_stays | (sorter_count_next != SORTER_FULL) | pop_next)
                      & regions_allow(allocated_count_next, closing_total_next, filling_total_next);

    assign ready_accepted = ((sorter_count_next != SORTER_FULL) | pop_next)
                          & regions_allow(allocated_count_next, closing_count_next, filling_count_next + 1'b1);

    always_ff @(posedge clock) begin
        if (reset) begin
            pop <= 1'b0;
            insert_ready <= 1'b0;
        end
        else begin
            pop <= pop_next;
            insert_ready <= insert_accept ? ready_accepted : ready_kept;
        end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    assign run_write     = pop;
    assign open_occupied = (open_count != '0) | (filling_count != '0) | (arrival_valid & !arrival_closing);
    assign open_runs     = open_count;

    always_comb begin
        for (int r = 0; r < RUNS_PER_BIN; r++) begin
            closed_regions[r] = (region_state[r] == CLOSED);
        end
    end

    assign closed_lengths        = region_length;
    assign closed_sequences      = region_sequence;
    assign closed_first_sequence = first_sequence;
    assign closed_runs           = closed_count;

endmodule
