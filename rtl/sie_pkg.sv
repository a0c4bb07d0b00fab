// =============================================================================
// sie_pkg.sv
// Design constants shared by the lane and the top level
// =============================================================================

package sie_pkg;

  // Sizing
  localparam int STREAMS         = 5;    // antenna-tap streams folded per window (2 to 5)

  // Array shape
  localparam int LANES           = 8;
  localparam int ANTENNAS        = 4;    // receive antennas per lane
  localparam int TAPS            = 8;
  localparam int CHIPS           = 32;   // Walsh length and fold bins
  localparam int LANE_STREAMS    = ANTENNAS * TAPS;
  localparam int GROUPS          = (LANE_STREAMS + STREAMS - 1) / STREAMS;
  localparam int WINDOW_SAMPLES  = 256;  // 8 code periods

  // Slot and lane lag
  localparam int SLOT_W          = 20;
  localparam int SLOT_SAMPLES    = 245760; // 0.5 ms at 491.52 Msps
  localparam int LAG_CYCLES      = 160;    // 70 samples at 1.125 GHz

  // Widths
  localparam int SAMPLE_W        = 16;
  localparam int BIN_W           = 19;
  localparam int WHT_W           = 24;
  localparam int ACC_W           = 32;
  localparam int COEF_W          = 16;
  localparam int PN_W            = 15;
  localparam int STREAM_W        = 5;
  localparam int TX_W            = 5;
  localparam int COUNT_W         = 3;
  localparam int GROUP_W         = 4;
  localparam int RX_W            = ANTENNAS * 2 * SAMPLE_W;
  localparam int DUMP_ADDR_W     = STREAM_W + TX_W;
  localparam int DUMP_DATA_W     = 2 * WHT_W;
  localparam int SAMPLE_COUNT_W  = 32;

  // Memories
  localparam int RAM_ADDR_W      = 8;
  localparam int RAM_DATA_W      = 256;
  localparam int SLOTS           = 4;    // accumulators per bank word
  localparam int COEF_PER_WORD   = 8;

  // Scan
  localparam int LANE_CHAINS     = 4;
  localparam int TOP_CHAINS      = 2;
  localparam int CHAINS          = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
