// Top smoke test
`timescale 1ns / 1ps

module tb_rxb_top_smoke;

  import rxb_pkg::*;

  localparam int MAX_LATENCY = 13;
  localparam int ID_ADDRESS = 8'h00;
  localparam int BORROW1_ADDRESS = 8'h21;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic [3:0] rx_vc = '0;
  logic [1:0] rx_type = '0;
  logic [511:0] rx_data = '0;
  logic crd_valid;
  logic crd_init;
  logic [7*NUM_VC-1:0] crd_count;
  logic [3:0] cons_valid;
  logic [3:0][511:0] cons_data;
  logic [3:0][3:0] cons_vc;
  logic [3:0][1:0] cons_type;
  logic [3:0][1:0] cons_err;
  logic [3:0] cons_ready = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_out;

  int credits [NUM_VC];
  int cycle = 0;
  int errors = 0;
  int batches = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  rxb_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_vc(rx_vc),
    .rx_type(rx_type),
    .rx_data(rx_data),
    .crd_valid(crd_valid),
    .crd_init(crd_init),
    .crd_count(crd_count),
    .cons0_valid(cons_valid[0]),
    .cons0_data(cons_data[0]),
    .cons0_vc(cons_vc[0]),
    .cons0_type(cons_type[0]),
    .cons0_err(cons_err[0]),
    .cons0_ready(cons_ready[0]),
    .cons1_valid(cons_valid[1]),
    .cons1_data(cons_data[1]),
    .cons1_vc(cons_vc[1]),
    .cons1_type(cons_type[1]),
    .cons1_err(cons_err[1]),
    .cons1_ready(cons_ready[1]),
    .cons2_valid(cons_valid[2]),
    .cons2_data(cons_data[2]),
    .cons2_vc(cons_vc[2]),
    .cons2_type(cons_type[2]),
    .cons2_err(cons_err[2]),
    .cons2_ready(cons_ready[2]),
    .cons3_valid(cons_valid[3]),
    .cons3_data(cons_data[3]),
    .cons3_vc(cons_vc[3]),
    .cons3_type(cons_type[3]),
    .cons3_err(cons_err[3]),
    .cons3_ready(cons_ready[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // count the credits of every batch
  always @(posedge clk) begin
    if (crd_valid) begin
      batches <= batches + 1;
      for (int v = 0; v < NUM_VC; v++) begin
        credits[v] += int'(crd_count[7*v +: 7]);
      end
    end
  end

  // show which partition stores each flit
  always @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (u_dut.wr_valid[b]) begin
        $display("  write to u_bank%0d index %0d", b, u_dut.wr_index[b]);
      end
    end
  end

  function automatic logic [511:0] data_pattern(input int vc);
    logic [511:0] word;
    for (int w = 0; w < 16; w++) begin
      word[32*w +: 32] = 32'hc0de_0000 + 32'(vc * 256 + w);
    end
    return word;
  endfunction

  function automatic logic [511:0] request(input logic [7:0] opcode, input logic [7:0] address,
                                           input logic [31:0] value, input logic [63:0] tag);
    logic [511:0] word;
    word = '0;
    word[7:0] = opcode;
    word[15:8] = address;
    word[63:32] = value;
    word[127:64] = tag;
    return word;
  endfunction

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // send one flit and wait for it on its port
  task automatic send_and_receive(input int vc, input logic [1:0] flit_type, input logic [511:0] data,
                                  input int port, output logic [511:0] received);
    int latency;
    @(negedge clk);
    rx_valid = 1'b1;
    rx_vc = 4'(vc);
    rx_type = flit_type;
    rx_data = data;
    latency = 0;
    do begin
      @(posedge clk);
      latency++;
      @(negedge clk);
      rx_valid = 1'b0;
    end while (!cons_valid[port] && latency < 40);
    received = cons_data[port];
    if (!cons_valid[port]) begin
      fail($sformatf("VC %0d flit never reached port %0d", vc, port));
      return;
    end
    // The consumer samples the flit one edge after the port register loads it.
    $display("  VC %0d flit on port %0d, sampled %0d cycles after rx_valid", vc, port, latency);
    if (latency > MAX_LATENCY) begin
      fail($sformatf("VC %0d latency %0d cycles", vc, latency));
    end
    if (cons_vc[port] != 4'(vc) || cons_type[port] != flit_type || cons_err[port] != 2'b00) begin
      fail($sformatf("VC %0d tag vc %0d type %0d err %0d", vc, cons_vc[port], cons_type[port], cons_err[port]));
    end
    for (int k = 0; k < 4; k++) begin
      if (k != port && cons_valid[k]) begin
        fail($sformatf("VC %0d flit also shown on port %0d", vc, k));
      end
    end
    cons_ready[port] = 1'b1;
    @(negedge clk);
    cons_ready[port] = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic check_response(input logic [511:0] response, input logic [7:0] opcode,
                                input logic [7:0] address, input logic [7:0] status,
                                input logic [31:0] value, input logic [63:0] tag);
    if (response[7:0] != (opcode | 8'h80) || response[15:8] != address || response[23:16] != status
        || response[63:32] != value || response[127:64] != tag || response[511:128] != '0
        || response[31:24] != '0) begin
      fail($sformatf("response to op %0h at %0h: %0h", opcode, address, response[127:0]));
    end else begin
      $display("  response op %02h address %02h status %0d value %08h", response[7:0], address, status, value);
    end
  endtask

  initial begin
    logic [511:0] received;
    int window_cycles;

    $display("smoke: NUM_VC %0d", NUM_VC);
    for (int v = 0; v < NUM_VC; v++) begin
      credits[v] = 0;
    end

    // hold reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    $display("smoke: reset released at cycle %0d", cycle);

    // see the window keep the ports quiet
    window_cycles = 0;
    repeat (20) begin
      @(posedge clk);
      if (crd_valid || cons_valid != '0) begin
        fail("credit or consumer valid inside the reset window");
      end
      window_cycles++;
    end
    $display("smoke: ports quiet for %0d cycles after release", window_cycles);

    // see no unknown control output after reset
    if ($isunknown({crd_valid, crd_init, crd_count, cons_valid, scan_out})) begin
      fail("unknown control output after reset");
    end

    // wait for the first batch
    while (!crd_valid && cycle < 200) begin
      @(posedge clk);
    end
    if (!crd_valid) begin
      fail("no credit batch");
    end else if (!crd_init) begin
      fail("first batch without crd_init");
    end else begin
      $display("smoke: first batch at cycle %0d with crd_init", cycle);
    end
    @(posedge clk);
    for (int v = 0; v < NUM_VC; v++) begin
      if (credits[v] != RESERVE_DEFAULT) begin
        fail($sformatf("VC %0d got %0d credits, %0d expected", v, credits[v], RESERVE_DEFAULT));
      end
    end
    repeat (40) @(posedge clk);
    if (crd_init) begin
      fail("crd_init on a later batch");
    end

    // one flit per data VC on its default port
    $display("smoke: one flit per data VC");
    for (int v = 1; v < NUM_VC; v++) begin
      send_and_receive(v, 2'(v), data_pattern(v), v % NUM_PORTS, received);
      if (received != data_pattern(v)) begin
        fail($sformatf("VC %0d data mismatch", v));
      end
    end

    // three more on VC 1 so that its chains reach rows 2 and 3
    for (int j = 1; j < 4; j++) begin
      send_and_receive(1, 2'(j), data_pattern(16 * j + 1), 1, received);
      if (received != data_pattern(16 * j + 1)) begin
        fail($sformatf("VC 1 chain %0d data mismatch", j));
      end
    end

    // configuration read and write on VC 0
    $display("smoke: configuration on VC 0");
    send_and_receive(0, 2'd1, request(8'h01, 8'(ID_ADDRESS), 32'h0, 64'h1111_2222_3333_4444), 0, received);
    check_response(received, 8'h01, 8'(ID_ADDRESS), 8'd0, {16'h5258, 8'h01, 8'(NUM_VC)}, 64'h1111_2222_3333_4444);
    send_and_receive(0, 2'd2, request(8'h02, 8'(BORROW1_ADDRESS), 32'd100, 64'h5555_6666_7777_8888), 0, received);
    check_response(received, 8'h02, 8'(BORROW1_ADDRESS), 8'd0, 32'd100, 64'h5555_6666_7777_8888);
    send_and_receive(0, 2'd3, request(8'h01, 8'(BORROW1_ADDRESS), 32'h0, 64'h9999_aaaa_bbbb_cccc), 0, received);
    check_response(received, 8'h01, 8'(BORROW1_ADDRESS), 8'd0, 32'd100, 64'h9999_aaaa_bbbb_cccc);

    // let the frees settle
    repeat (40) @(posedge clk);
    $display("smoke: %0d credit batches seen", batches);

    // every accepted flit earns its credit back
    for (int v = 0; v < NUM_VC; v++) begin
      if (credits[v] != RESERVE_DEFAULT + (v <= 1 ? 3 + v : 1)) begin
        fail($sformatf("VC %0d returned %0d credits in all, %0d expected", v, credits[v],
                       RESERVE_DEFAULT + (v <= 1 ? 3 + v : 1)));
      end
    end
    if (scan_out != '0) begin
      fail("scan_out not tied low");
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #5000;
    $display("SMOKE FAIL: time-out");
    $finish;
  end

endmodule
