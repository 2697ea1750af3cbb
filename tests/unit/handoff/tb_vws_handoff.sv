// ============================================================================
// tb_vws_handoff.sv : hand-off units across core_clk and dev_clk
// ============================================================================

`timescale 1ns/1ps

module tb_vws_handoff;

    import vws_pkg::*;

    localparam int ENTRIES    = INFLIGHT_ENTRIES;
    localparam int INDEX_BITS = $clog2(INFLIGHT_ENTRIES);

    // ========================================================================
    // Run control
    // ========================================================================

    int    seed;
    int    random_state;
    string scenario;
    int    core_reset_stages;
    int    dev_reset_stages;
    int    sweep_first;
    int    sweep_last;
    bit    debug;
    bit    powered_up;
    int    errors;
    real   dev_offset;

    task automatic check(bit condition, string message);
        if (!condition) begin
            if (errors < 30) begin
                $display("ERROR %0t %s", $realtime, message);
            end
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clock;
    logic dev_clock;
    logic core_rst_n;
    logic dev_rst_n;
    logic core_reset_n_synced;
    logic core_dev_reset_n_synced;
    logic dev_reset_n_synced;
    logic [15:0] core_reset_pipe;
    logic [15:0] core_dev_reset_pipe;
    logic [15:0] dev_reset_pipe;
    logic reset;
    logic core_reset_dev;
    logic dev_reset;

    initial begin
        core_clock = 1'b0;
        forever begin
            #0.625 core_clock = !core_clock;
        end
    end

    initial begin
        dev_clock = 1'b0;
        #0.01;
        #(dev_offset);
        forever begin
            #0.5 dev_clock = !dev_clock;
        end
    end

    // Reset inputs as the dev_clk synchronizers see them. With late_release
    // the first stage resolves a rising input one edge late, which gives the
    // longest release, five edges instead of four.
    bit   late_release;
    logic core_rst_n_dev;
    logic dev_rst_n_dev;

    always @(core_rst_n) begin
        if (core_rst_n === 1'b1 && late_release) @(posedge dev_clock) #0.01;
        core_rst_n_dev = core_rst_n;
    end

    always @(dev_rst_n) begin
        if (dev_rst_n === 1'b1 && late_release) @(posedge dev_clock) #0.01;
        dev_rst_n_dev = dev_rst_n;
    end

    // Reset synchronizers and distribution pipelines as the top builds them
    vws_reset_sync core_reset_sync (
        .clock       (core_clock),
        .reset_n_in  (core_rst_n),
        .test_mode   (1'b0),
        .reset_n_out (core_reset_n_synced)
    );

    vws_reset_sync core_dev_reset_sync (
        .clock       (dev_clock),
        .reset_n_in  (core_rst_n_dev),
        .test_mode   (1'b0),
        .reset_n_out (core_dev_reset_n_synced)
    );

    vws_reset_sync dev_reset_sync (
        .clock       (dev_clock),
        .reset_n_in  (dev_rst_n_dev),
        .test_mode   (1'b0),
        .reset_n_out (dev_reset_n_synced)
    );

    always @(posedge core_clock) begin
        core_reset_pipe <= {core_reset_pipe[14:0], !core_reset_n_synced};
    end

    always @(posedge dev_clock) begin
        core_dev_reset_pipe <= {core_dev_reset_pipe[14:0], !core_dev_reset_n_synced};
        dev_reset_pipe <= {dev_reset_pipe[14:0], !dev_reset_n_synced};
    end

    assign reset          = core_reset_pipe[core_reset_stages - 1];
    assign core_reset_dev = core_dev_reset_pipe[dev_reset_stages - 1];
    assign dev_reset      = dev_reset_pipe[dev_reset_stages - 1];

    // ========================================================================
    // Units
    // ========================================================================

    logic                    test_scan_enable;

    logic                    fifo_write_valid;
    logic [ADDRESS_BITS-1:0] fifo_write_address;
    logic [FRAME_BITS-1:0]   fifo_write_frame;
    logic [TAG_BITS-1:0]     fifo_write_tag;
    logic                    fifo_write_last;
    logic                    fifo_write_ready;
    logic                    alloc_valid;
    logic [FRAME_BITS-1:0]   alloc_frame;
    logic                    alloc_ready;
    logic [TAG_BITS-1:0]     alloc_tag;
    logic                    inject_fifo_armed;
    logic                    inject_double;
    logic                    inject_fifo_taken;
    logic                    recovering;
    logic                    fifo_corrected_seen;
    logic                    fifo_uncorrectable_seen;
    logic                    reuse_request_valid;
    logic [FRAME_BITS-1:0]   reuse_request_frame;
    logic                    reuse_request_ready;
    logic                    reuse_response_valid;
    logic                    reuse_response_hold;
    logic [6:0]              occupancy;
    logic                    stray_completion;
    logic                    clear_valid;
    logic [TAG_BITS-1:0]     clear_tag;

    logic                    page_valid;
    logic [ADDRESS_BITS-1:0] page_address;
    logic [FRAME_BITS-1:0]   page_frame;
    logic [TAG_BITS-1:0]     page_tag;
    logic                    page_last;
    logic                    page_ready;
    logic                    recovery;
    logic                    output_holds_last;
    logic                    beat_taken;
    logic                    beat_last;
    logic                    completion_taken;
    logic                    completion_drop;
    logic                    extent_tvalid;
    logic [127:0]            extent_tdata;
    logic                    extent_tlast;
    logic                    extent_tready;
    logic                    completion_valid;
    logic [TAG_BITS-1:0]     completion_tag;
    logic                    completion_ready;

    vws_inflight inflight (
        .clock                (core_clock),
        .reset                (reset),
        .test_scan_enable     (test_scan_enable),
        .recovering           (recovering),
        .alloc_valid          (alloc_valid),
        .alloc_frame          (alloc_frame),
        .alloc_ready          (alloc_ready),
        .alloc_tag            (alloc_tag),
        .clear_valid          (clear_valid),
        .clear_tag            (clear_tag),
        .reuse_request_valid  (reuse_request_valid),
        .reuse_request_frame  (reuse_request_frame),
        .reuse_request_ready  (reuse_request_ready),
        .reuse_response_valid (reuse_response_valid),
        .reuse_response_hold  (reuse_response_hold),
        .occupancy            (occupancy),
        .stray_completion     (stray_completion)
    );

    vws_extent_fifo extent_fifo (
        .clock                   (core_clock),
        .reset                   (reset),
        .dev_clock               (dev_clock),
        .dev_reset               (dev_reset),
        .core_reset_dev          (core_reset_dev),
        .fifo_write_valid        (fifo_write_valid),
        .fifo_write_address      (fifo_write_address),
        .fifo_write_frame        (fifo_write_frame),
        .fifo_write_tag          (fifo_write_tag),
        .fifo_write_last         (fifo_write_last),
        .fifo_write_ready        (fifo_write_ready),
        .inject_fifo_armed       (inject_fifo_armed),
        .inject_double           (inject_double),
        .inject_fifo_taken       (inject_fifo_taken),
        .recovering              (recovering),
        .fifo_corrected_seen     (fifo_corrected_seen),
        .fifo_uncorrectable_seen (fifo_uncorrectable_seen),
        .page_valid              (page_valid),
        .page_address            (page_address),
        .page_frame              (page_frame),
        .page_tag                (page_tag),
        .page_last               (page_last),
        .page_ready              (page_ready),
        .recovery                (recovery),
        .output_valid            (extent_tvalid),
        .output_holds_last       (output_holds_last),
        .beat_taken              (beat_taken),
        .beat_last               (beat_last),
        .completion_taken        (completion_taken),
        .completion_drop         (completion_drop)
    );

    vws_extent_out extent_out (
        .dev_clock         (dev_clock),
        .dev_reset         (dev_reset),
        .recovery          (recovery),
        .page_valid        (page_valid),
        .page_address      (page_address),
        .page_frame        (page_frame),
        .page_tag          (page_tag),
        .page_last         (page_last),
        .page_ready        (page_ready),
        .extent_tvalid     (extent_tvalid),
        .extent_tdata      (extent_tdata),
        .extent_tlast      (extent_tlast),
        .extent_tready     (extent_tready),
        .output_holds_last (output_holds_last),
        .beat_taken        (beat_taken),
        .beat_last         (beat_last)
    );

    vws_completion_cdc completion_cdc (
        .dev_clock        (dev_clock),
        .dev_reset        (dev_reset),
        .core_reset_dev   (core_reset_dev),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag),
        .completion_ready (completion_ready),
        .completion_drop  (completion_drop),
        .completion_taken (completion_taken),
        .clock            (core_clock),
        .reset            (reset),
        .clear_valid      (clear_valid),
        .clear_tag        (clear_tag)
    );

    // ========================================================================
    // Written extents, the order in which they must be handed off
    // ========================================================================

    logic [ADDRESS_BITS-1:0] page_address_list [$];
    logic [FRAME_BITS-1:0]   page_frame_list [$];
    logic [TAG_BITS-1:0]     page_tag_list [$];
    bit   [1:0]              page_error_list [$];
    int                      extent_first [$];
    int                      extent_length [$];
    int                      extent_epoch [$];
    bit                      extent_open [$];
    int                      extent_origin [$];
    bit                      extent_handed [$];
    int                      pages_handed_before [$];
    int                      current_epoch;
    int                      next_expected;
    int                      live_epoch;
    int                      pin_epoch;

    // ========================================================================
    // Coalescer model on core_clk
    // ========================================================================

    bit                      writer_enable;
    int                      writer_budget;
    int                      writer_percent;
    int                      length_minimum;
    int                      length_maximum;
    bit                      writer_busy;
    bit                      writer_offer;
    logic [ADDRESS_BITS-1:0] writer_address;
    logic [FRAME_BITS-1:0]   writer_frame;
    bit                      writer_last;
    int                      writer_remaining;
    int                      writer_first;
    int                      staged_page;
    logic [FRAME_BITS-1:0]   recent_frames [16];
    bit                      reset_seen;
    int                      pages_written;
    int                      writer_source;
    int                      writer_skip;
    int                      inject_page;
    int                      resend_queue [$];
    int                      resend_skip [$];
    int                      extents_settled;
    int                      extents_resent;
    bit                      writer_recovering;

    assign fifo_write_valid   = writer_busy && writer_offer && alloc_ready;
    assign fifo_write_address = writer_address;
    assign fifo_write_frame   = writer_frame;
    assign fifo_write_tag     = alloc_tag;
    assign fifo_write_last    = writer_last;
    assign alloc_valid        = fifo_write_valid && fifo_write_ready;
    assign alloc_frame        = writer_frame;

    function automatic logic [FRAME_BITS-1:0] new_frame();
        if ($urandom_range(3, 0) == 0) begin
            return recent_frames[$urandom_range(15, 0)];
        end
        return FRAME_BITS'($urandom());
    endfunction

    always @(posedge core_clock) begin
        bit                      busy;
        logic [ADDRESS_BITS-1:0] address;
        logic [FRAME_BITS-1:0]   frame;
        bit                      last;
        int                      remaining;
        int                      length;
        logic [ADDRESS_BITS-1:0] base;

        busy = writer_busy;
        address = writer_address;
        frame = writer_frame;
        last = writer_last;
        remaining = writer_remaining;

        // Error injection marks the page in the write stage
        if (inject_fifo_taken) begin
            page_error_list[staged_page] = inject_double ? 2'd2 : 2'd1;
        end
        staged_page = -1;

        if (reset) begin
            if (!reset_seen) begin
                current_epoch = current_epoch + 1;
                if (busy && writer_source >= 0) begin
                    resend_queue.push_front(writer_source);
                    resend_skip.push_front(writer_skip);
                end
            end
            busy = 1'b0;
        end
        else if (alloc_valid) begin
            staged_page = page_address_list.size();
            page_address_list.push_back(address);
            page_frame_list.push_back(frame);
            page_tag_list.push_back(alloc_tag);
            page_error_list.push_back(2'd0);
            recent_frames[$urandom_range(15, 0)] = frame;
            pages_written = pages_written + 1;
            if (last) begin
                extent_first.push_back(writer_first);
                extent_length.push_back(page_address_list.size() - writer_first);
                extent_epoch.push_back(current_epoch);
                extent_open.push_back(1'b0);
                extent_origin.push_back(writer_source >= 0 ? extent_origin[writer_source] : extent_first.size() - 1);
                extent_handed.push_back(1'b0);
                pages_handed_before.push_back(0);
                extents_resent = extents_resent + (writer_source >= 0 ? 1 : 0);
                busy = 1'b0;
            end
            else begin
                address = address + 1;
                if (writer_source >= 0) begin
                    frame = page_frame_list[extent_first[writer_source] + writer_skip + page_address_list.size() - writer_first];
                end
                else begin
                    frame = new_frame();
                end
                remaining = remaining - 1;
                last = remaining == 1;
            end
        end
        reset_seen = reset;

        // The controller sends again every page not handed off before a
        // recovery, ahead of new victims: the whole extent, or the pages
        // behind those handed off in an extent ended at an uncorrectable word
        if (writer_recovering && recovering === 1'b0) begin
            while (extents_settled < extent_first.size() && extent_epoch[extents_settled] < current_epoch) begin
                if (!extent_handed[extent_origin[extents_settled]]) begin
                    resend_queue.push_back(extents_settled);
                    resend_skip.push_back(pages_handed_before[extents_settled]);
                end
                extents_settled = extents_settled + 1;
            end
        end
        writer_recovering = recovering !== 1'b0;

        if (!busy && !reset && !writer_recovering && (resend_queue.size() != 0 || (writer_enable && writer_budget != 0))) begin
            if (resend_queue.size() != 0) begin
                writer_source = resend_queue.pop_front();
                writer_skip = resend_skip.pop_front();
                length = extent_length[writer_source] - writer_skip;
                address = page_address_list[extent_first[writer_source] + writer_skip];
                frame = page_frame_list[extent_first[writer_source] + writer_skip];
            end
            else begin
                writer_source = -1;
                writer_skip = 0;
                length = $urandom_range(length_maximum, length_minimum);
                base = {$urandom(), $urandom()};
                base[4:0] = 5'($urandom_range(32 - length, 0));
                address = base;
                frame = new_frame();
                writer_budget = writer_budget - 1;
            end
            remaining = length;
            last = length == 1;
            busy = 1'b1;
            writer_first = page_address_list.size();
        end

        writer_busy <= busy;
        writer_address <= address;
        writer_frame <= frame;
        writer_last <= last;
        writer_remaining <= remaining;
        writer_offer <= $urandom_range(99, 0) < writer_percent && page_address_list.size() != inject_page;
    end

    // Error injection, armed like the configuration register
    bit inject_request;
    bit inject_request_double;

    always @(posedge core_clock) begin
        if (reset) begin
            inject_fifo_armed <= 1'b0;
        end
        else if (inject_fifo_taken) begin
            inject_fifo_armed <= 1'b0;
        end
        else if (inject_request) begin
            inject_fifo_armed <= 1'b1;
            inject_double <= inject_request_double;
            inject_request = 1'b0;
        end
    end

    // ========================================================================
    // Hub model on dev_clk
    // ========================================================================

    int                      tready_percent;
    int                      completion_delay_minimum;
    int                      completion_delay_maximum;
    int                      dev_cycle;
    logic [ADDRESS_BITS-1:0] beat_address [$];
    logic [FRAME_BITS-1:0]   beat_frame [$];
    logic [TAG_BITS-1:0]     beat_tag [$];
    bit                      previous_stall;
    bit                      previous_dev_reset;
    logic [127:0]            previous_tdata;
    logic                    previous_tlast;
    bit                      recovery_previous;
    int                      extents_handed;
    int                      old_extents_finished;
    int                      beats_taken;
    int                      mid_extent_dev_resets;
    int                      mid_extent_core_resets;
    int                      held_last_resets;
    bit                      length_seen [EXTENT_PAGES + 1];
    int                      pages_corrected;
    int                      extents_cut;

    // Completions waiting in the device
    logic [TAG_BITS-1:0]     pending_tag [$];
    int                      pending_due [$];
    int                      pending_epoch [$];
    int                      port_epoch;
    bit                      port_stray;
    int                      strays_sent;
    int                      completions_sent;
    bit                      completion_eager;
    bit                      stray_request;
    bit                      stray_taken;
    int                      strays_uncertain;
    int                      core_reset_age;
    bit                      forget_request;
    logic [TAG_BITS-1:0]     stray_request_tag;

    // The beats taken are the first pages of the extent
    function automatic bit beats_match(int extent, int pages);
        int  first;
        bit  match;
        first = extent_first[extent];
        match = beat_address.size() == pages && pages <= extent_length[extent];
        for (int index = 0; match && index < beat_address.size(); index++) begin
            match = match
                    && beat_address[index] == page_address_list[first + index]
                    && beat_frame[index] == page_frame_list[first + index]
                    && beat_tag[index] == page_tag_list[first + index];
        end
        return match;
    endfunction

    // The beats taken end the extent early, at the page before an
    // uncorrectable word: its pages read before the word, with extent_tlast
    // on the last of them
    function automatic bit beats_cut(int extent);
        return beat_address.size() >= 1 && beat_address.size() < extent_length[extent]
               && beats_match(extent, beat_address.size())
               && page_error_list[extent_first[extent] + beat_address.size()] == 2'd2;
    endfunction

    task automatic hand_off();
        int expected;
        int first;
        bit cut;

        // Extents older than the last recovery are dropped, except the one
        // that was open on the port when that recovery started
        while (next_expected < extent_first.size() && extent_epoch[next_expected] < live_epoch) begin
            if (extent_open[next_expected] && (beats_match(next_expected, extent_length[next_expected]) || beats_cut(next_expected))) begin
                break;
            end
            next_expected = next_expected + 1;
        end
        expected = next_expected;
        if (expected >= extent_first.size()) begin
            check(1'b0, $sformatf("extent of %0d pages handed off, none written", beat_address.size()));
            return;
        end
        first = extent_first[expected];

        cut = beats_cut(expected);
        check(cut || beats_match(expected, extent_length[expected]), $sformatf("extent %0d differs: %0d pages, expected %0d from address %h",
                                               expected, beat_address.size(), extent_length[expected], page_address_list[first]));
        if (extent_epoch[expected] < current_epoch) begin
            old_extents_finished = old_extents_finished + 1;
        end
        check(!extent_handed[extent_origin[expected]], $sformatf("pages of extent %0d handed off twice", extent_origin[expected]));
        if (cut) begin
            check(pages_handed_before[expected] == 0, $sformatf("extent %0d cut twice", expected));
            pages_handed_before[expected] = beat_address.size();
            extents_cut = extents_cut + 1;
        end
        else begin
            extent_handed[extent_origin[expected]] = 1'b1;
        end
        for (int index = 0; index < beat_address.size(); index++) begin
            pending_tag.push_back(beat_tag[index]);
            pending_due.push_back(dev_cycle + $urandom_range(completion_delay_maximum, completion_delay_minimum));
            pending_epoch.push_back(extent_epoch[expected]);
            if (page_error_list[first + index] == 2'd1) begin
                pages_corrected = pages_corrected + 1;
            end
            check(page_error_list[first + index] != 2'd2, $sformatf("extent %0d handed off with its uncorrectable page", expected));
        end
        if (debug) begin
            $display("%0t hand-off of extent %0d (epoch %0d), %0d pages", $realtime, expected, extent_epoch[expected], beat_address.size());
        end
        length_seen[beat_address.size()] = 1'b1;
        extents_handed = extents_handed + 1;
        next_expected = expected + 1;
    endtask

    always @(posedge dev_clock) begin
        int  choice;
        bit  accepted;

        dev_cycle = dev_cycle + 1;

        // Start of a recovery: the open extent may be finished, no other
        if (recovery === 1'b1 && !recovery_previous) begin
            while (next_expected < extent_first.size() && extent_epoch[next_expected] < live_epoch) begin
                next_expected = next_expected + 1;
            end
            if ((beat_address.size() != 0 || extent_tvalid) && next_expected < extent_first.size()) begin
                extent_open[next_expected] = 1'b1;
            end
            live_epoch = pin_epoch + 1;
            if (debug) begin
                $display("%0t recovery starts at extent %0d, live epoch %0d", $realtime, next_expected, live_epoch);
            end
        end

        // End of a recovery: the stream ends an extent only with
        // extent_tlast or a dev_clk reset, so none may be open here, and no
        // extent from before the reset follows
        if (recovery === 1'b0 && recovery_previous) begin
            if (beat_address.size() != 0) begin
                check(1'b0, $sformatf("recovery ended with %0d pages of an extent open without extent_tlast", beat_address.size()));
                beat_address.delete();
                beat_frame.delete();
                beat_tag.delete();
            end
            while (next_expected < extent_first.size() && extent_epoch[next_expected] < live_epoch) begin
                next_expected = next_expected + 1;
            end
        end
        recovery_previous = recovery === 1'b1;

        // A beat that waits is held
        if (previous_stall && !previous_dev_reset) begin
            check(extent_tvalid && extent_tdata == previous_tdata && extent_tlast == previous_tlast,
                  "extent beat changed while it waited");
        end

        if (debug && (extent_tvalid || dev_reset || recovery)) begin
            $display("%0t dev tvalid %0b tready %0b tlast %0b address %h dev_reset %0b recovery %0b", $realtime,
                     extent_tvalid, extent_tready, extent_tlast, extent_tdata[ADDRESS_BITS-1:0], dev_reset, recovery);
        end
        if (extent_tvalid && extent_tready) begin
            check(extent_tdata[127:63] == '0, "extent_tdata bits above 62 are not zero");
            beat_address.push_back(extent_tdata[ADDRESS_BITS-1:0]);
            beat_frame.push_back(extent_tdata[ADDRESS_BITS +: FRAME_BITS]);
            beat_tag.push_back(extent_tdata[ADDRESS_BITS+FRAME_BITS +: TAG_BITS]);
            beats_taken = beats_taken + 1;
            if (extent_tlast) begin
                hand_off();
                beat_address.delete();
                beat_frame.delete();
                beat_tag.delete();
            end
        end

        // The hub drops an extent cut by a reset
        if (dev_reset) begin
            beat_address.delete();
            beat_frame.delete();
            beat_tag.delete();
        end

        previous_stall = extent_tvalid && !extent_tready;
        previous_dev_reset = dev_reset;
        previous_tdata = extent_tdata;
        previous_tlast = extent_tlast;
        extent_tready <= $urandom_range(99, 0) < tready_percent;

        // Completion port; a stray counts once it passes the recovery drop.
        // One that enters the crossing while core_clk is in reset, or has just
        // left it, may be emptied out with the crossing and not counted.
        if (stray_taken && completion_taken && !completion_drop) begin
            if (core_reset_age < 6) begin
                strays_uncertain = strays_uncertain + 1;
            end
            else begin
                strays_sent = strays_sent + 1;
            end
        end
        accepted = completion_valid && completion_ready;
        if (debug && (stray_taken || (accepted && port_stray))) begin
            $display("%0t stray port: accepted %0b stray_taken %0b completion_taken %0b drop %0b reset age %0d tag %h",
                     $realtime, accepted, stray_taken, completion_taken, completion_drop, core_reset_age, completion_tag);
        end
        stray_taken = accepted && port_stray;
        if (accepted && !port_stray) begin
            completions_sent = completions_sent + 1;
        end
        if (forget_request) begin
            completion_valid <= 1'b0;
            port_epoch = -1;
            forget_request = 1'b0;
        end
        else if (!completion_valid || accepted) begin
            completion_valid <= 1'b0;
            port_epoch = -1;
            port_stray = 1'b0;
            if (stray_request) begin
                completion_valid <= 1'b1;
                completion_tag <= stray_request_tag;
                port_stray = 1'b1;
                stray_request = 1'b0;
            end
            else if (pending_tag.size() != 0) begin
                choice = $urandom_range(pending_tag.size() - 1, 0);
                if (completion_eager) begin
                    choice = 0;
                    for (int index = pending_tag.size() - 1; index >= 0; index--) begin
                        if (pending_due[index] <= dev_cycle) begin
                            choice = index;
                        end
                    end
                end
                if (pending_due[choice] <= dev_cycle) begin
                    completion_valid <= 1'b1;
                    completion_tag <= pending_tag[choice];
                    port_epoch = pending_epoch[choice];
                    pending_tag.delete(choice);
                    pending_due.delete(choice);
                    pending_epoch.delete(choice);
                end
            end
        end
    end

    // Completions of old pages still in the device
    function automatic int old_completions_pending();
        int count;
        count = 0;
        for (int index = 0; index < pending_epoch.size(); index++) begin
            if (pending_epoch[index] < current_epoch) begin
                count = count + 1;
            end
        end
        if (completion_valid && port_epoch >= 0 && port_epoch < current_epoch) begin
            count = count + 1;
        end
        return count;
    endfunction

    // A reset of the device side alone loses no completion; one of both
    // domains resets the device too
    task automatic forget_completions();
        pending_tag.delete();
        pending_due.delete();
        pending_epoch.delete();
        forget_request = 1'b1;
    endtask

    // ========================================================================
    // In-flight table model and reuse checks on core_clk
    // ========================================================================

    localparam int ANSWER_SLOTS = 8;

    int                    request_percent;
    int                    core_cycle;
    bit                    model_valid [ENTRIES];
    bit                    model_generation [ENTRIES];
    logic [FRAME_BITS-1:0] model_frame [ENTRIES];
    int                    model_count;
    bit                    stage_valid;
    logic [FRAME_BITS-1:0] stage_frame;
    bit                    answer_due [ANSWER_SLOTS];
    bit                    answer_hold [ANSWER_SLOTS];
    bit                    stray_expected;
    bit                    reset_previous;
    bit                    recovering_previous;
    int                    reset_cycles;
    bit                    model_known;
    int                    strays_seen;
    int                    full_cycles;
    int                    requests_answered;
    int                    recoveries;

    // Completions in the crossing, checked in order outside core_clk resets
    logic [TAG_BITS-1:0]   crossing_tags [$];
    bit                    crossing_checked;

    always @(posedge core_clock) begin
        int  slot;
        bit  hold;
        int  index;
        bit  match;

        core_cycle = core_cycle + 1;
        slot = core_cycle % ANSWER_SLOTS;
        if (reset !== 1'b0) begin
            core_reset_age = 0;
        end
        else if (core_reset_age < 1000) begin
            core_reset_age = core_reset_age + 1;
        end

        if (model_known) begin
            check(reuse_request_ready == !reset_previous, "reuse_request_ready is not the inverse of the last reset");
            check(occupancy == 7'(model_count), $sformatf("occupancy %0d, model %0d", occupancy, model_count));
            check(stray_completion == stray_expected, "stray_completion differs from the model");
            check(reuse_response_valid == answer_due[slot], "reuse_response_valid differs from the model");
            if (answer_due[slot] && reuse_response_valid) begin
                check(reuse_response_hold == answer_hold[slot], "reuse_response_hold differs from the model");
                requests_answered = requests_answered + 1;
            end
            if (model_count == ENTRIES) begin
                check(!alloc_ready, "alloc_ready with a full table");
                full_cycles = full_cycles + 1;
            end
            if (recovering || reset_previous) begin
                check(!alloc_ready && !fifo_write_ready, "allocation or FIFO write open in reset or recovery");
            end
        end
        answer_due[slot] = 1'b0;

        // Match of the request registered in the previous cycle
        if (stage_valid) begin
            hold = recovering || (alloc_valid && alloc_frame == stage_frame);
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (model_valid[entry]
                    && model_frame[entry] == stage_frame
                    && !(clear_valid
                         && clear_tag[INDEX_BITS-1:0] == INDEX_BITS'(entry)
                         && clear_tag[INDEX_BITS] == model_generation[entry])) begin
                    hold = 1'b1;
                end
            end
            answer_due[(core_cycle + 2) % ANSWER_SLOTS] = 1'b1;
            answer_hold[(core_cycle + 2) % ANSWER_SLOTS] = hold;
        end
        stage_valid = reuse_request_valid && reuse_request_ready;
        stage_frame = reuse_request_frame;

        // Completions leaving the crossing
        if (clear_valid && crossing_checked) begin
            if (crossing_tags.size() == 0) begin
                check(1'b0, $sformatf("completion %h left the crossing, none entered", clear_tag));
            end
            else begin
                check(clear_tag == crossing_tags[0], $sformatf("completion %h left the crossing, %h expected", clear_tag, crossing_tags[0]));
                void'(crossing_tags.pop_front());
            end
        end

        // Table updates
        stray_expected = 1'b0;
        if (clear_valid) begin
            index = int'(clear_tag[INDEX_BITS-1:0]);
            match = model_valid[index] && model_generation[index] == clear_tag[INDEX_BITS];
            stray_expected = !match;
        end
        if (reset) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                model_valid[entry] = 1'b0;
                model_generation[entry] = 1'b0;
            end
            model_count = 0;
            reset_cycles = reset_cycles + 1;
            if (reset_cycles >= 4) begin
                model_known = 1'b1;
            end
        end
        else begin
            reset_cycles = 0;
            if (clear_valid) begin
                if (stray_expected) begin
                    strays_seen = strays_seen + 1;
                    if (debug) begin
                        $display("%0t stray completion %h at the table", $realtime, clear_tag);
                    end
                end
                else begin
                    model_valid[index] = 1'b0;
                    model_count = model_count - 1;
                end
            end
            if (alloc_valid) begin
                index = int'(alloc_tag[INDEX_BITS-1:0]);
                check(!model_valid[index], $sformatf("entry %0d allocated while valid", index));
                check(alloc_tag[INDEX_BITS] == !model_generation[index], "generation did not flip");
                model_valid[index] = 1'b1;
                model_generation[index] = !model_generation[index];
                model_frame[index] = alloc_frame;
                model_count = model_count + 1;
            end
        end

        // End of a recovery: every page from before the reset is complete
        if (!recovering && recovering_previous && model_known) begin
            check(old_completions_pending() == 0,
                  $sformatf("recovery ended with %0d old completions still in the device", old_completions_pending()));
            recoveries = recoveries + 1;
        end
        recovering_previous = recovering;
        reset_previous = reset;

        // Reuse requests, often for the frame being written
        reuse_request_valid <= $urandom_range(99, 0) < request_percent;
        if ($urandom_range(1, 0) == 0) begin
            reuse_request_frame <= writer_frame;
        end
        else begin
            reuse_request_frame <= recent_frames[$urandom_range(15, 0)];
        end
    end

    always @(posedge dev_clock) begin
        if (completion_taken && !completion_drop && !core_reset_dev) begin
            crossing_tags.push_back(completion_cdc.taken_tag);
        end
    end

    // ========================================================================
    // Transfers in the first cycle that a port is open again after a reset
    // ========================================================================

    bit fifo_ready_before;
    bit reuse_ready_before;
    bit completion_ready_before;
    int first_cycle_writes;
    int first_cycle_requests;
    int first_cycle_completions;

    bit core_reset_since;
    bit dev_reset_since;

    always @(posedge core_clock) begin
        if (reset === 1'b1) begin
            core_reset_since = 1'b1;
        end
        if (powered_up && core_reset_since && fifo_write_ready && !fifo_ready_before && fifo_write_valid) begin
            first_cycle_writes = first_cycle_writes + 1;
            core_reset_since = 1'b0;
        end
        if (powered_up && reuse_request_ready && !reuse_ready_before && reuse_request_valid) begin
            first_cycle_requests = first_cycle_requests + 1;
        end
        fifo_ready_before = fifo_write_ready === 1'b1;
        reuse_ready_before = reuse_request_ready === 1'b1;
    end

    always @(posedge dev_clock) begin
        if (dev_reset === 1'b1) begin
            dev_reset_since = 1'b1;
        end
        if (powered_up && dev_reset_since && completion_ready && !completion_ready_before) begin
            if (completion_valid) begin
                first_cycle_completions = first_cycle_completions + 1;
            end
            dev_reset_since = 1'b0;
        end
        completion_ready_before = completion_ready === 1'b1;
    end

    // ========================================================================
    // Completion crossing room
    // ========================================================================

    // completion_ready may fall only once the crossing, as the device side
    // sees it, is about full. Whatever it holds was accepted within one
    // pointer round trip and the drain of eight entries, well under the
    // window.
    localparam int CROSSING_ENTRIES = 8;
    localparam int CROSSING_WINDOW  = 40;
    localparam int RESET_SETTLE     = 8;

    int crossing_cycle;
    int crossing_accepts [$];
    int crossing_settled;
    int ready_low_cycles;
    int burst_length;
    int burst_longest;

    always @(posedge dev_clock) begin
        crossing_cycle = crossing_cycle + 1;
        while (crossing_accepts.size() != 0 && crossing_accepts[0] + CROSSING_WINDOW <= crossing_cycle) begin
            void'(crossing_accepts.pop_front());
        end
        if (dev_reset !== 1'b0 || core_reset_dev !== 1'b0) begin
            crossing_settled = 0;
        end
        else if (crossing_settled < RESET_SETTLE) begin
            crossing_settled = crossing_settled + 1;
        end
        if (powered_up && crossing_settled >= RESET_SETTLE && completion_ready === 1'b0) begin
            check(crossing_accepts.size() >= CROSSING_ENTRIES - 2,
                  $sformatf("completion_ready low with %0d completions accepted in the last %0d dev cycles",
                            crossing_accepts.size(), CROSSING_WINDOW));
            ready_low_cycles = ready_low_cycles + 1;
        end
        // A burst is the completions accepted while valid stays high
        if (completion_valid && completion_ready) begin
            crossing_accepts.push_back(crossing_cycle);
            burst_length = burst_length + 1;
            if (burst_length > burst_longest) begin
                burst_longest = burst_length;
            end
        end
        else if (!completion_valid) begin
            burst_length = 0;
        end
    end

    // ========================================================================
    // Port rules during resets
    // ========================================================================

    bit dev_reset_before;
    bit ready_watch;

    // Four-state simulators: no control output is unknown after the power-up
    // reset. Icarus gets $isunknown of a concatenation wrong, so the test is a
    // reduction.
    function automatic bit known(logic [255:0] value);
        return (^value) !== 1'bx;
    endfunction

    always @(posedge core_clock) begin
        if (powered_up) begin
            check(known({alloc_ready, alloc_tag, fifo_write_ready, inject_fifo_taken, recovering,
                               fifo_corrected_seen, fifo_uncorrectable_seen, reuse_request_ready,
                               reuse_response_valid, occupancy, stray_completion, clear_valid}),
                  "core_clk control output unknown");
            check(!reuse_response_valid || known(reuse_response_hold), "reuse_response_hold unknown");
        end
    end

    always @(posedge dev_clock) begin
        if (powered_up) begin
            check(known({extent_tvalid, completion_ready, recovery, page_valid, page_ready}),
                  "dev_clk control output unknown");
            check(!extent_tvalid || known({extent_tdata, extent_tlast}), "extent beat unknown");
        end
    end

    always @(posedge dev_clock) begin
        if (dev_reset_before) begin
            check(!completion_ready, "completion_ready high during dev_clk reset");
            check(!extent_tvalid, "extent_tvalid high during dev_clk reset");
        end
        else if (ready_watch) begin
            check(completion_ready, "completion_ready low outside dev_clk reset with the crossing empty");
        end
        dev_reset_before = dev_reset === 1'b1;
    end

    // ========================================================================
    // Scenario helpers
    // ========================================================================

    // Reset lengths of the specification: 16 cycles of each clock
    localparam real RESET_LENGTH = 20.0;

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clock);
    endtask

    task automatic wait_dev(int cycles);
        repeat (cycles) @(posedge dev_clock);
    endtask

    task automatic pulse_reset(bit core, bit dev, real length);
        if (debug) begin
            $display("%0t reset core %0b dev %0b, next expected %0d of %0d, epoch %0d", $realtime, core, dev, next_expected, extent_first.size(), current_epoch);
        end
        if (core && dev) begin
            forget_completions();
        end
        // Extents written until now die when the recovery starts. A recovery
        // still running goes on as it is, since no extent is written in it.
        if (core) begin
            if (recovery !== 1'b1) begin
                pin_epoch = current_epoch;
            end
            core_rst_n = 1'b0;
        end
        if (dev) begin
            dev_rst_n = 1'b0;
        end
        #(length);
        if (core) begin
            core_rst_n = 1'b1;
        end
        if (dev) begin
            dev_rst_n = 1'b1;
        end

        // Pages handed off while the resets were on their way are forgotten too
        if (core && dev) begin
            forget_completions();
        end
    endtask

    // Everything written has left, every page is complete, no recovery
    function automatic bit handoff_active();
        return writer_busy
               || resend_queue.size() != 0
               || recovering
               || pending_tag.size() != 0
               || completion_valid
               || occupancy != 0
               || extent_tvalid
               || beat_address.size() != 0;
    endfunction

    // Quiet is checked again after the settling wait, because the end of a
    // recovery starts the resends
    task automatic wait_quiet(int limit);
        int waited;
        waited = 0;
        do begin
            while (waited < limit && handoff_active()) begin
                @(posedge core_clock);
                waited = waited + 1;
            end
            wait_core(20);
        end while (waited < limit && handoff_active());
        check(waited < limit, $sformatf("not quiet after %0d core cycles: writer %0b resends %0d recovering %0b pending %0d occupancy %0d",
                                        limit, writer_busy, resend_queue.size(), recovering, pending_tag.size(), occupancy));
    endtask

    task automatic write_extents(int count);
        int waited;
        waited = 0;
        writer_budget = count;
        writer_enable = 1'b1;
        while ((writer_budget != 0 || writer_busy || resend_queue.size() != 0) && waited < 200000) begin
            @(posedge core_clock);
            waited = waited + 1;
        end
        check(waited < 200000, "extents could not be written");
        writer_enable = 1'b0;
    endtask

    // Wait until a multi-page extent is part way through the port
    task automatic wait_mid_extent(int limit);
        int waited;
        waited = 0;
        while (waited < limit && !(beat_address.size() >= 1 && extent_tvalid && !extent_tlast)) begin
            @(posedge dev_clock);
            waited = waited + 1;
        end
    endtask

    // Stall the port on the last page of an extent, so that the first page
    // of the next one can wait behind it in the output slice
    task automatic hold_last_page(int limit);
        int waited;
        int percent;
        percent = tready_percent;
        waited = 0;
        do begin
            tready_percent = percent;
            while (waited < limit && !(extent_tvalid && extent_tlast && !extent_tready)) begin
                @(posedge dev_clock);
                waited = waited + 1;
            end
            tready_percent = 0;
            wait_dev(4);
            waited = waited + 4;
        end while (waited < limit && !(extent_tvalid && extent_tlast));
    endtask

    // Wait until every extent written has been handed off
    task automatic wait_handed(int limit);
        int waited;
        waited = 0;
        while (waited < limit && (writer_busy || next_expected < extent_first.size() || extent_tvalid)) begin
            @(posedge dev_clock);
            waited = waited + 1;
        end
        check(waited < limit, $sformatf("extents %0d to %0d not handed off", next_expected, extent_first.size() - 1));
        wait_dev(4);
    endtask

    // Completions held by the device until released
    task automatic hold_completions();
        completion_delay_minimum = 1000000;
        completion_delay_maximum = 1000000;
    endtask

    task automatic release_completions();
        completion_delay_minimum = 5;
        completion_delay_maximum = 30;
        for (int index = 0; index < pending_due.size(); index++) begin
            pending_due[index] = dev_cycle + $urandom_range(completion_delay_maximum, completion_delay_minimum);
        end
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    task automatic scenario_traffic();
        tready_percent = 70;
        writer_percent = 80;
        length_minimum = 1;
        length_maximum = EXTENT_PAGES;
        completion_delay_minimum = 5;
        completion_delay_maximum = 120;
        fork
            write_extents(300);
            begin
                wait_core(3000);
                inject_request_double = 1'b0;
                inject_request = 1'b1;
            end
        join
        wait_quiet(20000);

        // Full table: completions held back
        completion_delay_minimum = 1500;
        completion_delay_maximum = 2500;
        tready_percent = 100;
        write_extents(40);
        wait_quiet(20000);

        // Full rate: two whole extents in the FIFO, then the port opens
        completion_delay_minimum = 5;
        completion_delay_maximum = 30;
        tready_percent = 0;
        length_minimum = EXTENT_PAGES;
        length_maximum = EXTENT_PAGES;
        writer_percent = 100;
        write_extents(2);
        wait_core(30);
        full_rate_check(2 * EXTENT_PAGES);
        wait_quiet(5000);

        // Stray completions
        for (int index = 0; index < 20; index++) begin
            stray_request_tag = TAG_BITS'($urandom());
            stray_request = 1'b1;
            wait_dev(20);
        end
        wait_quiet(5000);
        check(strays_seen == strays_sent, $sformatf("%0d strays counted, %0d sent", strays_seen, strays_sent));
        check(strays_sent == 20, "strays were not all sent");
        check(fifo_corrected_seen, "single FIFO error not flagged");
        check(!fifo_uncorrectable_seen, "uncorrectable FIFO error flagged after a single error");
        check(pages_corrected == 1, "corrected page not handed off once");
        check(full_cycles > 100, "the in-flight table was never full");
        for (int length = 1; length <= EXTENT_PAGES; length++) begin
            check(length_seen[length], $sformatf("no extent of %0d pages crossed", length));
        end
    endtask

    // One page per dev_clk cycle once the whole extents are in the FIFO
    task automatic full_rate_check(int pages);
        int first_cycle;
        int count;
        tready_percent = 100;
        @(posedge dev_clock);
        @(posedge dev_clock);
        while (!(extent_tvalid && extent_tready) && dev_cycle < 1000000) begin
            @(posedge dev_clock);
        end
        first_cycle = dev_cycle;
        count = 0;
        while (count < pages && dev_cycle - first_cycle < 10 * pages) begin
            if (extent_tvalid && extent_tready) begin
                count = count + 1;
            end
            @(posedge dev_clock);
        end
        check(dev_cycle - first_cycle == pages, $sformatf("%0d pages took %0d dev_clk cycles", pages, dev_cycle - first_cycle));
        $display("full rate: %0d pages in %0d dev_clk cycles", pages, dev_cycle - first_cycle);
    endtask

    // Full table with allocation waiting while completions come back at the
    // full dev_clk rate, so that the crossing pointers wrap inside a burst
    task automatic scenario_completion_burst();
        tready_percent = 100;
        writer_percent = 100;
        length_minimum = 1;
        length_maximum = EXTENT_PAGES;
        completion_delay_minimum = 100;
        completion_delay_maximum = 140;
        completion_eager = 1'b1;
        write_extents(150);
        wait_quiet(20000);
        completion_eager = 1'b0;
        check(full_cycles > 200, $sformatf("the in-flight table was full for only %0d cycles", full_cycles));
        check(burst_longest >= 2 * CROSSING_ENTRIES,
              $sformatf("longest completion burst %0d", burst_longest));
    endtask

    task automatic scenario_resets(bit core, bit dev);
        tready_percent = 60;
        writer_percent = 80;
        length_minimum = 1;
        length_maximum = EXTENT_PAGES;
        completion_delay_minimum = 5;
        completion_delay_maximum = 200;
        for (int round = 0; round < 32; round++) begin
            fork
                write_extents(12);
                begin
                    if (round >= 24) begin
                        wait_core(50);
                        hold_last_page(2000);
                        if (extent_out.skid_valid) begin
                            held_last_resets = held_last_resets + 1;
                        end
                    end
                    else if (round % 2 == 0) begin
                        wait_core($urandom_range(400, 10));
                    end
                    else begin
                        wait_core(50);
                        wait_mid_extent(2000);
                        if (beat_address.size() != 0) begin
                            if (dev) mid_extent_dev_resets = mid_extent_dev_resets + 1;
                            if (core) mid_extent_core_resets = mid_extent_core_resets + 1;
                        end
                    end
                    #($urandom_range(999, 0) / 1000.0);
                    pulse_reset(core, dev, RESET_LENGTH);
                    tready_percent = 60;

                    // The device, reset too, offers a completion at once
                    if (core && dev) begin
                        stray_request_tag = TAG_BITS'($urandom());
                        stray_request = 1'b1;
                    end
                end
            join
            wait_quiet(20000);
        end
        // Access right after the last reset, then a clean run
        write_extents(20);
        wait_quiet(20000);
    endtask

    // Resets of every kind in random order, some of them during the
    // recovery from the one before
    task automatic scenario_mixed();
        int kind;
        tready_percent = 60;
        writer_percent = 80;
        length_minimum = 1;
        length_maximum = EXTENT_PAGES;
        completion_delay_minimum = 5;
        completion_delay_maximum = 200;
        for (int round = 0; round < 30; round++) begin
            fork
                write_extents(10);
                begin
                    wait_core($urandom_range(300, 10));
                    for (int again = 0; again < 3; again++) begin
                        kind = $urandom_range(2, 0);
                        if (again == 0 || $urandom_range(1, 0) == 0) begin
                            #($urandom_range(999, 0) / 1000.0);
                            if (kind == 2) begin
                                pulse_reset(1'b1, 1'b1, RESET_LENGTH);
                                stray_request_tag = TAG_BITS'($urandom());
                                stray_request = 1'b1;
                            end
                            else begin
                                pulse_reset(kind == 0, kind == 1, RESET_LENGTH);
                            end
                            wait_core($urandom_range(60, 2));
                        end
                    end
                end
            join
            wait_quiet(20000);
        end
        write_extents(20);
        wait_quiet(20000);
    endtask

    // A reset at every phase of one extent crossing and its completions
    task automatic scenario_sweep();
        real step;
        int  points;
        tready_percent = 100;
        writer_percent = 100;
        completion_delay_minimum = 1;
        completion_delay_maximum = 3;
        step = 0.27;
        points = 110;
        for (int kind = sweep_first; kind <= sweep_last; kind++) begin
            for (int point = 0; point < points; point++) begin
                length_minimum = 1 + point % 4;
                length_maximum = length_minimum;
                write_extents(1);
                #(step * point);
                pulse_reset(kind != 1, kind != 0, RESET_LENGTH);
                wait_quiet(5000);
                length_minimum = 1;
                length_maximum = 8;
                write_extents(2);
                wait_quiet(5000);
            end
        end
    endtask

    // An uncorrectable extent FIFO word at the first, a middle and the last
    // page of an extent. With the port held, the pages ahead of the word are
    // still on their way out when the core_clk reset comes.
    task automatic scenario_double_error();
        int length;
        int offset;
        int extent;
        int waited;
        bit held;

        // First, middle and last page, each with the port open and held
        for (int round = 0; round < 12; round++) begin
            held = round % 6 >= 3;
            length = held ? $urandom_range(5, 3) : $urandom_range(EXTENT_PAGES, 3);
            if (round % 3 == 0) begin
                offset = 0;
            end
            else if (round % 3 == 1) begin
                offset = $urandom_range(length - 2, 1);
            end
            else begin
                offset = length - 1;
            end

            // Extents ahead, handed off
            tready_percent = 70;
            writer_percent = 80;
            completion_delay_minimum = 5;
            completion_delay_maximum = 120;
            length_minimum = 1;
            length_maximum = 4;
            write_extents($urandom_range(2, 1));
            wait_handed(5000);
            if (held) begin
                tready_percent = 0;
            end

            // Writer held at the page while the injection is armed
            length_minimum = length;
            length_maximum = length;
            inject_page = page_address_list.size() + offset;
            fork
                write_extents(1);
                begin
                    waited = 0;
                    while (waited < 1000 && !(writer_busy && page_address_list.size() == inject_page)) begin
                        @(posedge core_clock);
                        waited = waited + 1;
                    end
                    wait_core(3);
                    inject_request_double = 1'b1;
                    inject_request = 1'b1;
                    while (waited < 1000 && !inject_fifo_armed) begin
                        @(posedge core_clock);
                        waited = waited + 1;
                    end
                    check(waited < 1000, "double error could not be armed");
                    inject_page = -1;
                end
            join
            extent = extent_first.size() - 1;

            // Extents behind it
            length_minimum = 1;
            length_maximum = 4;
            write_extents(2);
            check(page_error_list[extent_first[extent] + offset] == 2'd2,
                  $sformatf("double error not on page %0d of extent %0d", offset, extent));

            // Reading stops at the word, then the controller resets core_clk
            waited = 0;
            while (waited < 5000 && !fifo_uncorrectable_seen) begin
                @(posedge core_clock);
                waited = waited + 1;
            end
            check(fifo_uncorrectable_seen, "double FIFO error not flagged");
            wait_core(200);
            #($urandom_range(999, 0) / 1000.0);
            pulse_reset(1'b1, 1'b0, RESET_LENGTH);
            tready_percent = 70;
            wait_quiet(20000);
            check(!fifo_uncorrectable_seen, "uncorrectable FIFO error still flagged after the core_clk reset");
            check(extent_handed[extent], $sformatf("extent %0d with the uncorrectable page was not sent again", extent));
        end
        check(extents_cut == 8, $sformatf("%0d extents cut at an uncorrectable word, 8 expected", extents_cut));
    endtask

    // Pages held by the device through a reset of each domain alone, the
    // second starting 0 to 8 dev cycles after the first ends. Neither may
    // clear the dev side count or the completion write pointer. Then resets
    // of both, staggered, which must clear them.
    task automatic scenario_close_resets();
        int  count_before;
        int  pointer_before;
        real lead;

        tready_percent = 100;
        writer_percent = 100;
        length_minimum = 1;
        length_maximum = 8;

        // Core first and dev first, with the usual and with late releases
        for (int round = 0; round < 4; round++) begin
            for (int step = 0; step <= 16; step++) begin
                hold_completions();
                write_extents($urandom_range(3, 1));
                wait_handed(5000);
                count_before = int'(extent_fifo.reader.outstanding_pages);
                pointer_before = int'(completion_cdc.write_pointer);
                check(count_before != 0, "no page held by the device");

                ready_watch = 1'b1;
                late_release = round >= 2;
                #($urandom_range(999, 0) / 1000.0);
                pulse_reset(round % 2 == 0, round % 2 == 1, RESET_LENGTH);
                #(0.5 * step);
                pulse_reset(round % 2 == 1, round % 2 == 0, RESET_LENGTH);
                wait_core(200);
                check(recovering === 1'b1, $sformatf("recovery ended with completions held, second reset %0.1f ns after the first", 0.5 * step));
                check(int'(extent_fifo.reader.outstanding_pages) == count_before,
                      $sformatf("dev side count %0d, %0d before the resets", extent_fifo.reader.outstanding_pages, count_before));
                check(int'(completion_cdc.write_pointer) == pointer_before,
                      $sformatf("completion write pointer %0d, %0d before the resets", completion_cdc.write_pointer, pointer_before));
                ready_watch = 1'b0;
                late_release = 1'b0;

                release_completions();
                wait_quiet(20000);
            end
        end

        // Both together, overlapping for the minimum length
        for (int round = 0; round < 8; round++) begin
            hold_completions();
            write_extents($urandom_range(3, 1));
            wait_handed(5000);
            lead = 0.5 * $urandom_range(16, 0);
            forget_completions();
            fork
                pulse_reset(round % 2 == 0, round % 2 == 1, RESET_LENGTH + lead);
                begin
                    #(lead);
                    pulse_reset(round % 2 == 1, round % 2 == 0, RESET_LENGTH + lead);
                end
            join
            forget_completions();
            check(extent_fifo.reader.outstanding_pages == '0 && completion_cdc.write_pointer == '0,
                  $sformatf("dev side count or completion write pointer kept through resets of both, %0.1f ns apart", lead));
            release_completions();
            wait_quiet(20000);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    // A run that hangs fails
    initial begin
        #(2000000.0);
        $display("ERROR %0t watchdog: the scenario did not finish", $realtime);
        $display("FAIL tb_vws_handoff %s seed %0d errors %0d", scenario, seed, errors + 1);
        $finish;
    end

    initial begin
        seed = 1;
        scenario = "traffic";
        core_reset_stages = 2;
        dev_reset_stages = 2;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("scenario=%s", scenario));
        void'($value$plusargs("core_reset_stages=%d", core_reset_stages));
        void'($value$plusargs("dev_reset_stages=%d", dev_reset_stages));
        sweep_first = 0;
        sweep_last = 2;
        void'($value$plusargs("sweep_first=%d", sweep_first));
        void'($value$plusargs("sweep_last=%d", sweep_last));
        debug = $test$plusargs("debug");
        random_state = seed;
        void'($urandom(random_state));
        dev_offset = $urandom_range(999, 0) / 1000.0;

        errors = 0;
        current_epoch = 0;
        next_expected = 0;
        live_epoch = 0;
        pin_epoch = 0;
        writer_enable = 1'b0;
        writer_budget = 0;
        writer_percent = 80;
        length_minimum = 1;
        length_maximum = EXTENT_PAGES;
        writer_busy = 1'b0;
        writer_offer = 1'b0;
        writer_address = '0;
        writer_frame = '0;
        writer_last = 1'b0;
        writer_remaining = 0;
        staged_page = -1;
        reset_seen = 1'b0;
        pages_written = 0;
        writer_source = -1;
        inject_page = -1;
        extents_settled = 0;
        extents_resent = 0;
        writer_recovering = 1'b1;
        for (int index = 0; index < 16; index++) begin
            recent_frames[index] = FRAME_BITS'($urandom());
        end
        inject_request = 1'b0;
        inject_request_double = 1'b0;
        inject_double = 1'b0;
        tready_percent = 70;
        completion_delay_minimum = 5;
        completion_delay_maximum = 100;
        dev_cycle = 0;
        previous_stall = 1'b0;
        previous_dev_reset = 1'b1;
        recovery_previous = 1'b1;
        extents_handed = 0;
        old_extents_finished = 0;
        beats_taken = 0;
        mid_extent_dev_resets = 0;
        mid_extent_core_resets = 0;
        held_last_resets = 0;
        pages_corrected = 0;
        extents_cut = 0;
        for (int index = 0; index <= EXTENT_PAGES; index++) begin
            length_seen[index] = 1'b0;
        end
        port_epoch = -1;
        port_stray = 1'b0;
        strays_sent = 0;
        completions_sent = 0;
        completion_eager = 1'b0;
        crossing_cycle = 0;
        crossing_settled = 0;
        ready_low_cycles = 0;
        burst_length = 0;
        burst_longest = 0;
        stray_request = 1'b0;
        stray_request_tag = '0;
        forget_request = 1'b0;
        stray_taken = 1'b0;
        strays_uncertain = 0;
        core_reset_age = 0;
        request_percent = 70;
        core_cycle = 0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            model_valid[entry] = 1'b0;
            model_generation[entry] = 1'b0;
            model_frame[entry] = '0;
        end
        for (int index = 0; index < ANSWER_SLOTS; index++) begin
            answer_due[index] = 1'b0;
            answer_hold[index] = 1'b0;
        end
        model_count = 0;
        stage_valid = 1'b0;
        stray_expected = 1'b0;
        reset_previous = 1'b1;
        recovering_previous = 1'b1;
        reset_cycles = 0;
        model_known = 1'b0;
        strays_seen = 0;
        full_cycles = 0;
        requests_answered = 0;
        recoveries = 0;
        crossing_checked = scenario == "traffic" || scenario == "dev_reset" || scenario == "completion_burst"
                           || scenario == "close_resets";
        dev_reset_before = 1'b0;
        ready_watch = 1'b0;
        late_release = 1'b0;
        powered_up = 1'b0;
        fifo_ready_before = 1'b0;
        reuse_ready_before = 1'b0;
        completion_ready_before = 1'b0;
        core_reset_since = 1'b0;
        dev_reset_since = 1'b0;
        first_cycle_writes = 0;
        first_cycle_requests = 0;
        first_cycle_completions = 0;

        test_scan_enable = 1'b0;
        extent_tready = 1'b0;
        completion_valid = 1'b0;
        completion_tag = '0;
        reuse_request_valid = 1'b0;
        reuse_request_frame = '0;
        core_rst_n = 1'b0;
        dev_rst_n = 1'b0;

        // Power-up: both resets at the minimum length
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        dev_rst_n = 1'b1;
        wait_core(8);
        powered_up = 1'b1;
        wait_quiet(1000);

        if (scenario == "traffic") begin
            scenario_traffic();
        end
        else if (scenario == "dev_reset") begin
            scenario_resets(1'b0, 1'b1);
            check(mid_extent_dev_resets >= 6, "too few dev_clk resets in mid-extent");
            check(first_cycle_completions >= 3, "too few completions in the first cycle after a reset");
        end
        else if (scenario == "core_reset") begin
            scenario_resets(1'b1, 1'b0);
            check(mid_extent_core_resets >= 6, "too few core_clk resets in mid-extent");
            check(held_last_resets >= 3, "too few core_clk resets with a page waiting behind the last one of an extent");
            check(old_extents_finished >= 3, "too few open extents finished after a core_clk reset");
            check(first_cycle_writes >= 3, "too few FIFO writes in the first cycle after a recovery");
            check(first_cycle_requests >= 3, "too few reuse requests in the first cycle after a reset");
        end
        else if (scenario == "both_reset") begin
            scenario_resets(1'b1, 1'b1);
            check(first_cycle_writes >= 3, "too few FIFO writes in the first cycle after a recovery");
            check(first_cycle_requests >= 3, "too few reuse requests in the first cycle after a reset");
            check(first_cycle_completions >= 3, "too few completions in the first cycle after a reset");
        end
        else if (scenario == "mixed") begin
            scenario_mixed();
            check(recoveries >= 15, "too few recoveries");
            check(first_cycle_writes >= 3, "too few FIFO writes in the first cycle after a recovery");
            check(first_cycle_completions >= 3, "too few completions in the first cycle after a reset");
        end
        else if (scenario == "sweep") begin
            scenario_sweep();
        end
        else if (scenario == "completion_burst") begin
            scenario_completion_burst();
        end
        else if (scenario == "double_error") begin
            scenario_double_error();
        end
        else if (scenario == "close_resets") begin
            scenario_close_resets();
            check(recoveries >= 76, "too few recoveries");
        end
        else begin
            check(1'b0, {"unknown scenario ", scenario});
        end

        check(extents_handed > 0, "no extent handed off");
        for (int extent = 0; extent < extent_first.size(); extent++) begin
            check(extent_origin[extent] != extent || extent_handed[extent], $sformatf("extent %0d never handed off", extent));
        end
        check(strays_seen >= strays_sent && strays_seen <= strays_sent + strays_uncertain,
              $sformatf("%0d stray completions counted, %0d sent, %0d more at the end of a reset", strays_seen, strays_sent, strays_uncertain));
        check(requests_answered > 100, "too few reuse answers");
        $display("scenario %s: extents %0d, pages written %0d, beats %0d, old extents finished %0d, recoveries %0d",
                 scenario, extents_handed, pages_written, beats_taken, old_extents_finished, recoveries);
        $display("mid-extent resets: dev %0d core %0d; strays %0d; full-table cycles %0d; answers %0d; resends %0d; cut extents %0d",
                 mid_extent_dev_resets, mid_extent_core_resets, strays_seen, full_cycles, requests_answered,
                 extents_resent, extents_cut);
        $display("resets with a page waiting behind the last one of an extent: %0d", held_last_resets);
        $display("first cycle after a reset: FIFO writes %0d, reuse requests %0d, completions %0d",
                 first_cycle_writes, first_cycle_requests, first_cycle_completions);
        $display("completion port: longest burst %0d, cycles with completion_ready low %0d",
                 burst_longest, ready_low_cycles);
        if (errors == 0) begin
            $display("PASS tb_vws_handoff %s seed %0d reset stages %0d/%0d", scenario, seed, core_reset_stages, dev_reset_stages);
        end
        else begin
            $display("FAIL tb_vws_handoff %s seed %0d errors %0d", scenario, seed, errors);
        end
        $finish;
    end

endmodule
