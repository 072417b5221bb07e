// Bank partition unit testbench
module tb_rxb_bank;

  import rxb_pkg::*;

  localparam int WORDS = FLIT_BITS / WORD_BITS;
  localparam int SLOTS_USED = 24;

  // write command
  typedef struct {
    logic [7:0] index;
    logic [10:0] next;
    logic [3:0] vc;
    logic [1:0] flit_type;
    logic [511:0] data;
    logic [1:0] inject;
  } write_t;

  // data read command
  typedef struct {
    logic [7:0] index;
    logic [1:0] bus;
    logic fresh;
  } read_t;

  // free command
  typedef struct {
    logic [3:0] valid;
    logic [31:0] index;
  } free_t;

  // expected bus flit
  typedef struct {
    logic [511:0] data;
    logic [3:0] vc;
    logic [1:0] flit_type;
    logic [1:0] err;
    bit check_data;
    bit check_tag;
  } flit_t;

  // expected pointer result
  typedef struct {
    logic [10:0] next;
    logic err;
  } pointer_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] row_strap = 2'd0;

  logic wr_valid = 1'b0;
  logic [7:0] wr_index = '0;
  logic [10:0] wr_next = '0;
  logic [3:0] wr_vc = '0;
  logic [1:0] wr_type = '0;
  logic [511:0] wr_data = '0;
  logic [1:0] wr_inject = '0;
  logic rd_valid = 1'b0;
  logic [7:0] rd_index = '0;
  logic [1:0] rd_bus = '0;
  logic rd_fresh = 1'b0;
  logic pr_valid = 1'b0;
  logic [7:0] pr_index = '0;
  logic ptr_valid;
  logic [10:0] ptr_next;
  logic ptr_err;
  logic fs_offer_valid;
  logic [7:0] fs_offer_index;
  logic fs_take = 1'b0;
  logic [3:0] fs_free_valid = '0;
  logic [31:0] fs_free_index = '0;
  logic [2:0] fs_freed;
  logic err_corrected;
  logic err_uncorrectable;
  logic [3:0] rbs_valid = '0;
  logic [2047:0] rbs_data = '0;
  logic [15:0] rbs_vc = '0;
  logic [7:0] rbs_type = '0;
  logic [7:0] rbs_err = '0;
  logic [3:0] rbn_valid;
  logic [2047:0] rbn_data;
  logic [15:0] rbn_vc;
  logic [7:0] rbn_type;
  logic [7:0] rbn_err;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  rxb_bank u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .bank_row(row_strap),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_next(wr_next),
    .wr_vc(wr_vc),
    .wr_type(wr_type),
    .wr_data(wr_data),
    .wr_inject(wr_inject),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .rd_bus(rd_bus),
    .rd_fresh(rd_fresh),
    .pr_valid(pr_valid),
    .pr_index(pr_index),
    .ptr_valid(ptr_valid),
    .ptr_next(ptr_next),
    .ptr_err(ptr_err),
    .fs_offer_valid(fs_offer_valid),
    .fs_offer_index(fs_offer_index),
    .fs_take(fs_take),
    .fs_free_valid(fs_free_valid),
    .fs_free_index(fs_free_index),
    .fs_freed(fs_freed),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .rbs_valid(rbs_valid),
    .rbs_data(rbs_data),
    .rbs_vc(rbs_vc),
    .rbs_type(rbs_type),
    .rbs_err(rbs_err),
    .rbn_valid(rbn_valid),
    .rbn_data(rbn_data),
    .rbn_vc(rbn_vc),
    .rbn_type(rbn_type),
    .rbn_err(rbn_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // plans and expectations, keyed by edge number (bus ones by 4 * edge + bus)
  write_t plan_write [int];
  read_t plan_read [int];
  logic [7:0] plan_pointer [int];
  bit plan_take [int];
  free_t plan_free [int];
  flit_t expect_bus [int];
  bit busy_bus [int];
  pointer_t expect_pointer [int];
  logic [1:0] expect_event [int];
  int expect_freed [int];
  free_t apply_free [int];
  int takes_through [int];

  // reference state
  write_t stored [256];
  bit model_free [256];
  logic [7:0] offered [$];
  logic [7:0] owned [$];

  int edge_number = 0;
  int check_from = 1 << 30;
  int errors = 0;
  int checks = 0;
  int offers_seen = 0;
  int takes_driven = 0;
  int row = 0;
  bit background = 1'b0;

  always #1 clk = ~clk;

  // reference (137,128) and (60,53) codes: Hamming bits are the XOR of the positions of set data bits
  function automatic logic [8:0] reference_word_check(input logic [127:0] data);
    logic [7:0] hamming;
    int position;
    hamming = '0;
    position = 2;
    for (int j = 0; j < 128; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      if (data[j]) hamming ^= 8'(position);
    end
    return {(^data) ^ (^hamming), hamming};
  endfunction

  function automatic logic [6:0] reference_meta_check(input logic [52:0] data);
    logic [5:0] hamming;
    int position;
    hamming = '0;
    position = 2;
    for (int j = 0; j < 53; j++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      if (data[j]) hamming ^= 6'(position);
    end
    return {(^data) ^ (^hamming), hamming};
  endfunction

  function automatic logic [511:0] random_flit();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR edge %0d row %0d: %s", edge_number, row, message);
  endtask

  // drive the plan for this edge
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    wr_valid <= 1'b0;
    rd_valid <= 1'b0;
    pr_valid <= 1'b0;
    fs_take <= 1'b0;
    fs_free_valid <= '0;
    if (plan_write.exists(edge_number)) begin
      wr_valid <= 1'b1;
      wr_index <= plan_write[edge_number].index;
      wr_next <= plan_write[edge_number].next;
      wr_vc <= plan_write[edge_number].vc;
      wr_type <= plan_write[edge_number].flit_type;
      wr_data <= plan_write[edge_number].data;
      wr_inject <= plan_write[edge_number].inject;
      plan_write.delete(edge_number);
    end
    if (plan_read.exists(edge_number)) begin
      rd_valid <= 1'b1;
      rd_index <= plan_read[edge_number].index;
      rd_bus <= plan_read[edge_number].bus;
      rd_fresh <= plan_read[edge_number].fresh;
      plan_read.delete(edge_number);
    end
    if (plan_pointer.exists(edge_number)) begin
      pr_valid <= 1'b1;
      pr_index <= plan_pointer[edge_number];
      plan_pointer.delete(edge_number);
    end
    if (plan_take.exists(edge_number)) begin
      fs_take <= 1'b1;
      takes_driven++;
      plan_take.delete(edge_number);
    end
    takes_through[edge_number] = takes_driven;
    if (plan_free.exists(edge_number)) begin
      fs_free_valid <= plan_free[edge_number].valid;
      fs_free_index <= plan_free[edge_number].index;
      plan_free.delete(edge_number);
    end

    // random passing flits on buses the own reads leave free
    for (int k = 0; k < 4; k++) begin
      flit_t flit;
      if (background && !busy_bus.exists(4 * (edge_number + 1) + k) && ($urandom_range(0, 2) == 0)) begin
        flit.data = random_flit();
        flit.vc = 4'($urandom);
        flit.flit_type = 2'($urandom);
        flit.err = 2'($urandom);
        flit.check_data = 1'b1;
        flit.check_tag = 1'b1;
        rbs_valid[k] <= 1'b1;
        rbs_data[512*k +: 512] <= flit.data;
        rbs_vc[4*k +: 4] <= flit.vc;
        rbs_type[2*k +: 2] <= flit.flit_type;
        rbs_err[2*k +: 2] <= flit.err;
        expect_bus[4 * (edge_number + 1) + k] = flit;
      end else begin
        rbs_valid[k] <= 1'b0;
        rbs_data[512*k +: 512] <= '0;
        rbs_vc[4*k +: 4] <= '0;
        rbs_type[2*k +: 2] <= '0;
        rbs_err[2*k +: 2] <= '0;
      end
    end
  end

  // lowest free index of the reference map
  function automatic int lowest_free();
    for (int i = 0; i < 256; i++) begin
      if (model_free[i]) return i;
    end
    return -1;
  endfunction

  // check the outputs of the registers loaded at this edge
  always @(negedge clk) begin
    int n;
    n = edge_number;
    if (n >= check_from) begin
      checks++;

      // pointer result
      if (expect_pointer.exists(n)) begin
        if (!ptr_valid) fail("missing pointer result");
        else begin
          if (ptr_err !== expect_pointer[n].err) fail($sformatf("ptr_err %b, expected %b", ptr_err, expect_pointer[n].err));
          if (!expect_pointer[n].err && (ptr_next !== expect_pointer[n].next)) fail($sformatf("ptr_next %h, expected %h", ptr_next, expect_pointer[n].next));
        end
        expect_pointer.delete(n);
      end else if (ptr_valid !== 1'b0) begin
        fail("unexpected pointer result");
      end

      // read buses
      for (int k = 0; k < 4; k++) begin
        int key;
        key = 4 * n + k;
        if (expect_bus.exists(key)) begin
          if (rbn_valid[k] !== 1'b1) fail($sformatf("bus %0d missing flit", k));
          else begin
            if (rbn_err[2*k +: 2] !== expect_bus[key].err) fail($sformatf("bus %0d err %b, expected %b", k, rbn_err[2*k +: 2], expect_bus[key].err));
            if (expect_bus[key].check_data && (rbn_data[512*k +: 512] !== expect_bus[key].data)) fail($sformatf("bus %0d data mismatch", k));
            if (expect_bus[key].check_tag) begin
              if (rbn_vc[4*k +: 4] !== expect_bus[key].vc) fail($sformatf("bus %0d vc mismatch", k));
              if (rbn_type[2*k +: 2] !== expect_bus[key].flit_type) fail($sformatf("bus %0d type mismatch", k));
            end
          end
          expect_bus.delete(key);
        end else begin
          if (rbn_valid[k] !== 1'b0) fail($sformatf("bus %0d unexpected flit", k));
          if ((rbn_data[512*k +: 512] !== '0) || (rbn_vc[4*k +: 4] !== '0) || (rbn_type[2*k +: 2] !== '0) || (rbn_err[2*k +: 2] !== '0)) begin
            fail($sformatf("bus %0d not zero while idle", k));
          end
        end
        busy_bus.delete(key);
      end

      // error events
      if (expect_event.exists(n)) begin
        if ({err_uncorrectable, err_corrected} !== expect_event[n]) fail($sformatf("error events %b, expected %b", {err_uncorrectable, err_corrected}, expect_event[n]));
        expect_event.delete(n);
      end else if ({err_uncorrectable, err_corrected} !== 2'b00) begin
        fail("unexpected error event");
      end

      // freed count
      if (expect_freed.exists(n)) begin
        if (fs_freed !== 3'(expect_freed[n])) fail($sformatf("fs_freed %0d, expected %0d", fs_freed, expect_freed[n]));
        expect_freed.delete(n);
      end else if (fs_freed !== 3'd0) begin
        fail("unexpected fs_freed");
      end

      // offers follow the map and the outstanding limit exactly
      begin
        bit room;
        int low;
        low = lowest_free();
        room = (offers_seen - (takes_through.exists(n - 2) ? takes_through[n - 2] : 0)) < OFFER_DEPTH;
        if (fs_offer_valid !== ((low >= 0) && room)) begin
          fail($sformatf("fs_offer_valid %b, expected %b", fs_offer_valid, (low >= 0) && room));
        end else if (fs_offer_valid) begin
          if (fs_offer_index !== 8'(low)) fail($sformatf("offered %0d, expected %0d", fs_offer_index, low));
          model_free[fs_offer_index] = 1'b0;
          offered.push_back(fs_offer_index);
          offers_seen++;
        end
      end

      // frees reach the map at this edge
      if (apply_free.exists(n)) begin
        for (int k = 0; k < 4; k++) begin
          if (apply_free[n].valid[k]) model_free[apply_free[n].index[8*k +: 8]] = 1'b1;
        end
        apply_free.delete(n);
      end
    end
  end

  // scheduling tasks, called after a falling edge for later edges
  task automatic schedule_write(input int t, input logic [7:0] index, input logic [1:0] inject);
    write_t command;
    if (plan_write.exists(t)) fail("testbench write plan clash");
    command.index = index;
    command.next = 11'($urandom);
    command.vc = 4'($urandom);
    command.flit_type = 2'($urandom);
    command.data = random_flit();
    command.inject = inject;
    plan_write[t] = command;
    stored[index] = command;
  endtask

  // expected flit of a stored slot, with the injected error
  function automatic flit_t stored_flit(input logic [7:0] index);
    flit_t flit;
    flit.data = stored[index].data;
    flit.vc = stored[index].vc;
    flit.flit_type = stored[index].flit_type;
    flit.check_data = 1'b1;
    flit.check_tag = 1'b1;
    case (stored[index].inject)
      2'b01: flit.err = 2'b01;
      2'b10: begin
        flit.err = 2'b10;
        flit.check_data = 1'b0;
      end
      2'b11: flit.err = 2'b01;
      default: flit.err = 2'b00;
    endcase
    return flit;
  endfunction

  task automatic expect_flit(input int n, input logic [1:0] bus, input flit_t flit);
    if (busy_bus.exists(4 * n + int'(bus)) || expect_bus.exists(4 * n + int'(bus))) fail("testbench bus plan clash");
    busy_bus[4 * n + int'(bus)] = 1'b1;
    expect_bus[4 * n + int'(bus)] = flit;
    expect_event[n] = flit.err;
  endtask

  // read issued at t: pointer read driven at t, data read at t + row
  task automatic schedule_normal_read(input int t, input logic [7:0] index, input logic [1:0] bus, input flit_t flit, input logic pointer_err);
    read_t command;
    if (plan_pointer.exists(t) || plan_read.exists(t + row)) fail("testbench read plan clash");
    plan_pointer[t] = index;
    command.index = index;
    command.bus = bus;
    command.fresh = 1'b0;
    plan_read[t + row] = command;
    expect_pointer[t + 3] = '{next: stored[index].next, err: pointer_err};
    expect_flit(t + row + 4, bus, flit);
  endtask

  // fresh read whose data read is driven at d
  task automatic schedule_fresh_read(input int d, input logic [7:0] index, input logic [1:0] bus, input flit_t flit);
    read_t command;
    if (plan_read.exists(d)) fail("testbench read plan clash");
    command.index = index;
    command.bus = bus;
    command.fresh = 1'b1;
    plan_read[d] = command;
    expect_flit(d + 4, bus, flit);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_bank(input int new_row);
    @(negedge clk);
    rst_n = 1'b0;
    check_from = 1 << 30;
    background = 1'b0;
    row = new_row;
    row_strap = 2'(new_row);
    wait_cycles(6);
    for (int i = 0; i < 256; i++) model_free[i] = (i >= TAILS_PER_BANK);
    offered.delete();
    owned.delete();
    offers_seen = 0;
    takes_driven = 0;
    takes_through.delete();
    plan_take.delete();
    plan_free.delete();
    apply_free.delete();
    expect_event.delete();
    expect_freed.delete();
    busy_bus.delete();
    expect_bus.delete();
    if ((plan_write.size() + plan_read.size() + plan_pointer.size() + expect_bus.size() + expect_pointer.size()) != 0) fail("plans left at reset");
    rst_n = 1'b1;
    check_from = edge_number + 1;
    wait_cycles(3);
  endtask

  // take offered slots one a cycle with random gaps
  task automatic take_slots(input int count);
    while (owned.size() < count) begin
      @(negedge clk);
      if ((offered.size() != 0) && ($urandom_range(0, 3) != 0)) begin
        plan_take[edge_number + 1] = 1'b1;
        owned.push_back(offered.pop_front());
      end
    end
  endtask

  // stored words match the reference code
  task automatic check_stored(input logic [7:0] index);
    logic [63:0] meta;
    logic [52:0] payload;
    logic [511:0] data;
    logic [63:0] expected_meta;
    logic [511:0] expected_data;
    meta = u_dut.u_meta_sram.u_macro.mem[index];
    data = {u_dut.u_data_sram3.u_macro.mem[index], u_dut.u_data_sram2.u_macro.mem[index],
            u_dut.u_data_sram1.u_macro.mem[index], u_dut.u_data_sram0.u_macro.mem[index]};
    payload = {stored[index].vc, stored[index].flit_type, stored[index].next,
               reference_word_check(stored[index].data[511:384]), reference_word_check(stored[index].data[383:256]),
               reference_word_check(stored[index].data[255:128]), reference_word_check(stored[index].data[127:0])};
    expected_meta = {4'b0000, reference_meta_check(payload), payload};
    expected_data = stored[index].data;
    case (stored[index].inject)
      2'b01: expected_data[0] = ~expected_data[0];
      2'b10: expected_data[1:0] = ~expected_data[1:0];
      2'b11: expected_meta[36] = ~expected_meta[36];
      default: expected_data[0] = expected_data[0];
    endcase
    if (data !== expected_data) fail($sformatf("stored data of index %0d", index));
    if (meta !== expected_meta) fail($sformatf("stored meta of index %0d: %h, expected %h", index, meta, expected_meta));
  endtask

  task automatic set_fault(input string instance_name, input logic [7:0] address, input logic [127:0] mask);
    rxb_sram_fault_pkg::fault_instance = instance_name;
    rxb_sram_fault_pkg::fault_address = address;
    rxb_sram_fault_pkg::fault_mask = mask;
  endtask

  task automatic clear_fault();
    rxb_sram_fault_pkg::fault_instance = "";
    rxb_sram_fault_pkg::fault_mask = '0;
  endtask

  // single read with a given expectation, then drain
  task automatic read_and_wait(input logic [7:0] index, input bit fresh, input flit_t flit, input logic pointer_err);
    if (fresh) schedule_fresh_read(edge_number + 1, index, 2'($urandom), flit);
    else schedule_normal_read(edge_number + 1, index, 2'($urandom), flit, pointer_err);
    wait_cycles(row + 8);
  endtask

  task automatic run_row(input int new_row);
    int t;
    logic [7:0] index;
    flit_t flit;
    logic [127:0] mask;
    int bit_a;
    int bit_b;
    int word;
    write_t saved;

    $display("row %0d: reset and initial offers", new_row);
    reset_bank(new_row);
    wait_cycles(10);
    if (offered.size() != OFFER_DEPTH) fail($sformatf("%0d offers after reset, expected %0d", offered.size(), OFFER_DEPTH));
    if (offered[0] != 8'(TAILS_PER_BANK)) fail("first offer is not the first non-tail index");
    background = 1'b1;

    $display("row %0d: takes", new_row);
    take_slots(SLOTS_USED);

    $display("row %0d: back-to-back writes", new_row);
    t = edge_number + 1;
    for (int i = 0; i < SLOTS_USED; i++) schedule_write(t + i, owned[i], 2'b00);
    wait_cycles(SLOTS_USED + 4);
    for (int i = 0; i < SLOTS_USED; i++) check_stored(owned[i]);

    $display("row %0d: back-to-back normal reads", new_row);
    t = edge_number + 1;
    for (int i = 0; i < SLOTS_USED; i++) schedule_normal_read(t + i, owned[i], 2'($urandom), stored_flit(owned[i]), 1'b0);
    wait_cycles(SLOTS_USED + row + 8);

    $display("row %0d: writes with fresh reads", new_row);
    t = edge_number + 1;
    for (int i = 0; i < 8; i++) begin
      schedule_write(t + 2 * i, owned[i], 2'b00);
      schedule_fresh_read(t + 2 * i + 1, owned[i], 2'($urandom), stored_flit(owned[i]));
    end
    wait_cycles(16 + 8);
    for (int i = 0; i < 8; i++) check_stored(owned[i]);

    $display("row %0d: back-to-back fresh reads", new_row);
    t = edge_number + 1;
    for (int i = 0; i < SLOTS_USED; i++) schedule_fresh_read(t + i, owned[i], 2'($urandom), stored_flit(owned[i]));
    wait_cycles(SLOTS_USED + 8);

    $display("row %0d: injected errors", new_row);
    t = edge_number + 1;
    schedule_write(t, owned[0], 2'b01);
    schedule_write(t + 1, owned[1], 2'b10);
    schedule_write(t + 2, owned[2], 2'b11);
    wait_cycles(6);
    for (int i = 0; i < 3; i++) check_stored(owned[i]);
    for (int i = 0; i < 3; i++) read_and_wait(owned[i], 1'b0, stored_flit(owned[i]), 1'b0);
    for (int i = 0; i < 3; i++) read_and_wait(owned[i], 1'b1, stored_flit(owned[i]), 1'b0);

    $display("row %0d: data SRAM faults", new_row);
    for (int i = 0; i < 8; i++) begin
      index = owned[3 + i];
      word = $urandom_range(0, WORDS - 1);
      bit_a = $urandom_range(0, 127);
      bit_b = (bit_a + $urandom_range(1, 127)) % 128;
      mask = '0;
      mask[bit_a] = 1'b1;
      set_fault($sformatf("u_dut.u_data_sram%0d.u_macro", word), index, mask);
      flit = stored_flit(index);
      flit.err = 2'b01;
      read_and_wait(index, i[0], flit, 1'b0);
      mask[bit_b] = 1'b1;
      set_fault($sformatf("u_dut.u_data_sram%0d.u_macro", word), index, mask);
      flit.err = 2'b10;
      flit.check_data = 1'b0;
      read_and_wait(index, i[0], flit, 1'b0);
      clear_fault();
    end

    $display("row %0d: meta SRAM faults", new_row);
    for (int i = 0; i < 8; i++) begin
      index = owned[3 + i];
      bit_a = $urandom_range(0, 59);
      bit_b = (bit_a + $urandom_range(1, 59)) % 60;
      mask = '0;
      mask[bit_a] = 1'b1;
      set_fault("u_dut.u_meta_sram.u_macro", index, mask);
      flit = stored_flit(index);
      flit.err = 2'b01;
      read_and_wait(index, i[0], flit, 1'b0);
      mask[bit_b] = 1'b1;
      set_fault("u_dut.u_meta_sram.u_macro", index, mask);
      flit.err = 2'b10;
      flit.check_data = 1'b0;
      flit.check_tag = 1'b0;
      read_and_wait(index, i[0], flit, 1'b1);
      mask = '0;
      mask[60 + (i % 4)] = 1'b1;
      set_fault("u_dut.u_meta_sram.u_macro", index, mask);
      read_and_wait(index, i[0], stored_flit(index), 1'b0);
      clear_fault();
    end

    $display("row %0d: scan enable holds the SRAMs", new_row);
    saved = stored[owned[0]];
    scan_en = 1'b1;
    schedule_write(edge_number + 1, owned[0], 2'b00);
    wait_cycles(5);
    scan_en = 1'b0;
    stored[owned[0]] = saved;
    check_stored(owned[0]);

    $display("row %0d: frees", new_row);
    owned.shuffle();
    while (owned.size() != 0) begin
      free_t command;
      int count;
      @(negedge clk);
      command.valid = '0;
      command.index = '0;
      count = 0;
      for (int k = 0; k < 4; k++) begin
        if ((owned.size() != 0) && ($urandom_range(0, 2) != 0)) begin
          command.valid[k] = 1'b1;
          command.index[8*k +: 8] = owned.pop_front();
          count++;
        end
      end
      if (count != 0) begin
        plan_free[edge_number + 1] = command;
        expect_freed[edge_number + 3] = count;
        apply_free[edge_number + 3] = command;
      end
      if ((offered.size() != 0) && ($urandom_range(0, 1) == 0)) begin
        plan_take[edge_number + 1] = 1'b1;
        void'(offered.pop_front());
      end
    end
    wait_cycles(12);
    if (offered.size() != OFFER_DEPTH) fail($sformatf("%0d offers outstanding at the end, expected %0d", offered.size(), OFFER_DEPTH));
    background = 1'b0;
    wait_cycles(4);
    if ((expect_bus.size() + expect_pointer.size() + expect_event.size() + expect_freed.size()) != 0) fail("expectations left over");
  endtask

  initial begin
    $display("bank testbench: NUM_VC %0d, %0d tail slots per bank", NUM_VC, TAILS_PER_BANK);
    clear_fault();
    for (int r = 0; r < 4; r++) run_row(r);
    $display("%0d cycles checked, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

endmodule
