// ============================================================================
// vws_merge.sv : run merge with a 16-run order matrix
// ============================================================================

module vws_merge
    import vws_pkg::*;
(
    input  logic                                                      clock,
    input  logic                                                      reset,
    input  logic                                                      test_scan_enable,

    input  logic                                                      drain_start,
    input  logic [BIN_BITS-1:0]                                       drain_bin,
    output logic                                                      drain_done,

    input  logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0]                     bin_closed_regions,
    input  logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][$clog2(RUN_LENGTH)-1:0] bin_closed_lengths,
    input  logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][$clog2(RUNS_PER_BIN):0] bin_closed_sequences,
    input  logic [NUM_BINS-1:0][$clog2(RUNS_PER_BIN):0]               bin_closed_first_sequence,
    input  logic [NUM_BINS-1:0][$clog2(RUNS_PER_BIN):0]               bin_closed_runs,

    output logic [NUM_BINS-1:0]                                       read_request,
    output logic [$clog2(RUNS_PER_BIN*RUN_LENGTH)-1:0]                read_address,
    input  logic [NUM_BINS-1:0][63:0]                                 read_data,

    output logic                                                      page_valid,
    output logic [ADDRESS_BITS-1:0]                                   page_address,
    output logic [SLOT_BITS-1:0]                                      page_slot,
    output logic                                                      page_drain_end,
    input  logic                                                      page_ready,

    output logic                                                      runbuf_corrected,
    output logic                                                      runbuf_uncorrectable
);

    localparam int RUNS                = RUNS_PER_BIN;
    localparam int INDEX_BITS          = $clog2(RUN_LENGTH);
    localparam int REGION_BITS         = $clog2(RUNS_PER_BIN);
    localparam int SEQUENCE_BITS       = REGION_BITS + 1;
    localparam int REGION_COUNT_BITS   = REGION_BITS + 1;
    localparam int RUNBUF_ADDRESS_BITS = REGION_BITS + INDEX_BITS;
    localparam int ENTRIES_BITS        = RUNBUF_ADDRESS_BITS + 1;
    localparam int CODE_DATA_BITS      = 57;
    localparam int CODE_CHECK_BITS     = 6;
    localparam int OUTPUT_DEPTH        = 3;

    localparam logic [1:0] IDLE   = 2'd0;
    localparam logic [1:0] LOOKUP = 2'd1;
    localparam logic [1:0] LOAD   = 2'd2;
    localparam logic [1:0] CHOOSE = 2'd3;

    // ========================================================================
    // Drain table
    // ========================================================================

    logic [1:0]                              phase;
    logic [NUM_BINS-1:0]                     bin_select;
    logic [RUNS-1:0]                         table_regions;
    logic [RUNS-1:0][INDEX_BITS-1:0]         table_lengths;
    logic [RUNS-1:0][SEQUENCE_BITS-1:0]      table_sequences;
    logic [SEQUENCE_BITS-1:0]                first_sequence;
    logic [REGION_COUNT_BITS-1:0]            run_count;

    always_ff @(posedge clock) begin
        if (reset) begin
            bin_select <= '0;
        end
        else if (drain_start) begin
            for (int b = 0; b < NUM_BINS; b++) begin
                bin_select[b] <= (drain_bin == BIN_BITS'(b));
            end
        end
    end

    always_ff @(posedge clock) begin
        if (drain_start) begin
            table_regions <= bin_closed_regions[drain_bin];
            table_lengths <= bin_closed_lengths[drain_bin];
            table_sequences <= bin_closed_sequences[drain_bin];
            first_sequence <= bin_closed_first_sequence[drain_bin];
            run_count <= bin_closed_runs[drain_bin];
        end
    end

    // ========================================================================
    // Head load, one run in three cycles
    // ========================================================================

    // Run k of a drain is the region holding sequence number first + k, so
    // the rank of a run is its age and ties go to the lower rank.
    logic [REGION_BITS-1:0]   load_run;
    logic [1:0]               load_step;
    logic [REGION_BITS-1:0]   load_region;
    logic [INDEX_BITS-1:0]    load_last;
    logic [REGION_BITS-1:0]   lookup_run;
    logic [SEQUENCE_BITS-1:0] lookup_sequence;
    logic [RUNS-1:0]          lookup_match;
    logic [REGION_BITS-1:0]   lookup_region;
    logic                     lookup_load;
    logic                     load_read;
    logic                     load_final;
    logic [RUNS-1:0]          load_onehot;
    logic [RUNS-1:0]          promote;

    assign lookup_run      = (phase == LOOKUP) ? load_run : load_run + 1'b1;
    assign lookup_sequence = first_sequence + SEQUENCE_BITS'(lookup_run);
    assign lookup_load     = (phase == LOOKUP) | ((phase == LOAD) & (load_step == 2'd2));

    always_comb begin
        for (int r = 0; r < RUNS; r++) begin
            lookup_match[r] = table_regions[r] & (table_sequences[r] == lookup_sequence);
        end
    end

    always_comb begin
        lookup_region = '0;
        for (int r = 0; r < RUNS; r++) begin
            if (lookup_match[r]) begin
                lookup_region = REGION_BITS'(r);
            end
        end
    end

    assign load_read  = (phase == LOAD) & ((load_step == 2'd0) | ((load_step == 2'd1) & (load_last != '0)));
    assign load_final = (REGION_COUNT_BITS'(load_run) + 1'b1) == run_count;

    always_comb begin
        for (int r = 0; r < RUNS; r++) begin
            load_onehot[r] = (load_run == REGION_BITS'(r));
            promote[r] = (phase == LOAD) & (load_step == 2'd2) & load_onehot[r];
        end
    end

    always_ff @(posedge clock) begin
        if (lookup_load) begin
            load_region <= lookup_region;
            load_last <= table_lengths[lookup_region];
        end
    end

    // ========================================================================
    // Choice
    // ========================================================================

    logic [RUNS-1:0]                         head_valid;
    logic [RUNS-1:0]                         head_drop;
    logic [RUNS-1:0][ADDRESS_BITS-1:0]       head_address;
    logic [RUNS-1:0][SLOT_BITS-1:0]          head_slot;
    logic [RUNS-1:0]                         next_present;
    logic [RUNS-1:0]                         spare_present;
    logic [RUNS-1:0]                         waiting_drop;
    logic [RUNS-1:0][ADDRESS_BITS-1:0]       waiting_address;
    logic [RUNS-1:0][REGION_BITS-1:0]        run_region;
    logic [RUNS-1:0][INDEX_BITS-1:0]         run_last;
    logic [RUNS-1:0][INDEX_BITS:0]           read_pointer;
    logic [RUNS-1:0][RUNS-1:0]               order;

    logic [ENTRIES_BITS-1:0]                 entries_left;
    logic                                    choose_enable;
    logic [RUNS-1:0]                         head_select;
    logic [RUNS-1:0]                         choice;
    logic [RUNS-1:0]                         chosen;
    logic                                    select_active;
    logic                                    chosen_any;
    logic                                    choice_any;
    logic                                    choice_last;

    // The head register selects the leading run, whose head goes before
    // every other head, so the choice waits only for the output room. It is
    // the run being promoted during a head load.
    always_comb begin
        for (int r = 0; r < RUNS; r++) begin
            choice[r] = choose_enable & head_select[r];
            chosen[r] = choice[r] | promote[r];
        end
    end

    assign select_active = choose_enable | ((phase == LOAD) & (load_step == 2'd2));
    assign chosen_any    = select_active & (|head_select);
    assign choice_any    = |choice;
    assign choice_last   = (entries_left == ENTRIES_BITS'(1));

    // Next entry of the chosen run. The sort key puts a dropped entry ahead
    // of every kept one, so that it leaves at once without holding back the
    // rest of its run.
    logic                    next_valid;
    logic [ADDRESS_BITS:0]   next_key;
    logic [RUNS-1:0][ADDRESS_BITS:0] head_key;
    logic [RUNS-1:0]         chosen_below;
    logic [RUNS-1:0]         goes_before;

    always_comb begin
        next_valid = 1'b0;
        next_key = '0;
        for (int r = 0; r < RUNS; r++) begin
            next_valid = next_valid | (head_select[r] & next_present[r]);
            next_key = next_key | ({(ADDRESS_BITS + 1){head_select[r]}} & {!waiting_drop[r], waiting_address[r]});
            head_key[r] = {!head_drop[r], head_address[r]};
        end
    end

    always_comb begin
        for (int s = 0; s < RUNS; s++) begin
            chosen_below[s] = |(head_select & RUNS'((1 << s) - 1));
        end
    end

    // New head against every other head: address, then the older run
    always_comb begin
        for (int s = 0; s < RUNS; s++) begin
            goes_before[s] = next_valid
                           & (!head_valid[s]
                              | (next_key < head_key[s])
                              | ((next_key == head_key[s]) & chosen_below[s]));
        end
    end

    // Order matrix, row and column of the chosen run
    for (genvar r = 0; r < RUNS; r++) begin : order_row
        for (genvar s = 0; s < RUNS; s++) begin : order_cell
            if (r == s) begin : diagonal
                assign order[r][s] = 1'b1;
            end
            else begin : pair
                logic first;

                always_ff @(posedge clock) begin
                    if (chosen[r]) begin
                        first <= goes_before[s];
                    end
                    else if (chosen[s]) begin
                        first <= head_valid[r] & !goes_before[r];
                    end
                end

                assign order[r][s] = first;
            end
        end
    end

    // Leading run after a choice or a promotion: the chosen run if its new
    // head goes before every other head, else the run that was second. The
    // matrix rows are read only for the second place, so the compare of the
    // new head ends in a 16-input AND instead of feeding the next choice.
    logic [RUNS-1:0] second;
    logic            new_head_first;
    logic [RUNS-1:0] leader;

    always_comb begin
        new_head_first = 1'b1;
        for (int s = 0; s < RUNS; s++) begin
            new_head_first = new_head_first & (goes_before[s] | head_select[s]);
        end
        for (int r = 0; r < RUNS; r++) begin
            second[r] = &(order[r] | head_select);
            if (head_select[r]) begin
                leader[r] = next_present[r] & new_head_first;
            end
            else begin
                leader[r] = head_valid[r] & !goes_before[r] & second[r];
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset || drain_start) begin
            head_select <= '0;
        end
        else if (phase == LOAD && load_step == 2'd1) begin
            head_select <= load_onehot;
        end
        else if (chosen_any) begin
            head_select <= leader;
        end
    end

    // ========================================================================
    // Run-buffer read
    // ========================================================================

    logic [RUNS-1:0]                     unread;
    logic [RUNS-1:0]                     choice_read_run;
    logic                                choice_read;
    logic                                selected_unread;
    logic [RUNBUF_ADDRESS_BITS-1:0]      choice_address;
    logic                                landing_valid;
    logic [RUNS-1:0]                     landing_run;

    // Address and request come from the head register, so that the output
    // room gates only the final request term on its way to the run buffers.
    always_comb begin
        choice_address = '0;
        for (int r = 0; r < RUNS; r++) begin
            unread[r] = read_pointer[r] <= {1'b0, run_last[r]};
            choice_read_run[r] = chosen[r] & unread[r];
            choice_address = choice_address
                           | ({RUNBUF_ADDRESS_BITS{head_select[r]}} & {run_region[r], INDEX_BITS'(read_pointer[r])});
        end
    end

    assign selected_unread = |(head_select & unread);
    assign choice_read     = select_active & selected_unread;
    assign read_request    = bin_select & {NUM_BINS{load_read | choice_read}};
    assign read_address    = load_read ? {load_region, INDEX_BITS'(load_step[0])} : choice_address;

    always_ff @(posedge clock) begin
        if (reset) begin
            landing_valid <= 1'b0;
        end
        else begin
            landing_valid <= load_read | choice_read;
        end
    end

    always_ff @(posedge clock) begin
        landing_run <= load_read ? load_onehot : choice_read_run;
    end

    // Read word of the draining bin, corrected
    logic [63:0]                   landing_word;
    logic [CODE_DATA_BITS-1:0]     landing_data;
    logic                          landing_corrected;
    logic                          landing_uncorrectable;
    logic [ADDRESS_BITS-1:0]       landing_address;
    logic [SLOT_BITS-1:0]          landing_slot;

    always_comb begin
        landing_word = '0;
        for (int b = 0; b < NUM_BINS; b++) begin
            landing_word = landing_word | ({64{bin_select[b]}} & read_data[b]);
        end
    end

    vws_secded_decode #(
        .DATA_BITS  (CODE_DATA_BITS),
        .CHECK_BITS (CODE_CHECK_BITS)
    ) decoder (
        .codeword      (landing_word),
        .data          (landing_data),
        .corrected     (landing_corrected),
        .uncorrectable (landing_uncorrectable)
    );

    assign landing_address = landing_data[ADDRESS_BITS-1:0];
    assign landing_slot    = landing_data[ADDRESS_BITS+SLOT_BITS-1:ADDRESS_BITS];

    always_ff @(posedge clock) begin
        if (reset) begin
            runbuf_corrected <= 1'b0;
            runbuf_uncorrectable <= 1'b0;
        end
        else begin
            runbuf_corrected <= landing_valid & landing_corrected;
            runbuf_uncorrectable <= landing_valid & landing_uncorrectable;
        end
    end

    // ========================================================================
    // Run heads
    // ========================================================================

    logic [RUNS-1:0] landing_push;

    assign landing_push = {RUNS{landing_valid}} & landing_run;

    // Valid bits
    always_ff @(posedge clock) begin
        if (reset) begin
            head_valid <= '0;
            next_present <= '0;
            spare_present <= '0;
        end
        else if (drain_start) begin
            head_valid <= '0;
            next_present <= '0;
            spare_present <= '0;
        end
        else begin
            for (int r = 0; r < RUNS; r++) begin
                if (chosen[r]) begin
                    head_valid[r] <= next_present[r];
                    next_present[r] <= spare_present[r] | landing_push[r];
                    spare_present[r] <= spare_present[r] & landing_push[r];
                end
                else begin
                    next_present[r] <= next_present[r] | landing_push[r];
                    spare_present[r] <= spare_present[r] | (next_present[r] & landing_push[r]);
                end
            end
        end
    end

    // Entries of each run: head, next and spare, each behind its own gate.
    // The spare takes every landing word, so only the next entry has a choice
    // of source.
    for (genvar r = 0; r < RUNS; r++) begin : run_entries
        logic                    head_clock;
        logic                    next_clock;
        logic                    spare_clock;
        logic                    drop;
        logic [ADDRESS_BITS-1:0] address;
        logic [SLOT_BITS-1:0]    slot;
        logic                    next_drop;
        logic [ADDRESS_BITS-1:0] next_address;
        logic [SLOT_BITS-1:0]    next_slot;
        logic                    spare_drop;
        logic [ADDRESS_BITS-1:0] spare_address;
        logic [SLOT_BITS-1:0]    spare_slot;

        vws_clock_gate head_gate (
            .clock       (clock),
            .enable      (chosen[r]),
            .test_enable (test_scan_enable),
            .gated_clock (head_clock)
        );

        vws_clock_gate next_gate (
            .clock       (clock),
            .enable      (chosen[r] | (landing_push[r] & !next_present[r])),
            .test_enable (test_scan_enable),
            .gated_clock (next_clock)
        );

        vws_clock_gate spare_gate (
            .clock       (clock),
            .enable      (landing_push[r]),
            .test_enable (test_scan_enable),
            .gated_clock (spare_clock)
        );

        always_ff @(posedge head_clock) begin
            drop <= next_drop;
            address <= next_address;
            slot <= next_slot;
        end

        always_ff @(posedge next_clock) begin
            if (chosen[r] && spare_present[r]) begin
                next_drop <= spare_drop;
                next_address <= spare_address;
                next_slot <= spare_slot;
            end
            else begin
                next_drop <= landing_uncorrectable;
                next_address <= landing_address;
                next_slot <= landing_slot;
            end
        end

        always_ff @(posedge spare_clock) begin
            spare_drop <= landing_uncorrectable;
            spare_address <= landing_address;
            spare_slot <= landing_slot;
        end

        assign head_drop[r]       = drop;
        assign head_address[r]    = address;
        assign head_slot[r]       = slot;
        assign waiting_drop[r]    = next_drop;
        assign waiting_address[r] = next_address;
    end

    // Run positions
    always_ff @(posedge clock) begin
        for (int r = 0; r < RUNS; r++) begin
            if (phase == LOAD && load_step == 2'd0 && load_onehot[r]) begin
                run_region[r] <= load_region;
                run_last[r] <= load_last;
                read_pointer[r] <= (INDEX_BITS + 1)'(1);
            end
            else if (phase == LOAD && load_step == 2'd1 && load_onehot[r] && load_last != '0) begin
                read_pointer[r] <= (INDEX_BITS + 1)'(2);
            end
            else if (choice_read_run[r]) begin
                read_pointer[r] <= read_pointer[r] + 1'b1;
            end
        end
    end

    // ========================================================================
    // Drain sequence
    // ========================================================================

    always_ff @(posedge clock) begin
        if (reset) begin
            phase <= IDLE;
            load_run <= '0;
            load_step <= '0;
            entries_left <= '0;
            drain_done <= 1'b0;
        end
        else begin
            drain_done <= choice_any & choice_last;
            case (phase)
                IDLE: begin
                    if (drain_start) begin
                        phase <= LOOKUP;
                        load_run <= '0;
                        entries_left <= '0;
                    end
                end
                LOOKUP: begin
                    phase <= LOAD;
                    load_step <= 2'd0;
                end
                LOAD: begin
                    if (load_step == 2'd0) begin
                        entries_left <= entries_left + ENTRIES_BITS'(load_last) + 1'b1;
                        load_step <= 2'd1;
                    end
                    else if (load_step == 2'd1) begin
                        load_step <= 2'd2;
                    end
                    else if (load_final) begin
                        phase <= CHOOSE;
                    end
                    else begin
                        load_run <= load_run + 1'b1;
                        load_step <= 2'd0;
                    end
                end
                default: begin
                    if (choice_any) begin
                        entries_left <= entries_left - 1'b1;
                        if (choice_last) begin
                            phase <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Page output
    // ========================================================================

    // A chosen page waits in the held register until the next kept page or
    // the end of the drain is known, so that the end mark always rides on a
    // page even when the last entries are dropped.
    logic                         picked_valid;
    logic                         picked_drop;
    logic                         picked_last;
    logic [ADDRESS_BITS-1:0]      picked_address;
    logic [SLOT_BITS-1:0]         picked_slot;
    logic [ADDRESS_BITS-1:0]      picked_address_next;
    logic [SLOT_BITS-1:0]         picked_slot_next;
    logic                         held_valid;
    logic                         held_end;
    logic [ADDRESS_BITS-1:0]      held_address;
    logic [SLOT_BITS-1:0]         held_slot;

    logic [OUTPUT_DEPTH-1:0]                   output_valid;
    logic [OUTPUT_DEPTH-1:0]                   output_end;
    logic [OUTPUT_DEPTH-1:0][ADDRESS_BITS-1:0] output_address;
    logic [OUTPUT_DEPTH-1:0][SLOT_BITS-1:0]    output_slot;
    logic [OUTPUT_DEPTH-1:0]                   output_valid_next;
    logic [2:0]                                output_count;
    logic [2:0]                                output_count_next;
    logic [2:0]                                output_committed_next;
    logic                                      output_room;

    logic                    keep_page;
    logic                    held_release;
    logic                    held_flush;
    logic                    held_valid_next;
    logic                    held_end_next;
    logic                    output_push;
    logic                    output_pop;

    always_comb begin
        output_count = '0;
        output_count_next = '0;
        for (int i = 0; i < OUTPUT_DEPTH; i++) begin
            output_count = output_count + 3'(output_valid[i]);
            output_count_next = output_count_next + 3'(output_valid_next[i]);
        end
    end

    // Room for every page already on its way to the output, counted one
    // cycle ahead so that the choice starts from a register. The choice of
    // this cycle arrives late, so it only selects between the two compares.
    assign output_committed_next = output_count_next + 3'(held_valid_next & held_end_next);
    assign choose_enable         = (phase == CHOOSE) & output_room;

    always_ff @(posedge clock) begin
        if (reset) begin
            output_room <= 1'b1;
        end
        else if (choice_any) begin
            output_room <= output_committed_next < 3'(OUTPUT_DEPTH - 1);
        end
        else begin
            output_room <= output_committed_next < 3'(OUTPUT_DEPTH);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            picked_valid <= 1'b0;
        end
        else begin
            picked_valid <= choice_any;
        end
    end

    // The picked registers load in every cycle and are read only after a
    // choice, so the late choice_any drives no load enable.
    always_comb begin
        picked_address_next = '0;
        picked_slot_next = '0;
        for (int r = 0; r < RUNS; r++) begin
            picked_address_next = picked_address_next | ({ADDRESS_BITS{choice[r]}} & head_address[r]);
            picked_slot_next = picked_slot_next | ({SLOT_BITS{choice[r]}} & head_slot[r]);
        end
    end

    always_ff @(posedge clock) begin
        picked_drop <= |(choice & head_drop);
        picked_last <= choice_last;
        picked_address <= picked_address_next;
        picked_slot <= picked_slot_next;
    end

    assign keep_page    = picked_valid & !picked_drop;
    assign held_release = keep_page & held_valid;
    assign held_flush   = held_valid & held_end & (output_count != 3'(OUTPUT_DEPTH));
    assign output_push  = held_release | held_flush;
    assign output_pop   = output_valid[0] & page_ready;

    always_comb begin
        held_valid_next = held_valid;
        held_end_next = held_end;
        if (keep_page) begin
            held_valid_next = 1'b1;
            held_end_next = picked_last;
        end
        else if (picked_valid && picked_last) begin
            held_end_next = held_valid;
        end
        else if (held_flush) begin
            held_valid_next = 1'b0;
            held_end_next = 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            held_valid <= 1'b0;
            held_end <= 1'b0;
        end
        else begin
            held_valid <= held_valid_next;
            held_end <= held_end_next;
        end
    end

    always_ff @(posedge clock) begin
        if (keep_page) begin
            held_address <= picked_address;
            held_slot <= picked_slot;
        end
    end

    // Output queue, head in position 0
    logic [OUTPUT_DEPTH-1:0]                   upper_valid;
    logic [OUTPUT_DEPTH-1:0]                   upper_end;
    logic [OUTPUT_DEPTH-1:0][ADDRESS_BITS-1:0] upper_address;
    logic [OUTPUT_DEPTH-1:0][SLOT_BITS-1:0]    upper_slot;
    logic [OUTPUT_DEPTH-1:0]                   shifted_valid;
    logic [OUTPUT_DEPTH-1:0]                   shifted_lower;
    logic [OUTPUT_DEPTH-1:0]                   push_here;

    assign upper_valid   = {1'b0, output_valid[OUTPUT_DEPTH-1:1]};
    assign upper_end     = {1'b0, output_end[OUTPUT_DEPTH-1:1]};
    assign upper_address = {ADDRESS_BITS'(0), output_address[OUTPUT_DEPTH-1:1]};
    assign upper_slot    = {SLOT_BITS'(0), output_slot[OUTPUT_DEPTH-1:1]};
    assign shifted_valid = output_pop ? upper_valid : output_valid;
    assign shifted_lower = {shifted_valid[OUTPUT_DEPTH-2:0], 1'b1};
    assign push_here     = {OUTPUT_DEPTH{output_push}} & ~shifted_valid & shifted_lower;

    assign output_valid_next = shifted_valid | push_here;

    always_ff @(posedge clock) begin
        if (reset) begin
            output_valid <= '0;
        end
        else begin
            output_valid <= output_valid_next;
        end
    end

    always_ff @(posedge clock) begin
        for (int i = 0; i < OUTPUT_DEPTH; i++) begin
            if (push_here[i]) begin
                output_address[i] <= held_address;
                output_slot[i] <= held_slot;
                output_end[i] <= held_flush;
            end
            else if (output_pop) begin
                output_address[i] <= upper_address[i];
                output_slot[i] <= upper_slot[i];
                output_end[i] <= upper_end[i];
            end
        end
    end

    assign page_valid     = output_valid[0];
    assign page_address   = output_address[0];
    assign page_slot      = output_slot[0];
    assign page_drain_end = output_end[0];

endmodule
