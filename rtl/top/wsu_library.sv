// State library subsystem: library and schedule macros, arbiter, prefetch buffers and write-back merges.
module wsu_library
  import wsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // SLOT
  input  logic                          slot_strobe,
  input  logic [7:0]                    slot_index,

  // LANE RESTORE
  output logic [LANES-1:0]              lane_slot_start,
  output logic [LANES-1:0]              lane_restore_valid,
  output logic [LANES*8-1:0]            lane_restore_source,
  output logic [LANES*STATE_BITS-1:0]   lane_restore_state,
  input  logic [LANES-1:0]              lane_restore_ack,

  // LANE WRITE-BACK
  input  logic [LANES-1:0]              lane_wb_valid,
  output logic [LANES-1:0]              lane_wb_ready,
  input  logic [LANES*8-1:0]            lane_wb_source,
  input  logic [LANES*STATE_BITS-1:0]   lane_wb_state,
  input  logic [LANES*8-1:0]            lane_wb_status,

  // LANE STATUS
  input  logic [LANES-1:0]              lane_busy,
  input  logic [LANES-1:0]              lane_waiting,

  // CONFIGURATION
  input  logic [LANES-1:0]              cfg_lane_enable,
  input  logic [7:0]                    cfg_frame_length,   // 0 means 256
  input  logic [7:0]                    cfg_next_slot,
  input  logic                          cfg_commit,

  // HOST COMMANDS
  input  logic                          host_cmd_valid,
  input  logic [1:0]                    host_cmd_op,
  input  logic [7:0]                    host_cmd_index,
  input  logic [STATE_BITS-1:0]         host_cmd_data,
  output logic                          host_cmd_done,
  output logic [STATE_BITS-1:0]         host_read_data,
  input  logic                          prefetch_invalidate,

  // STATUS
  output logic                          stat_idle,
  output logic [15:0]                   stat_miss_count,
  output logic [15:0]                   stat_resend_count,
  output logic [15:0]                   stat_wb_count,
  output logic [LANES*8-1:0]            stat_wb_status,

  // MBIST
  input  logic                          bist_select,
  input  logic                          bist_req,
  input  logic                          bist_write,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_wdata_bit,
  output logic [5*128-1:0]              bist_rdata_library,
  output logic [31:0]                   bist_rdata_schedule
);

endmodule
