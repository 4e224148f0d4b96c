// Decision-directed carrier loop: derotator, corner slicer, PI filter and phase accumulator.
module lane_carrier #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,
  input  logic            scan_en,

  // STATE LOAD AND PASS CONTROL
  input  logic            dsp_load,
  input  logic [15:0]     load_carrier_phase,
  input  logic [15:0]     load_carrier_freq,
  input  logic            pass_begin,
  input  logic            carrier_enable,
  input  logic            pass_rewind,
  output logic            rewind_busy,

  // EQUALIZED BEAT
  input  logic            eq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [44*W-1:0] eq_data,        // only the first symbol of a beat is equalized
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]     eq_gains,

  // EQUALIZER ERROR
  output logic            error_valid,
  output logic [47:0]     eq_error,
  output logic [3:0]      error_mu,

  // STATE
  output logic [15:0]     cur_carrier_phase,
  output logic [15:0]     cur_carrier_freq
);

  localparam int STREAMS = 2;      // the first symbol's two polarizations

  // STEP CLOCK
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // GAIN SHIFT
  // Shifting by one less than the gain and then halving with an increment rounds
  // exactly as adding half an LSB first, and keeps the adder off the shifter's input.
  function automatic logic signed [23:0] gain_shift(input logic signed [23:0] value, input logic [3:0] gain);
    logic signed [24:0] part;
    part = 25'(value) >>> (gain - 4'd1);
    if (gain == 4'd0)
      gain_shift = value;
    else if (gain == 4'hF)
      gain_shift = '0;
    else
      gain_shift = 24'((part + 25'sd1) >>> 1);
  endfunction

  // SLICER LEVEL
  // The preamble holds only the 16QAM corner points. A full 16QAM slicer has a
  // false lock 26.6 degrees off on them, so every component is decided to +-3.
  function automatic logic signed [2:0] slice(input logic negative);
    slice = negative ? -3'sd3 : 3'sd3;
  endfunction

  // FREQUENCY LIMIT
  function automatic logic signed [23:0] saturate_frequency(input logic signed [23:0] value, input logic signed [23:0] step);
    logic signed [24:0] sum;
    sum = 25'(value) + 25'(step);
    if (sum > 25'sd8388607)
      saturate_frequency = 24'sd8388607;
    else if (sum < -25'sd8388608)
      saturate_frequency = -24'sd8388608;
    else
      saturate_frequency = sum[23:0];
  endfunction

  // LOOP STATE
  logic               loop_on;
  logic [9:0]         symbol_count;
  logic [19:0]        theta;
  logic signed [23:0] frequency;
  logic signed [15:0] frequency_word;
  logic [19:0]        frequency_step;
  logic               beat_enters;
  logic               correction_due;
  logic signed [23:0] scaled_detector;

  // APPLIED PHASE
  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;
  logic signed [11:0] applied_sine [2];     // a copy per polarization
  logic signed [11:0] applied_cosine [2];

  // PIPELINE
  logic               c0_valid;
  logic signed [10:0] c0_zi [STREAMS];
  logic signed [10:0] c0_zq [STREAMS];
  logic [11:0]        c0_gains;
  logic               c1_valid;
  logic signed [16:0] c1_ic_high [STREAMS];
  logic signed [16:0] c1_qs_high [STREAMS];
  logic signed [16:0] c1_qc_high [STREAMS];
  logic signed [16:0] c1_is_high [STREAMS];
  logic signed [17:0] c1_ic_low [STREAMS];
  logic signed [17:0] c1_qs_low [STREAMS];
  logic signed [17:0] c1_qc_low [STREAMS];
  logic signed [17:0] c1_is_low [STREAMS];
  logic signed [10:0] c1_zi [STREAMS];
  logic signed [10:0] c1_zq [STREAMS];
  logic signed [11:0] c1_sine;
  logic signed [11:0] c1_cosine;
  logic [11:0]        c1_gains;
  logic               c2_valid;
  logic signed [10:0] c2_qi [STREAMS];
  logic signed [10:0] c2_qq [STREAMS];
  logic signed [10:0] c2_zi [STREAMS];
  logic signed [10:0] c2_zq [STREAMS];
  logic signed [14:0] c2_difference;    // 3 (cos - sin)
  logic signed [14:0] c2_sum;           // 3 (cos + sin)
  logic signed [14:0] c2_difference_negated;
  logic signed [14:0] c2_sum_negated;
  logic [11:0]        c2_gains;
  logic               c3_valid;
  logic signed [13:0] c3_lead [STREAMS];
  logic signed [13:0] c3_lag [STREAMS];
  logic signed [10:0] c3_zi [STREAMS];
  logic signed [10:0] c3_zq [STREAMS];
  logic signed [14:0] c3_turned_i [2];   // D e^(j theta), 1.0 = 2048
  logic signed [14:0] c3_turned_q [2];
  logic [11:0]        c3_gains;
  logic               c4_valid;
  logic signed [17:0] c4_detector;
  logic signed [12:0] c4_error_i [2];
  logic signed [12:0] c4_error_q [2];
  logic [11:0]        c4_gains;
  logic               c5_valid;
  logic [19:0]        c5_correction;
  logic signed [11:0] c5_error_i [2];
  logic signed [11:0] c5_error_q [2];
  logic [3:0]         c5_mu;

  // REWIND
  logic               rewind_active;
  logic [3:0]         rewind_bit;
  logic [9:0]         rewind_count;
  logic [19:0]        rewind_sum;
  logic [19:0]        rewind_next;

  assign scaled_detector = 24'(c4_detector) <<< 6;
  assign frequency_word  = frequency[23:8];
  assign frequency_step  = 20'(frequency_word);
  assign beat_enters     = advance && eq_valid;
  assign correction_due  = advance && c5_valid && loop_on;

  // Both terms are gated rather than selected, so that they add to the phase in one tree.
  logic [19:0] gated_step;
  logic [19:0] gated_correction;

  assign gated_step       = (beat_enters && loop_on) ? 20'(W) * frequency_step : 20'd0;
  assign gated_correction = correction_due ? c5_correction : 20'd0;

  // SINE TABLE
  lane_carrier_sine u_sine (
    .phase  (theta[19:10]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // PHASE ACCUMULATOR
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_on      <= 1'b0;
      symbol_count <= '0;
      frequency    <= '0;
      theta        <= '0;
    end else if (dsp_load) begin
      frequency <= {load_carrier_freq, 8'd0};
      theta     <= {load_carrier_phase, 4'd0};
    end else if (pass_begin) begin
      loop_on      <= carrier_enable;
      symbol_count <= '0;
    end else if (rewind_active && rewind_bit == 4'd0) begin
      theta <= theta - rewind_next;
    end else if (advance) begin
      if (beat_enters)
        symbol_count <= symbol_count + 10'(W);
      if (loop_on)
        theta <= theta + gated_step + gated_correction;
      if (loop_on && c4_valid)
        frequency <= saturate_frequency(frequency, gain_shift(scaled_detector, c4_gains[11:8]));
    end
  end

  // REWIND BY THE SYMBOLS PROCESSED
  assign rewind_next = (rewind_sum << 1) + (rewind_count[9] ? frequency_step : 20'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind_active <= 1'b0;
      rewind_bit    <= '0;
      rewind_count  <= '0;
      rewind_sum    <= '0;
    end else if (pass_rewind) begin
      rewind_active <= loop_on;
      rewind_bit    <= 4'd9;
      rewind_count  <= symbol_count;
      rewind_sum    <= '0;
    end else if (rewind_active) begin
      rewind_sum   <= rewind_next;
      rewind_count <= rewind_count << 1;
      rewind_bit   <= rewind_bit - 4'd1;
      if (rewind_bit == 4'd0)
        rewind_active <= 1'b0;
    end
  end

  assign rewind_busy = rewind_active;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
    end else if (advance) begin
      c0_valid <= eq_valid;
      c1_valid <= c0_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
    end
  end

  // DEROTATOR INPUT AND APPLIED PHASE
  always_ff @(posedge step_clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      c0_zi[i] <= eq_data[22*i +: 11];
      c0_zq[i] <= eq_data[22*i+11 +: 11];
    end
    c0_gains       <= eq_gains;
    for (int p = 0; p < 2; p++) begin
      applied_sine[p]   <= table_sine;
      applied_cosine[p] <= table_cosine;
    end
  end

  // DEROTATOR PRODUCTS
  // The sine and cosine are split at bit 6 to keep each multiplier within one
  // stage, and the halves are added with the rounding in the next.
  logic signed [5:0] cosine_high [2];
  logic signed [5:0] sine_high [2];
  logic signed [6:0] cosine_low [2];
  logic signed [6:0] sine_low [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cosine_high[p] = applied_cosine[p][11:6];
      sine_high[p]   = applied_sine[p][11:6];
      cosine_low[p]  = {1'b0, applied_cosine[p][5:0]};
      sine_low[p]    = {1'b0, applied_sine[p][5:0]};
    end
  end

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      c1_ic_high[i] <= c0_zi[i] * cosine_high[i];
      c1_qs_high[i] <= c0_zq[i] * sine_high[i];
      c1_qc_high[i] <= c0_zq[i] * cosine_high[i];
      c1_is_high[i] <= c0_zi[i] * sine_high[i];
      c1_ic_low[i]  <= c0_zi[i] * cosine_low[i];
      c1_qs_low[i]  <= c0_zq[i] * sine_low[i];
      c1_qc_low[i]  <= c0_zq[i] * cosine_low[i];
      c1_is_low[i]  <= c0_zi[i] * sine_low[i];
    end
    c1_zi     <= c0_zi;
    c1_zq     <= c0_zq;
    c1_sine   <= applied_sine[0];
    c1_cosine <= applied_cosine[0];
    c1_gains  <= c0_gains;
  end

  // DEROTATED SYMBOLS
  logic signed [23:0] derotated_i [STREAMS];
  logic signed [23:0] derotated_q [STREAMS];
  logic signed [12:0] rounded_i [STREAMS];
  logic signed [12:0] rounded_q [STREAMS];

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      derotated_i[i] = ((24'(c1_ic_high[i]) + 24'(c1_qs_high[i])) <<< 6) + 24'(c1_ic_low[i]) + 24'(c1_qs_low[i]) + 24'sd1024;
      derotated_q[i] = ((24'(c1_qc_high[i]) - 24'(c1_is_high[i])) <<< 6) + 24'(c1_qc_low[i]) - 24'(c1_is_low[i]) + 24'sd1024;
      rounded_i[i]   = 13'(derotated_i[i] >>> 11);
      rounded_q[i]   = 13'(derotated_q[i] >>> 11);
    end
  end

  always_ff @(posedge step_clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      c2_qi[i] <= saturate_symbol(rounded_i[i]);
      c2_qq[i] <= saturate_symbol(rounded_q[i]);
    end
    c2_zi                 <= c1_zi;
    c2_zq                 <= c1_zq;
    c2_difference         <= 15'sd3 * (15'(c1_cosine) - 15'(c1_sine));
    c2_sum                <= 15'sd3 * (15'(c1_cosine) + 15'(c1_sine));
    c2_difference_negated <= 15'sd3 * (15'(c1_sine) - 15'(c1_cosine));
    c2_sum_negated        <= -15'sd3 * (15'(c1_cosine) + 15'(c1_sine));
    c2_gains  <= c1_gains;
  end

  function automatic logic signed [10:0] saturate_symbol(input logic signed [12:0] value);
    if (value > 13'sd1023)
      saturate_symbol = 11'sd1023;
    else if (value < -13'sd1024)
      saturate_symbol = -11'sd1024;
    else
      saturate_symbol = value[10:0];
  endfunction

  // SLICER AND ERROR
  // The error (64 D - q) e^(j theta) is taken as 64 D e^(j theta) - z. With D = +-3,
  // 64 D e^(j theta) is one of four sums of the sine and cosine, selected by the signs of q.
  always_ff @(posedge step_clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      c3_lead[i] <= 14'(c2_qq[i]) * 14'(slice(c2_qi[i][10]));
      c3_lag[i]  <= 14'(c2_qi[i]) * 14'(slice(c2_qq[i][10]));
    end
    for (int p = 0; p < 2; p++) begin
      case ({c2_qi[p][10], c2_qq[p][10]})
        2'b00: begin
          c3_turned_i[p] <= c2_difference;
          c3_turned_q[p] <= c2_sum;
        end
        2'b01: begin
          c3_turned_i[p] <= c2_sum;
          c3_turned_q[p] <= c2_difference_negated;
        end
        2'b10: begin
          c3_turned_i[p] <= c2_sum_negated;
          c3_turned_q[p] <= c2_difference;
        end
        default: begin
          c3_turned_i[p] <= c2_difference_negated;
          c3_turned_q[p] <= c2_sum_negated;
        end
      endcase
    end
    c3_zi    <= c2_zi;
    c3_zq    <= c2_zq;
    c3_gains <= c2_gains;
  end

  // PHASE DETECTOR AND ERROR
  logic signed [17:0] detector_sum;

  always_comb begin
    detector_sum = '0;
    for (int i = 0; i < STREAMS; i++)
      detector_sum = detector_sum + 18'(c3_lead[i]) - 18'(c3_lag[i]);
  end

  always_ff @(posedge step_clk) begin
    c4_detector <= detector_sum;
    for (int p = 0; p < 2; p++) begin
      c4_error_i[p] <= 13'((16'(c3_turned_i[p]) + 16'sd16) >>> 5) - 13'(c3_zi[p]);
      c4_error_q[p] <= 13'((16'(c3_turned_q[p]) + 16'sd16) >>> 5) - 13'(c3_zq[p]);
    end
    c4_gains <= c3_gains;
  end

  // LOOP FILTER AND EQUALIZER ERROR
  logic [19:0] proportional;

  assign proportional = 20'(gain_shift(scaled_detector, c4_gains[7:4]));

  function automatic logic signed [11:0] saturate_error(input logic signed [12:0] value);
    if (value > 13'sd2047)
      saturate_error = 12'sd2047;
    else if (value < -13'sd2048)
      saturate_error = -12'sd2048;
    else
      saturate_error = value[11:0];
  endfunction

  always_ff @(posedge step_clk) begin
    c5_correction <= proportional;
    for (int p = 0; p < 2; p++) begin
      c5_error_i[p] <= saturate_error(c4_error_i[p]);
      c5_error_q[p] <= saturate_error(c4_error_q[p]);
    end
    c5_mu <= c4_gains[3:0];
  end

  // OUTPUTS
  assign error_valid       = c5_valid;
  assign eq_error          = {c5_error_q[1], c5_error_i[1], c5_error_q[0], c5_error_i[0]};
  assign error_mu          = c5_mu;
  assign cur_carrier_phase = theta[19:4];
  assign cur_carrier_freq  = frequency_word;

  // LOOP DELAY CHECK
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  logic [2:0] entry_tag;
  logic [2:0] c0_tag;
  logic [2:0] c1_tag;
  logic [2:0] c2_tag;
  logic [2:0] c3_tag;
  logic [2:0] c4_tag;
  logic [2:0] c5_tag;

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      entry_tag <= '0;
    end else if (beat_enters) begin
      entry_tag <= entry_tag + 3'd1;
    end
    if (advance) begin
      c0_tag <= entry_tag;
      c1_tag <= c0_tag;
      c2_tag <= c1_tag;
      c3_tag <= c2_tag;
      c4_tag <= c3_tag;
      c5_tag <= c4_tag;
    end
  end

  // The correction of the beat in the last stage reaches the phase of the
  // beat after the one entering now, which is 7 beats behind it.
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (beat_enters && c5_valid) |-> entry_tag == c5_tag + 3'd6);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (dsp_load || pass_begin) |-> !rewind_active);

endmodule
