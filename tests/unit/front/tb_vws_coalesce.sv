// ============================================================================
// tb_vws_coalesce.sv : unit testbench of the coalescer
// ============================================================================

`timescale 1ns/1ps

module tb_vws_coalesce;

    import vws_pkg::*;

    logic clock;
    logic reset;
    int   errors;
    int   seed;

    logic                       page_valid;
    logic [ADDRESS_BITS-1:0]    page_address;
    logic [SLOT_BITS-1:0]       page_slot;
    logic                       page_drain_end;
    logic                       page_ready;
    logic                       store_read_valid;
    logic [SLOT_BITS-1:0]       store_read_slot;
    logic                       store_read_data_valid;
    logic [DESCRIPTOR_BITS-1:0] store_read_descriptor;
    logic                       store_read_uncorrectable;
    logic                       alloc_valid;
    logic [FRAME_BITS-1:0]      alloc_frame;
    logic                       alloc_ready;
    logic [TAG_BITS-1:0]        alloc_tag;
    logic                       fifo_write_valid;
    logic [ADDRESS_BITS-1:0]    fifo_write_address;
    logic [FRAME_BITS-1:0]      fifo_write_frame;
    logic [TAG_BITS-1:0]        fifo_write_tag;
    logic                       fifo_write_last;
    logic                       fifo_write_ready;
    logic                       extent_written;
    logic [2:0]                 extent_boundary;

    vws_coalesce dut (.*);

    initial begin
        clock = 1'b0;
        forever begin
            #0.625 clock = ~clock;
        end
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            if (errors < 20) begin
                $display("ERROR %0t %s", $realtime, message);
            end
            errors++;
        end
    endtask

    // ========================================================================
    // Pages and the words they must give
    // ========================================================================

    localparam int MAX_PAGES = 20000;

    logic [ADDRESS_BITS-1:0] page_addresses [MAX_PAGES];
    logic [FRAME_BITS-1:0]   page_frames [MAX_PAGES];
    bit                      page_ends [MAX_PAGES];
    bit                      page_bad [MAX_PAGES];
    int                      page_count;

    // Expected words: address, frame, last
    logic [ADDRESS_BITS-1:0] word_addresses [MAX_PAGES];
    logic [FRAME_BITS-1:0]   word_frames [MAX_PAGES];
    bit                      word_last [MAX_PAGES];
    int                      word_count;

    task automatic add_page(logic [ADDRESS_BITS-1:0] address, bit drain_end, bit bad);
        page_addresses[page_count] = address;
        page_frames[page_count] = 16'($urandom);
        page_ends[page_count] = drain_end;
        page_bad[page_count] = bad;
        page_count++;
    endtask

    // Extent rule on the pages that survive their store read
    task automatic build_words();
        bit terminal [MAX_PAGES];
        logic [4:0] range_mask;
        range_mask = 5'((1 << ((extent_boundary > 3'd5) ? 5 : int'(extent_boundary))) - 1);
        word_count = 0;
        for (int page = 0; page < page_count; page++) begin
            if (page_bad[page]) begin
                if (page_ends[page] && word_count > 0) begin
                    terminal[word_count - 1] = 1'b1;
                end
            end
            else begin
                word_addresses[word_count] = page_addresses[page];
                word_frames[word_count] = page_frames[page];
                terminal[word_count] = page_ends[page] || ((page_addresses[page][4:0] & range_mask) == range_mask);
                word_count++;
            end
        end
        for (int word = 0; word < word_count; word++) begin
            word_last[word] = terminal[word] || (word + 1 == word_count)
                           || (word_addresses[word + 1] != word_addresses[word] + 1'b1);
        end
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    logic [ADDRESS_BITS-1:0] cursor;

    task automatic new_cursor();
        cursor = {$urandom, $urandom};
    endtask

    // Runs of contiguous pages with gaps, repeats, drain ends and bad pages
    task automatic mixed_pages(int count, int gap_percent, int repeat_percent, int end_percent, int bad_percent);
        for (int page = 0; page < count; page++) begin
            int choice;
            choice = $urandom % 100;
            if (choice < repeat_percent) begin
                // same address again
            end
            else if (choice < repeat_percent + gap_percent) begin
                cursor = cursor + 40'(2 + ($urandom % 40));
            end
            else if (choice < repeat_percent + gap_percent + 2) begin
                new_cursor();
            end
            else begin
                cursor = cursor + 1'b1;
            end
            add_page(cursor, (($urandom % 100) < end_percent) || (page == count - 1),
                     ($urandom % 100) < bad_percent);
        end
    endtask

    // ========================================================================
    // Neighbour models
    // ========================================================================

    int valid_percent;
    int alloc_percent;
    int fifo_percent;

    int next_page;
    int next_word;
    int accepted;
    int read_expected_page;
    bit read_expected;

    // Store: three cycles from read to data
    bit                         store_stage_valid [2];
    int                         store_stage_page [2];
    int                         slot_page [SLOTS];

    always @(posedge clock) begin
        if (reset) begin
            store_read_data_valid <= 1'b0;
            store_stage_valid[0] = 1'b0;
            store_stage_valid[1] = 1'b0;
        end
        else begin
            store_read_data_valid <= store_stage_valid[1];
            store_read_uncorrectable <= store_stage_valid[1] && page_bad[store_stage_page[1]];
            store_read_descriptor <= {$urandom, $urandom, page_frames[store_stage_page[1]], page_addresses[store_stage_page[1]]};
            store_stage_valid[1] = store_stage_valid[0];
            store_stage_page[1] = store_stage_page[0];
            store_stage_valid[0] = store_read_valid;
            store_stage_page[0] = slot_page[store_read_slot];
        end
    end

    // In-flight table: a tag per allocation
    always @(posedge clock) begin
        if (reset) begin
            alloc_tag <= '0;
        end
        else if (alloc_valid) begin
            alloc_tag <= alloc_tag + 1'b1;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int words_seen;
    int extents_seen;

    always @(posedge clock) begin
        if (!reset) begin
            // Read follows the accepted page by one cycle
            check(store_read_valid == read_expected, "store read timing");
            if (store_read_valid && read_expected) begin
                check(store_read_slot == SLOT_BITS'(read_expected_page), "store read slot");
            end
            read_expected = page_valid && page_ready;
            if (page_valid && page_ready) begin
                read_expected_page = next_page;
                slot_page[page_slot] = next_page;
                accepted++;
            end

            check(!fifo_write_valid || alloc_ready, "FIFO write without alloc_ready");
            check(alloc_valid == (fifo_write_valid && fifo_write_ready), "allocation apart from the FIFO write");
            check(extent_written == (alloc_valid && fifo_write_last), "extent_written");
            if (alloc_valid) begin
                check(alloc_frame == fifo_write_frame, "allocated frame");
                check(fifo_write_tag == alloc_tag, "FIFO tag");
                if (next_word >= word_count) begin
                    check(0, "word with nothing expected");
                end
                else begin
                    check(fifo_write_address == word_addresses[next_word],
                          $sformatf("word %0d address %h expected %h", next_word, fifo_write_address, word_addresses[next_word]));
                    check(fifo_write_frame == word_frames[next_word], $sformatf("word %0d frame", next_word));
                    check(fifo_write_last == word_last[next_word],
                          $sformatf("word %0d address %h last %b expected %b", next_word, fifo_write_address, fifo_write_last, word_last[next_word]));
                end
                next_word++;
                words_seen++;
                if (fifo_write_last) begin
                    extents_seen++;
                end
            end
        end
    end

    // A page that was offered and not taken stays offered
    bit offered_taken;

    always @(posedge clock) begin
        offered_taken <= page_valid && page_ready;
    end

    // Merge side, with the page held until it is taken
    int run_cycles;

    task automatic run_pages();
        int cycles;
        cycles = 0;
        while ((next_page < page_count || next_word < word_count) && cycles < 20 * MAX_PAGES) begin
            @(posedge clock);
            #0.1;
            if (offered_taken) begin
                next_page++;
            end
            #0.1;
            if (next_page < page_count && (!page_valid || offered_taken)) begin
                page_valid = ($urandom % 100) < valid_percent;
            end
            if (next_page >= page_count) begin
                page_valid = 1'b0;
            end
            page_address = page_addresses[next_page % MAX_PAGES];
            page_slot = SLOT_BITS'(next_page);
            page_drain_end = page_ends[next_page % MAX_PAGES];
            alloc_ready = ($urandom % 100) < alloc_percent;
            fifo_write_ready = ($urandom % 100) < fifo_percent;
            cycles++;
        end
        check(next_word == word_count, $sformatf("%0d of %0d words written", next_word, word_count));
        run_cycles = cycles;
    endtask

    task automatic scenario(int valid, int alloc, int fifo);
        valid_percent = valid;
        alloc_percent = alloc;
        fifo_percent = fifo;
        build_words();
        run_pages();
    endtask

    initial begin
        int start_words;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // The first seed keeps the reset boundary, the others draw one
        extent_boundary = (seed == 1) ? 3'd5 : 3'($urandom_range(7));
        void'($value$plusargs("boundary=%d", extent_boundary));
        $display("extent boundary %0d", extent_boundary);

        errors = 0;
        reset = 1'b1;
        page_valid = 1'b0;
        page_address = '0;
        page_slot = '0;
        page_drain_end = 1'b0;
        alloc_ready = 1'b0;
        fifo_write_ready = 1'b0;
        page_count = 0;
        next_page = 0;
        next_word = 0;
        read_expected = 1'b0;
        repeat (4) @(posedge clock);
        #0.2;
        reset = 1'b0;

        // Contiguous pages at full rate: granule ends only
        cursor = 40'h55_0000_0007;
        mixed_pages(2000, 0, 0, 0, 0);
        valid_percent = 100;
        alloc_percent = 100;
        fifo_percent = 100;
        build_words();
        start_words = words_seen;
        run_pages();
        $display("full rate: %0d words in %0d cycles", words_seen - start_words, run_cycles);
        check(run_cycles <= words_seen - start_words + 12, "below one page per cycle");

        // Gaps, repeated addresses and drain ends under back-pressure
        new_cursor();
        mixed_pages(3000, 15, 10, 5, 0);
        scenario(80, 85, 75);

        // Pages dropped on an uncorrectable descriptor, some ending a drain
        new_cursor();
        mixed_pages(3000, 10, 5, 8, 6);
        scenario(85, 90, 85);

        // A drain whose last page is dropped
        new_cursor();
        for (int drain = 0; drain < 50; drain++) begin
            mixed_pages(1 + ($urandom % 6), 0, 0, 0, 0);
            page_ends[page_count - 1] = 1'b1;
            page_bad[page_count - 1] = ($urandom % 2) == 0;
            if (($urandom % 3) == 0) begin
                cursor = cursor + 1'b1;
            end
        end
        scenario(70, 80, 80);

        // Long stalls of the in-flight table and of the FIFO
        new_cursor();
        mixed_pages(2000, 10, 5, 3, 2);
        scenario(95, 20, 30);

        // A page at the end of its granule is written without waiting for
        // the next page, and a later page at the start of the same granule
        // does not continue it
        cursor = {$urandom, $urandom};
        cursor[4:0] = 5'd29;
        add_page(cursor, 1'b0, 1'b0);
        add_page(cursor + 1'b1, 1'b0, 1'b0);
        add_page(cursor + 40'd2, 1'b0, 1'b0);
        add_page({cursor[39:5], 5'd0}, 1'b0, 1'b0);
        add_page({cursor[39:5], 5'd1}, 1'b0, 1'b0);
        add_page({cursor[39:5], 5'd31}, 1'b0, 1'b0);
        scenario(100, 100, 100);

        check(extents_seen > 0, "no extent written");
        $display("words %0d extents %0d", words_seen, extents_seen);
        if (errors == 0) begin
            $display("PASS tb_vws_coalesce");
        end
        else begin
            $display("FAIL tb_vws_coalesce: %0d errors", errors);
        end
        $finish;
    end

endmodule
