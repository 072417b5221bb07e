// Offered slot queue of one bank
module rxb_offer_queue
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // Checks also wait for the port reset, since a random start can leave the synchronized reset high at the first edge.
  input  logic port_rst_n,

  input  logic offer_valid,
  input  index_t offer_index,

  input  logic pop,
  output logic ready,
  output index_t head
);

  localparam int POINTER_BITS = $clog2(OFFER_DEPTH);
  localparam int COUNT_BITS_Q = $clog2(OFFER_DEPTH + 1);

  logic capture_valid_q;
  index_t capture_index_q;
  index_t entry_q [OFFER_DEPTH];
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS_Q-1:0] count_q;
  logic nonempty_q;
  logic nonempty_next;

  // capture the offer at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      capture_index_q <= offer_index;
    end
  end

  // store captured offers
  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      entry_q[write_q] <= capture_index_q;
    end
  end

  // Register the non-empty flag from the next count, so that the spare-slot choice starts
  // at a register rather than behind the count compare.
  assign nonempty_next = (count_q > COUNT_BITS_Q'(1)) || capture_valid_q || ((count_q == COUNT_BITS_Q'(1)) && !pop);

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      nonempty_q <= 1'b0;
    end else begin
      nonempty_q <= nonempty_next;
      if (capture_valid_q) begin
        write_q <= (write_q == POINTER_BITS'(OFFER_DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == POINTER_BITS'(OFFER_DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS_Q'(capture_valid_q) - COUNT_BITS_Q'(pop);
    end
  end

  assign ready = nonempty_q;
  assign head = entry_q[read_q];

`ifndef SYNTHESIS
  // the bank never offers past the queue depth
  property no_overflow;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      capture_valid_q && !pop |-> count_q < COUNT_BITS_Q'(OFFER_DEPTH);
  endproperty

  assert property (no_overflow)
    else $error("offered slot queue overflow");

  property nonempty_matches;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      nonempty_q == (count_q != '0);
  endproperty

  assert property (nonempty_matches)
    else $error("offered slot queue flag differs from its count");

  property no_underflow;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      pop |-> ready;
  endproperty

  assert property (no_underflow)
    else $error("pop from an empty offered slot queue");
`endif

endmodule
