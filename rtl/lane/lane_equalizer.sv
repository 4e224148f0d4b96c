// 2x2 butterfly equalizer with five T/2 taps per sub-filter and delayed LMS adaptation.
module lane_equalizer #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,
  input  logic            scan_en,

  // STATE LOAD AND PASS CONTROL
  input  logic            dsp_load,
  input  logic [559:0]    load_taps,
  input  logic            pass_begin,
  input  logic            equalizer_enable,

  // INTERPOLATED BEAT
  input  logic            interp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [80*W-1:0] interp_data,    // the filter reads five samples around the first symbol
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]     interp_gains,   // timing gains unused here
  /* verilator lint_on UNUSEDSIGNAL */

  // ERROR FROM THE CARRIER LOOP
  input  logic            error_valid,
  input  logic [47:0]     eq_error,
  input  logic [3:0]      error_mu,       // only checked, the step size comes down the sign delay

  // EQUALIZED BEAT
  output logic            eq_valid,
  output logic [44*W-1:0] eq_data,
  output logic [11:0]     eq_gains,

  // STATE
  output logic [559:0]    cur_taps
);

  localparam int SAMPLES   = 2 * W;       // T/2 samples per beat and polarization
  localparam int WINDOW    = SAMPLES + 4; // two samples of history and two of look-ahead
  localparam int TAPS      = 20;
  localparam int LMS_DELAY = 10;          // steps from the products to the carrier's error

  // STEP CLOCKS
  // Pipeline registers move only on a step, and the taps only when written.
  logic step_clk;
  logic tap_clk;
  logic tap_write;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_write),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // GAIN SHIFT
  // Shifting by one less than the gain and then halving with an increment rounds
  // exactly as adding half an LSB first, and keeps the adder off the shifter's input.
  function automatic logic signed [19:0] gain_shift(input logic signed [19:0] value, input logic [3:0] gain);
    logic signed [20:0] part;
    part = 21'(value) >>> (gain - 4'd1);
    if (gain == 4'd0)
      gain_shift = value;
    else if (gain == 4'hF)
      gain_shift = '0;
    else
      gain_shift = 20'((part + 21'sd1) >>> 1);
  endfunction

  function automatic logic signed [21:0] saturate_tap(input logic signed [21:0] value, input logic signed [20:0] step);
    logic signed [22:0] sum;
    sum = 23'(value) + 23'(step);
    if (sum > 23'sd2097151)
      saturate_tap = 22'sd2097151;
    else if (sum < -23'sd2097152)
      saturate_tap = -22'sd2097152;
    else
      saturate_tap = sum[21:0];
  endfunction

  // Round an accumulator to the filter's 8-bit tap, 1.0 = 64.
  function automatic logic signed [7:0] filter_tap(input logic signed [21:0] value);
    logic signed [8:0] rounded;
    rounded = 9'((23'(value) + 23'sd8192) >>> 14);
    if (rounded > 9'sd127)
      filter_tap = 8'sd127;
    else
      filter_tap = rounded[7:0];
  endfunction

  function automatic logic signed [10:0] saturate_symbol(input logic signed [15:0] value);
    if (value > 16'sd1023)
      saturate_symbol = 11'sd1023;
    else if (value < -16'sd1024)
      saturate_symbol = -11'sd1024;
    else
      saturate_symbol = value[10:0];
  endfunction

  // TAP STATE
  logic               adapt_on;
  logic signed [21:0] tap_re [TAPS];
  logic signed [21:0] tap_im [TAPS];
  logic signed [7:0]  coef_re [4][TAPS];   // a copy per half product
  logic signed [7:0]  coef_im [4][TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_state
    assign cur_taps[28*t +: 14]    = tap_re[t][21:8];
    assign cur_taps[28*t+14 +: 14] = tap_im[t][21:8];
  end

  // SAMPLE WINDOW
  // Each output has its own copy of the window, to halve the load on every sample bit.
  logic                  centre_valid;
  logic [40*SAMPLES-1:0] centre [2];
  logic [79:0]           history [2];
  logic [11:0]           centre_gains;
  logic [40*WINDOW-1:0]  window [2];
  logic                  form;

  assign form = advance && interp_valid && centre_valid;

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      centre_valid <= 1'b0;
      for (int o = 0; o < 2; o++)
        history[o] <= '0;
    end else if (advance) begin
      centre_valid <= interp_valid;
      if (centre_valid) begin
        for (int o = 0; o < 2; o++)
          history[o] <= centre[o][40*SAMPLES-1 -: 80];
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int o = 0; o < 2; o++)
      centre[o] <= interp_data;
    centre_gains <= interp_gains[19:8];
  end

  // Window sample i holds T/2 sample 2Wb - 2 + i of the beat being formed.
  logic signed [9:0] sample_re [2][2][WINDOW];   // output copy, input polarization, sample
  logic signed [9:0] sample_im [2][2][WINDOW];

  for (genvar o = 0; o < 2; o++) begin : g_copy
    assign window[o] = {interp_data[79:0], centre[o], history[o]};
    for (genvar i = 0; i < WINDOW; i++) begin : g_window
      assign sample_re[o][0][i] = window[o][40*i +: 10];
      assign sample_im[o][0][i] = window[o][40*i+10 +: 10];
      assign sample_re[o][1][i] = window[o][40*i+20 +: 10];
      assign sample_im[o][1][i] = window[o][40*i+30 +: 10];
    end
  end

  // FILTER PRODUCTS
  // Only the first symbol of the beat is filtered. Product index (sub * 5 + p):
  // sub-filter sub = 2 out + in, position p.
  // Each 8x10 product is taken as two 8x5 halves, the sample's signed upper five
  // bits and its unsigned lower five, because the whole product missed the clock.
  // Every half has its own copy of the filter taps, which cuts the load on each
  // tap bit to the select gates of one half product.
  logic               e1_valid;
  logic [11:0]        e1_gains;
  logic signed [12:0] e1_rr_high [TAPS];
  logic signed [12:0] e1_qq_high [TAPS];
  logic signed [12:0] e1_rq_high [TAPS];
  logic signed [12:0] e1_qr_high [TAPS];
  logic signed [12:0] e1_rr_low [TAPS];
  logic signed [12:0] e1_qq_low [TAPS];
  logic signed [12:0] e1_rq_low [TAPS];
  logic signed [12:0] e1_qr_low [TAPS];

  function automatic logic signed [12:0] high_product(input logic signed [7:0] coef, input logic signed [4:0] upper);
    high_product = 13'(coef) * 13'(upper);
  endfunction

  function automatic logic signed [12:0] low_product(input logic signed [7:0] coef, input logic [4:0] lower);
    low_product = 13'(coef) * 13'($signed({1'b0, lower}));
  endfunction

  always_ff @(posedge step_clk) begin
    for (int sub = 0; sub < 4; sub++) begin
      for (int p = 0; p < 5; p++) begin
        e1_rr_high[sub*5+p] <= high_product(coef_re[0][sub*5+p], sample_re[sub/2][sub%2][4-p][9:5]);
        e1_qq_high[sub*5+p] <= high_product(coef_im[0][sub*5+p], sample_im[sub/2][sub%2][4-p][9:5]);
        e1_rq_high[sub*5+p] <= high_product(coef_re[2][sub*5+p], sample_im[sub/2][sub%2][4-p][9:5]);
        e1_qr_high[sub*5+p] <= high_product(coef_im[2][sub*5+p], sample_re[sub/2][sub%2][4-p][9:5]);
        e1_rr_low[sub*5+p]  <= low_product(coef_re[1][sub*5+p], sample_re[sub/2][sub%2][4-p][4:0]);
        e1_qq_low[sub*5+p]  <= low_product(coef_im[1][sub*5+p], sample_im[sub/2][sub%2][4-p][4:0]);
        e1_rq_low[sub*5+p]  <= low_product(coef_re[3][sub*5+p], sample_im[sub/2][sub%2][4-p][4:0]);
        e1_qr_low[sub*5+p]  <= low_product(coef_im[3][sub*5+p], sample_re[sub/2][sub%2][4-p][4:0]);
      end
    end
    e1_gains <= centre_gains;
  end

  // GROUP SUMS
  // The five halves of each kind are summed as positions 0 to 2 and 3 to 4.
  logic               e2_valid;
  logic [11:0]        e2_gains;
  logic signed [14:0] e2_rr_high [4][2];
  logic signed [14:0] e2_qq_high [4][2];
  logic signed [14:0] e2_rq_high [4][2];
  logic signed [14:0] e2_qr_high [4][2];
  logic signed [14:0] e2_rr_low [4][2];
  logic signed [14:0] e2_qq_low [4][2];
  logic signed [14:0] e2_rq_low [4][2];
  logic signed [14:0] e2_qr_low [4][2];

  function automatic logic signed [14:0] group_sum(input logic signed [12:0] first, input logic signed [12:0] second,
                                                   input logic signed [12:0] third);
    group_sum = 15'(first) + 15'(second) + 15'(third);
  endfunction

  always_ff @(posedge step_clk) begin
    for (int sub = 0; sub < 4; sub++) begin
      e2_rr_high[sub][0] <= group_sum(e1_rr_high[sub*5], e1_rr_high[sub*5+1], e1_rr_high[sub*5+2]);
      e2_qq_high[sub][0] <= group_sum(e1_qq_high[sub*5], e1_qq_high[sub*5+1], e1_qq_high[sub*5+2]);
      e2_rq_high[sub][0] <= group_sum(e1_rq_high[sub*5], e1_rq_high[sub*5+1], e1_rq_high[sub*5+2]);
      e2_qr_high[sub][0] <= group_sum(e1_qr_high[sub*5], e1_qr_high[sub*5+1], e1_qr_high[sub*5+2]);
      e2_rr_low[sub][0]  <= group_sum(e1_rr_low[sub*5], e1_rr_low[sub*5+1], e1_rr_low[sub*5+2]);
      e2_qq_low[sub][0]  <= group_sum(e1_qq_low[sub*5], e1_qq_low[sub*5+1], e1_qq_low[sub*5+2]);
      e2_rq_low[sub][0]  <= group_sum(e1_rq_low[sub*5], e1_rq_low[sub*5+1], e1_rq_low[sub*5+2]);
      e2_qr_low[sub][0]  <= group_sum(e1_qr_low[sub*5], e1_qr_low[sub*5+1], e1_qr_low[sub*5+2]);
      e2_rr_high[sub][1] <= group_sum(e1_rr_high[sub*5+3], e1_rr_high[sub*5+4], '0);
      e2_qq_high[sub][1] <= group_sum(e1_qq_high[sub*5+3], e1_qq_high[sub*5+4], '0);
      e2_rq_high[sub][1] <= group_sum(e1_rq_high[sub*5+3], e1_rq_high[sub*5+4], '0);
      e2_qr_high[sub][1] <= group_sum(e1_qr_high[sub*5+3], e1_qr_high[sub*5+4], '0);
      e2_rr_low[sub][1]  <= group_sum(e1_rr_low[sub*5+3], e1_rr_low[sub*5+4], '0);
      e2_qq_low[sub][1]  <= group_sum(e1_qq_low[sub*5+3], e1_qq_low[sub*5+4], '0);
      e2_rq_low[sub][1]  <= group_sum(e1_rq_low[sub*5+3], e1_rq_low[sub*5+4], '0);
      e2_qr_low[sub][1]  <= group_sum(e1_qr_low[sub*5+3], e1_qr_low[sub*5+4], '0);
    end
    e2_gains <= e1_gains;
  end

  // PARTIAL SUMS
  // One sum per sub-filter and product kind, the upper halves weighted by 32.
  logic               e3_valid;
  logic [11:0]        e3_gains;
  logic signed [20:0] e3_rr [4];
  logic signed [20:0] e3_qq [4];
  logic signed [20:0] e3_rq [4];
  logic signed [20:0] e3_qr [4];

  function automatic logic signed [20:0] partial_sum(input logic signed [14:0] high_first, input logic signed [14:0] high_second,
                                                     input logic signed [14:0] low_first, input logic signed [14:0] low_second);
    partial_sum = ((21'(high_first) + 21'(high_second)) <<< 5) + 21'(low_first) + 21'(low_second);
  endfunction

  always_ff @(posedge step_clk) begin
    for (int sub = 0; sub < 4; sub++) begin
      e3_rr[sub] <= partial_sum(e2_rr_high[sub][0], e2_rr_high[sub][1], e2_rr_low[sub][0], e2_rr_low[sub][1]);
      e3_qq[sub] <= partial_sum(e2_qq_high[sub][0], e2_qq_high[sub][1], e2_qq_low[sub][0], e2_qq_low[sub][1]);
      e3_rq[sub] <= partial_sum(e2_rq_high[sub][0], e2_rq_high[sub][1], e2_rq_low[sub][0], e2_rq_low[sub][1]);
      e3_qr[sub] <= partial_sum(e2_qr_high[sub][0], e2_qr_high[sub][1], e2_qr_low[sub][0], e2_qr_low[sub][1]);
    end
    e3_gains <= e2_gains;
  end

  // EQUALIZED SYMBOL
  logic               e4_valid;
  logic [11:0]        e4_gains;
  logic signed [10:0] e4_re [2];
  logic signed [10:0] e4_im [2];
  logic signed [22:0] output_re [2];
  logic signed [22:0] output_im [2];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      output_re[o] = (23'(e3_rr[2*o]) - 23'(e3_qq[2*o]) + 23'(e3_rr[2*o+1]) - 23'(e3_qq[2*o+1]) + 23'sd32) >>> 6;
      output_im[o] = (23'(e3_rq[2*o]) + 23'(e3_qr[2*o]) + 23'(e3_rq[2*o+1]) + 23'(e3_qr[2*o+1]) + 23'sd32) >>> 6;
    end
  end

  always_ff @(posedge step_clk) begin
    for (int o = 0; o < 2; o++) begin
      e4_re[o] <= saturate_symbol(16'(output_re[o]));
      e4_im[o] <= saturate_symbol(16'(output_im[o]));
    end
    e4_gains <= e3_gains;
  end

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else if (advance) begin
      e1_valid <= form;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // The bus keeps a slot per symbol of the beat, and only the first carries data.
  assign eq_data  = (44*W)'({e4_im[1], e4_re[1], e4_im[0], e4_re[0]});
  assign eq_valid = e4_valid;
  assign eq_gains = e4_gains;

  // LMS SIGN DELAY
  // Signs of the first symbol's five samples, {YQ, YI, XQ, XI} per sample, wait for the error.
  // The beat's step size waits beside them, and its last stage has a copy per error
  // component, so that the carrier's register does not fan out to four shifters.
  logic [19:0] signs;
  logic [19:0] lms_signs [LMS_DELAY];
  logic        lms_valid [LMS_DELAY];
  logic [3:0]  lms_mu [LMS_DELAY-1];
  logic [3:0]  error_gain [4];

  for (genvar i = 0; i < 5; i++) begin : g_signs
    assign signs[4*i]   = sample_re[0][0][i][9];
    assign signs[4*i+1] = sample_im[0][0][i][9];
    assign signs[4*i+2] = sample_re[1][1][i][9];
    assign signs[4*i+3] = sample_im[1][1][i][9];
  end

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      for (int d = 0; d < LMS_DELAY; d++)
        lms_valid[d] <= 1'b0;
    end else if (advance) begin
      lms_valid[0] <= form;
      for (int d = 1; d < LMS_DELAY; d++)
        lms_valid[d] <= lms_valid[d-1];
    end
  end

  always_ff @(posedge step_clk) begin
    lms_signs[0] <= signs;
    lms_mu[0]    <= centre_gains[3:0];
    for (int d = 1; d < LMS_DELAY; d++)
      lms_signs[d] <= lms_signs[d-1];
    for (int d = 1; d < LMS_DELAY - 1; d++)
      lms_mu[d] <= lms_mu[d-1];
    for (int c = 0; c < 4; c++)
      error_gain[c] <= lms_mu[LMS_DELAY-2];
  end

  // SCALED ERROR
  logic signed [11:0] error_re [2];
  logic signed [11:0] error_im [2];

  assign error_re[0] = eq_error[11:0];
  assign error_im[0] = eq_error[23:12];
  assign error_re[1] = eq_error[35:24];
  assign error_im[1] = eq_error[47:36];

  logic               l1_valid;
  logic signed [19:0] l1_re [2];
  logic signed [19:0] l1_im [2];
  logic [19:0]        l1_signs;

  always_ff @(posedge step_clk) begin
    for (int o = 0; o < 2; o++) begin
      l1_re[o] <= gain_shift(20'(error_re[o]) <<< 8, error_gain[2*o]);
      l1_im[o] <= gain_shift(20'(error_im[o]) <<< 8, error_gain[2*o+1]);
    end
    l1_signs <= lms_signs[LMS_DELAY-1];
  end

  // TAP INCREMENTS
  // Sign-regressor update, e conj(sgn y), with sgn(0) = +1. Every tap step is one of
  // a_re + a_im, a_re - a_im and their negatives, so four sums per output are selected.
  logic               l2_valid;
  logic signed [20:0] l2_re [TAPS];
  logic signed [20:0] l2_im [TAPS];
  logic signed [20:0] step_re [TAPS];
  logic signed [20:0] step_im [TAPS];
  logic signed [20:0] both [2];
  logic signed [20:0] differ [2];
  logic signed [20:0] both_negated [2];
  logic signed [20:0] differ_negated [2];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      both[o]           = 21'(l1_re[o]) + 21'(l1_im[o]);
      differ[o]         = 21'(l1_re[o]) - 21'(l1_im[o]);
      both_negated[o]   = -21'(l1_re[o]) - 21'(l1_im[o]);
      differ_negated[o] = 21'(l1_im[o]) - 21'(l1_re[o]);
    end
  end

  always_comb begin
    for (int sub = 0; sub < 4; sub++) begin
      for (int p = 0; p < 5; p++) begin
        case ({l1_signs[4*(4-p) + 2*(sub%2)], l1_signs[4*(4-p) + 2*(sub%2) + 1]})
          2'b00: begin
            step_re[sub*5+p] = both[sub/2];
            step_im[sub*5+p] = differ_negated[sub/2];
          end
          2'b01: begin
            step_re[sub*5+p] = differ[sub/2];
            step_im[sub*5+p] = both[sub/2];
          end
          2'b10: begin
            step_re[sub*5+p] = differ_negated[sub/2];
            step_im[sub*5+p] = both_negated[sub/2];
          end
          default: begin
            step_re[sub*5+p] = both_negated[sub/2];
            step_im[sub*5+p] = differ[sub/2];
          end
        endcase
      end
    end
  end

  always_ff @(posedge step_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      l2_re[t] <= step_re[t];
      l2_im[t] <= step_im[t];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else if (advance) begin
      l1_valid <= error_valid;
      l2_valid <= l1_valid;
    end
  end

  // TAP UPDATE
  logic signed [21:0] next_re [TAPS];
  logic signed [21:0] next_im [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      next_re[t] = saturate_tap(tap_re[t], l2_re[t]);
      next_im[t] = saturate_tap(tap_im[t], l2_im[t]);
    end
  end

  assign tap_write = reset || dsp_load || (advance && adapt_on && l2_valid && !pass_begin);

  always_ff @(posedge clk) begin
    if (reset)
      adapt_on <= 1'b0;
    else if (pass_begin && !dsp_load)
      adapt_on <= equalizer_enable;
  end

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (reset) begin
        tap_re[t] <= '0;
        tap_im[t] <= '0;
      end else if (dsp_load) begin
        tap_re[t] <= {load_taps[28*t +: 14], 8'd0};
        tap_im[t] <= {load_taps[28*t+14 +: 14], 8'd0};
      end else begin
        tap_re[t] <= next_re[t];
        tap_im[t] <= next_im[t];
      end
      for (int c = 0; c < 4; c++) begin
        if (reset) begin
          coef_re[c][t] <= '0;
          coef_im[c][t] <= '0;
        end else if (dsp_load) begin
          coef_re[c][t] <= filter_tap({load_taps[28*t +: 14], 8'd0});
          coef_im[c][t] <= filter_tap({load_taps[28*t+14 +: 14], 8'd0});
        end else begin
          coef_re[c][t] <= filter_tap(next_re[t]);
          coef_im[c][t] <= filter_tap(next_im[t]);
        end
      end
    end
  end

  // CHECKS
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // The carrier's error must arrive in the step in which its signs leave the delay line.
  assert property (@(posedge clk) disable iff (reset || !reset_seen) advance |-> error_valid == lms_valid[LMS_DELAY-1]);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (advance && error_valid) |-> error_mu == error_gain[0]);

endmodule
