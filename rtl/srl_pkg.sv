// =============================================================================
// srl_pkg.sv : sizes and codes shared by the srl units
// =============================================================================

package srl_pkg;

  // Sizes
  localparam int ADDR_BITS      = 45;
  localparam int DATA_BITS      = 64;
  localparam int MASK_BITS      = 8;
  localparam int LOAD_TAG_BITS  = 8;
  localparam int CKPT_TAG_BITS  = 4;
  localparam int CKPTS          = 16;
  localparam int BANKS          = 8;
  localparam int BANK_ROWS      = 128;
  localparam int ROW_BITS       = $clog2(BANK_ROWS);
  localparam int ENTRY_BITS     = 10;
  localparam int LAP_BITS       = 4;
  localparam int POS_BITS       = LAP_BITS + ENTRY_BITS;
  localparam int LOG_ENTRIES    = 1024;
  localparam int INDEX_RAMS     = 4;
  localparam int BUCKETS        = 2048;
  localparam int BUCKET_BITS    = $clog2(BUCKETS);
  localparam int BUCKETS_PER_ROW = 4;
  localparam int SEED_BITS      = 32;
  localparam int INTERVAL_BITS  = 11;
  localparam int SCAN_CHAINS    = 20;
  localparam int LOAD_LATENCY   = 7;
  localparam int REWIND_DELAY   = 3;
  localparam int RESET_DELAY    = 4;

  // The control side builds its two reset stages without the package
  /* verilator lint_off UNUSEDPARAM */
  localparam int ARESET_DELAY   = 2;
  /* verilator lint_on UNUSEDPARAM */

  // Pipeline and storage layout
  localparam int LOAD_LANES       = 2;
  localparam int BANK_BITS        = 3;
  localparam int INDEX_RAM_BITS   = 2;
  localparam int BUCKET_WORD_BITS = 16;
  localparam int BUCKET_POS_LSB   = 0;
  localparam int BUCKET_VALID     = 14;
  localparam int BUCKET_PARITY    = 15;
  localparam int META_ADDR_LSB    = 0;
  localparam int META_MASK_LSB    = 45;
  localparam int META_TAG_LSB     = 53;
  localparam int META_PARITY      = 57;
  localparam int DRAIN_QUEUE      = 8;

  // Load answer
  localparam logic [1:0] STATUS_MISS    = 2'b00;
  localparam logic [1:0] STATUS_FORWARD = 2'b01;
  localparam logic [1:0] STATUS_REPLAY  = 2'b10;

  // Replay causes
  localparam logic [2:0] CAUSE_NONE      = 3'd0;
  localparam logic [2:0] CAUSE_REWIND    = 3'd1;
  localparam logic [2:0] CAUSE_PARTIAL   = 3'd2;
  localparam logic [2:0] CAUSE_PARITY    = 3'd3;
  localparam logic [2:0] CAUSE_DISCARDED = 3'd4;
  localparam logic [2:0] CAUSE_PENDING   = 3'd5;
  localparam logic [2:0] CAUSE_MISMATCH  = 3'd6;
  localparam logic [2:0] CAUSE_CONFLICT  = 3'd7;

  // Error sources
  localparam logic [2:0] PERR_LOG    = 3'd0;
  localparam logic [2:0] PERR_INDEX  = 3'd1;
  localparam logic [2:0] PERR_DRAIN  = 3'd2;
  localparam logic [2:0] PERR_REWIND = 3'd3;
  localparam logic [2:0] PERR_TAKE   = 3'd4;
  localparam logic [2:0] PERR_COMMIT = 3'd5;

endpackage
