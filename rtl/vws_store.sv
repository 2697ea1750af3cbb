// ============================================================================
// vws_store.sv : descriptor store, two banks under SEC-DED
// ============================================================================

module vws_store
    import vws_pkg::*;
(
    input  logic                       clock,
    input  logic                       reset,

    input  logic                       write_valid,
    input  logic [DESCRIPTOR_BITS-1:0] write_descriptor,
    output logic                       write_ready,
    output logic [SLOT_BITS-1:0]       write_slot,

    input  logic                       read_valid,
    input  logic [SLOT_BITS-1:0]       read_slot,
    output logic                       read_data_valid,
    output logic [DESCRIPTOR_BITS-1:0] read_descriptor,
    output logic                       read_uncorrectable,

    output logic [9:0]                 occupancy,

    input  logic                       inject_armed,
    input  logic                       inject_double,
    output logic                       inject_taken,

    output logic                       corrected_event,
    output logic                       uncorrectable_event
);

    localparam int CHECK_BITS    = 7;
    localparam int CODEWORD_BITS = DESCRIPTOR_BITS + CHECK_BITS + 1;

    logic [1:0]                 free_available;
    logic [7:0]                 free_slot [2];
    logic [1:0]                 bank_usable;
    logic                       write_bank;
    logic                       prefer_bank;
    logic                       write_taken;
    logic [1:0]                 bank_read;
    logic [1:0]                 bank_write;

    logic [CODEWORD_BITS-1:0]   encoded;
    logic [CODEWORD_BITS-1:0]   write_codeword;
    logic                       inject_now;

    logic [CODEWORD_BITS-1:0]   bank_data [2];
    logic                       sram_valid;
    logic                       sram_bank;
    logic                       stored_valid;
    logic [CODEWORD_BITS-1:0]   stored_codeword;
    logic [DESCRIPTOR_BITS-1:0] decoded;
    logic                       decode_corrected;
    logic                       decode_uncorrectable;

    // ========================================================================
    // Slot choice
    // ========================================================================

    // A write takes the bank that is not read in this cycle. Otherwise the
    // banks alternate, so that both keep free slots for the other's reads.
    for (genvar bank = 0; bank < 2; bank++) begin : free_lists
        vws_store_free_list free_list (
            .clock         (clock),
            .reset         (reset),
            .take          (bank_write[bank]),
            .release_valid (bank_read[bank]),
            .release_slot  (read_slot[7:0]),
            .available     (free_available[bank]),
            .slot          (free_slot[bank])
        );

        assign bank_read[bank] = read_valid && (read_slot[SLOT_BITS-1] == 1'(bank));
        assign bank_usable[bank] = free_available[bank] && !bank_read[bank];
        assign bank_write[bank] = write_taken && (write_bank == 1'(bank));
    end

    assign write_bank  = bank_usable[1] && (prefer_bank || !bank_usable[0]);
    assign write_ready = bank_usable[0] || bank_usable[1];
    assign write_slot  = {write_bank, write_bank ? free_slot[1] : free_slot[0]};
    assign write_taken = write_valid && write_ready;

    always_ff @(posedge clock) begin
        if (reset) begin
            prefer_bank <= 1'b0;
        end
        else if (write_taken) begin
            prefer_bank <= !write_bank;
        end
    end

    // ========================================================================
    // Encode and error injection
    // ========================================================================

    vws_secded_encode #(
        .DATA_BITS  (DESCRIPTOR_BITS),
        .CHECK_BITS (CHECK_BITS)
    ) encoder (
        .data     (write_descriptor),
        .codeword (encoded)
    );

    // inject_taken rises in the cycle after the injected write, and the armed
    // level falls only at its end, so a write in that cycle is kept clean.
    assign inject_now = write_taken && inject_armed && !inject_taken;

    always_comb begin
        write_codeword = encoded;
        write_codeword[0] = encoded[0] ^ inject_now;
        write_codeword[1] = encoded[1] ^ (inject_now && inject_double);
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            inject_taken <= 1'b0;
        end
        else begin
            inject_taken <= inject_now;
        end
    end

    // ========================================================================
    // Banks
    // ========================================================================

    for (genvar bank = 0; bank < 2; bank++) begin : banks
        vws_sram_store sram (
            .clock        (clock),
            .enable       (bank_read[bank] || bank_write[bank]),
            .write_enable (bank_write[bank]),
            .address      (bank_read[bank] ? read_slot[7:0] : free_slot[bank]),
            .write_data   (write_codeword),
            .read_data    (bank_data[bank])
        );
    end

    // ========================================================================
    // Read, capture, decode
    // ========================================================================

    always_ff @(posedge clock) begin
        if (reset) begin
            sram_valid <= 1'b0;
            stored_valid <= 1'b0;
            read_data_valid <= 1'b0;
            corrected_event <= 1'b0;
            uncorrectable_event <= 1'b0;
        end
        else begin
            sram_valid <= read_valid;
            stored_valid <= sram_valid;
            read_data_valid <= stored_valid;
            corrected_event <= stored_valid && decode_corrected;
            uncorrectable_event <= stored_valid && decode_uncorrectable;
        end
    end

    always_ff @(posedge clock) begin
        sram_bank <= read_slot[SLOT_BITS-1];
        stored_codeword <= sram_bank ? bank_data[1] : bank_data[0];
        read_descriptor <= decoded;
    end

    vws_secded_decode #(
        .DATA_BITS  (DESCRIPTOR_BITS),
        .CHECK_BITS (CHECK_BITS)
    ) decoder (
        .codeword      (stored_codeword),
        .data          (decoded),
        .corrected     (decode_corrected),
        .uncorrectable (decode_uncorrectable)
    );

    assign read_uncorrectable = uncorrectable_event;

    // ========================================================================
    // Occupancy
    // ========================================================================

    // Counted one cycle late, to keep the count off the write handshake
    logic counted_write;
    logic counted_read;

    always_ff @(posedge clock) begin
        if (reset) begin
            counted_write <= 1'b0;
            counted_read <= 1'b0;
            occupancy <= '0;
        end
        else begin
            counted_write <= write_taken;
            counted_read <= read_valid;
            occupancy <= occupancy + 10'(counted_write) - 10'(counted_read);
        end
    end

endmodule
