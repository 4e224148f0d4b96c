// Gardner timing detector, PI loop filter and timing phase accumulator.
module lane_timing #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,
  input  logic            scan_en,

  // STATE LOAD AND PASS CONTROL
  input  logic            dsp_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]     load_timing_phase,  // the integer part belongs to the sequencer
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]     load_timing_rate,
  input  logic            pass_begin,
  input  logic            timing_enable,
  input  logic            pass_rewind,
  output logic            rewind_busy,

  // INTERPOLATED BEAT
  input  logic            interp_valid,
  input  logic [80*W-1:0] interp_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]     interp_gains,       // equalizer and carrier gains unused here
  /* verilator lint_on UNUSEDSIGNAL */

  // PHASE TO THE INTERPOLATOR
  input  logic            phase_take,
  output logic [1:0]      timing_step,
  output logic [9:0]      timing_fraction,

  // STATE
  output logic [15:0]     cur_timing_phase,
  output logic [15:0]     cur_timing_rate,
  output logic [7:0]      cur_sample_steps
);

  localparam int SAMPLES = 2 * W;
  localparam int TERMS   = 4 * W;   // one product per symbol and component

  // GAIN SHIFT
  // Shifting by one less than the gain and then halving with an increment rounds
  // exactly as adding half an LSB first, and keeps the adder off the shifter's input.
  function automatic logic signed [25:0] gain_shift(input logic signed [25:0] value, input logic [3:0] gain);
    logic signed [26:0] part;
    part = 27'(value) >>> (gain - 4'd1);
    if (gain == 4'd0)
      gain_shift = value;
    else if (gain == 4'hF)
      gain_shift = '0;
    else
      gain_shift = 26'((part + 27'sd1) >>> 1);
  endfunction

  // The position may step at most one sample either way within a pass.
  function automatic logic signed [26:0] limit_position(input logic signed [28:0] value);
    if (value > 29'sd33554431)
      limit_position = 27'sd33554431;
    else if (value < -29'sd16777216)
      limit_position = -27'sd16777216;
    else
      limit_position = value[26:0];
  endfunction

  function automatic logic signed [23:0] saturate_rate(input logic signed [23:0] value, input logic signed [25:0] step);
    logic signed [26:0] sum;
    sum = 27'(value) + 27'(step);
    if (sum > 27'sd8388607)
      saturate_rate = 24'sd8388607;
    else if (sum < -27'sd8388608)
      saturate_rate = -24'sd8388608;
    else
      saturate_rate = sum[23:0];
  endfunction

  // LOOP STATE
  logic               loop_on;
  logic [9:0]         symbol_count;
  logic signed [26:0] position;
  logic signed [23:0] rate;
  logic signed [15:0] rate_word;

  assign rate_word = rate[23:8];

  // STEP CLOCK
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // DETECTOR WINDOW
  // Window sample i is interpolated sample 2Wb - 2 + i, per component.
  logic [79:0]              history;
  logic [40*(SAMPLES+2)-1:0] window;
  logic signed [9:0]        component [SAMPLES+2][4];

  assign window = {interp_data, history};

  for (genvar i = 0; i < SAMPLES + 2; i++) begin : g_window
    for (genvar c = 0; c < 4; c++) begin : g_component
      assign component[i][c] = window[40*i + 10*c +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_begin)
      history <= '0;
    else if (advance && interp_valid)
      history <= interp_data[80*W-1 -: 80];
  end

  // DIFFERENCES
  logic               g1_valid;
  logic [7:0]         g1_gains;
  logic signed [10:0] g1_difference [2][TERMS];  // a copy for each half of the product
  logic signed [9:0]  g1_middle [TERMS];

  always_ff @(posedge step_clk) begin
    for (int k = 0; k < W; k++) begin
      for (int c = 0; c < 4; c++) begin
        g1_difference[0][4*k+c] <= 11'(component[2*k][c]) - 11'(component[2*k+2][c]);
        g1_difference[1][4*k+c] <= 11'(component[2*k][c]) - 11'(component[2*k+2][c]);
        g1_middle[4*k+c]     <= component[2*k+1][c];
      end
    end
    g1_gains <= interp_gains[7:0];
  end

  // PRODUCTS
  // The middle sample is split at bit 5 to keep each multiplier within one stage.
  logic               g2_valid;
  logic [7:0]         g2_gains;
  logic signed [15:0] g2_high [TERMS];
  logic signed [16:0] g2_low [TERMS];

  always_ff @(posedge step_clk) begin
    for (int t = 0; t < TERMS; t++) begin
      g2_high[t] <= g1_difference[0][t] * 5'(g1_middle[t] >>> 5);
      g2_low[t]  <= g1_difference[1][t] * signed'({1'b0, g1_middle[t][4:0]});
    end
    g2_gains <= g1_gains;
  end

  // PARTIAL SUMS
  // One sum of the four components per symbol, so that the beat's sum is split over two stages.
  logic               g3_valid;
  logic [7:0]         g3_gains;
  logic signed [18:0] g3_high [W];
  logic signed [18:0] g3_low [W];
  logic signed [18:0] high_sum [W];
  logic signed [18:0] low_sum [W];

  always_comb begin
    for (int k = 0; k < W; k++) begin
      high_sum[k] = '0;
      low_sum[k]  = '0;
      for (int c = 0; c < 4; c++) begin
        high_sum[k] = high_sum[k] + 19'(g2_high[4*k+c]);
        low_sum[k]  = low_sum[k] + 19'(g2_low[4*k+c]);
      end
    end
  end

  always_ff @(posedge step_clk) begin
    g3_high  <= high_sum;
    g3_low   <= low_sum;
    g3_gains <= g2_gains;
  end

  // BEAT ERROR
  logic               g4_valid;
  logic [7:0]         g4_gains;
  logic signed [25:0] g4_error;
  logic signed [25:0] beat_sum;

  always_comb begin
    beat_sum = '0;
    for (int k = 0; k < W; k++)
      beat_sum = beat_sum + (26'(g3_high[k]) <<< 5) + 26'(g3_low[k]);
  end

  always_ff @(posedge step_clk) begin
    g4_error <= beat_sum <<< 2;
    g4_gains <= g3_gains;
  end

  // LOOP FILTER
  logic               g5_valid;
  logic signed [25:0] g5_proportional;
  logic signed [25:0] g5_integral;

  always_ff @(posedge step_clk) begin
    g5_proportional <= gain_shift(g4_error, g4_gains[3:0]);
    g5_integral     <= gain_shift(g4_error, g4_gains[7:4]);
  end

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      g3_valid <= 1'b0;
      g4_valid <= 1'b0;
      g5_valid <= 1'b0;
    end else if (advance) begin
      g1_valid <= interp_valid;
      g2_valid <= g1_valid;
      g3_valid <= g2_valid;
      g4_valid <= g3_valid;
      g5_valid <= g4_valid;
    end
  end

  // REWIND BY THE SYMBOLS PROCESSED
  logic               rewind_active;
  logic [3:0]         rewind_bit;
  logic [9:0]         rewind_count;
  logic signed [25:0] rewind_sum;
  logic signed [25:0] rewind_next;

  assign rewind_next = (rewind_sum <<< 1) + (rewind_count[9] ? 26'(rate_word) : 26'sd0);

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

  // PHASE ACCUMULATOR
  logic signed [28:0] advanced;

  always_comb begin
    advanced = 29'(position);
    if (phase_take)
      advanced = advanced + 29'(W) * 29'(rate_word);
    if (g5_valid)
      advanced = advanced + 29'(g5_proportional);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_on      <= 1'b0;
      symbol_count <= '0;
      position     <= '0;
      rate         <= '0;
    end else if (dsp_load) begin
      position <= {3'd0, load_timing_phase[9:0], 14'd0};
      rate     <= {load_timing_rate, 8'd0};
    end else if (pass_begin) begin
      loop_on      <= timing_enable;
      symbol_count <= '0;
      position     <= {3'd0, position[23:0]};
    end else if (rewind_active && rewind_bit == 4'd0) begin
      position <= limit_position(29'(position) - 29'(rewind_next));
    end else if (advance) begin
      if (phase_take)
        symbol_count <= symbol_count + 10'(W);
      if (loop_on) begin
        position <= limit_position(advanced);
        if (g5_valid)
          rate <= saturate_rate(rate, g5_integral);
      end
    end
  end

  // OUTPUTS
  assign timing_step      = position[25:24];
  assign timing_fraction  = position[23:14];
  assign cur_timing_phase = {6'd0, position[23:14]};
  assign cur_timing_rate  = rate_word;
  assign cur_sample_steps = {{5{position[26]}}, position[26:24]};

  // CHECKS
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) (dsp_load || pass_begin) |-> !rewind_active);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) phase_take |-> advance);

endmodule
