// Four-state reset test of the top
module tb_fourstate;
  import rxb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.941;
  localparam int RESET_CYCLES = 8;
  localparam int JUDGE_FROM = 4;
  localparam int RUN_CYCLES = 400;
  localparam int DATA_VC = 1;
  localparam int FLITS = 12;

  logic clk;
  logic rst_n;
  logic rx_valid;
  logic [3:0] rx_vc;
  logic [1:0] rx_type;
  logic [511:0] rx_data;
  logic crd_valid;
  logic crd_init;
  logic [7*NUM_VC-1:0] crd_count;
  logic [NUM_PORTS-1:0] cons_valid;
  logic [511:0] cons_data [NUM_PORTS];
  logic [3:0] cons_vc [NUM_PORTS];
  logic [1:0] cons_type [NUM_PORTS];
  logic [1:0] cons_err [NUM_PORTS];
  logic [NUM_PORTS-1:0] cons_ready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int cycle;
  int unknown_cycles;
  int credits;
  int sent;
  int delivered;
  bit judging;

  rxb_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_vc       (rx_vc),
    .rx_type     (rx_type),
    .rx_data     (rx_data),
    .crd_valid   (crd_valid),
    .crd_init    (crd_init),
    .crd_count   (crd_count),
    .cons0_valid (cons_valid[0]),
    .cons0_data  (cons_data[0]),
    .cons0_vc    (cons_vc[0]),
    .cons0_type  (cons_type[0]),
    .cons0_err   (cons_err[0]),
    .cons0_ready (cons_ready[0]),
    .cons1_valid (cons_valid[1]),
    .cons1_data  (cons_data[1]),
    .cons1_vc    (cons_vc[1]),
    .cons1_type  (cons_type[1]),
    .cons1_err   (cons_err[1]),
    .cons1_ready (cons_ready[1]),
    .cons2_valid (cons_valid[2]),
    .cons2_data  (cons_data[2]),
    .cons2_vc    (cons_vc[2]),
    .cons2_type  (cons_type[2]),
    .cons2_err   (cons_err[2]),
    .cons2_ready (cons_ready[2]),
    .cons3_valid (cons_valid[3]),
    .cons3_data  (cons_data[3]),
    .cons3_vc    (cons_vc[3]),
    .cons3_type  (cons_type[3]),
    .cons3_err   (cons_err[3]),
    .cons3_ready (cons_ready[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clock
  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1;
      #(PERIOD_NS / 2.0) clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Collect every control output; the consumer data buses are left out
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(crd_valid)) names = {names, " crd_valid"};
    if ($isunknown(crd_init)) names = {names, " crd_init"};
    if ($isunknown(crd_count)) names = {names, " crd_count"};
    for (int k = 0; k < NUM_PORTS; k++) begin
      if ($isunknown(cons_valid[k])) names = {names, $sformatf(" cons%0d_valid", k)};
      if ($isunknown(cons_vc[k])) names = {names, $sformatf(" cons%0d_vc", k)};
      if ($isunknown(cons_type[k])) names = {names, $sformatf(" cons%0d_type", k)};
      if ($isunknown(cons_err[k])) names = {names, $sformatf(" cons%0d_err", k)};
    end
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // Judge the outputs between edges once reset has acted
  always @(negedge clk) begin
    string names;
    if (judging) begin
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= 10) $error("cycle %0d: unknown control outputs:%s", cycle, names);
      end
    end
  end

  // Count credits of the data VC and the flits that come back
  always @(negedge clk) begin
    if (rst_n === 1'b1 && crd_valid === 1'b1) credits += int'(crd_count[7*DATA_VC +: 7]);
    for (int k = 0; k < NUM_PORTS; k++)
      if (cons_valid[k] === 1'b1 && cons_ready[k] === 1'b1 && cons_vc[k] === 4'(DATA_VC)) delivered++;
  end

  initial begin
    cycle = 0;
    unknown_cycles = 0;
    credits = 0;
    sent = 0;
    delivered = 0;
    judging = 0;
    rst_n = 0;
    rx_valid = 0;
    rx_vc = '0;
    rx_type = '0;
    rx_data = '0;
    cons_ready = '1;
    scan_en = 0;
    scan_in = '0;

    $display("[%0d] reset asserted from time 0 for %0d cycles", cycle, RESET_CYCLES);
    repeat (JUDGE_FROM) @(negedge clk);
    judging = 1;
    $display("[%0d] judging control outputs from here on", cycle);
    repeat (RESET_CYCLES - JUDGE_FROM) @(negedge clk);
    rst_n = 1;
    $display("[%0d] reset released", cycle);

    // Send flits of one VC as credits allow
    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
      rx_valid = 0;
      if (credits > 0 && sent < FLITS) begin
        rx_valid = 1;
        rx_vc = 4'(DATA_VC);
        rx_type = 2'(sent);
        rx_data = {16{32'(sent) ^ 32'h5a5a_0f0f}};
        credits--;
        sent++;
        if (sent == 1) $display("[%0d] first credit used", cycle);
      end
    end

    $display("[%0d] %0d flits sent, %0d delivered, %0d cycles with unknown control outputs",
             cycle, sent, delivered, unknown_cycles);
    if (sent != FLITS || delivered != FLITS) $error("expected %0d flits sent and delivered", FLITS);
    if (unknown_cycles == 0 && sent == FLITS && delivered == FLITS) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
