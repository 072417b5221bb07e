// 256x64 SRAM wrapper
module rxb_sram_256x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // hold the macro idle during scan shift
  logic macro_enable;

  assign macro_enable = enable && !scan_en;

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
