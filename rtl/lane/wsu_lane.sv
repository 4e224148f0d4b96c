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

  localparam int W = REPLAY_WIDTH;

  // RESET
  logic reset_sync_n;
  logic reset;

  sync_2ff u_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset <= ~reset_sync_n;
  end

  // INPUT REGISTERS
  // wb_ready counts only in a cycle in which wb_valid is high at the port.
  logic slot_start_q;
  logic restore_valid_q;
  logic wb_ready_q;
  logic enable_q;
  logic bist_select_q;
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start_q <= 1'b0;
      restore_valid_q <= 1'b0;
      wb_ready_q <= 1'b0;
      enable_q <= 1'b0;
      bist_select_q <= 1'b0;
    end else begin
      slot_start_q <= slot_start;
      restore_valid_q <= restore_valid;
      wb_ready_q <= wb_ready & wb_valid;
      enable_q <= cfg_enable;
      bist_select_q <= bist_select;
    end
  end

  // The start level is sampled in reset too, so the MBIST edge detector
  // never sees a start held across a reset as an edge.
  always_ff @(posedge clk) begin
    bist_start_q <= bist_start;
  end

  // BUFFER
  logic                 capture_start;
  logic                 capture_half;
  logic                 capture_done;
  logic                 replay_start;
  logic [4:0]           replay_symbol;
  logic                 replay_half;
  logic                 step_update;
  logic [1:0]           step_index;
  logic                 replay_valid;
  logic [64*W-1:0]      replay_data;
  logic                 replay_first;
  logic                 replay_last;
  logic                 bist_req;
  logic                 bist_write;
  logic [6:0]           bist_addr;
  logic                 bist_data;
  logic [639:0]         bank_rdata;

  lane_buffer #(
    .REPLAY_WIDTH (W)
  ) u_buffer (
    .clk           (clk),
    .reset         (reset),
    .cap_valid     (cap_valid),
    .cap_ready     (cap_ready),
    .cap_data      (cap_data),
    .capture_start (capture_start),
    .capture_half  (capture_half),
    .capture_done  (capture_done),
    .replay_start  (replay_start),
    .replay_symbol (replay_symbol),
    .replay_half   (replay_half),
    .step_update   (step_update),
    .step_index    (step_index),
    .replay_valid  (replay_valid),
    .replay_data   (replay_data),
    .replay_first  (replay_first),
    .replay_last   (replay_last),
    .bist_select   (bist_select_q),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bank_rdata    (bank_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // CORRELATOR
  logic [7:0]  seq_taps;
  logic [7:0]  seq_seed;
  logic        seq_long;
  logic [1:0]  avg_log2;
  logic [15:0] threshold;
  logic        corr_prepare;
  logic        corr_prepared;
  logic        corr_start;
  logic        corr_result_valid;
  logic        corr_detect;
  logic [3:0]  corr_peak_lag;

  lane_correlator #(
    .REPLAY_WIDTH (W)
  ) u_correlator (
    .clk          (clk),
    .reset        (reset),
    .seq_taps     (seq_taps),
    .seq_seed     (seq_seed),
    .seq_long     (seq_long),
    .avg_log2     (avg_log2),
    .threshold    (threshold),
    .prepare      (corr_prepare),
    .prepared     (corr_prepared),
    .start        (corr_start),
    .result_valid (corr_result_valid),
    .detect       (corr_detect),
    .peak_lag     (corr_peak_lag),
    .replay_valid (replay_valid),
    .replay_data  (replay_data)
  );

  // SEQUENCER
  logic         lane_idle;
  logic         dsp_load;
  logic [559:0] load_taps;
  logic [15:0]  load_timing_phase;
  logic [15:0]  load_timing_rate;
  logic [15:0]  load_carrier_phase;
  logic [15:0]  load_carrier_freq;
  logic         pass_begin;
  logic         start_odd;
  logic         timing_enable;
  logic         equalizer_enable;
  logic         carrier_enable;
  logic [3:0]   gain_timing_kp;
  logic [3:0]   gain_timing_ki;
  logic [3:0]   gain_eq_mu;
  logic [3:0]   gain_carrier_kp;
  logic [3:0]   gain_carrier_ki;
  logic         pass_rewind;
  logic         dsp_idle;
  logic [559:0] cur_taps;
  logic [15:0]  cur_timing_phase;
  logic [15:0]  cur_timing_rate;
  logic [15:0]  cur_carrier_phase;
  logic [15:0]  cur_carrier_freq;
  logic [7:0]   cur_sample_steps;

  lane_sequencer u_sequencer (
    .clk                (clk),
    .reset              (reset),
    .slot_start_q       (slot_start_q),
    .enable_q           (enable_q),
    .bist_select_q      (bist_select_q),
    .restore_valid_q    (restore_valid_q),
    .restore_source     (restore_source),
    .restore_state      (restore_state),
    .restore_ack        (restore_ack),
    .wb_valid           (wb_valid),
    .wb_ready_q         (wb_ready_q),
    .wb_source          (wb_source),
    .wb_state           (wb_state),
    .wb_status          (wb_status),
    .cfg_seq_taps       (cfg_seq_taps),
    .cfg_seq_seed       (cfg_seq_seed),
    .cfg_seq_long       (cfg_seq_long),
    .cfg_avg_log2       (cfg_avg_log2),
    .cfg_threshold      (cfg_threshold),
    .cfg_gains          (cfg_gains),
    .cfg_cold_phase     (cfg_cold_phase),
    .cfg_cold_freq      (cfg_cold_freq),
    .cfg_cold_tap       (cfg_cold_tap),
    .stat_busy          (stat_busy),
    .stat_waiting       (stat_waiting),
    .stat_slot_done     (stat_slot_done),
    .stat_detect        (stat_detect),
    .stat_overrun       (stat_overrun),
    .stat_peak_lag      (stat_peak_lag),
    .lane_idle          (lane_idle),
    .capture_start      (capture_start),
    .capture_half       (capture_half),
    .capture_done       (capture_done),
    .replay_start       (replay_start),
    .replay_symbol      (replay_symbol),
    .replay_half        (replay_half),
    .step_update        (step_update),
    .step_index         (step_index),
    .replay_valid       (replay_valid),
    .replay_last        (replay_last),
    .seq_taps           (seq_taps),
    .seq_seed           (seq_seed),
    .seq_long           (seq_long),
    .avg_log2           (avg_log2),
    .threshold          (threshold),
    .corr_prepare       (corr_prepare),
    .corr_prepared      (corr_prepared),
    .corr_start         (corr_start),
    .corr_result_valid  (corr_result_valid),
    .corr_detect        (corr_detect),
    .corr_peak_lag      (corr_peak_lag),
    .dsp_load           (dsp_load),
    .load_taps          (load_taps),
    .load_timing_phase  (load_timing_phase),
    .load_timing_rate   (load_timing_rate),
    .load_carrier_phase (load_carrier_phase),
    .load_carrier_freq  (load_carrier_freq),
    .pass_begin         (pass_begin),
    .start_odd          (start_odd),
    .timing_enable      (timing_enable),
    .equalizer_enable   (equalizer_enable),
    .carrier_enable     (carrier_enable),
    .gain_timing_kp     (gain_timing_kp),
    .gain_timing_ki     (gain_timing_ki),
    .gain_eq_mu         (gain_eq_mu),
    .gain_carrier_kp    (gain_carrier_kp),
    .gain_carrier_ki    (gain_carrier_ki),
    .pass_rewind        (pass_rewind),
    .dsp_idle           (dsp_idle),
    .cur_taps           (cur_taps),
    .cur_timing_phase   (cur_timing_phase),
    .cur_timing_rate    (cur_timing_rate),
    .cur_carrier_phase  (cur_carrier_phase),
    .cur_carrier_freq   (cur_carrier_freq),
    .cur_sample_steps   (cur_sample_steps)
  );

  // INTERPOLATOR
  logic            advance;
  logic            phase_take;
  logic            timing_busy;
  logic            carrier_busy;
  logic [1:0]      timing_step;
  logic [9:0]      timing_fraction;
  logic            interp_valid;
  logic [80*W-1:0] interp_data;
  logic [19:0]     interp_gains;

  lane_interpolator #(
    .W (W)
  ) u_interpolator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pass_begin      (pass_begin),
    .start_odd       (start_odd),
    .pass_rewind     (pass_rewind),
    .timing_busy     (timing_busy),
    .carrier_busy    (carrier_busy),
    .advance         (advance),
    .dsp_idle        (dsp_idle),
    .replay_valid    (replay_valid),
    .replay_first    (replay_first),
    .replay_last     (replay_last),
    .replay_data     (replay_data),
    .gain_timing_kp  (gain_timing_kp),
    .gain_timing_ki  (gain_timing_ki),
    .gain_eq_mu      (gain_eq_mu),
    .gain_carrier_kp (gain_carrier_kp),
    .gain_carrier_ki (gain_carrier_ki),
    .timing_step     (timing_step),
    .timing_fraction (timing_fraction),
    .phase_take      (phase_take),
    .interp_valid    (interp_valid),
    .interp_data     (interp_data),
    .interp_gains    (interp_gains)
  );

  // TIMING LOOP
  lane_timing #(
    .W (W)
  ) u_timing (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .dsp_load          (dsp_load),
    .load_timing_phase (load_timing_phase),
    .load_timing_rate  (load_timing_rate),
    .pass_begin        (pass_begin),
    .timing_enable     (timing_enable),
    .pass_rewind       (pass_rewind),
    .rewind_busy       (timing_busy),
    .interp_valid      (interp_valid),
    .interp_data       (interp_data),
    .interp_gains      (interp_gains),
    .phase_take        (phase_take),
    .timing_step       (timing_step),
    .timing_fraction   (timing_fraction),
    .cur_timing_phase  (cur_timing_phase),
    .cur_timing_rate   (cur_timing_rate),
    .cur_sample_steps  (cur_sample_steps)
  );

  // EQUALIZER
  logic            error_valid;
  logic [47:0]     eq_error;
  logic [3:0]      error_mu;
  logic            eq_valid;
  logic [44*W-1:0] eq_data;
  logic [11:0]     eq_gains;

  lane_equalizer #(
    .W (W)
  ) u_equalizer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .dsp_load         (dsp_load),
    .load_taps        (load_taps),
    .pass_begin       (pass_begin),
    .equalizer_enable (equalizer_enable),
    .interp_valid     (interp_valid),
    .interp_data      (interp_data),
    .interp_gains     (interp_gains),
    .error_valid      (error_valid),
    .eq_error         (eq_error),
    .error_mu         (error_mu),
    .eq_valid         (eq_valid),
    .eq_data          (eq_data),
    .eq_gains         (eq_gains),
    .cur_taps         (cur_taps)
  );

  // CARRIER LOOP
  lane_carrier #(
    .W (W)
  ) u_carrier (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .advance            (advance),
    .dsp_load           (dsp_load),
    .load_carrier_phase (load_carrier_phase),
    .load_carrier_freq  (load_carrier_freq),
    .pass_begin         (pass_begin),
    .carrier_enable     (carrier_enable),
    .pass_rewind        (pass_rewind),
    .rewind_busy        (carrier_busy),
    .eq_valid           (eq_valid),
    .eq_data            (eq_data),
    .eq_gains           (eq_gains),
    .error_valid        (error_valid),
    .eq_error           (eq_error),
    .error_mu           (error_mu),
    .cur_carrier_phase  (cur_carrier_phase),
    .cur_carrier_freq   (cur_carrier_freq)
  );

  // MBIST
  lane_bist u_bist (
    .clk           (clk),
    .reset         (reset),
    .bist_start_q  (bist_start_q),
    .bist_select_q (bist_select_q),
    .allowed       (lane_idle & ~enable_q),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bank_rdata    (bank_rdata),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
