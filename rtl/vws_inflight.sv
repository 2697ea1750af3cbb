// ============================================================================
// vws_inflight.sv : in-flight frame table with reuse match
// ============================================================================

module vws_inflight
    import vws_pkg::*;
(
    input  logic                                  clock,
    input  logic                                  reset,
    input  logic                                  test_scan_enable,
    input  logic                                  recovering,

    input  logic                                  alloc_valid,
    input  logic [FRAME_BITS-1:0]                 alloc_frame,
    output logic                                  alloc_ready,
    output logic [TAG_BITS-1:0]                   alloc_tag,

    input  logic                                  clear_valid,
    input  logic [TAG_BITS-1:0]                   clear_tag,

    input  logic                                  reuse_request_valid,
    input  logic [FRAME_BITS-1:0]                 reuse_request_frame,
    output logic                                  reuse_request_ready,
    output logic                                  reuse_response_valid,
    output logic                                  reuse_response_hold,

    output logic [$clog2(INFLIGHT_ENTRIES+1)-1:0] occupancy,
    output logic                                  stray_completion
);

    localparam int INDEX_BITS     = $clog2(INFLIGHT_ENTRIES);
    localparam int GROUP_ENTRIES  = 8;
    localparam int MEMBER_BITS    = $clog2(GROUP_ENTRIES);
    localparam int GROUPS         = INFLIGHT_ENTRIES / GROUP_ENTRIES;
    localparam int GROUP_BITS     = INDEX_BITS - MEMBER_BITS;
    localparam int OCCUPANCY_BITS = $clog2(INFLIGHT_ENTRIES + 1);

    logic [INFLIGHT_ENTRIES-1:0] entry_valid;
    logic [INFLIGHT_ENTRIES-1:0] entry_generation;
    logic [FRAME_BITS-1:0]       entry_frame [INFLIGHT_ENTRIES];

    logic [INDEX_BITS-1:0]       free_index;
    logic                        free_found;
    logic [INFLIGHT_ENTRIES-1:0] free_candidates;
    logic [GROUPS-1:0]           group_has_free;
    logic [MEMBER_BITS-1:0]      group_lowest [GROUPS];
    logic [GROUP_BITS-1:0]       lowest_group;
    logic [INDEX_BITS-1:0]       lowest_free;

    logic [INFLIGHT_ENTRIES-1:0] alloc_select;
    logic [INDEX_BITS-1:0]       clear_index;
    logic                        clear_generation;
    logic [INFLIGHT_ENTRIES-1:0] clear_select;
    logic                        clear_match;

    logic [GROUPS-1:0]           group_enable;
    logic [GROUPS-1:0]           group_clock;

    logic                        request_valid;
    logic [FRAME_BITS-1:0]       request_frame;
    logic [INFLIGHT_ENTRIES-1:0] entry_hit;
    logic                        insert_hit;
    logic                        match_valid;
    logic                        match_hold;

    // ========================================================================
    // Allocation
    // ========================================================================

    assign alloc_ready = free_found && !recovering;
    assign alloc_tag   = {!entry_generation[free_index], free_index};

    always_comb begin
        for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
            alloc_select[entry] = alloc_valid && (free_index == INDEX_BITS'(entry));
        end
    end

    // The entry offered in this cycle is left out of the search, so the next
    // pointer is right whether or not the offer is taken. Only the final
    // choice waits for alloc_valid.
    always_comb begin
        free_candidates = ~entry_valid;
        if (free_found) begin
            free_candidates[free_index] = 1'b0;
        end
    end

    // Lowest free entry, eight groups of eight
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_has_free[group] = |free_candidates[group*GROUP_ENTRIES +: GROUP_ENTRIES];
            group_lowest[group] = '0;
            for (int member = GROUP_ENTRIES - 1; member >= 0; member--) begin
                if (free_candidates[group*GROUP_ENTRIES + member]) begin
                    group_lowest[group] = MEMBER_BITS'(member);
                end
            end
        end
        lowest_group = '0;
        for (int group = GROUPS - 1; group >= 0; group--) begin
            if (group_has_free[group]) begin
                lowest_group = GROUP_BITS'(group);
            end
        end
    end

    assign lowest_free = {lowest_group, group_lowest[lowest_group]};

    always_ff @(posedge clock) begin
        if (reset) begin
            free_found <= 1'b1;
            free_index <= '0;
        end
        else if (alloc_valid || !free_found) begin
            free_found <= |group_has_free;
            free_index <= lowest_free;
        end
    end

    // ========================================================================
    // Completion clear
    // ========================================================================

    assign clear_index      = clear_tag[INDEX_BITS-1:0];
    assign clear_generation = clear_tag[INDEX_BITS];

    always_comb begin
        for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
            clear_select[entry] = clear_valid
                                  && (clear_index == INDEX_BITS'(entry))
                                  && entry_valid[entry]
                                  && (entry_generation[entry] == clear_generation);
        end
    end

    assign clear_match = |clear_select;

    // ========================================================================
    // Entries, one clock gate per group
    // ========================================================================

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_enable[group] = reset
                                  || (alloc_valid && (free_index[INDEX_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group)))
                                  || (clear_valid && (clear_index[INDEX_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group)));
        end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : entry_group

        logic [GROUP_ENTRIES-1:0] valid;
        logic [GROUP_ENTRIES-1:0] generation;
        logic [FRAME_BITS-1:0]    frame [GROUP_ENTRIES];

        vws_clock_gate gate (
            .clock       (clock),
            .enable      (group_enable[group]),
            .test_enable (test_scan_enable),
            .gated_clock (group_clock[group])
        );

        always_ff @(posedge group_clock[group]) begin
            for (int member = 0; member < GROUP_ENTRIES; member++) begin
                if (reset) begin
                    valid[member] <= 1'b0;
                    generation[member] <= 1'b0;
                end
                else if (alloc_select[group*GROUP_ENTRIES + member]) begin
                    valid[member] <= 1'b1;
                    generation[member] <= !generation[member];
                end
                else if (clear_select[group*GROUP_ENTRIES + member]) begin
                    valid[member] <= 1'b0;
                end
                if (alloc_select[group*GROUP_ENTRIES + member]) begin
                    frame[member] <= alloc_frame;
                end
            end
        end

        assign entry_valid[group*GROUP_ENTRIES +: GROUP_ENTRIES]      = valid;
        assign entry_generation[group*GROUP_ENTRIES +: GROUP_ENTRIES] = generation;

        for (genvar member = 0; member < GROUP_ENTRIES; member++) begin : entry_member
            assign entry_frame[group*GROUP_ENTRIES + member] = frame[member];
        end

    end

    // ========================================================================
    // Reuse check
    // ========================================================================

    // Port register
    always_ff @(posedge clock) begin
        reuse_request_ready <= !reset;
        request_valid <= reuse_request_valid && reuse_request_ready;
        request_frame <= reuse_request_frame;
    end

    // Match, with the same-cycle insert and clear
    always_comb begin
        for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
            entry_hit[entry] = entry_valid[entry]
                               && !clear_select[entry]
                               && (entry_frame[entry] == request_frame);
        end
    end

    assign insert_hit = alloc_valid && (alloc_frame == request_frame);

    // The request pipeline needs no reset of its own. reuse_request_ready is
    // low from the first reset edge, so it runs empty within three cycles, and
    // a request taken in the first reset cycle is still answered, with hold.
    always_ff @(posedge clock) begin
        match_valid <= request_valid;
        match_hold <= recovering || insert_hit || (|entry_hit);
        reuse_response_valid <= match_valid;
        reuse_response_hold <= match_hold;
    end

    // ========================================================================
    // Occupancy and stray completions
    // ========================================================================

    always_ff @(posedge clock) begin
        if (reset) begin
            occupancy <= '0;
        end
        else begin
            occupancy <= occupancy + OCCUPANCY_BITS'(alloc_valid) - OCCUPANCY_BITS'(clear_match);
        end
    end

    always_ff @(posedge clock) begin
        stray_completion <= clear_valid && !clear_match;
    end

endmodule
