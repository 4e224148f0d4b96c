// Lane partition: capture, preamble search and three refining replay passes.
module wsu_lane
  import wsu_pkg::*;
#(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // CAPTURE
  input  logic                        cap_valid,
  output logic                        cap_ready,
  input  logic [CAPTURE_BITS-1:0]     cap_data,

  // SLOT AND RESTORE
  input  logic                        slot_start,
  input  logic                        restore_valid,
  input  logic [7:0]                  restore_source,
  input  logic [STATE_BITS-1:0]       restore_state,
  output logic                        restore_ack,

  // WRITE-BACK
  output logic                        wb_valid,
  input  logic                        wb_ready,
  output logic [7:0]                  wb_source,
  output logic [STATE_BITS-1:0]       wb_state,
  output logic [7:0]                  wb_status,

  // CONFIGURATION
  input  logic                        cfg_enable,
  input  logic [7:0]                  cfg_seq_taps,
  input  logic [7:0]                  cfg_seq_seed,
  input  logic                        cfg_seq_long,
  input  logic [1:0]                  cfg_avg_log2,
  input  logic [15:0]                 cfg_threshold,
  input  logic [GAIN_BITS-1:0]        cfg_gains,
  input  logic [15:0]                 cfg_cold_phase,
  input  logic [15:0]                 cfg_cold_freq,
  input  logic [13:0]                 cfg_cold_tap,

  // STATUS
  output logic                        stat_busy,
  output logic                        stat_waiting,
  output logic                        stat_slot_done,
  output logic                        stat_detect,
  output logic                        stat_overrun,
  output logic [4:0]                  stat_peak_lag,

  // MBIST
  input  logic                        bist_select,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [9:0]                  bist_fail,

  // TEST
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
