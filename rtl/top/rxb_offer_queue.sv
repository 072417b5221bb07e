// Offered slot queue of one bank
module rxb_offer_queue
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (capture_valid_q) begin
        write_q <= (write_q == POINTER_BITS'(OFFER_DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == POINTER_BITS'(OFFER_DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS_Q'(capture_valid_q) - COUNT_BITS_Q'(pop);
    end
  end

  assign ready = (count_q != '0);
  assign head = entry_q[read_q];

`ifndef SYNTHESIS
  // the bank never offers past the queue depth
  property no_overflow;
    @(posedge clk) disable iff (!rst_n)
      capture_valid_q && !pop |-> count_q < COUNT_BITS_Q'(OFFER_DEPTH);
  endproperty

  assert property (no_overflow)
    else $error("offered slot queue overflow");

  property no_underflow;
    @(posedge clk) disable iff (!rst_n)
      pop |-> ready;
  endproperty

  assert property (no_underflow)
    else $error("pop from an empty offered slot queue");
`endif

endmodule
