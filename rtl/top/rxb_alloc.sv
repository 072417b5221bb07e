// Spare slot and bank choice
module rxb_alloc
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // port reset for the queues' checks
  input  logic port_rst_n,

  input  logic [NUM_BANKS-1:0] fs_offer_valid,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] fs_offer_index,
  output logic [NUM_BANKS-1:0] fs_take,

  input  logic use_spare,
  output logic spare_valid,
  output slot_t spare_slot
);

  logic [NUM_BANKS-1:0] queue_ready;
  index_t queue_head [NUM_BANKS];
  logic [NUM_BANKS-1:0] pop;
  logic [NUM_BANKS-1:0] turn_q;
  logic [NUM_BANKS-1:0] masked;
  logic [NUM_BANKS-1:0] choice;
  logic need;
  logic [2:0] choice_bank;
  index_t choice_index;

  // one queue per bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue
    rxb_offer_queue u_queue (
      .clk,
      .rst_n,
      .port_rst_n,
      .offer_valid(fs_offer_valid[b]),
      .offer_index(fs_offer_index[b]),
      .pop(pop[b]),
      .ready(queue_ready[b]),
      .head(queue_head[b])
    );
  end

  // refill the spare when it is used or empty
  assign need = use_spare || !spare_valid;

  // pick a bank round robin
  assign masked = queue_ready & turn_q;

  // Find the first bank of both halves of the rotation at once, then select.
  always_comb begin
    logic [NUM_BANKS-1:0] first_masked;
    logic [NUM_BANKS-1:0] first_ready;
    logic seen_masked;
    logic seen_ready;
    seen_masked = 1'b0;
    seen_ready = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      first_masked[b] = masked[b] && !seen_masked;
      first_ready[b] = queue_ready[b] && !seen_ready;
      seen_masked = seen_masked || masked[b];
      seen_ready = seen_ready || queue_ready[b];
    end
    choice = (masked != '0) ? first_masked : first_ready;
  end

  assign pop = need ? choice : '0;

  always_comb begin
    choice_bank = '0;
    choice_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      choice_bank = choice_bank | (choice[b] ? 3'(b) : 3'd0);
      choice_index = choice_index | (choice[b] ? queue_head[b] : '0);
    end
  end

  // spare register and turn mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      turn_q <= '1;
      fs_take <= '0;
    end else begin
      fs_take <= pop;
      if (need) begin
        spare_valid <= (queue_ready != '0);
      end
      // the banks above the one taken come first next time
      if (pop != '0) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          turn_q[b] <= ((choice & NUM_BANKS'((1 << b) - 1)) != '0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (need) begin
      spare_slot <= {choice_bank, choice_index};
    end
  end

endmodule
