// Scan shift bench
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP rxb_bank
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module tb_scan_shift;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam time PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length[CHAINS];
  bit inversion[CHAINS];
  int measured[CHAINS];
  int errors[CHAINS];
  bit pattern[];
  int longest;
  int seed;

  // Read the traced chains
  function automatic void read_chains();
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_shift: the chain table names %0d chains, the bench has %0d", chains, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversion%0d=%%d", chain), value)) begin
        $fatal(1, "scan_shift: chain %0d is missing from the chain table", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      end
      inversion[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endfunction

  // Shift one cycle, sampling the outputs just before the edge
  task automatic shift(input bit value, output logic [CHAINS-1:0] sampled);
    @(negedge clk);
    sampled = scan_out;
    scan_in = {CHAINS{value}};
    @(posedge clk);
  endtask

  initial begin
    logic [CHAINS-1:0] sampled;
    read_chains();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Enter shift mode through a short reset
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Flush zeros and read each chain's fixed inversion
    $display("scan_shift: flushing %0d chains with zeros for %0d cycles", CHAINS, longest + 8);
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      shift(1'b0, sampled);
    end
    shift(1'b0, sampled);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      errors[chain] = 0;
      if (sampled[chain] !== inversion[chain]) begin
        $display("scan_shift: chain %0d reads %b after the flush, the netlist gives %0d",
                 chain, sampled[chain], inversion[chain]);
        errors[chain]++;
      end
    end

    // Build a walking one followed by a random word
    pattern = new[longest + 64];
    foreach (pattern[bit_index]) begin
      pattern[bit_index] = bit_index < 32 ? bit_index == 0 : 1'($urandom);
    end

    // Shift the pattern and then zeros, checking every output on every cycle
    $display("scan_shift: shifting %0d pattern bits through chains of up to %0d flops",
             pattern.size(), longest);
    for (int cycle = 1; cycle <= pattern.size() + longest; cycle++) begin
      shift(cycle <= pattern.size() ? pattern[cycle - 1] : 1'b0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - 1 - length[chain];
        expected = (position >= 0 && position < pattern.size() ? pattern[position] : 1'b0) ^ inversion[chain];
        if (measured[chain] < 0 && sampled[chain] === ~inversion[chain]) begin
          measured[chain] = cycle - 1;
        end
        if (sampled[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("scan_shift: chain %0d cycle %0d reads %b, expected %b", chain, cycle - 1,
                     sampled[chain], expected);
          end
          errors[chain]++;
        end
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift: %0d of %0d cycles", cycle, pattern.size() + longest);
      end
    end

    // Report each chain
    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %0d length %0d inversion %0d measured %s mismatches %0d %s", chain,
                 length[chain], inversion[chain], measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]),
                 errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
        passed += errors[chain] == 0;
      end
      $display("scan_shift: %0d of %0d chains pass", passed, CHAINS);
      if (passed != CHAINS) begin
        $error("scan_shift: chains failing: %0d", CHAINS - passed);
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    wait (longest > 0);
    #(PERIOD * (3 * longest + 1000));
    $fatal(1, "scan_shift: no verdict after %0d cycles", 3 * longest + 1000);
  end

endmodule
