// Link ingress register
module rxb_ingress
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic window,

  input  logic rx_valid,
  input  vc_t rx_vc,
  input  logic [TYPE_BITS-1:0] rx_type,
  input  logic [FLIT_BITS-1:0] rx_data,

  output logic ingress_valid,
  output vc_t ingress_vc,
  output logic [TYPE_BITS-1:0] ingress_type,
  output logic [FLIT_BITS-1:0] ingress_data
);

  // ignore the link in the reset window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else begin
      ingress_valid <= rx_valid && !window;
    end
  end

  // capture the flit
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      ingress_vc <= rx_vc;
      ingress_type <= rx_type;
      ingress_data <= rx_data;
    end
  end

endmodule
