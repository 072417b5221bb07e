// Round robin VC choice of one port
module rxb_sched
  import rxb_pkg::*;
(
  input  logic [NUM_VC-1:0] requests,
  input  logic [NUM_VC-1:0] turn,

  output logic [NUM_VC-1:0] grant,
  output logic any
);

  logic [NUM_VC-1:0] masked;
  logic [NUM_VC-1:0] grant_masked;
  logic [NUM_VC-1:0] grant_all;

  // lowest set bit
  function automatic logic [NUM_VC-1:0] first(input logic [NUM_VC-1:0] bits);
    logic [NUM_VC-1:0] below;
    below[0] = 1'b0;
    for (int v = 1; v < NUM_VC; v++) begin
      below[v] = below[v-1] || bits[v-1];
    end
    return bits & ~below;
  endfunction

  // Encode both halves of the rotation at once, then select, so that only one mux
  // follows the encoders.
  assign masked = requests & turn;
  assign grant_masked = first(masked);
  assign grant_all = first(requests);
  assign grant = (masked != '0) ? grant_masked : grant_all;
  assign any = (requests != '0);

endmodule
