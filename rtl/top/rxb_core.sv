// Allocator, schedulers and output stages
module rxb_core
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // Checks also wait for the port reset, since a random start can leave the synchronized reset high at the first edge.
  input  logic port_rst_n,
  input  logic window,

  input  logic alloc_valid,
  input  vc_t alloc_vc,

  input  logic [NUM_VC-1:0] port_wr_hit,
  input  logic [1:0] port_wr_value,

  input  logic [NUM_BANKS-1:0] ptr_valid,
  input  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] ptr_next,
  input  logic [NUM_BANKS-1:0] ptr_err,

  input  logic [NUM_BANKS-1:0] fs_offer_valid,
  input  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] fs_offer_index,

  input  logic [NUM_PORTS-1:0] north_valid,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] north_data,
  input  logic [NUM_PORTS-1:0][VC_BITS-1:0] north_vc,
  input  logic [NUM_PORTS-1:0][TYPE_BITS-1:0] north_type,
  input  logic [NUM_PORTS-1:0][1:0] north_err,

  input  logic [NUM_PORTS-1:0] consk_ready,

  output logic wr_cmd_valid,
  output slot_t wr_cmd_slot,
  output slot_t wr_cmd_next,

  output logic [NUM_BANKS-1:0] rd_cmd_valid,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_cmd_index,
  output logic [NUM_BANKS-1:0][1:0] rd_cmd_bus,
  output logic [NUM_BANKS-1:0] rd_cmd_fresh,

  output logic [NUM_BANKS-1:0] pr_valid,
  output logic [NUM_BANKS-1:0][INDEX_BITS-1:0] pr_index,

  output logic [NUM_BANKS-1:0] fs_take,
  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0] fs_free_valid,
  output logic [NUM_BANKS-1:0][NUM_PORTS*INDEX_BITS-1:0] fs_free_index,

  output logic [NUM_PORTS-1:0] consk_valid,
  output logic [NUM_PORTS-1:0][FLIT_BITS-1:0] consk_data,
  output logic [NUM_PORTS-1:0][VC_BITS-1:0] consk_vc,
  output logic [NUM_PORTS-1:0][TYPE_BITS-1:0] consk_type,
  output logic [NUM_PORTS-1:0][1:0] consk_err,

  output logic [NUM_PORTS-1:0] accept_valid,
  output logic [NUM_PORTS-1:0][VC_BITS-1:0] accept_vc,

  output logic [NUM_VC-1:0][1:0] vc_port,
  output logic [NUM_VC-1:0] vc_port_pending,
  output logic [NUM_VC-1:0] vc_stopped,

  output logic [NUM_BANKS-1:0] bank_active,
  output logic pool_busy
);

  localparam int CHAIN_BITS = $clog2(NUM_CHAINS);
  localparam int RECORD_DEPTH = 2;
  localparam int SURPLUS_FIRST = NUM_CHAINS;
  localparam int SURPLUS_LAST = NUM_BANKS * TAILS_PER_BANK - 1;

  // chain tables
  slot_t tail_q [NUM_CHAINS];
  slot_t read_slot_q [NUM_CHAINS];
  slot_t deliver_slot_q [NUM_CHAINS];
  logic [NUM_CHAINS-1:0] waiting_now;
  logic [NUM_CHAINS-1:0] waiting_won_q;
  logic [NUM_CHAINS-1:0] waiting_held_q;

  // per VC state
  logic [1:0] write_chain_q [NUM_VC];
  slot_t write_tail_q [NUM_VC];
  logic [1:0] read_chain_now [NUM_VC];
  logic [1:0] read_chain_won_q [NUM_VC];
  logic [1:0] read_chain_held_q [NUM_VC];
  logic [1:0] deliver_chain_q [NUM_VC];
  logic [COUNT_BITS-1:0] avail_now [NUM_VC];
  logic [COUNT_BITS-1:0] avail_won_q [NUM_VC];
  logic [COUNT_BITS-1:0] avail_held_q [NUM_VC];
  logic [COUNT_BITS-1:0] held_q [NUM_VC];
  logic [NUM_VC-1:0] epoch_q;
  logic [NUM_VC-1:0] stopped_q;
  logic [NUM_VC-1:0] pending_q;
  logic [1:0] port_q [NUM_VC];
  logic [1:0] pending_port_q [NUM_VC];
  logic [NUM_VC-1:0] port_write_hit;
  logic [NUM_VC-1:0] port_change;
  logic [NUM_VC-1:0] engaged_won_q;
  logic [NUM_VC-1:0] engaged_held_q;
  logic [NUM_VC-1:0] engaged;

  // recent-write record, entry i was decided i + 1 cycles ago
  logic [RECORD_DEPTH-1:0] record_valid_q;
  logic [CHAIN_BITS-1:0] record_chain_q [RECORD_DEPTH];
  slot_t record_slot_q [RECORD_DEPTH];
  slot_t record_next_q [RECORD_DEPTH];

  // meta bookings, bit i covers real edge m + 3 + i
  logic [2:0] booked_q [NUM_BANKS];

  // port state
  logic [NUM_VC-1:0] turn_now [NUM_PORTS];
  logic [NUM_VC-1:0] turn_won_q [NUM_PORTS];
  logic [NUM_VC-1:0] turn_held_q [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_won_q;
  logic [NUM_PORTS-1:0] turn_dropped_q;
  logic [1:0] priority_q;

  // allocation
  logic spare_valid;
  slot_t spare_slot;
  logic [CHAIN_BITS-1:0] write_chain;
  slot_t write_slot;
  logic [2:0] write_bank;
  logic [NUM_VC-1:0] alloc_hit;

  // Each VC's state that the issue changes is kept as two registered outcomes, one for a won
  // port decision and one for a lost or idle one, and won_q selects between them a cycle later.
  // The late pointer's bank then reaches only the decision registers and the issue register.
  logic [NUM_VC-1:0] won_q;

  // candidate of each VC, selected from the two registered outcomes
  logic [NUM_VC-1:0] cur_ready;
  logic [NUM_VC-1:0] cur_late;
  logic [NUM_VC-1:0] cur_fresh;
  logic [NUM_VC-1:0] cur_use_read;
  slot_t cur_slot [NUM_VC];
  slot_t cur_next [NUM_VC];
  slot_t candidate_slot [NUM_VC];
  logic [NUM_BANKS-1:0] candidate_bank [NUM_VC];

  // pointer returns by chain
  logic [NUM_PORTS-1:0] chain_port [NUM_CHAINS];
  logic [NUM_PORTS-1:0] chain_bank_port [NUM_CHAINS];
  logic [NUM_CHAINS-1:0] chain_arriving;
  logic [NUM_CHAINS-1:0] chain_bad;
  logic [NUM_CHAINS-1:0] chain_returning;
  logic [NUM_CHAINS-1:0] chain_load;
  slot_t chain_value [NUM_CHAINS];
  slot_t read_slot_base [NUM_CHAINS];
  slot_t vc_returned [NUM_VC];
  logic [NUM_VC-1:0] vc_returned_err;

  // in-flight records
  logic [7:0] stage_valid [NUM_PORTS];
  vc_t stage_vc [NUM_PORTS][8];
  logic [1:0] next_ret_chain [NUM_PORTS];
  logic [NUM_PORTS-1:0] next_ret_epoch;
  slot_t next_ret_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] next_ret_fresh;
  logic [NUM_PORTS-1:0] next_ret_discard;
  logic [NUM_PORTS-1:0] ret_discard;
  logic [NUM_PORTS-1:0] arrive_discard;
  logic [1:0] ret_chain [NUM_PORTS];
  logic [NUM_PORTS-1:0] ret_epoch;
  slot_t ret_slot [NUM_PORTS];
  logic [NUM_BANKS-1:0] ret_bank [NUM_PORTS];
  slot_t ret_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] ret_fresh;
  logic [1:0] arrive_chain [NUM_PORTS];
  logic [NUM_PORTS-1:0] arrive_epoch;
  slot_t arrive_slot [NUM_PORTS];
  slot_t arrive_next [NUM_PORTS];

  // pointer returns
  logic [NUM_PORTS-1:0] ret_current;
  slot_t returned [NUM_PORTS];
  logic [NUM_PORTS-1:0] returned_err;

  // port choice
  logic [NUM_VC-1:0] requesting;
  logic [NUM_VC-1:0] eligible [NUM_PORTS];
  logic [NUM_VC-1:0] grant [NUM_PORTS];
  logic [NUM_PORTS-1:0] any_request;
  logic [NUM_PORTS-1:0] port_onehot_q [NUM_VC];
  logic [NUM_BANKS-1:0] cur_bank [NUM_VC];

  // picks and issue
  logic [NUM_PORTS-1:0] pick_valid;
  logic [NUM_PORTS-1:0] pick_late;
  slot_t pick_slot [NUM_PORTS];
  slot_t pick_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] pick_fresh;
  vc_t pick_vc [NUM_PORTS];
  logic [1:0] pick_chain [NUM_PORTS];
  logic [NUM_PORTS-1:0] pick_epoch;
  logic [2:0] pick_bank [NUM_PORTS];
  logic [NUM_BANKS-1:0] pick_bank_onehot [NUM_PORTS];
  logic [NUM_BANKS-1:0] write_bank_onehot;
  logic [NUM_BANKS-1:0] booked_now;
  logic [NUM_BANKS-1:0] blocked [NUM_PORTS];
  logic [NUM_BANKS-1:0] early_onehot [NUM_PORTS];
  logic [2:0] late_bank [NUM_PORTS];
  logic [NUM_PORTS-1:0] conflict;
  logic [NUM_BANKS-1:0] index_load;
  index_t index_value [NUM_BANKS];
  logic [1:0] bus_value [NUM_BANKS];
  logic [NUM_PORTS-1:0] cancel;
  logic [NUM_PORTS-1:0] lose;
  logic [NUM_PORTS-1:0] win;
  logic [NUM_VC-1:0] issued;
  logic [NUM_VC-1:0] granted;
  logic [NUM_VC-1:0] port_win;

  // output stages and their registered events
  logic [NUM_PORTS-1:0] arrive_current;
  logic [1:0] arrive_expected [NUM_PORTS];
  logic [NUM_PORTS-1:0] drop;
  logic [NUM_PORTS-1:0] hold;
  logic [NUM_PORTS-1:0] take_q;
  vc_t take_vc_q [NUM_PORTS];
  logic [1:0] take_chain_q [NUM_PORTS];
  slot_t take_next_q [NUM_PORTS];
  logic [NUM_PORTS-1:0] drop_q;
  vc_t drop_vc_q [NUM_PORTS];
  logic [1:0] drop_chain_q [NUM_PORTS];
  logic [NUM_BANKS-1:0] port_free_valid [NUM_PORTS];
  index_t port_free_index [NUM_PORTS];
  logic [NUM_PORTS-1:0] skid_valid;
  vc_t skid_vc [NUM_PORTS];
  logic [NUM_VC-1:0] take_hit;
  logic [NUM_VC-1:0] drop_hit;
  logic [1:0] take_chain [NUM_VC];
  slot_t take_next [NUM_VC];

  // frees
  logic [2:0] init_count_q;
  logic init_free;
  logic [NUM_BANKS-1:0] init_free_q;

  logic [NUM_VC-1:0] busy;
  logic [COUNT_BITS-1:0] held_up [NUM_VC];
  logic [COUNT_BITS-1:0] held_down [NUM_VC];
  logic [COUNT_BITS-1:0] avail_up [NUM_VC];
  logic [COUNT_BITS-1:0] avail_down [NUM_VC];
  logic [1:0] read_chain_next [NUM_VC];
  logic [NUM_VC-1:0] cur_nonempty;
  logic [NUM_VC-1:0] avail_many;
  logic [NUM_VC-1:0] avail_single;
  logic [NUM_VC-1:0] avail_single_up;
  logic [NUM_VC-1:0] avail_single_down;
  logic [NUM_VC-1:0] held_single;
  logic [NUM_VC-1:0] held_single_up;

  // chain number of a VC and its chain counter
  function automatic int chain_of(input int vc, input logic [1:0] chain);
    return 4 * vc + int'(chain);
  endfunction

  // rank of a port under the rotating priority
  function automatic logic [1:0] port_rank(input logic [1:0] port, input logic [1:0] first);
    return port - first;
  endfunction

  // spare slot, offered-slot queues and takes
  rxb_alloc u_alloc (
    .clk,
    .rst_n,
    .port_rst_n,
    .fs_offer_valid,
    .fs_offer_index,
    .fs_take,
    .use_spare(alloc_valid),
    .spare_valid,
    .spare_slot
  );

