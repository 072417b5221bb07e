// Consumer port output and skid registers
module rxb_output_stage
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic window,

  input  logic arrive_valid,
  input  vc_t arrive_vc,
  input  logic [1:0] arrive_chain,
  input  slot_t arrive_slot,
  input  slot_t arrive_next,
  input  logic [FLIT_BITS-1:0] north_data,
  input  logic [TYPE_BITS-1:0] north_type,
  input  logic [1:0] north_err,

  input  logic consk_ready,
  output logic consk_valid,
  output logic [FLIT_BITS-1:0] consk_data,
  output vc_t consk_vc,
  output logic [TYPE_BITS-1:0] consk_type,
  output logic [1:0] consk_err,

  output logic drop,
  output logic hold,
  output logic skid_valid,
  output vc_t skid_vc,

  output logic take_q,
  output vc_t take_vc_q,
  output logic [1:0] take_chain_q,
  output slot_t take_next_q,
  output logic drop_q,
  output vc_t drop_vc_q,
  output logic [1:0] drop_chain_q,
  output logic accept_q,
  output vc_t accept_vc_q,
  output logic [NUM_BANKS-1:0] free_valid_q,
  output index_t free_index_q
);

  logic [FLIT_BITS-1:0] skid_data;
  logic [TYPE_BITS-1:0] skid_type;
  logic [1:0] skid_err;
  slot_t skid_slot;
  slot_t output_slot;
  logic output_load;
  logic skid_load;
  logic accept;
  logic take;

  // handshake
  assign accept = consk_valid && consk_ready && !window;

  // two-entry queue: output register first, skid behind it
  assign output_load = !consk_valid || accept;
  assign skid_load = arrive_valid && consk_valid && (accept == skid_valid);
  assign take = arrive_valid && (!consk_valid || accept || !skid_valid);
  assign drop = arrive_valid && consk_valid && !accept && skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consk_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (output_load) begin
        consk_valid <= skid_valid || arrive_valid;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b0;
      end
      hold <= consk_valid && !consk_ready && !window;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        consk_data <= skid_data;
        consk_vc <= skid_vc;
        consk_type <= skid_type;
        consk_err <= skid_err;
        output_slot <= skid_slot;
      end else begin
        consk_data <= north_data;
        consk_vc <= arrive_valid ? arrive_vc : '0;
        consk_type <= north_type;
        consk_err <= north_err;
        output_slot <= arrive_slot;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= north_data;
      skid_vc <= arrive_vc;
      skid_type <= north_type;
      skid_err <= north_err;
      skid_slot <= arrive_slot;
    end
  end

  // Register take, drop and accept here, beside the consumer port, because the ready input
  // leaves too little of the cycle to reach the chain tables. The tables apply them a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      drop_q <= 1'b0;
      accept_q <= 1'b0;
      free_valid_q <= '0;
    end else begin
      take_q <= take;
      drop_q <= drop;
      accept_q <= accept;
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_valid_q[b] <= accept && (slot_bank(output_slot) == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      take_vc_q <= arrive_vc;
      take_chain_q <= arrive_chain;
      take_next_q <= arrive_next;
    end
    if (drop) begin
      drop_vc_q <= arrive_vc;
      drop_chain_q <= arrive_chain;
    end
    if (accept) begin
      accept_vc_q <= consk_vc;
      free_index_q <= output_slot[INDEX_BITS-1:0];
    end
  end

endmodule
