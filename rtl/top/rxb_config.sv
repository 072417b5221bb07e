// Configuration decoder and registers
module rxb_config
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0] response_data,

  input  logic data_accept,
  output logic [1:0] inject,

  input  logic [NUM_BANKS-1:0] err_corrected,
  input  logic [NUM_BANKS-1:0] err_uncorrectable,
  input  logic drop,

  input  logic [NUM_VC-1:0] vc_stopped,
  input  logic [NUM_VC-1:0] port_pending,
  input  logic [NUM_VC-1:0] reserve_pending,
  input  logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_applied,
  input  logic [NUM_VC-1:0][COUNT_BITS-1:0] occupancy,

  output logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_target,
  output logic [NUM_VC-1:0][COUNT_BITS-1:0] borrow_limit,
  output logic [NUM_VC-1:0] reserve_write,
  output logic [NUM_VC-1:0] borrow_write,
  output logic [NUM_VC-1:0] port_write_hit,
  output logic [1:0] port_write_value
);

  localparam int RESERVE_LIMIT = USABLE - NUM_VC * CREDIT_WINDOW;
  localparam int ROOM_RESET = RESERVE_LIMIT - (NUM_VC - 1) * RESERVE_DEFAULT;
  localparam logic [31:0] ID_VALUE = {16'h5258, 8'h01, 8'(NUM_VC)};

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_UNKNOWN = 8'd1;
  localparam logic [7:0] STATUS_REJECTED = 8'd2;

  // registers
  logic [NUM_VC-1:0][1:0] port_setting;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_room;
  logic room_update_valid;
  vc_t room_update_vc;
  logic [COUNT_BITS:0] room_update_delta;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [15:0] dropped_count;

  // event pipeline
  logic [NUM_BANKS-1:0] corrected_events;
  logic [NUM_BANKS-1:0] uncorrectable_events;
  logic [3:0] corrected_burst;
  logic [3:0] uncorrectable_burst;
  logic drop_event;
  logic [3:0] corrected_sum;
  logic [3:0] uncorrectable_sum;
  logic [16:0] corrected_next;
  logic [16:0] uncorrectable_next;
  logic [16:0] dropped_next;

  // request fields
  logic [7:0] opcode;
  logic [7:0] address;
  logic [31:0] value;
  logic [63:0] tag;
  vc_t address_vc;
  logic vc_legal;

  // decode
  logic is_read;
  logic is_write;
  logic hit_id;
  logic hit_stopped;
  logic hit_inject;
  logic hit_corrected;
  logic hit_uncorrectable;
  logic hit_dropped;
  logic hit_reserve;
  logic hit_borrow;
  logic hit_port;
  logic hit_status;
  logic known;
  logic writable;
  logic value_fits;
  logic [COUNT_BITS-1:0] current_reserve;
  logic [COUNT_BITS-1:0] current_applied;
  logic reserve_raise;
  logic [NUM_VC-1:0] reserve_shown;
  logic [COUNT_BITS-1:0] current_room;
  logic room_behind;
  logic [COUNT_BITS+1:0] value_adjusted;
  logic reserve_fits;
  logic [COUNT_BITS-1:0] current_borrow;
  logic [1:0] current_port;
  logic [15:0] current_status;
  logic [31:0] current_value;
  logic [31:0] written_value;
  logic [7:0] status;
  logic write_ok;
  logic [31:0] result_value;

  // split the request
  assign opcode = request_data[7:0];
  assign address = request_data[15:8];
  assign value = request_data[63:32];
  assign tag = request_data[127:64];
  assign address_vc = address[3:0];
  assign vc_legal = address_vc < VC_BITS'(NUM_VC);

  // decode the address
  assign is_read = opcode == OP_READ;
  assign is_write = opcode == OP_WRITE;
  assign hit_id = address == 8'h00;
  assign hit_stopped = address == 8'h01;
  assign hit_inject = address == 8'h02;
  assign hit_corrected = address == 8'h03;
  assign hit_uncorrectable = address == 8'h04;
  assign hit_dropped = address == 8'h05;
  assign hit_reserve = address[7:4] == 4'h1 && vc_legal;
  assign hit_borrow = address[7:4] == 4'h2 && vc_legal;
  assign hit_port = address[7:4] == 4'h3 && vc_legal;
  assign hit_status = address[7:4] == 4'h4 && vc_legal;
  assign known = hit_id || hit_stopped || hit_inject || hit_corrected || hit_uncorrectable || hit_dropped
              || hit_reserve || hit_borrow || hit_port || hit_status;
  assign writable = hit_inject || hit_corrected || hit_uncorrectable || hit_dropped
                 || hit_reserve || hit_borrow || hit_port;

  // select the addressed VC
  always_comb begin
    current_reserve = '0;
    current_applied = '0;
    current_room = '0;
    current_borrow = '0;
    current_port = '0;
    current_status = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      current_reserve = current_reserve | ({COUNT_BITS{address_vc == VC_BITS'(v)}} & reserve_target[v]);
      current_applied = current_applied | ({COUNT_BITS{address_vc == VC_BITS'(v)}} & reserve_applied[v]);
      current_room = current_room | ({COUNT_BITS{address_vc == VC_BITS'(v)}} & reserve_room[v]);
      current_borrow = current_borrow | ({COUNT_BITS{address_vc == VC_BITS'(v)}} & borrow_limit[v]);
      current_port = current_port | ({2{address_vc == VC_BITS'(v)}} & port_setting[v]);
      current_status = current_status
                     | ({16{address_vc == VC_BITS'(v)}} & {port_pending[v], reserve_shown[v], 3'b000, occupancy[v]});
    end
  end

  // read the register
  always_comb begin
    current_value = '0;
    if (hit_id) begin
      current_value = ID_VALUE;
    end
    if (hit_stopped) begin
      current_value = 32'(vc_stopped);
    end
    if (hit_inject) begin
      current_value = 32'(inject);
    end
    if (hit_corrected) begin
      current_value = 32'(corrected_count);
    end
    if (hit_uncorrectable) begin
      current_value = 32'(uncorrectable_count);
    end
    if (hit_dropped) begin
      current_value = 32'(dropped_count);
    end
    if (hit_reserve) begin
      current_value = 32'(current_reserve);
    end
    if (hit_borrow) begin
      current_value = 32'(current_borrow);
    end
    if (hit_port) begin
      current_value = 32'(current_port);
    end
    if (hit_status) begin
      current_value = 32'(current_status);
    end
  end

  // check a reservation against its room, less any update still in flight
  assign room_behind = room_update_valid && room_update_vc != address_vc;
  assign value_adjusted = (COUNT_BITS+2)'(value[COUNT_BITS-1:0]) - {room_update_delta[COUNT_BITS], room_update_delta};

  always_comb begin
    if (room_behind) begin
      reserve_fits = value_adjusted[COUNT_BITS+1] || value_adjusted[COUNT_BITS:0] <= (COUNT_BITS+1)'(current_room);
    end else begin
      reserve_fits = value[COUNT_BITS-1:0] <= current_room;
    end
  end

  // check the written value
  always_comb begin
    value_fits = 1'b1;
    written_value = value;
    if (hit_inject || hit_port) begin
      value_fits = value < 32'd4;
    end
    if (hit_corrected || hit_uncorrectable || hit_dropped) begin
      written_value = '0;
    end
    if (hit_borrow) begin
      value_fits = value < 32'(1 << COUNT_BITS);
    end
    if (hit_reserve) begin
      value_fits = value[31:COUNT_BITS] == '0
                && reserve_fits
                && (address_vc != '0 || value >= 32'(RESERVE_VC0_MIN));
    end
  end

  // form the status and result
  always_comb begin
    if (!(is_read || is_write) || !known || (is_write && !writable)) begin
      status = STATUS_UNKNOWN;
    end else if (is_write && !value_fits) begin
      status = STATUS_REJECTED;
    end else begin
      status = STATUS_OK;
    end
    write_ok = request_valid && is_write && status == STATUS_OK;
    if (status == STATUS_UNKNOWN) begin
      result_value = '0;
    end else if (is_write && status == STATUS_OK) begin
      result_value = written_value;
    end else begin
      result_value = current_value;
    end
  end

  assign response_data = {tag, result_value, 8'h00, status, address, opcode | 8'h80};

  // write the VC settings
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n) begin
        reserve_target[v] <= COUNT_BITS'(RESERVE_DEFAULT);
        borrow_limit[v] <= COUNT_BITS'(BORROW_DEFAULT);
        port_setting[v] <= 2'(v % NUM_PORTS);
        reserve_write[v] <= 1'b0;
        borrow_write[v] <= 1'b0;
      end else begin
        reserve_write[v] <= write_ok && hit_reserve && address_vc == VC_BITS'(v);
        borrow_write[v] <= write_ok && hit_borrow && address_vc == VC_BITS'(v);
        if (write_ok && hit_reserve && address_vc == VC_BITS'(v)) begin
          reserve_target[v] <= value[COUNT_BITS-1:0];
        end
        if (write_ok && hit_borrow && address_vc == VC_BITS'(v)) begin
          borrow_limit[v] <= value[COUNT_BITS-1:0];
        end
        if (write_ok && hit_port && address_vc == VC_BITS'(v)) begin
          port_setting[v] <= value[1:0];
        end
      end
    end
  end

  // Keep for each VC the largest reservation that the limit allows, so that a write compares
  // against one register instead of summing the targets. The rooms of the other VCs move one
  // cycle after the write, and the check above adds the move while it is in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_update_valid <= 1'b0;
    end else begin
      room_update_valid <= write_ok && hit_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_reserve) begin
      room_update_vc <= address_vc;
      room_update_delta <= (COUNT_BITS+1)'(current_reserve) - (COUNT_BITS+1)'(value[COUNT_BITS-1:0]);
    end
  end

  // The credit manager sets a reservation's pending flag one cycle after the write, so for that
  // cycle VCSTATUS shows the outcome registered here. The applied value reaches either the old
  // target or its own value at the next edge, and the lower one decides.
  always_ff @(posedge clk) begin
    if (hit_reserve) begin
      reserve_raise <= value[COUNT_BITS-1:0] > current_reserve || value[COUNT_BITS-1:0] > current_applied;
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      reserve_shown[v] = reserve_write[v] ? reserve_raise : reserve_pending[v];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n) begin
        reserve_room[v] <= COUNT_BITS'(ROOM_RESET);
      end else if (room_update_valid && room_update_vc != VC_BITS'(v)) begin
        reserve_room[v] <= reserve_room[v] + room_update_delta[COUNT_BITS-1:0];
      end
    end
  end

  // A PORT write reaches the core as one strobe a VC, decoded here, because the core withholds the
  // VC's request in the cycle of the write and the decode would otherwise head the scheduler's path.
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (!rst_n) begin
        port_write_hit[v] <= 1'b0;
      end else begin
        port_write_hit[v] <= write_ok && hit_port && (address_vc == VC_BITS'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_ok && hit_port) begin
      port_write_value <= value[1:0];
    end
  end

  // arm and use the injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (write_ok && hit_inject) begin
      inject <= value[1:0];
    end else if (data_accept) begin
      inject <= '0;
    end
  end

  // stage the error events
  always_comb begin
    corrected_sum = '0;
    uncorrectable_sum = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      corrected_sum = corrected_sum + 4'(corrected_events[b]);
      uncorrectable_sum = uncorrectable_sum + 4'(uncorrectable_events[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
      corrected_burst <= '0;
      uncorrectable_burst <= '0;
      drop_event <= 1'b0;
    end else begin
      corrected_events <= err_corrected;
      uncorrectable_events <= err_uncorrectable;
      corrected_burst <= corrected_sum;
      uncorrectable_burst <= uncorrectable_sum;
      drop_event <= drop;
    end
  end

  // count with saturation
  assign corrected_next = 17'(corrected_count) + 17'(corrected_burst);
  assign uncorrectable_next = 17'(uncorrectable_count) + 17'(uncorrectable_burst);
  assign dropped_next = 17'(dropped_count) + 17'(drop_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      dropped_count <= '0;
    end else begin
      if (write_ok && hit_corrected) begin
        corrected_count <= '0;
      end else begin
        corrected_count <= corrected_next[16] ? 16'hffff : corrected_next[15:0];
      end
      if (write_ok && hit_uncorrectable) begin
        uncorrectable_count <= '0;
      end else begin
        uncorrectable_count <= uncorrectable_next[16] ? 16'hffff : uncorrectable_next[15:0];
      end
      if (write_ok && hit_dropped) begin
        dropped_count <= '0;
      end else begin
        dropped_count <= dropped_next[16] ? 16'hffff : dropped_next[15:0];
      end
    end
  end

endmodule
