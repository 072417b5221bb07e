// Receive VC buffer top
module rxb_top
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic rx_valid,
  input  logic [VC_BITS-1:0] rx_vc,
  input  logic [TYPE_BITS-1:0] rx_type,
  input  logic [FLIT_BITS-1:0] rx_data,

  output logic crd_valid,
  output logic crd_init,
  output logic [7*NUM_VC-1:0] crd_count,

  output logic cons0_valid,
  output logic [FLIT_BITS-1:0] cons0_data,
  output logic [VC_BITS-1:0] cons0_vc,
  output logic [TYPE_BITS-1:0] cons0_type,
  output logic [1:0] cons0_err,
  input  logic cons0_ready,
  output logic cons1_valid,
  output logic [FLIT_BITS-1:0] cons1_data,
  output logic [VC_BITS-1:0] cons1_vc,
  output logic [TYPE_BITS-1:0] cons1_type,
  output logic [1:0] cons1_err,
  input  logic cons1_ready,
  output logic cons2_valid,
  output logic [FLIT_BITS-1:0] cons2_data,
  output logic [VC_BITS-1:0] cons2_vc,
  output logic [TYPE_BITS-1:0] cons2_type,
  output logic [1:0] cons2_err,
  input  logic cons2_ready,
  output logic cons3_valid,
  output logic [FLIT_BITS-1:0] cons3_data,
  output logic [VC_BITS-1:0] cons3_vc,
  output logic [TYPE_BITS-1:0] cons3_type,
  output logic [1:0] cons3_err,
  input  logic cons3_ready,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // reset and clocks
  logic rst_sync_n;
  logic window;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic [NUM_BANKS-1:0] bank_clk;
  logic core_enable;
  logic core_clk;

  // ingress
  logic ingress_valid;
  vc_t ingress_vc;
  logic [TYPE_BITS-1:0] ingress_type;
  logic [FLIT_BITS-1:0] ingress_data;
  logic ingress_accept;
  logic ingress_drop;
  logic config_valid;
  logic data_valid;

  // configuration
  logic [127:0] response_data;
  logic [1:0] inject;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_target;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] borrow_limit;
  logic [NUM_VC-1:0] reserve_write;
  logic [NUM_VC-1:0] borrow_write;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] occupancy;
  logic [NUM_VC-1:0] reserve_pending;
  logic [NUM_VC-1:0][COUNT_BITS-1:0] reserve_applied;
  logic [NUM_VC-1:0] port_write_hit;
  logic [1:0] port_write_value;

  // core
  logic wr_cmd_valid;
  slot_t wr_cmd_slot;
  slot_t wr_cmd_next;
  logic [NUM_BANKS-1:0] rd_cmd_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_cmd_index;
  logic [NUM_BANKS-1:0][1:0] rd_cmd_bus;
  logic [NUM_BANKS-1:0] rd_cmd_fresh;
  logic [NUM_PORTS-1:0] north_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] north_data;
  logic [NUM_PORTS-1:0][VC_BITS-1:0] north_vc;
  logic [NUM_PORTS-1:0][TYPE_BITS-1:0] north_type;
  logic [NUM_PORTS-1:0][1:0] north_err;
  logic [NUM_PORTS-1:0] consk_ready;
  logic [NUM_PORTS-1:0] consk_valid;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] consk_data;
  logic [NUM_PORTS-1:0][VC_BITS-1:0] consk_vc;
  logic [NUM_PORTS-1:0][TYPE_BITS-1:0] consk_type;
  logic [NUM_PORTS-1:0][1:0] consk_err;
  logic [NUM_PORTS-1:0] accept_valid;
  logic [NUM_PORTS-1:0][VC_BITS-1:0] accept_vc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_VC-1:0][1:0] vc_port;
  logic [NUM_BANKS-1:0][3:0] bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_VC-1:0] vc_port_pending;
  logic [NUM_VC-1:0] vc_stopped;
  logic [NUM_BANKS-1:0] bank_active;
  logic pool_busy;

  // bank write and read ports
  logic [NUM_BANKS-1:0] wr_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] wr_index;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] wr_next;
  logic [NUM_BANKS-1:0][VC_BITS-1:0] wr_vc;
  logic [NUM_BANKS-1:0][TYPE_BITS-1:0] wr_type;
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] wr_data;
  logic [NUM_BANKS-1:0][1:0] wr_inject;
  logic [NUM_BANKS-1:0] rd_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] rd_index;
  logic [NUM_BANKS-1:0][1:0] rd_bus;
  logic [NUM_BANKS-1:0] rd_fresh;
  logic [NUM_BANKS-1:0] pr_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] pr_index;
  logic [NUM_BANKS-1:0] ptr_valid;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] ptr_next;
  logic [NUM_BANKS-1:0] ptr_err;

  // free slots and error events
  logic [NUM_BANKS-1:0] fs_offer_valid;
  logic [NUM_BANKS-1:0][INDEX_BITS-1:0] fs_offer_index;
  logic [NUM_BANKS-1:0] fs_take;
  logic [NUM_BANKS-1:0][3:0] fs_free_valid;
  logic [NUM_BANKS-1:0][31:0] fs_free_index;
  logic [NUM_BANKS-1:0][2:0] fs_freed;
  logic [NUM_BANKS-1:0] err_corrected;
  logic [NUM_BANKS-1:0] err_uncorrectable;

  // read buses leaving each bank
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] rbn_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS*FLIT_BITS-1:0] rbn_data;
  logic [NUM_BANKS-1:0][NUM_PORTS*VC_BITS-1:0] rbn_vc;
  logic [NUM_BANKS-1:0][NUM_PORTS*TYPE_BITS-1:0] rbn_type;
  logic [NUM_BANKS-1:0][NUM_PORTS*2-1:0] rbn_err;

  // Scan chains are stitched in layout, so the RTL leaves them open.
  assign scan_out = '0;

  rxb_clock_control u_clock (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .ingress_valid(ingress_valid),
    .pool_busy(pool_busy),
    .bank_active(bank_active),
    .rst_sync_n(rst_sync_n),
    .window(window),
    .bank_rst_n(bank_rst_n),
    .bank_clk(bank_clk),
    .core_enable(core_enable),
    .core_clk(core_clk)
  );

  rxb_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_sync_n),
    .window(window),
    .rx_valid(rx_valid),
    .rx_vc(rx_vc),
    .rx_type(rx_type),
    .rx_data(rx_data),
    .ingress_valid(ingress_valid),
    .ingress_vc(ingress_vc),
    .ingress_type(ingress_type),
    .ingress_data(ingress_data)
  );

  rxb_credit u_credit (
    .clk(clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_n),
    .window(window),
    .ingress_valid(ingress_valid),
    .ingress_vc(ingress_vc),
    .ingress_accept(ingress_accept),
    .ingress_drop(ingress_drop),
    .accept_valid(accept_valid),
    .accept_vc(accept_vc),
    .fs_freed(fs_freed),
    .vc_stopped(vc_stopped),
    .reserve_target(reserve_target),
    .borrow_limit(borrow_limit),
    .reserve_write(reserve_write),
    .borrow_write(borrow_write),
    .occupancy(occupancy),
    .reserve_pending(reserve_pending),
    .reserve_applied(reserve_applied),
    .crd_valid(crd_valid),
    .crd_init(crd_init),
    .crd_count(crd_count)
  );

  // steer VC 0 to the decoder
  assign config_valid = ingress_accept && ingress_vc == '0;
  assign data_valid = ingress_accept && ingress_vc != '0;

  rxb_config u_config (
    .clk(clk),
    .rst_n(rst_sync_n),
    .request_valid(config_valid),
    .request_data(ingress_data[127:0]),
    .response_data(response_data),
    .data_accept(data_valid),
    .inject(inject),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .drop(ingress_drop),
    .vc_stopped(vc_stopped),
    .port_pending(vc_port_pending),
    .reserve_pending(reserve_pending),
    .reserve_applied(reserve_applied),
    .occupancy(occupancy),
    .reserve_target(reserve_target),
    .borrow_limit(borrow_limit),
    .reserve_write(reserve_write),
    .borrow_write(borrow_write),
    .port_write_hit(port_write_hit),
    .port_write_value(port_write_value)
  );

  rxb_core u_core (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .port_rst_n(rst_n),
    .window(window),
    .alloc_valid(ingress_accept),
    .alloc_vc(ingress_vc),
    .port_wr_hit(port_write_hit),
    .port_wr_value(port_write_value),
    .ptr_valid(ptr_valid),
    .ptr_next(ptr_next),
    .ptr_err(ptr_err),
    .fs_offer_valid(fs_offer_valid),
    .fs_offer_index(fs_offer_index),
    .north_valid(north_valid),
    .north_data(north_data),
    .north_vc(north_vc),
    .north_type(north_type),
    .north_err(north_err),
    .consk_ready(consk_ready),
    .wr_cmd_valid(wr_cmd_valid),
    .wr_cmd_slot(wr_cmd_slot),
    .wr_cmd_next(wr_cmd_next),
    .rd_cmd_valid(rd_cmd_valid),
    .rd_cmd_index(rd_cmd_index),
    .rd_cmd_bus(rd_cmd_bus),
    .rd_cmd_fresh(rd_cmd_fresh),
    .pr_valid(pr_valid),
    .pr_index(pr_index),
    .fs_take(fs_take),
    .fs_free_valid(fs_free_valid),
    .fs_free_index(fs_free_index),
    .consk_valid(consk_valid),
    .consk_data(consk_data),
    .consk_vc(consk_vc),
    .consk_type(consk_type),
    .consk_err(consk_err),
    .accept_valid(accept_valid),
    .accept_vc(accept_vc),
    .vc_port(vc_port),
    .vc_port_pending(vc_port_pending),
    .vc_stopped(vc_stopped),
    .bank_active(bank_active),
    .pool_busy(pool_busy)
  );

  rxb_stations u_stations (
    .clk(clk),
    .rst_n(rst_sync_n),
    .ingress_accept(ingress_accept),
    .ingress_vc(ingress_vc),
    .ingress_type(ingress_type),
    .ingress_data(ingress_data),
    .response_data(response_data),
    .inject(inject),
    .wr_cmd_valid(wr_cmd_valid),
    .wr_cmd_slot(wr_cmd_slot),
    .wr_cmd_next(wr_cmd_next),
    .rd_cmd_valid(rd_cmd_valid),
    .rd_cmd_index(rd_cmd_index),
    .rd_cmd_bus(rd_cmd_bus),
    .rd_cmd_fresh(rd_cmd_fresh),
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
    .rd_fresh(rd_fresh)
  );

  // partitions, even banks west
  rxb_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .bank_row(2'd0),
    .wr_valid(wr_valid[0]),
    .wr_index(wr_index[0]),
    .wr_next(wr_next[0]),
    .wr_vc(wr_vc[0]),
    .wr_type(wr_type[0]),
    .wr_data(wr_data[0]),
    .wr_inject(wr_inject[0]),
    .rd_valid(rd_valid[0]),
    .rd_index(rd_index[0]),
    .rd_bus(rd_bus[0]),
    .rd_fresh(rd_fresh[0]),
    .pr_valid(pr_valid[0]),
    .pr_index(pr_index[0]),
    .ptr_valid(ptr_valid[0]),
    .ptr_next(ptr_next[0]),
    .ptr_err(ptr_err[0]),
    .fs_offer_valid(fs_offer_valid[0]),
    .fs_offer_index(fs_offer_index[0]),
    .fs_take(fs_take[0]),
    .fs_free_valid(fs_free_valid[0]),
    .fs_free_index(fs_free_index[0]),
    .fs_freed(fs_freed[0]),
    .err_corrected(err_corrected[0]),
    .err_uncorrectable(err_uncorrectable[0]),
    .rbs_valid('0),
    .rbs_data('0),
    .rbs_vc('0),
    .rbs_type('0),
    .rbs_err('0),
    .rbn_valid(rbn_valid[0]),
    .rbn_data(rbn_data[0]),
    .rbn_vc(rbn_vc[0]),
    .rbn_type(rbn_type[0]),
    .rbn_err(rbn_err[0]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[0])
  );
  rxb_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .bank_row(2'd0),
    .wr_valid(wr_valid[1]),
    .wr_index(wr_index[1]),
    .wr_next(wr_next[1]),
    .wr_vc(wr_vc[1]),
    .wr_type(wr_type[1]),
    .wr_data(wr_data[1]),
    .wr_inject(wr_inject[1]),
    .rd_valid(rd_valid[1]),
    .rd_index(rd_index[1]),
    .rd_bus(rd_bus[1]),
    .rd_fresh(rd_fresh[1]),
    .pr_valid(pr_valid[1]),
    .pr_index(pr_index[1]),
    .ptr_valid(ptr_valid[1]),
    .ptr_next(ptr_next[1]),
    .ptr_err(ptr_err[1]),
    .fs_offer_valid(fs_offer_valid[1]),
    .fs_offer_index(fs_offer_index[1]),
    .fs_take(fs_take[1]),
    .fs_free_valid(fs_free_valid[1]),
    .fs_free_index(fs_free_index[1]),
    .fs_freed(fs_freed[1]),
    .err_corrected(err_corrected[1]),
    .err_uncorrectable(err_uncorrectable[1]),
    .rbs_valid('0),
    .rbs_data('0),
    .rbs_vc('0),
    .rbs_type('0),
    .rbs_err('0),
    .rbn_valid(rbn_valid[1]),
    .rbn_data(rbn_data[1]),
    .rbn_vc(rbn_vc[1]),
    .rbn_type(rbn_type[1]),
    .rbn_err(rbn_err[1]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[1])
  );
  rxb_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .bank_row(2'd1),
    .wr_valid(wr_valid[2]),
    .wr_index(wr_index[2]),
    .wr_next(wr_next[2]),
    .wr_vc(wr_vc[2]),
    .wr_type(wr_type[2]),
    .wr_data(wr_data[2]),
    .wr_inject(wr_inject[2]),
    .rd_valid(rd_valid[2]),
    .rd_index(rd_index[2]),
    .rd_bus(rd_bus[2]),
    .rd_fresh(rd_fresh[2]),
    .pr_valid(pr_valid[2]),
    .pr_index(pr_index[2]),
    .ptr_valid(ptr_valid[2]),
    .ptr_next(ptr_next[2]),
    .ptr_err(ptr_err[2]),
    .fs_offer_valid(fs_offer_valid[2]),
    .fs_offer_index(fs_offer_index[2]),
    .fs_take(fs_take[2]),
    .fs_free_valid(fs_free_valid[2]),
    .fs_free_index(fs_free_index[2]),
    .fs_freed(fs_freed[2]),
    .err_corrected(err_corrected[2]),
    .err_uncorrectable(err_uncorrectable[2]),
    .rbs_valid(rbn_valid[0]),
    .rbs_data(rbn_data[0]),
    .rbs_vc(rbn_vc[0]),
    .rbs_type(rbn_type[0]),
    .rbs_err(rbn_err[0]),
    .rbn_valid(rbn_valid[2]),
    .rbn_data(rbn_data[2]),
    .rbn_vc(rbn_vc[2]),
    .rbn_type(rbn_type[2]),
    .rbn_err(rbn_err[2]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[2])
  );
  rxb_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .bank_row(2'd1),
    .wr_valid(wr_valid[3]),
    .wr_index(wr_index[3]),
    .wr_next(wr_next[3]),
    .wr_vc(wr_vc[3]),
    .wr_type(wr_type[3]),
    .wr_data(wr_data[3]),
    .wr_inject(wr_inject[3]),
    .rd_valid(rd_valid[3]),
    .rd_index(rd_index[3]),
    .rd_bus(rd_bus[3]),
    .rd_fresh(rd_fresh[3]),
    .pr_valid(pr_valid[3]),
    .pr_index(pr_index[3]),
    .ptr_valid(ptr_valid[3]),
    .ptr_next(ptr_next[3]),
    .ptr_err(ptr_err[3]),
    .fs_offer_valid(fs_offer_valid[3]),
    .fs_offer_index(fs_offer_index[3]),
    .fs_take(fs_take[3]),
    .fs_free_valid(fs_free_valid[3]),
    .fs_free_index(fs_free_index[3]),
    .fs_freed(fs_freed[3]),
    .err_corrected(err_corrected[3]),
    .err_uncorrectable(err_uncorrectable[3]),
    .rbs_valid(rbn_valid[1]),
    .rbs_data(rbn_data[1]),
    .rbs_vc(rbn_vc[1]),
    .rbs_type(rbn_type[1]),
    .rbs_err(rbn_err[1]),
    .rbn_valid(rbn_valid[3]),
    .rbn_data(rbn_data[3]),
    .rbn_vc(rbn_vc[3]),
    .rbn_type(rbn_type[3]),
    .rbn_err(rbn_err[3]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[3])
  );
  rxb_bank u_bank4 (
    .clk(bank_clk[4]),
    .rst_n(bank_rst_n[4]),
    .bank_row(2'd2),
    .wr_valid(wr_valid[4]),
    .wr_index(wr_index[4]),
    .wr_next(wr_next[4]),
    .wr_vc(wr_vc[4]),
    .wr_type(wr_type[4]),
    .wr_data(wr_data[4]),
    .wr_inject(wr_inject[4]),
    .rd_valid(rd_valid[4]),
    .rd_index(rd_index[4]),
    .rd_bus(rd_bus[4]),
    .rd_fresh(rd_fresh[4]),
    .pr_valid(pr_valid[4]),
    .pr_index(pr_index[4]),
    .ptr_valid(ptr_valid[4]),
    .ptr_next(ptr_next[4]),
    .ptr_err(ptr_err[4]),
    .fs_offer_valid(fs_offer_valid[4]),
    .fs_offer_index(fs_offer_index[4]),
    .fs_take(fs_take[4]),
    .fs_free_valid(fs_free_valid[4]),
    .fs_free_index(fs_free_index[4]),
    .fs_freed(fs_freed[4]),
    .err_corrected(err_corrected[4]),
    .err_uncorrectable(err_uncorrectable[4]),
    .rbs_valid(rbn_valid[2]),
    .rbs_data(rbn_data[2]),
    .rbs_vc(rbn_vc[2]),
    .rbs_type(rbn_type[2]),
    .rbs_err(rbn_err[2]),
    .rbn_valid(rbn_valid[4]),
    .rbn_data(rbn_data[4]),
    .rbn_vc(rbn_vc[4]),
    .rbn_type(rbn_type[4]),
    .rbn_err(rbn_err[4]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[4])
  );
  rxb_bank u_bank5 (
    .clk(bank_clk[5]),
    .rst_n(bank_rst_n[5]),
    .bank_row(2'd2),
    .wr_valid(wr_valid[5]),
    .wr_index(wr_index[5]),
    .wr_next(wr_next[5]),
    .wr_vc(wr_vc[5]),
    .wr_type(wr_type[5]),
    .wr_data(wr_data[5]),
    .wr_inject(wr_inject[5]),
    .rd_valid(rd_valid[5]),
    .rd_index(rd_index[5]),
    .rd_bus(rd_bus[5]),
    .rd_fresh(rd_fresh[5]),
    .pr_valid(pr_valid[5]),
    .pr_index(pr_index[5]),
    .ptr_valid(ptr_valid[5]),
    .ptr_next(ptr_next[5]),
    .ptr_err(ptr_err[5]),
    .fs_offer_valid(fs_offer_valid[5]),
    .fs_offer_index(fs_offer_index[5]),
    .fs_take(fs_take[5]),
    .fs_free_valid(fs_free_valid[5]),
    .fs_free_index(fs_free_index[5]),
    .fs_freed(fs_freed[5]),
    .err_corrected(err_corrected[5]),
    .err_uncorrectable(err_uncorrectable[5]),
    .rbs_valid(rbn_valid[3]),
    .rbs_data(rbn_data[3]),
    .rbs_vc(rbn_vc[3]),
    .rbs_type(rbn_type[3]),
    .rbs_err(rbn_err[3]),
    .rbn_valid(rbn_valid[5]),
    .rbn_data(rbn_data[5]),
    .rbn_vc(rbn_vc[5]),
    .rbn_type(rbn_type[5]),
    .rbn_err(rbn_err[5]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[5])
  );
  rxb_bank u_bank6 (
    .clk(bank_clk[6]),
    .rst_n(bank_rst_n[6]),
    .bank_row(2'd3),
    .wr_valid(wr_valid[6]),
    .wr_index(wr_index[6]),
    .wr_next(wr_next[6]),
    .wr_vc(wr_vc[6]),
    .wr_type(wr_type[6]),
    .wr_data(wr_data[6]),
    .wr_inject(wr_inject[6]),
    .rd_valid(rd_valid[6]),
    .rd_index(rd_index[6]),
    .rd_bus(rd_bus[6]),
    .rd_fresh(rd_fresh[6]),
    .pr_valid(pr_valid[6]),
    .pr_index(pr_index[6]),
    .ptr_valid(ptr_valid[6]),
    .ptr_next(ptr_next[6]),
    .ptr_err(ptr_err[6]),
    .fs_offer_valid(fs_offer_valid[6]),
    .fs_offer_index(fs_offer_index[6]),
    .fs_take(fs_take[6]),
    .fs_free_valid(fs_free_valid[6]),
    .fs_free_index(fs_free_index[6]),
    .fs_freed(fs_freed[6]),
    .err_corrected(err_corrected[6]),
    .err_uncorrectable(err_uncorrectable[6]),
    .rbs_valid(rbn_valid[4]),
    .rbs_data(rbn_data[4]),
    .rbs_vc(rbn_vc[4]),
    .rbs_type(rbn_type[4]),
    .rbs_err(rbn_err[4]),
    .rbn_valid(rbn_valid[6]),
    .rbn_data(rbn_data[6]),
    .rbn_vc(rbn_vc[6]),
    .rbn_type(rbn_type[6]),
    .rbn_err(rbn_err[6]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[6])
  );
  rxb_bank u_bank7 (
    .clk(bank_clk[7]),
    .rst_n(bank_rst_n[7]),
    .bank_row(2'd3),
    .wr_valid(wr_valid[7]),
    .wr_index(wr_index[7]),
    .wr_next(wr_next[7]),
    .wr_vc(wr_vc[7]),
    .wr_type(wr_type[7]),
    .wr_data(wr_data[7]),
    .wr_inject(wr_inject[7]),
    .rd_valid(rd_valid[7]),
    .rd_index(rd_index[7]),
    .rd_bus(rd_bus[7]),
    .rd_fresh(rd_fresh[7]),
    .pr_valid(pr_valid[7]),
    .pr_index(pr_index[7]),
    .ptr_valid(ptr_valid[7]),
    .ptr_next(ptr_next[7]),
    .ptr_err(ptr_err[7]),
    .fs_offer_valid(fs_offer_valid[7]),
    .fs_offer_index(fs_offer_index[7]),
    .fs_take(fs_take[7]),
    .fs_free_valid(fs_free_valid[7]),
    .fs_free_index(fs_free_index[7]),
    .fs_freed(fs_freed[7]),
    .err_corrected(err_corrected[7]),
    .err_uncorrectable(err_uncorrectable[7]),
    .rbs_valid(rbn_valid[5]),
    .rbs_data(rbn_data[5]),
    .rbs_vc(rbn_vc[5]),
    .rbs_type(rbn_type[5]),
    .rbs_err(rbn_err[5]),
    .rbn_valid(rbn_valid[7]),
    .rbn_data(rbn_data[7]),
    .rbn_vc(rbn_vc[7]),
    .rbn_type(rbn_type[7]),
    .rbn_err(rbn_err[7]),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(bank_scan_out[7])
  );

  // merge the west and east buses at the north end
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      north_valid[k] = rbn_valid[6][k] | rbn_valid[7][k];
      north_data[k] = rbn_data[6][FLIT_BITS*k +: FLIT_BITS] | rbn_data[7][FLIT_BITS*k +: FLIT_BITS];
      north_vc[k] = rbn_vc[6][VC_BITS*k +: VC_BITS] | rbn_vc[7][VC_BITS*k +: VC_BITS];
      north_type[k] = rbn_type[6][TYPE_BITS*k +: TYPE_BITS] | rbn_type[7][TYPE_BITS*k +: TYPE_BITS];
      north_err[k] = rbn_err[6][2*k +: 2] | rbn_err[7][2*k +: 2];
    end
  end

`ifndef SYNTHESIS
  // The check starts once the port reset has been seen, because from an unknown start the reset
  // synchronizer can read released before any reset has reached the core.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The core's clock stops only while nothing reaches it and it sends nothing. An edge is passed to the
  // core when core_enable was high in the cycle before it.
  property core_quiet;
    @(posedge clk) disable iff (!reset_seen || rst_sync_n !== 1'b1)
      !core_enable |-> !ingress_accept && (port_write_hit == '0) && (ptr_valid == '0) && (fs_offer_valid == '0)
        && (north_valid == '0) && (accept_valid == '0) && !wr_cmd_valid && (rd_cmd_valid == '0)
        && (pr_valid == '0) && (fs_take == '0) && !pool_busy && (bank_active == '0);
  endproperty

  assert property (core_quiet)
    else $error("core clock stopped while the core has work");
`endif

  // consumer ports
  assign consk_ready = {cons3_ready, cons2_ready, cons1_ready, cons0_ready};

  assign cons0_valid = consk_valid[0];
  assign cons0_data = consk_data[0];
  assign cons0_vc = consk_vc[0];
  assign cons0_type = consk_type[0];
  assign cons0_err = consk_err[0];
  assign cons1_valid = consk_valid[1];
  assign cons1_data = consk_data[1];
  assign cons1_vc = consk_vc[1];
  assign cons1_type = consk_type[1];
  assign cons1_err = consk_err[1];
  assign cons2_valid = consk_valid[2];
  assign cons2_data = consk_data[2];
  assign cons2_vc = consk_vc[2];
  assign cons2_type = consk_type[2];
  assign cons2_err = consk_err[2];
  assign cons3_valid = consk_valid[3];
  assign cons3_data = consk_data[3];
  assign cons3_vc = consk_vc[3];
  assign cons3_type = consk_type[3];
  assign cons3_err = consk_err[3];

endmodule
