// ============================================================================
// tb_vws_sched.sv : unit testbench of bins, drain and merge together
// ============================================================================

`timescale 1ns/1ps

module tb_vws_sched;

    import vws_pkg::*;

    localparam int REGION_BITS       = $clog2(RUNS_PER_BIN);
    localparam int SEQUENCE_BITS     = REGION_BITS + 1;
    localparam int INDEX_BITS        = $clog2(RUN_LENGTH);
    localparam int RUNBUF_BITS       = $clog2(RUNS_PER_BIN * RUN_LENGTH);
    localparam int TIMEOUT_CYCLES    = 400000;

    // ========================================================================
    // Clock, reset, bookkeeping
    // ========================================================================

    logic clock;
    logic reset;
    int   cycle;
    int   errors;
    int   seed;
    string test_name;

    initial begin
        clock = 1'b0;
        forever begin
            #0.625 clock = ~clock;
        end
    end

    task automatic report(bit condition, string message);
        if (!condition) begin
            if (errors < 20) begin
                $display("ERROR cycle %0d: %s", cycle, message);
            end
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Design under test
    // ========================================================================

    logic [NUM_BINS-1:0]                                           insert_valid;
    logic [NUM_BINS-1:0]                                           insert_ready;
    logic [ADDRESS_BITS-1:0]                                       insert_address;
    logic [SLOT_BITS-1:0]                                          insert_slot;
    logic [LSN_BITS-1:0]                                           insert_lsn;

    logic                                                          watermark_valid;
    logic [LSN_BITS-1:0]                                           watermark_lsn;
    logic [LSN_BITS-1:0]                                           watermark;
    logic                                                          watermark_backwards;
    logic [4:0]                                                    drain_runs;
    logic [15:0]                                                   drain_age;
    logic [9:0]                                                    store_limit;
    logic                                                          flush;
    logic [9:0]                                                    store_occupancy;
    logic                                                          inject_runbuf_armed;
    logic                                                          inject_double;
    logic                                                          inject_runbuf_taken;

    logic [NUM_BINS-1:0]                                           bin_open_occupied;
    logic [NUM_BINS-1:0][REGION_BITS:0]                            bin_open_runs;
    logic [NUM_BINS-1:0]                                           bin_close_taken;
    logic [NUM_BINS-1:0]                                           bin_eligible;
    logic [NUM_BINS-1:0]                                           bin_close_request;
    logic [NUM_BINS-1:0]                                           bin_drain_done;
    logic [NUM_BINS-1:0]                                           bin_run_write;
    logic [NUM_BINS-1:0]                                           bin_inject_select;
    logic                                                          bin_inject_double;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0]                         bin_closed_regions;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][INDEX_BITS-1:0]         bin_closed_lengths;
    logic [NUM_BINS-1:0][RUNS_PER_BIN-1:0][SEQUENCE_BITS-1:0]      bin_closed_sequences;
    logic [NUM_BINS-1:0][SEQUENCE_BITS-1:0]                        bin_closed_first_sequence;
    logic [NUM_BINS-1:0][REGION_BITS:0]                            bin_closed_runs;
    logic [NUM_BINS-1:0]                                           bin_read_request;
    logic [RUNBUF_BITS-1:0]                                        bin_read_address;
    logic [NUM_BINS-1:0][63:0]                                     bin_read_data;
    logic                                                          drain_start;
    logic [BIN_BITS-1:0]                                           drain_bin;
    logic                                                          drain_done;

    logic                                                          page_valid;
    logic [ADDRESS_BITS-1:0]                                       page_address;
    logic [SLOT_BITS-1:0]                                          page_slot;
    logic                                                          page_drain_end;
    logic                                                          page_ready;
    logic                                                          runbuf_corrected;
    logic                                                          runbuf_uncorrectable;

    for (genvar b = 0; b < NUM_BINS; b++) begin : bin_units
        vws_bin bin (
            .clock                 (clock),
            .reset                 (reset),
            .test_scan_enable      (1'b0),
            .insert_valid          (insert_valid[b]),
            .insert_address        (insert_address),
            .insert_slot           (insert_slot),
            .insert_lsn            (insert_lsn),
            .insert_ready          (insert_ready[b]),
            .watermark             (watermark),
            .close_request         (bin_close_request[b]),
            .close_taken           (bin_close_taken[b]),
            .open_occupied         (bin_open_occupied[b]),
            .open_runs             (bin_open_runs[b]),
            .eligible              (bin_eligible[b]),
            .drain_done            (bin_drain_done[b]),
            .run_write             (bin_run_write[b]),
            .inject_select         (bin_inject_select[b]),
            .inject_double         (bin_inject_double),
            .closed_regions        (bin_closed_regions[b]),
            .closed_lengths        (bin_closed_lengths[b]),
            .closed_sequences      (bin_closed_sequences[b]),
            .closed_first_sequence (bin_closed_first_sequence[b]),
            .closed_runs           (bin_closed_runs[b]),
            .read_request          (bin_read_request[b]),
            .read_address          (bin_read_address),
            .read_data             (bin_read_data[b])
        );
    end

    vws_drain drain (
        .clock               (clock),
        .reset               (reset),
        .watermark_valid     (watermark_valid),
        .watermark_lsn       (watermark_lsn),
        .watermark           (watermark),
        .watermark_backwards (watermark_backwards),
        .drain_runs          (drain_runs),
        .drain_age           (drain_age),
        .store_limit         (store_limit),
        .flush               (flush),
        .store_occupancy     (store_occupancy),
        .inject_runbuf_armed (inject_runbuf_armed),
        .inject_double       (inject_double),
        .inject_runbuf_taken (inject_runbuf_taken),
        .bin_open_occupied   (bin_open_occupied),
        .bin_open_runs       (bin_open_runs),
        .bin_close_taken     (bin_close_taken),
        .bin_eligible        (bin_eligible),
        .bin_close_request   (bin_close_request),
        .bin_drain_done      (bin_drain_done),
        .bin_run_write       (bin_run_write),
        .bin_inject_select   (bin_inject_select),
        .bin_inject_double   (bin_inject_double),
        .drain_start         (drain_start),
        .drain_bin           (drain_bin),
        .drain_done          (drain_done)
    );

    vws_merge merge (
        .clock                     (clock),
        .reset                     (reset),
        .test_scan_enable          (1'b0),
        .drain_start               (drain_start),
        .drain_bin                 (drain_bin),
        .drain_done                (drain_done),
        .bin_closed_regions        (bin_closed_regions),
        .bin_closed_lengths        (bin_closed_lengths),
        .bin_closed_sequences      (bin_closed_sequences),
        .bin_closed_first_sequence (bin_closed_first_sequence),
        .bin_closed_runs           (bin_closed_runs),
        .read_request              (bin_read_request),
        .read_address              (bin_read_address),
        .read_data                 (bin_read_data),
        .page_valid                (page_valid),
        .page_address              (page_address),
        .page_slot                 (page_slot),
        .page_drain_end            (page_drain_end),
        .page_ready                (page_ready),
        .runbuf_corrected          (runbuf_corrected),
        .runbuf_uncorrectable      (runbuf_uncorrectable)
    );

    // ========================================================================
    // Ingress model: one head victim, inserted when its bin is ready
    // ========================================================================

    typedef struct packed {
        logic [ADDRESS_BITS-1:0] address;
        logic [LSN_BITS-1:0]     lsn;
    } victim_t;

    victim_t source [$];
    int      free_slots [$];
    int      slots_used;

    logic                    head_valid;
    logic [ADDRESS_BITS-1:0] head_address;
    logic [LSN_BITS-1:0]     head_lsn;
    logic [SLOT_BITS-1:0]    head_slot;
    int                      head_bin;

    function automatic int bin_of(logic [ADDRESS_BITS-1:0] address);
        return int'((address >> 5) % NUM_BINS);
    endfunction

    always_comb begin
        for (int b = 0; b < NUM_BINS; b++) begin
            insert_valid[b] = head_valid & (head_bin == b) & insert_ready[b];
        end
    end

    assign insert_address  = head_address;
    assign insert_slot     = head_slot;
    assign insert_lsn      = head_lsn;
    assign store_occupancy = 10'(slots_used);

    // ========================================================================
    // Scoreboard
    // ========================================================================

    logic [ADDRESS_BITS-1:0] slot_address [512];
    logic [LSN_BITS-1:0]     slot_lsn [512];
    int                      slot_index [512];
    bit                      slot_live [512];
    int                      address_order [logic [ADDRESS_BITS-1:0]][$];

    int      accepted;
    int      delivered;
    int      drains_seen;
    int      drain_pages;
    int      drain_page_bin;
    logic [ADDRESS_BITS-1:0] drain_last_address;
    logic [LSN_BITS-1:0]     drain_watermark;
    int      expected_pages [$];
    int      corrected_events;
    int      uncorrectable_events;
    int      backwards_events;
    int      inject_taken_events;
    int      equal_ties;
    int      wrapped_drains;
    int      reordered_drains;
    int      first_page_cycle;
    int      last_page_cycle;
    int      choose_cycles;
    int      choose_pages;
    int      longest_streak;
    int      streak;
    bit      check_counts;
    bit      verbose;

    initial begin
        errors = 0;
        cycle = 0;
        accepted = 0;
        delivered = 0;
        drains_seen = 0;
        drain_pages = 0;
        drain_page_bin = -1;
        corrected_events = 0;
        uncorrectable_events = 0;
        backwards_events = 0;
        inject_taken_events = 0;
        equal_ties = 0;
        wrapped_drains = 0;
        reordered_drains = 0;
        first_page_cycle = -1;
        last_page_cycle = -1;
        choose_cycles = 0;
        choose_pages = 0;
        longest_streak = 0;
        streak = 0;
        check_counts = 1'b1;
        close_delay_worst = 0;
        verbose = $test$plusargs("verbose");
        slots_used = 0;
        for (int s = 0; s < 512; s++) begin
            free_slots.push_back(s);
            slot_live[s] = 1'b0;
        end
    end

    // Handshakes, seen with the values of the ending cycle
    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (!reset) begin
            // Insert
            if (|insert_valid) begin
                report(slot_live[head_slot] == 1'b0, "slot reused while live");
                slot_address[head_slot] = head_address;
                slot_lsn[head_slot] = head_lsn;
                slot_index[head_slot] = accepted;
                slot_live[head_slot] = 1'b1;
                address_order[head_address].push_back(accepted);
                accepted = accepted + 1;
                slots_used = slots_used + 1;
            end

            // Page
            if (page_valid && page_ready) begin
                int slot;
                slot = int'(page_slot);
                if (first_page_cycle < 0) begin
                    first_page_cycle = cycle;
                end
                last_page_cycle = cycle;
                report(slot_live[slot], $sformatf("page for slot %0d that is not live", slot));
                if (verbose) begin
                    $display("PAGE cycle %0d slot %0d address %h end %b", cycle, slot, page_address, page_drain_end);
                end
                if (slot_live[slot]) begin
                    report(slot_address[slot] == page_address,
                           $sformatf("slot %0d address %h delivered as %h", slot, slot_address[slot], page_address));
                    report(slot_lsn[slot] <= drain_watermark,
                           $sformatf("slot %0d LSN %0d above the drain's watermark %0d", slot, slot_lsn[slot], drain_watermark));
                    report(address_order[page_address].size() > 0 && address_order[page_address][0] == slot_index[slot],
                           $sformatf("address %h left out of arrival order (victim %0d)", page_address, slot_index[slot]));
                    if (address_order[page_address].size() > 0) begin
                        void'(address_order[page_address].pop_front());
                    end
                    if (drain_page_bin < 0) begin
                        drain_page_bin = bin_of(page_address);
                    end
                    else begin
                        report(bin_of(page_address) == drain_page_bin, "drain mixes bins");
                        report(page_address >= drain_last_address,
                               $sformatf("address order broken in a drain: %h after %h", page_address, drain_last_address));
                        if (page_address == drain_last_address) begin
                            equal_ties = equal_ties + 1;
                        end
                    end
                    drain_last_address = page_address;
                    slot_live[slot] = 1'b0;
                    free_slots.push_back(slot);
                    slots_used = slots_used - 1;
                end
                delivered = delivered + 1;
                drain_pages = drain_pages + 1;
                if (page_drain_end) begin
                    if (expected_pages.size() > 0) begin
                        if (check_counts) begin
                            report(expected_pages[0] == drain_pages,
                                   $sformatf("drain end after %0d pages, drain held %0d", drain_pages, expected_pages[0]));
                        end
                        void'(expected_pages.pop_front());
                    end
                    else begin
                        report(1'b0, "drain end with no drain loaded");
                    end
                    drains_seen = drains_seen + 1;
                    drain_pages = 0;
                    drain_page_bin = -1;
                end
            end

            // A run entry that lands uncorrectable is never delivered. Its slot
            // field is intact, since injection inverts address bits only.
            if (merge.landing_valid && merge.landing_uncorrectable) begin
                int slot;
                slot = int'(merge.landing_slot);
                if (verbose) begin
                    $display("DROP cycle %0d slot %0d address %h", cycle, slot, slot_address[slot]);
                end
                for (int i = 0; i < address_order[slot_address[slot]].size(); i++) begin
                    if (address_order[slot_address[slot]][i] == slot_index[slot]) begin
                        address_order[slot_address[slot]].delete(i);
                        break;
                    end
                end
            end

            // Events
            if (runbuf_corrected) begin
                corrected_events = corrected_events + 1;
            end
            if (runbuf_uncorrectable) begin
                uncorrectable_events = uncorrectable_events + 1;
            end
            if (watermark_backwards) begin
                backwards_events = backwards_events + 1;
            end
            if (inject_runbuf_taken) begin
                inject_taken_events = inject_taken_events + 1;
            end
        end
    end

    // Drain bookkeeping from the merge
    always @(posedge clock) begin
        if (!reset) begin
            if (drain_start) begin
                drain_watermark = watermark;
            end

            // Load done: entries of the drain, run order against region order
            if (merge.phase == 2'd2 && merge.load_step == 2'd2 && merge.load_final) begin
                int runs;
                bit reordered;
                runs = int'(merge.run_count);
                expected_pages.push_back(int'(merge.entries_left));
                if (int'(merge.first_sequence) + runs > (1 << SEQUENCE_BITS)) begin
                    wrapped_drains = wrapped_drains + 1;
                end
                reordered = 1'b0;
                for (int k = 1; k < runs; k++) begin
                    if (merge.run_region[k] < merge.run_region[k-1]) begin
                        reordered = 1'b1;
                    end
                end
                if (reordered) begin
                    reordered_drains = reordered_drains + 1;
                end
            end

            // Rate while choosing
            if (merge.phase == 2'd3) begin
                choose_cycles = choose_cycles + 1;
                if (|merge.choice) begin
                    choose_pages = choose_pages + 1;
                end
            end
            if (page_valid && page_ready) begin
                streak = streak + 1;
                if (streak > longest_streak) begin
                    longest_streak = streak;
                end
            end
            else begin
                streak = 0;
            end
        end
    end

    // ========================================================================
    // Internal invariants of every bin
    // ========================================================================

    for (genvar b = 0; b < NUM_BINS; b++) begin : invariants
        always @(posedge clock) begin
            if (!reset) begin
                int valid_count;
                int class_count [3];
                int region_count [3];
                valid_count = 0;
                class_count = '{0, 0, 0};
                region_count = '{0, 0, 0};
                for (int i = 0; i < RUN_LENGTH; i++) begin
                    if (bin_units[b].bin.entry_valid[i]) begin
                        valid_count = valid_count + 1;
                        class_count[bin_units[b].bin.entry_class[i]] = class_count[bin_units[b].bin.entry_class[i]] + 1;
                        if (i > 0) begin
                            report(bin_units[b].bin.entry_valid[i-1], "sorter entries not packed");
                            report({bin_units[b].bin.entry_class[i-1], bin_units[b].bin.entry_address[i-1]}
                                   <= {bin_units[b].bin.entry_class[i], bin_units[b].bin.entry_address[i]},
                                   $sformatf("bin %0d sorter out of order at %0d", b, i));
                        end
                    end
                end
                report(valid_count == int'(bin_units[b].bin.sorter_count), $sformatf("bin %0d sorter count", b));
                report(class_count[0] == int'(bin_units[b].bin.writing_count), $sformatf("bin %0d writing count", b));
                report(class_count[1] == int'(bin_units[b].bin.closing_count), $sformatf("bin %0d closing count", b));
                report(class_count[2] == int'(bin_units[b].bin.filling_count), $sformatf("bin %0d filling count", b));
                for (int r = 0; r < RUNS_PER_BIN; r++) begin
                    region_count[bin_units[b].bin.region_state[r]] = region_count[bin_units[b].bin.region_state[r]] + 1;
                end
                report(RUNS_PER_BIN - region_count[0] == int'(bin_units[b].bin.allocated_count), $sformatf("bin %0d allocated count", b));
                report(region_count[1] == int'(bin_units[b].bin.open_count), $sformatf("bin %0d open count", b));
                report(region_count[2] == int'(bin_units[b].bin.closed_count), $sformatf("bin %0d closed count", b));
                report(!(bin_units[b].bin.start && bin_units[b].bin.free_mask == '0), $sformatf("bin %0d run start with no free region", b));
                report(!(bin_units[b].bin.insert_accept && bin_units[b].bin.arrival_valid && !bin_units[b].bin.transfer),
                       $sformatf("bin %0d arrival overwritten", b));
                report(!(bin_units[b].bin.pop && bin_units[b].bin.writing_count == 0 && bin_units[b].bin.closing_count == 0
                         && bin_units[b].bin.filling_count != RUN_LENGTH), $sformatf("bin %0d pop with no run", b));
                report(!(bin_units[b].bin.pop && bin_units[b].bin.buffer_valid == '1 && !bin_units[b].bin.write_now),
                       $sformatf("bin %0d write buffer overflow", b));
            end
        end
    end

    // ========================================================================
    // Generations seen from the ports
    // ========================================================================

    // Each close rule is evaluated here on the open generation as the driver
    // sees it. Once one holds, with a victim open and no closed generation,
    // the close must take effect within the window. A victim inserted in the
    // cycle of a close belongs to the next generation, and close_taken
    // follows the close by one cycle.
    localparam int FULL_VICTIMS = RUNS_PER_BIN * RUN_LENGTH;
    localparam int CLOSE_WINDOW = 8;

    int generation_victims [NUM_BINS];
    int generation_first [NUM_BINS];
    bit generation_held [NUM_BINS];
    bit flush_wanted [NUM_BINS];
    bit previous_insert [NUM_BINS];
    int condition_since [NUM_BINS];
    int first_bin_closes [$];
    int close_delay_worst;

    always @(posedge clock) begin
        for (int b = 0; b < NUM_BINS; b++) begin
            if (reset) begin
                generation_victims[b] = 0;
                generation_first[b] = -1;
                generation_held[b] = 1'b0;
                flush_wanted[b] = 1'b0;
                previous_insert[b] = 1'b0;
                condition_since[b] = -1;
                first_bin_closes.delete();
            end
            else begin
                bit runs_rule;
                bit age_rule;
                bit store_rule;
                bit condition;

                // Close of the previous cycle
                if (bin_close_taken[b]) begin
                    int closing;
                    closing = generation_victims[b] - int'(previous_insert[b]);
                    report(closing > 0, $sformatf("bin %0d closed a generation with no victim", b));
                    if (condition_since[b] >= 0 && cycle - 1 - condition_since[b] > close_delay_worst) begin
                        close_delay_worst = cycle - 1 - condition_since[b];
                    end
                    if (b == 0) begin
                        first_bin_closes.push_back(closing);
                    end
                    generation_victims[b] = int'(previous_insert[b]);
                    generation_first[b] = previous_insert[b] ? cycle - 1 : -1;
                    generation_held[b] = 1'b1;
                    flush_wanted[b] = 1'b0;
                    condition_since[b] = -1;
                end
                if (bin_drain_done[b]) begin
                    generation_held[b] = 1'b0;
                end

                // Arrivals and flush of this cycle
                if (insert_valid[b]) begin
                    if (generation_victims[b] == 0) begin
                        generation_first[b] = cycle;
                    end
                    generation_victims[b] = generation_victims[b] + 1;
                end
                previous_insert[b] = insert_valid[b];
                if (flush && generation_victims[b] > 0) begin
                    flush_wanted[b] = 1'b1;
                end

                // Close rules
                runs_rule  = (drain_runs >= 5'd1) && (drain_runs <= 5'(RUNS_PER_BIN))
                           && (generation_victims[b] >= RUN_LENGTH * int'(drain_runs));
                age_rule   = (drain_age != '0) && (generation_first[b] >= 0)
                           && (cycle - generation_first[b] >= int'(drain_age));
                store_rule = ((store_limit != '0) && (slots_used >= int'(store_limit))) || (slots_used >= SLOTS);
                condition  = !generation_held[b] && (generation_victims[b] > 0)
                           && (runs_rule || age_rule || store_rule || flush_wanted[b]
                               || generation_victims[b] >= FULL_VICTIMS);

                if (!condition) begin
                    condition_since[b] = -1;
                end
                else if (condition_since[b] == -1) begin
                    condition_since[b] = cycle;
                end
                else if (condition_since[b] >= 0 && cycle - condition_since[b] > CLOSE_WINDOW) begin
                    string rules;
                    rules = "";
                    if (runs_rule) begin
                        rules = {rules, " runs"};
                    end
                    if (age_rule) begin
                        rules = {rules, " age"};
                    end
                    if (store_rule) begin
                        rules = {rules, " store"};
                    end
                    if (flush_wanted[b]) begin
                        rules = {rules, " flush"};
                    end
                    if (generation_victims[b] >= FULL_VICTIMS) begin
                        rules = {rules, " full"};
                    end
                    report(1'b0, $sformatf("bin %0d: close rule holds since cycle %0d without a close, %0d victims, rules%s",
                                           b, condition_since[b], generation_victims[b], rules));
                    condition_since[b] = -2;
                end
            end
        end
    end

    // ========================================================================
    // Stimulus tasks
    // ========================================================================

    int   watermark_lag;
    int   ready_percent;
    logic [LSN_BITS-1:0] lsn_counter;
    logic [LSN_BITS-1:0] lsn_history [$];
    bit   auto_watermark;

    // Head refill and page_ready
    always @(posedge clock) begin
        if (reset) begin
            head_valid <= 1'b0;
            page_ready <= 1'b0;
        end
        else begin
            bit take;
            take = !head_valid || (|insert_valid);
            if (take) begin
                if (source.size() > 0 && free_slots.size() > 0) begin
                    victim_t victim;
                    victim = source.pop_front();
                    head_valid <= 1'b1;
                    head_address <= victim.address;
                    head_lsn <= victim.lsn;
                    head_slot <= SLOT_BITS'(free_slots.pop_front());
                    head_bin <= bin_of(victim.address);
                end
                else begin
                    head_valid <= 1'b0;
                end
            end
            page_ready <= ($urandom_range(99) < ready_percent);
        end
    end

    // Watermark trailing the LSNs handed out
    always @(posedge clock) begin
        if (auto_watermark) begin
            lsn_history.push_back(lsn_counter);
            if (lsn_history.size() > watermark_lag) begin
                watermark_lsn <= lsn_history.pop_front();
                watermark_valid <= 1'b1;
            end
        end
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clock);
    endtask

    task automatic apply_reset();
        reset = 1'b1;
        watermark_valid = 1'b0;
        watermark_lsn = '0;
        source.delete();
        wait_cycles(4);
        @(negedge clock);
        reset = 1'b0;
    endtask

    task automatic add_victim(logic [ADDRESS_BITS-1:0] address, logic [LSN_BITS-1:0] lsn);
        victim_t victim;
        victim.address = address;
        victim.lsn = lsn;
        source.push_back(victim);
    endtask

    task automatic pulse_flush();
        @(negedge clock);
        flush = 1'b1;
        @(negedge clock);
        flush = 1'b0;
    endtask

    task automatic set_watermark(logic [LSN_BITS-1:0] value);
        @(negedge clock);
        watermark_valid = 1'b1;
        watermark_lsn = value;
    endtask

    // Wait until every victim handed in has left, flushing as needed
    task automatic drain_everything(int limit);
        int waited;
        waited = 0;
        while ((source.size() > 0 || head_valid || accepted != delivered + uncorrectable_events) && waited < limit) begin
            if (waited % 64 == 63) begin
                pulse_flush();
            end
            else begin
                wait_cycles(1);
            end
            waited = waited + 1;
        end
        report(accepted == delivered + uncorrectable_events,
               $sformatf("%0d victims accepted, %0d delivered, %0d dropped", accepted, delivered, uncorrectable_events));
    endtask

    // Random address in a few granules of a few bins, with repeats
    function automatic logic [ADDRESS_BITS-1:0] random_address(int granules, int spread);
        logic [ADDRESS_BITS-1:0] granule;
        granule = ADDRESS_BITS'($urandom_range(granules - 1));
        return (granule << 5) | ADDRESS_BITS'($urandom_range(spread - 1));
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================

    // Random traffic over every bin, watermark trailing, random settings
    task automatic test_random(int victims);
        watermark_lag = 100;
        auto_watermark = 1'b1;
        ready_percent = 80;
        for (int n = 0; n < victims; n++) begin
            lsn_counter = lsn_counter + 64'($urandom_range(3));
            add_victim(random_address(3 * NUM_BINS, 32), lsn_counter + 1);
            if (n % 500 == 499) begin
                drain_runs = 5'($urandom_range(17));
                drain_age = 16'($urandom_range(400));
                store_limit = 10'($urandom_range(2) == 0 ? 0 : $urandom_range(200, 511));
            end
            if ($urandom_range(40) == 0) begin
                pulse_flush();
            end
            if ($urandom_range(3) == 0) begin
                wait_cycles(1);
            end
            while (source.size() > 16) begin
                wait_cycles(1);
            end
        end
        lsn_counter = lsn_counter + 1000;
        drain_everything(200000);
    endtask

    // One bin, four addresses, many short generations: ties between runs,
    // region reuse out of order and run sequence wrap
    task automatic test_order(int victims);
        watermark_lag = 60;
        auto_watermark = 1'b1;
        ready_percent = 90;
        drain_runs = 5'd3;
        drain_age = 16'd0;
        store_limit = 10'd0;
        for (int n = 0; n < victims; n++) begin
            lsn_counter = lsn_counter + 1;
            add_victim(ADDRESS_BITS'('h1000 + $urandom_range(3)), lsn_counter);
            if (n % 300 == 299) begin
                drain_runs = 5'($urandom_range(1, 6));
            end
            if ($urandom_range(25) == 0) begin
                pulse_flush();
            end
            if ($urandom_range(2) == 0) begin
                wait_cycles($urandom_range(1, 3));
            end
            while (source.size() > 8) begin
                wait_cycles(1);
            end
        end
        lsn_counter = lsn_counter + 1000;
        drain_everything(100000);
        report(equal_ties > 0, "no equal addresses met in one drain");
        report(wrapped_drains > 0, "no drain across a run sequence wrap");
        report(reordered_drains > 0, "no drain with regions reused out of order");
    endtask

    // One victim above the watermark among victims below it, taken at every
    // offset around the close and the compare that a flush starts. A second
    // flush closes the generation after it.
    task automatic test_compare_cycle();
        for (int offset = -6; offset <= 12; offset++) begin
            apply_reset();
            drain_runs = 5'd0;
            drain_age = 16'd0;
            store_limit = 10'd0;
            auto_watermark = 1'b0;
            ready_percent = 100;
            set_watermark(64'd100);
            for (int k = 0; k < 40; k++) begin
                @(negedge clock);
                add_victim(ADDRESS_BITS'('h40 * NUM_BINS + k % 32), (k == 12 + offset) ? 64'd180 : 64'd50);
                flush = (k == 12) || (k == 36);
            end
            @(negedge clock);
            flush = 1'b0;
            wait_cycles(300);
            set_watermark(64'd200);
            drain_everything(5000);
        end
    endtask

    // More victims into one bin than it can hold, watermark held, then
    // released. A run threshold of 16 or none at all closes a generation of
    // 16 written runs plus the sorter's partial run.
    task automatic test_full_bin(int victims);
        int threshold [3] = '{8, 16, 0};
        for (int pass = 0; pass < 3; pass++) begin
            int held;
            int accepted_before;
            apply_reset();
            accepted_before = accepted;
            drain_runs = 5'(threshold[pass]);
            drain_age = 16'd0;
            store_limit = 10'd0;
            auto_watermark = 1'b0;
            ready_percent = 100;
            set_watermark(64'd0);
            for (int n = 0; n < victims; n++) begin
                add_victim(ADDRESS_BITS'('h2000 * NUM_BINS + $urandom_range(31)), 64'(n + 1));
            end
            wait_cycles(1500);
            pulse_flush();
            wait_cycles(1500);
            held = accepted - accepted_before;
            $display("NOTE full bin, run threshold %0d: %0d victims taken with the watermark held", threshold[pass], held);
            report(held >= RUNS_PER_BIN * RUN_LENGTH - RUN_LENGTH && held <= RUNS_PER_BIN * RUN_LENGTH,
                   $sformatf("full bin took %0d victims", held));
            report(delivered == accepted_before, "pages left with the watermark held");
            set_watermark(64'(victims));
            drain_everything(20000);
        end
    endtask

    task automatic wait_for_pages(int target, int limit);
        int waited;
        waited = 0;
        while (delivered < target && waited < limit) begin
            wait_cycles(1);
            waited = waited + 1;
        end
    endtask

    task automatic check_closes(string step, int expected [$]);
        string seen;
        seen = "";
        foreach (first_bin_closes[i]) begin
            seen = {seen, $sformatf(" %0d", first_bin_closes[i])};
        end
        report(first_bin_closes == expected, $sformatf("%s: closes of%s", step, seen));
    endtask

    // Thresholds off and no flush: only a full bin closes. The bin fills
    // while the watermark is held, drains, fills again and keeps a partial
    // generation open. Then a closed generation of 13 holds two regions
    // while the open one fills the other 14, and its drain must leave the
    // open generation open until it fills again.
    task automatic test_full_close();
        logic [ADDRESS_BITS-1:0] base;
        int first;
        base = ADDRESS_BITS'('h2000 * NUM_BINS);
        drain_runs = 5'd0;
        drain_age = 16'd0;
        store_limit = 10'd0;
        auto_watermark = 1'b0;
        ready_percent = 100;
        set_watermark(64'd0);

        for (int n = 0; n < 2 * FULL_VICTIMS + 44; n++) begin
            add_victim(base + ADDRESS_BITS'(32 * NUM_BINS * (n % 3) + $urandom_range(31)), 64'(n + 1));
        end
        wait_cycles(1000);
        report(accepted == FULL_VICTIMS, $sformatf("held: %0d victims taken", accepted));
        report(delivered == 0, "held: pages left with the watermark held");
        check_closes("held", '{FULL_VICTIMS});

        set_watermark(64'd10000);
        wait_for_pages(2 * FULL_VICTIMS, 4000);
        wait_cycles(1000);
        report(accepted == 2 * FULL_VICTIMS + 44, $sformatf("released: %0d victims taken", accepted));
        report(delivered == 2 * FULL_VICTIMS, $sformatf("released: %0d pages left", delivered));
        check_closes("released", '{FULL_VICTIMS, FULL_VICTIMS});

        pulse_flush();
        wait_for_pages(2 * FULL_VICTIMS + 44, 2000);
        report(delivered == 2 * FULL_VICTIMS + 44, $sformatf("flushed: %0d pages left", delivered));

        first = accepted;
        first_bin_closes.delete();
        for (int n = 0; n < 13; n++) begin
            add_victim(base + ADDRESS_BITS'(n), 64'd20000);
        end
        wait_cycles(60);
        pulse_flush();
        wait_cycles(40);
        for (int n = 0; n < FULL_VICTIMS + 2; n++) begin
            add_victim(base + ADDRESS_BITS'(32 * NUM_BINS + $urandom_range(31)), 64'd9000);
        end
        wait_cycles(1000);
        report(accepted - first == 13 + FULL_VICTIMS - 2 * RUN_LENGTH, $sformatf("partial: %0d victims taken", accepted - first));
        check_closes("partial", '{13});

        set_watermark(64'd30000);
        wait_for_pages(first + 13 + FULL_VICTIMS, 4000);
        wait_cycles(1000);
        report(accepted - first == 15 + FULL_VICTIMS, $sformatf("partial drained: %0d victims taken", accepted - first));
        report(delivered - first == 13 + FULL_VICTIMS, $sformatf("partial drained: %0d pages left", delivered - first));
        check_closes("partial drained", '{13, FULL_VICTIMS});

        drain_everything(5000);
    endtask

    // Every bin filled while held, then released: rate while choosing. Each
    // bin gets whole runs, as many as the 512 store slots allow.
    task automatic test_peak();
        int per_bin;
        int total;
        per_bin = ((512 / NUM_BINS) / RUN_LENGTH) * RUN_LENGTH;
        if (per_bin > 64) begin
            per_bin = 64;
        end
        total = per_bin * NUM_BINS;
        drain_runs = 5'(per_bin / RUN_LENGTH);
        drain_age = 16'd0;
        store_limit = 10'd0;
        auto_watermark = 1'b0;
        ready_percent = 100;
        set_watermark(64'd0);
        for (int n = 0; n < total; n++) begin
            add_victim(ADDRESS_BITS'((n % NUM_BINS) * 32 + (n / NUM_BINS) % 32 + 32 * NUM_BINS * (n / (NUM_BINS * 32))),
                       64'(n + 1));
        end
        wait_cycles(2000);
        first_page_cycle = -1;
        choose_cycles = 0;
        choose_pages = 0;
        longest_streak = 0;
        set_watermark(64'(total));
        drain_everything(20000);
        $display("FIGURE peak_pages_per_choose_cycle %0.3f", real'(choose_pages) / real'(choose_cycles));
        $display("FIGURE peak_longest_streak %0d", longest_streak);
        $display("FIGURE peak_pages_per_cycle_overall %0.3f",
                 real'(total) / real'(last_page_cycle - first_page_cycle + 1));
        report(choose_pages == choose_cycles, "the merge skipped a cycle while choosing");
        report(longest_streak >= per_bin, "no drain left at one page per cycle");
    endtask

    // Single and double errors written into a run buffer
    task automatic test_inject();
        drain_runs = 5'd2;
        drain_age = 16'd0;
        store_limit = 10'd0;
        auto_watermark = 1'b0;
        ready_percent = 100;
        set_watermark(64'd1000000);
        check_counts = 1'b0;
        for (int pass = 0; pass < 2; pass++) begin
            int corrected_before;
            int uncorrectable_before;
            int taken_before;
            taken_before = inject_taken_events;
            corrected_before = corrected_events;
            uncorrectable_before = uncorrectable_events;
            @(negedge clock);
            inject_double = (pass == 1);
            inject_runbuf_armed = 1'b1;
            // The double error lands on the first run's smallest address,
            // which becomes 3 higher, and a second run holds the address
            // between: a dropped entry must not hold its run back.
            for (int n = 0; n < 40; n++) begin
                logic [ADDRESS_BITS-1:0] offset;
                offset = ADDRESS_BITS'($urandom_range(31));
                if (pass == 1 && n < 2 * RUN_LENGTH) begin
                    offset = (n < RUN_LENGTH) ? ADDRESS_BITS'((n == 0) ? 0 : 4 * n - 3) : ADDRESS_BITS'(2 + 4 * (n - RUN_LENGTH));
                end
                add_victim(ADDRESS_BITS'('h100 * NUM_BINS) + offset, 64'(n + 1));
            end
            wait_cycles(100);
            report(inject_taken_events == taken_before + 1, "armed error not taken by a run write");
            @(negedge clock);
            inject_runbuf_armed = 1'b0;
            drain_everything(5000);
            if (pass == 0) begin
                report(corrected_events - corrected_before == 1, "single error not corrected once");
                report(uncorrectable_events == uncorrectable_before, "single error dropped a page");
            end
            else begin
                report(uncorrectable_events - uncorrectable_before == 1, "double error not found once");
            end
        end
        report(inject_taken_events == 2, $sformatf("%0d injections taken", inject_taken_events));
    endtask

    // Back-pressure from the coalescer during drains
    task automatic test_stall(int victims);
        watermark_lag = 40;
        auto_watermark = 1'b1;
        ready_percent = 15;
        drain_runs = 5'd4;
        drain_age = 16'd200;
        store_limit = 10'd0;
        for (int n = 0; n < victims; n++) begin
            lsn_counter = lsn_counter + 1;
            add_victim(random_address(2 * NUM_BINS, 8), lsn_counter);
            while (source.size() > 4) begin
                wait_cycles(1);
            end
        end
        lsn_counter = lsn_counter + 1000;
        ready_percent = 50;
        drain_everything(100000);
    endtask

    // Flush alone closes generations: every earlier victim leaves
    task automatic test_flush(int rounds);
        drain_runs = 5'd0;
        drain_age = 16'd0;
        store_limit = 10'd0;
        auto_watermark = 1'b0;
        ready_percent = 100;
        set_watermark(64'hFFFF_FFFF);
        for (int round = 0; round < rounds; round++) begin
            int accepted_before;
            int waited;
            for (int n = 0; n < $urandom_range(1, 60); n++) begin
                add_victim(random_address(NUM_BINS, 32), 64'(round + 1));
            end
            while (source.size() > 0 || head_valid) begin
                wait_cycles(1);
            end
            accepted_before = accepted;
            pulse_flush();
            waited = 0;
            while (delivered < accepted_before && waited < 2000) begin
                wait_cycles(1);
                waited = waited + 1;
            end
            report(delivered >= accepted_before, $sformatf("round %0d: %0d of %0d victims left after the flush", round, delivered, accepted_before));
            wait_cycles($urandom_range(0, 5));
        end
    endtask

    // Close by run count, by age and by store occupancy, without a flush;
    // a lower watermark is ignored
    task automatic wait_delivered(int target, int limit, string rule);
        int waited;
        waited = 0;
        while (delivered < target && waited < limit) begin
            wait_cycles(1);
            waited = waited + 1;
        end
        report(delivered >= target, $sformatf("%s: %0d of %0d victims left", rule, delivered, target));
    endtask

    task automatic test_conditions();
        int start_cycle;
        auto_watermark = 1'b0;
        ready_percent = 100;
        set_watermark(64'd1000);

        drain_runs = 5'd2;
        drain_age = 16'd0;
        store_limit = 10'd0;
        for (int n = 0; n < 2 * RUN_LENGTH; n++) begin
            add_victim(ADDRESS_BITS'('h3000 * NUM_BINS + n), 64'(n + 1));
        end
        wait_delivered(2 * RUN_LENGTH, 300, "run count");

        drain_runs = 5'd0;
        drain_age = 16'd100;
        start_cycle = cycle;
        for (int n = 0; n < 3; n++) begin
            add_victim(ADDRESS_BITS'('h3100 * NUM_BINS + n), 64'(n + 1));
        end
        wait_delivered(2 * RUN_LENGTH + 3, 400, "age");
        report(cycle - start_cycle >= 100, $sformatf("age: left after %0d cycles", cycle - start_cycle));
        report(cycle - start_cycle <= 160, $sformatf("age: left after %0d cycles", cycle - start_cycle));

        drain_age = 16'd0;
        store_limit = 10'd20;
        for (int n = 0; n < 20; n++) begin
            add_victim(random_address(4 * NUM_BINS, 32), 64'(n + 1));
        end
        wait_delivered(2 * RUN_LENGTH + 3 + 20, 400, "store limit");

        store_limit = 10'd0;
        set_watermark(64'd2000);
        wait_cycles(5);
        set_watermark(64'd1500);
        wait_cycles(5);
        report(backwards_events > 0, "lower watermark not reported");
        report(watermark == 64'd2000, $sformatf("stored watermark %0d after a lower value", watermark));
        set_watermark(64'd2500);
        wait_cycles(5);
        report(watermark == 64'd2500, "watermark did not move on");
    endtask

    // A victim offered every cycle, watermark trailing by 100 cycles: cycles
    // per page from the first victim taken to the last page
    task automatic test_sustained(string pattern, int victims);
        int first_cycle;
        logic [ADDRESS_BITS-1:0] address;
        watermark_lag = 100;
        void'($value$plusargs("lag=%d", watermark_lag));
        auto_watermark = 1'b1;
        ready_percent = 100;
        drain_runs = 5'd8;
        drain_age = 16'd1024;
        store_limit = 10'd448;
        first_cycle = -1;
        for (int n = 0; n < victims; n++) begin
            if (pattern == "sequential") begin
                address = ADDRESS_BITS'(n);
            end
            else if (pattern == "one_bin") begin
                address = ADDRESS_BITS'(((n / 32) * NUM_BINS) * 32 + n % 32);
            end
            else begin
                address = ADDRESS_BITS'($urandom) & ADDRESS_BITS'('hFFFFF);
            end
            add_victim(address, lsn_counter + 1);
            while (source.size() > 4) begin
                lsn_counter = lsn_counter + 1;
                wait_cycles(1);
                if (first_cycle < 0 && accepted > 0) begin
                    first_cycle = cycle;
                end
            end
        end
        lsn_counter = lsn_counter + 200;
        while (accepted != delivered) begin
            lsn_counter = lsn_counter + 1;
            wait_cycles(1);
        end
        $display("FIGURE cycles_per_page_%s %0.3f", pattern, real'(last_page_cycle - first_cycle + 1) / real'(victims));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        test_name = "random";
        void'($value$plusargs("test=%s", test_name));

        reset = 1'b1;
        watermark_valid = 1'b0;
        watermark_lsn = '0;
        drain_runs = 5'd8;
        drain_age = 16'd1024;
        store_limit = 10'd448;
        flush = 1'b0;
        inject_runbuf_armed = 1'b0;
        inject_double = 1'b0;
        auto_watermark = 1'b0;
        watermark_lag = 100;
        ready_percent = 100;
        lsn_counter = 64'd1;

        apply_reset();

        case (test_name)
            "random":        test_random(6000);
            "order":         test_order(3000);
            "compare_cycle": test_compare_cycle();
            "full_bin":      test_full_bin(200);
            "full_close":    test_full_close();
            "peak":          test_peak();
            "inject":        test_inject();
            "stall":         test_stall(1500);
            "flush":         test_flush(60);
            "conditions":    test_conditions();
            "sustained":     begin
                                 test_sustained("random", 6000);
                                 test_sustained("sequential", 6000);
                                 test_sustained("one_bin", 3000);
                             end
            default:         report(1'b0, {"unknown test ", test_name});
        endcase

        $display("FIGURE close_delay_worst %0d", close_delay_worst);
        $display("NOTE %s: %0d accepted, %0d delivered, %0d drains, %0d ties, %0d wrapped, %0d reordered, %0d cycles",
                 test_name, accepted, delivered, drains_seen, equal_ties, wrapped_drains, reordered_drains, cycle);
        if (errors == 0) begin
            $display("PASS %s seed %0d", test_name, seed);
        end
        else begin
            $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
        end
        $finish;
    end

    initial begin
        #(TIMEOUT_CYCLES * 1.25);
        $display("FAIL timeout");
        $finish;
    end

endmodule
