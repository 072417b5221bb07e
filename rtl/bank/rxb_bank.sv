// Bank partition
module rxb_bank
  import rxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] bank_row,

  input  logic wr_valid,
  input  logic [7:0] wr_index,
  input  logic [10:0] wr_next,
  input  logic [3:0] wr_vc,
  input  logic [1:0] wr_type,
  input  logic [511:0] wr_data,
  input  logic [1:0] wr_inject,

  input  logic rd_valid,
  input  logic [7:0] rd_index,
  input  logic [1:0] rd_bus,
  input  logic rd_fresh,

  input  logic pr_valid,
  input  logic [7:0] pr_index,
  output logic ptr_valid,
  output logic [10:0] ptr_next,
  output logic ptr_err,

  output logic fs_offer_valid,
  output logic [7:0] fs_offer_index,
  input  logic fs_take,
  input  logic [3:0] fs_free_valid,
  input  logic [31:0] fs_free_index,
  output logic [2:0] fs_freed,

  output logic err_corrected,
  output logic err_uncorrectable,

  input  logic [3:0] rbs_valid,
  input  logic [2047:0] rbs_data,
  input  logic [15:0] rbs_vc,
  input  logic [7:0] rbs_type,
  input  logic [7:0] rbs_err,

  output logic [3:0] rbn_valid,
  output logic [2047:0] rbn_data,
  output logic [15:0] rbn_vc,
  output logic [7:0] rbn_type,
  output logic [7:0] rbn_err,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  logic write_enable;
  index_t write_index;
  logic [FLIT_BITS-1:0] write_data;
  logic [63:0] write_meta;

  logic data_read_enable;
  index_t data_read_index;
  logic pointer_read_enable;
  index_t pointer_read_index;
  logic fresh_read_enable;
  logic [FLIT_BITS-1:0] data_read_word;
  logic [63:0] meta_read_word;

  logic data_enable;
  index_t data_address;
  logic meta_enable;
  index_t meta_address;

  logic [NUM_PORTS-1:0] own_valid;
  logic [FLIT_BITS-1:0] own_data;
  vc_t own_vc;
  logic [TYPE_BITS-1:0] own_type;
  logic [1:0] own_err;

  // stitched in layout
  assign scan_out = '0;

  // write pipeline
  rxb_bank_write u_write (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_next(wr_next),
    .wr_vc(wr_vc),
    .wr_type(wr_type),
    .wr_data(wr_data),
    .wr_inject(wr_inject),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_data(write_data),
    .write_meta(write_meta)
  );

  // read pipeline
  rxb_bank_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .row_strap(bank_row),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .rd_bus(rd_bus),
    .rd_fresh(rd_fresh),
    .pr_valid(pr_valid),
    .pr_index(pr_index),
    .data_read_enable(data_read_enable),
    .data_read_index(data_read_index),
    .pointer_read_enable(pointer_read_enable),
    .pointer_read_index(pointer_read_index),
    .fresh_read_enable(fresh_read_enable),
    .data_read_word(data_read_word),
    .meta_read_word(meta_read_word),
    .ptr_valid(ptr_valid),
    .ptr_next(ptr_next),
    .ptr_err(ptr_err),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_vc(own_vc),
    .own_type(own_type),
    .own_err(own_err),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable)
  );

  // SRAM port selection
  assign data_enable = write_enable || data_read_enable;
  assign data_address = write_enable ? write_index : data_read_index;
  assign meta_enable = write_enable || pointer_read_enable || fresh_read_enable;

  always_comb begin
    if (write_enable) begin
      meta_address = write_index;
    end else if (pointer_read_enable) begin
      meta_address = pointer_read_index;
    end else begin
      meta_address = data_read_index;
    end
  end

  // data SRAMs
  rxb_sram_256x128 u_data_sram0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable),
    .write_enable(write_enable),
    .address(data_address),
    .write_data(write_data[127:0]),
    .read_data(data_read_word[127:0])
  );

  rxb_sram_256x128 u_data_sram1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable),
    .write_enable(write_enable),
    .address(data_address),
    .write_data(write_data[255:128]),
    .read_data(data_read_word[255:128])
  );

  rxb_sram_256x128 u_data_sram2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable),
    .write_enable(write_enable),
    .address(data_address),
    .write_data(write_data[383:256]),
    .read_data(data_read_word[383:256])
  );

  rxb_sram_256x128 u_data_sram3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_enable),
    .write_enable(write_enable),
    .address(data_address),
    .write_data(write_data[511:384]),
    .read_data(data_read_word[511:384])
  );

  // meta SRAM
  rxb_sram_256x64 u_meta_sram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(meta_enable),
    .write_enable(write_enable),
    .address(meta_address),
    .write_data(write_meta),
    .read_data(meta_read_word)
  );

  // read bus stations
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_bus
    rxb_bus_station u_station (
      .clk(clk),
      .rst_n(rst_n),
      .own_valid(own_valid[k]),
      .own_data(own_data),
      .own_vc(own_vc),
      .own_type(own_type),
      .own_err(own_err),
      .south_valid(rbs_valid[k]),
      .south_data(rbs_data[FLIT_BITS*k +: FLIT_BITS]),
      .south_vc(rbs_vc[VC_BITS*k +: VC_BITS]),
      .south_type(rbs_type[TYPE_BITS*k +: TYPE_BITS]),
      .south_err(rbs_err[2*k +: 2]),
      .north_valid(rbn_valid[k]),
      .north_data(rbn_data[FLIT_BITS*k +: FLIT_BITS]),
      .north_vc(rbn_vc[VC_BITS*k +: VC_BITS]),
      .north_type(rbn_type[TYPE_BITS*k +: TYPE_BITS]),
      .north_err(rbn_err[2*k +: 2])
    );
  end

  // free slot map
  rxb_free_map u_free_map (
    .clk(clk),
    .rst_n(rst_n),
    .fs_offer_valid(fs_offer_valid),
    .fs_offer_index(fs_offer_index),
    .fs_take(fs_take),
    .fs_free_valid(fs_free_valid),
    .fs_free_index(fs_free_index),
    .fs_freed(fs_freed)
  );

`ifndef SYNTHESIS
  // The checks start at the first reset, since the state before it is arbitrary
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // one operation per SRAM per cycle
  property data_single_operation;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      !(write_enable && data_read_enable);
  endproperty

  assert property (data_single_operation)
    else $error("data SRAM write and read in one cycle");

  property meta_single_operation;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      $onehot0({write_enable, pointer_read_enable, fresh_read_enable});
  endproperty

  assert property (meta_single_operation)
    else $error("meta SRAM has more than one operation in one cycle");
`endif

endmodule
