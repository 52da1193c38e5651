// Sizes and codes shared by the slice and its bank partitions.
package spm_pkg;

  // GEOMETRY
  localparam int BANKS            = 8;
  localparam int LINE_BYTES       = 32;
  localparam int DATA_BITS        = 256;
  localparam int WORDS            = 4;      // 64-bit ECC words per line
  localparam int CHECK_BITS       = 8;      // per 64-bit word
  localparam int ADDR_BITS        = 40;
  localparam int BASE_BITS        = 24;     // addr[39:16]
  localparam int SLICE_LINE_BITS  = 11;     // addr[15:5]
  localparam int TAG_BITS         = 8;
  localparam int EPOCH_BITS       = 8;
  localparam int RSP_BITS         = 2 + DATA_BITS + TAG_BITS + 2;  // response op, rdata, tag, status

  // BANK
  localparam int WCB_ENTRIES      = 4;      // the least of 4 to 6, since the first synthesis gave 33,382 cells at 5
  localparam int BANK_QUEUE_DEPTH = 4;      // per port: the landing register and three stored entries
  localparam int WCB_IDLE_CYCLES  = 64;
  localparam int WRITEBACK_PATIENCE = 4;    // lost SRAM cycles before a needed write-back takes the SRAM

  // LINK
  localparam int LINK_FIFO_DEPTH  = 16;
  localparam int FENCES_PER_PORT  = 4;

  // SCAN
  localparam int BANK_SCAN_CHAINS = 7;      // 6,185 flops at the first synthesis with 5 entries
  localparam int TOP_SCAN_CHAINS  = 16;     // top chains within 5% of the 940-flop partition chain
  localparam int SCAN_CHAINS      = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // OPERATIONS
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_FENCE    = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // STATUS
  localparam logic [1:0] ST_OKAY          = 2'd0;
  localparam logic [1:0] ST_CORRECTED     = 2'd1;
  localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ST_ERROR         = 2'd3;

endpackage
