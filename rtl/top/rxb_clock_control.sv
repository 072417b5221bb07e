// Reset window and partition clock gates
module rxb_clock_control
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rx_valid,
  input  logic ingress_valid,
  input  logic pool_busy,
  input  logic [NUM_BANKS-1:0] bank_active,

  output logic rst_sync_n,
  output logic window,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic [NUM_BANKS-1:0] bank_clk,
  output logic core_enable,
  output logic core_clk
);

  localparam int HOLD_CYCLES = 24;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);
  localparam int WINDOW_BITS = $clog2(RESET_WINDOW);

  logic [WINDOW_BITS-1:0] window_count;
  logic [NUM_BANKS-1:0][HOLD_BITS-1:0] hold_count;
  logic [NUM_BANKS-1:0] gate_open;
  logic [NUM_BANKS-1:0] gate_enable;
  logic core_rst_n;

  // synchronize the port reset
  rxb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // count the window after release
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_count <= WINDOW_BITS'(RESET_WINDOW - 1);
      window <= 1'b1;
    end else begin
      if (window_count != '0) begin
        window_count <= window_count - 1'b1;
      end
      window <= window_count != '0;
    end
  end

  // Stage each partition reset on the free-running clock. The port reset clears the stage at once,
  // as it clears the synchronizer, so a partition is in reset from the port reset's first instant
  // and leaves it one edge after the synchronized release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rst_n <= '0;
    end else begin
      bank_rst_n <= {NUM_BANKS{rst_sync_n}};
    end
  end

  // hold each gate open after the window and after traffic
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_sync_n) begin
        hold_count[b] <= '0;
      end else if (window || bank_active[b] || ingress_valid) begin
        hold_count[b] <= HOLD_BITS'(HOLD_CYCLES);
      end else if (hold_count[b] != '0) begin
        hold_count[b] <= hold_count[b] - 1'b1;
      end
    end
  end

  // open in reset, window, traffic and hold
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      gate_open[b] = window
                  || pool_busy
                  || bank_active[b]
                  || ingress_valid
                  || hold_count[b] != '0;
    end
  end

  // Register each enable, because the gates sit early in the clock tree and leave the enable path only
  // about 600 ps. Every command to a partition follows an ingress flit, a held flit or the window by at
  // least one cycle, so the registered enable still opens the gate in time.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      gate_enable <= '1;
    end else begin
      gate_enable <= gate_open;
    end
  end

  // Open the core's gate while any partition's is open, and from the cycle after a flit reaches the
  // port. The core allocates a flit in the cycle after rx_valid, so that term alone is not registered
  // from the ingress register.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_enable <= 1'b1;
    end else begin
      core_enable <= (gate_open != '0) || rx_valid;
    end
  end

  // Stage the core's reset like a partition's. While it is low every gate is open, so the first edge
  // in reset reaches the core and the partitions whatever state the enables start in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= rst_sync_n;
    end
  end

  rxb_clock_gate u_core_gate (
    .clk(clk),
    .enable(core_enable || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // gate each partition clock
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_gate
    rxb_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable[b] || !bank_rst_n[b]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );
  end

endmodule
