// SRAM fault and watch hooks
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

  // Every model registers once and then reports each clock edge at its pin and each write, so
  // that the testbench can check the pool's writes and the partition clocks from outside the
  // design. A model's role is the word it holds (0 to 3 for the data SRAMs, 4 for the meta SRAM)
  // and its bank is the digit after "u_bank" in its name; either is -1 when the name shows none.
  typedef struct packed {
    int model_id;
    logic [7:0] address;
    logic [127:0] data;
  } sram_write_t;

  localparam int WATCH_MAX = 64;

  string watch_name [WATCH_MAX];
  int watch_role [WATCH_MAX];
  int watch_bank [WATCH_MAX];
  int watch_edges [WATCH_MAX];
  int watch_count = 0;
  sram_write_t watch_writes[$];

  function automatic bit ends_with(input string text, input string tail);
    int offset;
    offset = text.len() - tail.len();
    if (offset < 0) begin
      return 1'b0;
    end
    return text.substr(offset, text.len() - 1) == tail;
  endfunction

  function automatic int watch_register(input string instance_name);
    int id;
    string bank_mark;
    id = watch_count;
    if (id >= WATCH_MAX) begin
      return WATCH_MAX - 1;
    end
    watch_count++;
    watch_name[id] = instance_name;
    watch_edges[id] = 0;

    // role from the wrapper's name
    watch_role[id] = -1;
    if (ends_with(instance_name, "u_meta_sram.u_macro")) begin
      watch_role[id] = 4;
    end
    for (int w = 0; w < 4; w++) begin
      if (ends_with(instance_name, $sformatf("u_data_sram%0d.u_macro", w))) begin
        watch_role[id] = w;
      end
    end

    // bank from the partition's name
    watch_bank[id] = -1;
    bank_mark = "u_bank";
    for (int i = 0; i + bank_mark.len() < instance_name.len(); i++) begin
      if (instance_name.substr(i, i + bank_mark.len() - 1) == bank_mark) begin
        byte digit;
        digit = instance_name[i + bank_mark.len()];
        if (digit >= "0" && digit <= "7") begin
          watch_bank[id] = int'(digit - "0");
        end
      end
    end
    return id;
  endfunction

  function automatic void watch_edge(input int id, input bit write, input logic [7:0] address,
                                     input logic [127:0] data);
    sram_write_t entry;
    watch_edges[id]++;
    if (write) begin
      entry.model_id = id;
      entry.address = address;
      entry.data = data;
      watch_writes.push_back(entry);
    end
  endfunction

endpackage
