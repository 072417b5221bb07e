// Chatham-RXB reference model
package rxb_ref_pkg;
  import rxb_pkg::*;

  localparam int WINDOW = CREDIT_WINDOW;
  localparam int RESERVE_LIMIT = USABLE - NUM_VC * CREDIT_WINDOW;
  localparam real CLOCK_GHZ = 1.0625;

  // configuration opcodes and addresses
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STOPPED = 8'h01;
  localparam logic [7:0] REG_INJECT = 8'h02;
  localparam logic [7:0] REG_CORRECTED = 8'h03;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h04;
  localparam logic [7:0] REG_DROPPED = 8'h05;
  localparam logic [7:0] REG_RESERVE = 8'h10;
  localparam logic [7:0] REG_BORROW = 8'h20;
  localparam logic [7:0] REG_PORT = 8'h30;
  localparam logic [7:0] REG_VCSTATUS = 8'h40;

  // VCSTATUS fields
  localparam int STATUS_PENDING_PORT = 15;
  localparam int STATUS_PENDING_RESERVE = 14;

  // ready patterns of a consumer
  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_ONE_IN,
    READY_GAP_ONE_IN,
    READY_RANDOM,
    READY_SCRIPT
  } ready_mode_t;

  // One flit as sent, or as expected at a consumer. For a configuration
  // request, mask holds the response bits that are compared.
  typedef struct packed {
    logic [511:0] data;
    logic [511:0] mask;
    logic [3:0] vc;
    logic [1:0] kind;
    logic [1:0] err;
    logic forced;
    logic request;
    logic [63:0] tag;
    int sent_cycle;
    int seq;
  } rxb_flit_t;

  // One accepted flit as a bank must store it, with its allocation number since the last reset
  typedef struct packed {
    logic [511:0] data;
    logic [511:0] mask;
    logic [3:0] vc;
    logic [1:0] kind;
    logic [1:0] inject;
    logic light;
    int seq;
    int order;
  } rxb_stored_t;

  // Pool occupancy below which every bank has an offer ready, so that the spare slots of
  // successive allocations come from successive banks
  localparam int ROTATION_HELD = 64;

  // cycle count, advanced by the bench at every rising edge
  int cycle;

  // Clock gate enables, written only by a probe that a build outside sign-off binds into the
  // clock control. Bit b is partition b's gate, bit 8 the core's. probe_edges stays 0 without it.
  int probe_edges;
  logic [8:0] gates_open;

  class rxb_ref_model;

    // link stimulus
    rxb_flit_t link_queue[$];
    bit [15:0] stream_mask;
    int stream_percent;
    int stream_cap;
    int stream_next;
    bit reset_noise;
    bit link_hold;
    int link_credit[NUM_VC];

    // A nonzero credit_delay makes the link spend a batch's credits that many cycles after it,
    // as a link layer with its own round trip does. link_flight holds them until then.
    int link_flight[NUM_VC];
    int credit_delay;
    int credits_granted[NUM_VC];
    int batches;

    // consumer stimulus
    ready_mode_t ready_mode[NUM_PORTS];
    int ready_param[NUM_PORTS];
    bit ready_script[NUM_PORTS][$];

    // Keep each VC's expected flits by sequence number, because the simulator
    // mishandles an array of queues of this struct when NUM_VC is not a power of two.
    rxb_flit_t expect_flits[longint];
    int expect_head[NUM_VC];
    int expect_tail[NUM_VC];
    int accepted[NUM_VC];
    int delivered[NUM_VC];
    int delivered_port[NUM_PORTS];
    int delivered_on[NUM_VC][NUM_PORTS];
    int delivered_total;
    int dropped_sent;
    int last_delivery_cycle[NUM_VC];
    int first_delivery_cycle[NUM_VC];

    // consumer port of each VC, and the bound of an old-port delivery
    int port_now[NUM_VC];
    int port_old[NUM_VC];
    bit port_moving[NUM_VC];
    int port_limit[NUM_VC];
    int port_moves_done[NUM_VC];

    // registers
    int reserve[NUM_VC];
    int borrow[NUM_VC];
    int port_target[NUM_VC];
    int inject;
    int corrected;
    int uncorrectable;
    int dropped;
    bit [15:0] stopped;
    bit [15:0] stop_expected;
    int stop_seq[NUM_VC];
    int share_high[NUM_VC];

    // responses by tag
    logic [31:0] response_value[longint];
    logic [7:0] response_status[longint];
    longint next_tag;

    // errors that a fault hook may cause on any flit
    logic [1:0] tolerate_err;
    int fault_hits;

    // latency
    bit measure_latency;
    int max_latency;
    int latency_limit;

    // flits of one VC in a row on each port, judged while another VC of that port has a backlog
    int streak_vc[NUM_PORTS];
    int streak[NUM_PORTS];
    int streak_limit;
    int streak_backlog;
    int streak_worst;

    // longest run of one port's accepts without a flit of a watched VC
    int gap_port;
    bit [15:0] gap_mask;
    int gap_accepts;
    int gap_mark[NUM_VC];
    int gap_worst;
    int gap_worst_vc;

    // flits accepted and not yet written, by data word 1 (bits [191:128]) or by response tag
    rxb_stored_t pool_data[longint];
    rxb_stored_t pool_response[longint];
    int allocations;
    int pool_writes;
    logic [SLOT_BITS-1:0] chain_tail[NUM_CHAINS];
    int spare_bank[int];
    bit spare_light[int];
    int rotation_pairs;

    int errors;

    // Set every field, because a gate-level run starts the bench's variables at random.
    function new();
      errors = 0;
      next_tag = 1;
      pool_writes = 0;
      rotation_pairs = 0;
      stream_mask = '0;
      stream_percent = 100;
      stream_cap = 0;
      stream_next = 0;
      reset_noise = 0;
      link_hold = 0;
      credit_delay = 0;
      dropped_sent = 0;
      measure_latency = 0;
      max_latency = 0;
      latency_limit = 13;
      streak_limit = 0;
      streak_backlog = 1;
      streak_worst = 0;
      gap_port = -1;
      gap_mask = '0;
      gap_accepts = 0;
      gap_worst = 0;
      gap_worst_vc = -1;
      for (int k = 0; k < NUM_PORTS; k++) begin
        ready_mode[k] = READY_ALWAYS;
        ready_param[k] = 0;
        ready_script[k].delete();
      end
      reset_all();
    endfunction

    // Count a failure. The bench raises $error once, after its verdict line.
    function void fail(string text);
      errors++;
      $display("[%0d] ERROR %s", cycle, text);
    endfunction

    // Clear everything that a reset of the design clears
    function void reset_all();
      link_queue.delete();
      expect_flits.delete();
      for (int v = 0; v < NUM_VC; v++) begin
        expect_head[v] = 0;
        expect_tail[v] = 0;
        accepted[v] = 0;
        delivered[v] = 0;
        link_credit[v] = 0;
        link_flight[v] = 0;
        credits_granted[v] = 0;
        last_delivery_cycle[v] = -1;
        first_delivery_cycle[v] = -1;
        for (int k = 0; k < NUM_PORTS; k++) delivered_on[v][k] = 0;
        reserve[v] = RESERVE_DEFAULT;
        borrow[v] = BORROW_DEFAULT;
        port_target[v] = v % NUM_PORTS;
        port_now[v] = v % NUM_PORTS;
        port_old[v] = v % NUM_PORTS;
        port_moving[v] = 0;
        port_limit[v] = 0;
        port_moves_done[v] = 0;
        stop_seq[v] = 1 << 30;
        share_high[v] = RESERVE_DEFAULT + BORROW_DEFAULT;
      end
      tolerate_err = 2'b00;
      fault_hits = 0;
      delivered_total = 0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        delivered_port[k] = 0;
        streak_vc[k] = -1;
        streak[k] = 0;
      end
      inject = 0;
      corrected = 0;
      uncorrectable = 0;
      dropped = 0;
      stopped = '0;
      stop_expected = '0;
      batches = 0;
      response_value.delete();
      response_status.delete();
      pool_data.delete();
      pool_response.delete();
      allocations = 0;
      for (int c = 0; c < NUM_CHAINS; c++) chain_tail[c] = initial_tail(c);
      spare_bank.delete();
      spare_light.delete();
    endfunction

    // Read or write one register as the decoder does
    function void register_access(input logic [7:0] opcode, input logic [7:0] address,
                                   input logic [31:0] value, output logic [7:0] status,
                                   output logic [31:0] result, output bit exact);
      int v;
      int sum;
      bit known;
      status = 8'd0;
      result = 32'd0;
      exact = 1;
      v = int'(address[3:0]);
      known = 1;
      case (address[7:4])
        4'h0: known = (address <= REG_DROPPED);
        4'h1, 4'h2, 4'h3, 4'h4: known = (v < NUM_VC);
        default: known = 0;
      endcase

      if (!known) begin
        status = 8'd1;
        return;
      end
      if (opcode != OP_READ && opcode != OP_WRITE) begin
        status = 8'd1;
        exact = 0;
        return;
      end

      // apply a write
      if (opcode == OP_WRITE) begin
        case (address[7:4])
          4'h0: begin
            if (address == REG_INJECT) inject = int'(value[1:0]);
            if (address == REG_CORRECTED) corrected = 0;
            if (address == REG_UNCORRECTABLE) uncorrectable = 0;
            if (address == REG_DROPPED) dropped = 0;
          end
          4'h1: begin
            sum = 0;
            for (int i = 0; i < NUM_VC; i++) sum += (i == v) ? int'(value[10:0]) : reserve[i];
            if (sum > RESERVE_LIMIT || (v == 0 && int'(value[10:0]) < RESERVE_VC0_MIN)) status = 8'd2;
            else reserve[v] = int'(value[10:0]);
          end
          4'h2: borrow[v] = int'(value[10:0]);
          4'h3: begin
            if (int'(value[1:0]) != port_target[v]) begin
              port_old[v] = port_now[v];
              port_moving[v] = (int'(value[1:0]) != port_now[v]);
              port_limit[v] = accepted[v];
              port_now[v] = int'(value[1:0]);
            end
            port_target[v] = int'(value[1:0]);
          end
          default: ;
        endcase
      end

      // Keep the highest share, because a lower one takes back no credit.
      if (reserve[v] + borrow[v] > share_high[v]) share_high[v] = reserve[v] + borrow[v];

      // value after the operation
      case (address[7:4])
        4'h0: begin
          case (address)
            REG_ID: result = {16'h5258, 8'h01, 8'(NUM_VC)};
            REG_STOPPED: result = 32'(stopped);
            REG_INJECT: result = 32'(inject);
            REG_CORRECTED: result = 32'(corrected);
            REG_UNCORRECTABLE: result = 32'(uncorrectable);
            REG_DROPPED: result = 32'(dropped);
            default: ;
          endcase
        end
        4'h1: result = 32'(reserve[v]);
        4'h2: result = 32'(borrow[v]);
        4'h3: result = 32'(port_target[v]);
        4'h4: result = 32'(accepted[v] - delivered[v]);
        default: ;
      endcase
    endfunction

    // Decide what the design does with a flit that the link sends now
    function void link_sent(input rxb_flit_t flit);
      rxb_flit_t expected;
      rxb_stored_t stored;
      logic [1:0] injected;
      logic [7:0] status;
      logic [31:0] result;
      bit exact;
      int v;
      v = int'(flit.vc);
      injected = 2'b00;

      // drop without credit or on a VC that does not exist
      if (v >= NUM_VC || link_credit[v] == 0) begin
        if (!flit.forced) fail($sformatf("link sent on VC %0d without credit", v));
        dropped++;
        dropped_sent++;
        return;
      end
      link_credit[v]--;
      accepted[v]++;
      expected = flit;
      expected.sent_cycle = cycle;
      expected.seq = accepted[v];

      // build the response of a configuration request
      if (v == 0) begin
        register_access(flit.data[7:0], flit.data[15:8], flit.data[63:32], status, result, exact);
        expected.data = '0;
        expected.data[7:0] = flit.data[7:0] | 8'h80;
        expected.data[15:8] = flit.data[15:8];
        expected.data[23:16] = status;
        expected.data[63:32] = result;
        expected.data[127:64] = flit.data[127:64];
        expected.mask = '1;
        expected.mask[63:32] = flit.mask[63:32];
        if (!exact) expected.mask[63:32] = '0;
        expected.err = 2'b00;
        expected.request = 1;
        expected.tag = flit.data[127:64];
      end else begin
        expected.request = 0;
        expected.mask = '1;
        expected.err = 2'b00;
        if (inject != 0) begin
          expected.err = (inject == 2) ? 2'b10 : 2'b01;
          injected = 2'(inject);
          inject = 0;
        end
        if (flit.err != 2'b00) expected.err = flit.err;
      end
      expect_flits[expect_key(v, expect_tail[v])] = expected;
      expect_tail[v]++;

      // the write that the pool owes for this flit
      allocations++;
      stored.data = expected.data;
      stored.mask = expected.mask;
      stored.vc = flit.vc;
      stored.kind = flit.kind;
      stored.inject = injected;
      stored.light = (committed_flits() < ROTATION_HELD);
      stored.seq = expected.seq;
      stored.order = allocations;
      if (v == 0) pool_response[longint'(expected.data[127:64])] = stored;
      else pool_data[longint'(expected.data[191:128])] = stored;
    endfunction

    // Check one write of a bank's five SRAMs against the flit it must hold. The meta word holds
    // the VC in [52:49], the type in [48:47], the next pointer in [46:36] and zeros in [63:60].
    // The slot is the tail of the flit's chain, the next pointer the spare slot that becomes its
    // new tail, and while the pool is nearly empty each allocation's spare comes from the bank
    // after the previous one's.
    function void pool_write(input int bank, input logic [7:0] index, input logic [511:0] data,
                             input logic [63:0] meta);
      rxb_stored_t stored;
      logic [511:0] flip;
      logic [SLOT_BITS-1:0] slot;
      logic [SLOT_BITS-1:0] next;
      int chain;
      string what;

      pool_writes++;
      slot = {3'(bank), index};
      what = $sformatf("bank %0d index %0d", bank, index);

      // find the flit by its data
      if (data[511:128] == '0) begin
        if (!pool_response.exists(longint'(data[127:64]))) begin
          fail($sformatf("%s: written with a response to no accepted request (tag %0d)", what, data[127:64]));
          return;
        end
        stored = pool_response[longint'(data[127:64])];
        pool_response.delete(longint'(data[127:64]));
      end else begin
        if (!pool_data.exists(longint'(data[191:128]))) begin
          fail($sformatf("%s: written with a flit that was never accepted or is written twice", what));
          return;
        end
        stored = pool_data[longint'(data[191:128])];
        pool_data.delete(longint'(data[191:128]));
      end
      what = $sformatf("%s: VC %0d flit %0d", what, stored.vc, stored.seq);

      // data words, with an injected data error
      flip = '0;
      if (stored.inject == 2'b01) flip[0] = 1'b1;
      if (stored.inject == 2'b10) flip[1:0] = 2'b11;
      if (((data ^ stored.data ^ flip) & stored.mask) != '0) fail($sformatf("%s: data words differ from the flit", what));

      // meta fields
      if (meta[63:60] != 4'b0000) fail($sformatf("%s: meta bits [63:60] are %b", what, meta[63:60]));
      if (meta[52:49] != stored.vc) fail($sformatf("%s: meta word holds VC %0d", what, meta[52:49]));
      if (meta[48:47] != stored.kind) fail($sformatf("%s: meta word holds type %0d, expected %0d", what, meta[48:47], stored.kind));

      // slot and next pointer of the chain, undoing an injected pointer error
      chain = 4 * int'(stored.vc) + (stored.seq - 1) % 4;
      if (slot != chain_tail[chain])
        fail($sformatf("%s: written in slot %0d, the tail of chain %0d is %0d", what, slot, chain, chain_tail[chain]));
      next = meta[46:36];
      if (stored.inject == 2'b11) next[0] = !next[0];
      chain_tail[chain] = next;

      // bank of each allocation's spare slot
      spare_bank[stored.order] = int'(slot_bank(next));
      spare_light[stored.order] = stored.light;
      rotation_step(stored.order - 1);
      rotation_step(stored.order);
    endfunction

    // Check the spare of allocation order + 1 against that of allocation order
    function void rotation_step(input int order);
      int expected;
      if (!spare_bank.exists(order) || !spare_bank.exists(order + 1)) return;
      if (!spare_light[order] || !spare_light[order + 1]) return;
      rotation_pairs++;
      expected = (spare_bank[order] + 1) % NUM_BANKS;
      if (spare_bank[order + 1] != expected)
        fail($sformatf("allocation %0d took its spare slot from bank %0d after bank %0d, expected bank %0d",
                       order + 1, spare_bank[order + 1], spare_bank[order], expected));
    endfunction

    // Flits accepted since the last reset and not yet written
    function int pool_owed();
      return pool_data.num() + pool_response.num();
    endfunction

    // Check one flit accepted by consumer port
    function void deliver(input int port, input logic [3:0] vc, input logic [1:0] kind,
                          input logic [511:0] data, input logic [1:0] err);
      rxb_flit_t expected;
      int v;
      int latency;
      v = int'(vc);
      delivered_port[port]++;
      delivered_total++;
      if (v >= NUM_VC) begin
        fail($sformatf("port %0d delivered VC %0d", port, v));
        return;
      end
      if (owed(v) == 0) begin
        fail($sformatf("port %0d delivered an unexpected flit of VC %0d", port, v));
        return;
      end
      expected = expect_flits[expect_key(v, expect_head[v])];
      expect_flits.delete(expect_key(v, expect_head[v]));
      expect_head[v]++;
      delivered[v]++;
      delivered_on[v][port]++;
      if (stop_expected[v] && expected.seq > stop_seq[v])
        fail($sformatf("VC %0d delivered flit %0d after its chain broke at flit %0d", v, expected.seq, stop_seq[v]));
      if (first_delivery_cycle[v] < 0) first_delivery_cycle[v] = cycle;
      last_delivery_cycle[v] = cycle;

      // port of the VC
      if (port_moving[v]) begin
        if (port == port_now[v]) port_moving[v] = 0;
        else if (port != port_old[v]) fail($sformatf("VC %0d flit %0d on port %0d, expected %0d or %0d",
                                                     v, expected.seq, port, port_old[v], port_now[v]));
        else if (expected.seq > port_limit[v]) fail($sformatf("VC %0d flit %0d sent after its port change came on old port %0d",
                                                             v, expected.seq, port));
        if (!port_moving[v]) port_moves_done[v]++;
      end else if (port != port_now[v]) begin
        fail($sformatf("VC %0d flit %0d on port %0d, expected port %0d", v, expected.seq, port, port_now[v]));
      end

      // fairness among the VCs of the port
      if (streak_vc[port] == v) begin
        streak[port]++;
      end else begin
        streak_vc[port] = v;
        streak[port] = 1;
      end
      if (streak_limit != 0 && streak[port] > streak_limit) begin
        for (int u = 0; u < NUM_VC; u++) begin
          if (u != v && port_now[u] == port && !port_moving[u] && !stop_expected[u] && held(u) >= streak_backlog) begin
            fail($sformatf("port %0d delivered %0d flits of VC %0d in a row while VC %0d holds %0d",
                           port, streak[port], v, u, held(u)));
            streak_limit = 0;
          end
        end
      end
      if (streak_limit != 0 && streak[port] > streak_worst) streak_worst = streak[port];

      // accepts of the watched port since each watched VC's last flit
      if (port == gap_port) begin
        gap_accepts++;
        for (int u = 0; u < NUM_VC; u++) begin
          if (!gap_mask[u]) continue;
          if (u == v) begin
            gap_mark[u] = gap_accepts;
          end else if (gap_accepts - gap_mark[u] > gap_worst) begin
            gap_worst = gap_accepts - gap_mark[u];
            gap_worst_vc = u;
          end
        end
      end

      // tag and data
      if (kind !== expected.kind) fail($sformatf("VC %0d flit %0d type %0d, expected %0d", v, expected.seq, kind, expected.kind));
      if (err !== expected.err) begin
        if (expected.err == 2'b00 && tolerate_err != 2'b00 && err === tolerate_err) begin
          fault_hits++;
          expected.err = err;
        end else begin
          fail($sformatf("VC %0d flit %0d err %b, expected %b", v, expected.seq, err, expected.err));
        end
      end
      if (!expected.err[1] && ((data ^ expected.data) & expected.mask) != '0)
        fail($sformatf("VC %0d flit %0d data differs: got %h expected %h", v, expected.seq, data[127:0], expected.data[127:0]));
      if (expected.err[0]) corrected++;
      if (expected.err[1]) uncorrectable++;

      // configuration response
      if (expected.request) begin
        response_value[expected.tag] = data[63:32];
        response_status[expected.tag] = data[23:16];
      end

      // latency
      latency = cycle - expected.sent_cycle;
      if (measure_latency) begin
        if (latency > max_latency) max_latency = latency;
        if (latency > latency_limit) fail($sformatf("VC %0d flit %0d latency %0d cycles", v, expected.seq, latency));
      end
    endfunction


    // Start watching a port's accepts for runs without a flit of the given VCs
    function void gap_start(input int port, input bit [15:0] mask);
      gap_port = port;
      gap_mask = mask;
      gap_accepts = 0;
      gap_worst = 0;
      gap_worst_vc = -1;
      for (int u = 0; u < NUM_VC; u++) gap_mark[u] = 0;
    endfunction

    // Total of slots that the pool holds or has promised
    function int committed();
      int sum;
      sum = 0;
      for (int v = 0; v < NUM_VC; v++) sum += (accepted[v] - delivered[v]) + link_credit[v] + link_flight[v];
      return sum;
    endfunction

    function int held(input int v);
      return accepted[v] - delivered[v];
    endfunction

    function int committed_flits();
      int sum;
      sum = 0;
      for (int v = 0; v < NUM_VC; v++) sum += held(v);
      return sum;
    endfunction

    function longint expect_key(input int v, input int position);
      return (longint'(v) << 32) | longint'(position);
    endfunction

    function int owed(input int v);
      return expect_tail[v] - expect_head[v];
    endfunction

    // Check the credit rule as seen from outside
    function void check_credits();
      int limit;
      int credit;
      if (committed() > USABLE) fail($sformatf("%0d slots held or credited, pool holds %0d", committed(), USABLE));
      for (int v = 0; v < NUM_VC; v++) begin
        credit = link_credit[v] + link_flight[v];
        if (credit > WINDOW) fail($sformatf("VC %0d holds %0d credits, window is %0d", v, credit, WINDOW));
        limit = (share_high[v] < WINDOW) ? WINDOW : share_high[v];
        if (stop_expected[v] == 0 && held(v) + credit > limit)
          fail($sformatf("VC %0d holds %0d slots and credits over its limit %0d", v, held(v) + credit, limit));
      end
    endfunction

    // Credits that an idle VC holds once its batches are done
    function int full_credit(input int v);
      int share;
      share = reserve[v] + borrow[v];
      return (share < WINDOW) ? share : WINDOW;
    endfunction

    function int outstanding();
      int sum;
      sum = link_queue.size();
      for (int v = 0; v < NUM_VC; v++) if (!stop_expected[v]) sum += owed(v);
      return sum;
    endfunction

    // Next VC of the stream that may send now
    function int stream_pick();
      for (int i = 0; i < 16; i++) begin
        int v;
        v = (stream_next + i) % NUM_VC;
        if (stream_mask[v] && link_credit[v] > 0 && (stream_cap == 0 || held(v) < stream_cap)) begin
          stream_next = (v + 1) % NUM_VC;
          return v;
        end
      end
      return -1;
    endfunction

  endclass

  rxb_ref_model model;

endpackage
