// Preamble correlator: sign-select correlation of both polarizations at 16 lags.
module lane_correlator #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  // SLOT CONFIGURATION
  input  logic [7:0]                  seq_taps,
  input  logic [7:0]                  seq_seed,
  input  logic                        seq_long,
  input  logic [1:0]                  avg_log2,      // already limited to K x L <= 625
  input  logic [15:0]                 threshold,

  // CONTROL
  input  logic                        prepare,
  output logic                        prepared,
  input  logic                        start,
  output logic                        result_valid,
  output logic                        detect,
  output logic [3:0]                  peak_lag,

  // REPLAY STREAM
  input  logic                        replay_valid,
  input  logic [64*REPLAY_WIDTH-1:0]  replay_data
);

  localparam int W = REPLAY_WIDTH;
  localparam int LAGS = 16;
  localparam int DELAY = (7 + W - 1) / W;        // beats of look-ahead for the last lag
  localparam int HISTORY = 2 * W * (DELAY + 1);  // T/2 samples kept

  function automatic logic [7:0] lfsr_step(
    input logic [7:0] state,
    input logic [7:0] taps,
    input logic       long_sequence
  );
    logic feedback;
    if (long_sequence) begin
      feedback = ^(state & taps);
      lfsr_step = {feedback, state[7:1]};
    end else begin
      feedback = ^(state[6:0] & taps[6:0]);
      lfsr_step = {1'b0, feedback, state[6:1]};
    end
  endfunction

  function automatic logic [15:0] signed_term(
    input logic [7:0] sample,
    input logic       negate,
    input logic       keep
  );
    logic [15:0] wide;
    wide = {{8{sample[7]}}, sample};
    if (!keep) begin
      signed_term = '0;
    end else if (negate) begin
      signed_term = -wide;
    end else begin
      signed_term = wide;
    end
  endfunction

  // SEQUENCE LENGTHS
  logic [7:0] length;
  logic [9:0] term_total;
  logic [1:0] last_period;

  assign length = seq_long ? 8'd255 : 8'd127;
  assign term_total = 10'(length) << avg_log2;
  assign last_period = 2'((3'd1 << avg_log2) - 3'd1);

  // Y START STATE
  // The Y signs run L div 2 steps ahead of the X signs. The start state is
  // stepped out two steps a cycle when a slot becomes active.
  logic [7:0] y_start;
  logic [6:0] y_steps_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      y_start <= '0;
      y_steps_left <= '0;
      prepared <= 1'b0;
    end else if (prepare) begin
      y_start <= seq_long ? seq_seed : {1'b0, seq_seed[6:0]};
      y_steps_left <= seq_long ? 7'd127 : 7'd63;
      prepared <= 1'b0;
    end else if (y_steps_left >= 7'd2) begin
      y_start <= lfsr_step(lfsr_step(y_start, seq_taps, seq_long), seq_taps, seq_long);
      y_steps_left <= y_steps_left - 7'd2;
    end else if (y_steps_left == 7'd1) begin
      y_start <= lfsr_step(y_start, seq_taps, seq_long);
      y_steps_left <= '0;
    end else begin
      prepared <= 1'b1;
    end
  end

  // SAMPLE HISTORY
  // Sample 0 of the history is the first sample of the step being summed.
  logic [32*HISTORY-1:0] history;

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      history <= {replay_data, history[32*HISTORY-1:64*W]};
    end
  end

  // STEP CONTROL
  logic       armed;
  logic [3:0] beats_seen;
  logic       step_due;
  logic [9:0] term_index;      // first term of the step
  logic [7:0] period_position; // term_index mod L
  logic [1:0] period_index;
  logic [7:0] x_state;
  logic [7:0] y_state;
  logic [W-1:0] term_keep;
  logic [W-1:0] term_next;     // the term belongs to the next period
  logic         period_end;    // a period ends within the step

  always_comb begin
    period_end = 1'b0;
    for (int w = 0; w < W; w++) begin
      term_keep[w] = (term_index + 10'(w)) < term_total;
      term_next[w] = (9'(period_position) + 9'(w)) >= 9'(length);
      if (term_keep[w] && ((9'(period_position) + 9'(w)) == 9'(length) - 9'd1)) begin
        period_end = 1'b1;
      end
    end
  end

  logic [7:0] x_advanced;
  logic [7:0] y_advanced;

  always_comb begin
    x_advanced = x_state;
    y_advanced = y_state;
    for (int w = 0; w < W; w++) begin
      x_advanced = lfsr_step(x_advanced, seq_taps, seq_long);
      y_advanced = lfsr_step(y_advanced, seq_taps, seq_long);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      beats_seen <= '0;
      step_due <= 1'b0;
      term_index <= '0;
      period_position <= '0;
      period_index <= '0;
      x_state <= '0;
      y_state <= '0;
    end else if (start) begin
      armed <= 1'b1;
      beats_seen <= '0;
      step_due <= 1'b0;
      term_index <= '0;
      period_position <= '0;
      period_index <= '0;
      x_state <= seq_long ? seq_seed : {1'b0, seq_seed[6:0]};
      y_state <= y_start;
    end else begin
      step_due <= armed & replay_valid & (beats_seen == 4'(DELAY)) & (term_index < term_total);
      if (armed && replay_valid && beats_seen != 4'(DELAY)) begin
        beats_seen <= beats_seen + 4'd1;
      end
      if (step_due) begin
        term_index <= term_index + 10'(W);
        x_state <= x_advanced;
        y_state <= y_advanced;
        if (period_end) begin
          period_position <= period_position + 8'(W) - length;
          period_index <= period_index + 2'd1;
        end else begin
          period_position <= period_position + 8'(W);
        end
        if (period_end && period_index == last_period) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // CORRELATION SUMS
  logic [15:0] sums [LAGS][4];
  logic [15:0] sums_closed [LAGS][4];
  logic [15:0] sums_opened [LAGS][4];

  always_comb begin
    logic [7:0] component;
    logic       negate;
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        sums_closed[lag][part] = sums[lag][part];
        sums_opened[lag][part] = '0;
        for (int w = 0; w < W; w++) begin
          component = history[32 * (lag + 2 * w) + 8 * part +: 8];
          negate = (part < 2) ? x_state[w] : y_state[w];
          if (term_next[w]) begin
            sums_opened[lag][part] = sums_opened[lag][part] + signed_term(component, negate, term_keep[w]);
          end else begin
            sums_closed[lag][part] = sums_closed[lag][part] + signed_term(component, negate, term_keep[w]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        if (start) begin
          sums[lag][part] <= '0;
        end else if (step_due && period_end) begin
          sums[lag][part] <= sums_opened[lag][part];
        end else if (step_due) begin
          sums[lag][part] <= sums_closed[lag][part];
        end
      end
    end
  end

  // PERIOD POWER, AVERAGE AND PEAK
  logic [64*LAGS-1:0] period_sums;

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        period_sums[64 * lag + 16 * part +: 16] = sums_closed[lag][part];
      end
    end
  end

  lane_correlator_power u_power (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .load         (step_due & period_end),
    .load_first   (period_index == 2'd0),
    .load_last    (period_index == last_period),
    .period_sums  (period_sums),
    .avg_log2     (avg_log2),
    .threshold    (threshold),
    .result_valid (result_valid),
    .detect       (detect),
    .peak_lag     (peak_lag)
  );

endmodule
