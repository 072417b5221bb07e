// Bank read pipeline
module rxb_bank_read
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] row_strap,

  input  logic rd_valid,
  input  index_t rd_index,
  input  logic [1:0] rd_bus,
  input  logic rd_fresh,
  input  logic pr_valid,
  input  index_t pr_index,

  output logic data_read_enable,
  output index_t data_read_index,
  output logic pointer_read_enable,
  output index_t pointer_read_index,
  output logic fresh_read_enable,
  input  logic [FLIT_BITS-1:0] data_read_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] meta_read_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic ptr_valid,
  output slot_t ptr_next,
  output logic ptr_err,

  output logic [NUM_PORTS-1:0] own_valid,
  output logic [FLIT_BITS-1:0] own_data,
  output vc_t own_vc,
  output logic [TYPE_BITS-1:0] own_type,
  output logic [1:0] own_err,

  output logic err_corrected,
  output logic err_uncorrectable
);

  localparam int WORDS = FLIT_BITS / WORD_BITS;
  localparam int WORD_CHECK_BITS = 9;
  localparam int CHECK_FIELD_BITS = WORDS * WORD_CHECK_BITS;
  localparam int PAYLOAD_BITS = VC_BITS + TYPE_BITS + SLOT_BITS + CHECK_FIELD_BITS;
  localparam int PAYLOAD_CHECK_BITS = 7;
  localparam int DELAY_STAGES = 4;

  // meta fields carried to data time
  typedef struct packed {
    vc_t vc;
    logic [TYPE_BITS-1:0] flit_type;
    logic [CHECK_FIELD_BITS-1:0] check;
    logic corrected;
    logic uncorrectable;
  } meta_t;

  logic [1:0] row_q;

  logic read_valid_q;
  index_t read_index_q;
  logic [1:0] read_bus_q;
  logic read_fresh_q;
  logic pointer_valid_q;
  index_t pointer_index_q;

  logic access_valid_q;
  logic [1:0] access_bus_q;
  logic access_fresh_q;
  logic meta_pointer_q;
  logic meta_fresh_q;

  logic [PAYLOAD_BITS-1:0] payload_corrected;
  logic payload_corrected_flag;
  logic payload_uncorrectable;
  meta_t meta_decoded;
  logic meta_load;

  logic [DELAY_STAGES-1:0] delay_valid_q;
  meta_t delay_q [DELAY_STAGES];

  logic data_valid_q;
  logic [1:0] data_bus_q;
  logic data_fresh_q;
  logic [FLIT_BITS-1:0] data_q;

  meta_t meta_aligned;
  logic [WORDS-1:0] word_corrected;
  logic [WORDS-1:0] word_uncorrectable;

  // row strap
  always_ff @(posedge clk) begin
    row_q <= row_strap;
  end

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      pointer_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
      pointer_valid_q <= pr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_index_q <= rd_index;
      read_bus_q <= rd_bus;
      read_fresh_q <= rd_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (pr_valid) begin
      pointer_index_q <= pr_index;
    end
  end

  // SRAM read requests
  assign data_read_enable = read_valid_q;
  assign data_read_index = read_index_q;
  assign pointer_read_enable = pointer_valid_q;
  assign pointer_read_index = pointer_index_q;
  assign fresh_read_enable = read_valid_q && read_fresh_q;

  // access stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      meta_pointer_q <= 1'b0;
      meta_fresh_q <= 1'b0;
    end else begin
      access_valid_q <= read_valid_q;
      meta_pointer_q <= pointer_valid_q;
      meta_fresh_q <= read_valid_q && read_fresh_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      access_bus_q <= read_bus_q;
      access_fresh_q <= read_fresh_q;
    end
  end

  // correct meta word
  rxb_secded_decode #(
    .DATA_BITS(PAYLOAD_BITS)
  ) u_meta_decode (
    .data(meta_read_word[PAYLOAD_BITS-1:0]),
    .check(meta_read_word[PAYLOAD_BITS +: PAYLOAD_CHECK_BITS]),
    .data_corrected(payload_corrected),
    .corrected(payload_corrected_flag),
    .uncorrectable(payload_uncorrectable)
  );

  assign meta_decoded.vc = payload_corrected[PAYLOAD_BITS-1 -: VC_BITS];
  assign meta_decoded.flit_type = payload_corrected[PAYLOAD_BITS-VC_BITS-1 -: TYPE_BITS];
  assign meta_decoded.check = payload_corrected[CHECK_FIELD_BITS-1:0];
  assign meta_decoded.corrected = payload_corrected_flag;
  assign meta_decoded.uncorrectable = payload_uncorrectable;
  assign meta_load = meta_pointer_q || meta_fresh_q;

  // pointer result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_valid <= 1'b0;
      ptr_err <= 1'b0;
    end else begin
      ptr_valid <= meta_pointer_q;
      ptr_err <= meta_pointer_q && payload_uncorrectable;
    end
  end

  // Load every cycle to keep an enable off the path from the SRAM.
  always_ff @(posedge clk) begin
    ptr_next <= payload_corrected[CHECK_FIELD_BITS +: SLOT_BITS];
  end

  // check bit delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[DELAY_STAGES-2:0], meta_load};
    end
  end

  always_ff @(posedge clk) begin
    delay_q[0] <= meta_decoded;
  end

  for (genvar s = 1; s < DELAY_STAGES; s++) begin : g_delay
    always_ff @(posedge clk) begin
      if (delay_valid_q[s-1]) begin
        delay_q[s] <= delay_q[s-1];
      end
    end
  end

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= access_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid_q) begin
      data_bus_q <= access_bus_q;
      data_fresh_q <= access_fresh_q;
      data_q <= data_read_word;
    end
  end

  // Stage 0 holds a fresh read's own meta word; a normal read's word waits row stages.
  always_comb begin
    if (data_fresh_q) begin
      meta_aligned = delay_q[0];
    end else begin
      meta_aligned = delay_q[row_q];
    end
  end

  // correct data words
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    rxb_secded_decode #(
      .DATA_BITS(WORD_BITS)
    ) u_decode (
      .data(data_q[WORD_BITS*w +: WORD_BITS]),
      .check(meta_aligned.check[WORD_CHECK_BITS*w +: WORD_CHECK_BITS]),
      .data_corrected(own_data[WORD_BITS*w +: WORD_BITS]),
      .corrected(word_corrected[w]),
      .uncorrectable(word_uncorrectable[w])
    );
  end

  // result for the bus stations
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_select
    assign own_valid[k] = data_valid_q && (data_bus_q == 2'(k));
  end

  assign own_vc = meta_aligned.vc;
  assign own_type = meta_aligned.flit_type;
  // Word results mean nothing when the check bits themselves are lost.
  assign own_err[0] = !meta_aligned.uncorrectable && (meta_aligned.corrected || (|word_corrected));
  assign own_err[1] = meta_aligned.uncorrectable || (|word_uncorrectable);

  // error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      err_corrected <= data_valid_q && own_err[0];
      err_uncorrectable <= data_valid_q && own_err[1];
    end
  end

`ifndef SYNTHESIS
  // The checks start at the first reset, since the state before it is arbitrary
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // aligned meta word present for every data read
  property meta_present;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      data_valid_q |-> (data_fresh_q ? delay_valid_q[0] : delay_valid_q[row_q]);
  endproperty

  assert property (meta_present)
    else $error("data read without its meta word");
`endif

endmodule
