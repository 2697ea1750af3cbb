// ============================================================================
// vws_secded_encode.sv : extended Hamming SEC-DED encoder
// ============================================================================

module vws_secded_encode #(
  parameter int DATA_BITS  = 57,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS-1:0]            data,
  output logic [DATA_BITS+CHECK_BITS:0]   codeword
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
  // The stored word is systematic: data, then the check bits, then the
  // overall parity bit at the top.
  function automatic int position(input int index);
    int count;
    int candidate;
    count = 0;
    candidate = 3;
    while (1) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) return candidate;
        count++;
      end
      candidate++;
    end
  endfunction

  logic [CHECK_BITS-1:0] check;
  logic                  parity;

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      for (int check_index = 0; check_index < CHECK_BITS; check_index++) begin
        if (((position(bit_index) >> check_index) & 1) == 1) begin
          check[check_index] = check[check_index] ^ data[bit_index];
        end
      end
    end
  end

  assign parity   = ^{check, data};
  assign codeword = {parity, check, data};

endmodule
