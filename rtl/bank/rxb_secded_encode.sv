// SEC-DED check bit encoder
module rxb_secded_encode #(
  parameter int DATA_BITS = 128,
  localparam int HAMMING_BITS = $clog2(DATA_BITS + $clog2(DATA_BITS) + 1),
  localparam int CHECK_BITS = HAMMING_BITS + 1
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CHECK_BITS-1:0] check
);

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

  // Data bits that reach the overall parity an odd number of times: the bit itself plus
  // every Hamming bit it feeds, so bits whose position has an even number of ones.
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [DATA_BITS-1:0] mask;
    mask = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      mask[j] = ~(^(32'(data_position(j))));
    end
    return mask;
  endfunction

  localparam logic [DATA_BITS-1:0] PARITY_MASK = parity_mask();

  // Hamming bits
  for (genvar i = 0; i < HAMMING_BITS; i++) begin : g_hamming
    localparam logic [DATA_BITS-1:0] MASK = hamming_mask(i);
    assign check[i] = ^(data & MASK);
  end

  // overall parity
  assign check[HAMMING_BITS] = ^(data & PARITY_MASK);

endmodule
