// Slot sequencer: slot overlap, restore register, replay passes, gains and write-back.
module lane_sequencer
  import wsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // SLOT AND RESTORE
  input  logic                    slot_start_q,
  input  logic                    enable_q,
  input  logic                    bist_select_q,
  input  logic                    restore_valid_q,
  input  logic [7:0]              restore_source,
  input  logic [STATE_BITS-1:0]   restore_state,
  output logic                    restore_ack,

  // WRITE-BACK
  output logic                    wb_valid,
  input  logic                    wb_ready_q,
  output logic [7:0]              wb_source,
  output logic [STATE_BITS-1:0]   wb_state,
  output logic [7:0]              wb_status,

  // CONFIGURATION
  input  logic [7:0]              cfg_seq_taps,
  input  logic [7:0]              cfg_seq_seed,
  input  logic                    cfg_seq_long,
  input  logic [1:0]              cfg_avg_log2,
  input  logic [15:0]             cfg_threshold,
  input  logic [GAIN_BITS-1:0]    cfg_gains,
  input  logic [15:0]             cfg_cold_phase,
  input  logic [15:0]             cfg_cold_freq,
  input  logic [13:0]             cfg_cold_tap,

  // STATUS
  output logic                    stat_busy,
  output logic                    stat_waiting,
  output logic                    stat_slot_done,
  output logic                    stat_detect,
  output logic                    stat_overrun,
  output logic [4:0]              stat_peak_lag,
  output logic                    lane_idle,

  // BUFFER
  output logic                    capture_start,
  output logic                    capture_half,
  input  logic                    capture_done,
  output logic                    replay_start,
  output logic [4:0]              replay_symbol,
  output logic                    replay_half,
  input  logic                    step_update,
  input  logic [1:0]              step_index,
  input  logic                    replay_valid,
  input  logic                    replay_last,

  // CORRELATOR
  output logic [7:0]              seq_taps,
  output logic [7:0]              seq_seed,
  output logic                    seq_long,
  output logic [1:0]              avg_log2,
  output logic [15:0]             threshold,
  output logic                    corr_prepare,
  input  logic                    corr_prepared,
  output logic                    corr_start,
  input  logic                    corr_result_valid,
  input  logic                    corr_detect,
  input  logic [3:0]              corr_peak_lag,

  // DATAPATH STATE LOAD
  output logic                    dsp_load,
  output logic [559:0]            load_taps,
  output logic [15:0]             load_timing_phase,
  output logic [15:0]             load_timing_rate,
  output logic [15:0]             load_carrier_phase,
  output logic [15:0]             load_carrier_freq,

  // DATAPATH PASS CONTROL
  output logic                    pass_begin,
  output logic                    start_odd,
  output logic                    timing_enable,
  output logic                    equalizer_enable,
  output logic                    carrier_enable,
  output logic [3:0]              gain_timing_kp,
  output logic [3:0]              gain_timing_ki,
  output logic [3:0]              gain_eq_mu,
  output logic [3:0]              gain_carrier_kp,
  output logic [3:0]              gain_carrier_ki,
  output logic                    pass_rewind,

  // DATAPATH STATE
  input  logic                    dsp_idle,
  input  logic [559:0]            cur_taps,
  input  logic [15:0]             cur_timing_phase,
  input  logic [15:0]             cur_timing_rate,
  input  logic [15:0]             cur_carrier_phase,
  input  logic [15:0]             cur_carrier_freq,
  input  logic [7:0]              cur_sample_steps
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_PREPARE,
    ST_LOAD,
    ST_BEGIN,
    ST_RUN,
    ST_DRAIN,
    ST_REWIND,
    ST_SETTLE,
    ST_PACK,
    ST_WRITE
  } state_t;

  state_t state;
  state_t state_next;

  // SLOT RECORDS
  logic active_half;
  logic active_captured;
  logic active_restored;
  logic waiting;
  logic waiting_half;
  logic waiting_captured;
  logic waiting_restored;
  logic promoted;       // a slot that waited has not yet loaded its state
  logic last_half;

  // DATAPATH HANDSHAKE
  // dsp_idle is ignored for four cycles after a beat or a rewind, so the
  // datapath has time to lower it.
  logic [2:0] idle_holdoff;
  logic       dsp_ready;

  assign dsp_ready = dsp_idle & (idle_holdoff == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_holdoff <= '0;
    end else if (replay_valid || state == ST_REWIND) begin
      idle_holdoff <= 3'd4;
    end else if (idle_holdoff != 3'd0) begin
      idle_holdoff <= idle_holdoff - 3'd1;
    end
  end

  // PASS STATE
  logic [1:0] pass_number;
  logic       pass_repeat;    // pass 1 has moved to the other window
  logic       window;
  logic [5:0] offset;
  logic       cold;
  logic       clamped;
  logic [6:0] refine_count;
  logic [7:0] active_source;
  logic [4:0] peak;

  // SLOT EVENTS
  logic start_accept;
  logic slot_end;
  logic promote;
  logic restore_armed;
  logic restore_take;
  logic restore_open;
  logic restore_latch;

  assign start_accept = slot_start_q & enable_q & ~bist_select_q;
  assign slot_end = ((state == ST_WRITE) && wb_ready_q)
                  || ((state == ST_DRAIN) && dsp_ready && (pass_number == 2'd1) && corr_result_valid
                      && !corr_detect && pass_repeat);
  assign promote = slot_end & waiting & enable_q;
  assign restore_take = restore_valid_q & restore_armed;
  assign restore_open = start_accept | waiting | (state == ST_PREPARE);
  assign restore_latch = restore_take & restore_open;

  // RESTORE REGISTER
  logic [STATE_BITS-1:0] restore_word;
  logic [7:0]            restore_tag;

  always_ff @(posedge clk) begin
    if (restore_latch) begin
      restore_word <= restore_state;
      restore_tag <= restore_source;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_armed <= 1'b1;
      restore_ack <= 1'b0;
    end else begin
      restore_ack <= restore_take;
      if (restore_take) begin
        restore_armed <= 1'b0;
      end else if (!restore_valid_q) begin
        restore_armed <= 1'b1;
      end
    end
  end

  // SLOT STATE MACHINE
  logic active_opens;   // a new slot becomes the active one in PREPARE
  logic waiting_opens;  // a new slot opens behind the busy one
  logic drop;

  always_comb begin
    state_next = state;
    active_opens = 1'b0;
    waiting_opens = 1'b0;
    drop = 1'b0;

    case (state)
      ST_PREPARE: begin
        if (active_captured && active_restored && corr_prepared && !corr_prepare && dsp_ready) begin
          state_next = ST_LOAD;
        end
      end
      ST_LOAD: begin
        state_next = ST_BEGIN;
      end
      ST_BEGIN: begin
        state_next = ST_RUN;
      end
      ST_RUN: begin
        if (replay_valid && replay_last) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (dsp_ready && (pass_number != 2'd1 || corr_result_valid)) begin
          if (pass_number == 2'd1 && !corr_detect) begin
            state_next = pass_repeat ? ST_IDLE : ST_LOAD;
          end else begin
            state_next = ST_REWIND;
          end
        end
      end
      ST_REWIND: begin
        state_next = ST_SETTLE;
      end
      ST_SETTLE: begin
        if (dsp_ready) begin
          state_next = (pass_number == 2'd3) ? ST_PACK : ST_BEGIN;
        end
      end
      ST_PACK: begin
        state_next = ST_WRITE;
      end
      ST_WRITE: begin
        if (wb_ready_q) begin
          state_next = ST_IDLE;
        end
      end
      default: begin
        state_next = state;
      end
    endcase

    if (promote) begin
      state_next = ST_PREPARE;
    end

    // A strobe replaces a slot that has not loaded its state, or queues
    // behind one that has. The PREPARE cycle that decides the load counts as
    // not loaded, since the strobe's restore is written into the one restore
    // register on the edge that the load reads it.
    if (start_accept) begin
      if (state_next == ST_IDLE || state_next == ST_PREPARE || state == ST_PREPARE) begin
        drop = (state_next == ST_PREPARE) || (state == ST_PREPARE);
        active_opens = 1'b1;
        state_next = ST_PREPARE;
      end else begin
        drop = waiting;
        waiting_opens = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // SLOT RECORDS AND CAPTURE
  assign capture_start = active_opens | waiting_opens;
  assign capture_half = waiting_opens ? ~active_half : ~last_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_half <= 1'b0;
      active_captured <= 1'b0;
      active_restored <= 1'b0;
      waiting <= 1'b0;
      waiting_half <= 1'b0;
      waiting_captured <= 1'b0;
      waiting_restored <= 1'b0;
      promoted <= 1'b0;
      last_half <= 1'b1;
    end else begin
      if (capture_start) begin
        last_half <= capture_half;
      end

      if (active_opens) begin
        active_half <= capture_half;
        active_captured <= 1'b0;
        active_restored <= restore_latch;
      end else if (promote) begin
        active_half <= waiting_half;
        active_captured <= waiting_captured | capture_done;
        active_restored <= waiting_restored | restore_latch;
      end else if (state == ST_PREPARE && !waiting) begin
        active_captured <= active_captured | capture_done;
        active_restored <= active_restored | restore_latch;
      end

      if (active_opens || state == ST_LOAD) begin
        promoted <= 1'b0;
      end else if (promote) begin
        promoted <= 1'b1;
      end

      if (waiting_opens) begin
        waiting <= 1'b1;
        waiting_half <= capture_half;
        waiting_captured <= 1'b0;
        waiting_restored <= restore_latch;
      end else if (slot_end) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        waiting_captured <= waiting_captured | capture_done;
        waiting_restored <= waiting_restored | restore_latch;
      end
    end
  end

  // SLOT CONFIGURATION
  // Taken when a slot becomes active. K is limited so that K x L <= 625.
  logic [GAIN_BITS-1:0] gains_table;
  logic [15:0]          cold_phase;
  logic [15:0]          cold_freq;
  logic [13:0]          cold_tap;

  always_ff @(posedge clk) begin
    if (active_opens || promote) begin
      seq_taps <= cfg_seq_taps;
      seq_seed <= cfg_seq_seed;
      seq_long <= cfg_seq_long;
      threshold <= cfg_threshold;
      gains_table <= cfg_gains;
      cold_phase <= cfg_cold_phase;
      cold_freq <= cfg_cold_freq;
      cold_tap <= cfg_cold_tap;
      if (cfg_seq_long && cfg_avg_log2[1]) begin
        avg_log2 <= 2'd1;
      end else if (cfg_avg_log2 == 2'd3) begin
        avg_log2 <= 2'd2;
      end else begin
        avg_log2 <= cfg_avg_log2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_prepare <= 1'b0;
    end else begin
      corr_prepare <= active_opens | promote;
    end
  end

  // STATE LOAD
  logic       restored_valid;
  logic [5:0] restored_offset;

  assign restored_valid = restore_word[ST_VALID_BIT];
  assign restored_offset = restored_valid ? restore_word[ST_TIMING_LSB + 10 +: 6] : cold_phase[15:10];

  // The load registers, tag and count are the slot's own copy. The repeat of
  // pass 1 loads them again and never reads the restore register, which a
  // waiting slot's restore may have replaced by then.
  always_ff @(posedge clk) begin
    if (state == ST_LOAD && !pass_repeat) begin
      if (restored_valid) begin
        load_taps <= restore_word[ST_TAPS_LSB +: 560];
        load_timing_phase <= restore_word[ST_TIMING_LSB +: 16];
        load_timing_rate <= restore_word[ST_RATE_LSB +: 16];
        load_carrier_phase <= restore_word[ST_PHASE_LSB +: 16];
        load_carrier_freq <= restore_word[ST_FREQ_LSB +: 16];
      end else begin
        load_taps <= '0;
        load_taps[ST_TAP_BITS * 2 +: 14] <= cold_tap;
        load_taps[ST_TAP_BITS * 17 +: 14] <= cold_tap;
        load_timing_phase <= cold_phase;
        load_timing_rate <= '0;
        load_carrier_phase <= '0;
        load_carrier_freq <= cold_freq;
      end
    end
  end

  // PASS CONTROL
  logic [3:0] gain_entry;
  logic [19:0] gain_word;
  logic [5:0] offset_found;
  logic [9:0] offset_moved;

  assign gain_entry = {pass_number - 2'd1, (state == ST_BEGIN) ? 2'd0 : step_index};
  assign gain_word = gains_table[20 * gain_entry +: 20];

  always_comb begin
    if (peak[0] == cur_sample_steps[0]) begin
      offset_found = {1'b0, peak};
    end else if (peak == 5'd0) begin
      offset_found = 6'd1;
    end else begin
      offset_found = {1'b0, peak - 5'd1};
    end
  end

  assign offset_moved = {4'd0, offset} + {{2{cur_sample_steps[7]}}, cur_sample_steps};

  assign replay_start = (state == ST_BEGIN);
  assign replay_symbol = (pass_number == 2'd1) ? {1'b0, window, 3'd0} : offset[5:1];
  assign replay_half = active_half;
  assign corr_start = (state == ST_BEGIN) && (pass_number == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      dsp_load <= 1'b0;
      pass_begin <= 1'b0;
      pass_rewind <= 1'b0;
      start_odd <= 1'b0;
      timing_enable <= 1'b0;
      equalizer_enable <= 1'b0;
      carrier_enable <= 1'b0;
      {gain_carrier_ki, gain_carrier_kp, gain_eq_mu, gain_timing_ki, gain_timing_kp} <= '1;
      pass_number <= 2'd1;
      pass_repeat <= 1'b0;
      window <= 1'b0;
      offset <= '0;
      cold <= 1'b0;
      clamped <= 1'b0;
      refine_count <= '0;
      active_source <= '0;
      peak <= '0;
    end else begin
      dsp_load <= (state == ST_LOAD);
      pass_begin <= (state == ST_BEGIN);
      pass_rewind <= (state == ST_REWIND);

      if (state == ST_LOAD && !pass_repeat) begin
        cold <= !restored_valid;
        refine_count <= restored_valid ? restore_word[ST_COUNT_LSB +: 7] : 7'd0;
        active_source <= restore_tag;
        window <= (restored_offset >= 6'd16);
      end

      if (state == ST_BEGIN) begin
        start_odd <= (pass_number == 2'd1) ? 1'b0 : offset[0];
        timing_enable <= 1'b1;
        equalizer_enable <= (pass_number != 2'd1);
        carrier_enable <= (pass_number != 2'd1);
      end

      if (state == ST_BEGIN || (state == ST_RUN && step_update)) begin
        {gain_carrier_ki, gain_carrier_kp, gain_eq_mu, gain_timing_ki, gain_timing_kp} <= gain_word;
      end

      if (state == ST_DRAIN && state_next != ST_DRAIN && pass_number == 2'd1) begin
        peak <= {window, corr_peak_lag};
        if (!corr_detect) begin
          pass_repeat <= 1'b1;
          window <= ~window;
        end
      end

      if (state == ST_SETTLE && dsp_ready) begin
        pass_number <= pass_number + 2'd1;
        timing_enable <= 1'b0;
        equalizer_enable <= 1'b0;
        carrier_enable <= 1'b0;
        // A limit keeps the offset's parity, so the next pass still starts
        // on a symbol centre.
        if (pass_number == 2'd1) begin
          offset <= offset_found;
        end else if (offset_moved[9]) begin
          offset <= {5'd0, offset_moved[0]};
          clamped <= 1'b1;
        end else if (offset_moved > 10'd63) begin
          offset <= {5'b11111, offset_moved[0]};
          clamped <= 1'b1;
        end else begin
          offset <= offset_moved[5:0];
        end
      end

      // A slot that opens or takes over in the cycle a dark slot ends must not
      // inherit its repeat flag, so the slot start comes last.
      if (state_next == ST_PREPARE && state != ST_PREPARE) begin
        pass_number <= 2'd1;
        pass_repeat <= 1'b0;
        clamped <= 1'b0;
      end
    end
  end

  // WRITE-BACK
  logic [7:0] status;
  logic [6:0] count_written;

  assign status = {3'd0, clamped, peak[4], pass_repeat, cold, 1'b1};
  assign count_written = (refine_count == 7'd127) ? 7'd127 : refine_count + 7'd1;

  // The write-back word is cleared by reset, so no port is unknown after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_source <= '0;
      wb_status <= '0;
      wb_state <= '0;
    end else if (state == ST_PACK) begin
      wb_source <= active_source;
      wb_status <= status;
      wb_state[ST_TAPS_LSB +: 560] <= cur_taps;
      wb_state[ST_TIMING_LSB +: 16] <= {offset, cur_timing_phase[9:0]};
      wb_state[ST_RATE_LSB +: 16] <= cur_timing_rate;
      wb_state[ST_PHASE_LSB +: 16] <= cur_carrier_phase;
      wb_state[ST_FREQ_LSB +: 16] <= cur_carrier_freq;
      wb_state[ST_VALID_BIT] <= 1'b1;
      wb_state[ST_COUNT_LSB +: 7] <= count_written;
      wb_state[ST_FLAGS_LSB +: 8] <= status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else if (state == ST_PACK) begin
      wb_valid <= 1'b1;
    end else if (wb_ready_q) begin
      wb_valid <= 1'b0;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_busy <= 1'b0;
      stat_waiting <= 1'b0;
      stat_slot_done <= 1'b0;
      stat_detect <= 1'b0;
      stat_overrun <= 1'b0;
      stat_peak_lag <= '0;
    end else begin
      stat_busy <= (state_next != ST_IDLE);
      // A slot that waited reports waiting until its state is loaded, so the
      // top keeps resending writes to its source until the restore register
      // closes.
      stat_waiting <= waiting_opens | (waiting & ~slot_end) | promote
                    | (promoted & ~active_opens & (state != ST_LOAD));
      stat_slot_done <= slot_end;
      stat_overrun <= drop;
      if (slot_end) begin
        stat_detect <= (state == ST_WRITE);
        stat_peak_lag <= (state == ST_WRITE) ? peak : {window, corr_peak_lag};
      end
    end
  end

  assign lane_idle = (state == ST_IDLE) & ~waiting;

  // CHECKS
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  logic started_since_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      started_since_reset <= 1'b0;
    end else if (start_accept) begin
      started_since_reset <= 1'b1;
    end
  end

  // A restore is latched only at or after a slot start.
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    restore_latch |-> start_accept || started_since_reset);

  // One acknowledge per request.
  assert property (@(posedge clk) disable iff (reset || !reset_seen) restore_ack |=> !restore_ack);

  // The write-back request holds its word until the acknowledge.
  assert property (@(posedge clk) disable iff (reset || !reset_seen)
    wb_valid && !wb_ready_q |=> wb_valid && $stable(wb_state) && $stable(wb_source));

endmodule
