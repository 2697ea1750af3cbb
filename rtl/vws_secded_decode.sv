// ============================================================================
// vws_secded_decode.sv : extended Hamming SEC-DED decoder
// ============================================================================

module vws_secded_decode #(
    parameter int DATA_BITS  = 57,
    parameter int CHECK_BITS = 6
) (
    input  logic [DATA_BITS+CHECK_BITS:0] codeword,
    output logic [DATA_BITS-1:0]          data,
    output logic                          corrected,
    output logic                          uncorrectable
);

    function automatic logic [DATA_BITS-1:0] check_mask(input int check_index);
        int candidate;
        int bit_index;
        check_mask = '0;
        candidate = 3;
        bit_index = 0;
        while (bit_index < DATA_BITS) begin
            if ((candidate & (candidate - 1)) != 0) begin
                check_mask[bit_index] = ((candidate >> check_index) & 1) == 1;
                bit_index++;
            end
            candidate++;
        end
    endfunction

    function automatic int position(input int index);
        int candidate;
        int count;
        candidate = 3;
        count = 0;
        position = 0;
        while (count <= index) begin
            if ((candidate & (candidate - 1)) != 0) begin
                if (count == index) position = candidate;
                count++;
            end
            candidate++;
        end
    endfunction

    logic [DATA_BITS-1:0]  stored_data;
    logic [CHECK_BITS-1:0] stored_check;
    logic [CHECK_BITS-1:0] syndrome;
    logic                  parity_error;

    assign stored_data  = codeword[DATA_BITS-1:0];
    assign stored_check = codeword[DATA_BITS+CHECK_BITS-1:DATA_BITS];
    assign parity_error = ^codeword;

    // Syndrome
    for (genvar check_index = 0; check_index < CHECK_BITS; check_index++) begin : syndrome_bits
        localparam logic [DATA_BITS-1:0] MASK = check_mask(check_index);
        assign syndrome[check_index] = stored_check[check_index] ^ (^(stored_data & MASK));
    end

    // Correction
    for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : correction
        localparam logic [CHECK_BITS-1:0] POSITION = CHECK_BITS'(position(bit_index));
        assign data[bit_index] = stored_data[bit_index] ^ (parity_error && (syndrome == POSITION));
    end

    // A single error flips the overall parity. An even number of errors leaves
    // it clean but gives a syndrome.
    assign corrected     = parity_error;
    assign uncorrectable = !parity_error && (syndrome != '0);

endmodule
