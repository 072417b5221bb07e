// Chatham-RXB consumer port model
module rxb_consumer_model
  import rxb_pkg::*;
  import rxb_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          active,
  input  logic          valid,
  input  logic [511:0]  data,
  input  logic [3:0]    vc,
  input  logic [1:0]    kind,
  input  logic [1:0]    err,
  output logic          ready
);

  // flit offered and not taken at the last falling edge
  bit waiting;
  logic [511:0] held_data;
  logic [3:0] held_vc;
  logic [1:0] held_kind;
  logic [1:0] held_err;

  initial begin
    ready = 0;
    waiting = 0;
  end

  // Decide ready on the falling edge, so a transfer happens at the next rising edge
  always @(negedge clk) begin
    bit take;
    take = 1;
    if (model != null) begin
      case (model.ready_mode[PORT])
        READY_ALWAYS: take = 1;
        READY_NEVER: take = 0;
        READY_ONE_IN: take = (cycle % model.ready_param[PORT]) == 0;
        READY_GAP_ONE_IN: take = (cycle % model.ready_param[PORT]) != 0;
        READY_RANDOM: take = ($urandom % 100) < model.ready_param[PORT];
        READY_SCRIPT: begin
          if (model.ready_script[PORT].size() != 0) begin
            take = model.ready_script[PORT][0];
            model.ready_script[PORT].delete(0);
          end else begin
            take = 0;
          end
        end
        default: take = 1;
      endcase
      ready = take;

      // Check that a flit that was not taken stays offered, unchanged, until it is
      if (waiting && rst_n === 1'b1 && active) begin
        if (valid !== 1'b1)
          model.fail($sformatf("port %0d withdrew a flit of VC %0d before it was taken", PORT, held_vc));
        else if (vc !== held_vc || kind !== held_kind || err !== held_err || data !== held_data)
          model.fail($sformatf("port %0d changed a waiting flit: VC %0d type %0d err %b, was VC %0d type %0d err %b",
                               PORT, vc, kind, err, held_vc, held_kind, held_err));
      end
      waiting = rst_n === 1'b1 && active && valid === 1'b1 && !take;
      held_data = data;
      held_vc = vc;
      held_kind = kind;
      held_err = err;

      if (active && valid === 1'b1 && take) model.deliver(PORT, vc, kind, data, err);
    end
  end

endmodule
