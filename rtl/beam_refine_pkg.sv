// -----------------------------------------------------------------------------
// beam_refine_pkg.sv: shared constants of the refinement engine
// -----------------------------------------------------------------------------

package beam_refine_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES        = 4;
  localparam int CHAINS       = 2;
  localparam int ELEMENTS     = 16;
  localparam int ROW_GROUPS   = ELEMENTS / LANES;
  localparam int CODEWORDS    = 256;
  localparam int SEARCH_STEPS = 16;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------

  localparam int SAMPLE_W     = 12;
  localparam int SNAPSHOT_W   = CHAINS * ELEMENTS * 2 * SAMPLE_W;
  localparam int VECTOR_W     = 16;
  localparam int COMPLEX_W    = 2 * VECTOR_W;
  localparam int COV_W        = 32;
  localparam int ACC_W        = 40;
  localparam int RESULT_W     = 2 * ACC_W;
  localparam int SHIFT_W      = 6;
  localparam int PHASE_W      = 6;
  localparam int PHASES_W     = ELEMENTS * PHASE_W;
  localparam int CODEWORD_W   = 128;
  localparam int GAIN_W       = 24;
  localparam int CORR_W       = 20;
  localparam int INDEX_W      = 8;
  localparam int BANK_ADDR_W  = 7;
  localparam int CB_ADDR_W    = 8;
  localparam int ELEM_W       = 4;
  localparam int ITER_W       = 4;
  localparam int SNAP_COUNT_W = 6;
  localparam int REG_ADDR_W   = 12;

  // ---------------------------------------------------------------------------
  // Arithmetic constants
  // ---------------------------------------------------------------------------

  localparam int VECTOR_ONE   = 32767;
  localparam int CORR_SHIFT   = 14;
  localparam int GAIN_SHIFT   = 13;

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------

  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL   = 12'h000;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS    = 12'h001;
  localparam logic [REG_ADDR_W-1:0] ADDR_SHIFT     = 12'h002;
  localparam logic [REG_ADDR_W-1:0] ADDR_CODEBOOK0 = 12'h400;
  localparam logic [REG_ADDR_W-1:0] ADDR_CODEBOOK1 = 12'h800;

  // ---------------------------------------------------------------------------
  // Lane modes
  // ---------------------------------------------------------------------------

  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_COV  = 3'd1;
  localparam logic [2:0] MODE_ITER = 3'd2;
  localparam logic [2:0] MODE_CORR = 3'd3;
  localparam logic [2:0] MODE_SRCH = 3'd4;

  // Vector file sources
  localparam logic SOURCE_SNAPSHOT = 1'b0;
  localparam logic SOURCE_VECTOR   = 1'b1;

  // ---------------------------------------------------------------------------
  // Latencies, in clk cycles
  // ---------------------------------------------------------------------------

  // select at the vector file input to operand at the lane input
  localparam int VF_LAT       = 2;

  // select at the vector file input to the cycle that reads the snapshot buffer
  localparam int VF_READ_LAT  = 1;

  // command at the lane input to res_valid
  localparam int LANE_RES_LAT = 7;

  // read request at the codebook wrapper input to data at its output
  localparam int CB_LAT       = 2;

  // ---------------------------------------------------------------------------
  // Register copies
  // ---------------------------------------------------------------------------

  // The normalizer's take strobe comes as one register copy per slice of
  // TAKE_SLICE_W bits of its narrowed lane results (4 lanes x 2 parts x 24
  // bits) and one more for its control registers, so that no copy drives
  // more than 24 loads (specification, section 6.5).
  localparam int TAKE_SLICE_W = 6;
  localparam int TAKE_COPIES  = LANES * 2 * 24 / TAKE_SLICE_W + 1;

  // The codeword select comes as one register copy per CW_SLICE_W bits of
  // the codeword bus into the lanes.
  localparam int CW_SLICE_W   = 8;
  localparam int CW_COPIES    = 128 / CW_SLICE_W;

endpackage