`ifndef SYNTHESIS
  // allocation never finds no spare slot
  property spare_present;
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
      alloc_valid |-> spare_valid;
  endproperty

  assert property (spare_present)
    else $error("allocation found no spare slot");
`endif

  // find the write chain and its tail slot
  always_comb begin
    write_chain = '0;
    write_slot = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      alloc_hit[v] = alloc_valid && (alloc_vc == VC_BITS'(v));
      if (alloc_vc == VC_BITS'(v)) begin
        write_chain = CHAIN_BITS'(chain_of(v, write_chain_q[v]));
        write_slot = write_tail_q[v];
      end
    end
  end
  assign write_bank = slot_bank(write_slot);

  // register the write command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_cmd_valid <= 1'b0;
    end else begin
      wr_cmd_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      wr_cmd_slot <= write_slot;
      wr_cmd_next <= spare_slot;
    end
  end

  // in-flight record of each port
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_flight
    rxb_core_flight u_flight (
      .clk,
      .rst_n,
      .issue_valid(win[k]),
      .issue_load(pick_valid[k]),
      .issue_vc(pick_vc[k]),
      .issue_chain(pick_chain[k]),
      .issue_epoch(pick_epoch[k]),
      .issue_slot(pick_slot[k]),
      .issue_next(pick_next[k]),
      .issue_fresh(pick_fresh[k]),
      .issue_discard(pick_late[k] && returned_err[k]),
      .return_next(returned[k]),
      .stage_valid(stage_valid[k]),
      .stage_vc(stage_vc[k]),
      .next_ret_chain(next_ret_chain[k]),
      .next_ret_epoch(next_ret_epoch[k]),
      .next_ret_next(next_ret_next[k]),
      .next_ret_fresh(next_ret_fresh[k]),
      .next_ret_discard(next_ret_discard[k]),
      .ret_chain(ret_chain[k]),
      .ret_epoch(ret_epoch[k]),
      .ret_slot(ret_slot[k]),
      .ret_bank(ret_bank[k]),
      .ret_next(ret_next[k]),
      .ret_fresh(ret_fresh[k]),
      .ret_discard(ret_discard[k]),
      .arrive_chain(arrive_chain[k]),
      .arrive_epoch(arrive_epoch[k]),
      .arrive_slot(arrive_slot[k]),
      .arrive_next(arrive_next[k]),
      .arrive_discard(arrive_discard[k])
    );
  end

  // select the returning pointer of each port
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_return
    always_comb begin
      returned[k] = '0;
      returned_err[k] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        returned[k] = returned[k] | (ret_bank[k][b] ? ptr_next[b] : '0);
        returned_err[k] = returned_err[k] | (ret_bank[k][b] && ptr_err[b]);
      end
    end
    always_comb begin
      ret_current[k] = 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (stage_vc[k][3] == VC_BITS'(v)) begin
          ret_current[k] = stage_valid[k][3] && !ret_discard[k] && (ret_epoch[k] == epoch_q[v]);
        end
      end
    end
  end

  // Every read of a VC is on its own port, because a port change waits until the VC has
  // drained, so each VC takes the bank pointer of that port.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      vc_returned[v] = '0;
      vc_returned_err[v] = 1'b0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        vc_returned[v] = vc_returned[v] | (port_onehot_q[v][k] ? returned[k] : '0);
        vc_returned_err[v] = vc_returned_err[v] || (port_onehot_q[v][k] && returned_err[k]);
      end
    end
  end

  // Decode the returning port of each chain from the in-flight records alone, so that the
  // bank pointer reaches the read pointer through one select. An uncorrectable pointer word
  // is not taken: the chain keeps waiting until a rewind, and its VC stops.
  always_comb begin
    for (int c = 0; c < NUM_CHAINS; c++) begin
      slot_t fresh_value;
      logic fresh_return;
      fresh_value = '0;
      fresh_return = 1'b0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        chain_port[c][k] = ret_current[k] && (stage_vc[k][3] == VC_BITS'(c / 4)) && (ret_chain[k] == 2'(c % 4));
        chain_bank_port[c][k] = chain_port[c][k] && !ret_fresh[k];
        fresh_return = fresh_return || (chain_port[c][k] && ret_fresh[k]);
        fresh_value = fresh_value | ((chain_port[c][k] && ret_fresh[k]) ? ret_next[k] : '0);
      end
      chain_value[c] = vc_returned[c / 4];
      chain_bad[c] = (chain_bank_port[c] != '0) && vc_returned_err[c / 4];
      chain_arriving[c] = (chain_port[c] != '0);
      chain_returning[c] = chain_arriving[c] && !chain_bad[c];

      // the rewind wins over a return
      if (drop_hit[c / 4]) begin
        read_slot_base[c] = deliver_slot_q[c];
      end else if (fresh_return) begin
        read_slot_base[c] = fresh_value;
      end else begin
        read_slot_base[c] = read_slot_q[c];
      end
      chain_load[c] = !drop_hit[c / 4] && (chain_bank_port[c] != '0) && !chain_bad[c];
    end
  end

  // Prepare next cycle's candidate of every VC for each outcome of this cycle (stay, one
  // issue, rewind), so that the issue and the drop only select. A pointer that returns this
  // cycle is not copied: the candidate names the chain's read pointer, which holds it next
  // cycle. A pointer returning next cycle for a waiting chain (a late candidate) is left to
  // the bank pointer register.
  typedef struct packed {
    logic ready;
    logic late;
    logic fresh;
    logic use_read;
    slot_t slot;
    slot_t next;
    logic [NUM_BANKS-1:0] bank;
  } candidate_t;

  function automatic candidate_t prepare(input int v, input logic [1:0] read_chain, input logic epoch, input logic single, input logic rewind);
    candidate_t result;
    logic [CHAIN_BITS-1:0] chain;
    logic waiting;
    logic bypass;
    logic bypass_real;
    slot_t bypass_next;
    slot_t read_slot;
    chain = CHAIN_BITS'(chain_of(v, read_chain));

    // Pointer wait and read slot. A bad pointer word counts as arrived here, because its VC
    // stops at the same edge and never uses the candidate.
    waiting = !rewind && waiting_now[chain] && !chain_arriving[chain];
    read_slot = rewind ? deliver_slot_q[chain] : read_slot_q[chain];

    // pointer return next cycle
    bypass = 1'b0;
    bypass_real = 1'b0;
    bypass_next = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (stage_valid[k][2] && !next_ret_discard[k] && (stage_vc[k][2] == VC_BITS'(v)) && (next_ret_chain[k] == read_chain) && (next_ret_epoch[k] == epoch)) begin
        bypass = 1'b1;
        bypass_real = !next_ret_fresh[k];
        bypass_next = next_ret_next[k];
      end
    end

    // fresh read of the chain's newest flit
    result.fresh = 1'b0;
    result.next = '0;
    result.use_read = !rewind && chain_arriving[chain];
    result.slot = waiting ? bypass_next : read_slot;
    if (alloc_hit[v] && (write_chain_q[v] == read_chain) && (row_of_bank(slot_bank(write_tail_q[v])) != 2'd0) && single) begin
      result.use_read = 1'b0;
      result.fresh = 1'b1;
      result.slot = write_tail_q[v];
      result.next = spare_slot;
    end
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (record_valid_q[i] && (record_chain_q[i] == chain) && (int'(row_of_bank(slot_bank(record_slot_q[i]))) > i + 1) && single) begin
        result.use_read = 1'b0;
        result.fresh = 1'b1;
        result.slot = record_slot_q[i];
        result.next = record_next_q[i];
      end
    end

    result.late = !result.fresh && waiting && bypass_real;
    result.ready = (!waiting || bypass) && !result.late;
    for (int b = 0; b < NUM_BANKS; b++) begin
      result.bank[b] = (slot_bank(result.slot) == 3'(b));
    end
    return result;
  endfunction

  candidate_t if_issued [NUM_VC];
  candidate_t hold_or_rewind [NUM_VC];
  logic [NUM_VC-1:0] issued_nonempty;
  logic [NUM_VC-1:0] hold_nonempty;

  // Both outcomes of the port's decision: the issue only selects between them a cycle later.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      candidate_t stay;
      candidate_t step;
      candidate_t rewind;
      stay = prepare(v, read_chain_now[v], epoch_q[v], alloc_hit[v] ? avail_single_up[v] : avail_single[v], 1'b0);
      step = prepare(v, read_chain_next[v], epoch_q[v], alloc_hit[v] ? avail_single[v] : avail_single_down[v], 1'b0);
      rewind = prepare(v, deliver_chain_q[v], !epoch_q[v], alloc_hit[v] ? held_single_up[v] : held_single[v], 1'b1);
      hold_or_rewind[v] = drop_hit[v] ? rewind : stay;
      hold_nonempty[v] = alloc_hit[v] || (drop_hit[v] ? (held_q[v] != '0) : (avail_now[v] != '0));
      if_issued[v] = (granted[v] && !drop_hit[v]) ? step : hold_or_rewind[v];
      issued_nonempty[v] = (granted[v] && !drop_hit[v]) ? (alloc_hit[v] || avail_many[v]) : hold_nonempty[v];
    end
  end

  // Register both outcomes of the port's decision, and the decision itself, so that the late
  // pointer's bank reaches only the decision register; the next cycle selects the outcome.
  candidate_t won_cand_q [NUM_VC];
  candidate_t held_cand_q [NUM_VC];
  logic [NUM_VC-1:0] won_nonempty_q;
  logic [NUM_VC-1:0] held_nonempty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      won_q <= '0;
      won_nonempty_q <= '0;
      held_nonempty_q <= '0;
      for (int v = 0; v < NUM_VC; v++) begin
        won_cand_q[v].ready <= 1'b0;
        won_cand_q[v].late <= 1'b0;
        won_cand_q[v].fresh <= 1'b0;
        won_cand_q[v].use_read <= 1'b0;
        held_cand_q[v].ready <= 1'b0;
        held_cand_q[v].late <= 1'b0;
        held_cand_q[v].fresh <= 1'b0;
        held_cand_q[v].use_read <= 1'b0;
      end
    end else begin
      won_q <= port_win;
      won_nonempty_q <= issued_nonempty;
      held_nonempty_q <= hold_nonempty;
      for (int v = 0; v < NUM_VC; v++) begin
        won_cand_q[v].ready <= if_issued[v].ready;
        won_cand_q[v].late <= if_issued[v].late;
        won_cand_q[v].fresh <= if_issued[v].fresh;
        won_cand_q[v].use_read <= if_issued[v].use_read;
        held_cand_q[v].ready <= hold_or_rewind[v].ready;
        held_cand_q[v].late <= hold_or_rewind[v].late;
        held_cand_q[v].fresh <= hold_or_rewind[v].fresh;
        held_cand_q[v].use_read <= hold_or_rewind[v].use_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      won_cand_q[v].slot <= if_issued[v].slot;
      won_cand_q[v].next <= if_issued[v].next;
      won_cand_q[v].bank <= if_issued[v].bank;
      held_cand_q[v].slot <= hold_or_rewind[v].slot;
      held_cand_q[v].next <= hold_or_rewind[v].next;
      held_cand_q[v].bank <= hold_or_rewind[v].bank;
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      candidate_t chosen;
      chosen = won_q[v] ? won_cand_q[v] : held_cand_q[v];
      cur_ready[v] = chosen.ready;
      cur_late[v] = chosen.late;
      cur_fresh[v] = chosen.fresh;
      cur_use_read[v] = chosen.use_read;
      cur_nonempty[v] = won_q[v] ? won_nonempty_q[v] : held_nonempty_q[v];
      cur_slot[v] = chosen.slot;
      cur_next[v] = chosen.next;
      cur_bank[v] = chosen.bank;
    end
  end

  // state as the last decision left it
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      read_chain_now[v] = won_q[v] ? read_chain_won_q[v] : read_chain_held_q[v];
      avail_now[v] = won_q[v] ? avail_won_q[v] : avail_held_q[v];
    end
    for (int c = 0; c < NUM_CHAINS; c++) begin
      waiting_now[c] = won_q[c / 4] ? waiting_won_q[c] : waiting_held_q[c];
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      turn_now[k] = port_won_q[k] ? turn_won_q[k] : turn_held_q[k];
    end
  end

  // take the candidate from the chain table where it names the read pointer
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      slot_t pointer;
      pointer = read_slot_q[chain_of(v, read_chain_now[v])];
      candidate_slot[v] = cur_use_read[v] ? pointer : cur_slot[v];
      for (int b = 0; b < NUM_BANKS; b++) begin
        candidate_bank[v][b] = cur_use_read[v] ? (slot_bank(pointer) == 3'(b)) : cur_bank[v][b];
      end
    end
  end

  // Every request is a registered flag. A late candidate (pointer returning this cycle)
  // requests like any other; the returning pointer only chooses the slot and the bank.
  assign requesting = (cur_ready | cur_late) & cur_nonempty & ~pending_q & ~stopped_q & ~port_change;

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    always_comb begin
      for (int v = 0; v < NUM_VC; v++) begin
        eligible[k][v] = requesting[v] && port_onehot_q[v][k];
      end
    end

    rxb_sched u_sched (
      .requests(eligible[k]),
      .turn(turn_now[k]),
      .grant(grant[k]),
      .any(any_request[k])
    );

    // gather the granted candidate
    always_comb begin
      slot_t slot;
      logic [NUM_BANKS-1:0] bank_onehot;
      logic late;
      slot = '0;
      bank_onehot = '0;
      late = 1'b0;
      pick_next[k] = '0;
      pick_fresh[k] = 1'b0;
      pick_vc[k] = '0;
      pick_chain[k] = '0;
      pick_epoch[k] = 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (grant[k][v]) begin
          slot = slot | candidate_slot[v];
          bank_onehot = bank_onehot | candidate_bank[v];
          late = late | cur_late[v];
          pick_next[k] = pick_next[k] | cur_next[v];
          pick_fresh[k] = pick_fresh[k] | cur_fresh[v];
          pick_vc[k] = pick_vc[k] | VC_BITS'(v);
          pick_chain[k] = pick_chain[k] | read_chain_now[v];
          pick_epoch[k] = pick_epoch[k] | epoch_q[v];
        end
      end

      // A late pick whose pointer word is uncorrectable still issues, marked for discard,
      // because the error flag arrives too late to cancel it. The VC stops.
      pick_late[k] = late;
      pick_valid[k] = any_request[k] && !hold[k];
      early_onehot[k] = bank_onehot;
      late_bank[k] = slot_bank(returned[k]);
      if (late) begin
        pick_slot[k] = returned[k];
        for (int b = 0; b < NUM_BANKS; b++) begin
          pick_bank_onehot[k][b] = (late_bank[k] == 3'(b));
        end
      end else begin
        pick_slot[k] = slot;
        pick_bank_onehot[k] = bank_onehot;
      end
      pick_bank[k] = slot_bank(pick_slot[k]);
    end
  end

  // Apply the bank rules after the choice, as narrow cancels: a port whose read meets the
  // write, a booked meta SRAM or a port of higher rank in the same bank issues nothing.
  // Everything but the bank of a late pick is known early, so the late bank meets only a
  // table of the banks that are closed to its port and the banks of other late picks.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_bank_onehot[b] = alloc_valid && (write_bank == 3'(b));
      booked_now[b] = booked_q[b][0];
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      logic [NUM_BANKS-1:0] closed;
      logic [NUM_BANKS-1:0] taken_late;
      blocked[k] = write_bank_onehot | (pick_fresh[k] ? '0 : booked_now);
      closed = blocked[k];
      taken_late = '0;
      lose[k] = 1'b0;
      for (int other = 0; other < NUM_PORTS; other++) begin
        if ((other != k) && (port_rank(2'(other), priority_q) < port_rank(2'(k), priority_q)) && pick_valid[other]) begin
          if (pick_late[other]) begin
            taken_late = taken_late | pick_bank_onehot[other];
          end else begin
            closed = closed | early_onehot[other];
          end
          lose[k] = lose[k] || (pick_bank[other] == pick_bank[k]);
        end
      end
      cancel[k] = blocked[k][pick_bank[k]];
      conflict[k] = ((pick_bank_onehot[k] & (closed | taken_late)) != '0);
      win[k] = pick_valid[k] && !conflict[k];
    end
  end

  // The read index of a bank comes from the port of highest rank that reads it. A cancelled
  // read loads it too, which is harmless because the command is not valid.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      index_load[b] = 1'b0;
      index_value[b] = '0;
      bus_value[b] = '0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (pick_valid[k] && pick_bank_onehot[k][b]) begin
          index_load[b] = 1'b1;
        end
        if (pick_valid[k] && pick_bank_onehot[k][b] && !lose[k]) begin
          index_value[b] = index_value[b] | pick_slot[k][INDEX_BITS-1:0];
          bus_value[b] = bus_value[b] | 2'(k);
        end
      end
    end
  end

  // A VC is granted only on its own port, so its issue is the grant and that port's decision.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      granted[v] = 1'b0;
      port_win[v] = 1'b0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        granted[v] = granted[v] || grant[k][v];
        port_win[v] = port_win[v] || (port_onehot_q[v][k] && win[k]);
      end
      issued[v] = granted[v] && port_win[v];
    end
  end

  // issue register, one read per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_cmd_valid <= '0;
      rd_cmd_fresh <= '0;
      pr_valid <= '0;
    end else begin
      // at most one port wins a bank, so the wins are ORed
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic read;
        logic fresh;
        read = 1'b0;
        fresh = 1'b0;
        for (int k = 0; k < NUM_PORTS; k++) begin
          read = read || (win[k] && pick_bank_onehot[k][b]);
          fresh = fresh || (win[k] && pick_bank_onehot[k][b] && pick_fresh[k]);
        end
        rd_cmd_valid[b] <= read;
        rd_cmd_fresh[b] <= fresh;
        pr_valid[b] <= read && !fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (index_load[b]) begin
        rd_cmd_index[b] <= index_value[b];
        rd_cmd_bus[b] <= bus_value[b];
      end
    end
  end

  assign pr_index = rd_cmd_index;

  // Compare arrivals with the epoch as the port sees it: a drop registered here but not yet
  // applied to the tables has already flipped it, so older reads arriving next are discarded.
  logic [NUM_VC-1:0] arrive_epoch_view [NUM_PORTS];

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      for (int v = 0; v < NUM_VC; v++) begin
        arrive_epoch_view[k][v] = epoch_q[v] ^ (drop_q[k] && (drop_vc_q[k] == VC_BITS'(v)));
      end
    end
  end

  // output stage of each port
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_output
    always_comb begin
      arrive_current[k] = 1'b0;
      arrive_expected[k] = '0;
      for (int v = 0; v < NUM_VC; v++) begin
        if (stage_vc[k][7] == VC_BITS'(v)) begin
          arrive_current[k] = stage_valid[k][7] && !arrive_discard[k] && (arrive_epoch[k] == arrive_epoch_view[k][v]);
          arrive_expected[k] = deliver_chain_q[v] + 2'(take_q[k] && (take_vc_q[k] == VC_BITS'(v)));
        end
      end
    end

    rxb_output_stage u_output (
      .clk,
      .rst_n,
      .window,
      .arrive_valid(arrive_current[k]),
      .arrive_vc(stage_vc[k][7]),
      .arrive_chain(arrive_chain[k]),
      .arrive_slot(arrive_slot[k]),
      .arrive_next(arrive_next[k]),
      .north_data(north_data[k]),
      .north_type(north_type[k]),
      .north_err(north_err[k]),
      .consk_ready(consk_ready[k]),
      .consk_valid(consk_valid[k]),
      .consk_data(consk_data[k]),
      .consk_vc(consk_vc[k]),
      .consk_type(consk_type[k]),
      .consk_err(consk_err[k]),
      .drop(drop[k]),
      .hold(hold[k]),
      .skid_valid(skid_valid[k]),
      .skid_vc(skid_vc[k]),
      .take_q(take_q[k]),
      .take_vc_q(take_vc_q[k]),
      .take_chain_q(take_chain_q[k]),
      .take_next_q(take_next_q[k]),
      .drop_q(drop_q[k]),
      .drop_vc_q(drop_vc_q[k]),
      .drop_chain_q(drop_chain_q[k]),
      .accept_q(accept_valid[k]),
      .accept_vc_q(accept_vc[k]),
      .free_valid_q(port_free_valid[k]),
      .free_index_q(port_free_index[k])
    );
  end

  // takes and drops by VC, one cycle after the output stage decided them
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      take_hit[v] = 1'b0;
      drop_hit[v] = 1'b0;
      take_chain[v] = '0;
      take_next[v] = '0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (drop_q[k] && (drop_vc_q[k] == VC_BITS'(v))) begin
          drop_hit[v] = 1'b1;
        end
        if (take_q[k] && (take_vc_q[k] == VC_BITS'(v))) begin
          take_hit[v] = 1'b1;
          take_chain[v] = take_chain_q[k];
          take_next[v] = take_next_q[k];
        end
      end
    end
  end

  // update the chain tables
  for (genvar c = 0; c < NUM_CHAINS; c++) begin : g_chain
    localparam int V = c / 4;
    localparam logic [1:0] J = 2'(c % 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q[c] <= initial_tail(c);
        read_slot_q[c] <= initial_tail(c);
        deliver_slot_q[c] <= initial_tail(c);
        waiting_won_q[c] <= 1'b0;
        waiting_held_q[c] <= 1'b0;
      end else begin
        // append at the tail
        if (alloc_hit[V] && (write_chain_q[V] == J)) begin
          tail_q[c] <= spare_slot;
        end

        // take the bank pointer, else rewind, a fresh record's pointer or hold
        read_slot_q[c] <= chain_load[c] ? chain_value[c] : read_slot_base[c];

        if (drop_hit[V]) begin
          waiting_won_q[c] <= 1'b0;
          waiting_held_q[c] <= 1'b0;
        end else begin
          waiting_held_q[c] <= waiting_now[c] && !chain_returning[c];
          waiting_won_q[c] <= (granted[V] && (read_chain_now[V] == J)) || (waiting_now[c] && !chain_returning[c]);
        end

        // advance delivery
        if (take_hit[V] && (take_chain[V] == J)) begin
          deliver_slot_q[c] <= take_next[V];
        end
      end
    end
  end

  // port drain check for a pending change
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      busy[v] = 1'b0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        for (int s = 0; s < 8; s++) begin
          busy[v] = busy[v] || (stage_valid[k][s] && (stage_vc[k][s] == VC_BITS'(v)));
        end
        busy[v] = busy[v] || (consk_valid[k] && (consk_vc[k] == VC_BITS'(v)));
        busy[v] = busy[v] || (skid_valid[k] && (skid_vc[k] == VC_BITS'(v)));
        busy[v] = busy[v] || (take_q[k] && (take_vc_q[k] == VC_BITS'(v)));
        busy[v] = busy[v] || (drop_q[k] && (drop_vc_q[k] == VC_BITS'(v)));
      end
    end
  end

  // A port write is decided against what the VC held in flight in the cycle of the write, which
  // is kept for both outcomes of the port's decision, so that the late bank reaches no new logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged_won_q <= '0;
      engaged_held_q <= '0;
    end else begin
      engaged_won_q <= busy | granted;
      engaged_held_q <= busy;
    end
  end

  // decode the port write
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      engaged[v] = won_q[v] ? engaged_won_q[v] : engaged_held_q[v];
      port_write_hit[v] = port_wr_hit[v];
      port_change[v] = port_write_hit[v] && (port_wr_value != port_q[v]);
    end
  end

  // Precompute counter steps so that the late issue and take only select.
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      held_up[v] = held_q[v] + 1'b1;
      held_down[v] = held_q[v] - 1'b1;
      avail_up[v] = avail_now[v] + 1'b1;
      avail_down[v] = avail_now[v] - 1'b1;
      read_chain_next[v] = read_chain_now[v] + 2'd1;
      avail_many[v] = (avail_now[v] > COUNT_BITS'(1));
      avail_single[v] = (avail_now[v] != '0) && (avail_now[v] <= COUNT_BITS'(4));
      avail_single_up[v] = (avail_now[v] <= COUNT_BITS'(3));
      avail_single_down[v] = (avail_now[v] >= COUNT_BITS'(2)) && (avail_now[v] <= COUNT_BITS'(5));
      held_single[v] = (held_q[v] != '0) && (held_q[v] <= COUNT_BITS'(4));
      held_single_up[v] = (held_q[v] <= COUNT_BITS'(3));
    end
  end

  // update per VC counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < NUM_VC; v++) begin
        write_chain_q[v] <= '0;
        write_tail_q[v] <= initial_tail(chain_of(v, 2'd0));
        read_chain_won_q[v] <= '0;
        read_chain_held_q[v] <= '0;
        deliver_chain_q[v] <= '0;
        avail_won_q[v] <= '0;
        avail_held_q[v] <= '0;
        held_q[v] <= '0;
        port_q[v] <= 2'(v % NUM_PORTS);
        port_onehot_q[v] <= NUM_PORTS'(1 << (v % NUM_PORTS));
        pending_port_q[v] <= '0;
      end
      epoch_q <= '0;
      stopped_q <= '0;
      pending_q <= '0;
    end else begin
      for (int v = 0; v < NUM_VC; v++) begin
        write_chain_q[v] <= write_chain_q[v] + 2'(alloc_hit[v]);
        if (alloc_hit[v]) begin
          write_tail_q[v] <= tail_q[chain_of(v, write_chain_q[v] + 2'd1)];
        end
        deliver_chain_q[v] <= deliver_chain_q[v] + 2'(take_hit[v]);
        if (alloc_hit[v] && !take_hit[v]) begin
          held_q[v] <= held_up[v];
        end else if (!alloc_hit[v] && take_hit[v]) begin
          held_q[v] <= held_down[v];
        end

        // rewind to the oldest flit not taken
        if (drop_hit[v]) begin
          read_chain_won_q[v] <= deliver_chain_q[v];
          read_chain_held_q[v] <= deliver_chain_q[v];
          avail_won_q[v] <= alloc_hit[v] ? held_up[v] : held_q[v];
          avail_held_q[v] <= alloc_hit[v] ? held_up[v] : held_q[v];
          epoch_q[v] <= !epoch_q[v];
        end else begin
          // a won decision issues this VC only where it was also granted
          read_chain_won_q[v] <= granted[v] ? read_chain_next[v] : read_chain_now[v];
          read_chain_held_q[v] <= read_chain_now[v];
          if (granted[v]) begin
            avail_won_q[v] <= alloc_hit[v] ? avail_now[v] : avail_down[v];
          end else begin
            avail_won_q[v] <= alloc_hit[v] ? avail_up[v] : avail_now[v];
          end
          avail_held_q[v] <= alloc_hit[v] ? avail_up[v] : avail_now[v];
        end

        // stop on a bad pointer
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (ret_current[k] && !ret_fresh[k] && returned_err[k] && (stage_vc[k][3] == VC_BITS'(v))) begin
            stopped_q[v] <= 1'b1;
          end
        end

        // A port change of a VC with nothing in flight applies at once, since its issue is
        // withheld in the cycle of the write. Otherwise it waits until the VC has drained.
        if (port_change[v] && !engaged[v]) begin
          port_q[v] <= port_wr_value;
          for (int k = 0; k < NUM_PORTS; k++) begin
            port_onehot_q[v][k] <= (port_wr_value == 2'(k));
          end
          pending_q[v] <= 1'b0;
          pending_port_q[v] <= port_wr_value;
        end else if (port_write_hit[v]) begin
          pending_q[v] <= port_change[v];
          pending_port_q[v] <= port_wr_value;
        end else if (pending_q[v] && !busy[v]) begin
          port_q[v] <= pending_port_q[v];
          for (int k = 0; k < NUM_PORTS; k++) begin
            port_onehot_q[v][k] <= (pending_port_q[v] == 2'(k));
          end
          pending_q[v] <= 1'b0;
        end
      end
    end
  end

  // recent-write record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
    end else begin
      record_valid_q <= {record_valid_q[RECORD_DEPTH-2:0], alloc_valid};
    end
  end

  always_ff @(posedge clk) begin
    record_chain_q[0] <= write_chain;
    record_slot_q[0] <= write_slot;
    record_next_q[0] <= spare_slot;
    for (int i = 1; i < RECORD_DEPTH; i++) begin
      record_chain_q[i] <= record_chain_q[i-1];
      record_slot_q[i] <= record_slot_q[i-1];
      record_next_q[i] <= record_next_q[i-1];
    end
  end

  // Book the meta SRAM in real time. A write or a fresh read decided now in row r uses it at
  // real edge m + 3 + r, which a normal pointer read decided r cycles later would hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        booked_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic book;
        int row;
        row = int'(row_of_bank(3'(b)));
        book = alloc_valid && (write_bank == 3'(b));
        for (int k = 0; k < NUM_PORTS; k++) begin
          book = book || (win[k] && pick_fresh[k] && (pick_bank[k] == 3'(b)));
        end
        for (int i = 0; i < 3; i++) begin
          booked_q[b][i] <= ((i < 2) ? booked_q[b][i+1] : 1'b0) || (book && (row == i + 1));
        end
      end
    end
  end

  // round robin turns and port priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        turn_won_q[k] <= '1;
        turn_held_q[k] <= '1;
      end
      port_won_q <= '0;
      priority_q <= '0;
      turn_dropped_q <= '0;
    end else begin
      priority_q <= priority_q + 2'd1;
      port_won_q <= win;
      for (int k = 0; k < NUM_PORTS; k++) begin
        // Only the first drop after a take moves the turn. The arrivals dropped after it were
        // issued later, so each further move would pass over the VCs dropped before it.
        if (take_q[k]) begin
          turn_dropped_q[k] <= 1'b0;
        end else if (drop_q[k]) begin
          turn_dropped_q[k] <= 1'b1;
        end
        if (drop_q[k] && !turn_dropped_q[k]) begin
          for (int v = 0; v < NUM_VC; v++) begin
            turn_won_q[k][v] <= (VC_BITS'(v) >= drop_vc_q[k]);
            turn_held_q[k][v] <= (VC_BITS'(v) >= drop_vc_q[k]);
          end
        end else begin
          for (int v = 0; v < NUM_VC; v++) begin
            turn_won_q[k][v] <= (grant[k] & ((NUM_VC)'(1 << v) - 1'b1)) != '0;
          end
          turn_held_q[k] <= turn_now[k];
        end
      end
    end
  end

  // Free the surplus reset tails once, early in the reset window, for an odd VC count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count_q <= '0;
    end else if (init_count_q != 3'd7) begin
      init_count_q <= init_count_q + 3'd1;
    end
  end

  assign init_free = (init_count_q == 3'd4) && (SURPLUS_FIRST <= SURPLUS_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_free_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        init_free_q[b] <= 1'b0;
        for (int c = SURPLUS_FIRST; c <= SURPLUS_LAST; c++) begin
          if (init_free && (c % NUM_BANKS == b)) begin
            init_free_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  // Drive the frees from the output stage registers. The surplus tails go out on lane 0
  // inside the reset window, where no consumer accept can meet them.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        fs_free_valid[b][k] = port_free_valid[k][b];
        fs_free_index[b][INDEX_BITS*k +: INDEX_BITS] = port_free_index[k];
      end
      fs_free_valid[b][0] = port_free_valid[0][b] || init_free_q[b];
      if (init_free_q != '0) begin
        fs_free_index[b][INDEX_BITS-1:0] = INDEX_BITS'(TAILS_PER_BANK - 1);
      end
    end
  end

  // status outputs
  always_comb begin
    pool_busy = 1'b0;
    for (int v = 0; v < NUM_VC; v++) begin
      vc_port[v] = port_q[v];
      pool_busy = pool_busy || (held_q[v] != '0);
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      pool_busy = pool_busy || (stage_valid[k] != '0) || consk_valid[k] || skid_valid[k];
    end
  end

  // show a port write in its own cycle as it will be decided
  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      vc_port_pending[v] = port_write_hit[v] ? (port_change[v] && engaged[v]) : pending_q[v];
    end
  end

  assign vc_stopped = stopped_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_active[b] = rd_cmd_valid[b] || pr_valid[b] || fs_take[b] || (fs_free_valid[b] != '0);
      bank_active[b] = bank_active[b] || (wr_cmd_valid && (slot_bank(wr_cmd_slot) == 3'(b)));
    end
  end

`ifndef SYNTHESIS
  // the read buses carry exactly the recorded reads
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_check_port
    property north_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        north_valid[k] == stage_valid[k][7];
    endproperty

    assert property (north_matches)
      else $error("port %0d: north_valid does not match the in-flight record", k);

    property north_vc_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        north_valid[k] |-> (north_vc[k] == stage_vc[k][7]);
    endproperty

    assert property (north_vc_matches)
      else $error("port %0d: north_vc does not match the in-flight record", k);

    property pointer_present;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        stage_valid[k][3] && !ret_fresh[k] |-> ptr_valid[slot_bank(ret_slot[k])];
    endproperty

    assert property (pointer_present)
      else $error("port %0d: pointer register not loaded at stage 3", k);

    property in_order;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        arrive_current[k] |-> (arrive_chain[k] == arrive_expected[k]);
    endproperty

    assert property (in_order)
      else $error("port %0d: current arrival out of chain order", k);

    property no_write_meeting;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        win[k] |-> !(alloc_valid && (write_bank == pick_bank[k]));
    endproperty

    assert property (no_write_meeting)
      else $error("port %0d: read issued to bank %0d beside its write", k, pick_bank[k]);

    property return_on_own_port;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        stage_valid[k][3] |-> port_onehot_q[stage_vc[k][3]][k];
    endproperty

    assert property (return_on_own_port)
      else $error("port %0d: pointer returns for a VC of another port", k);

    property win_keeps_rules;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        win[k] == (pick_valid[k] && !lose[k] && !cancel[k]);
    endproperty

    assert property (win_keeps_rules)
      else $error("port %0d: issue decision differs from the bank rules", k);

    property pointer_read_unbooked;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        win[k] && !pick_fresh[k] |-> !booked_q[pick_bank[k]][0];
    endproperty

    assert property (pointer_read_unbooked)
      else $error("port %0d: pointer read on a booked meta SRAM", k);
  end

  // a registered drop names the oldest chain not taken
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_check_drop
    property drop_chain_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        drop_q[k] |-> (drop_chain_q[k] == deliver_chain_q[int'(drop_vc_q[k])]);
    endproperty

    assert property (drop_chain_matches)
      else $error("port %0d: dropped flit is not the oldest one not taken", k);
  end

  // one read per bank per cycle
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check_bank
    logic [2:0] reads;
    logic book_now;
    always_comb begin
      reads = '0;
      book_now = alloc_valid && (write_bank == 3'(b));
      for (int k = 0; k < NUM_PORTS; k++) begin
        reads = reads + 3'(win[k] && (pick_bank[k] == 3'(b)));
        book_now = book_now || (win[k] && pick_fresh[k] && (pick_bank[k] == 3'(b)));
      end
    end

    property single_read;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        reads <= 3'd1;
    endproperty

    assert property (single_read)
      else $error("bank %0d: two reads in one cycle", b);

    if (b >= 2) begin : g_booking
      localparam int ROW = b / 2;
      property single_booking;
        @(posedge clk) disable iff (!rst_n || !port_rst_n)
          book_now |-> !(((ROW < 3) ? booked_q[b][ROW] : 1'b0));
      endproperty

      assert property (single_booking)
        else $error("bank %0d: meta SRAM booked twice", b);
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_check_vc
    property nonempty_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        cur_nonempty[v] == (avail_now[v] != '0);
    endproperty

    assert property (nonempty_matches)
      else $error("VC %0d: prepared nonempty flag differs from the count", v);

    property fresh_slot_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        cur_fresh[v] && !waiting_now[chain_of(v, read_chain_now[v])] |-> (read_slot_q[chain_of(v, read_chain_now[v])] == candidate_slot[v]);
    endproperty

    assert property (fresh_slot_matches)
      else $error("VC %0d: fresh read slot differs from the read pointer", v);

    property take_or_rewind;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        !(take_hit[v] && drop_hit[v]);
    endproperty

    assert property (take_or_rewind)
      else $error("VC %0d: take and rewind in one cycle", v);

    property write_tail_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        write_tail_q[v] == tail_q[chain_of(v, write_chain_q[v])];
    endproperty

    assert property (write_tail_matches)
      else $error("VC %0d: write tail copy differs from the chain table", v);

    property stopped_silent;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        stopped_q[v] |-> !issued[v];
    endproperty

    assert property (stopped_silent)
      else $error("VC %0d: read issued after the VC stopped", v);

    property candidate_matches;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        cur_ready[v] && !cur_fresh[v] && !waiting_now[chain_of(v, read_chain_now[v])] |-> (read_slot_q[chain_of(v, read_chain_now[v])] == candidate_slot[v]);
    endproperty

    assert property (candidate_matches)
      else $error("VC %0d: candidate slot differs from the read pointer", v);

    property read_pointer_arrived;
      @(posedge clk) disable iff (!rst_n || !port_rst_n)
        cur_use_read[v] && !stopped_q[v] |-> !waiting_now[chain_of(v, read_chain_now[v])];
    endproperty

    assert property (read_pointer_arrived)
      else $error("VC %0d: candidate names a read pointer that has not arrived", v);
  end
`endif

endmodule
