// Round robin VC choice of one port
module rxb_sched
  import rxb_pkg::*;
(
  input  logic [NUM_VC-1:0] eligible,
  input  logic [NUM_VC-1:0] late_vc,
  input  logic late_ready,
  input  logic late_ok,
  input  logic [NUM_VC-1:0] turn,

  output logic [NUM_VC-1:0] grant_early,
  output logic [NUM_VC-1:0] grant_late,
  output logic [NUM_VC-1:0] grant,
  output logic any_early,
  output logic any_late,
  output logic late_wins
);

  logic [NUM_VC-1:0] with_late;

  // first requester at or after the turn
  function automatic logic [NUM_VC-1:0] pick(input logic [NUM_VC-1:0] requests, input logic [NUM_VC-1:0] mask);
    logic [NUM_VC-1:0] candidates;
    logic [NUM_VC-1:0] result;
    logic seen;
    candidates = ((requests & mask) != '0) ? (requests & mask) : requests;
    seen = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      result[v] = candidates[v] && !seen;
      seen = seen || candidates[v];
    end
    return result;
  endfunction

  // Pick twice, with and without the VC whose pointer returns this cycle, so that the returning
  // pointer only drives the final select.
  assign with_late = eligible | (late_ready ? late_vc : '0);
  assign grant_early = pick(eligible, turn);
  assign grant_late = pick(with_late, turn);
  assign any_early = (eligible != '0);
  assign any_late = (with_late != '0);
  assign late_wins = late_ready && ((grant_late & late_vc) != '0);
  assign grant = late_ok ? grant_late : grant_early;

endmodule
