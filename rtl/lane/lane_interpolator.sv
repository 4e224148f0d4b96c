// Cubic Farrow interpolator on the replayed T/2 stream, and the datapath's pass control.
module lane_interpolator #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // PASS CONTROL
  input  logic            pass_begin,
  input  logic            start_odd,
  input  logic            pass_rewind,
  input  logic            timing_busy,
  input  logic            carrier_busy,
  output logic            advance,
  output logic            dsp_idle,

  // REPLAY STREAM
  input  logic            replay_valid,
  input  logic            replay_first,
  input  logic            replay_last,
  input  logic [64*W-1:0] replay_data,

  // GAINS
  input  logic [3:0]      gain_timing_kp,
  input  logic [3:0]      gain_timing_ki,
  input  logic [3:0]      gain_eq_mu,
  input  logic [3:0]      gain_carrier_kp,
  input  logic [3:0]      gain_carrier_ki,

  // TIMING PHASE
  input  logic [1:0]      timing_step,
  input  logic [9:0]      timing_fraction,
  output logic            phase_take,

  // INTERPOLATED BEAT
  output logic            interp_valid,
  output logic [80*W-1:0] interp_data,
  output logic [19:0]     interp_gains
);

  localparam int LOOKAHEAD   = (W == 1) ? 2 : 1;  // beats needed beyond the one being formed
  localparam int AGES        = LOOKAHEAD + 2;     // input register, look-ahead, centre, history
  localparam int SAMPLES     = 2 * W;
  localparam int POINTS      = 4 * SAMPLES;       // interpolants per beat, four components each
  localparam int DRAIN_STEPS = 16;

  // PASS CONTROL
  logic       accepting;
  logic       expect_first;
  logic       odd;
  logic [4:0] drain_count;
  logic       idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepting    <= 1'b0;
      expect_first <= 1'b0;
      odd          <= 1'b0;
    end else if (pass_begin) begin
      accepting    <= 1'b1;
      expect_first <= 1'b1;
      odd          <= start_odd;
    end else if (replay_valid && accepting) begin
      expect_first <= 1'b0;
      if (replay_last)
        accepting <= 1'b0;
    end
  end

  // REPLAY INPUT REGISTER
  logic              in_valid;
  logic              in_last;
  logic [64*W-1:0]   in_data;
  logic [19:0]       in_gains;

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= replay_valid && accepting;
      in_last  <= replay_last;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= replay_data;
    in_gains <= {gain_carrier_ki, gain_carrier_kp, gain_eq_mu, gain_timing_ki, gain_timing_kp};
  end

  // DRAIN AND IDLE
  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      drain_count <= '0;
    end else if (in_valid && in_last) begin
      drain_count <= 5'(DRAIN_STEPS);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // The step enable is a register of its own, because it fans out to every
  // pipeline register of the four units.
  logic stepping;

  always_ff @(posedge clk) begin
    if (reset || pass_begin)
      stepping <= 1'b0;
    else
      stepping <= (replay_valid && accepting) || (in_valid && in_last) || drain_count > 5'd1;
  end

  assign advance = stepping;

  // STEP CLOCKS
  // The beat window also clears at a pass start.
  logic step_clk;
  logic window_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (stepping),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stepping || reset || pass_begin),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      idle <= 1'b1;
    else
      idle <= !(pass_begin || pass_rewind || accepting || in_valid || drain_count != 5'd0 || timing_busy || carrier_busy);
  end

  assign dsp_idle = idle;

  // BEAT WINDOW
  // Age 0 is the input register, age LOOKAHEAD the beat being formed, the oldest its history.
  logic [64*W-1:0] held_data [1:AGES-1];
  logic            held_valid [1:AGES-1];
  logic [19:0]     held_gains [1:LOOKAHEAD];
  logic            centre_valid;
  logic [19:0]     centre_gains;

  always_ff @(posedge window_clk) begin
    if (reset || pass_begin) begin
      for (int a = 1; a < AGES; a++) begin
        held_data[a]  <= '0;
        held_valid[a] <= 1'b0;
      end
    end else begin
      held_data[1]  <= in_data;
      held_valid[1] <= in_valid;
      for (int a = 2; a < AGES; a++) begin
        held_data[a]  <= held_data[a-1];
        held_valid[a] <= held_valid[a-1];
      end
    end
  end

  always_ff @(posedge step_clk) begin
    held_gains[1] <= in_gains;
    for (int a = 2; a <= LOOKAHEAD; a++)
      held_gains[a] <= held_gains[a-1];
  end

  assign centre_valid = held_valid[LOOKAHEAD];
  assign centre_gains = held_gains[LOOKAHEAD];

  logic [64*W*AGES-1:0] window;
  logic                 form;

  always_comb begin
    window[64*W*(AGES-1) +: 64*W] = in_data;
    for (int a = 1; a < AGES; a++)
      window[64*W*(AGES-1-a) +: 64*W] = held_data[a];
  end

  assign form       = advance && in_valid && centre_valid;
  assign phase_take = form;

  // COEFFICIENTS AT EVERY POSITION
  // Window sample g is pass sample 2W(b - 1) + g. Position q stands for pass sample
  // 2Wb + q - 1, so sample j of the beat at offset o uses position j + o + 1.
  localparam int POSITIONS = SAMPLES + 3;

  logic signed [10:0] position3 [POSITIONS][4];
  logic signed [11:0] position2 [POSITIONS][4];
  logic signed [8:0]  position1 [POSITIONS][4];
  logic signed [8:0]  position0 [POSITIONS][4];

  always_comb begin
    for (int q = 0; q < POSITIONS; q++) begin
      for (int c = 0; c < 4; c++) begin
        logic signed [7:0] earlier;
        logic signed [7:0] current;
        logic signed [7:0] following;
        logic signed [7:0] farther;
        earlier   = window[32*(SAMPLES+q-2) + 8*c +: 8];
        current   = window[32*(SAMPLES+q-1) + 8*c +: 8];
        following = window[32*(SAMPLES+q) + 8*c +: 8];
        farther   = window[32*(SAMPLES+q+1) + 8*c +: 8];
        position3[q][c] = -11'(earlier) + 11'sd3 * 11'(current) - 11'sd3 * 11'(following) + 11'(farther);
        position2[q][c] = 12'sd2 * 12'(earlier) - 12'sd5 * 12'(current) + 12'sd4 * 12'(following) - 12'(farther);
        position1[q][c] = 9'(following) - 9'(earlier);
        position0[q][c] = 9'sd2 * 9'(current);
      end
    end
  end

  // SAMPLE SELECTION
  // The step and the odd start only steer a multiplexer, since they arrive late.
  logic [1:0]         select;
  logic signed [10:0] coef3 [POINTS];
  logic signed [11:0] coef2 [POINTS];
  logic signed [8:0]  coef1 [POINTS];
  logic signed [8:0]  coef0 [POINTS];

  assign select = timing_step + {1'b0, odd} + 2'd1;

  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      for (int c = 0; c < 4; c++) begin
        coef3[4*j+c] = position3[j+int'(select)][c];
        coef2[4*j+c] = position2[j+int'(select)][c];
        coef1[4*j+c] = position1[j+int'(select)][c];
        coef0[4*j+c] = position0[j+int'(select)][c];
      end
    end
  end

  // FARROW STAGES
  // The square and cube multiplications are split at bit 5 of the power, so that
  // each multiplier fits one stage, and the halves are added in the next.
  logic               s_valid [1:5];
  logic [19:0]        s_gains [1:5];
  logic signed [10:0] s1_mu;
  logic signed [10:0] s2_mu;
  logic signed [10:0] s2_square;
  logic signed [10:0] s3_cube;
  logic signed [10:0] s1_coef3 [POINTS];
  logic signed [11:0] s1_coef2 [POINTS];
  logic signed [8:0]  s1_coef1 [POINTS];
  logic signed [8:0]  s1_coef0 [POINTS];
  logic signed [19:0] s2_term1 [POINTS];
  logic signed [10:0] s2_coef3 [POINTS];
  logic signed [11:0] s2_coef2 [POINTS];
  logic signed [8:0]  s2_coef0 [POINTS];
  logic signed [19:0] s3_term1 [POINTS];
  logic signed [16:0] s3_low2 [POINTS];
  logic signed [16:0] s3_high2 [POINTS];
  logic signed [10:0] s3_coef3 [POINTS];
  logic signed [8:0]  s3_coef0 [POINTS];
  logic signed [23:0] s4_terms [POINTS];
  logic signed [15:0] s4_low3 [POINTS];
  logic signed [15:0] s4_high3 [POINTS];
  logic signed [8:0]  s4_coef0 [POINTS];
  logic signed [9:0]  s5_sample [POINTS];

  logic signed [21:0] square_product;
  logic signed [21:0] cube_product;
  logic signed [5:0]  square_low;
  logic signed [5:0]  square_high;
  logic signed [5:0]  cube_low;
  logic signed [5:0]  cube_high;
  logic signed [24:0] sum [POINTS];

  assign square_product = s1_mu * s1_mu;
  assign cube_product   = s2_square * s2_mu;
  assign square_low     = {1'b0, s2_square[4:0]};
  assign square_high    = {1'b0, s2_square[9:5]};
  assign cube_low       = {1'b0, s3_cube[4:0]};
  assign cube_high      = {1'b0, s3_cube[9:5]};

  always_comb begin
    for (int n = 0; n < POINTS; n++)
      sum[n] = (25'(s4_coef0[n]) <<< 10) + 25'(s4_terms[n]) + (25'(s4_high3[n]) <<< 5) + 25'(s4_low3[n]) + 25'sd512;
  end

  function automatic logic signed [9:0] saturate_sample(input logic signed [24:0] value);
    logic signed [14:0] rounded;
    rounded = 15'(value >>> 10);
    if (rounded > 15'sd511)
      saturate_sample = 10'sd511;
    else if (rounded < -15'sd512)
      saturate_sample = -10'sd512;
    else
      saturate_sample = rounded[9:0];
  endfunction

  always_ff @(posedge clk) begin
    if (reset || pass_begin) begin
      for (int s = 1; s <= 5; s++)
        s_valid[s] <= 1'b0;
    end else if (advance) begin
      s_valid[1] <= form;
      for (int s = 2; s <= 5; s++)
        s_valid[s] <= s_valid[s-1];
    end
  end

  always_ff @(posedge step_clk) begin
    s_gains[1] <= centre_gains;
    for (int s = 2; s <= 5; s++)
      s_gains[s] <= s_gains[s-1];
    s1_mu     <= {1'b0, timing_fraction};
    s2_mu     <= s1_mu;
    s2_square <= {1'b0, square_product[19:10]};
    s3_cube   <= {1'b0, cube_product[19:10]};
    for (int n = 0; n < POINTS; n++) begin
      s1_coef3[n]  <= coef3[n];
      s1_coef2[n]  <= coef2[n];
      s1_coef1[n]  <= coef1[n];
      s1_coef0[n]  <= coef0[n];
      s2_term1[n]  <= s1_coef1[n] * s1_mu;
      s2_coef3[n]  <= s1_coef3[n];
      s2_coef2[n]  <= s1_coef2[n];
      s2_coef0[n]  <= s1_coef0[n];
      s3_term1[n]  <= s2_term1[n];
      s3_low2[n]   <= s2_coef2[n] * square_low;
      s3_high2[n]  <= s2_coef2[n] * square_high;
      s3_coef3[n]  <= s2_coef3[n];
      s3_coef0[n]  <= s2_coef0[n];
      s4_terms[n]  <= 24'(s3_term1[n]) + (24'(s3_high2[n]) <<< 5) + 24'(s3_low2[n]);
      s4_low3[n]   <= s3_coef3[n] * cube_low;
      s4_high3[n]  <= s3_coef3[n] * cube_high;
      s4_coef0[n]  <= s3_coef0[n];
      s5_sample[n] <= saturate_sample(sum[n]);
    end
  end

  // OUTPUTS
  for (genvar n = 0; n < POINTS; n++) begin : g_output
    assign interp_data[10*n +: 10] = s5_sample[n];
  end

  assign interp_valid = s_valid[5];
  assign interp_gains = s_gains[5];

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) (replay_valid && accepting) |-> replay_first == expect_first);
  assert property (@(posedge clk) disable iff (reset) replay_valid |-> accepting);
  assert property (@(posedge clk) disable iff (reset) (pass_begin || pass_rewind) |-> idle);

endmodule
