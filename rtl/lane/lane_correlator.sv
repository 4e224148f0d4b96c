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
  // The period masks of a step are registered one step ahead. Terms past
  // K x L fall into a period that is never read, so they need no mask.
  logic         armed;
  logic [3:0]   beats_seen;
  logic         step_due;
  logic [9:0]   term_index;      // first term of the step
  logic [7:0]   period_position; // term_index mod L
  logic [1:0]   period_index;
  logic [7:0]   x_state;
  logic [7:0]   y_state;
  logic         period_end;      // a period ends within the step
  logic [7:0]   position_after;
  logic [W-1:0] next_after;
  logic         end_after;

  assign position_after = period_end ? period_position + 8'(W) - length : period_position + 8'(W);

  always_comb begin
    end_after = 1'b0;
    for (int w = 0; w < W; w++) begin
      next_after[w] = (9'(position_after) + 9'(w)) >= 9'(length);
      if ((9'(position_after) + 9'(w)) == 9'(length) - 9'd1) begin
        end_after = 1'b1;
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
      period_end <= 1'b0;
      x_state <= '0;
      y_state <= '0;
    end else if (start) begin
      armed <= 1'b1;
      beats_seen <= '0;
      step_due <= 1'b0;
      term_index <= '0;
      period_position <= '0;
      period_index <= '0;
      period_end <= 1'b0;
      x_state <= seq_long ? seq_seed : {1'b0, seq_seed[6:0]};
      y_state <= y_start;
    end else begin
      step_due <= armed & replay_valid & (beats_seen == 4'(DELAY)) & (term_index < term_total);
      if (armed && replay_valid && beats_seen != 4'(DELAY)) begin
        beats_seen <= beats_seen + 4'd1;
      end
      if (step_due) begin
        term_index <= term_index + 10'(W);
        period_position <= position_after;
        period_end <= end_after;
        x_state <= x_advanced;
        y_state <= y_advanced;
        if (period_end) begin
          period_index <= period_index + 2'd1;
        end
        if (period_end && period_index == last_period) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // STEP TERMS
  // A sign flip is an inversion here, and the missing ones are added as
  // carries, so no term is negated on its own. The W terms of each lag are
  // summed one stage ahead of the 16-bit sums. Each lag has its own copy of
  // the signs and masks to keep their fan-out small.
  logic [W-1:0] lag_x_sign [LAGS];
  logic [W-1:0] lag_y_sign [LAGS];
  logic [W-1:0] lag_next [LAGS];
  logic [9:0]   terms_closed [LAGS][4];
  logic [9:0]   terms_opened [LAGS][4];
  logic         terms_valid;
  logic         terms_end;
  logic         terms_first;
  logic         terms_last;

  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (start) begin
        lag_x_sign[lag] <= seq_seed[W-1:0];
        lag_y_sign[lag] <= y_start[W-1:0];
        lag_next[lag] <= '0;
      end else if (step_due) begin
        lag_x_sign[lag] <= x_advanced[W-1:0];
        lag_y_sign[lag] <= y_advanced[W-1:0];
        lag_next[lag] <= next_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] component;
    logic [9:0] inverted;
    logic       negate;
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        logic [9:0] closed;
        logic [9:0] opened;
        closed = '0;
        opened = '0;
        for (int w = 0; w < W; w++) begin
          component = history[32 * (lag + 2 * w) + 8 * part +: 8];
          negate = (part < 2) ? lag_x_sign[lag][w] : lag_y_sign[lag][w];
          inverted = {{2{component[7]}}, component} ^ {10{negate}};
          if (lag_next[lag][w]) begin
            opened = opened + inverted + 10'(negate);
          end else begin
            closed = closed + inverted + 10'(negate);
          end
        end
        terms_closed[lag][part] <= closed;
        terms_opened[lag][part] <= opened;
      end
    end
    terms_end <= period_end;
    terms_first <= (period_index == 2'd0);
    terms_last <= (period_index == last_period);
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= step_due;
    end
  end

  // CORRELATION SUMS
  logic [15:0] sums [LAGS][4];
  logic [15:0] sums_closed [LAGS][4];

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        sums_closed[lag][part] = sums[lag][part] + {{6{terms_closed[lag][part][9]}}, terms_closed[lag][part]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        if (start) begin
          sums[lag][part] <= '0;
        end else if (terms_valid && terms_end) begin
          sums[lag][part] <= {{6{terms_opened[lag][part][9]}}, terms_opened[lag][part]};
        end else if (terms_valid) begin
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
    .load         (terms_valid & terms_end),
    .load_first   (terms_first),
    .load_last    (terms_last),
    .period_sums  (period_sums),
    .avg_log2     (avg_log2),
    .threshold    (threshold),
    .result_valid (result_valid),
    .detect       (detect),
    .peak_lag     (peak_lag)
  );

endmodule
