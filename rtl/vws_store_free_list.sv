// ============================================================================
// vws_store_free_list.sv : free slots of one store bank
// ============================================================================

module vws_store_free_list (
    input  logic       clock,
    input  logic       reset,
    input  logic       take,
    input  logic       release_valid,
    input  logic [7:0] release_slot,
    output logic       available,
    output logic [7:0] slot
);

    localparam int SLOTS        = 256;
    localparam int GROUP_SLOTS  = 16;
    localparam int GROUPS       = SLOTS / GROUP_SLOTS;

    // A set bit is a free slot that has not been picked yet
    logic [SLOTS-1:0]  free_map;
    logic [SLOTS-1:0]  release_mask;
    logic [SLOTS-1:0]  pick_mask;

    logic [GROUPS-1:0] group_any;
    logic [3:0]        first_free [GROUPS];
    logic [3:0]        group_first [GROUPS];
    logic [GROUPS-1:0] last_pick_group;

    logic [GROUPS-1:0] candidates;
    logic [GROUPS-1:0] pick_group;
    logic [3:0]        pick_group_index;
    logic [3:0]        pick_offset;
    logic              pick_valid;
    logic              room;

    logic              next_valid;
    logic [7:0]        next_slot;

    // ========================================================================
    // Group summaries
    // ========================================================================

    // The summaries trail the map by one cycle. A group picked in the last
    // cycle still shows the slot just taken, so it sits out one cycle.
    always_ff @(posedge clock) begin
        if (reset) begin
            group_any <= '0;
        end
        else begin
            for (int group = 0; group < GROUPS; group++) begin
                group_any[group] <= |free_map[group*GROUP_SLOTS +: GROUP_SLOTS];
            end
        end
    end

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            first_free[group] = '0;
            for (int offset = GROUP_SLOTS - 1; offset >= 0; offset--) begin
                if (free_map[group*GROUP_SLOTS + offset]) begin
                    first_free[group] = 4'(offset);
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int group = 0; group < GROUPS; group++) begin
            group_first[group] <= first_free[group];
        end
    end

    // ========================================================================
    // Pick
    // ========================================================================

    assign room       = !next_valid;
    assign candidates = group_any & ~last_pick_group;

    always_comb begin
        pick_group = '0;
        pick_group_index = '0;
        for (int group = GROUPS - 1; group >= 0; group--) begin
            if (candidates[group]) begin
                pick_group = '0;
                pick_group[group] = 1'b1;
                pick_group_index = 4'(group);
            end
        end
    end

    always_comb begin
        pick_offset = '0;
        for (int group = 0; group < GROUPS; group++) begin
            pick_offset = pick_offset | (group_first[group] & {4{pick_group[group]}});
        end
    end

    assign pick_valid = room && (candidates != '0);

    always_ff @(posedge clock) begin
        if (reset) begin
            last_pick_group <= '0;
        end
        else begin
            last_pick_group <= pick_group & {GROUPS{pick_valid}};
        end
    end

    // ========================================================================
    // Map update
    // ========================================================================

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            for (int offset = 0; offset < GROUP_SLOTS; offset++) begin
                pick_mask[group*GROUP_SLOTS + offset] = pick_valid && pick_group[group] && (group_first[group] == 4'(offset));
                release_mask[group*GROUP_SLOTS + offset] = release_valid && (release_slot == 8'(group*GROUP_SLOTS + offset));
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            free_map <= '1;
        end
        else begin
            free_map <= (free_map & ~pick_mask) | release_mask;
        end
    end

    // ========================================================================
    // Picked slots, two deep
    // ========================================================================

    always_ff @(posedge clock) begin
        if (reset) begin
            available <= 1'b0;
            next_valid <= 1'b0;
        end
        else begin
            if (take) begin
                available <= next_valid || pick_valid;
                next_valid <= 1'b0;
            end
            else if (pick_valid) begin
                available <= 1'b1;
                next_valid <= available;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (take) begin
            slot <= next_valid ? next_slot : {pick_group_index, pick_offset};
        end
        else if (pick_valid && !available) begin
            slot <= {pick_group_index, pick_offset};
        end
        if (pick_valid && available && !take) begin
            next_slot <= {pick_group_index, pick_offset};
        end
    end

endmodule
