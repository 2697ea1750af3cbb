// ============================================================================
// vws_secded_encode.sv : extended Hamming SEC-DED encoder
// ============================================================================

module vws_secded_encode #(
    parameter int DATA_BITS  = 57,
    parameter int CHECK_BITS = 6
) (
    input  logic [DATA_BITS-1:0]          data,
    output logic [DATA_BITS+CHECK_BITS:0] codeword
);

    // Data bit i sits at the i-th Hamming position that is not a power of
    // two. The stored word is systematic: data, then the check bits, then the
    // overall parity bit at the top.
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

    logic [CHECK_BITS-1:0] check;

    for (genvar check_index = 0; check_index < CHECK_BITS; check_index++) begin : check_bits
        localparam logic [DATA_BITS-1:0] MASK = check_mask(check_index);
        assign check[check_index] = ^(data & MASK);
    end

    assign codeword = {^{check, data}, check, data};

endmodule
