// ------------------------------------------------------------------
// nilgai_rf_pkg.sv    Shared sizes, op codes and register map
// ------------------------------------------------------------------

package nilgai_rf_pkg;

  // Storage sizes
  localparam int NUM_SLICES    = 8;
  localparam int NUM_WARPS     = 64;
  localparam int WARP_BITS     = 6;
  localparam int REG_BITS      = 8;
  localparam int SEG_BITS      = 6;
  localparam int SLOT_BITS     = 6;
  localparam int SLOTS         = 64;
  localparam int ROW_BITS      = 8;
  localparam int FIELDS        = 4;
  localparam int FIELD_BITS    = 7;
  localparam int MAP_BITS      = FIELDS * FIELD_BITS;
  localparam int LANE_BITS     = 128;
  localparam int DATA_BITS     = NUM_SLICES * LANE_BITS;

  // Ports
  localparam int READ_PORTS    = 4;
  localparam int WRITE_PORTS   = 2;
  localparam int REQ_PORTS     = READ_PORTS + WRITE_PORTS;

  // Test
  localparam int SLICE_CHAINS  = 8;
  localparam int TOP_CHAINS    = 8;
  localparam int SCAN_PORTS    = (NUM_SLICES + 1) * 8;

  // Map initialization and reset
  localparam int INIT_CYCLES   = 72;

  // Grant op codes
  typedef enum logic [1:0] {
    OP_READ      = 2'd0,
    OP_WRITE     = 2'd1,
    OP_MAP_SET   = 2'd2,
    OP_MAP_CLEAR = 2'd3
  } grant_op_t;

  // Register map
  localparam logic [15:0] CSR_ID           = 16'h0000;
  localparam logic [15:0] CSR_STATUS       = 16'h0001;
  localparam logic [15:0] CSR_BIST_CTRL    = 16'h0002;
  localparam logic [15:0] CSR_RANGE_READS  = 16'h0003;
  localparam logic [15:0] CSR_RANGE_WRITES = 16'h0004;
  localparam logic [15:0] CSR_ALLOC_ERRORS = 16'h0005;
  localparam logic [15:0] CSR_BIST_FAIL    = 16'h0010;
  localparam logic [15:0] CSR_FREE_COUNT   = 16'h0020;
  localparam logic [15:0] CSR_ALLOC        = 16'h0040;
  localparam logic [15:0] CSR_ID_VALUE_HI  = 16'h4E52;

endpackage
