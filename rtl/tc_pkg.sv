// ============================================================================
// tc_pkg.sv
// Shared types and constants of the tag cache
// ============================================================================

package tc_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLICES          = 4;
  localparam int BANKS           = 4;
  localparam int WAYS            = 4;
  localparam int ROW_BITS        = 128;
  localparam int QUEUE_ROWS      = 8;
  localparam int REPLAY_SLOTS    = 32;
  localparam int COALESCER_SLOTS = 16;
  localparam int WAIT_LIMIT      = 16;

  // ==========================================================================
  // Request
  // ==========================================================================

  // Address bits [38:6]; bits [5:0] are ignored and [51:39] only checked
  typedef struct packed {
    logic [10:0] tag;
    logic [9:0]  block_tag;
    logic [6:0]  bank_set;
    logic [1:0]  bank;
    logic [2:0]  set;
  } address_t;

  typedef struct packed {
    address_t   address;
    logic [7:0] id;
    logic       update;
    logic [1:0] way;
    logic       entry_valid;
    logic       entry_dirty;
  } request_t;

  // Response error codes
  localparam logic [1:0] ERROR_NONE   = 2'd0;
  localparam logic [1:0] ERROR_RANGE  = 2'd1;
  localparam logic [1:0] ERROR_OPCODE = 2'd2;
  localparam logic [1:0] ERROR_PARITY = 2'd3;

  // ERROR register bit positions
  localparam int KIND_BLOCK_TAG_PARITY = 0;
  localparam int KIND_ENTRY_PARITY     = 1;
  localparam int KIND_RANGE            = 2;
  localparam int KIND_OPCODE           = 3;
  localparam int KIND_FILL_TAG         = 4;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [18:0] block_index(address_t address);
    return {address.block_tag, address.bank_set, address.bank};
  endfunction

  function automatic logic [17:0] pair_index(address_t address);
    return {address.block_tag, address.bank_set, address.bank[1]};
  endfunction

  // Entry: tag [10:0], valid [11], dirty [12], age [14:13], parity [15]
  function automatic logic [15:0] make_entry(logic [10:0] tag, logic valid, logic dirty,
                                             logic [1:0] age);
    logic [14:0] body;
    body = {age, dirty, valid, tag};
    return {^body, body};
  endfunction

  // Block-tag way: tag [9:0], valid [10], parity [11]
  function automatic logic [11:0] make_tag_way(logic [9:0] block_tag, logic valid);
    return {^{valid, block_tag}, valid, block_tag};
  endfunction

endpackage
