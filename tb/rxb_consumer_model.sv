// Chatham-RXB consumer port model
module rxb_consumer_model
  import rxb_pkg::*;
  import rxb_ref_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          active,
  input  logic          valid,
  input  logic [511:0]  data,
  input  logic [3:0]    vc,
  input  logic [1:0]    kind,
  input  logic [1:0]    err,
  output logic          ready
);

  initial ready = 0;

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
      if (active && valid === 1'b1 && take) model.deliver(PORT, vc, kind, data, err);
    end
  end

endmodule
