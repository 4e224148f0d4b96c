// Shared sizes and state-word fields of the warm-start unit.
package wsu_pkg;

  // SIZES
  localparam int SOURCES         = 256;
  localparam int STATE_BITS      = 640;
  localparam int CAPTURE_BITS    = 640;
  localparam int SAMPLES_PER_BEAT = 20;
  localparam int SBUS_BITS       = 960;
  localparam int LANES           = 4;
  localparam int GAIN_ENTRIES    = 12;
  localparam int GAIN_BITS       = 20 * GAIN_ENTRIES;

  // SCAN CHAINS
  localparam int LANE_SCAN_CHAINS = 40;
  localparam int TOP_SCAN_CHAINS  = 28;
  localparam int ALL_SCAN_CHAINS  = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // STATE WORD FIELDS
  localparam int ST_TAPS_LSB     = 0;    // 20 complex taps, 28 bits each
  localparam int ST_TAP_BITS     = 28;
  localparam int ST_TIMING_LSB   = 560;  // timing phase
  localparam int ST_RATE_LSB     = 576;  // timing rate integrator
  localparam int ST_PHASE_LSB    = 592;  // carrier phase
  localparam int ST_FREQ_LSB     = 608;  // carrier frequency
  localparam int ST_VALID_BIT    = 624;
  localparam int ST_COUNT_LSB    = 625;  // refine count, 7 bits
  localparam int ST_FLAGS_LSB    = 632;  // flags, 8 bits

endpackage
