--- a/tb/sandpiper_vws_tb.sv
+++ b/tb/sandpiper_vws_tb.sv
@@ -18,6 +18,8 @@
     localparam int  SETTLE_CYCLES  = 64;
     localparam int  QUIET_CYCLES   = 48;
     localparam int  RESEND_DELAY   = 200;
+    localparam int  WINDOW_MARGIN  = 32;
+    localparam int  WINDOW_LIMIT   = 104;
     localparam real NEVER          = 1.0e30;
 
     // Victim life
@@ -59,6 +61,7 @@
     localparam logic [7:0] INFLIGHT_OCCUPANCY  = 8'h0D;
     localparam logic [7:0] WATERMARK_LOW       = 8'h0E;
     localparam logic [7:0] WATERMARK_HIGH      = 8'h0F;
+    localparam logic [7:0] EXTENT_BOUNDARY     = 8'h10;
 
     // ERROR_STATUS bits
     localparam int STORE_ERROR_BIT     = 0;
@@ -107,13 +110,14 @@
     localparam int LIVENESS       = 17;
     localparam int ERROR_CODES    = 18;
     localparam int TEST_MODE      = 19;
-    localparam int CLASS_COUNT    = 20;
+    localparam int BOUNDARY       = 20;
+    localparam int CLASS_COUNT    = 21;
 
     string class_names [CLASS_COUNT] = '{
         "origin", "watermark", "address_order", "extent_shape", "exactly_once",
         "beat_fields", "tags", "reuse_timing", "reuse_answer", "status",
         "registers", "reset_ports", "handshake", "recovery", "drain_rules",
-        "capacity", "throughput", "liveness", "secded", "test_mode"
+        "capacity", "throughput", "liveness", "secded", "test_mode", "boundary"
     };
 
     int class_checked  [CLASS_COUNT];
@@ -147,9 +151,27 @@
     logic         core_rst_n = 1'b1;
     logic         dev_rst_n  = 1'b1;
 
-    logic         test_mode;
+    logic         test_mode    = 1'b0;
     logic         test_scan_enable;
-    logic         test_trigger;
+    logic         test_trigger = 1'b0;
+
+    // Tasks that are not inlined write these copies, and edge-controlled
+    // processes drive the ports from them, because Verilator does not see a
+    // write made in such a task when it schedules logic that reads a level.
+    logic         core_rst_n_drive   = 1'b1;
+    logic         dev_rst_n_drive    = 1'b1;
+    logic         test_mode_drive    = 1'b0;
+    logic         test_trigger_drive = 1'b0;
+
+    always @(posedge core_rst_n_drive or negedge core_rst_n_drive)
+        core_rst_n = core_rst_n_drive;
+    always @(posedge dev_rst_n_drive or negedge dev_rst_n_drive)
+        dev_rst_n = dev_rst_n_drive;
+    always @(posedge test_mode_drive or negedge test_mode_drive)
+        test_mode = test_mode_drive;
+    always @(posedge test_trigger_drive or negedge test_trigger_drive)
+        test_trigger = test_trigger_drive;
+
     logic [10:0]  test_scan_in;
     logic [10:0]  test_scan_out;
 
@@ -302,6 +324,8 @@
     int          victim_extent   [VICTIM_LIMIT];
     bit          address_flipped [VICTIM_LIMIT];
     bit          may_drop        [VICTIM_LIMIT];
+    int          boundary_low    [VICTIM_LIMIT];
+    int          victim_window   [VICTIM_LIMIT];
 
     int          frame_current   [65536];
     int          frame_previous  [65536];
@@ -337,6 +361,8 @@
         victim_extent[vid]   = -1;
         address_flipped[vid] = 1'b0;
         may_drop[vid]        = 1'b0;
+        boundary_low[vid]    = 0;
+        victim_window[vid]   = -1;
         frame_previous[frame] = frame_current[frame];
         frame_current[frame]  = vid;
         return vid;
@@ -445,6 +471,7 @@
     logic [31:0] model_drain_runs;
     logic [31:0] model_drain_age;
     logic [31:0] model_store_limit;
+    logic [31:0] model_boundary;
     logic [2:0]  model_inject;
     int          inject_armed;          // FREE: 0, HOLD: 1, EITHER: unknown
     bit          inject_consumed;
@@ -469,6 +496,7 @@
         model_drain_runs   = 32'd8;
         model_drain_age    = 32'd1024;
         model_store_limit  = 32'd448;
+        model_boundary     = 32'd5;
         model_inject       = 3'd0;
         inject_armed       = FREE;
         inject_consumed    = 1'b0;
@@ -512,6 +540,67 @@
     endfunction
 
     // ========================================================================
