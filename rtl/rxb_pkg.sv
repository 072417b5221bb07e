// Chatham-RXB shared constants
`ifndef RXB_NUM_VC
`define RXB_NUM_VC 6
`endif

package rxb_pkg;

  // sizing
  localparam int NUM_VC = `RXB_NUM_VC;
  localparam int NUM_BANKS = 8;
  localparam int NUM_PORTS = 4;
  localparam int NUM_CHAINS = 4 * NUM_VC;
  localparam int SLOTS = 2048;
  localparam int USABLE = SLOTS - NUM_CHAINS;
  localparam int TAILS_PER_BANK = (NUM_CHAINS + NUM_BANKS - 1) / NUM_BANKS;

  // widths
  localparam int FLIT_BITS = 512;
  localparam int WORD_BITS = 128;
  localparam int SLOT_BITS = 11;
  localparam int INDEX_BITS = 8;
  localparam int VC_BITS = 4;
  localparam int TYPE_BITS = 2;
  localparam int COUNT_BITS = 11;

  // credits
  localparam int CREDIT_WINDOW = 64;
  localparam int CREDIT_BATCH = 16;
  localparam int RESET_WINDOW = 16;

  // free-slot offers
  localparam int OFFER_DEPTH = 6;

  // configuration defaults
  localparam int RESERVE_DEFAULT = 64;
  localparam int BORROW_DEFAULT = 2047;
  localparam int RESERVE_VC0_MIN = 4;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [VC_BITS-1:0] vc_t;

  function automatic logic [2:0] slot_bank(input slot_t slot);
    return slot[10:8];
  endfunction

  function automatic logic [1:0] row_of_bank(input logic [2:0] bank);
    return bank[2:1];
  endfunction

  function automatic slot_t initial_tail(input int chain);
    return slot_t'({3'(chain % NUM_BANKS), 8'(chain / NUM_BANKS)});
  endfunction

endpackage
