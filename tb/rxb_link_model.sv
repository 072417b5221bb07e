// Chatham-RXB link layer model
module rxb_link_model
  import rxb_pkg::*;
  import rxb_ref_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  rx_valid,
  output logic [3:0]            rx_vc,
  output logic [1:0]            rx_type,
  output logic [511:0]          rx_data,
  input  logic                  crd_valid,
  input  logic                  crd_init,
  input  logic [7*NUM_VC-1:0]   crd_count
);

  bit expect_init;
  int first_batch_cycle;
  int sent;

  // credits held back by the round trip, by the cycle in which they come into use
  localparam int FLIGHT_SLOTS = 64;
  int flight[FLIGHT_SLOTS][NUM_VC];

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
    return data;
  endfunction

  initial begin
    rx_valid = 0;
    rx_vc = '0;
    rx_type = '0;
    rx_data = '0;
    expect_init = 1;
    first_batch_cycle = -1;
    sent = 0;
    for (int slot = 0; slot < FLIGHT_SLOTS; slot++)
      for (int i = 0; i < NUM_VC; i++) flight[slot][i] = 0;
  end

  // Drive on the falling edge, so the design samples at the next rising edge
  always @(negedge clk) begin
    rxb_flit_t flit;
    int v;
    rx_valid = 0;
    if (model != null) begin
      if (!rst_n) begin
        for (int i = 0; i < NUM_VC; i++) model.link_credit[i] = 0;
        for (int i = 0; i < NUM_VC; i++) model.link_flight[i] = 0;
        for (int slot = 0; slot < FLIGHT_SLOTS; slot++)
          for (int i = 0; i < NUM_VC; i++) flight[slot][i] = 0;
        expect_init = 1;
        first_batch_cycle = -1;

        // send flits that the design must ignore
        if (model.reset_noise && ($urandom % 2) == 0) begin
          rx_valid = 1;
          rx_vc = 4'($urandom % 16);
          rx_type = 2'($urandom);
          rx_data = random_data();
        end
      end else begin

        // release the credits whose round trip ends now
        for (int i = 0; i < NUM_VC; i++) begin
          model.link_credit[i] += flight[cycle % FLIGHT_SLOTS][i];
          model.link_flight[i] -= flight[cycle % FLIGHT_SLOTS][i];
          flight[cycle % FLIGHT_SLOTS][i] = 0;
        end

        // take a credit batch
        if (crd_valid) begin
          if (crd_init !== expect_init) model.fail($sformatf("credit batch with crd_init %b, expected %b", crd_init, expect_init));
          if (first_batch_cycle < 0) first_batch_cycle = cycle;
          else if ((cycle - first_batch_cycle) % CREDIT_BATCH != 0)
            model.fail($sformatf("credit batch %0d cycles after the first, not a multiple of %0d", cycle - first_batch_cycle, CREDIT_BATCH));
          if (crd_count == '0) model.fail("crd_valid with every count zero");
          if (model.credit_delay >= FLIGHT_SLOTS) model.fail($sformatf("credit delay %0d cycles, the link model holds at most %0d", model.credit_delay, FLIGHT_SLOTS - 1));
          for (int i = 0; i < NUM_VC; i++) begin
            if (model.credit_delay == 0) begin
              model.link_credit[i] += int'(crd_count[7*i +: 7]);
            end else begin
              flight[(cycle + model.credit_delay) % FLIGHT_SLOTS][i] += int'(crd_count[7*i +: 7]);
              model.link_flight[i] += int'(crd_count[7*i +: 7]);
            end
            model.credits_granted[i] += int'(crd_count[7*i +: 7]);
          end
          expect_init = 0;
          model.batches++;
        end else if (crd_init !== 1'b0 || crd_count !== '0) begin
          model.fail("crd_init or crd_count nonzero outside a batch");
        end
        model.check_credits();

        // send the next queued flit, else one of the stream
        if (model.link_hold) begin
          rx_valid = 0;
        end else if (model.reset_noise) begin
          if (($urandom % 2) == 0) begin
            rx_valid = 1;
            rx_vc = 4'($urandom % 16);
            rx_type = 2'($urandom);
            rx_data = random_data();
          end
        end else if (model.link_queue.size() != 0) begin
          flit = model.link_queue[0];
          v = int'(flit.vc);
          if (flit.forced || (v < NUM_VC && model.link_credit[v] > 0)) begin
            model.link_queue.delete(0);
            model.link_sent(flit);
            rx_valid = 1;
            rx_vc = flit.vc;
            rx_type = flit.kind;
            rx_data = flit.data;
            sent++;
          end
        end else if (model.stream_mask != '0 && ($urandom % 100) < model.stream_percent) begin
          v = model.stream_pick();
          if (v >= 0) begin
            flit = '0;
            flit.vc = 4'(v);
            flit.kind = 2'($urandom);
            flit.data = random_data();
            flit.data[31:0] = {8'(v), 24'(model.accepted[v] + 1)};
            model.link_sent(flit);
            rx_valid = 1;
            rx_vc = flit.vc;
            rx_type = flit.kind;
            rx_data = flit.data;
            sent++;
          end
        end
      end
    end
  end

endmodule