+    // Extent boundary history and generation windows
+    // ========================================================================
+
+    typedef int int_queue_t [$];
+
+    // The k of each EXTENT_BOUNDARY write accepted since the last core_clk
+    // reset, in stream order, after the reset value
+    int  boundary_history [$];
+
+    // A window opens on a quiet block with every close rule off and ends at
+    // the next FLUSH or drain threshold write. Only a FLUSH taken before it
+    // can still close a bin, once, right after the bin's first victim, so
+    // victims of a bin after that margin share one generation.
+    int  window_id;
+    int  window_serial;
+    real window_first [10];
+    int  window_count [10];
+
+    function automatic int boundary_k(logic [31:0] value);
+        return value[2:0] > 3'd5 ? 5 : int'(value[2:0]);
+    endfunction
+
+    // Boundary of 2^k pages between an address and the next one
+    function automatic bit boundary_between(int k, logic [39:0] address);
+        logic [39:0] mask;
+        mask = (40'd1 << k) - 40'd1;
+        return (address & mask) == mask;
+    endfunction
+
+    function automatic void boundary_restart();
+        boundary_history.delete();
+        boundary_history.push_back(5);
+        window_id = -1;
+    endfunction
+
+    function automatic bit closes_off();
+        return (model_drain_runs == 0 || model_drain_runs > 16) && model_drain_age == 0 && model_store_limit == 0;
+    endfunction
+
+    function automatic void window_victim(int vid, real now);
+        int bin;
+        if (window_id < 0)
+            return;
+        bin = bin_of(victim_address[vid]);
+        if (window_count[bin] == 0)
+            window_first[bin] = now;
+        window_count[bin]++;
+        if (now >= window_first[bin] + WINDOW_MARGIN * core_period && window_count[bin] <= WINDOW_LIMIT)
+            victim_window[vid] = window_id;
+    endfunction
+
+    function automatic void open_window();
+        `EXPECT(BOUNDARY, closes_off() && beat_queue.size() == 0 && config_pending.size() == 0 && quiet_now($realtime),
+                ("generation window opened with a close rule on or the block busy"))
+        window_serial++;
+        window_id = window_serial;
+        for (int bin = 0; bin < 10; bin++)
+            window_count[bin] = 0;
+    endfunction
+
+    // ========================================================================
     // Status answers expected
     // ========================================================================
 
@@ -599,6 +688,14 @@
     bit           extent_manual;
     bit           extent_manual_ready;
 
+    // Last page on the extent stream and the history indices that it may
+    // have taken
+    bit           track_valid;
+    int           track_vid;
+    logic [39:0]  track_address;
+    bit           track_last;
+    int           track_set [$];
+
     // ========================================================================
     // Device
     // ========================================================================
@@ -874,7 +971,7 @@
         int          stray_high;
         case (entry.register)
             IDENT: begin
-                `EXPECT(REGISTERS, value[31:16] == 16'h5657 && value[7:0] == 8'h01
+                `EXPECT(REGISTERS, value[31:16] == 16'h5657 && value[7:0] == 8'h02
                         && (bin_count_known ? int'(value[15:8]) == bin_count : value[15:8] >= 8'd6 && value[15:8] <= 8'd10),
                         ("IDENT read %h", value))
             end
@@ -884,6 +981,8 @@
                 `EXPECT(REGISTERS, value == model_drain_age, ("DRAIN_AGE read %h, expected %h", value, model_drain_age))
             STORE_LIMIT:
                 `EXPECT(REGISTERS, value == model_store_limit, ("STORE_LIMIT read %h, expected %h", value, model_store_limit))
+            EXTENT_BOUNDARY:
+                `EXPECT(REGISTERS, value == model_boundary, ("EXTENT_BOUNDARY read %h, expected %h", value, model_boundary))
             ERROR_STATUS:
                 check_error_status(value, entry.accept_time, now, "READ");
             ERROR_INJECT: begin
@@ -972,6 +1071,10 @@
                 model_store_limit = {22'd0, written[9:0]};
                 `EXPECT(REGISTERS, answer == model_store_limit, ("WRITE STORE_LIMIT answered %h, expected %h", answer, model_store_limit))
             end
+            EXTENT_BOUNDARY: begin
+                model_boundary = {29'd0, written[2:0]};
+                `EXPECT(REGISTERS, answer == model_boundary, ("WRITE EXTENT_BOUNDARY answered %h, expected %h", answer, model_boundary))
+            end
             ERROR_STATUS: begin
                 // Bits 2 and 6 are cleared only by a core_clk reset
                 for (int bit_index = 0; bit_index < 7; bit_index++) begin
@@ -1023,7 +1126,7 @@
             expected_result = DONE;
         else if (entry.opcode != READ && entry.opcode != WRITE)
             expected_result = UNKNOWN_OPCODE;
-        else if (entry.register > WATERMARK_HIGH)
+        else if (entry.register > EXTENT_BOUNDARY)
             expected_result = UNKNOWN_REGISTER;
         else if (entry.opcode == WRITE && read_only(entry.register))
             expected_result = READ_ONLY;
@@ -1073,6 +1176,10 @@
             entry.quiet       = quiet_now(now);
             entry.optional    = accepting_old;
             config_pending.push_back(entry);
+            if (!accepting_old && entry.opcode == WRITE && entry.register == EXTENT_BOUNDARY)
+                boundary_history.push_back(boundary_k(entry.value));
+            if (entry.opcode == FLUSH || (entry.opcode == WRITE && entry.register >= DRAIN_RUNS && entry.register <= STORE_LIMIT))
+                window_id = -1;
             return;
         end
 
@@ -1094,6 +1201,9 @@
             first_accept_time = now;
         last_accept_time = now;
         live_victims.push_back(vid);
+        boundary_low[vid] = boundary_history.size() - 1;
+        if (!accepting_old)
+            window_victim(vid, now);
         if (!may_drop[vid])
             live_count++;
         else
@@ -1294,6 +1404,7 @@
         foreach (reuse_pending[index])
             reuse_pending[index].optional = 1'b1;
         resend_list.delete();
+        boundary_restart();
     endfunction
 
     function automatic void core_reset_end(real now);
@@ -1495,6 +1606,107 @@
         end
     endfunction
 
+    // ========================================================================
+    // Extent boundary in force
+    // ========================================================================
+
+    // Two pages of one bin leave in different generations only in the order
+    // in which they were accepted
+    function automatic bit same_generation(int earlier, int later);
+        if (drop_allowance > 0)
+            return 1'b0;
+        if (accept_time[later] < accept_time[earlier])
+            return 1'b1;
+        return victim_window[earlier] >= 0 && victim_window[earlier] == victim_window[later];
+    endfunction
+
+    // Consecutive pages under the settings k_first and k_next. Pages that do
+    // not follow each other by address are left to the extent form check.
+    function automatic bit boundary_fits(int k_first, int k_next, logic [39:0] address, bit last, bit contiguous,
+                                         bit certain);
+        bit crossing;
+        if (!contiguous)
+            return 1'b1;
+        crossing = boundary_between(k_first, address) || boundary_between(k_next, address);
+        if (!last)
+            return !crossing;
+        return crossing || !certain;
+    endfunction
+
+    function automatic string boundary_text(int_queue_t indices);
+        string text;
+        text = "";
+        foreach (indices[index]) begin
+            if (index > 0)
+                text = {text, ", "};
+            text = {text, $sformatf("#%0d k=%0d", indices[index], boundary_history[indices[index]])};
+        end
+        return text;
+    endfunction
+
+    // The history indices that each page may have taken, carried along the
+    // extent stream, never decreasing
+    function automatic void boundary_track(int vid, logic [39:0] address, bit last);
+        int         low;
+        int         high;
+        int_queue_t fits;
+        string      relation;
+        bit         contiguous;
+        bit         certain;
+        if (victim_epoch[vid] != epoch) begin
+            track_valid = 1'b0;
+            return;
+        end
+        high = boundary_history.size() - 1;
+        low  = boundary_low[vid] < high ? boundary_low[vid] : high;
+        if (!track_valid || victim_epoch[track_vid] != epoch) begin
+            for (int index = low; index <= high; index++)
+                fits.push_back(index);
+        end
+        else begin
+            if (bin_of(address) == bin_of(track_address) && same_generation(track_vid, vid))
+                `EXPECT(ADDRESS_ORDER, address >= track_address,
+                        ("page %h left right after page %h of the same generation", address, track_address))
+            contiguous = address == track_address + 40'd1;
+            certain    = contiguous && same_generation(track_vid, vid);
+            for (int index = low; index <= high; index++)
+                foreach (track_set[position]) begin
+                    if (track_set[position] > index)
+                        break;
+                    if (boundary_fits(boundary_history[track_set[position]], boundary_history[index], track_address,
+                                      track_last, contiguous, certain)) begin
+                        fits.push_back(index);
+                        break;
+                    end
+                end
+            if (!check(BOUNDARY, fits.size() > 0)) begin
+                if (track_last)
+                    relation = "after the end of the extent of page";
+                else
+                    relation = "in one extent with page";
+                if (certain)
+                    relation = {relation, " of its generation"};
+                report(BOUNDARY, {$sformatf("page %h %s %h fits no setting in force ", address, relation, track_address),
+                                  $sformatf("(settings open to the earlier page %s, to this page %s, ", boundary_text(track_set),
+                                            boundary_text(fits_range(low, high))),
+                                  $sformatf("victims accepted at %0.3f and %0.3f ns)", accept_time[track_vid], accept_time[vid])});
+                fits = fits_range(low, high);
+            end
+        end
+        track_valid   = 1'b1;
+        track_vid     = vid;
+        track_address = address;
+        track_last    = last;
+        track_set     = fits;
+    endfunction
+
+    function automatic int_queue_t fits_range(int low, int high);
+        int_queue_t indices;
+        for (int index = low; index <= high; index++)
+            indices.push_back(index);
+        return indices;
+    endfunction
+
     function automatic void new_page_beat(logic [128:0] beat, real now);
         logic [39:0] address;
         logic [15:0] frame;
@@ -1564,6 +1776,7 @@
         extent_last_address = true_address;
         extent_pages.push_back(vid);
         extent_beats.push_back(beat);
+        boundary_track(vid, true_address, beat[128]);
 
         // Page from before a core_clk reset
         if (victim_epoch[vid] < epoch && !recovery_pending)
@@ -1875,19 +2088,19 @@
         both_requested = kind == RESET_BOTH;
         if (kind != RESET_DEV) begin
             core_assert_time = $realtime;
-            core_rst_n = 1'b0;
+            core_rst_n_drive = 1'b0;
         end
         if (kind != RESET_CORE) begin
             dev_assert_time = $realtime;
-            dev_rst_n = 1'b0;
+            dev_rst_n_drive = 1'b0;
         end
         #(length);
         if (kind != RESET_DEV) begin
             core_release_time = $realtime;
-            core_rst_n = 1'b1;
+            core_rst_n_drive = 1'b1;
         end
         if (kind != RESET_CORE)
-            dev_rst_n = 1'b1;
+            dev_rst_n_drive = 1'b1;
     endtask
 
     // A reset at a random phase of both clocks
@@ -1905,7 +2118,7 @@
         /*verilator no_inline_task*/
         int total;
         drain_all("final drain");
-        for (int register = 0; register < 16; register++)
+        for (int register = 0; register <= 16; register++)
             read_register(8'(register));
         wait_answers();
         wait_quiet("final reads");
@@ -2025,13 +2238,13 @@
         both_requested   = 1'b1;
         core_assert_time = 0.0;
         dev_assert_time  = 0.0;
-        core_rst_n       = 1'b0;
-        dev_rst_n        = 1'b0;
+        core_rst_n_drive = 1'b0;
+        dev_rst_n_drive  = 1'b0;
         clocks_enabled   = 1'b1;
         #(40 * core_period);
         core_release_time = $realtime;
-        core_rst_n    = 1'b1;
-        dev_rst_n     = 1'b1;
+        core_rst_n_drive = 1'b1;
+        dev_rst_n_drive = 1'b1;
         power_on_done = 1'b1;
         wait_recovery();
     endtask
@@ -2069,6 +2282,7 @@
             real stream_end;
             stream_end = last_accept_time;
             steady_figure("cycles_per_page", stream, stream_end, figure);
+            $display("FIGURE cycles_per_page_k5 %0.3f", figure);
             $display("FIGURE steady_start_ns %0.1f", handoff_times.size() > stream / 10 ? handoff_times[stream / 10] : 0.0);
             $display("FIGURE steady_end_ns %0.1f", stream_end);
         end
@@ -2186,6 +2400,7 @@
                 read_register(DRAIN_RUNS);
                 read_register(VICTIM_COUNT);
                 read_register(ERROR_STATUS);
+                read_register(EXTENT_BOUNDARY);
             end
         join
         if (pause_completions)
@@ -2486,7 +2701,7 @@
     task automatic config_between_victims();
         /*verilator no_inline_task*/
         logic [7:0] opcodes [4] = '{8'h00, 8'h04, 8'h7F, 8'hFF};
-        for (int register = 0; register < 16; register++) begin
+        for (int register = 0; register <= 16; register++) begin
             send_victim({random32()[7:0], random32()});
             read_register(8'(register));
         end
@@ -2498,16 +2713,19 @@
         send_victim({random32()[7:0], random32()});
         write_register(DRAIN_AGE, 32'h1234_ABCD);
         write_register(STORE_LIMIT, 32'hFFFF_F5FF);
+        write_register(EXTENT_BOUNDARY, 32'hFFFF_FFF6);
         read_register(DRAIN_RUNS);
         read_register(DRAIN_AGE);
         read_register(STORE_LIMIT);
+        read_register(EXTENT_BOUNDARY);
         read_register(ERROR_INJECT);
         for (int register = 0; register < 16; register++)
             if (read_only(8'(register))) begin
                 write_register(8'(register), 32'hFFFF_FFFF);
                 send_victim({random32()[7:0], random32()});
             end
-        read_register(8'h10);
+        read_register(8'h11);
+        write_register(8'h11, 32'h5);
         read_register(8'h7F);
         write_register(8'hFF, 32'h1);
         foreach (opcodes[index]) begin
@@ -2519,6 +2737,7 @@
         write_register(DRAIN_RUNS, 32'd8);
         write_register(DRAIN_AGE, 32'd1024);
         write_register(STORE_LIMIT, 32'd448);
+        write_register(EXTENT_BOUNDARY, 32'd5);
         read_register(ERROR_INJECT);
         write_register(ERROR_INJECT, 32'h0);
         wait_answers();
@@ -3294,9 +3513,9 @@
     // One launch and one capture pulse in each domain
     task automatic trigger_pair();
         /*verilator no_inline_task*/
-        test_trigger = 1'b1;
+        test_trigger_drive = 1'b1;
         scan_step();
-        test_trigger = 1'b0;
+        test_trigger_drive = 1'b0;
         scan_step();
     endtask
 
@@ -3311,13 +3530,13 @@
         cycles(4);
         scan_window = 1'b1;
         scan_step();
-        test_mode = 1'b1;
+        test_mode_drive = 1'b1;
         scan_step();
     endtask
 
     task automatic leave_capture();
         /*verilator no_inline_task*/
-        test_mode = 1'b0;
+        test_mode_drive = 1'b0;
         scan_step(2);
         scan_window   = 1'b0;
         extent_manual = 1'b0;
@@ -3359,7 +3578,7 @@
         enter_capture();
         both_requested   = 1'b0;
         core_assert_time = $realtime;
-        core_rst_n       = 1'b0;
+        core_rst_n_drive = 1'b0;
         scan_step();
         repeat (10)
             trigger_pair();
@@ -3367,7 +3586,7 @@
                 ("reuse_request_ready %b victim_tready %b after ten triggers with core_rst_n low in capture mode",
                  reuse_request_ready, victim_tready))
         core_release_time = $realtime;
-        core_rst_n        = 1'b1;
+        core_rst_n_drive  = 1'b1;
         scan_step();
         repeat (2)
             trigger_pair();
@@ -3386,6 +3605,370 @@
     endtask
 
     // ========================================================================
+    // Test: extent boundary
+    // ========================================================================
+
+    logic [39:0] batch_addresses [$];
+    logic [31:0] boundary_plan   [$];
+
+    // Runs in either direction, so that the pages of a run also arrive in
+    // the reverse of their order on the extent stream
+    task automatic generate_boundary_mix(int count, int sequential_percent, int queue_limit);
+        /*verilator no_inline_task*/
+        int          remaining_run;
+        bit          descending;
+        logic [39:0] address;
+        generator_sent = 0;
+        remaining_run  = 0;
+        descending     = 1'b0;
+        address        = '0;
+        while (generator_sent < count && !generator_stop) begin
+            while (beat_queue.size() >= queue_limit && !generator_stop)
+                @(posedge core_clk);
+            if (generator_stop)
+                break;
+            if (remaining_run == 0 && generator_sent > 64 && chance(2)) begin
+                send_victim(recent_addresses[random_range(0, 63)]);
+                generator_sent++;
+                continue;
+            end
+            if (remaining_run == 0) begin
+                remaining_run = chance(sequential_percent) ? random_range(2, 48) : 1;
+                descending    = chance(50);
+                address       = {random32()[7:0], random32()};
+            end
+            send_victim(address);
+            recent_addresses[generator_sent % 64] = address;
+            generator_sent++;
+            remaining_run--;
+            address = descending ? address - 40'd1 : address + 40'd1;
+        end
+    endtask
+
+    task automatic generate_walk(int count, logic [39:0] start, bit descending, int queue_limit);
+        /*verilator no_inline_task*/
+        logic [39:0] address;
+        address = start;
+        generator_sent = 0;
+        while (generator_sent < count && !generator_stop) begin
+            while (beat_queue.size() >= queue_limit)
+                @(posedge core_clk);
+            send_victim(address);
+            generator_sent++;
+            address = descending ? address - 40'd1 : address + 40'd1;
+        end
+    endtask
+
+    // Settings from the plan written while a generator runs, each held for
+    // a random time, some followed at once by another
+    task automatic boundary_under_traffic(int hold_low, int hold_high);
+        /*verilator no_inline_task*/
+        int step;
+        step = 0;
+        while (generator_sent < generator_count && !generator_stop) begin
+            cycles(random_range(hold_low, hold_high));
+            if (generator_sent >= generator_count)
+                break;
+            write_register(EXTENT_BOUNDARY, boundary_plan[step % boundary_plan.size()]);
+            if (chance(25)) begin
+                cycles(random_range(2, 12));
+                write_register(EXTENT_BOUNDARY, boundary_plan[(step + 5) % boundary_plan.size()]);
+            end
+            step++;
+        end
+        while (generator_sent < generator_count && !generator_stop)
+            @(posedge core_clk);
+        wait_stream();
+    endtask
+
+    task automatic traffic_at(string kind, int count, logic [39:0] start);
+        /*verilator no_inline_task*/
+        generator_stop  = 1'b0;
+        generator_sent  = 0;
+        generator_count = count;
+        if (kind == "random")
+            fork
+                generate_boundary_mix(count, 50, 4);
+            join_none
+        else
+            fork
+                generate_walk(count, start, kind == "descending", 4);
+            join_none
+    endtask
+
+    // Workload traffic at one setting, measured as in the workload run
+    task automatic boundary_throughput(logic [31:0] value);
+        /*verilator no_inline_task*/
+        real   figure;
+        int    stream;
+        string name;
+        stream = 16000;
+        drain_all("throughput start");
+        write_register(EXTENT_BOUNDARY, value);
+        wait_answers();
+        watermark_mode  = WATERMARK_TRAIL;
+        watermark_trail = 100;
+        handoff_times.delete();
+        generator_stop  = 1'b0;
+        generator_sent  = 0;
+        generator_count = stream;
+        fork
+            generate_mixed(stream, -1, 50, 4);
+        join_none
+        while (generator_sent < stream) begin
+            cycles(2500);
+            if (generator_sent < stream)
+                queue_config(READ, 8'(random_range(6, 16)), 32'h0);
+        end
+        wait_stream();
+        name = $sformatf("cycles_per_page_k%0d", boundary_k(value));
+        steady_figure(name, stream, last_accept_time, figure);
+        `EXPECT(THROUGHPUT, figure > 0.0 && figure <= 2.0,
+                ("%s: %0.3f core cycles per page at EXTENT_BOUNDARY %0d, the specification's limit is 2.0", name, figure,
+                 value))
+    endtask
+
+    task automatic send_run(logic [39:0] start, int length, int order);
+        /*verilator no_inline_task*/
+        logic [39:0] run [$];
+        logic [39:0] swap;
+        int          pick;
+        for (int index = 0; index < length; index++)
+            run.push_back(start + 40'(index));
+        if (order == 1)
+            run.reverse();
+        if (order == 2)
+            for (int index = length - 1; index > 0; index--) begin
+                pick      = random_range(0, index);
+                swap      = run[index];
+                run[index] = run[pick];
+                run[pick]  = swap;
+            end
+        foreach (run[index]) begin
+            send_victim(run[index]);
+            batch_addresses.push_back(run[index]);
+        end
+    endtask
+
+    function automatic int expected_extents(int k);
+        logic [39:0] sorted [$];
+        int          count;
+        sorted = batch_addresses;
+        sorted.sort();
+        count = sorted.size();
+        for (int index = 1; index < sorted.size(); index++)
+            if (sorted[index] == sorted[index - 1] + 40'd1 && !boundary_between(k, sorted[index - 1]))
+                count--;
+        return count;
+    endfunction
+
+    // One bin with more runs than DRAIN_RUNS would allow, drained as one
+    // generation, in address order and in extents as long as k = 5 allows
+    task automatic boundary_large_generation(int count);
+        /*verilator no_inline_task*/
+        int          bin;
+        int          extents_before;
+        int          expected;
+        logic [34:0] granules [4];
+        logic [39:0] address;
+        wait_quiet("large generation start");
+        open_window();
+        extents_before = extents_handed;
+        write_register(EXTENT_BOUNDARY, 32'd5);
+        batch_addresses.delete();
+        bin = random_range(0, bin_count - 1);
+        foreach (granules[index])
+            granules[index] = granule_in_bin(bin);
+        for (int index = 0; index < count; index++) begin
+            address = {granules[random_range(0, 3)], 5'(random_range(0, 31))};
+            send_victim(address);
+            batch_addresses.push_back(address);
+            if (index == 0) begin
+                wait_stream();
+                cycles(WINDOW_MARGIN + 8);
+            end
+        end
+        queue_config(FLUSH, 8'h00, 32'h0);
+        wait_quiet("large generation");
+        expected = expected_extents(5);
+        $display("NOTE one generation of %0d pages in bin %0d left in %0d extents", count, bin, extents_handed - extents_before);
+        `EXPECT(BOUNDARY, extents_handed - extents_before == expected,
+                ("one generation of %0d pages left in %0d extents, expected %0d", count, extents_handed - extents_before,
+                 expected))
+    endtask
+
+    // Every close rule off, so each bin drains its batch as one generation
+    // after the FLUSH, and every extent must be as long as the setting
+    // allows. A second setting, if any, is written halfway.
+    task automatic boundary_batch(logic [31:0] value, bit change, logic [31:0] second_value);
+        /*verilator no_inline_task*/
+        int          per_bin [10];
+        int          extra   [10];
+        int          extents_before;
+        int          expected;
+        int          length;
+        bit          room;
+        logic [39:0] start;
+        wait_quiet("batch start");
+        open_window();
+        extents_before = extents_handed;
+        write_register(EXTENT_BOUNDARY, value);
+        batch_addresses.delete();
+        for (int bin = 0; bin < 10; bin++)
+            per_bin[bin] = 0;
+
+        // One lone victim per bin takes the first cycles of the window
+        for (int bin = 0; bin < bin_count; bin++) begin
+            start = {granule_in_bin(bin), 5'(random_range(0, 31))};
+            send_victim(start);
+            batch_addresses.push_back(start);
+            per_bin[bin]++;
+        end
+        wait_stream();
+        cycles(WINDOW_MARGIN + 8);
+
+        for (int run = 0; run < 16; run++) begin
+            if (change && run == 8)
+                write_register(EXTENT_BOUNDARY, second_value);
+            start  = {random32()[7:0], random32()};
+            length = random_range(1, 40);
+            for (int bin = 0; bin < 10; bin++)
+                extra[bin] = 0;
+            for (int index = 0; index < length; index++)
+                extra[bin_of(start + 40'(index))]++;
+            room = 1'b1;
+            for (int bin = 0; bin < bin_count; bin++)
+                if (per_bin[bin] + extra[bin] + 1 > 72)
+                    room = 1'b0;
+            if (!room)
+                continue;
+            send_run(start, length, random_range(0, 2));
+            if (chance(30)) begin
+                start = start + 40'(random_range(0, length - 1));
+                send_victim(start);
+                batch_addresses.push_back(start);
+                extra[bin_of(start)]++;
+            end
+            for (int bin = 0; bin < 10; bin++)
+                per_bin[bin] += extra[bin];
+        end
+        for (int index = 0; index < 24; index++) begin
+            start = {random32()[7:0], random32()};
+            if (per_bin[bin_of(start)] >= 72)
+                continue;
+            send_victim(start);
+            batch_addresses.push_back(start);
+            per_bin[bin_of(start)]++;
+        end
+        queue_config(FLUSH, 8'h00, 32'h0);
+        wait_quiet("batch");
+
+        $display("NOTE batch at EXTENT_BOUNDARY %0d%s: %0d pages in %0d extents", value,
+                 change ? $sformatf(" then %0d", second_value) : "", batch_addresses.size(), extents_handed - extents_before);
+        if (!change) begin
+            expected = expected_extents(boundary_k(value));
+            `EXPECT(BOUNDARY, extents_handed - extents_before == expected,
+                    ("%0d pages at EXTENT_BOUNDARY %0d left in %0d extents, expected %0d", batch_addresses.size(), value,
+                     extents_handed - extents_before, expected))
+        end
+    endtask
+
+    task automatic test_boundary();
+        /*verilator no_inline_task*/
+        logic [31:0] steady [4] = '{32'd0, 32'd2, 32'd4, 32'd5};
+        completion_delay_low  = 20.0;
+        completion_delay_high = 100.0;
+        reuse_percent   = 30;
+        watermark_mode  = WATERMARK_TRAIL;
+        watermark_trail = 100;
+
+        phase("EXTENT_BOUNDARY as a register");
+        read_register(EXTENT_BOUNDARY);
+        for (int value = 0; value < 8; value++) begin
+            write_register(EXTENT_BOUNDARY, 32'(value));
+            read_register(EXTENT_BOUNDARY);
+        end
+        write_register(EXTENT_BOUNDARY, 32'hFFFF_FFF9);
+        read_register(EXTENT_BOUNDARY);
+        write_register(EXTENT_BOUNDARY, 32'h0000_000E);
+        read_register(EXTENT_BOUNDARY);
+        read_register(8'h11);
+        write_register(8'h11, 32'd2);
+        read_register(8'hFF);
+        write_register(EXTENT_BOUNDARY, 32'd5);
+        read_register(EXTENT_BOUNDARY);
+        wait_answers();
+
+        phase("Throughput at k = 0 and k = 4");
+        boundary_throughput(32'd0);
+        boundary_throughput(32'd4);
+
+        phase("One generation per bin at each setting");
+        drain_all("batches start");
+        write_register(DRAIN_RUNS, 32'd0);
+        write_register(DRAIN_AGE, 32'd0);
+        write_register(STORE_LIMIT, 32'd0);
+        wait_answers();
+        watermark_mode  = WATERMARK_FIXED;
+        watermark_value = next_lsn + 64'd100000;
+        begin
+            logic [31:0] values [8] = '{32'd5, 32'd0, 32'd2, 32'd4, 32'd6, 32'd7, 32'd1, 32'd3};
+            foreach (values[index])
+                boundary_batch(values[index], 1'b0, 32'd0);
+        end
+        boundary_batch(32'd5, 1'b1, 32'd2);
+        boundary_batch(32'd0, 1'b1, 32'd4);
+        for (int round = 0; round < 3; round++)
+            boundary_large_generation(100);
+        wait_quiet("batches end");
+        write_register(DRAIN_RUNS, 32'd8);
+        write_register(DRAIN_AGE, 32'd1024);
+        write_register(STORE_LIMIT, 32'd448);
+        wait_answers();
+        next_lsn        = watermark_value + 64'd1;
+        watermark_mode  = WATERMARK_TRAIL;
+        watermark_trail = 100;
+
+        phase("Settings 0, 2, 4 and 5 held under random and sequential traffic");
+        foreach (steady[index]) begin
+            write_register(EXTENT_BOUNDARY, steady[index]);
+            traffic_at("random", 900, '0);
+            wait (generator_sent == generator_count);
+            wait_stream();
+            traffic_at("descending", 350, {random32()[7:0], random32()});
+            wait (generator_sent == generator_count);
+            wait_stream();
+            traffic_at("ascending", 250, {random32()[7:0], random32()});
+            wait (generator_sent == generator_count);
+            wait_stream();
+        end
+
+        phase("Settings changed under random traffic");
+        extent_ready_percent = 70;
+        status_ready_percent = 80;
+        boundary_plan = '{32'd0, 32'd2, 32'd4, 32'd5, 32'd2, 32'd0, 32'd5, 32'd4, 32'd6, 32'd3, 32'd7, 32'd1};
+        traffic_at("random", 5000, '0);
+        boundary_under_traffic(150, 1200);
+
+        phase("Settings changed under sequential traffic");
+        traffic_at("ascending", 2000, {random32()[7:0], random32()});
+        boundary_under_traffic(100, 600);
+        traffic_at("descending", 2000, {random32()[7:0], random32()});
+        boundary_under_traffic(100, 600);
+
+        phase("core_clk reset restores k = 5");
+        extent_ready_percent = 100;
+        status_ready_percent = 100;
+        write_register(EXTENT_BOUNDARY, 32'd3);
+        traffic_burst(800);
+        core_reset_in_traffic(24 * core_period, 1'b0);
+        traffic_burst(800);
+        generator_stop = 1'b1;
+        wait_stream();
+        final_checks();
+    endtask
+
+    // ========================================================================
     // Main
     // ========================================================================
 
@@ -3408,9 +3991,9 @@
                  test_name, seed, core_period, dev_period, dev_phase);
 
         // Functional mode, test inputs at 0
-        test_mode        = 1'b0;
+        test_mode_drive  = 1'b0;
         test_scan_enable = 1'b0;
-        test_trigger     = 1'b0;
+        test_trigger_drive = 1'b0;
         test_scan_in     = '0;
         victim_tvalid       = 1'b0;
         victim_tdata        = '0;
@@ -3453,12 +4036,13 @@
             error_until[bit_index] = -NEVER;
         bin_count = 8;
         reset_register_model(0.0);
+        boundary_restart();
 
         for (int kind = 0; kind < CLASS_COUNT; kind++)
             class_required[kind] = 1'b1;
         class_required[DRAIN_RULES] = test_name == "corners";
         class_required[THROUGHPUT]  = test_name == "workload" || test_name == "sequential" || test_name == "one_bin"
-                                      || test_name == "review";
+                                      || test_name == "review" || test_name == "boundary";
         class_required[ERROR_CODES] = test_name == "secded";
         class_required[TEST_MODE]   = test_name == "capture";
         class_required[CAPACITY]    = 1'b1;
@@ -3496,6 +4080,7 @@
             "secded":     test_secded();
             "review":     test_review();
             "capture":    test_capture();
+            "boundary":   test_boundary();
             default: begin
                 $display("ERROR unknown test %s", test_name);
                 class_failed[LIVENESS]++;
