// Write stations and read command delays
module rxb_stations
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ingress_accept,
  input  vc_t ingress_vc,
  input  logic [TYPE_BITS-1:0] ingress_type,
  input  logic [FLIT_BITS-1:0] ingress_data,
  input  logic [127:0] response_data,
  input  logic [1:0] inject,

  input  logic wr_cmd_valid,
  input  slot_t wr_cmd_slot,
  input  slot_t wr_cmd_next,

  input  logic [NUM_BANKS-1:0] rd_cmd_valid,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_cmd_index,
  input  logic [NUM_BANKS-1:0][1:0] rd_cmd_bus,
  input  logic [NUM_BANKS-1:0] rd_cmd_fresh,

  output logic [NUM_BANKS-1:0] wr_valid,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] wr_index,
  output logic [NUM_BANKS-1:0][SLOT_BITS-1:0] wr_next,
  output logic [NUM_BANKS-1:0][VC_BITS-1:0] wr_vc,
  output logic [NUM_BANKS-1:0][TYPE_BITS-1:0] wr_type,
  output logic [NUM_BANKS-1:0][FLIT_BITS-1:0] wr_data,
  output logic [NUM_BANKS-1:0][1:0] wr_inject,

  output logic [NUM_BANKS-1:0] rd_valid,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_index,
  output logic [NUM_BANKS-1:0][1:0] rd_bus,
  output logic [NUM_BANKS-1:0] rd_fresh
);

  localparam int ROWS = NUM_BANKS / 2;

  // take the row 0 command from the allocator
  logic [ROWS-1:1] carry_valid;
  logic [ROWS-1:1][SLOT_BITS-1:0] carry_slot;
  logic [ROWS-1:1][SLOT_BITS-1:0] carry_next;
  logic [ROWS-1:0] station_valid;
  logic [ROWS-1:0][SLOT_BITS-1:0] station_slot;
  logic [ROWS-1:0][SLOT_BITS-1:0] station_next;
  logic [ROWS-1:0][VC_BITS-1:0] station_vc;
  logic [ROWS-1:0][TYPE_BITS-1:0] station_type;
  logic [ROWS-1:0][FLIT_BITS-1:0] station_data;
  logic [ROWS-1:0][1:0] station_inject;

  assign station_valid = {carry_valid, wr_cmd_valid};
  assign station_slot = {carry_slot, wr_cmd_slot};
  assign station_next = {carry_next, wr_cmd_next};

  // move north one row a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= station_valid[ROWS-2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 1; r < ROWS; r++) begin
      if (station_valid[r-1]) begin
        carry_slot[r] <= station_slot[r-1];
        carry_next[r] <= station_next[r-1];
      end
    end
  end

  // load row 0 with the flit or the response
  always_ff @(posedge clk) begin
    if (ingress_accept) begin
      station_vc[0] <= ingress_vc;
      station_type[0] <= ingress_type;
      if (ingress_vc == '0) begin
        station_data[0] <= {(FLIT_BITS-128)'(0), response_data};
        station_inject[0] <= '0;
      end else begin
        station_data[0] <= ingress_data;
        station_inject[0] <= inject;
      end
    end
    for (int r = 1; r < ROWS; r++) begin
      if (station_valid[r-1]) begin
        station_vc[r] <= station_vc[r-1];
        station_type[r] <= station_type[r-1];
        station_data[r] <= station_data[r-1];
        station_inject[r] <= station_inject[r-1];
      end
    end
  end

  // drive each bank from its row
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wr_valid[b] = station_valid[b/2] && station_slot[b/2][SLOT_BITS-1 -: 3] == 3'(b);
      wr_index[b] = station_slot[b/2][INDEX_BITS-1:0];
      wr_next[b] = station_next[b/2];
      wr_vc[b] = station_vc[b/2];
      wr_type[b] = station_type[b/2];
      wr_data[b] = station_data[b/2];
      wr_inject[b] = station_inject[b/2];
    end
  end

  // delay reads by the bank row
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
    localparam int ROW = b / 2;
    if (ROW == 0) begin : g_direct
      assign rd_valid[b] = rd_cmd_valid[b];
      assign rd_index[b] = rd_cmd_index[b];
      assign rd_bus[b] = rd_cmd_bus[b];
      assign rd_fresh[b] = rd_cmd_fresh[b];
    end else begin : g_delay
      logic [ROW-1:0] delay_valid;
      logic [ROW-1:0][INDEX_BITS-1:0] delay_index;
      logic [ROW-1:0][1:0] delay_bus;
      logic [ROW-1:0] delay_fresh;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          delay_valid <= '0;
        end else begin
          delay_valid[0] <= rd_cmd_valid[b];
          for (int s = 1; s < ROW; s++) begin
            delay_valid[s] <= delay_valid[s-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        delay_index[0] <= rd_cmd_index[b];
        delay_bus[0] <= rd_cmd_bus[b];
        delay_fresh[0] <= rd_cmd_fresh[b];
        for (int s = 1; s < ROW; s++) begin
          delay_index[s] <= delay_index[s-1];
          delay_bus[s] <= delay_bus[s-1];
          delay_fresh[s] <= delay_fresh[s-1];
        end
      end

      assign rd_valid[b] = delay_valid[ROW-1];
      assign rd_index[b] = delay_index[ROW-1];
      assign rd_bus[b] = delay_bus[ROW-1];
      assign rd_fresh[b] = delay_fresh[ROW-1];
    end
  end

endmodule
