// Bank write pipeline
module rxb_bank_write
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic wr_valid,
  input  index_t wr_index,
  input  slot_t wr_next,
  input  vc_t wr_vc,
  input  logic [TYPE_BITS-1:0] wr_type,
  input  logic [FLIT_BITS-1:0] wr_data,
  input  logic [1:0] wr_inject,

  output logic write_enable,
  output index_t write_index,
  output logic [FLIT_BITS-1:0] write_data,
  output logic [63:0] write_meta
);

  localparam int WORDS = FLIT_BITS / WORD_BITS;
  localparam int WORD_CHECK_BITS = 9;
  localparam int PAYLOAD_BITS = VC_BITS + TYPE_BITS + SLOT_BITS + WORDS * WORD_CHECK_BITS;
  localparam int PAYLOAD_CHECK_BITS = 7;
  localparam int NEXT_LOW_BIT = WORDS * WORD_CHECK_BITS;

  logic valid_q;
  index_t index_q;
  slot_t next_q;
  vc_t vc_q;
  logic [TYPE_BITS-1:0] type_q;
  logic [FLIT_BITS-1:0] data_q;
  logic [1:0] inject_q;

  logic [WORDS*WORD_CHECK_BITS-1:0] word_check;
  logic [PAYLOAD_BITS-1:0] payload;
  logic [PAYLOAD_CHECK_BITS-1:0] payload_check;
  logic [FLIT_BITS-1:0] data_flip;
  logic [PAYLOAD_BITS-1:0] payload_flip;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      index_q <= wr_index;
      next_q <= wr_next;
      vc_q <= wr_vc;
      type_q <= wr_type;
      data_q <= wr_data;
      inject_q <= wr_inject;
    end
  end

  // encode data words
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    rxb_secded_encode #(
      .DATA_BITS(WORD_BITS)
    ) u_encode (
      .data(data_q[WORD_BITS*w +: WORD_BITS]),
      .check(word_check[WORD_CHECK_BITS*w +: WORD_CHECK_BITS])
    );
  end

  // encode meta payload
  assign payload = {vc_q, type_q, next_q, word_check};

  rxb_secded_encode #(
    .DATA_BITS(PAYLOAD_BITS)
  ) u_payload_encode (
    .data(payload),
    .check(payload_check)
  );

  // inject errors after encoding
  always_comb begin
    data_flip = '0;
    payload_flip = '0;
    case (inject_q)
      2'b01: data_flip[0] = 1'b1;
      2'b10: data_flip[1:0] = 2'b11;
      2'b11: payload_flip[NEXT_LOW_BIT] = 1'b1;
      default: data_flip = '0;
    endcase
  end

  // SRAM write port
  assign write_enable = valid_q;
  assign write_index = index_q;
  assign write_data = data_q ^ data_flip;
  assign write_meta = {4'b0000, payload_check, payload ^ payload_flip};

endmodule
