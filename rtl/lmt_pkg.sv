// ============================================================================
// lmt_pkg.sv : shared sizes and field layouts of the tile
// ============================================================================

package lmt_pkg;

  // geometry
  localparam int CLIENTS     = 8;
  localparam int BANKS       = 4;
  localparam int SUBBANKS    = 8;
  localparam int QUEUE_DEPTH = 4;

  // index and row
  localparam int INDEX_W = 12;
  localparam int ROW_W   = 9;
  localparam int ADDR_W  = 8;

  // entry, code word and request fields
  localparam int ENTRY_W  = 120;
  localparam int WORD_W   = 128;
  localparam int KEY_W    = 64;
  localparam int TAG_W    = 6;
  localparam int OP_W     = 3;
  localparam int MASK_W   = 15;
  localparam int INJECT_W = 16;
  localparam int SEED_W   = 10;

  // response status bits, in rsp_data[127:120]
  localparam int STATUS_CORRECTED     = 0;
  localparam int STATUS_UNCORRECTABLE = 1;
  localparam int STATUS_RESERVED_OP   = 2;

  // scrub interval after reset, in units of 64 cycles
  localparam logic [15:0] SCRUB_INTERVAL_RESET = 16'd16;

endpackage
