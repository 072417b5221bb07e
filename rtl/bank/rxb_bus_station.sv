// Read bus station
module rxb_bus_station
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic own_valid,
  input  logic [FLIT_BITS-1:0] own_data,
  input  vc_t own_vc,
  input  logic [TYPE_BITS-1:0] own_type,
  input  logic [1:0] own_err,

  input  logic south_valid,
  input  logic [FLIT_BITS-1:0] south_data,
  input  vc_t south_vc,
  input  logic [TYPE_BITS-1:0] south_type,
  input  logic [1:0] south_err,

  output logic north_valid,
  output logic [FLIT_BITS-1:0] north_data,
  output vc_t north_vc,
  output logic [TYPE_BITS-1:0] north_type,
  output logic [1:0] north_err
);

  localparam int TAG_BITS = VC_BITS + TYPE_BITS + 2;

  logic load;
  logic [FLIT_BITS-1:0] merged_data;
  logic [TAG_BITS-1:0] merged_tag;

  // Idle slots carry zeros, so the north end can OR the west and east buses.
  assign merged_data = ({FLIT_BITS{own_valid}} & own_data) | ({FLIT_BITS{south_valid}} & south_data);
  assign merged_tag = ({TAG_BITS{own_valid}} & {own_vc, own_type, own_err})
                    | ({TAG_BITS{south_valid}} & {south_vc, south_type, south_err});

  // Load on a flit, on the cycle after one to clear it, and in reset.
  assign load = own_valid || south_valid || north_valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= own_valid || south_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      north_data <= merged_data;
      {north_vc, north_type, north_err} <= merged_tag;
    end
  end

`ifndef SYNTHESIS
  // The checks start at the first reset, since the state before it is arbitrary
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // own read never meets a passing flit
  property no_collision;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      !(own_valid && south_valid);
  endproperty

  assert property (no_collision)
    else $error("own read collides with a south bus flit");
`endif

endmodule
