package sce_pkg;

  // sizing
  localparam int SLOTS = 8;
  localparam int SLOT_BITS = 3;
  localparam int PI_BEATS_PER_UNIT = 2;
  localparam int DATA_BEATS_PER_UNIT = 128;

  // command descriptor, header beat (cmd_first = 1)
  typedef struct packed {
    logic [47:0] reserved;
    logic [15:0] cid;
    logic [4:0]  reserved_mid;
    logic [2:0]  prchk;
    logic        reserved_low;
    logic [6:0]  range_count_minus1;
    logic [47:0] dest_lba;
  } cmd_header_t;

  // command descriptor, range beat (cmd_first = 0)
  typedef struct packed {
    logic [31:0] reserved;
    logic [15:0] app_tag_mask;
    logic [15:0] app_tag;
    logic [15:0] blocks_minus1;
    logic [47:0] source_lba;
  } cmd_range_t;

  // read request
  typedef struct packed {
    logic [12:0] reserved;
    logic [44:0] unit;
    logic        old_dest;
    logic [7:0]  mask;
    logic        generation;
    logic [3:0]  slot;
  } read_request_t;

  // map update
  typedef struct packed {
    logic [15:0] cid;
    logic [4:0]  reserved;
    logic [1:0]  status;
    logic        command_last;
    logic        error;
    logic [1:0]  frame;
    logic [15:0] program_unit;
    logic [7:0]  mask;
    logic [44:0] unit;
  } map_update_t;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DATA_ERROR = 2'd1;
  localparam logic [1:0] STATUS_REJECTED = 2'd2;

  // protection field of one block
  typedef struct packed {
    logic [15:0] guard;
    logic [15:0] app_tag;
    logic [31:0] ref_tag;
  } pi_field_t;

  // read context, command unit to realigner, one per issued read or rejected command
  localparam logic [1:0] CTX_SOURCE = 2'd0;
  localparam logic [1:0] CTX_OLD_DEST = 2'd1;
  localparam logic [1:0] CTX_REJECT = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  mask;
    logic [44:0] source_unit;
    logic [47:0] dest_lba;
    logic [1:0]  frame_base;
    logic [15:0] app_tag;
    logic [15:0] app_tag_mask;
    logic [2:0]  prchk;
    logic        command_first;
    logic        command_last;
    logic [15:0] cid;
  } read_context_t;

  // error causes
  localparam int CAUSE_READ = 0;
  localparam int CAUSE_GUARD = 1;
  localparam int CAUSE_APP_TAG = 2;
  localparam int CAUSE_REF_TAG = 3;

  // guard polynomial of the T10 protection information
  localparam logic [15:0] GUARD_POLY = 16'h8BB7;

endpackage
