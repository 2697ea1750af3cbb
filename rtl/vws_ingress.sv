// ============================================================================
// vws_ingress.sv : victim stream port, beat decode and bin selection
// ============================================================================

module vws_ingress
    import vws_pkg::*;
(
    input  logic                       clock,
    input  logic                       reset,
    input  logic                       recovering,

    input  logic                       victim_tvalid,
    input  logic                       victim_tuser,
    input  logic [127:0]               victim_tdata,
    output logic                       victim_tready,

    output logic                       store_write_valid,
    output logic [DESCRIPTOR_BITS-1:0] store_write_descriptor,
    input  logic                       store_write_ready,
    input  logic [SLOT_BITS-1:0]       store_write_slot,

    output logic [NUM_BINS-1:0]        bin_insert_valid,
    output logic [ADDRESS_BITS-1:0]    bin_insert_address,
    output logic [SLOT_BITS-1:0]       bin_insert_slot,
    output logic [LSN_BITS-1:0]        bin_insert_lsn,
    input  logic [NUM_BINS-1:0]        bin_insert_ready,

    output logic                       config_valid,
    output logic [127:0]               config_beat,
    input  logic                       config_ready,

    output logic                       victim_accepted,
    output logic                       malformed
);

    // ========================================================================
    // Sizes
    // ========================================================================

    function automatic int log2(input int value);
        int result;
        result = 0;
        while ((1 << result) < value) begin
            result++;
        end
        return result;
    endfunction

    // Weight of granule bit i in the bin number, 2**i mod NUM_BINS
    function automatic int bit_weight(input int position);
        int weight;
        weight = 1 % NUM_BINS;
        for (int step = 0; step < position; step++) begin
            weight = (weight * 2) % NUM_BINS;
        end
        return weight;
    endfunction

    // Four entries hold the beat in the port register, the beat accepted in
    // the same cycle and the cycle an entry waits for its bin, so the port
    // takes a beat in every cycle behind a registered victim_tready.
    localparam int QUEUE_DEPTH   = 4;
    localparam int INDEX_BITS    = log2(QUEUE_DEPTH);
    localparam int POINTER_BITS  = INDEX_BITS + 1;
    localparam int GRANULE_SHIFT = log2(EXTENT_PAGES);
    localparam int GRANULE_BITS  = ADDRESS_BITS - GRANULE_SHIFT;
    localparam int GROUP_BITS    = 12;
    localparam int GROUPS        = (GRANULE_BITS + GROUP_BITS - 1) / GROUP_BITS;
    localparam int OPCODE_LOW    = 120;

    // ========================================================================
    // Port register
    // ========================================================================

    logic         port_valid;
    logic         port_user;
    logic [127:0] port_data;

    always_ff @(posedge clock) begin
        if (reset) begin
            port_valid <= 1'b0;
        end
        else begin
            port_valid <= victim_tvalid && victim_tready;
        end
    end

    always_ff @(posedge clock) begin
        port_user <= victim_tuser;
        port_data <= victim_tdata;
    end

    // ========================================================================
    // Beat decode
    // ========================================================================

    logic [7:0]                 port_opcode;
    logic                       port_malformed;
    logic                       port_write;
    logic [DESCRIPTOR_BITS-1:0] port_payload;

    assign port_opcode    = port_data[127:OPCODE_LOW];
    assign port_malformed = !port_user && (port_opcode != 8'h00);
    assign port_write     = port_valid && !port_malformed;

    // A configuration beat needs only its value, register and opcode. The
    // opcode is packed into bits [47:40], which the beat leaves unused.
    always_comb begin
        port_payload = port_data[DESCRIPTOR_BITS-1:0];
        if (port_user) begin
            port_payload[47:40] = port_opcode;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            victim_accepted <= 1'b0;
            malformed <= 1'b0;
        end
        else begin
            victim_accepted <= port_valid && !port_user && !port_malformed;
            malformed <= port_valid && port_malformed;
        end
    end

    // ========================================================================
    // Bin selection, two stages
    // ========================================================================

    logic [GRANULE_BITS-1:0] granule;
    int                      group_sum [GROUPS];
    logic [BIN_BITS-1:0]     group_residue [GROUPS];
    logic [BIN_BITS-1:0]     residue_stage [GROUPS];
    logic                    residue_valid;
    logic [BIN_BITS-1:0]     bin_result;

    assign granule = port_data[ADDRESS_BITS-1:GRANULE_SHIFT];

    // Each group of granule bits is reduced on its own, then the residues
    // of the groups are added and reduced again in the next cycle.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_sum[group] = 0;
        end
        for (int position = 0; position < GRANULE_BITS; position++) begin
            group_sum[position / GROUP_BITS] = group_sum[position / GROUP_BITS] + (granule[position] ? bit_weight(position) : 0);
        end
        for (int group = 0; group < GROUPS; group++) begin
            group_residue[group] = BIN_BITS'(group_sum[group] % NUM_BINS);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            residue_valid <= 1'b0;
        end
        else begin
            residue_valid <= port_write;
        end
    end

    always_ff @(posedge clock) begin
        for (int group = 0; group < GROUPS; group++) begin
            residue_stage[group] <= group_residue[group];
        end
    end

    always_comb begin
        int total;
        total = 0;
        for (int group = 0; group < GROUPS; group++) begin
            total = total + int'(residue_stage[group]);
        end
        bin_result = BIN_BITS'(total % NUM_BINS);
    end

    // ========================================================================
    // Beat queue
    // ========================================================================

    // Payloads are written from the port register. The bin of an entry is
    // written one cycle later, and the entry leaves only once it has its bin.
    logic [DESCRIPTOR_BITS-1:0] queue_payload [QUEUE_DEPTH];
    logic                       queue_config [QUEUE_DEPTH];
    logic [BIN_BITS-1:0]        queue_bin [QUEUE_DEPTH];

    logic [POINTER_BITS-1:0]    write_pointer;
    logic [POINTER_BITS-1:0]    bin_pointer;
    logic [POINTER_BITS-1:0]    read_pointer;

    always_ff @(posedge clock) begin
        if (port_write) begin
            queue_payload[write_pointer[INDEX_BITS-1:0]] <= port_payload;
            queue_config[write_pointer[INDEX_BITS-1:0]] <= port_user;
        end
        if (residue_valid) begin
            queue_bin[bin_pointer[INDEX_BITS-1:0]] <= bin_result;
        end
    end

    // ========================================================================
    // Head: insert or hand over
    // ========================================================================

    logic                       head_available;
    logic [DESCRIPTOR_BITS-1:0] head_payload;
    logic                       head_config;
    logic [BIN_BITS-1:0]        head_bin;
    logic                       insert;
    logic                       pop;

    assign head_available = read_pointer != bin_pointer;
    assign head_payload   = queue_payload[read_pointer[INDEX_BITS-1:0]];
    assign head_config    = queue_config[read_pointer[INDEX_BITS-1:0]];
    assign head_bin       = queue_bin[read_pointer[INDEX_BITS-1:0]];

    assign insert = head_available && !head_config && store_write_ready && bin_insert_ready[head_bin];
    assign pop    = insert || (config_valid && config_ready);

    assign store_write_valid      = insert;
    assign store_write_descriptor = head_payload;

    always_comb begin
        for (int bin = 0; bin < NUM_BINS; bin++) begin
            bin_insert_valid[bin] = insert && (head_bin == BIN_BITS'(bin));
        end
    end

    assign bin_insert_address = head_payload[ADDRESS_BITS-1:0];
    assign bin_insert_slot    = store_write_slot;
    assign bin_insert_lsn     = head_payload[DESCRIPTOR_BITS-1:DESCRIPTOR_BITS-LSN_BITS];

    assign config_valid = head_available && head_config;
    assign config_beat  = {head_payload[47:40], 80'h0, head_payload[39:0]};

    always_ff @(posedge clock) begin
        if (reset) begin
            write_pointer <= '0;
            bin_pointer <= '0;
            read_pointer <= '0;
        end
        else begin
            write_pointer <= write_pointer + POINTER_BITS'(port_write);
            bin_pointer <= bin_pointer + POINTER_BITS'(residue_valid);
            read_pointer <= read_pointer + POINTER_BITS'(pop);
        end
    end

    // ========================================================================
    // Configuration hold
    // ========================================================================

    // After a configuration beat the port stays closed until its answer has
    // been taken, which config_ready shows by rising again after the hand-over.
    logic config_open;
    logic config_taken;
    logic config_done;
    logic config_arrives;

    assign config_done    = config_taken && config_ready;
    assign config_arrives = victim_tvalid && victim_tready && victim_tuser;

    always_ff @(posedge clock) begin
        if (reset) begin
            config_open <= 1'b0;
            config_taken <= 1'b0;
        end
        else begin
            if (config_done) begin
                config_open <= 1'b0;
                config_taken <= 1'b0;
            end
            else if (config_valid && config_ready) begin
                config_taken <= 1'b1;
            end
            if (config_arrives) begin
                config_open <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Ready
    // ========================================================================

    // A beat accepted in the next cycle is written two cycles later, after
    // the beat now in flight, so the room is counted without later pops.
    logic [POINTER_BITS-1:0] occupancy;
    logic [POINTER_BITS:0]   demand;
    logic                    room_after_pop;
    logic                    room_without_pop;

    assign occupancy        = write_pointer - read_pointer;
    assign demand           = (POINTER_BITS+1)'(occupancy) + (POINTER_BITS+1)'(port_write) + (POINTER_BITS+1)'(victim_tready);
    assign room_after_pop   = demand <= (POINTER_BITS+1)'(QUEUE_DEPTH);
    assign room_without_pop = demand <= (POINTER_BITS+1)'(QUEUE_DEPTH - 1);

    always_ff @(posedge clock) begin
        if (reset) begin
            victim_tready <= 1'b0;
        end
        else begin
            victim_tready <= !recovering && !(config_open && !config_done) && !config_arrives && (pop ? room_after_pop : room_without_pop);
        end
    end

endmodule
