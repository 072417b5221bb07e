// Chatham-RXB top-level testbench
module rxb_tb;
  import rxb_pkg::*;
  import rxb_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // design ports
  logic clk;
  logic rst_n;
  logic rx_valid;
  logic [3:0] rx_vc;
  logic [1:0] rx_type;
  logic [511:0] rx_data;
  logic crd_valid;
  logic crd_init;
  logic [7*NUM_VC-1:0] crd_count;
  logic cons_valid [NUM_PORTS];
  logic [511:0] cons_data [NUM_PORTS];
  logic [3:0] cons_vc [NUM_PORTS];
  logic [1:0] cons_type [NUM_PORTS];
  logic [1:0] cons_err [NUM_PORTS];
  logic cons_ready [NUM_PORTS];
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // bench state
  real period_ns;
  string test;
  int seed;
  int low_edges;
  int since_release;
  logic outputs_judged;

  rxb_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_vc        (rx_vc),
    .rx_type      (rx_type),
    .rx_data      (rx_data),
    .crd_valid    (crd_valid),
    .crd_init     (crd_init),
    .crd_count    (crd_count),
    .cons0_valid  (cons_valid[0]),
    .cons0_data   (cons_data[0]),
    .cons0_vc     (cons_vc[0]),
    .cons0_type   (cons_type[0]),
    .cons0_err    (cons_err[0]),
    .cons0_ready  (cons_ready[0]),
    .cons1_valid  (cons_valid[1]),
    .cons1_data   (cons_data[1]),
    .cons1_vc     (cons_vc[1]),
    .cons1_type   (cons_type[1]),
    .cons1_err    (cons_err[1]),
    .cons1_ready  (cons_ready[1]),
    .cons2_valid  (cons_valid[2]),
    .cons2_data   (cons_data[2]),
    .cons2_vc     (cons_vc[2]),
    .cons2_type   (cons_type[2]),
    .cons2_err    (cons_err[2]),
    .cons2_ready  (cons_ready[2]),
    .cons3_valid  (cons_valid[3]),
    .cons3_data   (cons_data[3]),
    .cons3_vc     (cons_vc[3]),
    .cons3_type   (cons_type[3]),
    .cons3_err    (cons_err[3]),
    .cons3_ready  (cons_ready[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  rxb_link_model link (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_vc     (rx_vc),
    .rx_type   (rx_type),
    .rx_data   (rx_data),
    .crd_valid (crd_valid),
    .crd_init  (crd_init),
    .crd_count (crd_count)
  );

  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_consumer
    rxb_consumer_model #(.PORT(k)) consumer (
      .clk    (clk),
      .rst_n  (rst_n),
      .active (outputs_judged),
      .valid  (cons_valid[k]),
      .data   (cons_data[k]),
      .vc     (cons_vc[k]),
      .kind   (cons_type[k]),
      .err    (cons_err[k]),
      .ready  (cons_ready[k])
    );
  end

  // Clock from +period_ns
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    high = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high) clk = 1;
      #(high) clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Record the cycle in which the link drives a flit and the cycle in which each port first shows
  // one. Both are read where they are stable: rx_valid at the rising edge, consk_valid at the falling.
  int rx_pin_cycle;
  int valid_pin_cycle [NUM_PORTS];
  logic valid_before [NUM_PORTS];

  always @(posedge clk) if (rx_valid === 1'b1) rx_pin_cycle <= cycle;

  always @(negedge clk) begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (cons_valid[k] === 1'b1 && valid_before[k] !== 1'b1) valid_pin_cycle[k] = cycle;
      valid_before[k] = cons_valid[k];
    end
  end

  // Check that outputs stay low through reset and its window
  initial begin
    low_edges = 0;
    since_release = 0;
    outputs_judged = 0;
  end

  always @(negedge clk) begin
    logic busy;
    busy = crd_valid;
    for (int k = 0; k < NUM_PORTS; k++) busy = busy | cons_valid[k];
    if (!rst_n) begin
      low_edges++;
      since_release = 0;
      outputs_judged = 0;
      if (low_edges >= 2 && busy !== 1'b0 && model != null) model.fail("consumer or credit valid high during reset");
    end else begin
      low_edges = 0;
      if (since_release < RESET_WINDOW && busy !== 1'b0 && model != null)
        model.fail($sformatf("consumer or credit valid high %0d cycles after reset", since_release + 1));
      since_release++;
      outputs_judged = (since_release >= RESET_WINDOW);
    end
  end

  // Check every write into the pool at the SRAM models. One flit writes the four data SRAMs and
  // the meta SRAM of its bank at one edge and one index. Edges in reset are skipped, because a
  // write in flight at the fall belongs to a flit that the reset has already discarded.
  // +meta_flip=N inverts bit N of every meta word as the checks see it, to show that they fail.
  int meta_flip;

  always @(negedge clk) begin
    rxb_sram_fault_pkg::sram_write_t entry;
    logic [511:0] bank_data [NUM_BANKS];
    logic [63:0] bank_meta [NUM_BANKS];
    logic [7:0] bank_index [NUM_BANKS];
    logic [4:0] bank_roles [NUM_BANKS];
    bit bank_split [NUM_BANKS];
    int id;
    int bank;
    int role;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_roles[b] = '0;
      bank_split[b] = 0;
      bank_index[b] = '0;
      bank_data[b] = '0;
      bank_meta[b] = '0;
    end
    while (rxb_sram_fault_pkg::watch_writes.size() != 0) begin
      entry = rxb_sram_fault_pkg::watch_writes.pop_front();
      if (rst_n !== 1'b1 || model == null) continue;
      id = entry.model_id;
      bank = rxb_sram_fault_pkg::watch_bank[id];
      role = rxb_sram_fault_pkg::watch_role[id];
      if (bank < 0 || role < 0) begin
        model.fail($sformatf("write into SRAM model %s, whose bank or word is unknown", rxb_sram_fault_pkg::watch_name[id]));
        continue;
      end
      if (bank_roles[bank] != '0 && entry.address != bank_index[bank]) bank_split[bank] = 1;
      bank_roles[bank][role] = 1'b1;
      bank_index[bank] = entry.address;
      if (role == 4) bank_meta[bank] = entry.data[63:0];
      else bank_data[bank][128 * role +: 128] = entry.data;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_roles[b] == '0) continue;
      if (bank_roles[b] != 5'b11111 || bank_split[b])
        model.fail($sformatf("bank %0d: SRAMs %b written at one edge, %s", b, bank_roles[b],
                             bank_split[b] ? "at different indices" : "expected all five"));
      else begin
        if (meta_flip >= 0 && meta_flip < 64) bank_meta[b][meta_flip] = !bank_meta[b][meta_flip];
        model.pool_write(b, bank_index[b], bank_data[b], bank_meta[b]);
      end
    end
  end

  // Check that every bank's five SRAM models report to the watch hook
  task automatic check_watch();
    int seen [NUM_BANKS];
    for (int b = 0; b < NUM_BANKS; b++) seen[b] = 0;
    for (int id = 0; id < rxb_sram_fault_pkg::watch_count; id++) begin
      int bank;
      int role;
      bank = rxb_sram_fault_pkg::watch_bank[id];
      role = rxb_sram_fault_pkg::watch_role[id];
      if (bank < 0 || role < 0) model.fail($sformatf("SRAM model %s shows no bank or word", rxb_sram_fault_pkg::watch_name[id]));
      else seen[bank] |= 1 << role;
    end
    for (int b = 0; b < NUM_BANKS; b++)
      if (seen[b] != 5'b11111) model.fail($sformatf("bank %0d: SRAM models %b report to the watch hook, expected all five", b, seen[b]));
  endtask

  // Stop a run that hangs
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit)) limit = 60000;
    forever begin
      @(negedge clk);
      if (cycle >= limit) begin
        $display("[%0d] ERROR watchdog: run still going after %0d cycles", cycle, limit);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    end
  end

  // Common steps

  task automatic note(input string text);
    $display("[%0d] %s", cycle, text);
  endtask

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit [15:0] data_vcs();
    bit [15:0] mask;
    mask = '0;
    for (int v = 1; v < NUM_VC; v++) mask[v] = 1;
    return mask;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
    return data;
  endfunction

  task automatic ready_all(input ready_mode_t mode, input int param = 0);
    for (int k = 0; k < NUM_PORTS; k++) begin
      model.ready_mode[k] = mode;
      model.ready_param[k] = param;
    end
  endtask

  // Assert reset a little after a falling edge, as an asynchronous source may.
  task automatic apply_reset(input int cycles, input bit noise);
    @(negedge clk);
    #0.1;
    rst_n = 0;
    model.reset_all();
    model.reset_noise = noise;
    tick(cycles);
    #0.1;
    rst_n = 1;
    tick(RESET_WINDOW);

    // Hold the link through the synchronizer's extra cycles, because a flit there may or may not be seen.
    model.reset_noise = 0;
    model.link_hold = 1;
    tick(4);
    model.link_hold = 0;
  endtask

  task automatic wait_credits_full(input int limit, input string what);
    int waited;
    bit full;
    waited = 0;
    forever begin
      full = 1;
      for (int v = 0; v < NUM_VC; v++)
        if (!model.stop_expected[v] && model.link_credit[v] != model.full_credit(v)) full = 0;
      if (full) break;
      if (waited >= limit) begin
        for (int v = 0; v < NUM_VC; v++)
          if (model.link_credit[v] != model.full_credit(v))
            model.fail($sformatf("%s: VC %0d holds %0d credits, expected %0d", what, v, model.link_credit[v], model.full_credit(v)));
        break;
      end
      tick();
      waited++;
    end
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (model.outstanding() != 0) begin
      if (waited >= limit) begin
        model.fail($sformatf("%s: %0d flits still owed after %0d cycles", what, model.outstanding(), limit));
        for (int v = 0; v < NUM_VC; v++)
          if (model.owed(v) != 0) note($sformatf("  VC %0d owes %0d", v, model.owed(v)));
        return;
      end
      tick();
      waited++;
    end
  endtask

  task automatic start();
    model = new();
    ready_all(READY_ALWAYS);
    model.stream_percent = 100;
    rst_n = 0;
    note($sformatf("%s: reset, NUM_VC %0d, usable pool %0d", test, NUM_VC, USABLE));
    tick(4);
    apply_reset(6, 0);
    check_watch();
    wait_credits_full(80, "first batches after reset");
  endtask

  task automatic send_data(input int vc, input logic [1:0] err = 2'b00, input bit forced = 0);
    rxb_flit_t flit;
    flit = '0;
    flit.vc = 4'(vc);
    flit.kind = 2'($urandom);
    flit.data = random_data();
    flit.err = err;
    flit.forced = forced;
    model.link_queue.push_back(flit);
  endtask

  // Queue one configuration request for the link
  task automatic queue_request(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] value,
                               input logic [31:0] mask, output longint tag);
    rxb_flit_t flit;
    tag = model.next_tag;
    model.next_tag++;
    flit = '0;
    flit.vc = 4'd0;
    flit.kind = 2'($urandom);
    flit.data = random_data();
    flit.data[7:0] = opcode;
    flit.data[15:8] = address;
    flit.data[63:32] = value;
    flit.data[127:64] = tag;
    flit.mask[63:32] = mask;
    model.link_queue.push_back(flit);
  endtask

  // Send one configuration request and wait for its response
  task automatic config_access(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] value,
                               output logic [31:0] result, input logic [31:0] mask = '1,
                               input int expect_status = -1);
    longint tag;
    int waited;
    queue_request(opcode, address, value, mask, tag);
    waited = 0;
    result = '0;
    while (!model.response_value.exists(tag)) begin
      if (waited >= 3000) begin
        model.fail($sformatf("no response to request %0d (opcode %h address %h)", tag, opcode, address));
        return;
      end
      tick();
      waited++;
    end
    result = model.response_value[tag];
    if (expect_status >= 0 && int'(model.response_status[tag]) != expect_status)
      model.fail($sformatf("register %h: status %0d, expected %0d", address, model.response_status[tag], expect_status));
  endtask

  task automatic config_read(input logic [7:0] address, output logic [31:0] result, input logic [31:0] mask = '1);
    config_access(OP_READ, address, 32'd0, result, mask, 0);
  endtask

  task automatic config_write(input logic [7:0] address, input logic [31:0] value, input int expect_status = 0);
    logic [31:0] result;
    config_access(OP_WRITE, address, value, result, '1, expect_status);
  endtask

  // Read a counter and compare it with the count that the reference keeps
  task automatic check_counters(input string what);
    logic [31:0] value;
    config_read(REG_CORRECTED, value);
    config_read(REG_UNCORRECTABLE, value);
    config_read(REG_DROPPED, value);
    note($sformatf("%s: counters corrected %0d, uncorrectable %0d, dropped %0d",
                   what, model.corrected, model.uncorrectable, model.dropped));
    check_status(what);
  endtask

  // Check that no change is pending and that each data VC's occupancy matches the reference
  task automatic check_status(input string what);
    logic [31:0] value;
    for (int v = 0; v < NUM_VC; v++) begin
      config_read(REG_VCSTATUS + 8'(v), value, 32'h0);
      if (value[STATUS_PENDING_PORT] || value[STATUS_PENDING_RESERVE])
        model.fail($sformatf("%s: VCSTATUS of VC %0d shows a pending change (%h) with none outstanding", what, v, value));
      if (v != 0 && !model.stop_expected[v] && int'(value[10:0]) != model.held(v))
        model.fail($sformatf("%s: VCSTATUS of VC %0d shows occupancy %0d, expected %0d", what, v, value[10:0], model.held(v)));
    end
    note($sformatf("%s: no change pending, occupancies match", what));
  endtask

  // Wait until VCSTATUS shows no pending change of the given kind
  task automatic wait_not_pending(input int vc, input int field, input int limit, input string what);
    logic [31:0] value;
    int waited;
    waited = 0;
    forever begin
      config_read(REG_VCSTATUS + 8'(vc), value, 32'h0);
      if (!value[field]) break;
      if (waited >= limit) begin
        model.fail($sformatf("%s: VC %0d still pending after %0d cycles", what, vc, waited));
        break;
      end
      tick(20);
      waited += 20;
    end
    note($sformatf("%s: VC %0d change applied after about %0d cycles", what, vc, waited));
  endtask

  function automatic real gbps(input int flits, input int cycles);
    return (cycles > 0) ? real'(flits) * 512.0 * CLOCK_GHZ / real'(cycles) : 0.0;
  endfunction

  function automatic int last_delivery();
    int last;
    last = 0;
    for (int v = 0; v < NUM_VC; v++) if (model.last_delivery_cycle[v] > last) last = model.last_delivery_cycle[v];
    return last;
  endfunction

  // Runs

  task automatic run_workload();
    int first_cycle;
    int end_cycle;
    int base;
    int flits;
    real rate;
    real busy_start_ns;
    real idle_start_ns;

    note("workload: every data VC streams, every consumer ready");
    model.stream_mask = data_vcs();
    model.stream_cap = 0;
    base = model.delivered_total;
    first_cycle = cycle;
    busy_start_ns = $realtime;
    for (int i = 0; i < 4; i++) begin
      tick(1000);
      note($sformatf("workload: %0d flits delivered", model.delivered_total - base));
    end
    model.stream_mask = '0;
    wait_quiet(3000, "workload drain");
    end_cycle = last_delivery();
    flits = model.delivered_total - base;
    rate = gbps(flits, end_cycle - first_cycle);
    $display("FIGURE busy_start_ns %0.3f", busy_start_ns);
    $display("FIGURE busy_end_ns %0.3f", busy_start_ns + real'(end_cycle - first_cycle) * period_ns);
    $display("FIGURE throughput_gbps %0.1f", rate);
    note($sformatf("workload: %0d flits in %0d cycles", flits, end_cycle - first_cycle));
    if (rate < 425.0) model.fail($sformatf("throughput %0.1f Gb/s is below 425", rate));

    // idle stretch
    wait_credits_full(100, "credits after the busy stretch");
    idle_start_ns = $realtime;
    tick(1500);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    wait_credits_full(0, "credits after the idle stretch");
    check_counters("workload");
  endtask

  task automatic run_idle();
    logic [31:0] value;
    int flits;

    // Leave no shared slots to borrow, so a lost slot shows as a missing credit
    for (int v = 0; v < NUM_VC; v++) config_write(REG_BORROW + 8'(v), 32'd0);
    wait_quiet(100, "borrow settings");
    wait_credits_full(100, "credits with no borrowing");

    model.measure_latency = 1;
    model.latency_limit = 13;
    flits = 6 * NUM_VC;
    note($sformatf("idle: %0d isolated flits over every VC", flits));
    for (int i = 0; i < flits; i++) begin
      int v;
      v = i % NUM_VC;
      if (v == 0) config_read(REG_RESERVE + 8'((i / NUM_VC) % NUM_VC), value);
      else send_data(v);
      tick(64);
      if (model.outstanding() != 0) model.fail($sformatf("idle: flit %0d on VC %0d not delivered within the gap", i, v));
      wait_credits_full(0, $sformatf("credits after isolated flit %0d", i));
      if (i % NUM_VC == NUM_VC - 1) note($sformatf("idle: %0d flits, largest latency %0d cycles", i + 1, model.max_latency));
    end
    model.measure_latency = 0;
    $display("FIGURE idle_latency_cycles %0d", model.max_latency);
    check_counters("idle");
  endtask

  task automatic run_backpressure();
    note("backpressure: one VC streams, ready low for 1, 2 and 3 cycles");
    model.stream_mask = 16'b10;
    model.stream_cap = 120;
    for (int round = 0; round < 3; round++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        repeat (17 + round * 5 + gap) model.ready_script[1].push_back(1);
        repeat (gap) model.ready_script[1].push_back(0);
      end
    end
    model.ready_mode[1] = READY_SCRIPT;
    tick(250);
    note($sformatf("backpressure: %0d flits of VC 1 delivered", model.delivered[1]));

    note("backpressure: every data VC, gaps of 1 to 3 cycles on every port");
    model.stream_mask = data_vcs();
    for (int k = 0; k < NUM_PORTS; k++) begin
      for (int round = 0; round < 4; round++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          repeat (9 + k + round * 3) model.ready_script[k].push_back(1);
          repeat (gap) model.ready_script[k].push_back(0);
        end
      end
      model.ready_mode[k] = READY_SCRIPT;
    end
    tick(300);

    note("backpressure: random ready");
    ready_all(READY_RANDOM, 60);
    tick(1000);
    note($sformatf("backpressure: %0d flits delivered", model.delivered_total));
    ready_all(READY_RANDOM, 25);
    tick(500);
    note($sformatf("backpressure: %0d flits delivered", model.delivered_total));

    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(3000, "backpressure drain");
    check_counters("backpressure");

    row3_meta_race();
    check_counters("backpressure");

    for (int v = 0; v < NUM_VC; v++) rewind_alone(v);
    check_counters("backpressure");
  endtask

  // Rewind one VC on its own port while the VC that shares its table row has delivered a
  // different number of flits, so that a rewind to the wrong VC's delivery chain shows
  task automatic rewind_alone(input int vc);
    int partner;
    int port;
    partner = vc ^ 1;
    port = model.port_now[vc];
    if (partner < NUM_VC && model.delivered[vc] % 4 == model.delivered[partner] % 4) begin
      send_data(partner == 0 ? vc : partner);
      wait_quiet(100, "rewind set-up");
    end
    note($sformatf("backpressure: VC %0d rewinds alone on port %0d, %0d and %0d flits delivered by VCs %0d and %0d",
                   vc, port, model.delivered[vc], model.delivered[partner], vc, partner));
    model.ready_mode[port] = READY_NEVER;
    if (vc == 0) begin
      for (int i = 0; i < 9; i++) begin
        longint tag;
        queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
      end
    end else begin
      model.stream_mask = 16'(1 << vc);
      model.stream_cap = 9;
    end
    tick(40);
    model.stream_mask = '0;
    model.ready_mode[port] = READY_ALWAYS;
    wait_quiet(200, "rewind alone");
  endtask

  // Meet a meta write in a row-3 bank with a pointer read of an older flit in the same bank.
  // The third flits of VCs 3 and 5 both land in bank 6, by the initial tails of their chains.
  task automatic row3_meta_race();
    note("backpressure: pointer reads against meta writes in bank 6, offsets -6 to 6");
    for (int offset = -6; offset <= 6; offset++) begin
      apply_reset(3, 0);
      wait_credits_full(80, "credits after reset");
      model.ready_mode[3] = READY_NEVER;
      for (int i = 0; i < 8; i++) send_data(3);
      send_data(5);
      send_data(5);
      tick(30);
      if (offset < 0) begin
        send_data(5);
        tick(-offset);
        model.ready_mode[3] = READY_ALWAYS;
      end else begin
        model.ready_mode[3] = READY_ALWAYS;
        tick(offset);
        send_data(5);
      end
      for (int i = 0; i < 4; i++) send_data(5);
      wait_quiet(200, $sformatf("bank 6 race at offset %0d", offset));
    end
  endtask

  task automatic run_slowready();
    int base;
    int start_cycle;
    int count[NUM_VC];
    int group[$];
    real rate;

    // Stream into one port whose ready drops one cycle in 20
    note("slowready: port 1 streams with one ready gap in 20 cycles");
    model.stream_mask = '0;
    for (int v = 1; v < NUM_VC; v++) if (v % NUM_PORTS == 1) model.stream_mask[v] = 1;
    model.stream_cap = 0;
    model.ready_mode[1] = READY_GAP_ONE_IN;
    model.ready_param[1] = 20;
    tick(300);
    base = model.delivered_port[1];
    start_cycle = cycle;
    tick(2000);
    rate = gbps(model.delivered_port[1] - base, cycle - start_cycle);
    $display("FIGURE slowready_port_gbps %0.1f", rate);
    if (rate < 425.0) model.fail($sformatf("port 1 with ready gaps delivers %0.1f Gb/s, below 425", rate));
    model.stream_mask = '0;
    model.ready_mode[1] = READY_ALWAYS;
    wait_quiet(3000, "slowready stream drain");

    // Move VCs onto port 1 and give it ready one cycle in 20
    for (int v = 1; v < NUM_VC; v++) if (v % NUM_PORTS == 1) group.push_back(v);
    for (int v = 1; v < NUM_VC; v++) if (v % NUM_PORTS != 1) group.push_back(v);
    foreach (group[i]) if (group[i] % NUM_PORTS != 1) config_write(REG_PORT + 8'(group[i]), 32'd1);
    wait_quiet(100, "port moves");
    for (int n = 2; n <= group.size(); n += (n < 4) ? 2 : group.size() - 4) begin
      int cycles;
      note($sformatf("slowready: %0d backlogged VCs on port 1, ready one cycle in 20", n));
      model.stream_mask = '0;
      for (int i = 0; i < n; i++) model.stream_mask[group[i]] = 1;
      model.stream_cap = 24;
      tick(60);
      for (int v = 0; v < NUM_VC; v++) count[v] = model.delivered[v];
      model.ready_mode[1] = READY_ONE_IN;
      model.ready_param[1] = 20;
      cycles = 20 * 8 * n;
      tick(cycles);
      for (int i = 0; i < n; i++) begin
        int v;
        v = group[i];
        note($sformatf("slowready:   VC %0d delivered %0d", v, model.delivered[v] - count[v]));
        if (model.delivered[v] - count[v] < 3)
          model.fail($sformatf("slowready: VC %0d delivered %0d flits in %0d cycles", v, model.delivered[v] - count[v], cycles));
      end
      model.stream_mask = '0;
      model.ready_mode[1] = READY_ALWAYS;
      wait_quiet(2000, "slowready drain");
    end
    check_counters("slowready");
  endtask

  // Backlogged VCs share one port whose consumer is ready one cycle in 20, so that arrivals are
  // dropped in runs. Each case starts from a reset of random length, which moves the ready
  // pulses against the credit batches, and no VC may go 2N accepts of the port without a flit.
  task automatic run_turns();
    int sizes[$];
    int phases;
    int accepts;
    int worst[int];
    if (NUM_VC >= 12) begin
      sizes = '{6, 7, 8, 11};
      phases = 3;
      accepts = 200;
    end else begin
      for (int n = 2; n < NUM_VC; n++) sizes.push_back(n);
      phases = 2;
      accepts = 160;
    end
    foreach (sizes[i]) begin
      int n;
      n = sizes[i];
      worst[n] = 0;
      for (int phase = 0; phase < phases; phase++) begin
        int port;
        int waited;
        bit [15:0] group;
        apply_reset(3 + $urandom % 17, 0);
        wait_credits_full(80, "credits after reset");
        port = 1 + $urandom % (NUM_PORTS - 1);
        group = '0;
        for (int v = 1; v < NUM_VC; v++) begin
          int target;
          target = (v <= n) ? port : ((v % NUM_PORTS == port) ? 0 : v % NUM_PORTS);
          if (v <= n) group[v] = 1;
          if (target != v % NUM_PORTS) config_write(REG_PORT + 8'(v), 32'(target));
        end
        wait_quiet(200, "turns port moves");
        note($sformatf("turns: VCs 1 to %0d backlogged on port %0d, ready one cycle in 20", n, port));
        model.stream_mask = group;
        model.stream_cap = 16;
        tick(60);
        model.ready_mode[port] = READY_ONE_IN;
        model.ready_param[port] = 20;
        tick(300);
        model.gap_start(port, group);
        waited = 0;
        while (model.gap_accepts < accepts && waited < 40 * accepts) begin
          tick();
          waited++;
        end
        model.gap_port = -1;
        note($sformatf("turns:   longest run %0d of %0d accepts without a flit of VC %0d, limit %0d",
                       model.gap_worst, model.gap_accepts, model.gap_worst_vc, 2 * n));
        if (model.gap_accepts < accepts)
          model.fail($sformatf("turns: port %0d made %0d accepts in %0d cycles", port, model.gap_accepts, waited));
        if (model.gap_worst > 2 * n)
          model.fail($sformatf("turns: port %0d with %0d backlogged VCs: VC %0d went %0d accepts without a flit, limit %0d",
                               port, n, model.gap_worst_vc, model.gap_worst, 2 * n));
        if (model.gap_worst > worst[n]) worst[n] = model.gap_worst;
        model.stream_mask = '0;
        model.ready_mode[port] = READY_ALWAYS;
        wait_quiet(3000, "turns drain");
      end
    end
    foreach (worst[n]) note($sformatf("turns: N = %0d, longest run %0d accepts without a flit, limit %0d", n, worst[n], 2 * n));
    check_counters("turns");
  endtask

  task automatic run_reset();
    logic [31:0] value;
    int release_cycle;
    int first_send;
    int first_counted;

    note("reset: streaming with random ready, then reset in mid-traffic");
    model.stream_mask = data_vcs();
    model.stream_cap = 60;
    ready_all(READY_RANDOM, 70);
    tick(400);
    note($sformatf("reset: %0d flits delivered, %0d owed, asserting reset", model.delivered_total, model.outstanding()));
    apply_reset(5, 1);
    model.stream_mask = data_vcs();
    model.stream_cap = 60;
    release_cycle = cycle - RESET_WINDOW - 4;
    while (model.batches == 0 && cycle < release_cycle + 100) tick();
    first_send = 0;
    for (int v = 0; v < NUM_VC; v++) first_send += model.accepted[v];
    if (model.batches == 0) model.fail("reset: no credit batch after reset");
    else if (first_send == 0) model.fail("reset: link sent nothing in the cycle of the first batch");
    note($sformatf("reset: first batch and first flit %0d cycles after release", cycle - release_cycle));
    tick(300);
    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(2000, "drain after the first reset");
    wait_credits_full(100, "credits after the first reset");

    // Send a request in the first cycle that holds a credit
    note("reset: idle reset, request waiting for the first credit");
    apply_reset(3, 1);
    release_cycle = cycle - RESET_WINDOW - 4;
    config_read(REG_ID, value);
    note($sformatf("reset: ID %h answered %0d cycles after release", value, cycle - release_cycle));
    wait_credits_full(80, "credits after the idle reset");
    for (int v = 0; v < NUM_VC; v++)
      if (model.credits_granted[v] != model.full_credit(v) + int'(v == 0))
        model.fail($sformatf("reset: VC %0d granted %0d credits, expected %0d",
                             v, model.credits_granted[v], model.full_credit(v) + int'(v == 0)));

    // Send a flit that must be counted as dropped in every cycle after release
    note("reset: a dropped flit in every cycle after release");
    @(negedge clk);
    #0.1;
    rst_n = 0;
    model.reset_all();
    tick(3);
    #0.1;
    rst_n = 1;
    for (int i = 0; i < 24; i++) send_data(15, 2'b00, 1);
    tick(RESET_WINDOW + 12);
    config_read(REG_DROPPED, value, 32'h0);
    first_counted = 26 - int'(value);
    note($sformatf("reset: %0d of 24 dropped flits counted, the first at the %0d. edge after release",
                   value, first_counted));
    if (first_counted <= RESET_WINDOW || first_counted > RESET_WINDOW + 4)
      model.fail($sformatf("reset: rx_valid counted from the %0d. edge after release", first_counted));
    model.dropped = int'(value);
    wait_credits_full(80, "credits after the third reset");

    // Reset while every consumer holds flits
    note("reset: stalled consumers holding flits");
    model.stream_mask = data_vcs();
    model.stream_cap = 20;
    ready_all(READY_NEVER);
    tick(200);
    model.stream_mask = '0;
    apply_reset(4, 1);
    ready_all(READY_ALWAYS);
    tick(100);
    if (model.delivered_total != 0) model.fail("reset: flits from before the reset were delivered");
    model.stream_mask = data_vcs();
    tick(200);
    model.stream_mask = '0;
    wait_quiet(1000, "drain after the last reset");

    // Flit on a VC that does not exist, then counters
    send_data(15, 2'b00, 1);
    tick(20);
    check_counters("reset");
  endtask

  task automatic run_poolfull();
    int total;
    int quiet;
    int last;
    int report_mark;

    note("poolfull: every consumer stalled, every data VC streams until credits stop");
    ready_all(READY_NEVER);
    model.stream_mask = data_vcs();
    model.stream_cap = 0;
    quiet = 0;
    last = -1;
    report_mark = 500;
    while (quiet < 80 && cycle < 8000) begin
      total = 0;
      for (int v = 0; v < NUM_VC; v++) total += model.accepted[v];
      if (total == last) quiet++;
      else quiet = 0;
      last = total;
      if (total >= report_mark) begin
        note($sformatf("poolfull: %0d flits held", total));
        report_mark += 500;
      end
      tick();
    end
    note($sformatf("poolfull: %0d flits held, %0d slots held or credited of %0d", total, model.committed(), USABLE));
    if (model.committed() != USABLE)
      model.fail($sformatf("poolfull: %0d slots held or credited when full, expected %0d", model.committed(), USABLE));

    // Spend the credits of VC 0 on requests whose responses wait on the stalled port 0, so that
    // every slot of the pool holds a flit
    note($sformatf("poolfull: %0d configuration requests take the rest of the pool", model.link_credit[0]));
    for (int i = model.link_credit[0]; i > 0; i--) begin
      longint tag;
      queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
    end
    tick(model.link_queue.size() + 40);
    total = 0;
    for (int v = 0; v < NUM_VC; v++) total += model.held(v);
    if (total != USABLE || model.link_queue.size() != 0)
      model.fail($sformatf("poolfull: %0d flits held with every credit spent, expected %0d", total, USABLE));

    // Keep VC 0 busy on a full pool: its responses drain while queued requests take each credit
    // as it returns, so that several are in the pool at once
    note("poolfull: configuration traffic on a full pool");
    model.ready_mode[0] = READY_ALWAYS;
    for (int i = 0; i < 128; i++) begin
      longint tag;
      queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
    end
    for (int waited = 0; model.owed(0) != 0 || model.link_queue.size() != 0; waited++) begin
      if (waited == 1500) begin
        model.fail($sformatf("poolfull: %0d configuration requests still owed", model.owed(0) + model.link_queue.size()));
        break;
      end
      tick();
    end
    model.ready_mode[0] = READY_NEVER;

    // Free one flit at a time, with each credit used in the cycle it arrives
    note("poolfull: single frees");
    for (int i = 0; i < 32; i++) begin
      model.ready_script[i % NUM_PORTS].push_back(1);
      model.ready_mode[i % NUM_PORTS] = READY_SCRIPT;
      tick(12 + (i % 7) * 3);
      if (model.committed() > USABLE) model.fail("poolfull: overcommitted");
    end

    // Free bursts on one port, followed by back-to-back flits
    note("poolfull: bursts of frees");
    for (int i = 0; i < 12; i++) begin
      repeat (2 + i) model.ready_script[i % NUM_PORTS].push_back(1);
      tick(2 + i + 40);
      if (model.committed() > USABLE) model.fail("poolfull: overcommitted");
    end

    note("poolfull: drain");
    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(4000, "poolfull drain");
    check_counters("poolfull");
  endtask

  // The reservation of VC v (3 and up) that leaves the shared region with no room once VC 1 borrows it all
  function automatic int pool_fill_reserve(input int v);
    int rest;
    int each;
    rest = RESERVE_LIMIT - 64 - 3 * RESERVE_DEFAULT;
    each = rest / (NUM_VC - 3);
    return (v == NUM_VC - 1) ? rest - each * (NUM_VC - 4) : each;
  endfunction

  // Fill the pool behind VC 1's stalled port, so that no reservation increase can complete; share is
  // VC 1's borrow limit
  task automatic fill_pool_behind_vc1(output int share);
    for (int v = 3; v < NUM_VC; v++) config_write(REG_RESERVE + 8'(v), 32'(pool_fill_reserve(v)));
    share = USABLE - (RESERVE_LIMIT - 64);
    config_write(REG_BORROW + 8'd1, 32'(share));
    model.ready_mode[1] = READY_NEVER;
    model.stream_mask = 16'b10;
    model.stream_cap = 0;
    tick(RESERVE_DEFAULT + share + 200);
  endtask

  task automatic run_config();
    logic [31:0] value;
    int share;
    int keep[NUM_VC];
    int moved;

    note("config: register reads");
    config_read(REG_ID, value);
    config_read(REG_STOPPED, value);
    config_read(REG_INJECT, value);
    for (int v = 0; v < NUM_VC; v++) begin
      config_read(REG_RESERVE + 8'(v), value);
      config_read(REG_BORROW + 8'(v), value);
      config_read(REG_PORT + 8'(v), value);
      if (v != 0) config_read(REG_VCSTATUS + 8'(v), value);
    end
    check_counters("config");

    note("config: unknown addresses and opcodes");
    config_access(OP_READ, 8'h06, 32'd0, value, '1, 1);
    config_access(OP_READ, 8'h0f, 32'd0, value, '1, 1);
    config_access(OP_READ, 8'h50, 32'd0, value, '1, 1);
    config_access(OP_WRITE, 8'hff, 32'd5, value, '1, 1);
    if (NUM_VC < 16) config_access(OP_READ, REG_RESERVE + 8'(NUM_VC), 32'd0, value, '1, 1);
    config_access(8'h03, REG_ID, 32'd0, value, '1, 1);
    config_access(8'h00, REG_RESERVE, 32'd0, value, '1, 1);

    note("config: writes and read-back");
    config_write(REG_BORROW + 8'd3, 32'd100);
    config_read(REG_BORROW + 8'd3, value);
    config_write(REG_BORROW + 8'd3, 32'(BORROW_DEFAULT));
    config_write(REG_INJECT, 32'd0);
    config_write(REG_CORRECTED, 32'd7);
    config_write(REG_UNCORRECTABLE, 32'd7);
    config_write(REG_DROPPED, 32'd7);
    config_write(REG_RESERVE + 8'd5, 32'd80);
    config_read(REG_RESERVE + 8'd5, value);
    config_write(REG_RESERVE + 8'd5, 32'd64);

    note("config: rejected settings");
    config_write(REG_RESERVE, 32'd3, 2);
    config_write(REG_RESERVE, 32'd4, 0);
    config_write(REG_RESERVE, 32'd64, 0);
    config_write(REG_RESERVE + 8'd1, 32'(RESERVE_LIMIT - RESERVE_DEFAULT * (NUM_VC - 1) + 1), 2);
    config_write(REG_RESERVE + 8'd1, 32'(RESERVE_LIMIT - RESERVE_DEFAULT * (NUM_VC - 1)), 0);
    config_write(REG_RESERVE + 8'd2, 32'd65, 2);
    config_write(REG_RESERVE + 8'd1, 32'd64, 0);
    wait_quiet(200, "register writes");

    // Leave little shared room, then let VC 1 take all of it
    note("config: reservation increase while VC 1 streams at its cap");
    fill_pool_behind_vc1(share);
    for (int v = 3; v < NUM_VC; v++) keep[v] = pool_fill_reserve(v);
    note($sformatf("config: VC 1 holds %0d flits and %0d credits", model.held(1), model.link_credit[1]));
    config_read(REG_VCSTATUS + 8'd1, value);
    config_write(REG_RESERVE + 8'd2, 32'(RESERVE_DEFAULT + 64));
    config_read(REG_VCSTATUS + 8'd2, value, 32'h0);
    if (!value[STATUS_PENDING_RESERVE]) model.fail("config: increase of VC 2 was not pending with no shared room");
    model.ready_mode[1] = READY_ONE_IN;
    model.ready_param[1] = 4;
    wait_not_pending(2, STATUS_PENDING_RESERVE, 3000, "reservation increase");

    // Move a reservation away from an idle VC that holds more credits than its new reservation
    model.ready_mode[1] = READY_ALWAYS;
    model.stream_mask = '0;
    wait_quiet(3000, "config drain");
    wait_credits_full(100, "credits before the reservation move");
    note("config: reservation moved from idle VC 3 to VC 4");
    moved = keep[3] - WINDOW / 2;
    config_write(REG_RESERVE + 8'd3, 32'(keep[3] - moved));
    config_write(REG_RESERVE + 8'd4, 32'(keep[4] + moved));
    wait_not_pending(4, STATUS_PENDING_RESERVE, 600, "reservation move");

    // Restore the default reservations
    for (int v = 1; v < NUM_VC; v++) config_write(REG_RESERVE + 8'(v), 32'(RESERVE_DEFAULT));
    config_write(REG_BORROW + 8'd1, 32'(BORROW_DEFAULT));

    // Move a streaming VC to another port while its consumer holds flits
    note("config: port change of streaming VC 3 under back-pressure");
    model.stream_mask = 16'b1000;
    model.stream_cap = 40;
    model.ready_mode[3] = READY_RANDOM;
    model.ready_param[3] = 50;
    tick(200);
    model.ready_mode[3] = READY_NEVER;
    tick(20);
    config_write(REG_PORT + 8'd3, 32'd2);
    tick(30);
    config_read(REG_VCSTATUS + 8'd3, value, 32'h0);
    if (!value[STATUS_PENDING_PORT]) model.fail("config: port change of VC 3 was not pending while port 3 held its flits");
    config_read(REG_PORT + 8'd3, value);
    model.ready_mode[3] = READY_RANDOM;
    tick(300);
    wait_not_pending(3, STATUS_PENDING_PORT, 500, "port change");
    if (model.port_moves_done[3] == 0) model.fail("config: VC 3 never came out on port 2");
    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(1000, "port change drain");
    config_write(REG_PORT + 8'd3, 32'd3);
    send_data(3);
    wait_quiet(100, "VC 3 back on port 3");

    busy_port_move();
    for (int port = 0; port < NUM_PORTS; port++) shared_port(port);
    for (int v = 1; v < NUM_VC; v++) config_write(REG_PORT + 8'(v), 32'(v % NUM_PORTS));
    send_data(1);
    wait_quiet(200, "ports restored");
    check_counters("config");
  endtask

  // Send a write and, the given number of cycles after it, a read of one VC's VCSTATUS, with
  // reads of ID in between, and return what the VCSTATUS read shows
  task automatic status_after_write(input logic [7:0] address, input logic [31:0] value, input int vc,
                                    input int spacing, output logic [31:0] result);
    longint tag;
    longint read_tag;
    int waited;
    waited = 0;
    while ((model.link_queue.size() != 0 || model.link_credit[0] <= spacing) && waited < 500) begin
      tick();
      waited++;
    end
    queue_request(OP_WRITE, address, value, '1, tag);
    for (int i = 1; i < spacing; i++) queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
    queue_request(OP_READ, REG_VCSTATUS + 8'(vc), 32'd0, 32'h0, read_tag);
    waited = 0;
    result = '0;
    while (!model.response_value.exists(read_tag)) begin
      if (waited >= 3000) begin
        model.fail($sformatf("vcstatus: no response to the read of VCSTATUS[%0d]", vc));
        return;
      end
      tick();
      waited++;
    end
    result = model.response_value[read_tag];
  endtask

  // Read VCSTATUS one to four cycles after RESERVE and PORT writes: the read must show the
  // pending change that the write causes, and none where nothing is left to wait for
  task automatic run_vcstatus();
    logic [31:0] value;
    int share;

    // fill the pool so that an increase of VC 2 cannot complete
    note("vcstatus: VC 1 fills the pool behind its stalled port");
    fill_pool_behind_vc1(share);
    note($sformatf("vcstatus: VC 1 holds %0d flits, %0d slots held or credited", model.held(1), model.committed()));
    for (int spacing = 1; spacing <= 4; spacing++) begin
      status_after_write(REG_RESERVE + 8'd2, 32'(RESERVE_DEFAULT + 20), 2, spacing, value);
      note($sformatf("vcstatus: VCSTATUS[2] %h, %0d cycles after RESERVE[2] = %0d", value, spacing, RESERVE_DEFAULT + 20));
      if (!value[STATUS_PENDING_RESERVE])
        model.fail($sformatf("vcstatus: VCSTATUS[2] read %0d cycles after an increase on a full pool shows bit 14 clear (%h)", spacing, value));
      status_after_write(REG_RESERVE + 8'd2, 32'(RESERVE_DEFAULT), 2, spacing, value);
      if (value[STATUS_PENDING_RESERVE])
        model.fail($sformatf("vcstatus: VCSTATUS[2] read %0d cycles after the increase was taken back shows bit 14 set (%h)", spacing, value));
    end
    model.stream_mask = '0;
    model.ready_mode[1] = READY_ALWAYS;
    wait_quiet(3000, "vcstatus pool drain");
    for (int v = 1; v < NUM_VC; v++) config_write(REG_RESERVE + 8'(v), 32'(RESERVE_DEFAULT));
    config_write(REG_BORROW + 8'd1, 32'(BORROW_DEFAULT));

    // one flit of VC 3 waits in the output register of its stalled port
    note("vcstatus: port change of VC 3 with one flit held on port 3");
    model.ready_mode[3] = READY_NEVER;
    send_data(3);
    tick(30);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      status_after_write(REG_PORT + 8'd3, 32'd2, 3, spacing, value);
      note($sformatf("vcstatus: VCSTATUS[3] %h, %0d cycles after PORT[3] = 2", value, spacing));
      if (!value[STATUS_PENDING_PORT])
        model.fail($sformatf("vcstatus: VCSTATUS[3] read %0d cycles after a port change with a flit held shows bit 15 clear (%h)", spacing, value));
      status_after_write(REG_PORT + 8'd3, 32'd3, 3, spacing, value);
      if (value[STATUS_PENDING_PORT])
        model.fail($sformatf("vcstatus: VCSTATUS[3] read %0d cycles after the port change was taken back shows bit 15 set (%h)", spacing, value));
    end
    model.ready_mode[3] = READY_ALWAYS;
    wait_quiet(200, "vcstatus port 3 drain");

    // an idle VC changes port at once
    note($sformatf("vcstatus: port changes of idle VC %0d", NUM_VC - 1));
    for (int spacing = 1; spacing <= 4; spacing++) begin
      for (int step = 1; step <= NUM_PORTS; step++) begin
        int port;
        port = (NUM_VC - 1 + step) % NUM_PORTS;
        status_after_write(REG_PORT + 8'(NUM_VC - 1), 32'(port), NUM_VC - 1, spacing, value);
        if (value[STATUS_PENDING_PORT])
          model.fail($sformatf("vcstatus: VCSTATUS[%0d] read %0d cycles after a port change of an idle VC shows bit 15 set (%h)",
                               NUM_VC - 1, spacing, value));
      end
      send_data(NUM_VC - 1);
      wait_quiet(100, "vcstatus idle VC moved");
    end
    check_counters("vcstatus");
  endtask

  // Move an idle VC off a port whose output register another VC keeps full. The idle VC holds
  // nothing, so its change must apply at once.
  task automatic busy_port_move();
    int idle_vc;
    int busy_vc;
    idle_vc = 1;
    busy_vc = 1 + NUM_PORTS;
    note($sformatf("config: idle VC %0d leaves port 1 while VC %0d keeps it busy", idle_vc, busy_vc));
    model.stream_mask = 16'(1 << busy_vc);
    model.stream_cap = 30;
    model.ready_mode[1] = READY_ONE_IN;
    model.ready_param[1] = 3;
    tick(100);
    model.ready_mode[1] = READY_NEVER;
    config_write(REG_PORT + 8'(idle_vc), 32'd2);
    wait_not_pending(idle_vc, STATUS_PENDING_PORT, 100, "idle VC off a busy port");
    model.ready_mode[1] = READY_ONE_IN;
    send_data(idle_vc);
    tick(40);
    if (model.port_moves_done[idle_vc] == 0) model.fail($sformatf("config: VC %0d never came out on port 2", idle_vc));
    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(500, "busy port drain");
    config_write(REG_PORT + 8'(idle_vc), 32'd1);
  endtask

  // Put every data VC on one port, so that every VC meets every port's scheduler. Light traffic
  // gives fresh reads; a backlog built while the port is stalled reaches high slot indices and
  // then drains against a random ready. Each VC must make progress.
  task automatic shared_port(input int port);
    int count[NUM_VC];
    note($sformatf("config: every data VC on port %0d", port));
    for (int v = 1; v < NUM_VC; v++) config_write(REG_PORT + 8'(v), 32'(port));
    wait_quiet(200, "moves to one port");
    for (int v = 0; v < NUM_VC; v++) count[v] = model.delivered[v];

    // light traffic, fresh reads
    model.stream_mask = data_vcs();
    model.stream_cap = 4;
    model.stream_percent = 25;
    tick(150);

    // backlog, then random ready
    model.stream_percent = 100;
    model.stream_cap = 150;
    model.ready_mode[port] = READY_NEVER;
    tick(200);
    model.ready_mode[port] = READY_RANDOM;
    model.ready_param[port] = 40 + 15 * port;
    tick(300);
    model.ready_mode[port] = READY_ALWAYS;
    tick(100);
    for (int v = 1; v < NUM_VC; v++)
      if (model.delivered[v] - count[v] < 8)
        model.fail($sformatf("config: VC %0d delivered %0d flits on shared port %0d", v, model.delivered[v] - count[v], port));
    model.stream_mask = '0;
    wait_quiet(1500, "shared port drain");
  endtask

  // Arm a read fault in every bank's copy of one SRAM, stream, and count the flits it hits. With
  // walk set, every read of that SRAM is faulty and the faulty bits move at each read, so that
  // the decoders meet every syndrome.
  task automatic fault_phase(input string instance_name, input logic [127:0] mask, input logic [1:0] err,
                             input bit backlog, input string what, input bit walk = 0);
    if (walk) note($sformatf("errors: %s through the fault hook (%s, every index)", what, instance_name));
    else note($sformatf("errors: %s through the fault hook (%s, index %0d)", what, instance_name, TAILS_PER_BANK));
    rxb_sram_fault_pkg::fault_instance = instance_name;
    rxb_sram_fault_pkg::fault_address = 8'(TAILS_PER_BANK);
    rxb_sram_fault_pkg::fault_mask = mask;
    rxb_sram_fault_pkg::fault_every_address = walk;
    rxb_sram_fault_pkg::fault_walk = walk;
    model.tolerate_err = err;
    model.fault_hits = 0;
    model.stream_mask = data_vcs();
    model.stream_cap = 24;
    if (backlog) ready_all(READY_NEVER);
    tick(150);
    ready_all(READY_ALWAYS);
    tick(150);
    model.stream_mask = '0;
    wait_quiet(1000, what);
    rxb_sram_fault_pkg::fault_mask = '0;
    rxb_sram_fault_pkg::fault_every_address = 0;
    rxb_sram_fault_pkg::fault_walk = 0;
    rxb_sram_fault_pkg::fault_instance = "";
    model.tolerate_err = 2'b00;
    note($sformatf("errors: %s hit %0d flits", what, model.fault_hits));
    if (model.fault_hits == 0) model.fail($sformatf("errors: %s never reached a delivered flit", what));
    check_counters(what);
  endtask

  task automatic run_errors();
    logic [31:0] value;
    int stall_vc;
    int stop_vc;
    int sent_before;

    // data and pointer faults, each from a fresh reset
    for (int w = 0; w < 4; w++) begin
      fault_phase($sformatf("u_data_sram%0d.u_macro", w), 128'h1 << (5 + 30 * w), 2'b01, 0,
                  $sformatf("single bit errors in word %0d", w), 1);
      apply_reset(4, 0);
      wait_credits_full(80, "credits after reset");
      fault_phase($sformatf("u_data_sram%0d.u_macro", w), (128'h1 << (3 + w)) | (128'h1 << (77 - 9 * w)), 2'b10, 0,
                  $sformatf("double bit errors in word %0d", w), 1);
      apply_reset(4, 0);
      wait_credits_full(80, "credits after reset");
    end
    fault_phase("u_meta_sram.u_macro", 128'h1 << 36, 2'b01, 1, "single pointer error");

    note("errors: single and double data bit errors through INJECT");
    config_write(REG_INJECT, 32'd1);
    config_read(REG_INJECT, value);
    send_data(1);
    send_data(1);
    wait_quiet(100, "single injected error");
    config_read(REG_INJECT, value);
    config_write(REG_INJECT, 32'd2);
    send_data(2);
    send_data(3);
    wait_quiet(100, "double injected error");

    note("errors: single pointer error through INJECT");
    config_write(REG_INJECT, 32'd3);
    for (int i = 0; i < 8; i++) send_data(3);
    wait_quiet(100, "pointer error");

    note("errors: injected errors in a stream");
    model.stream_mask = data_vcs();
    model.stream_cap = 30;
    for (int i = 0; i < 6; i++) begin
      config_write(REG_INJECT, 32'(1 + i % 3));
      tick(30);
    end
    model.stream_mask = '0;
    wait_quiet(500, "stream with injected errors");
    check_counters("errors");

    note("errors: flits on VCs that do not exist");
    send_data(NUM_VC, 2'b00, 1);
    send_data(15, 2'b00, 1);
    tick(10);

    // Use up the credits of one VC that may not borrow
    stall_vc = 1;
    note($sformatf("errors: flits on VC %0d with no credit", stall_vc));
    config_write(REG_BORROW + 8'(stall_vc), 32'd0);
    model.ready_mode[stall_vc % NUM_PORTS] = READY_NEVER;
    model.stream_mask = 16'(1 << stall_vc);
    model.stream_cap = 0;
    tick(150);
    model.stream_mask = '0;
    if (model.link_credit[stall_vc] != 0) model.fail($sformatf("errors: VC %0d still holds %0d credits", stall_vc, model.link_credit[stall_vc]));
    for (int i = 0; i < 3; i++) send_data(stall_vc, 2'b00, 1);
    tick(10);
    model.ready_mode[stall_vc % NUM_PORTS] = READY_ALWAYS;
    wait_quiet(300, "no-credit drain");
    config_write(REG_BORROW + 8'(stall_vc), 32'(BORROW_DEFAULT));
    check_counters("errors");

    // Break a next pointer of a backlogged VC beyond correction
    apply_reset(4, 0);
    wait_credits_full(80, "credits after reset");
    stop_vc = 2;
    note($sformatf("errors: double pointer error on backlogged VC %0d", stop_vc));
    rxb_sram_fault_pkg::fault_instance = "u_meta_sram.u_macro";
    rxb_sram_fault_pkg::fault_address = 8'(TAILS_PER_BANK);
    rxb_sram_fault_pkg::fault_mask = (128'h1 << 36) | (128'h1 << 37);
    model.stop_expected[stop_vc] = 1;
    model.tolerate_err = 2'b10;
    model.ready_mode[stop_vc % NUM_PORTS] = READY_NEVER;
    model.stream_mask = 16'(1 << stop_vc);
    model.stream_cap = 40;
    tick(100);
    model.stream_mask = '0;
    sent_before = model.accepted[stop_vc];
    model.ready_mode[stop_vc % NUM_PORTS] = READY_ALWAYS;
    tick(150);
    rxb_sram_fault_pkg::fault_mask = '0;
    rxb_sram_fault_pkg::fault_instance = "";
    model.tolerate_err = 2'b00;
    model.stop_seq[stop_vc] = model.delivered[stop_vc];
    note($sformatf("errors: VC %0d delivered %0d of %0d flits", stop_vc, model.delivered[stop_vc], sent_before));
    if (model.delivered[stop_vc] >= sent_before) model.fail($sformatf("errors: VC %0d did not stop", stop_vc));
    model.stopped[stop_vc] = 1;
    config_read(REG_STOPPED, value);
    config_read(REG_VCSTATUS + 8'(stop_vc), value, 32'h0);
    if (value[10:0] == 0) model.fail($sformatf("errors: stopped VC %0d shows no occupancy", stop_vc));

    // Check that other VCs go on and the stopped VC gets nothing more
    model.stream_mask = data_vcs() & ~16'(1 << stop_vc);
    model.stream_cap = 20;
    tick(200);
    model.stream_mask = '0;
    wait_quiet(500, "traffic beside a stopped VC");
    if (model.delivered[stop_vc] != model.stop_seq[stop_vc]) model.fail($sformatf("errors: stopped VC %0d delivered more", stop_vc));
    config_read(REG_UNCORRECTABLE, value, 32'h0);

    // Reset clears the stop
    note("errors: reset clears STOPPED");
    apply_reset(4, 0);
    wait_credits_full(80, "credits after reset");
    config_read(REG_STOPPED, value);
    for (int i = 0; i < 8; i++) send_data(stop_vc);
    wait_quiet(200, "stopped VC after reset");
    check_counters("errors");
  endtask

  task automatic run_drain();
    int first;
    int flits;
    real rate;
    int backlog;

    backlog = 400;
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("drain: VC 1 builds a backlog of %0d flits", backlog));
      model.ready_mode[1] = READY_NEVER;
      model.stream_mask = 16'b10;
      model.stream_cap = backlog;
      while (model.held(1) < backlog && cycle < 40000) tick();
      model.stream_mask = '0;
      if (model.held(1) < backlog)
        model.fail($sformatf("drain: VC 1 holds only %0d of %0d flits, so it could not borrow", model.held(1), backlog));
      tick(20);
      flits = model.delivered[1];
      if (pass == 1) begin
        note("drain: VC 1 drains while the link writes VCs of other ports");
        model.stream_mask = '0;
        for (int v = 2; v < NUM_VC; v++) if (v % NUM_PORTS != 1) model.stream_mask[v] = 1;
        model.stream_cap = 0;
      end else begin
        note("drain: VC 1 drains with the link idle");
      end
      model.ready_mode[1] = READY_ALWAYS;
      while (model.delivered[1] == flits && cycle < 40000) tick();
      first = model.last_delivery_cycle[1];
      while (model.held(1) != 0 && cycle < 40000) tick();
      model.stream_mask = '0;
      rate = real'(model.delivered[1] - flits - 1) / real'(model.last_delivery_cycle[1] - first);
      if (pass == 0) begin
        $display("FIGURE single_vc_idle_rate %0.3f", rate);
        if (rate < 0.95) model.fail($sformatf("drain: single VC drains at %0.3f flits a cycle with the link idle", rate));
      end else begin
        $display("FIGURE single_vc_busy_rate %0.3f", rate);
      end
      note($sformatf("drain: %0d flits at %0.3f flits a cycle", model.delivered[1] - flits, rate));
      wait_quiet(2000, "drain");
    end
    check_counters("drain");
  endtask

  // Pick a ready pattern for one port
  task automatic random_ready(input int port);
    case ($urandom % 6)
      0: model.ready_mode[port] = READY_ALWAYS;
      1: begin
        model.ready_mode[port] = READY_RANDOM;
        model.ready_param[port] = 10 + $urandom % 85;
      end
      2: begin
        model.ready_mode[port] = READY_GAP_ONE_IN;
        model.ready_param[port] = 2 + $urandom % 19;
      end
      3: begin
        model.ready_mode[port] = READY_ONE_IN;
        model.ready_param[port] = 2 + $urandom % 7;
      end
      default: begin
        model.ready_script[port].delete();
        repeat (20) begin
          repeat (1 + $urandom % 12) model.ready_script[port].push_back(1);
          repeat (1 + $urandom % 4) model.ready_script[port].push_back(0);
        end
        repeat (400) model.ready_script[port].push_back(1);
        model.ready_mode[port] = READY_SCRIPT;
      end
    endcase
  endtask

  // Two streaming VCs share each port, so each issues every other cycle and reads its next slot from the
  // chain's read pointer rather than the returning one; before that, a burst right after reset fills the
  // first slots of every chain while no consumer is ready.
  task automatic run_shared();
    int count[NUM_VC];

    note("shared: burst on every data VC right after reset, no consumer ready");
    ready_all(READY_NEVER);
    model.stream_mask = data_vcs();
    model.stream_cap = 12;
    tick(200);
    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(3000, "burst drain");

    note("shared: VCs 1 and 2 on port 0, 3 and 4 on port 1, 5 on port 2, all streaming");
    for (int v = 1; v < NUM_VC; v++) config_write(REG_PORT + 8'(v), 32'(((v - 1) / 2) % NUM_PORTS));
    wait_quiet(200, "port moves");
    model.stream_mask = data_vcs();
    model.stream_cap = 0;
    tick(100);
    for (int v = 0; v < NUM_VC; v++) count[v] = model.delivered[v];
    tick(1500);
    for (int v = 1; v < NUM_VC; v++) begin
      note($sformatf("shared:   VC %0d delivered %0d", v, model.delivered[v] - count[v]));
      if (model.delivered[v] - count[v] < 100)
        model.fail($sformatf("shared: VC %0d delivered %0d flits in 1500 cycles", v, model.delivered[v] - count[v]));
    end
    model.stream_mask = '0;
    wait_quiet(3000, "shared drain");
    check_counters("shared");
  endtask

  task automatic run_random();
    logic [31:0] value;
    int epochs;
    int v;
    int reset_epoch;

    epochs = 36;
    reset_epoch = 10 + $urandom % 16;
    note($sformatf("random: %0d epochs of mixed traffic, ready patterns and settings", epochs));
    for (int epoch = 0; epoch < epochs; epoch++) begin

      // traffic and ready patterns
      model.stream_mask = '0;
      while (model.stream_mask == '0) model.stream_mask = 16'($urandom) & data_vcs();
      model.stream_percent = 30 + $urandom % 71;
      model.stream_cap = (($urandom % 3) == 0) ? 0 : 10 + $urandom % 90;
      for (int k = 0; k < NUM_PORTS; k++) random_ready(k);

      // one setting change
      v = 1 + $urandom % (NUM_VC - 1);
      case ($urandom % 8)
        0: if (!model.port_moving[v]) config_write(REG_PORT + 8'(v), 32'($urandom % NUM_PORTS));
        1: config_write(REG_BORROW + 8'(v), 32'($urandom % 2048));
        2: config_access(OP_WRITE, REG_RESERVE + 8'(v), 32'(16 + $urandom % 200), value, '1, -1);
        3: config_write(REG_INJECT, 32'(1 + $urandom % 3));
        4: send_data(NUM_VC + $urandom % (16 - NUM_VC), 2'b00, 1);
        5: config_read(REG_VCSTATUS + 8'(v), value, 32'h0);
        default: ;
      endcase

      tick(150 + $urandom % 100);
      if (epoch % 6 == 5) note($sformatf("random: epoch %0d, %0d flits delivered, %0d owed",
                                         epoch + 1, model.delivered_total, model.outstanding()));

      // one reset in mid-traffic
      if (epoch == reset_epoch) begin
        note("random: reset in mid-traffic");
        apply_reset(2 + $urandom % 6, 1);
      end
    end

    // Drain, then read counters that rewinds cannot change
    model.stream_mask = '0;
    ready_all(READY_ALWAYS);
    wait_quiet(5000, "random drain");
    config_read(REG_CORRECTED, value, 32'h0);
    config_read(REG_UNCORRECTABLE, value, 32'h0);
    config_read(REG_DROPPED, value);
    config_read(REG_STOPPED, value);
    note($sformatf("random: dropped %0d, %0d flits delivered since the last reset", model.dropped, model.delivered_total));
  endtask

  // Wait for the rising edge that starts the next cycle at the given phase of the batch period,
  // phase 0 being a batch cycle. A flit queued right after that edge is sent in that cycle.
  task automatic wait_batch_phase(input int phase);
    if (link.first_batch_cycle < 0) begin
      model.fail("no batch seen since the last reset, so the batch phase is unknown");
      return;
    end
    do begin
      @(posedge clk);
      #0.1;
    end while ((cycle - link.first_batch_cycle) % CREDIT_BATCH != phase);
  endtask

  // A flit sent in the cycle before a batch cycle finds none of that batch's credits. First the flit
  // of cycle e0+32 ahead of the first batch, then a VC that has spent every credit, probed before each
  // batch until a free brings one back.
  task automatic run_creditedge();
    logic [31:0] value;
    int release_cycle;
    int port;
    int probes;
    int waited;

    note("creditedge: a flit on VC 1 in cycle e0+32, the cycle before the first batch");
    @(negedge clk);
    #0.1;
    rst_n = 0;
    model.reset_all();
    tick(4);
    #0.1;
    rst_n = 1;
    release_cycle = cycle;

    // send in cycle e0+32, since edge e0 starts cycle release_cycle + 1
    do begin
      @(posedge clk);
      #0.1;
    end while (cycle < release_cycle + 33);
    send_data(1, 2'b00, 1);
    send_data(1);
    tick(4);
    if (link.first_batch_cycle != release_cycle + 34)
      model.fail($sformatf("creditedge: first batch in cycle e0+%0d, expected e0+33", link.first_batch_cycle - release_cycle - 1));
    wait_quiet(100, "creditedge first batch");
    config_read(REG_DROPPED, value, 32'h0);
    note($sformatf("creditedge: DROPPED reads %0d, %0d expected", value, model.dropped));
    if (int'(value) != model.dropped)
      model.fail($sformatf("creditedge: DROPPED reads %0d after a flit in the cycle before the first batch, expected %0d",
                           value, model.dropped));
    wait_credits_full(80, "credits after the first batch");

    // Spend every credit of VC 1 with no borrowing
    apply_reset(4, 0);
    wait_credits_full(80, "credits after reset");
    port = model.port_now[1];
    note($sformatf("creditedge: VC 1 spends every credit into stalled port %0d", port));
    config_write(REG_BORROW + 8'd1, 32'd0);
    model.ready_mode[port] = READY_NEVER;
    model.stream_mask = 16'b10;
    model.stream_cap = 0;
    waited = 0;
    while (model.link_credit[1] != 0 && waited < 300) begin
      tick();
      waited++;
    end
    model.stream_mask = '0;
    tick(40);
    if (model.link_credit[1] != 0) model.fail($sformatf("creditedge: VC 1 still holds %0d credits", model.link_credit[1]));

    // Free one flit, then send a flit in the cycle before each batch until one brings the credit
    for (int round = 0; round < 4; round++) begin
      model.ready_script[port].push_back(1);
      model.ready_mode[port] = READY_SCRIPT;
      probes = 0;
      while (model.link_credit[1] == 0 && probes < 6) begin
        wait_batch_phase(CREDIT_BATCH - 1);
        send_data(1, 2'b00, 1);
        @(posedge clk);
        @(posedge clk);
        #0.1;
        probes++;
      end
      if (model.link_credit[1] == 0) model.fail($sformatf("creditedge: round %0d, no batch returned a credit of VC 1", round));
      config_read(REG_DROPPED, value, 32'h0);
      note($sformatf("creditedge: round %0d, credit back after %0d flits sent before a batch, DROPPED reads %0d, %0d expected",
                     round, probes, value, model.dropped));
      if (int'(value) != model.dropped)
        model.fail($sformatf("creditedge: round %0d, DROPPED reads %0d after a flit in the cycle before the batch that returned VC 1's credit, expected %0d",
                             round, value, model.dropped));

      // spend the returned credit
      send_data(1);
      tick(20);
    end

    model.ready_mode[port] = READY_ALWAYS;
    wait_quiet(500, "creditedge drain");
    config_write(REG_BORROW + 8'd1, 32'(BORROW_DEFAULT));
    check_counters("creditedge");
  endtask

  // Every VC's grant goes out in the batch of its own period, the last VC's included. A VC streams
  // alone while the link spends each credit 28 or 32 cycles after its batch, and a borrowing VC has
  // BORROW set to 0 two or three cycles before a batch cycle, after which only that batch may still
  // grant it credit.
  task automatic run_batchgrant();
    int vcs[3];
    int trips[2];
    int v;
    int port;
    int base;
    int start_cycle;
    int write_cycle;
    real rate;
    longint tag;

    vcs = '{1, NUM_VC / 2, NUM_VC - 1};
    trips = '{28, 32};
    foreach (vcs[i]) begin
      v = vcs[i];
      foreach (trips[j]) begin
        note($sformatf("batchgrant: VC %0d streams alone, the link spends each credit %0d cycles after its batch", v, trips[j]));
        model.credit_delay = trips[j];
        model.stream_mask = 16'(1 << v);
        model.stream_cap = 0;
        tick(200);
        base = model.accepted[v];
        start_cycle = cycle;
        tick(960);
        rate = real'(model.accepted[v] - base) / real'(cycle - start_cycle);
        note($sformatf("batchgrant: VC %0d takes %0.3f flits a cycle", v, rate));
        if (rate < 0.995)
          model.fail($sformatf("batchgrant: VC %0d streams at %0.3f flits a cycle with a round trip of %0d cycles, expected 1.000",
                               v, rate, trips[j]));
        model.stream_mask = '0;
        model.credit_delay = 0;
        wait_quiet(500, "batchgrant stream drain");
        wait_credits_full(100, "credits after the stream");
      end
    end

    foreach (vcs[i]) begin
      v = vcs[i];
      port = model.port_now[v];
      for (int lead = 2; lead <= 3; lead++) begin
        note($sformatf("batchgrant: VC %0d borrows, BORROW[%0d] = 0 sent %0d cycles before a batch cycle", v, v, lead));
        model.ready_mode[port] = READY_NEVER;
        model.stream_mask = 16'(1 << v);
        model.stream_cap = 0;
        tick(100);
        if (model.held(v) <= RESERVE_DEFAULT)
          model.fail($sformatf("batchgrant: VC %0d holds %0d flits, not above its reservation", v, model.held(v)));

        // send the write, then watch three batches
        wait_batch_phase(CREDIT_BATCH - lead);
        write_cycle = cycle;
        queue_request(OP_WRITE, REG_BORROW + 8'(v), 32'd0, '1, tag);
        for (int c = 0; c < 3 * CREDIT_BATCH; c++) begin
          tick();
          if (c == 1 && model.link_queue.size() != 0)
            model.fail($sformatf("batchgrant: the BORROW write was not sent in cycle %0d", write_cycle));
          if (crd_valid === 1'b1 && cycle - write_cycle > CREDIT_BATCH && crd_count[7*v +: 7] != '0)
            model.fail($sformatf("batchgrant: the batch %0d cycles after BORROW[%0d] = 0 was sent grants VC %0d %0d credits",
                                 cycle - write_cycle, v, v, crd_count[7*v +: 7]));
        end

        model.stream_mask = '0;
        config_write(REG_BORROW + 8'(v), 32'(BORROW_DEFAULT));
        model.ready_mode[port] = READY_ALWAYS;
        wait_quiet(1000, "batchgrant borrow drain");
        wait_credits_full(100, "credits after the borrow");
      end
    end
    check_counters("batchgrant");
  endtask

  // One flit into every bank for every port, each sent after the whole design has gone idle. A reset
  // before each port puts every chain back on its initial tail, so the j-th flit of VC 2 after it is
  // written in bank j and that of VC 1 in bank 4 + j.
  int gate_idle;
  int bound_limit;

  function automatic bit any_port_valid();
    for (int k = 0; k < NUM_PORTS; k++) if (cons_valid[k] !== 1'b0) return 1;
    return 0;
  endfunction

  // Leave the link idle and every port empty long enough for every clock gate to close. A partition's
  // gate closes about 27 cycles after its last command, and the core's with the last of them. The
  // partition clocks are also seen at the clock pins of the SRAM models, which must have no edge in
  // the last CLOCK_STILL cycles of the wait.
  localparam int CLOCK_STILL = 8;
  int clocks_stopped;

  task automatic wait_gates_closed(input string what);
    int waited;
    int edges [rxb_sram_fault_pkg::WATCH_MAX];
    logic [NUM_BANKS-1:0] running;
    wait_quiet(300, what);
    waited = 0;
    while (any_port_valid() && waited < 100) begin
      tick();
      waited++;
    end
    tick((gate_idle > CLOCK_STILL) ? gate_idle - CLOCK_STILL : 0);
    for (int id = 0; id < rxb_sram_fault_pkg::watch_count; id++) edges[id] = rxb_sram_fault_pkg::watch_edges[id];
    tick(CLOCK_STILL);
    running = '0;
    for (int id = 0; id < rxb_sram_fault_pkg::watch_count; id++)
      if (rxb_sram_fault_pkg::watch_edges[id] != edges[id] && rxb_sram_fault_pkg::watch_bank[id] >= 0)
        running[rxb_sram_fault_pkg::watch_bank[id]] = 1'b1;
    if (running != '0)
      model.fail($sformatf("%s: SRAM clocks of banks %b still running after %0d idle cycles", what, running, gate_idle));
    else
      clocks_stopped++;
    if (probe_edges != 0 && gates_open != '0)
      model.fail($sformatf("%s: clock gates %b still open after %0d idle cycles", what, gates_open, gate_idle));
  endtask

  task automatic run_bound();
    int worst;
    int latency;
    int vc;
    int bank;
    int waited;
    int checked;
    string line;

    worst = 0;
    checked = 0;
    clocks_stopped = 0;
    if (!$value$plusargs("gate_idle=%d", gate_idle)) gate_idle = 40;
    if (!$value$plusargs("bound_limit=%d", bound_limit)) bound_limit = 13;
    note($sformatf("bound: one flit into each bank for each port after %0d idle cycles, at most %0d cycles",
                   gate_idle, bound_limit));
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port != 0) begin
        apply_reset(4, 0);
        wait_credits_full(80, "credits after reset");
      end
      config_write(REG_PORT + 8'd1, 32'(port));
      config_write(REG_PORT + 8'd2, 32'(port));
      line = "";
      for (int i = 0; i < NUM_BANKS; i++) begin
        vc = (i < 4) ? 2 : 1;
        bank = (4 * vc + i % 4) % NUM_BANKS;
        wait_gates_closed($sformatf("bound: port %0d bank %0d", port, bank));
        if (probe_edges != 0) checked++;

        // send and wait for the port to show it
        valid_pin_cycle[port] = -1;
        send_data(vc);
        waited = 0;
        while (valid_pin_cycle[port] < 0 && waited < 60) begin
          tick();
          waited++;
        end
        if (valid_pin_cycle[port] < 0) begin
          model.fail($sformatf("bound: flit for bank %0d never reached port %0d", bank, port));
          continue;
        end
        latency = valid_pin_cycle[port] - rx_pin_cycle;
        line = {line, $sformatf(" %0d", latency)};
        if (latency > worst) worst = latency;
        if (latency > bound_limit)
          model.fail($sformatf("bound: bank %0d to port %0d took %0d cycles from rx_valid to cons%0d_valid",
                               bank, port, latency, port));
      end
      note($sformatf("bound: port %0d, banks 0 to 7:%s cycles", port, line));
    end
    note($sformatf("bound: every partition clock seen stopped at its SRAM models before %0d of %0d flits",
                   clocks_stopped, NUM_PORTS * NUM_BANKS));
    if (checked != 0) note($sformatf("bound: every clock gate seen closed before each of %0d flits", checked));
    else note("bound: gate enables not visible in this build, so the core's gate is not checked");
    $display("FIGURE bound_cycles %0d", worst);
  endtask

  // Keep VC 0 from borrowing and raise its reservation, then stall its port: the responses must fill
  // exactly the new reservation.
  task automatic vc0_reservation();
    int quiet;
    int last;
    longint tag;
    logic [31:0] value;

    note("ports: VC 0 reserves 96 slots and may not borrow");
    config_write(REG_BORROW, 32'd0);
    config_write(REG_RESERVE, 32'd96);
    wait_not_pending(0, STATUS_PENDING_RESERVE, 300, "VC 0 reservation increase");
    model.ready_mode[model.port_now[0]] = READY_NEVER;
    for (int i = 0; i < 120; i++) queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
    quiet = 0;
    last = -1;
    while (quiet < 64 && cycle < 50000) begin
      if (model.link_queue.size() == last) quiet++;
      else quiet = 0;
      last = model.link_queue.size();
      tick();
    end
    note($sformatf("ports: VC 0 holds %0d responses with %0d requests waiting for credit", model.held(0), last));
    if (model.held(0) != 96) model.fail($sformatf("ports: VC 0 holds %0d responses, its reservation is 96", model.held(0)));
    model.ready_mode[model.port_now[0]] = READY_ALWAYS;
    wait_quiet(2000, "VC 0 reservation drain");
    config_write(REG_RESERVE, 32'(RESERVE_DEFAULT));
    config_write(REG_BORROW, 32'(BORROW_DEFAULT));
    config_read(REG_VCSTATUS, value, 32'h0);
  endtask

  // Fill a stalled port with responses and flits of one data VC, then drain it at full ready, where the
  // two VCs must take turns. Two flits go first and wait in the output and skid registers, so that the
  // port issues nothing more and drops nothing until it is released. Then release it again under
  // random ready.
  task automatic port_backlog(input int port, input int partner);
    longint tag;
    int waited;

    note($sformatf("ports: responses and VC %0d take turns on port %0d", partner, port));
    model.ready_mode[port] = READY_NEVER;
    send_data(partner);
    send_data(partner);
    tick(30);
    for (int i = 0; i < 40; i++) queue_request(OP_READ, REG_BORROW + 8'(i % NUM_VC), 32'd0, '1, tag);
    model.stream_mask = 16'(1 << partner);
    model.stream_cap = 40;
    waited = 0;
    while ((model.held(0) < 40 || model.held(partner) < 40) && waited < 400) begin
      tick();
      waited++;
    end
    model.stream_mask = '0;
    model.streak_limit = 4;
    model.streak_backlog = 8;
    model.streak_worst = 0;
    model.ready_mode[port] = READY_ALWAYS;
    wait_quiet(1000, "ports fair drain");
    note($sformatf("ports: port %0d drained VC 0 and VC %0d with at most %0d flits of one in a row",
                   port, partner, model.streak_worst));
    model.streak_limit = 0;

    note($sformatf("ports: responses and VC %0d on port %0d under random ready", partner, port));
    model.ready_mode[port] = READY_NEVER;
    for (int i = 0; i < 24; i++) queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
    model.stream_mask = 16'(1 << partner);
    model.stream_cap = 24;
    tick(80);
    model.stream_mask = '0;
    model.ready_mode[port] = READY_RANDOM;
    model.ready_param[port] = 40;
    tick(150);
    model.ready_mode[port] = READY_ALWAYS;
    wait_quiet(1000, "ports random ready");
  endtask

  // Every VC on every port. VC 0's responses are stored in the pool and read back like any other flit,
  // so they meet back-pressure, rewinds and pointer reads on each port.
  task automatic run_ports();
    vc0_reservation();

    for (int step = 1; step <= NUM_PORTS; step++) begin
      int port;
      port = step % NUM_PORTS;
      config_write(REG_PORT, 32'(port));
      wait_quiet(200, "VC 0 move");
      port_backlog(port, (port == 0) ? 4 : port);
    end

    // data VCs, each with a second burst that is read from pointers returned while the port waited
    for (int v = 1; v < NUM_VC; v++) begin
      for (int step = 1; step <= NUM_PORTS; step++) begin
        int port;
        port = (v + step) % NUM_PORTS;
        note($sformatf("ports: VC %0d on port %0d", v, port));
        config_write(REG_PORT + 8'(v), 32'(port));
        model.ready_mode[port] = READY_NEVER;
        model.stream_mask = 16'(1 << v);
        model.stream_cap = 16;
        tick(40);
        model.stream_mask = '0;
        model.ready_mode[port] = READY_RANDOM;
        model.ready_param[port] = 50;
        tick(60);
        model.ready_mode[port] = READY_ALWAYS;
        wait_quiet(500, "ports data VC");
        tick(10);
        for (int i = 0; i < 6; i++) begin
          send_data(v);
          tick(3);
        end
        wait_quiet(500, "ports data VC pause");
      end
    end
    check_counters("ports");
  endtask

  // Idle VCs change port while another port drains a backlog of its own VC at one flit a cycle. Each
  // change must apply at once, so it must no longer be pending when its status is read some cycles
  // later. A request may still cost the draining VC a cycle where it meets its bank, so each VC moves
  // away and back twice.
  task automatic moves_beside(input int busy_port);
    int streamer;
    int backlog;
    int home;
    int target;
    longint tag;
    logic [31:0] value;

    streamer = (busy_port == 0) ? 4 : busy_port;
    backlog = 0;
    for (int v = 0; v < NUM_VC; v++) if (model.port_now[v] != busy_port) backlog += 200;
    note($sformatf("portmove: idle VCs move while port %0d drains %0d flits of VC %0d", busy_port, backlog, streamer));
    config_write(REG_BORROW + 8'(streamer), 32'(BORROW_DEFAULT));
    model.ready_mode[busy_port] = READY_NEVER;
    model.stream_mask = 16'(1 << streamer);
    model.stream_cap = backlog;
    while (model.held(streamer) < backlog && cycle < 200000) tick();
    model.stream_mask = '0;
    model.ready_mode[busy_port] = READY_ALWAYS;
    tick(30);

    for (int v = 0; v < NUM_VC; v++) begin
      home = model.port_now[v];
      if (home == busy_port) continue;
      target = (home + 1) % NUM_PORTS;
      if (target == busy_port) target = (target + 1) % NUM_PORTS;
      for (int round = 0; round < 4; round++) begin
        queue_request(OP_WRITE, REG_PORT + 8'(v), 32'((round % 2 == 0) ? target : home), '1, tag);
        tick(24);
        config_read(REG_VCSTATUS + 8'(v), value, 32'h0);
        if (value[STATUS_PENDING_PORT])
          model.fail($sformatf("portmove: idle VC %0d still changing port while port %0d drains", v, busy_port));
      end
    end
    if (model.held(streamer) == 0) model.fail($sformatf("portmove: port %0d ran dry before the last move", busy_port));
    wait_quiet(3000, "port drain");
  endtask

  // After a reset the first response of VC 0 is written in bank 0 and the second in bank 1, both read
  // through a pointer read. Move VC 0 onto a port, then off it with a request whose own response is
  // the only flit of VC 0 in flight.
  task automatic vc0_move(input int port);
    longint tag;
    int target;
    target = (port + 1) % NUM_PORTS;
    apply_reset(4, 0);
    wait_credits_full(80, "credits after reset");
    config_write(REG_PORT, 32'(port));
    wait_quiet(200, "VC 0 move");
    tick(30);
    queue_request(OP_WRITE, REG_PORT, 32'(target), '1, tag);
    stalled_burst(0, target);
  endtask

  // Send a burst of one VC into a stalled port so that its reads wait and then follow the chains'
  // read pointers. The first two flits wait in the output and skid registers, which keeps the port
  // from issuing, so nothing is dropped and no rewind repairs a read pointer.
  task automatic stalled_burst(input int v, input int port);
    longint tag;
    model.ready_mode[port] = READY_NEVER;
    for (int i = 0; i < 10; i++) begin
      if (v == 0) queue_request(OP_READ, REG_BORROW + 8'(i % NUM_VC), 32'd0, '1, tag);
      else send_data(v);
      if (i == 1) tick(40);
    end
    tick(30);
    model.ready_mode[port] = READY_ALWAYS;
    wait_quiet(500, "stalled burst");
  endtask

  // A port change that meets the VC's own reads at each stage of their flight
  task automatic moving_burst(input int v, input int offset);
    int target;
    longint tag;
    target = (model.port_now[v] + 1) % NUM_PORTS;
    for (int i = 0; i < 2; i++) begin
      if (v == 0) queue_request(OP_READ, REG_RESERVE + 8'(i), 32'd0, '1, tag);
      else send_data(v);
    end
    tick(offset);
    queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(target), '1, tag);
    stalled_burst(v, target);
  endtask

  task automatic run_portmove();
    for (int k = 0; k < NUM_PORTS; k++) moves_beside(k);
    check_counters("portmove");

    note("portmove: port changes 0 to 11 cycles after the VC's last flits");
    for (int v = 0; v < NUM_VC; v++) begin
      for (int offset = 0; offset < 12; offset++) moving_burst(v, offset);
      config_write(REG_PORT + 8'(v), 32'(v % NUM_PORTS));
      wait_quiet(200, "port restored");
    end
    check_counters("portmove");

    note("portmove: VC 0 leaves each port with one response in flight");
    for (int port = 0; port < NUM_PORTS; port++) vc0_move(port);
    check_counters("portmove");
  endtask

  // A RESERVE write is an increase or a decrease against the reservation in force, never against
  // a pending target. VCSTATUS bit 14 read one to four cycles after the write must show that.
  task automatic run_reservestatus();
    logic [31:0] value;
    int target;
    int rest;
    int each;
    int share;
    int high;
    int low;
    int other;
    int waited;

    // fill the pool so that VC 2 cannot reach 600 while 64 is in force
    target = 600;
    note($sformatf("reservestatus: VC 1 fills the pool, VC 2 has %0d in force and %0d pending", RESERVE_DEFAULT, target));
    rest = RESERVE_LIMIT - 3 * RESERVE_DEFAULT - (target - RESERVE_DEFAULT);
    each = rest / (NUM_VC - 3);
    for (int v = 3; v < NUM_VC; v++) config_write(REG_RESERVE + 8'(v), 32'((v == NUM_VC - 1) ? rest - each * (NUM_VC - 4) : each));
    share = USABLE - (RESERVE_LIMIT - (target - RESERVE_DEFAULT));
    config_write(REG_BORROW + 8'd1, 32'(share));
    model.ready_mode[1] = READY_NEVER;
    model.stream_mask = 16'b10;
    model.stream_cap = 0;
    waited = 0;
    while (model.held(1) < RESERVE_DEFAULT + share && waited < 4000) begin
      tick();
      waited++;
    end
    tick(100);
    note($sformatf("reservestatus: VC 1 holds %0d flits, %0d slots held or credited", model.held(1), model.committed()));
    status_after_write(REG_RESERVE + 8'd2, 32'(target), 2, 1, value);
    if (!value[STATUS_PENDING_RESERVE])
      model.fail($sformatf("reservestatus: increase of VC 2 to %0d on a full pool shows bit 14 clear (%h)", target, value));

    // write 100, below the pending target and above the reservation in force
    for (int spacing = 1; spacing <= 4; spacing++) begin
      config_write(REG_RESERVE + 8'd2, 32'(target));
      status_after_write(REG_RESERVE + 8'd2, 32'd100, 2, spacing, value);
      note($sformatf("reservestatus: VCSTATUS[2] %h, %0d cycles after RESERVE[2] = 100", value, spacing));
      if (!value[STATUS_PENDING_RESERVE])
        model.fail($sformatf("reservestatus: RESERVE[2] = 100 with %0d in force and %0d pending is an increase, but VCSTATUS[2] read %0d cycles later shows bit 14 clear (%h)",
                             RESERVE_DEFAULT, target, spacing, value));
    end

    // write 30, below both, which takes effect at once
    for (int spacing = 1; spacing <= 4; spacing++) begin
      config_write(REG_RESERVE + 8'd2, 32'(target));
      status_after_write(REG_RESERVE + 8'd2, 32'd30, 2, spacing, value);
      if (value[STATUS_PENDING_RESERVE])
        model.fail($sformatf("reservestatus: RESERVE[2] = 30 is a decrease, but VCSTATUS[2] read %0d cycles later shows bit 14 set (%h)",
                             spacing, value));
    end

    // drain and restore
    model.stream_mask = '0;
    model.ready_mode[1] = READY_ALWAYS;
    wait_quiet(4000, "reservestatus pool drain");
    config_write(REG_RESERVE + 8'd2, 32'(RESERVE_DEFAULT));
    config_write(REG_BORROW + 8'd1, 32'(BORROW_DEFAULT));
    for (int v = 3; v < NUM_VC; v++) config_write(REG_RESERVE + 8'(v), 32'(RESERVE_DEFAULT));
    wait_not_pending(2, STATUS_PENDING_RESERVE, 600, "reservestatus restore");

    // decrease from above 1024 on an idle pool
    high = 1100;
    low = 1050;
    other = (RESERVE_LIMIT - high - RESERVE_DEFAULT) / (NUM_VC - 2);
    if (other > RESERVE_DEFAULT) other = RESERVE_DEFAULT;
    note($sformatf("reservestatus: VC 2 decreases from %0d in force to %0d", high, low));
    for (int v = 1; v < NUM_VC; v++) if (v != 2) config_write(REG_RESERVE + 8'(v), 32'(other));
    config_write(REG_RESERVE + 8'd2, 32'(high));
    wait_not_pending(2, STATUS_PENDING_RESERVE, 1000, "reservestatus increase to 1100");
    for (int spacing = 1; spacing <= 4; spacing++) begin
      status_after_write(REG_RESERVE + 8'd2, 32'(low), 2, spacing, value);
      note($sformatf("reservestatus: VCSTATUS[2] %h, %0d cycles after RESERVE[2] = %0d", value, spacing, low));
      if (value[STATUS_PENDING_RESERVE])
        model.fail($sformatf("reservestatus: RESERVE[2] = %0d with %0d in force is a decrease, but VCSTATUS[2] read %0d cycles later shows bit 14 set (%h)",
                             low, high, spacing, value));
      config_write(REG_RESERVE + 8'd2, 32'(high));
      wait_not_pending(2, STATUS_PENDING_RESERVE, 1000, "reservestatus increase to 1100");
    end
    config_write(REG_RESERVE + 8'd2, 32'(RESERVE_DEFAULT));
    for (int v = 1; v < NUM_VC; v++) begin
      if (v == 2) continue;
      config_write(REG_RESERVE + 8'(v), 32'(RESERVE_DEFAULT));
      wait_not_pending(v, STATUS_PENDING_RESERVE, 600, "reservestatus restore");
    end
    send_data(2);
    wait_quiet(200, "reservestatus end");
    check_counters("reservestatus");
  endtask

  // Queue one flit of a VC: a data flit, or a request whose response is the flit of VC 0
  task automatic queue_flit(input int v);
    longint tag;
    if (v == 0) queue_request(OP_READ, REG_ID, 32'd0, '1, tag);
    else send_data(v);
  endtask

  task automatic queue_status(input int v, output longint tag);
    queue_request(OP_READ, REG_VCSTATUS + 8'(v), 32'd0, 32'h0, tag);
  endtask

  // Return bit 15 of an answered VCSTATUS read
  function automatic bit port_pending_shown(input longint tag, input string what);
    if (!model.response_value.exists(tag)) begin
      model.fail($sformatf("portstatus: %s: VCSTATUS read never answered", what));
      return 0;
    end
    return model.response_value[tag][STATUS_PENDING_PORT];
  endfunction

  // A flit of the VC waits in the output register of its stalled port while PORT[v] is written to
  // another port, to it again and back. The change stays pending through the second write, since
  // that write still names a new port, and the write back cancels it: bit 15 clears and the VC stays.
  task automatic held_rewrite(input int v);
    int home;
    int away;
    int away_before;
    longint tag;
    longint first;
    longint again;
    longint back;
    home = model.port_now[v];
    away = (home + 2) % NUM_PORTS;
    note($sformatf("portstatus: VC %0d held on port %0d, PORT[%0d] = %0d twice, then %0d", v, home, v, away, home));
    model.ready_mode[home] = READY_NEVER;
    queue_flit(v);
    tick(30);
    away_before = model.delivered_on[v][away];
    queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(away), '1, tag);
    queue_status(v, first);
    queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(away), '1, tag);
    queue_status(v, again);
    queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(home), '1, tag);
    queue_status(v, back);
    queue_flit(v);
    tick(40);
    model.ready_mode[home] = READY_ALWAYS;
    wait_quiet(500, "portstatus held flit");
    if (!port_pending_shown(first, "first write"))
      model.fail($sformatf("portstatus: VC %0d: PORT[%0d] = %0d with a flit held on port %0d shows bit 15 clear", v, v, away, home));
    if (!port_pending_shown(again, "second write"))
      model.fail($sformatf("portstatus: VC %0d: a second PORT[%0d] = %0d while the flit is held shows bit 15 clear, the change must stay pending",
                           v, v, away));
    if (port_pending_shown(back, "write back"))
      model.fail($sformatf("portstatus: VC %0d: PORT[%0d] = %0d names the port in force, but bit 15 stays set", v, v, home));
    if (model.delivered_on[v][away] != away_before)
      model.fail($sformatf("portstatus: VC %0d delivered %0d flits on port %0d after its change was cancelled",
                           v, model.delivered_on[v][away] - away_before, away));
  endtask

  // One flit of the VC is sent, and PORT[v] is written the given number of cycles later (earlier
  // when negative) while the port is stalled. A flit that comes out on the old port was issued before the write, so the
  // change must show pending until the flit is transferred. A flit that comes out on the new port
  // was not, so the change must apply at once. Returns 1 when the flit used the old port.
  task automatic flight_move(input int v, input int port, input int offset, output bit old_port);
    int target;
    int old_count;
    bit early;
    bit late;
    longint tag;
    longint early_tag;
    longint late_tag;
    target = (port + 1) % NUM_PORTS;
    model.ready_mode[port] = READY_NEVER;
    old_count = model.delivered_on[v][port];
    if (offset < 0) begin
      queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(target), '1, tag);
      queue_status(v, early_tag);
      tick(-offset);
      queue_flit(v);
    end else begin
      queue_flit(v);
      tick(offset);
      queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(target), '1, tag);
      queue_status(v, early_tag);
    end
    tick(12);
    queue_status(v, late_tag);
    tick(12);
    model.ready_mode[port] = READY_ALWAYS;
    wait_quiet(500, "portstatus flight");
    old_port = (model.delivered_on[v][port] != old_count);
    early = port_pending_shown(early_tag, "early read");
    late = port_pending_shown(late_tag, "late read");
    if (old_port && !(early && late))
      model.fail($sformatf("portstatus: VC %0d, write at offset %0d from its flit: the flit came out on old port %0d, so it was issued, but VCSTATUS shows bit 15 %b then %b while the port stalled",
                           v, offset, port, early, late));
    if (!old_port && (early || late))
      model.fail($sformatf("portstatus: VC %0d, write at offset %0d from its flit: nothing was issued, but VCSTATUS shows bit 15 %b then %b",
                           v, offset, early, late));

    // move back while idle
    queue_request(OP_WRITE, REG_PORT + 8'(v), 32'(port), '1, tag);
    wait_quiet(200, "portstatus move back");
  endtask

  task automatic run_portstatus();
    int pending_count;
    int at_once;
    bit old_port;

    for (int v = 0; v < NUM_VC; v++) held_rewrite(v);
    check_counters("portstatus");

    note("portstatus: port changes from 6 cycles before to 9 cycles after one flit, each VC on each port");
    for (int v = 0; v < NUM_VC; v++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (model.port_now[v] != port) begin
          config_write(REG_PORT + 8'(v), 32'(port));
          wait_quiet(200, "portstatus move");
        end
        pending_count = 0;
        at_once = 0;
        for (int offset = -6; offset < 10; offset++) begin
          flight_move(v, port, offset, old_port);
          if (old_port) pending_count++;
          else at_once++;
        end
        note($sformatf("portstatus: VC %0d on port %0d: %0d writes met the flit in flight, %0d applied at once", v, port, pending_count, at_once));
        if (pending_count == 0 || at_once == 0)
          model.fail($sformatf("portstatus: VC %0d on port %0d: the offsets did not cross the flit's flight", v, port));
      end
      config_write(REG_PORT + 8'(v), 32'(v % NUM_PORTS));
      wait_quiet(200, "portstatus restore");
    end
    check_counters("portstatus");
  endtask

  // Main
  initial begin
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    probe_edges = 0;
    rx_pin_cycle = 0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      valid_pin_cycle[k] = 0;
      valid_before[k] = 0;
    end
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("meta_flip=%d", meta_flip)) meta_flip = -1;
    void'($urandom(seed));
    start();

    // Run each mode of a list such as "idle,bound" in turn, each from a fresh reset.
    begin
      string mode;
      int from;
      from = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test[i] == ",") begin
          mode = test.substr(from, i - 1);
          if (from != 0) begin
            wait_quiet(3000, "end of mode");
            ready_all(READY_ALWAYS);
            model.stream_percent = 100;
            note($sformatf("%s: reset", mode));
            apply_reset(6, 0);
            wait_credits_full(80, "first batches after reset");
          end
          case (mode)
            "workload": run_workload();
            "idle": run_idle();
            "bound": run_bound();
            "backpressure": run_backpressure();
            "slowready": run_slowready();
            "turns": run_turns();
            "reset": run_reset();
            "poolfull": run_poolfull();
            "config": run_config();
            "vcstatus": run_vcstatus();
            "ports": run_ports();
            "portmove": run_portmove();
            "portstatus": run_portstatus();
            "reservestatus": run_reservestatus();
            "errors": run_errors();
            "drain": run_drain();
            "random": run_random();
            "shared": run_shared();
            "creditedge": run_creditedge();
            "batchgrant": run_batchgrant();
            default: model.fail($sformatf("unknown test %s", mode));
          endcase
          from = i + 1;
        end
      end
    end
    wait_quiet(2000, "end of run");
    tick(40);
    note($sformatf("pool: %0d writes checked at the SRAM models, %0d spare slot pairs in rotation",
                   model.pool_writes, model.rotation_pairs));
    if (model.pool_owed() != 0) model.fail($sformatf("pool: %0d accepted flits never written", model.pool_owed()));
    if (model.pool_writes == 0 || model.rotation_pairs == 0) model.fail("pool: the write checks saw nothing to check");
    note($sformatf("%s: %0d flits delivered, %0d dropped on purpose, %0d errors",
                   test, model.delivered_total, model.dropped_sent, model.errors));
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", model.errors);
    end
    $finish;
  end

endmodule
