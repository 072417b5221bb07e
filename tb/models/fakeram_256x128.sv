// Simulation model of the 256x128 SRAM macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] mem [256];
  int watch_id;

  // report to the testbench's watch hook
  initial watch_id = rxb_sram_fault_pkg::watch_register($sformatf("%m"));

  // One port with registered read data. A write stores wd_in as it is and shows it on
  // rd_out (write-first), unlike the kit's model, which ORs it into the old word. rd_out
  // holds while ce_in is low. A read passes through the fault hook of rxb_sram_fault_pkg.
  always_ff @(posedge clk) begin
    rxb_sram_fault_pkg::watch_edge(watch_id, ce_in && we_in, addr_in, 128'(wd_in));
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else if (rxb_sram_fault_pkg::fault_applies($sformatf("%m"), addr_in)) begin
        rd_out <= mem[addr_in] ^ rxb_sram_fault_pkg::fault_mask[127:0];
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
