// SEC-DED check and correction
module rxb_secded_decode #(
  parameter int DATA_BITS = 128,
  localparam int HAMMING_BITS = $clog2(DATA_BITS + $clog2(DATA_BITS) + 1),
  localparam int CHECK_BITS = HAMMING_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0] data_corrected,
  output logic corrected,
  output logic uncorrectable
);

  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

  // codeword position of data bit j (positions that are not powers of two)
  function automatic int data_position(input int j);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int position = 3; position < 4 * DATA_BITS + 8; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == j) begin
          result = position;
        end
        count = count + 1;
      end
    end
    return result;
  endfunction

  // data bits covered by Hamming bit i
  function automatic logic [DATA_BITS-1:0] hamming_mask(input int i);
    logic [DATA_BITS-1:0] mask;
    mask = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      mask[j] = 1'((data_position(j) >> i) & 1);
    end
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic parity_error;
  logic syndrome_in_range;

  // syndrome
  for (genvar i = 0; i < HAMMING_BITS; i++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] MASK = hamming_mask(i);
    assign syndrome[i] = check[i] ^ (^(data & MASK));
  end

  // overall parity of the received codeword
  assign parity_error = ^{data, check};

  // Odd parity with a syndrome beyond the last position means three or more errors.
  assign syndrome_in_range = 32'(syndrome) <= LAST_POSITION;

  // single error flips one bit; even parity with a syndrome is a double error
  assign corrected = parity_error && syndrome_in_range;
  assign uncorrectable = (!parity_error && (syndrome != '0)) || (parity_error && !syndrome_in_range);

  // The flip ignores the overall parity to keep the wide parity tree off the data path. A
  // double error may then flip one more bit, which is harmless because it is flagged.
  for (genvar j = 0; j < DATA_BITS; j++) begin : g_correct
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(data_position(j));
    assign data_corrected[j] = data[j] ^ (syndrome == POSITION);
  end

endmodule
