// AHB-Lite host registers on hclk, with the fabric end of the command handshake.
module wsu_ahb
  import wsu_pkg::*;
(
  input  logic                  hclk,
  input  logic                  fabric_reset,      // synchronized, active high
  input  logic                  core_reset_seen,   // core reset synchronized to hclk

  // AHB-LITE
  input  logic                  hsel,
  input  logic [15:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  output logic                  irq,

  // COMMAND HANDSHAKE
  output logic                  command_request,
  output logic [2:0]            command_op,
  output logic [7:0]            command_index,
  output logic [STATE_BITS-1:0] stage_data,
  input  logic                  command_acknowledge,   // core domain
  input  logic                  command_busy,          // core domain
  input  logic [STATE_BITS-1:0] readback_data,         // core domain

  // CONFIGURATION
  output logic [3:0]            cfg_lane_enable,
  output logic [7:0]            cfg_frame_length,
  output logic [7:0]            cfg_next_slot,

  // CONFIGURATION BUS TO THE LANE COPIES
  output logic                  cfg_bus_valid,
  output logic [4:0]            cfg_bus_word,
  output logic [31:0]           cfg_bus_data,

  // MBIST
  output logic                  mbist_start_level,
  input  logic                  mbist_running,     // core domain
  input  logic                  mbist_done,
  input  logic                  mbist_pass,
  input  logic                  mbist_rejected,
  input  logic                  mbist_timeout,
  input  logic [45:0]           mbist_fail
);

  // RESPONSE STATES
  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] ACCESS       = 3'd1;
  localparam logic [2:0] FINISH       = 3'd2;
  localparam logic [2:0] ERROR_FIRST  = 3'd3;
  localparam logic [2:0] ERROR_SECOND = 3'd4;

  // WORD ADDRESSES (haddr[15:2])
  localparam logic [13:0] STAGE_BASE     = 14'h0000;
  localparam logic [13:0] RDATA_BASE     = 14'h0020;
  localparam logic [13:0] CMD_WORD       = 14'h0040;
  localparam logic [13:0] STATUS_WORD    = 14'h0041;
  localparam logic [13:0] IRQ_WORD       = 14'h0042;
  localparam logic [13:0] MBIST_CTRL_WORD = 14'h0044;
  localparam logic [13:0] MBIST_STAT_WORD = 14'h0045;
  localparam logic [13:0] MBIST_FAIL0_WORD = 14'h0046;
  localparam logic [13:0] MBIST_FAIL1_WORD = 14'h0047;
  localparam logic [13:0] CFG_LANE_WORD  = 14'h0080;
  localparam logic [13:0] CFG_FRAME_WORD = 14'h0081;
  localparam logic [13:0] CFG_SEQ_WORD   = 14'h0082;
  localparam logic [13:0] CFG_THRESH_WORD = 14'h0083;
  localparam logic [13:0] CFG_COLD_LOOPS_WORD = 14'h0084;
  localparam logic [13:0] CFG_TAP_WORD   = 14'h0085;
  localparam logic [13:0] CFG_GAIN_BASE  = 14'h0090;

  logic [2:0]  response_state;
  logic        access_write;
  logic        access_size_ok;
  logic [13:0] access_word;
  logic [31:0] read_data;

  logic [7:0]  cfg_seq_taps;
  logic [7:0]  cfg_seq_seed;
  logic        cfg_seq_long;
  logic [1:0]  cfg_avg_log2;
  logic [15:0] cfg_threshold;
  logic [15:0] cfg_cold_phase;
  logic [15:0] cfg_cold_freq;
  logic [13:0] cfg_cold_tap;
  logic [31:0] stage [0:19];
  logic [31:0] gain [0:GAIN_ENTRIES-1];
  logic        request_flag;
  logic        acknowledge_seen;
  logic        acknowledge_delayed;
  logic        core_busy_seen;
  logic        core_busy_delayed;
  logic        readback_load;
  logic [STATE_BITS-1:0] readback_copy;
  logic        pending;
  logic        pending_previous;
  logic        busy;
  logic        handshake_clear;
  logic        status_done;
  logic        done_event;
  logic        acknowledge_event;
  logic        command_ending;     // acknowledged, waiting for the core's busy level to clear
  logic        status_dropped;
  logic [1:0]  irq_enable;
  logic        start_level;
  logic [3:0]  mbist_sync;
  logic        mbist_done_seen;
  logic [5:0]  mbist_flags;
  logic [45:0] mbist_fail_seen;

  // Address decode of the word in its data phase
  logic        is_stage;
  logic        is_rdata;
  logic        is_gain;
  logic        is_cfg;
  logic        is_cmd;
  logic        is_status;
  logic        is_irq;
  logic        is_mbist;
  logic        is_mapped;
  logic        is_writable;
  logic [4:0]  stage_select;
  logic [4:0]  rdata_select;
  logic [3:0]  gain_select;
  logic        access_error;
  logic        write_phase;
  logic        stage_write;
  logic        cfg_write;
  logic        command_write;
  logic        read_commit;

  // HANDSHAKE SYNCHRONIZERS
  assign handshake_clear = fabric_reset | core_reset_seen;

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .clear (handshake_clear),
    .d     (command_acknowledge),
    .q     (acknowledge_seen)
  );

  // This one is never cleared: after a fabric reset it must still show a
  // library command that the core has not finished.
  sync_2ff u_core_busy_sync (
    .clk   (hclk),
    .clear (1'b0),
    .d     (command_busy),
    .q     (core_busy_seen)
  );

  // READ-BACK COPY
  // The core's read-back register is copied whenever no command is open on
  // the synchronized flags, so the crossing ends in one register and the
  // word select runs on hclk. The flags that the host sees are delayed by one
  // cycle, so the copy is complete before busy falls.
  assign readback_load = !(request_flag ^ acknowledge_seen) && !core_busy_seen && !fabric_reset;

  always_ff @(posedge hclk) begin
    if (readback_load) begin
      readback_copy <= readback_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (handshake_clear) begin
      acknowledge_delayed <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_seen;
    end
  end

  always_ff @(posedge hclk) begin
    core_busy_delayed <= core_busy_seen;
  end

  assign pending = request_flag ^ acknowledge_delayed;
  assign busy = pending | core_busy_delayed;

  // An acknowledge that arrives in the same cycle as the core reset still
  // counts as done, so every command ends as exactly one of done or dropped.
  // Done is set only once both terms of busy are clear: a commit keeps the
  // core's level high after its acknowledge, and for the other ops the two
  // flags cross through separate synchronizers. Done shows in the same read
  // as busy falling, and never in a read that shows busy.
  assign acknowledge_event = pending_previous & ~pending & ~fabric_reset;
  assign done_event = (acknowledge_event | command_ending) & ~core_busy_delayed & ~fabric_reset;

  // ADDRESS PHASE
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      response_state <= IDLE;
      access_write <= 1'b0;
      access_size_ok <= 1'b0;
      access_word <= '0;
    end else begin
      case (response_state)
        ACCESS: begin
          response_state <= access_error ? ERROR_FIRST : FINISH;
        end
        ERROR_FIRST: begin
          response_state <= ERROR_SECOND;
        end
        default: begin
          if (hsel && hready && htrans[1]) begin
            response_state <= ACCESS;
            access_write <= hwrite;
            access_size_ok <= (hsize == 3'd2) && (haddr[1:0] == 2'b00);
            access_word <= haddr[15:2];
          end else begin
            response_state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = (response_state != ACCESS) && (response_state != ERROR_FIRST);
  assign hresp = (response_state == ERROR_FIRST) || (response_state == ERROR_SECOND);

  a_error_two_cycles: assert property (@(posedge hclk) disable iff (fabric_reset)
    (hresp && !hreadyout) |=> (hresp && hreadyout));

  // DECODE
  assign is_stage = (access_word < STAGE_BASE + 14'd20);
  assign is_rdata = (access_word >= RDATA_BASE) && (access_word < RDATA_BASE + 14'd20);
  assign is_gain = (access_word >= CFG_GAIN_BASE) && (access_word < CFG_GAIN_BASE + 14'(GAIN_ENTRIES));
  assign is_cfg = is_gain || ((access_word >= CFG_LANE_WORD) && (access_word <= CFG_TAP_WORD));
  assign is_cmd = (access_word == CMD_WORD);
  assign is_status = (access_word == STATUS_WORD);
  assign is_irq = (access_word == IRQ_WORD);
  assign is_mbist = (access_word >= MBIST_CTRL_WORD) && (access_word <= MBIST_FAIL1_WORD);
  assign is_mapped = is_stage || is_rdata || is_cfg || is_cmd || is_status || is_irq || is_mbist;
  assign is_writable = is_stage || is_cfg || is_cmd || is_status || is_irq || (access_word == MBIST_CTRL_WORD);
  assign stage_select = 5'(access_word - STAGE_BASE);
  assign rdata_select = 5'(access_word - RDATA_BASE);
  assign gain_select = 4'(access_word - CFG_GAIN_BASE);

  // ERROR RULES
  always_comb begin
    access_error = 1'b0;
    if (!access_size_ok || !is_mapped) begin
      access_error = 1'b1;
    end else if (access_write && !is_writable) begin
      access_error = 1'b1;
    end else if (access_write && (is_stage || is_cfg || is_cmd) && busy) begin
      access_error = 1'b1;
    end else if (access_write && is_cmd && (core_reset_seen || hwdata[2:1] == 2'b11)) begin
      access_error = 1'b1;
    end else if (!access_write && is_rdata && (busy || core_reset_seen)) begin
      access_error = 1'b1;
    end
  end

  // WRITE ENABLES
  // Only a command write depends on hwdata, so the wide staging and
  // configuration enables stay off the late write data.
  assign write_phase = (response_state == ACCESS) && access_size_ok && access_write;
  assign stage_write = write_phase && is_stage && !busy;
  assign cfg_write = write_phase && is_cfg && !busy;
  assign command_write = write_phase && is_cmd && !busy && !core_reset_seen && (hwdata[2:1] != 2'b11);
  assign read_commit = (response_state == ACCESS) && !access_write && !access_error;

  // STAGING REGISTER
  always_ff @(posedge hclk) begin
    if (stage_write) begin
      stage[stage_select] <= hwdata;
    end
  end

  for (genvar k = 0; k < 20; k++) begin : g_stage
    assign stage_data[32*k +: 32] = stage[k];
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge hclk) begin
    if (cfg_write) begin
      case (access_word)
        CFG_LANE_WORD: begin
          cfg_lane_enable <= hwdata[3:0];
        end
        CFG_FRAME_WORD: begin
          cfg_frame_length <= hwdata[7:0];
          cfg_next_slot <= hwdata[15:8];
        end
        CFG_SEQ_WORD: begin
          cfg_seq_taps <= hwdata[7:0];
          cfg_seq_seed <= hwdata[15:8];
          cfg_seq_long <= hwdata[16];
          cfg_avg_log2 <= hwdata[21:20];
        end
        CFG_THRESH_WORD: begin
          cfg_threshold <= hwdata[15:0];
        end
        CFG_COLD_LOOPS_WORD: begin
          cfg_cold_phase <= hwdata[15:0];
          cfg_cold_freq <= hwdata[31:16];
        end
        CFG_TAP_WORD: begin
          cfg_cold_tap <= hwdata[13:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (cfg_write && is_gain) begin
      gain[gain_select] <= hwdata;
    end
  end

  // CONFIGURATION BUS
  // Every accepted CFG write is repeated a cycle later to the lanes' own copies, so 38 wires cross the
  // spine in place of the lane configuration bits. The valid takes the same enable as the CFG registers
  // and has no reset, like them, so a write in the cycle that a fabric reset arrives reaches both.
  always_ff @(posedge hclk) begin
    cfg_bus_valid <= cfg_write;
  end

  always_ff @(posedge hclk) begin
    if (cfg_write) begin
      cfg_bus_word <= access_word[4:0];
      cfg_bus_data <= hwdata;
    end
  end

  // COMMAND AND STATUS
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request_flag <= 1'b0;
      command_op <= '0;
      command_index <= '0;
      pending_previous <= 1'b0;
      command_ending <= 1'b0;
      status_done <= 1'b0;
      status_dropped <= 1'b0;
      irq_enable <= '0;
      start_level <= 1'b0;
    end else begin
      pending_previous <= pending & ~handshake_clear;
      command_ending <= (acknowledge_event | command_ending) & core_busy_delayed;

      if (core_reset_seen) begin
        request_flag <= 1'b0;
      end else if (command_write) begin
        request_flag <= ~request_flag;
        command_op <= hwdata[2:0];
        command_index <= hwdata[15:8];
      end

      // A command write taken in the cycle that ends the command before it
      // clears done, since it sets busy again.
      if (command_write) begin
        status_done <= 1'b0;
      end else if (done_event) begin
        status_done <= 1'b1;
      end else if (write_phase && is_status && hwdata[2]) begin
        status_done <= 1'b0;
      end

      if (pending && core_reset_seen) begin
        status_dropped <= 1'b1;
      end else if (write_phase && is_status && hwdata[3]) begin
        status_dropped <= 1'b0;
      end

      if (write_phase && is_irq) begin
        irq_enable <= hwdata[1:0];
      end

      if (write_phase && access_word == MBIST_CTRL_WORD) begin
        start_level <= hwdata[0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= (status_done & irq_enable[0]) | (status_dropped & irq_enable[1]);
    end
  end

  assign command_request = request_flag;
  assign mbist_start_level = start_level;

  // MBIST STATUS
  // Pass, time-out and fail bits are stable while the core reports done, so
  // they are read straight from the core and qualified by the synchronized done.
  sync_2ff #(
    .WIDTH (3)
  ) u_mbist_sync (
    .clk   (hclk),
    .clear (1'b0),
    .d     ({mbist_rejected, mbist_running, mbist_done}),
    .q     (mbist_sync[2:0])
  );

  assign mbist_sync[3] = core_reset_seen;
  assign mbist_done_seen = mbist_sync[0];
  assign mbist_flags = {mbist_sync[3],
                        mbist_timeout & mbist_done_seen,
                        mbist_sync[2],
                        mbist_sync[1],
                        mbist_pass & mbist_done_seen,
                        mbist_done_seen};
  assign mbist_fail_seen = mbist_fail & {46{mbist_done_seen}};

  // READ DATA
  always_comb begin
    read_data = '0;
    if (is_stage) begin
      for (int k = 0; k < 20; k++) begin
        if (stage_select == 5'(k)) begin
          read_data = stage[k];
        end
      end
    end else if (is_rdata) begin
      for (int k = 0; k < 20; k++) begin
        if (rdata_select == 5'(k)) begin
          read_data = readback_copy[32*k +: 32];
        end
      end
    end else if (is_gain) begin
      for (int g = 0; g < GAIN_ENTRIES; g++) begin
        if (gain_select == 4'(g)) begin
          read_data = {12'b0, gain[g][19:0]};
        end
      end
    end else begin
      case (access_word)
        CMD_WORD:         read_data = {16'b0, command_index, 5'b0, command_op};
        STATUS_WORD:      read_data = {28'b0, status_dropped, status_done | done_event, core_reset_seen, busy};
        IRQ_WORD:         read_data = {30'b0, irq_enable};
        MBIST_CTRL_WORD:  read_data = {31'b0, start_level};
        MBIST_STAT_WORD:  read_data = {26'b0, mbist_flags};
        MBIST_FAIL0_WORD: read_data = mbist_fail_seen[31:0];
        MBIST_FAIL1_WORD: read_data = {18'b0, mbist_fail_seen[45:32]};
        CFG_LANE_WORD:    read_data = {28'b0, cfg_lane_enable};
        CFG_FRAME_WORD:   read_data = {16'b0, cfg_next_slot, cfg_frame_length};
        CFG_SEQ_WORD:     read_data = {10'b0, cfg_avg_log2, 3'b0, cfg_seq_long, cfg_seq_seed, cfg_seq_taps};
        CFG_THRESH_WORD:  read_data = {16'b0, cfg_threshold};
        CFG_COLD_LOOPS_WORD: read_data = {cfg_cold_freq, cfg_cold_phase};
        CFG_TAP_WORD:     read_data = {18'b0, cfg_cold_tap};
        default:          read_data = '0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hrdata <= '0;
    end else if (read_commit) begin
      hrdata <= read_data;
    end
  end

endmodule
