// =============================================================================
// gemm_pkg.sv : engine and tile sizes and formats
// =============================================================================

package gemm_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  // Set from the first synthesis: 68,600 cells at 4 columns, 58,365 at 3 and
  // 48,019 at 2, so 2 comes nearest the planned 27,000.
  localparam int COLUMNS       = 2;     // weight columns per tile, 2 to 4
  localparam int TILES         = 8;     // K blocks per row
  localparam int BLOCK         = 32;    // elements per K block
  localparam int BEAT_ELEMENTS = 16;    // elements of one block per beat
  localparam int ROWS_PER_BLOCK = 64;   // rows per output block

  // ---------------------------------------------------------------------------
  // Operand formats
  // ---------------------------------------------------------------------------
  localparam int ELEM_W  = 8;           // E4M3
  localparam int SCALE_W = 8;           // E8M0
  localparam logic [7:0] SCALE_NAN = 8'hFF;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  localparam int ACT_W        = 1056;
  localparam int WGT_W        = 256;
  localparam int RES_W        = 64;
  localparam int TILE_ACT_W   = BEAT_ELEMENTS * ELEM_W;   // 128
  localparam int WGT_BEATS    = 1 + TILES * COLUMNS;      // 17 at 2 columns

  // ---------------------------------------------------------------------------
  // Block sums leaving a tile
  // ---------------------------------------------------------------------------
  localparam int COL_SUM_W   = 42;      // column sum, units of 2^-18
  localparam int CHK_SUM_W   = 48;      // check sum, units of 2^-22
  localparam int CHK_VEC_W   = 25;      // check vector entry, 13 fraction bits
  localparam int CHK_FRAC    = 13;
  localparam int SUM_W       = 2 * COL_SUM_W + CHK_SUM_W; // 132

  // ---------------------------------------------------------------------------
  // Result status, res_status[3:0]
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OUTCOME_PASS      = 3'd0;
  localparam logic [2:0] OUTCOME_MISS      = 3'd1;  // block is replayed
  localparam logic [2:0] OUTCOME_DISCARD   = 3'd2;  // row is sent again
  localparam logic [2:0] OUTCOME_UNCHECKED = 3'd3;  // NaN operand or infinite result
  localparam logic [2:0] OUTCOME_KEPT_MISS = 3'd4;  // miss with no replay

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam int RING_W   = 32;
  localparam int HOP_W    = 9;
  localparam logic [HOP_W-1:0] HOP_TAKEN = '1;   // hop count of a frame after its node
  localparam logic [4:0] REG_IDENTITY  = 5'h00;
  localparam logic [4:0] REG_CONTROL   = 5'h01;
  localparam logic [4:0] REG_MISS_LIMIT = 5'h02;
  localparam logic [4:0] REG_INJECT    = 5'h03;
  localparam logic [4:0] REG_STATUS    = 5'h04;
  localparam logic [4:0] REG_MISSES    = 5'h05;
  localparam logic [4:0] REG_REPLAYS   = 5'h06;
  localparam logic [7:0] REVISION      = 8'h01;

endpackage
