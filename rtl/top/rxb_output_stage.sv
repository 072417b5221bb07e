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

  // Three entries in a ring hold the output and skid flits. An arrival is always written into
  // the free entry that the tail names, so the wide data registers load from registered state
  // and the arrival alone; the ready input reaches only the ring's pointers and the events.
  // The ring keeps the two-entry queue of the plan: at most two entries are valid, and a flit
  // that finds both valid and no accept is dropped.
  localparam int ENTRIES = 3;
  localparam int COPIES = 8;
  localparam int SLICE_BITS = FLIT_BITS / COPIES;

  logic [FLIT_BITS-1:0] entry_data [ENTRIES];
  vc_t entry_vc [ENTRIES];
  logic [TYPE_BITS-1:0] entry_type [ENTRIES];
  logic [1:0] entry_err [ENTRIES];
  slot_t entry_slot [ENTRIES];
  logic [ENTRIES-1:0] head_q;
  logic [ENTRIES-1:0] tail_q;
  // The head select drives every output bit, so each slice of the data bus has its own copy, and
  // the VC, type and error fields have one more.
  logic [ENTRIES-1:0] select_q [COPIES];
  logic [ENTRIES-1:0] select_side_q;
  logic [ENTRIES-1:0] head_next;
  logic [ENTRIES-1:0] tail_next;
  logic valid_next;
  logic skid_next;
  vc_t head_vc;
  slot_t output_slot;
  logic accept;
  logic take;

  // handshake
  assign accept = consk_valid && consk_ready && !window;

  // take into the queue, or drop when both places are full and nothing leaves
  assign take = arrive_valid && (!consk_valid || accept || !skid_valid);
  assign drop = arrive_valid && consk_valid && !accept && skid_valid;

  // pointers: the head moves on an accept, the tail on a take
  assign head_next = accept ? {head_q[ENTRIES-2:0], head_q[ENTRIES-1]} : head_q;
  assign tail_next = take ? {tail_q[ENTRIES-2:0], tail_q[ENTRIES-1]} : tail_q;

  // occupancy after this edge: one more on a take, one less on an accept
  always_comb begin
    valid_next = consk_valid;
    skid_next = skid_valid;
    if (take && !accept) begin
      valid_next = 1'b1;
      skid_next = consk_valid;
    end else if (accept && !take) begin
      valid_next = skid_valid;
      skid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consk_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold <= 1'b0;
      head_q <= ENTRIES'(1);
      tail_q <= ENTRIES'(1);
      for (int c = 0; c < COPIES; c++) begin
        select_q[c] <= '0;
      end
      select_side_q <= '0;
    end else begin
      consk_valid <= valid_next;
      skid_valid <= skid_next;
      hold <= consk_valid && !consk_ready && !window;
      head_q <= head_next;
      tail_q <= tail_next;
      // the output selects the head entry only while it is valid, so an empty port shows zeros
      for (int c = 0; c < COPIES; c++) begin
        select_q[c] <= valid_next ? head_next : '0;
      end
      select_side_q <= valid_next ? head_next : '0;
    end
  end

  // entries: every arrival is written at the tail, which is free whatever the port does now
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (arrive_valid && tail_q[e]) begin
        entry_data[e] <= north_data;
        entry_vc[e] <= arrive_vc;
        entry_type[e] <= north_type;
        entry_err[e] <= north_err;
        entry_slot[e] <= arrive_slot;
      end
    end
  end

  // output and the head entry's bookkeeping
  always_comb begin
    consk_data = '0;
    consk_vc = '0;
    consk_type = '0;
    consk_err = '0;
    head_vc = '0;
    output_slot = '0;
    skid_vc = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < COPIES; c++) begin
        consk_data[c * SLICE_BITS +: SLICE_BITS] = consk_data[c * SLICE_BITS +: SLICE_BITS]
          | (select_q[c][e] ? entry_data[e][c * SLICE_BITS +: SLICE_BITS] : '0);
      end
      consk_vc = consk_vc | (select_side_q[e] ? entry_vc[e] : '0);
      consk_type = consk_type | (select_side_q[e] ? entry_type[e] : '0);
      consk_err = consk_err | (select_side_q[e] ? entry_err[e] : '0);
      head_vc = head_vc | (head_q[e] ? entry_vc[e] : '0);
      output_slot = output_slot | (head_q[e] ? entry_slot[e] : '0);
      // the skid place is the entry after the head
      skid_vc = skid_vc | (head_q[(e + ENTRIES - 1) % ENTRIES] ? entry_vc[e] : '0);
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
      accept_vc_q <= head_vc;
      free_index_q <= output_slot[INDEX_BITS-1:0];
    end
  end

endmodule
