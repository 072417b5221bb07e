// Free slot map
module rxb_free_map
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic fs_offer_valid,
  output index_t fs_offer_index,
  input  logic fs_take,
  input  logic [NUM_PORTS-1:0] fs_free_valid,
  input  logic [NUM_PORTS*INDEX_BITS-1:0] fs_free_index,
  output logic [2:0] fs_freed
);

  localparam int ENTRIES = 1 << INDEX_BITS;
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = ENTRIES / GROUP_BITS;
  localparam int COUNT_WIDTH = $clog2(OFFER_DEPTH + 1);

  // tail slots start taken
  function automatic logic [ENTRIES-1:0] reset_map();
    logic [ENTRIES-1:0] map;
    for (int i = 0; i < ENTRIES; i++) begin
      map[i] = (i >= TAILS_PER_BANK);
    end
    return map;
  endfunction

  // lowest set bit of a group
  function automatic logic [3:0] lowest_in_group(input logic [GROUP_BITS-1:0] bits);
    logic [3:0] position;
    position = '0;
    for (int i = GROUP_BITS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // bits of a group below position i
  function automatic logic [GROUP_BITS-1:0] map_low_mask(input logic [GROUP_BITS-1:0] bits, input int i);
    return bits & GROUP_BITS'((1 << i) - 1);
  endfunction

  logic [ENTRIES-1:0] map_q;
  logic [COUNT_WIDTH-1:0] outstanding_q;
  logic take_q;
  logic [NUM_PORTS-1:0] free_valid_q;
  index_t free_index_q [NUM_PORTS];

  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [3:0] group_low [GROUPS];
  logic [3:0] first_group;
  index_t pick_index;
  logic room;
  logic offer;
  logic [ENTRIES-1:0] offer_clear;
  logic [ENTRIES-1:0] free_set;
  logic [2:0] free_count;

  // capture take and frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      free_valid_q <= '0;
    end else begin
      take_q <= fs_take;
      free_valid_q <= fs_free_valid;
    end
  end

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_free
    always_ff @(posedge clk) begin
      if (fs_free_valid[k]) begin
        free_index_q[k] <= fs_free_index[INDEX_BITS*k +: INDEX_BITS];
      end
    end
  end

  // find lowest free index in two levels
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |map_q[GROUP_BITS*g +: GROUP_BITS];
    assign group_low[g] = lowest_in_group(map_q[GROUP_BITS*g +: GROUP_BITS]);
  end

  assign first_group = lowest_in_group(group_any);

  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    assign group_first[g] = group_any[g] && ((group_any & GROUPS'((1 << g) - 1)) == '0);
  end
  assign pick_index = {first_group, group_low[first_group]};

  // offer while fewer than OFFER_DEPTH are outstanding
  assign room = (outstanding_q < COUNT_WIDTH'(OFFER_DEPTH)) || take_q;
  assign offer = room && (|group_any);

  // Clear the offered bit from one-hot terms to keep the encoder off the map path.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP_BITS; i++) begin
        offer_clear[GROUP_BITS*g + i] = room && group_first[g] && map_q[GROUP_BITS*g + i] && (map_low_mask(map_q[GROUP_BITS*g +: GROUP_BITS], i) == '0);
      end
    end
  end

  // set freed bits
  always_comb begin
    free_set = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (free_valid_q[k]) begin
        free_set[free_index_q[k]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      free_count = free_count + 3'(free_valid_q[k]);
    end
  end

  // map, count and offer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_q <= reset_map();
      outstanding_q <= '0;
      fs_offer_valid <= 1'b0;
      fs_freed <= '0;
    end else begin
      map_q <= (map_q & ~offer_clear) | free_set;
      outstanding_q <= outstanding_q + COUNT_WIDTH'(offer) - COUNT_WIDTH'(take_q);
      fs_offer_valid <= offer;
      fs_freed <= free_count;
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      fs_offer_index <= pick_index;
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

  // a freed index is neither free nor offered twice
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_check
    property free_once;
      @(posedge clk) disable iff (!rst_n || !checks_on)
        free_valid_q[k] |-> !map_q[free_index_q[k]];
    endproperty

    assert property (free_once)
      else $error("index %0d freed while already free", free_index_q[k]);

    for (genvar m = k + 1; m < NUM_PORTS; m++) begin : g_pair
      property distinct_frees;
        @(posedge clk) disable iff (!rst_n || !checks_on)
          !(free_valid_q[k] && free_valid_q[m] && (free_index_q[k] == free_index_q[m]));
      endproperty

      assert property (distinct_frees)
        else $error("index %0d freed twice in one cycle", free_index_q[k]);
    end
  end

  // no take without an outstanding offer
  property take_offered;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      take_q |-> outstanding_q != '0;
  endproperty

  assert property (take_offered)
    else $error("take without an outstanding offer");
`endif

endmodule
