// In-flight read record of one port
module rxb_core_flight
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic issue_valid,
  input  logic issue_load,
  input  vc_t issue_vc,
  input  logic [1:0] issue_chain,
  input  logic issue_epoch,
  input  slot_t issue_slot,
  input  slot_t issue_next,
  input  logic issue_fresh,
  input  logic issue_discard,

  input  slot_t return_next,

  output logic [7:0] stage_valid,
  output vc_t stage_vc [8],

  output logic [1:0] next_ret_chain,
  output logic next_ret_epoch,
  output slot_t next_ret_next,
  output logic next_ret_fresh,
  output logic next_ret_discard,

  output logic [1:0] ret_chain,
  output logic ret_epoch,
  output slot_t ret_slot,
  output logic [NUM_BANKS-1:0] ret_bank,
  output slot_t ret_next,
  output logic ret_fresh,
  output logic ret_discard,

  output logic [1:0] arrive_chain,
  output logic arrive_epoch,
  output slot_t arrive_slot,
  output slot_t arrive_next,
  output logic arrive_discard
);

  logic [1:0] chain_q [8];
  logic [7:0] epoch_q;
  slot_t slot_q [8];
  slot_t next_q [8];
  logic [3:0] fresh_q;
  logic [7:0] discard_q;
  logic [NUM_BANKS-1:0] ret_bank_q;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      discard_q <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], issue_valid};
      discard_q <= {discard_q[6:0], issue_valid && issue_discard};
    end
  end

  // Stage 0 is the issue register. It loads on every pick, issued or not, to keep the late
  // issue decision off its enables. Only the valid bit follows the decision.
  always_ff @(posedge clk) begin
    if (issue_load) begin
      stage_vc[0] <= issue_vc;
      chain_q[0] <= issue_chain;
      epoch_q[0] <= issue_epoch;
      slot_q[0] <= issue_slot;
      next_q[0] <= issue_next;
      fresh_q[0] <= issue_fresh;
    end
  end

  // Stage 3 meets the bank pointer register, so a normal read takes its next slot there.
  for (genvar s = 1; s < 8; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_valid[s-1]) begin
        stage_vc[s] <= stage_vc[s-1];
        chain_q[s] <= chain_q[s-1];
        epoch_q[s] <= epoch_q[s-1];
        slot_q[s] <= slot_q[s-1];
        if (s == 4 && !ret_fresh) begin
          next_q[s] <= return_next;
        end else begin
          next_q[s] <= next_q[s-1];
        end
      end
    end

    if (s < 4) begin : g_fresh
      always_ff @(posedge clk) begin
        if (stage_valid[s-1]) begin
          fresh_q[s] <= fresh_q[s-1];
        end
      end
    end
  end

  // Decode the bank of the stage 3 slot a cycle early; it selects the returning pointer.
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        ret_bank_q[b] <= (slot_bank(slot_q[2]) == 3'(b));
      end
    end
  end

  // pointer return of the next cycle
  assign next_ret_chain = chain_q[2];
  assign next_ret_epoch = epoch_q[2];
  assign next_ret_next = next_q[2];
  assign next_ret_fresh = fresh_q[2];
  assign next_ret_discard = discard_q[2];

  // pointer return view
  assign ret_chain = chain_q[3];
  assign ret_epoch = epoch_q[3];
  assign ret_slot = slot_q[3];
  assign ret_bank = ret_bank_q;
  assign ret_next = next_q[3];
  assign ret_fresh = fresh_q[3];
  assign ret_discard = discard_q[3];

  // arrival view
  assign arrive_chain = chain_q[7];
  assign arrive_epoch = epoch_q[7];
  assign arrive_slot = slot_q[7];
  assign arrive_next = next_q[7];
  assign arrive_discard = discard_q[7];

endmodule
