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

  // LANE INPUT REGISTERS
  logic [LANES-1:0]           restore_ack_q;
  logic [LANES-1:0]           busy_q;
  logic [LANES-1:0]           waiting_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_ack_q <= '0;
      busy_q <= '0;
      waiting_q <= '0;
    end else begin
      restore_ack_q <= lane_restore_ack;
      busy_q <= lane_busy;
      waiting_q <= lane_waiting;
    end
  end

  // SLOT STROBE
  // The strobe comes from the west pins, so it is registered again near the buffers.
  logic                       strobe_q;
  logic [7:0]                 strobe_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= slot_strobe;
    end
  end

  always_ff @(posedge clk) begin
    strobe_slot_q <= slot_index;
  end

  // INTERNAL SIGNALS
  logic [LANES-1:0]           miss;
  logic [LANES-1:0]           buffer_free;
  logic [LANES-1:0]           buffer_issued;
  logic [LANES-1:0]           buffer_busy;
  logic [LANES-1:0]           restore_pending;
  logic [LANES-1:0]           resent;
  logic [LANES-1:0]           assign_valid;
  logic                       assign_demand;
  logic [7:0]                 assign_slot;
  logic [LANES*8-1:0]         assign_source;
  logic                       drop;
  logic                       prefetch_busy;
  logic                       row_request;
  logic [7:0]                 row_slot;
  logic                       row_grant;
  logic                       row_landed;
  logic [31:0]                row_data;
  logic [LANES-1:0]           read_request;
  logic [LANES-1:0]           read_demand;
  logic [LANES*8-1:0]         read_source;
  logic [LANES-1:0]           read_grant;
  logic [LANES-1:0]           wb_request;
  logic [LANES-1:0]           wb_arrive;
  logic [LANES*8-1:0]         wb_source;
  logic [LANES-1:0]           wb_grant;
  logic [LANES-1:0]           wb_written;
  logic [LANES*8-1:0]         wb_status;
  localparam int WRITE_GROUPS = 10;
  localparam int GROUP_BITS = STATE_BITS / WRITE_GROUPS;

  logic [STATE_BITS-1:0]      side_write [2];
  logic [WRITE_GROUPS-1:0][LANES:0] access_pick;
  logic [WRITE_GROUPS-1:0]    land_pick;
  logic                       host_library_request;
  logic                       host_library_write;
  logic [7:0]                 host_library_index;
  logic                       host_library_grant;
  logic                       host_schedule_request;
  logic                       host_schedule_write;
  logic                       host_schedule_grant;
  logic                       host_schedule_written;
  logic                       host_schedule_landed;
  logic                       host_busy;
  logic                       schedule_busy;
  logic                       access_valid;
  logic                       access_write;
  logic                       access_host;
  logic [7:0]                 access_source;
  logic                       land_valid;
  logic                       land_host;
  logic [LANES-1:0]           access_read;
  logic [STATE_BITS-1:0]      read_data;
  logic [STATE_BITS-1:0]      library_data;
  logic                       library_write;

  // PREFETCH BUFFERS
  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    wsu_library_buffer #(
      .WRITE_GROUPS (WRITE_GROUPS)
    ) u_buffer (
      .clk             (clk),
      .reset           (reset),
      .enable          (cfg_lane_enable[l]),
      .strobe          (strobe_q),
      .strobe_slot     (strobe_slot_q),
      .miss            (miss[l]),
      .assign_valid    (assign_valid[l]),
      .assign_demand   (assign_demand),
      .assign_slot     (assign_slot),
      .assign_source   (assign_source[8*l +: 8]),
      .drop            (drop),
      .free            (buffer_free[l]),
      .issued          (buffer_issued[l]),
      .read_request    (read_request[l]),
      .read_demand     (read_demand[l]),
      .read_source     (read_source[8*l +: 8]),
      .read_grant      (read_grant[l]),
      .access_read     (access_read[l]),
      .access_source   (access_source),
      .write_pick      (access_pick),
      .write_back_source (wb_source),
      .host_source     (host_library_index),
      .library_data    (library_data),
      .restore_ack     (restore_ack_q[l]),
      .waiting         (waiting_q[l]),
      .slot_start      (lane_slot_start[l]),
      .restore_valid   (lane_restore_valid[l]),
      .restore_source  (lane_restore_source[8*l +: 8]),
      .restore_state   (lane_restore_state[STATE_BITS*l +: STATE_BITS]),
      .restore_pending (restore_pending[l]),
      .resent          (resent[l]),
      .busy            (buffer_busy[l])
    );
  end

  // JOBS AND SCHEDULE
  // A host schedule write drops the unstrobed buffers and restarts the
  // prefetch job as a commit does, in the cycle after the row is written, so
  // no buffer keeps a source from the row before the write.
  logic schedule_changed;

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_changed <= 1'b0;
    end else begin
      schedule_changed <= host_schedule_written;
    end
  end

  wsu_prefetch u_prefetch (
    .clk           (clk),
    .reset         (reset),
    .strobe        (strobe_q),
    .strobe_slot   (strobe_slot_q),
    .miss          (miss),
    .commit        (cfg_commit | schedule_changed),
    .invalidate    (prefetch_invalidate),
    .lane_enable   (cfg_lane_enable),
    .frame_length  (cfg_frame_length),
    .next_slot     (cfg_next_slot),
    .row_request   (row_request),
    .row_slot      (row_slot),
    .row_grant     (row_grant),
    .row_landed    (row_landed),
    .row_data      (row_data),
    .buffer_free   (buffer_free),
    .buffer_issued (buffer_issued),
    .assign_valid  (assign_valid),
    .assign_demand (assign_demand),
    .assign_slot   (assign_slot),
    .assign_source (assign_source),
    .drop          (drop),
    .busy          (prefetch_busy)
  );

  wsu_schedule u_schedule (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .row_request    (row_request),
    .row_slot       (row_slot),
    .row_grant      (row_grant),
    .row_landed     (row_landed),
    .row_data       (row_data),
    .host_request   (host_schedule_request),
    .host_write     (host_schedule_write),
    .host_index     (host_cmd_index),
    .host_data      (host_cmd_data[31:0]),
    .host_grant     (host_schedule_grant),
    .host_written   (host_schedule_written),
    .host_landed    (host_schedule_landed),
    .bist_select    (bist_select),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_rdata     (bist_rdata_schedule),
    .busy           (schedule_busy)
  );

  // WRITE-BACK MERGES
  // Side 0 takes lanes 0 and 2, side 1 lanes 1 and 3, so lane bit 0 is the side.
  for (genvar side = 0; side < 2; side++) begin : g_merge
    wsu_wb_merge #(
      .WRITE_GROUPS (WRITE_GROUPS)
    ) u_merge (
      .clk            (clk),
      .reset          (reset),
      .lane_wb_valid  ({lane_wb_valid[side+2], lane_wb_valid[side]}),
      .lane_wb_source ({lane_wb_source[8*(side+2) +: 8], lane_wb_source[8*side +: 8]}),
      .lane_wb_state  ({lane_wb_state[STATE_BITS*(side+2) +: STATE_BITS], lane_wb_state[STATE_BITS*side +: STATE_BITS]}),
      .lane_wb_status ({lane_wb_status[8*(side+2) +: 8], lane_wb_status[8*side +: 8]}),
      .lane_wb_ready  ({lane_wb_ready[side+2], lane_wb_ready[side]}),
      .request        ({wb_request[side+2], wb_request[side]}),
      .arrive         ({wb_arrive[side+2], wb_arrive[side]}),
      .source         ({wb_source[8*(side+2) +: 8], wb_source[8*side +: 8]}),
      .grant          ({wb_grant[side+2], wb_grant[side]}),
      .hold           ({restore_pending[side+2], restore_pending[side]}),
      .write_bus      (side_write[side]),
      .written        ({wb_written[side+2], wb_written[side]}),
      .status         ({wb_status[8*(side+2) +: 8], wb_status[8*side +: 8]})
    );
  end

  // LIBRARY PORT
  wsu_library_arbiter #(
    .WRITE_GROUPS (WRITE_GROUPS)
  ) u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .bist_select   (bist_select),
    .read_request  (read_request),
    .read_demand   (read_demand),
    .read_source   (read_source),
    .read_grant    (read_grant),
    .wb_request    (wb_request),
    .wb_arrive     (wb_arrive),
    .wb_source     (wb_source),
    .wb_grant      (wb_grant),
    .host_request  (host_library_request),
    .host_write    (host_library_write),
    .host_index    (host_library_index),
    .host_grant    (host_library_grant),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_host   (access_host),
    .access_source (access_source),
    .access_pick   (access_pick),
    .access_read   (access_read),
    .land_valid    (land_valid),
    .land_host     (land_host),
    .land_pick     (land_pick)
  );

  // LIBRARY DATA
  // One bus carries the write data in a write's access cycle and the read data in a read's landing
  // cycle, and is zero otherwise. It feeds the macros, the four buffers and the read-back register. The
  // side buses are already zero unless one of their lanes writes.
  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_data
    assign library_data[GROUP_BITS*g +: GROUP_BITS] =
        side_write[0][GROUP_BITS*g +: GROUP_BITS]
      | side_write[1][GROUP_BITS*g +: GROUP_BITS]
      | ({GROUP_BITS{access_pick[g][LANES]}} & host_cmd_data[GROUP_BITS*g +: GROUP_BITS])
      | ({GROUP_BITS{land_pick[g]}} & read_data[GROUP_BITS*g +: GROUP_BITS]);
  end

  assign library_write = access_valid && access_write;

  wsu_library_array u_array (
    .clk            (clk),
    .scan_en        (scan_en),
    .req            (access_valid),
    .write          (access_write),
    .addr           (access_source),
    .wdata          (library_data),
    .rdata          (read_data),
    .bist_select    (bist_select),
    .bist_req       (bist_req),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit)
  );

  assign bist_rdata_library = read_data;

  // HOST COMMANDS
  wsu_library_host u_host (
    .clk              (clk),
    .reset            (reset),
    .cmd_valid        (host_cmd_valid),
    .cmd_op           (host_cmd_op),
    .cmd_index        (host_cmd_index),
    .cmd_done         (host_cmd_done),
    .read_data        (host_read_data),
    .library_request  (host_library_request),
    .library_write    (host_library_write),
    .library_index    (host_library_index),
    .library_grant    (host_library_grant),
    .library_written  (library_write && access_host),
    .library_landed   (land_valid && land_host),
    .library_data     (library_data),
    .schedule_request (host_schedule_request),
    .schedule_write   (host_schedule_write),
    .schedule_grant   (host_schedule_grant),
    .schedule_written (host_schedule_written),
    .schedule_landed  (host_schedule_landed),
    .schedule_data    (row_data),
    .busy             (host_busy)
  );

  // STATUS
  // The lanes' miss flags and the per-cycle totals are registered before the counters to keep
  // the adders off the strobe path, and each counter's upper byte takes its carry a cycle late. Low bytes
  // wrap at most once in 64 cycles.
  logic [LANES-1:0] miss_q;
  logic [2:0] miss_total;
  logic [2:0] resend_total;
  logic [2:0] miss_total_q;
  logic [2:0] resend_total_q;
  logic [8:0] miss_low_sum;
  logic [8:0] resend_low_sum;
  logic [8:0] wb_low_sum;
  logic       miss_carry;
  logic       resend_carry;
  logic       wb_carry;
  logic       wb_event;

  always_comb begin
    miss_total = '0;
    resend_total = '0;
    for (int l = 0; l < LANES; l++) begin
      miss_total = miss_total + 3'(miss_q[l]);
      resend_total = resend_total + 3'(resent[l]);
    end
  end

  assign wb_event = library_write && !access_host;
  assign miss_low_sum = {1'b0, stat_miss_count[7:0]} + 9'(miss_total_q);
  assign resend_low_sum = {1'b0, stat_resend_count[7:0]} + 9'(resend_total_q);
  assign wb_low_sum = {1'b0, stat_wb_count[7:0]} + 9'(wb_event);

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_q <= '0;
      miss_total_q <= '0;
      resend_total_q <= '0;
      miss_carry <= 1'b0;
      resend_carry <= 1'b0;
      wb_carry <= 1'b0;
      stat_miss_count <= '0;
      stat_resend_count <= '0;
      stat_wb_count <= '0;
      stat_wb_status <= '0;
    end else begin
      miss_q <= miss;
      miss_total_q <= miss_total;
      resend_total_q <= resend_total;
      stat_miss_count[7:0] <= miss_low_sum[7:0];
      stat_resend_count[7:0] <= resend_low_sum[7:0];
      stat_wb_count[7:0] <= wb_low_sum[7:0];
      miss_carry <= miss_low_sum[8];
      resend_carry <= resend_low_sum[8];
      wb_carry <= wb_low_sum[8];
      stat_miss_count[15:8] <= stat_miss_count[15:8] + 8'(miss_carry);
      stat_resend_count[15:8] <= stat_resend_count[15:8] + 8'(resend_carry);
      stat_wb_count[15:8] <= stat_wb_count[15:8] + 8'(wb_carry);
      for (int l = 0; l < LANES; l++) begin
        if (wb_written[l]) begin
          stat_wb_status[8*l +: 8] <= wb_status[8*l +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= (cfg_lane_enable == '0) && (busy_q == '0) && (buffer_busy == '0)
                   && !prefetch_busy && !schedule_busy && !host_busy && !host_library_request
                   && !access_valid && !land_valid
                   && (wb_request == '0) && (wb_arrive == '0) && (lane_wb_ready == '0);
    end
  end

endmodule
