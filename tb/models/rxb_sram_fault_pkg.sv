// SRAM fault hook
package rxb_sram_fault_pkg;

  // A model flips the bits set in fault_mask in the word it reads from fault_address, when
  // its own hierarchical name (%m of the fakeram instance) ends with fault_instance. An
  // empty fault_instance or a zero mask turns the hook off. The array is never changed, so
  // the fault lasts until the testbench clears it. A 64-bit model uses the low 64 mask bits.
  // With fault_every_address set, every address is faulty. With fault_walk set, the mask turns
  // left by 37 bits after each faulty read, so that successive reads see other bit positions.
  string fault_instance = "";
  logic [7:0] fault_address = '0;
  logic [127:0] fault_mask = '0;
  bit fault_every_address = 0;
  bit fault_walk = 0;

  // suffix match of an instance name
  function automatic bit fault_applies(input string instance_name, input logic [7:0] address);
    int offset;
    if ((fault_mask == '0) || (fault_instance.len() == 0) || (!fault_every_address && address != fault_address)) begin
      return 1'b0;
    end
    offset = instance_name.len() - fault_instance.len();
    if (offset < 0) begin
      return 1'b0;
    end
    if (instance_name.substr(offset, instance_name.len() - 1) != fault_instance) begin
      return 1'b0;
    end
    if (fault_walk) begin
      fault_mask = {fault_mask[90:0], fault_mask[127:91]};
    end
    return 1'b1;
  endfunction

endpackage
