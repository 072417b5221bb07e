// Core unit testbench
module tb_core;
  import rxb_pkg::*;

  localparam int RING = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_rst_n;
  assign port_rst_n = rst_n;
  logic window = 1'b1;

  logic alloc_valid;
  vc_t alloc_vc;
  logic [NUM_VC-1:0] port_wr_hit = '0;
  logic [1:0] port_wr_value = '0;

  logic [NUM_BANKS-1:0] ptr_valid;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] ptr_next;
  logic [NUM_BANKS-1:0] ptr_err;
  logic [NUM_BANKS-1:0] fs_offer_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] fs_offer_index;
  logic [NUM_PORTS-1:0] north_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] north_data;
  logic [NUM_PORTS-1:0][VC_BITS-1:0] north_vc;
  logic [NUM_PORTS-1:0][TYPE_BITS-1:0] north_type;
  logic [NUM_PORTS-1:0][1:0] north_err;
  logic [NUM_PORTS-1:0] consk_ready;

  logic wr_cmd_valid;
  slot_t wr_cmd_slot;
  slot_t wr_cmd_next;
  logic [NUM_BANKS-1:0] rd_cmd_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_cmd_index;
  logic [NUM_BANKS-1:0][1:0] rd_cmd_bus;
  logic [NUM_BANKS-1:0] rd_cmd_fresh;
  logic [NUM_BANKS-1:0] pr_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] pr_index;
  logic [NUM_BANKS-1:0] fs_take;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] fs_free_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS*INDEX_BITS-1:0] fs_free_index;
  logic [NUM_PORTS-1:0] consk_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] consk_data;
  logic [NUM_PORTS-1:0][VC_BITS-1:0] consk_vc;
  logic [NUM_PORTS-1:0][TYPE_BITS-1:0] consk_type;
  logic [NUM_PORTS-1:0][1:0] consk_err;
  logic [NUM_PORTS-1:0] accept_valid;
  logic [NUM_PORTS-1:0][VC_BITS-1:0] accept_vc;
  logic [NUM_VC-1:0][1:0] vc_port;
  logic [NUM_VC-1:0] vc_port_pending;
  logic [NUM_VC-1:0] vc_stopped;
  logic [NUM_BANKS-1:0] bank_active;
  logic pool_busy;

  rxb_core dut (.*);

  always #5 clk = !clk;

  // test controls, changed on the falling edge
  int alloc_mode;
  int alloc_percent;
  int alloc_first_vc;
  int alloc_vc_count;
  int alloc_stride;
  int preload_left [NUM_VC];
  int ready_mode [NUM_PORTS];
  int ready_percent [NUM_PORTS];
  int ready_period [NUM_PORTS];
  int gap_edge [NUM_PORTS];
  int gap_length [NUM_PORTS];
  int capacity;
  bit only_bank0;
  int steer_bank;
  bit inject_pointer_error;
  int inject_bank;
  bit skip_pool_check;
  int skip_vc;

  // model and scoreboard state
  int edge_now;
  int errors;
  int sent [NUM_VC];
  int received [NUM_VC];
  int allocated;
  int freed_usable;
  int freed_ring [RING];
  int alloc_chain_ring [RING];
  logic [31:0] alloc_tag_ring [RING];
  logic [1:0] tb_write_chain [NUM_VC];
  slot_t tb_tail [NUM_CHAINS];
  logic [31:0] mem_tag [NUM_BANKS][256];
  slot_t mem_next [NUM_BANKS][256];
  int mem_edge [NUM_BANKS][256];
  bit live [NUM_BANKS][256];
  bit map [NUM_BANKS][256];
  int outstanding [NUM_BANKS];
  bit take_q [NUM_BANKS];
  logic [NUM_PORTS-1:0] free_valid_q [NUM_BANKS];
  logic [NUM_PORTS*INDEX_BITS-1:0] free_index_q [NUM_BANKS];
  int meta_ops [RING][NUM_BANKS];
  int data_ops [RING][NUM_BANKS];
  bit write_ev [RING][NUM_BANKS];
  int write_index [RING][NUM_BANKS];
  slot_t write_next [RING][NUM_BANKS];
  logic [31:0] write_tag [RING][NUM_BANKS];
  bit read_ev [RING][NUM_BANKS];
  int read_index [RING][NUM_BANKS];
  int read_bus [RING][NUM_BANKS];
  int read_target [RING][NUM_BANKS];
  bit pointer_ev [RING][NUM_BANKS];
  int pointer_index [RING][NUM_BANKS];
  bit pointer_out [RING][NUM_BANKS];
  slot_t pointer_value [RING][NUM_BANKS];
  bit north_ev [RING][NUM_PORTS];
  logic [31:0] north_tag [RING][NUM_PORTS];

  // measurements
  int accepts [NUM_PORTS];
  int last_accept [NUM_PORTS];
  int first_accept [NUM_PORTS];
  int interval_hist [NUM_PORTS][4];
  int vc_last [NUM_VC];
  int vc_max_wait [NUM_VC];
  int latency_max;
  int latency_min;
  int alloc_edge [NUM_VC][int];
  int drops;
  int discarded;
  int booking_cancels;
  int row3_cancels;
  int fresh_reads;
  int rewind_take_before;
  int rewind_take_other;
  int rewind_return;
  int rewind_issue;
  int rewind_alloc;

  function automatic int row_of(input int bank);
    return bank / 2;
  endfunction

  function automatic logic [31:0] tag_of(input int vc, input int seq);
    return {8'(vc), 24'(seq)};
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR edge %0d: %s", edge_now, text);
    end
  endfunction

  function automatic int tb_next_bank(input int vc);
    return int'(slot_bank(tb_tail[4 * vc + int'(tb_write_chain[vc])]));
  endfunction

  // choose the VC of the next flit, or -1
  function automatic int choose_vc();
    int choice;
    choice = -1;
    if (alloc_mode == 1) begin
      for (int v = 0; v < NUM_VC; v++) begin
        if (choice < 0 && preload_left[v] > 0) begin
          choice = v;
        end
      end
    end else if (alloc_mode == 2) begin
      if ($urandom_range(99) < alloc_percent) begin
        choice = alloc_first_vc + $urandom_range(alloc_vc_count - 1);
      end
    end else if (alloc_mode == 3) begin
      for (int n = 0; n < alloc_vc_count; n++) begin
        if (choice < 0 && tb_next_bank(alloc_first_vc + n * alloc_stride) == steer_bank) begin
          choice = alloc_first_vc + n * alloc_stride;
        end
      end
      if (choice < 0 && $urandom_range(99) < alloc_percent) begin
        choice = alloc_first_vc + alloc_stride * $urandom_range(alloc_vc_count - 1);
      end
    end
    return choice;
  endfunction

  function automatic bit ready_of(input int k);
    case (ready_mode[k])
      0: return 1'b0;
      1: return 1'b1;
      2: return ($urandom_range(99) < ready_percent[k]);
      3: return ((edge_now % ready_period[k]) == 0);
      4: return !((edge_now >= gap_edge[k]) && (edge_now < gap_edge[k] + gap_length[k]));
      default: return 1'b1;
    endcase
  endfunction

  // reset the model
  task automatic model_reset();
    edge_now = 0;
    allocated = 0;
    freed_usable = 0;
    drops = 0;
    discarded = 0;
    booking_cancels = 0;
    row3_cancels = 0;
    fresh_reads = 0;
    rewind_take_before = 0;
    rewind_take_other = 0;
    rewind_return = 0;
    rewind_issue = 0;
    rewind_alloc = 0;
    latency_max = 0;
    latency_min = 1000;
    for (int v = 0; v < NUM_VC; v++) begin
      sent[v] = 0;
      received[v] = 0;
      tb_write_chain[v] = '0;
      vc_last[v] = 0;
      vc_max_wait[v] = 0;
      alloc_edge[v].delete();
    end
    for (int c = 0; c < NUM_CHAINS; c++) begin
      tb_tail[c] = initial_tail(c);
    end
    for (int i = 0; i < RING; i++) begin
      freed_ring[i] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        meta_ops[i][b] = 0;
        data_ops[i][b] = 0;
        write_ev[i][b] = 0;
        read_ev[i][b] = 0;
        pointer_ev[i][b] = 0;
        pointer_out[i][b] = 0;
      end
      for (int k = 0; k < NUM_PORTS; k++) begin
        north_ev[i][k] = 0;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      outstanding[b] = 0;
      take_q[b] = 0;
      free_valid_q[b] = '0;
      for (int i = 0; i < 256; i++) begin
        map[b][i] = (i >= TAILS_PER_BANK) && (!only_bank0 || b == 0);
        live[b][i] = 0;
      end
    end
    for (int k = 0; k < NUM_PORTS; k++) begin
      accepts[k] = 0;
      last_accept[k] = -1;
      first_accept[k] = -1;
      for (int i = 0; i < 4; i++) begin
        interval_hist[k][i] = 0;
      end
    end
  endtask

  // schedule a bank operation and check the single SRAM port
  function automatic void book(input int at_edge, input int bank, input bit meta, input bit data, input string what);
    if (meta) begin
      meta_ops[at_edge % RING][bank]++;
      if (meta_ops[at_edge % RING][bank] > 1) begin
        fail($sformatf("bank %0d meta SRAM used twice at edge %0d (%s)", bank, at_edge, what));
      end
    end
    if (data) begin
      data_ops[at_edge % RING][bank]++;
      if (data_ops[at_edge % RING][bank] > 1) begin
        fail($sformatf("bank %0d data SRAMs used twice at edge %0d (%s)", bank, at_edge, what));
      end
    end
  endfunction

  // banks, stations, consumers and link, one edge at a time
  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
      alloc_valid <= 1'b0;
      alloc_vc <= '0;
      consk_ready <= '0;
      ptr_valid <= '0;
      ptr_err <= '0;
      north_valid <= '0;
      fs_offer_valid <= '0;
    end else begin
      int now;
      edge_now++;
      now = edge_now;

      // coverage probes
      for (int v = 0; v < NUM_VC; v++) begin
        if (dut.drop_hit[v]) begin
          for (int k = 0; k < NUM_PORTS; k++) begin
            if (dut.take_q[k] && dut.take_vc_q[k] != v) begin
              rewind_take_other++;
            end
            if (dut.stage_valid[k][3] && dut.stage_vc[k][3] == v && dut.ret_current[k]) begin
              rewind_return++;
            end
          end
          if (dut.issued[v]) begin
            rewind_issue++;
          end
          if (dut.alloc_hit[v]) begin
            rewind_alloc++;
          end
        end
      end
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (dut.drop[k] && dut.take_q[k] && dut.take_vc_q[k] == dut.stage_vc[k][7]) begin
          rewind_take_before++;
        end
        if (dut.drop[k]) begin
          drops++;
        end
        if (dut.win[k] && dut.pick_late[k] && dut.returned_err[k]) begin
          discarded++;
        end
        if (dut.pick_valid[k] && !dut.pick_fresh[k] && dut.booked_q[dut.pick_bank[k]][0] && !dut.lose[k]) begin
          booking_cancels++;
          if (dut.pick_bank[k] >= 6) begin
            row3_cancels++;
          end
        end
      end

      // write command, station 0 loaded at the previous edge
      if (wr_cmd_valid) begin
        int b;
        int r;
        int chain;
        b = int'(slot_bank(wr_cmd_slot));
        r = row_of(b);
        chain = alloc_chain_ring[(now - 2) % RING];
        if (wr_cmd_slot != tb_tail[chain]) begin
          fail($sformatf("write slot %h is not the tail %h of chain %0d", wr_cmd_slot, tb_tail[chain], chain));
        end
        tb_tail[chain] = wr_cmd_next;
        if (map[b][wr_cmd_slot[7:0]] || live[b][wr_cmd_slot[7:0]]) begin
          fail($sformatf("write to slot %h that is free (%0d) or holds a flit (%0d), chain %0d", wr_cmd_slot, map[b][wr_cmd_slot[7:0]], live[b][wr_cmd_slot[7:0]], chain));
        end
        book(now + 1 + r, b, 1, 1, "write");
        write_ev[(now + 1 + r) % RING][b] = 1;
        write_index[(now + 1 + r) % RING][b] = int'(wr_cmd_slot[7:0]);
        write_next[(now + 1 + r) % RING][b] = wr_cmd_next;
        write_tag[(now + 1 + r) % RING][b] = alloc_tag_ring[(now - 2) % RING];
      end

      // read and pointer commands from the issue register
      for (int b = 0; b < NUM_BANKS; b++) begin
        int r;
        r = row_of(b);
        if (rd_cmd_valid[b]) begin
          book(now + 1 + r, b, rd_cmd_fresh[b], 1, "read");
          if (rd_cmd_fresh[b]) begin
            fresh_reads++;
          end
          read_ev[(now + 1 + r) % RING][b] = 1;
          read_index[(now + 1 + r) % RING][b] = int'(rd_cmd_index[b]);
          read_bus[(now + 1 + r) % RING][b] = int'(rd_cmd_bus[b]);
          read_target[(now + 1 + r) % RING][b] = now + 6;
          if (rd_cmd_fresh[b] == pr_valid[b]) begin
            fail($sformatf("bank %0d: pointer read and fresh flag disagree", b));
          end
        end else if (pr_valid[b]) begin
          fail($sformatf("bank %0d: pointer read without a data read", b));
        end
        if (pr_valid[b]) begin
          book(now + 1, b, 1, 0, "pointer");
          pointer_ev[(now + 1) % RING][b] = 1;
          pointer_index[(now + 1) % RING][b] = int'(pr_index[b]);
        end
      end

      // SRAM operations at this edge
      for (int b = 0; b < NUM_BANKS; b++) begin
        int i;
        int e;
        e = now % RING;
        if (read_ev[e][b]) begin
          int k;
          i = read_index[e][b];
          k = read_bus[e][b];
          if (!live[b][i] || mem_edge[b][i] >= now) begin
            fail($sformatf("bank %0d index %0d read before its write", b, i));
          end
          if (north_ev[read_target[e][b] % RING][k]) begin
            fail($sformatf("bus %0d collision", k));
          end
          north_ev[read_target[e][b] % RING][k] = 1;
          north_tag[read_target[e][b] % RING][k] = mem_tag[b][i];
          read_ev[e][b] = 0;
        end
        if (pointer_ev[e][b]) begin
          i = pointer_index[e][b];
          if (!live[b][i] || mem_edge[b][i] >= now) begin
            fail($sformatf("bank %0d index %0d pointer read before its write", b, i));
          end
          pointer_out[(now + 1) % RING][b] = 1;
          pointer_value[(now + 1) % RING][b] = mem_next[b][i];
          pointer_ev[e][b] = 0;
        end
        if (write_ev[e][b]) begin
          i = write_index[e][b];
          mem_tag[b][i] = write_tag[e][b];
          mem_next[b][i] = write_next[e][b];
          mem_edge[b][i] = now;
          live[b][i] = 1;
          write_ev[e][b] = 0;
        end
        meta_ops[e][b] = 0;
        data_ops[e][b] = 0;
      end

      // pointer registers
      for (int b = 0; b < NUM_BANKS; b++) begin
        ptr_valid[b] <= pointer_out[now % RING][b];
        ptr_next[b] <= pointer_value[now % RING][b];
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        ptr_err[b] <= pointer_out[now % RING][b] && inject_pointer_error && (b == inject_bank);
        if (pointer_out[now % RING][b] && inject_pointer_error && (b == inject_bank)) begin
          inject_pointer_error = 0;
        end
        pointer_out[now % RING][b] = 0;
      end

      // row 3 bus stations
      for (int k = 0; k < NUM_PORTS; k++) begin
        logic [31:0] tag;
        tag = north_tag[now % RING][k];
        north_valid[k] <= north_ev[now % RING][k];
        north_data[k] <= {16{tag}};
        north_vc[k] <= tag[27:24];
        north_type[k] <= tag[1:0];
        north_err[k] <= '0;
        north_ev[now % RING][k] = 0;
      end

      // free maps
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit room;
        int free_count;
        int picks [$];
        int count_freed;
        room = (outstanding[b] < OFFER_DEPTH) || take_q[b];
        picks.delete();
        for (int i = 0; i < 256; i++) begin
          if (map[b][i]) begin
            picks.push_back(i);
          end
        end
        free_count = picks.size();
        count_freed = 0;
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (free_valid_q[b][k]) begin
            int i;
            i = int'(free_index_q[b][INDEX_BITS*k +: INDEX_BITS]);
            if (!live[b][i] && !(i == TAILS_PER_BANK - 1)) begin
              fail($sformatf("bank %0d index %0d freed without a flit", b, i));
            end
            if (map[b][i]) begin
              fail($sformatf("bank %0d index %0d freed while free", b, i));
            end
            // surplus reset tails were never credited
            if (live[b][i]) begin
              count_freed++;
            end
            live[b][i] = 0;
          end
        end
        if (room && free_count > 0) begin
          int pick;
          pick = picks[$urandom_range(free_count - 1)];
          map[b][pick] = 0;
          fs_offer_valid[b] <= 1'b1;
          fs_offer_index[b] <= 8'(pick);
          outstanding[b] = outstanding[b] + 1;
        end else begin
          fs_offer_valid[b] <= 1'b0;
        end
        if (take_q[b]) begin
          outstanding[b] = outstanding[b] - 1;
        end
        for (int k = 0; k < NUM_PORTS; k++) begin
          if (free_valid_q[b][k]) begin
            map[b][int'(free_index_q[b][INDEX_BITS*k +: INDEX_BITS])] = 1;
          end
        end
        freed_ring[(now + 5) % RING] += count_freed;
        take_q[b] = fs_take[b];
        free_valid_q[b] = fs_free_valid[b];
        free_index_q[b] = fs_free_index[b];
      end

      // the link may use a freed slot five cycles after the bank reports it
      freed_usable += freed_ring[now % RING];
      freed_ring[now % RING] = 0;

      // consumers
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (consk_valid[k] && consk_ready[k] && !window) begin
          logic [31:0] tag;
          int v;
          int seq;
          tag = consk_data[k][31:0];
          v = int'(consk_vc[k]);
          seq = int'(tag[23:0]);
          if (consk_data[k] != {16{tag}}) begin
            fail($sformatf("port %0d: data corrupted", k));
          end
          if (int'(tag[31:24]) != v) begin
            fail($sformatf("port %0d: VC %0d carries a flit of VC %0d", k, v, tag[31:24]));
          end else if (seq != received[v]) begin
            fail($sformatf("port %0d VC %0d: got flit %0d, expected %0d", k, v, seq, received[v]));
            received[v] = seq + 1;
          end else begin
            received[v]++;
          end
          if (alloc_edge[v].exists(seq)) begin
            int latency;
            latency = now - alloc_edge[v][seq];
            latency_max = (latency > latency_max) ? latency : latency_max;
            latency_min = (latency < latency_min) ? latency : latency_min;
            alloc_edge[v].delete(seq);
          end
          if (vc_last[v] != 0 && now - vc_last[v] > vc_max_wait[v]) begin
            vc_max_wait[v] = now - vc_last[v];
          end
          vc_last[v] = now;
          if (last_accept[k] >= 0) begin
            int gap;
            gap = now - last_accept[k];
            interval_hist[k][(gap > 3) ? 3 : gap]++;
          end else begin
            first_accept[k] = now;
          end
          last_accept[k] = now;
          accepts[k]++;
        end
      end

      // link
      begin
        int v;
        v = -1;
        if (!window && (allocated - freed_usable) < capacity) begin
          v = choose_vc();
        end
        if (v >= 0) begin
          alloc_valid <= 1'b1;
          alloc_vc <= VC_BITS'(v);
          alloc_tag_ring[now % RING] = tag_of(v, sent[v]);
          alloc_chain_ring[now % RING] = 4 * v + int'(tb_write_chain[v]);
          alloc_edge[v][sent[v]] = now;
          tb_write_chain[v]++;
          sent[v]++;
          allocated++;
          if (alloc_mode == 1) begin
            preload_left[v]--;
          end
        end else begin
          alloc_valid <= 1'b0;
        end
      end

      for (int k = 0; k < NUM_PORTS; k++) begin
        consk_ready[k] <= ready_of(k);
      end
    end
  end

  // test sequencing
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_ready(input int mode);
    for (int k = 0; k < NUM_PORTS; k++) begin
      ready_mode[k] = mode;
      ready_percent[k] = 50;
      ready_period[k] = 4;
      gap_edge[k] = 0;
      gap_length[k] = 0;
    end
  endtask

  task automatic start(input string name, input bit bank0);
    $display("[%0t] test %s", $time, name);
    @(negedge clk);
    only_bank0 = bank0;
    inject_pointer_error = 0;
    skip_pool_check = 0;
    skip_vc = -1;
    capacity = bank0 ? (256 - TAILS_PER_BANK) : USABLE;
    alloc_mode = 0;
    alloc_percent = 0;
    alloc_first_vc = 1;
    alloc_vc_count = 1;
    alloc_stride = 1;
    steer_bank = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      preload_left[v] = 0;
    end
    set_ready(1);
    rst_n = 1'b0;
    window = 1'b1;
    cycles(4);
    rst_n = 1'b1;
    cycles(RESET_WINDOW);
    window = 1'b0;
  endtask

  task automatic port_write(input int vc, input int port);
    port_wr_hit = NUM_VC'(1) << vc;
    port_wr_value = 2'(port);
    cycles(1);
    port_wr_hit = '0;
  endtask

  // drain everything and check the pool is whole again
  task automatic finish(input string name);
    int free_slots;
    int limit;
    alloc_mode = 0;
    set_ready(1);
    limit = 0;
    while (limit < 20000) begin
      bit done;
      done = 1'b1;
      for (int v = 0; v < NUM_VC; v++) begin
        if (received[v] != sent[v] && v != skip_vc) begin
          done = 1'b0;
        end
      end
      if (done && (!pool_busy || skip_pool_check)) begin
        break;
      end
      cycles(1);
      limit++;
    end
    cycles(30);
    for (int v = 0; v < NUM_VC; v++) begin
      if (received[v] != sent[v] && v != skip_vc) begin
        fail($sformatf("%s: VC %0d received %0d of %0d", name, v, received[v], sent[v]));
      end
    end
    free_slots = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      free_slots += outstanding[b];
      for (int i = 0; i < 256; i++) begin
        free_slots += map[b][i];
      end
    end
    free_slots += dut.spare_valid;
    if (only_bank0) begin
      free_slots -= NUM_BANKS * TAILS_PER_BANK - NUM_CHAINS;
    end
    if (free_slots != capacity && !skip_pool_check) begin
      fail($sformatf("%s: %0d free slots after drain, expected %0d", name, free_slots, capacity));
    end
    $display("  %s: sent %0d, drops %0d, fresh reads %0d, booking cancels %0d, errors so far %0d", name, allocated, drops, fresh_reads, booking_cancels, errors);
  endtask

  // restart the interval counts
  task automatic clear_measure();
    for (int k = 0; k < NUM_PORTS; k++) begin
      accepts[k] = 0;
      last_accept[k] = -1;
      first_accept[k] = -1;
      for (int i = 0; i < 4; i++) begin
        interval_hist[k][i] = 0;
      end
    end
  endtask

  // wait until the link has sent all preloaded flits
  task automatic wait_preload();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int v = 0; v < NUM_VC; v++) begin
        busy = busy || (preload_left[v] > 0);
      end
      cycles(1);
    end
    cycles(12);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    only_bank0 = 0;
    capacity = USABLE;
    set_ready(1);
    alloc_mode = 0;
    $display("core testbench, NUM_VC %0d, seed %0d", NUM_VC, seed);

    // idle channel: isolated flits over every bank
    start("idle_latency", 0);
    for (int n = 0; n < 64; n++) begin
      preload_left[1 + n % (NUM_VC - 1)] = 1;
      alloc_mode = 1;
      cycles(1);
      alloc_mode = 0;
      cycles(19);
    end
    finish("idle_latency");
    $display("  idle latency from allocation cycle to consumer sample: min %0d max %0d", latency_min, latency_max);
    if (latency_min != 11 || latency_max != 11) begin
      fail("idle latency is not 11 cycles");
    end
    if (fresh_reads == 0) begin
      fail("no fresh read seen");
    end

    // one VC streams on one port with the link idle
    start("single_stream", 0);
    set_ready(0);
    preload_left[1] = 300;
    alloc_mode = 1;
    wait_preload();
    set_ready(1);
    cycles(30);
    clear_measure();
    cycles(400);
    begin
      int slow;
      slow = interval_hist[1][2] + interval_hist[1][3];
      $display("  port 1: %0d accepts after the ramp, %0d at one cycle, %0d slower", accepts[1], interval_hist[1][1], slow);
      if (accepts[1] < 250 || slow != 0) begin
        fail("single VC does not drain at one flit a cycle");
      end
    end
    finish("single_stream");

    // the same stream while the link writes every cycle to another VC
    start("single_stream_writing", 0);
    set_ready(0);
    preload_left[1] = 300;
    alloc_mode = 1;
    wait_preload();
    set_ready(1);
    ready_mode[2] = 0;
    alloc_mode = 2;
    alloc_percent = 100;
    alloc_first_vc = 2;
    alloc_vc_count = 1;
    cycles(30);
    clear_measure();
    cycles(200);
    $display("  port 1 with the link writing: %0d accepts in 200 cycles", accepts[1]);
    finish("single_stream_writing");

    // a single ready gap costs one cycle
    start("single_gap", 0);
    set_ready(0);
    preload_left[1] = 300;
    alloc_mode = 1;
    wait_preload();
    set_ready(1);
    cycles(30);
    clear_measure();
    drops = 0;
    ready_mode[1] = 4;
    gap_edge[1] = edge_now + 100;
    gap_length[1] = 1;
    cycles(400);
    $display("  port 1: %0d accepts after the ramp, intervals 1:%0d 2:%0d longer:%0d, drops %0d", accepts[1], interval_hist[1][1], interval_hist[1][2], interval_hist[1][3], drops);
    if (accepts[1] < 250 || interval_hist[1][2] != 1 || interval_hist[1][3] != 0 || drops != 0) begin
      fail("a single ready gap cost more than one cycle");
    end
    finish("single_gap");

    // four ports busy
    start("four_ports", 0);
    set_ready(0);
    for (int k = 0; k < NUM_PORTS; k++) begin
      preload_left[k] = 200;
    end
    alloc_mode = 1;
    wait_preload();
    set_ready(1);
    cycles(30);
    clear_measure();
    cycles(100);
    for (int k = 0; k < NUM_PORTS; k++) begin
      real rate;
      rate = real'(accepts[k] - 1) / real'(last_accept[k] - first_accept[k]);
      $display("  port %0d: %0d accepts in 100 cycles, %0.3f flits per cycle", k, accepts[k], rate);
      if (rate < 0.6) begin
        fail("four ports: port too slow");
      end
    end
    finish("four_ports");

    // ready low for exactly 1, 2 and 3 cycles under a stream
    for (int length = 1; length <= 3; length++) begin
      start($sformatf("ready_gap_%0d", length), 0);
      set_ready(0);
      preload_left[2] = 400;
      alloc_mode = 1;
      wait_preload();
      set_ready(1);
      ready_mode[2] = 4;
      gap_length[2] = length;
      for (int n = 0; n < 10; n++) begin
        gap_edge[2] = edge_now + 13 + n % 7;
        cycles(30);
      end
      finish($sformatf("ready_gap_%0d", length));
      if (length > 1 && drops == 0) begin
        fail("no drop and rewind seen");
      end
    end

    // Rewinds applied a cycle after the drop, against a take registered just before, a take of
    // another VC, a pointer return and an allocation of the same VC in that cycle. An issue of
    // the VC cannot meet its rewind, because the stall that drops holds the port a cycle.
    start("rewind_races", 0);
    set_ready(2);
    for (int k = 0; k < NUM_PORTS; k++) begin
      ready_percent[k] = 55;
    end
    port_write(2, 1);
    alloc_mode = 2;
    alloc_percent = 70;
    alloc_first_vc = 1;
    alloc_vc_count = 1;
    cycles(3000);
    alloc_vc_count = 4;
    cycles(3000);
    finish("rewind_races");
    $display("  rewinds with: take just before %0d, take of another VC %0d, pointer return %0d, issue %0d, allocation %0d",
             rewind_take_before, rewind_take_other, rewind_return, rewind_issue, rewind_alloc);
    if (rewind_take_before == 0 || rewind_take_other == 0 || rewind_return == 0 || rewind_alloc == 0 || rewind_issue != 0) begin
      fail("rewind races not all met");
    end

    // random traffic and back-pressure on backlogged VCs
    start("random", 0);
    set_ready(2);
    for (int k = 0; k < NUM_PORTS; k++) begin
      ready_percent[k] = 30 + 20 * k;
    end
    alloc_mode = 2;
    alloc_percent = 80;
    alloc_first_vc = 0;
    alloc_vc_count = NUM_VC;
    for (int n = 0; n < 40; n++) begin
      cycles(500);
      port_write($urandom_range(NUM_VC - 1), $urandom_range(3));
    end
    finish("random");

    // row 3 meta collisions: readers stream from bank 6 while writers keep writing into it
    start("row3_meta", 0);
    set_ready(0);
    alloc_mode = 3;
    steer_bank = 6;
    alloc_percent = 20;
    alloc_first_vc = 1;
    alloc_vc_count = 3;
    cycles(1500);
    alloc_first_vc = 0;
    alloc_vc_count = 2;
    alloc_stride = 4;
    alloc_percent = 100;
    for (int k = 1; k < NUM_PORTS; k++) begin
      ready_mode[k] = 1;
    end
    cycles(600);
    finish("row3_meta");
    $display("  pointer reads held back by a row 3 meta booking: %0d", row3_cancels);
    if (row3_cancels == 0) begin
      fail("row 3 meta pattern never met");
    end

    // every free slot in one bank, pool full, back-to-back flits
    start("one_bank", 1);
    set_ready(0);
    alloc_mode = 2;
    alloc_percent = 100;
    alloc_first_vc = 1;
    alloc_vc_count = 3;
    cycles(400);
    if (allocated != capacity) begin
      fail($sformatf("one_bank: pool not full (%0d of %0d)", allocated, capacity));
    end
    set_ready(1);
    cycles(3000);
    set_ready(2);
    cycles(3000);
    finish("one_bank");

    // port change of a streaming VC under back-pressure
    start("port_change", 0);

    set_ready(2);
    alloc_mode = 2;
    alloc_percent = 90;
    alloc_first_vc = 5;
    alloc_vc_count = 1;
    for (int n = 0; n < 12; n++) begin
      cycles(150);
      ready_mode[int'(vc_port[5])] = 0;
      cycles(5);
      port_write(5, (int'(vc_port[5]) + 1 + n % 3) % 4);
      cycles(20);
      if (!vc_port_pending[5]) begin
        fail("port change applied while the consumer holds flits");
      end
      set_ready(2);
    end
    finish("port_change");

    // uncorrectable pointer word stops its VC and no other
    start("pointer_error", 0);
    set_ready(0);
    preload_left[1] = 300;
    preload_left[2] = 300;
    alloc_mode = 1;
    wait_preload();
    set_ready(1);
    cycles(40);
    inject_bank = 0;
    inject_pointer_error = 1;
    cycles(60);
    begin
      int stopped_vc;
      int earlier;
      stopped_vc = -1;
      for (int v = 0; v < NUM_VC; v++) begin
        if (vc_stopped[v]) begin
          stopped_vc = v;
        end
      end
      if (stopped_vc < 1 || stopped_vc > 2 || $countones(vc_stopped) != 1) begin
        fail($sformatf("pointer error: stopped VCs %b", vc_stopped));
      end
      skip_vc = stopped_vc;
      skip_pool_check = 1;
      earlier = received[3 - stopped_vc];
      cycles(300);
      $display("  VC %0d stopped, VC %0d delivered %0d more flits, reads issued on the bad pointer and discarded: %0d", stopped_vc, 3 - stopped_vc, received[3 - stopped_vc] - earlier, discarded);
      if (received[3 - stopped_vc] == earlier) begin
        fail("pointer error: the other VC stopped too");
      end
    end
    finish("pointer_error");

    // slow periodic ready with 2 to 8 backlogged VCs on one port
    for (int count = 2; count <= 8 && count <= NUM_VC; count++) begin
      start($sformatf("slow_ready_%0d", count), 0);
      for (int v = 0; v < count; v++) begin
        port_write(v, 0);
      end
      set_ready(0);
      for (int v = 0; v < count; v++) begin
        preload_left[v] = 40;
      end
      alloc_mode = 1;
      wait_preload();
      ready_mode[0] = 3;
      ready_period[0] = 3 + count % 3;
      cycles(600);
      for (int v = 0; v < count; v++) begin
        if (received[v] == 0) begin
          fail($sformatf("slow ready: VC %0d made no progress", v));
        end
      end
      begin
        int worst;
        worst = 0;
        for (int v = 0; v < count; v++) begin
          worst = (vc_max_wait[v] > worst) ? vc_max_wait[v] : worst;
        end
        $display("  %0d VCs, period %0d: longest wait between deliveries of one VC %0d cycles", count, ready_period[0], worst);
      end
      finish($sformatf("slow_ready_%0d", count));
    end

    if (errors == 0) begin
      $display("PASS core testbench");
    end else begin
      $display("FAIL core testbench: %0d errors", errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50000000;
    $display("FAIL core testbench: time-out");
    $finish;
  end

endmodule
