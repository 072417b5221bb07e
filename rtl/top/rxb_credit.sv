// Credit manager
module rxb_credit
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // Checks also wait for the port reset, since a random start can leave the synchronized reset high at the first edge.
  input  logic port_rst_n,
  input  logic window,

  input  logic ingress_valid,
  input  vc_t ingress_vc,
  output logic ingress_accept,
  output logic ingress_drop,

  input  logic [NUM_PORTS-1:0] accept_valid,
  input  logic [NUM_PORTS-1:0][VC_BITS-1:0] accept_vc,
  input  logic [NUM_BANKS-1:0][2:0] fs_freed,

  input  logic [NUM_VC-1:0] vc_stopped,
  input  logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_target,
  input  logic [NUM_VC-1:0][COUNT_BITS-1:0] borrow_limit,
  input  logic [NUM_VC-1:0] reserve_write,
  input  logic [NUM_VC-1:0] borrow_write,

  output logic [NUM_VC-1:0][COUNT_BITS-1:0] occupancy,
  output logic [NUM_VC-1:0] reserve_pending,
  output logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_applied,

  output logic crd_valid,
  output logic crd_init,
  output logic [7*NUM_VC-1:0] crd_count
);

  localparam int CREDIT_BITS = 7;
  localparam int WIDE_BITS = COUNT_BITS + 2;
  localparam int FREE_DELAY = 2;
  localparam int WRAP_CYCLE = CREDIT_BATCH - 1;
  localparam logic [CREDIT_BITS-1:0] WINDOW_CREDITS = CREDIT_BITS'(CREDIT_WINDOW);
  localparam logic [WIDE_BITS-1:0] USABLE_WIDE = WIDE_BITS'(USABLE);

  // per-VC state
  logic [NUM_VC-1:0][CREDIT_BITS-1:0] granted;
  logic [NUM_VC-1:0][CREDIT_BITS-1:0] unsent;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] claim;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve;
  logic [NUM_VC-1:0] granted_nonzero;
  logic [NUM_VC-1:0][CREDIT_BITS-1:0] batch_credit;
  logic [NUM_VC-1:0][CREDIT_BITS-1:0] granted_kept;
  logic [NUM_VC-1:0][CREDIT_BITS-1:0] granted_sent;
  logic [15:0] credit_ready;

  // batch state
  logic [3:0] batch_cycle;
  logic first_batch;
  logic send;
  logic any_credit;
  logic [COUNT_BITS-1:0] budget;
  logic [WIDE_BITS-1:0] usage_total;

  // free delay line
  logic [FREE_DELAY-1:0][NUM_PORTS-1:0] freeing_valid;
  logic [FREE_DELAY-1:0][NUM_PORTS-1:0][VC_BITS-1:0] freeing_vc;

  // per-VC event counts
  logic [NUM_VC-1:0] arrival;
  logic [NUM_VC-1:0][2:0] released;
  logic [NUM_VC-1:0] arrival_q;
  logic [NUM_VC-1:0][2:0] released_q;
  logic [NUM_VC-1:0][2:0] returned;
  logic [NUM_VC-1:0] touched;
  logic [15:0] touched_wide;
  logic [15:0] pending_wide;
  logic [15:0] stopped_wide;

  // grant pipeline, select stage
  logic select_valid;
  vc_t select_vc;
  logic [CREDIT_BITS-1:0] select_granted;
  logic [CREDIT_BITS-1:0] select_unsent;
  logic [COUNT_BITS-1:0] select_claim;
  logic [COUNT_BITS-1:0] select_reserve;
  logic [COUNT_BITS-1:0] select_target;
  logic [COUNT_BITS-1:0] select_borrow;

  // grant pipeline, pick stage
  logic pick_valid;
  vc_t pick_vc;
  logic pick_kill;
  logic pick_pending;
  logic [CREDIT_BITS-1:0] pick_granted;
  logic [CREDIT_BITS-1:0] pick_unsent;
  logic [COUNT_BITS-1:0] pick_claim;
  logic [COUNT_BITS-1:0] pick_reserve;
  logic [COUNT_BITS-1:0] pick_target;
  logic [COUNT_BITS-1:0] pick_borrow;
  logic [WIDE_BITS-1:0] pick_reserve_room;
  logic [WIDE_BITS-1:0] pick_borrow_room;
  logic [WIDE_BITS-1:0] pick_need;

  // grant pipeline, room stage
  logic room_valid;
  vc_t room_vc;
  logic room_kill;
  logic room_pending;
  logic [CREDIT_BITS-1:0] room_window;
  logic [WIDE_BITS-1:0] room_reserve_room;
  logic [WIDE_BITS-1:0] room_borrow_room;
  logic [WIDE_BITS-1:0] room_need;
  logic [CREDIT_BITS-1:0] room_borrow_cap;
  logic [COUNT_BITS-1:0] room_usage;
  logic [COUNT_BITS-1:0] room_usage_new;
  logic [CREDIT_BITS-1:0] room_reserve_part;
  logic [CREDIT_BITS-1:0] room_need_part;
  logic [CREDIT_BITS-1:0] room_borrow_part;
  logic [CREDIT_BITS-1:0] room_want;
  logic [CREDIT_BITS-1:0] room_base;
  logic [COUNT_BITS-1:0] room_increase;

  // grant pipeline, budget stage
  logic budget_valid;
  vc_t budget_vc;
  logic budget_kill;
  logic budget_pending;
  logic [CREDIT_BITS-1:0] budget_want;
  logic [CREDIT_BITS-1:0] budget_base;
  logic [COUNT_BITS-1:0] budget_increase;
  logic [COUNT_BITS-1:0] budget_usage;
  logic budget_touched;
  logic budget_blocked;
  logic budget_apply;
  logic [CREDIT_BITS-1:0] budget_borrow;
  logic [CREDIT_BITS-1:0] budget_grant;
  logic [COUNT_BITS-1:0] budget_spend;

  // grant pipeline, update stage
  logic update_valid;
  vc_t update_vc;
  logic [NUM_VC-1:0] update_hit;
  logic [CREDIT_BITS-1:0] update_grant;
  logic [COUNT_BITS-1:0] update_usage;
  logic [COUNT_BITS-1:0] update_spend;

  // check the ingress flit
  assign credit_ready = 16'(granted_nonzero);
  assign ingress_accept = ingress_valid && ingress_vc < VC_BITS'(NUM_VC) && credit_ready[ingress_vc];
  assign ingress_drop = ingress_valid && !ingress_accept;

  // decode per-VC events
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      arrival[v] = ingress_accept && ingress_vc == VC_BITS'(v);
      released[v] = '0;
      returned[v] = '0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        released[v] = released[v] + 3'(accept_valid[k] && accept_vc[k] == VC_BITS'(v));
        returned[v] = returned[v] + 3'(freeing_valid[FREE_DELAY-1][k] && freeing_vc[FREE_DELAY-1][k] == VC_BITS'(v));
      end
      touched[v] = reserve_write[v] || borrow_write[v];
    end
  end

  // Register the occupancy events first, to keep the four-accept sum off the adder. The
  // occupancy is only reported, so its one-cycle lag is safe. The claim does not use it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= '0;
      released_q <= '0;
    end else begin
      arrival_q <= arrival;
      released_q <= released;
    end
  end

  assign touched_wide = 16'(touched);
  assign pending_wide = 16'(reserve_pending);
  assign stopped_wide = 16'(vc_stopped);

  // delay accepts by the free path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeing_valid <= '0;
    end else begin
      freeing_valid[0] <= accept_valid;
      for (int s = 1; s < FREE_DELAY; s++) begin
        freeing_valid[s] <= freeing_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    freeing_vc[0] <= accept_vc;
    for (int s = 1; s < FREE_DELAY; s++) begin
      freeing_vc[s] <= freeing_vc[s-1];
    end
  end

  // count the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_cycle <= '0;
    end else begin
      batch_cycle <= batch_cycle + 1'b1;
    end
  end

  assign send = batch_cycle == 4'(WRAP_CYCLE) && !window && rst_n;

  // A grant updated in the send cycle goes out with this batch, so the last VC's loop is no longer
  // than the others.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      update_hit[v] = update_valid && update_vc == VC_BITS'(v);
      batch_credit[v] = unsent[v] + (update_hit[v] ? update_grant : '0);
      granted_kept[v] = granted[v] - CREDIT_BITS'(arrival[v]);
      granted_sent[v] = granted[v] + batch_credit[v] - CREDIT_BITS'(arrival[v]);
    end
  end

  assign any_credit = batch_credit != '0;

  // present the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_valid <= 1'b0;
      crd_init <= 1'b0;
      first_batch <= 1'b1;
    end else begin
      crd_valid <= send && any_credit;
      crd_init <= send && any_credit && first_batch;
      if (send && any_credit) begin
        first_batch <= 1'b0;
      end
    end
  end

  // Counts are cleared through the data path, so they read 0 from the first edge of reset on.
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      crd_count[7*v +: 7] <= send ? batch_credit[v] : '0;
    end
  end

  // select one VC a cycle
  always_comb begin
    select_valid = batch_cycle < 4'(NUM_VC);
    select_vc = batch_cycle;
    select_granted = '0;
    select_unsent = '0;
    select_claim = '0;
    select_reserve = '0;
    select_target = '0;
    select_borrow = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      select_granted = select_granted | ({CREDIT_BITS{batch_cycle == 4'(v)}} & granted[v]);
      select_unsent = select_unsent | ({CREDIT_BITS{batch_cycle == 4'(v)}} & unsent[v]);
      select_claim = select_claim | ({COUNT_BITS{batch_cycle == 4'(v)}} & claim[v]);
      select_reserve = select_reserve | ({COUNT_BITS{batch_cycle == 4'(v)}} & reserve[v]);
      select_target = select_target | ({COUNT_BITS{batch_cycle == 4'(v)}} & reserve_target[v]);
      select_borrow = select_borrow | ({COUNT_BITS{batch_cycle == 4'(v)}} & borrow_limit[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_vc <= select_vc;
    pick_kill <= touched_wide[select_vc];
    pick_pending <= pending_wide[select_vc];
    pick_granted <= select_granted;
    pick_unsent <= select_unsent;
    pick_claim <= select_claim;
    pick_reserve <= select_reserve;
    pick_target <= select_target;
    pick_borrow <= select_borrow;
  end

  // compute the rooms as signed sums
  assign pick_reserve_room = WIDE_BITS'(pick_reserve) - WIDE_BITS'(pick_claim);
  assign pick_borrow_room = WIDE_BITS'(pick_borrow) + WIDE_BITS'(pick_reserve) - WIDE_BITS'(pick_claim);
  assign pick_need = WIDE_BITS'(WINDOW_CREDITS) - WIDE_BITS'(pick_granted) - WIDE_BITS'(pick_unsent)
                   - WIDE_BITS'(pick_reserve) + WIDE_BITS'(pick_claim);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_valid <= 1'b0;
    end else begin
      room_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    room_vc <= pick_vc;
    room_kill <= pick_kill || touched_wide[pick_vc];
    room_pending <= pick_pending;
    room_window <= WINDOW_CREDITS - pick_granted - pick_unsent;
    room_reserve_room <= pick_reserve_room;
    room_borrow_room <= pick_borrow_room;
    room_need <= pick_need;
    room_borrow_cap <= pick_borrow >= COUNT_BITS'(CREDIT_WINDOW) ? WINDOW_CREDITS : pick_borrow[CREDIT_BITS-1:0];
    room_usage <= pick_reserve >= pick_claim ? pick_reserve : pick_claim;
    room_usage_new <= pick_target >= pick_claim ? pick_target : pick_claim;
  end

  // clamp the rooms to one window
  always_comb begin
    if (room_reserve_room[WIDE_BITS-1] || room_reserve_room == '0) begin
      room_reserve_part = '0;
      room_need_part = room_window;
    end else if (room_reserve_room >= WIDE_BITS'(CREDIT_WINDOW)) begin
      room_reserve_part = WINDOW_CREDITS;
      room_need_part = '0;
    end else begin
      room_reserve_part = room_reserve_room[CREDIT_BITS-1:0];
      room_need_part = room_need[WIDE_BITS-1] ? '0 : room_need[CREDIT_BITS-1:0];
    end

    if (!room_reserve_room[WIDE_BITS-1]) begin
      room_borrow_part = room_borrow_cap;
    end else if (room_borrow_room[WIDE_BITS-1] || room_borrow_room == '0) begin
      room_borrow_part = '0;
    end else if (room_borrow_room >= WIDE_BITS'(CREDIT_WINDOW)) begin
      room_borrow_part = WINDOW_CREDITS;
    end else begin
      room_borrow_part = room_borrow_room[CREDIT_BITS-1:0];
    end

    room_want = room_need_part < room_borrow_part ? room_need_part : room_borrow_part;
    room_base = room_window < room_reserve_part ? room_window : room_reserve_part;
    room_increase = room_usage_new - room_usage;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_valid <= 1'b0;
    end else begin
      budget_valid <= room_valid;
    end
  end

  always_ff @(posedge clk) begin
    budget_vc <= room_vc;
    budget_kill <= room_kill || touched_wide[room_vc];
    budget_pending <= room_pending;
    budget_want <= room_want;
    budget_base <= room_base;
    budget_increase <= room_increase;
    budget_usage <= room_usage;
  end

  // spend the shared budget
  always_comb begin
    budget_touched = budget_kill || touched_wide[budget_vc];
    budget_blocked = budget_touched || stopped_wide[budget_vc];
    budget_apply = budget_valid && budget_pending && !budget_touched && budget >= budget_increase;
    if (budget_blocked || reserve_pending != '0) begin
      budget_borrow = '0;
    end else if (budget < COUNT_BITS'(budget_want)) begin
      budget_borrow = budget[CREDIT_BITS-1:0];
    end else begin
      budget_borrow = budget_want;
    end
    budget_grant = budget_blocked ? '0 : budget_base + budget_borrow;
    budget_spend = budget_apply ? budget_increase : COUNT_BITS'(budget_borrow);
  end

  // latch the budget once a batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget <= '0;
    end else if (batch_cycle == '0) begin
      budget <= usage_total > USABLE_WIDE ? '0 : COUNT_BITS'(USABLE_WIDE - usage_total);
    end else if (budget_valid) begin
      budget <= budget - budget_spend;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= budget_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_vc <= budget_vc;
    update_grant <= budget_grant;
    update_usage <= budget_usage;
    update_spend <= budget_valid ? budget_spend : '0;
  end

  // sum the usage over the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      usage_total <= WIDE_BITS'(NUM_VC * RESERVE_DEFAULT);
    end else if (batch_cycle == '0) begin
      usage_total <= '0;
    end else if (update_valid) begin
      usage_total <= usage_total + WIDE_BITS'(update_usage) + WIDE_BITS'(update_spend);
    end
  end

  // update each VC
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n) begin
        granted[v] <= '0;
        granted_nonzero[v] <= 1'b0;
        unsent[v] <= '0;
        claim[v] <= '0;
        occupancy[v] <= '0;
        reserve[v] <= COUNT_BITS'(RESERVE_DEFAULT);
        reserve_pending[v] <= 1'b0;
      end else begin
        // Both sums are formed ahead of the send decision, which only selects between them.
        granted[v] <= send ? granted_sent[v] : granted_kept[v];

        // Leave the batch out of the flag for one edge, because the flit sampled at the edge that
        // presents the batch was sent before it.
        granted_nonzero[v] <= granted_kept[v] != '0;

        if (send) begin
          unsent[v] <= '0;
        end else if (update_hit[v]) begin
          unsent[v] <= unsent[v] + update_grant;
        end
        claim[v] <= claim[v] + (update_hit[v] ? COUNT_BITS'(update_grant) : '0) - COUNT_BITS'(returned[v]);
        occupancy[v] <= occupancy[v] + COUNT_BITS'(arrival_q[v]) - COUNT_BITS'(released_q[v]);
        if (reserve_write[v] && reserve_target[v] <= reserve[v]) begin
          reserve[v] <= reserve_target[v];
          reserve_pending[v] <= 1'b0;
        end else if (reserve_write[v]) begin
          reserve_pending[v] <= 1'b1;
        end else if (budget_apply && budget_vc == VC_BITS'(v)) begin
          reserve[v] <= reserve_target[v];
          reserve_pending[v] <= 1'b0;
        end
      end
    end
  end

  assign reserve_applied = reserve;

`ifndef SYNTHESIS
  logic [WIDE_BITS+3:0] usage_check;
  logic [3:0] freed_check;
  logic [3:0] returned_check;

  always_comb begin
    usage_check = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      usage_check = usage_check + (WIDE_BITS+4)'(claim[v] > reserve[v] ? claim[v] : reserve[v]);
    end
    freed_check = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      freed_check = freed_check + 4'(fs_freed[b]);
    end
    returned_check = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      returned_check = returned_check + 4'(freeing_valid[FREE_DELAY-1][k]);
    end
  end

  // check the pool claim
  property usage_within_pool;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      usage_check <= (WIDE_BITS+4)'(USABLE);
  endproperty
  assert property (usage_within_pool)
    else $error("credit: claimed usage %0d exceeds %0d", usage_check, USABLE);

  // check frees against releases
  property freed_matches_release;
    @(posedge clk) disable iff (!rst_n || !port_rst_n || window)
      freed_check == returned_check;
  endproperty
  assert property (freed_matches_release)
    else $error("credit: banks freed %0d slots, %0d expected", freed_check, returned_check);

  // check the credit window
  for (genvar v = 0; v < NUM_VC; v++) begin : g_window_check
    property window_kept;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        granted[v] + unsent[v] <= WINDOW_CREDITS;
    endproperty
    assert property (window_kept)
      else $error("credit: VC %0d holds more than a window", v);
  end
`endif

endmodule
