// ============================================================================
// vws_secded_decode.sv : extended Hamming SEC-DED decoder
// ============================================================================

module vws_secded_decode #(
  parameter int DATA_BITS  = 57,
  parameter int CHECK_BITS = 6
) (
  input  logic [DATA_BITS+CHECK_BITS:0]   codeword,
  output logic [DATA_BITS-1:0]            data,
  output logic                            corrected,
  output logic                            uncorrectable
);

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

  logic [DATA_BITS-1:0]  stored_data;
  logic [CHECK_BITS-1:0] stored_check;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity_error;

  assign stored_data  = codeword[DATA_BITS-1:0];
  assign stored_check = codeword[DATA_BITS+CHECK_BITS-1:DATA_BITS];
  assign parity_error = ^codeword;

  // Syndrome
  always_comb begin
    syndrome = stored_check;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      for (int check_index = 0; check_index < CHECK_BITS; check_index++) begin
        if (((position(bit_index) >> check_index) & 1) == 1) begin
          syndrome[check_index] = syndrome[check_index] ^ stored_data[bit_index];
        end
      end
    end
  end

  // Correction
  always_comb begin
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      data[bit_index] = stored_data[bit_index] ^ (parity_error && (syndrome == CHECK_BITS'(position(bit_index))));
    end
  end

  // A single error flips the overall parity. An even number of errors leaves
  // it clean but gives a syndrome.
  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && (syndrome != '0);

endmodule
