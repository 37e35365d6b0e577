package cbus_pkg;

  localparam int NUM_ENGINES = 8;
  localparam int NUM_TARGETS = 4;
  localparam int CQ_DEPTH = 12;
  localparam int PULL_LIST_DEPTH = 16;
  localparam int IDX_DEPTH = 16;
  localparam int CMD_CREDITS = 8;
  localparam int WR_CREDITS = 8;
  localparam int PULL_WORDS = 512;
  localparam int PUSH_WORDS = 256;

  // command word fields
  localparam int CMD_TARGET_MSB = 63;
  localparam int CMD_TARGET_LSB = 62;
  localparam int CMD_WRITE_BIT = 58;

  typedef struct packed {
    logic [3:0] op;
    logic [3:0] len;
    logic [31:0] addr;
    logic [6:0] xfer;
    logic [2:0] ctx;
    logic [11:0] arg;
    logic [2:0] engine;
  } cq_entry_t;

  localparam int CQ_ENTRY_BITS = $bits(cq_entry_t);

endpackage
