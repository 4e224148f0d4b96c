// Preamble correlator: sign-select segment sums of both polarizations at 16 lags.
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
  localparam int PAIRS = LAGS / 2;
  localparam int SEGMENT = 16;
  localparam bit ALIGNED = (SEGMENT % W) == 0;
  localparam int PRIOR = ALIGNED ? W - 1 : 0;      // symbols kept from the previous beat
  localparam bit TERM_STAGE = W > 2;               // three terms and a sum exceed one stage

  // Pair m works on the symbols DELAY(m) behind the first symbol of the beat.
  // Where a segment is a whole number of beats, the delay is rounded up to a
  // whole beat, so every segment of every pair ends on the last term of a
  // step. Otherwise a step can hold the end of one segment and the start of
  // the next, and the terms after the end are held as the tail.
  function automatic int delay(input int m);
    delay = ALIGNED ? W * ((m + W - 1) / W) : m;
  endfunction

  localparam int BEHIND = delay(PAIRS - 1);
  localparam int LINE = BEHIND + W;                // symbol positions in view during a step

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

  assign length = seq_long ? 8'd255 : 8'd127;
  assign term_total = 10'(length) << avg_log2;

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

  // PASS START
  // The sequencer's start is registered here, in two copies that split its
  // wide fan-out, one for the sums and one for the power stage. Everything
  // in this unit follows one cycle after the port.
  logic pass_start;
  logic power_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_start <= 1'b0;
      power_start <= 1'b0;
    end else begin
      pass_start <= start;
      power_start <= start;
    end
  end

  // STEP CONTROL
  // The lines hold the signs and segment flags of the positions in view for
  // the next beat, entry k for position t - BEHIND + k, where t is the
  // beat's first symbol. The step that brings the last pair to K x L is the
  // last one.
  logic            armed;
  logic            take;
  logic            step_due;
  logic [9:0]      position;
  logic [7:0]      x_state;
  logic [7:0]      y_state;
  logic [LINE-1:0] x_line;
  logic [LINE-1:0] y_line;
  logic [LINE-1:0] valid_line;
  logic [LINE-1:0] end_line;
  logic            last_beat;
  logic [7:0]      x_advanced;
  logic [7:0]      y_advanced;
  logic [9:0]      position_next;

  assign take = armed & replay_valid;
  assign position_next = position + 10'(W);
  assign last_beat = (11'(position) + 11'(W)) >= (11'(term_total) + 11'(BEHIND));

  always_comb begin
    x_advanced = x_state;
    y_advanced = y_state;
    for (int w = 0; w < W; w++) begin
      x_advanced = lfsr_step(x_advanced, seq_taps, seq_long);
      y_advanced = lfsr_step(y_advanced, seq_taps, seq_long);
    end
  end

  always_ff @(posedge clk) begin
    logic [9:0] lead;
    if (reset) begin
      armed <= 1'b0;
      step_due <= 1'b0;
      position <= '0;
      x_state <= '0;
      y_state <= '0;
      x_line <= '0;
      y_line <= '0;
      valid_line <= '0;
      end_line <= '0;
    end else if (pass_start) begin
      armed <= 1'b1;
      step_due <= 1'b0;
      position <= '0;
      x_state <= seq_long ? seq_seed : {1'b0, seq_seed[6:0]};
      y_state <= y_start;
      x_line <= {seq_seed[W-1:0], BEHIND'(0)};
      y_line <= {y_start[W-1:0], BEHIND'(0)};
      valid_line <= {{W{1'b1}}, BEHIND'(0)};
      end_line <= '0;
    end else begin
      step_due <= take;
      if (take) begin
        position <= position_next;
        x_state <= x_advanced;
        y_state <= y_advanced;
        x_line <= {x_advanced[W-1:0], x_line[LINE-1:W]};
        y_line <= {y_advanced[W-1:0], y_line[LINE-1:W]};
        valid_line <= valid_line >> W;
        end_line <= end_line >> W;
        for (int w = 0; w < W; w++) begin
          lead = position_next + 10'(w);
          valid_line[BEHIND + w] <= lead < term_total;
          end_line[BEHIND + w] <= (lead < term_total) && ((lead[3:0] == 4'hF) || (lead == term_total - 10'd1));
        end
        if (last_beat) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // BEAT REGISTERS
  // The sums take the upper seven bits of each component. Each value is kept
  // with its negation, so a sign-selected term is a plain choice between the
  // two. The negation of -64 is taken as 63, so a segment sum fits 11 bits.
  // The prior symbols are the last ones of the previous beat.
  logic [6:0] beat_plus [2*W][4];
  logic [6:0] beat_minus [2*W][4];
  logic [6:0] prior_plus [2*W][4];
  logic [6:0] prior_minus [2*W][4];

  always_ff @(posedge clk) begin
    logic [6:0] value;
    for (int sample = 0; sample < 2 * W; sample++) begin
      for (int part = 0; part < 4; part++) begin
        value = replay_data[32 * sample + 8 * part + 1 +: 7];
        beat_plus[sample][part] <= value;
        beat_minus[sample][part] <= (value == 7'h40) ? 7'h3F : -value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_due) begin
      for (int sample = 0; sample < 2 * PRIOR; sample++) begin
        prior_plus[sample] <= beat_plus[2 * (W - PRIOR) + sample];
        prior_minus[sample] <= beat_minus[2 * (W - PRIOR) + sample];
      end
    end
  end

  // PAIR SELECTS
  // Each pair has its own registered selects. They are zero in a cycle
  // without a step, so the sums then hold. A head term goes into the pair's
  // sums, a tail term into the next segment.
  logic [W-1:0]     head_x_plus [PAIRS];
  logic [W-1:0]     head_x_minus [PAIRS];
  logic [W-1:0]     head_y_plus [PAIRS];
  logic [W-1:0]     head_y_minus [PAIRS];
  logic [W-1:0]     tail_x_plus [PAIRS];
  logic [W-1:0]     tail_x_minus [PAIRS];
  logic [W-1:0]     tail_y_plus [PAIRS];
  logic [W-1:0]     tail_y_minus [PAIRS];
  logic [PAIRS-1:0] pair_closing;
  logic             step_last;

  always_ff @(posedge clk) begin
    logic ended;
    logic valid;
    logic x_sign;
    logic y_sign;
    for (int m = 0; m < PAIRS; m++) begin
      ended = 1'b0;
      for (int w = 0; w < W; w++) begin
        valid = take & ~pass_start & valid_line[BEHIND - delay(m) + w];
        x_sign = x_line[BEHIND - delay(m) + w];
        y_sign = y_line[BEHIND - delay(m) + w];
        head_x_plus[m][w] <= valid & ~ended & ~x_sign;
        head_x_minus[m][w] <= valid & ~ended & x_sign;
        head_y_plus[m][w] <= valid & ~ended & ~y_sign;
        head_y_minus[m][w] <= valid & ~ended & y_sign;
        if (!ALIGNED && w > 0) begin
          tail_x_plus[m][w] <= valid & ended & ~x_sign;
          tail_x_minus[m][w] <= valid & ended & x_sign;
          tail_y_plus[m][w] <= valid & ended & ~y_sign;
          tail_y_minus[m][w] <= valid & ended & y_sign;
        end
        ended = ended | (valid & end_line[BEHIND - delay(m) + w]);
      end
      pair_closing[m] <= ended;
    end
    step_last <= take & ~pass_start & last_beat;
  end

  // STEP TERMS
  logic [10:0] head_terms [LAGS][4];
  logic [10:0] tail_terms [LAGS][4];

  always_comb begin
    int          symbol;
    logic [6:0]  plus;
    logic [6:0]  minus;
    logic        take_plus;
    logic        take_minus;
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        head_terms[lag][part] = '0;
        tail_terms[lag][part] = '0;
        for (int w = 0; w < W; w++) begin
          symbol = PRIOR + w - (delay(lag / 2) - lag / 2);
          if (symbol < PRIOR) begin
            plus = prior_plus[2 * symbol + lag % 2][part];
            minus = prior_minus[2 * symbol + lag % 2][part];
          end else begin
            plus = beat_plus[2 * (symbol - PRIOR) + lag % 2][part];
            minus = beat_minus[2 * (symbol - PRIOR) + lag % 2][part];
          end
          take_plus = (part < 2) ? head_x_plus[lag / 2][w] : head_y_plus[lag / 2][w];
          take_minus = (part < 2) ? head_x_minus[lag / 2][w] : head_y_minus[lag / 2][w];
          head_terms[lag][part] = head_terms[lag][part] + 11'(signed'((plus & {7{take_plus}}) | (minus & {7{take_minus}})));
          if (!ALIGNED && w > 0) begin
            take_plus = (part < 2) ? tail_x_plus[lag / 2][w] : tail_y_plus[lag / 2][w];
            take_minus = (part < 2) ? tail_x_minus[lag / 2][w] : tail_y_minus[lag / 2][w];
            tail_terms[lag][part] = tail_terms[lag][part] + 11'(signed'((plus & {7{take_plus}}) | (minus & {7{take_minus}})));
          end
        end
      end
    end
  end

  // TERM STAGE
  logic [PAIRS-1:0] add_closing;
  logic             add_last;
  logic [10:0]      add_head [LAGS][4];
  logic [10:0]      add_tail [LAGS][4];

  if (TERM_STAGE) begin : g_term_stage
    always_ff @(posedge clk) begin
      add_head <= head_terms;
      add_tail <= tail_terms;
    end

    always_ff @(posedge clk) begin
      if (reset || pass_start) begin
        add_closing <= '0;
        add_last <= 1'b0;
      end else begin
        add_closing <= pair_closing;
        add_last <= step_last;
      end
    end
  end else begin : g_no_term_stage
    assign add_closing = pair_closing;
    assign add_last = step_last;
    assign add_head = head_terms;
    assign add_tail = tail_terms;
  end

  // SEGMENT SUMS
  // A finished sum stays one cycle, for the slots to take, while the pair
  // starts its next segment from the held tail. A pass start restarts every
  // pair from zero a cycle later. The correlator is never armed at a start
  // (checked below), so no terms arrive until then.
  logic [10:0]      sums [LAGS][4];
  logic [7:0]       tail_hold [LAGS][4];
  logic [LAGS-1:0]  finished;      // a copy for each lag of the pair's flags, for fan-out
  logic [LAGS-1:0]  restart;

  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      if (reset || pass_start) begin
        finished[lag] <= 1'b0;
        restart[lag] <= 1'b1;
      end else begin
        finished[lag] <= add_closing[lag / 2];
        restart[lag] <= add_closing[lag / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] base;
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int part = 0; part < 4; part++) begin
        if (!restart[lag]) begin
          base = sums[lag][part];
        end else if (!ALIGNED && finished[lag]) begin
          base = 11'(signed'(tail_hold[lag][part]));
        end else begin
          base = '0;
        end
        sums[lag][part] <= base + add_head[lag][part];
        if (!ALIGNED) begin
          tail_hold[lag][part] <= add_tail[lag][part][7:0];
        end
      end
    end
  end

  // CLOSING SLOTS
  // Pairs finish in turn, at most W in a cycle and never two with the same
  // index mod W, so slot u carries the finished pair whose index is u mod W.
  // The slot keeps the magnitude of each sum less its low four bits.
  logic [W-1:0]    slot_valid;
  logic [3*W-1:0]  slot_pair;
  logic [56*W-1:0] slot_magnitudes;   // slot u, lag parity r, part p at 56u + 28r + 7p
  logic            last_added;
  logic            slot_last;

  always_ff @(posedge clk) begin
    logic [10:0] sum_pick;
    for (int u = 0; u < W; u++) begin
      for (int r = 0; r < 2; r++) begin
        for (int part = 0; part < 4; part++) begin
          sum_pick = '0;
          for (int m = u; m < PAIRS; m += W) begin
            sum_pick = sum_pick | (sums[2 * m + r][part] & {11{finished[2 * m + r]}});
          end
          if (sum_pick[10]) begin
            slot_magnitudes[56 * u + 28 * r + 7 * part +: 7] <= {1'b0, ~sum_pick[9:4]} + 7'(sum_pick[3:0] == 4'd0);
          end else begin
            slot_magnitudes[56 * u + 28 * r + 7 * part +: 7] <= {1'b0, sum_pick[9:4]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] pair_pick;
    logic       any_pick;
    for (int u = 0; u < W; u++) begin
      pair_pick = '0;
      any_pick = 1'b0;
      for (int m = u; m < PAIRS; m += W) begin
        pair_pick = pair_pick | (3'(m) & {3{finished[2 * m]}});
        any_pick = any_pick | finished[2 * m];
      end
      slot_pair[3 * u +: 3] <= pair_pick;
      if (reset || pass_start) begin
        slot_valid[u] <= 1'b0;
      end else begin
        slot_valid[u] <= any_pick;
      end
    end
    if (reset || pass_start) begin
      last_added <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      last_added <= add_last;
      slot_last <= last_added;
    end
  end

  // POWER, AVERAGE AND PEAK
  lane_correlator_power #(
    .REPLAY_WIDTH (W)
  ) u_power (
    .clk             (clk),
    .reset           (reset),
    .start           (power_start),
    .slot_valid      (slot_valid),
    .slot_pair       (slot_pair),
    .slot_magnitudes (slot_magnitudes),
    .slot_last       (slot_last),
    .avg_log2        (avg_log2),
    .threshold       (threshold),
    .result_valid    (result_valid),
    .detect          (detect),
    .peak_lag        (peak_lag)
  );

  // CHECKS
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) start |-> !armed && !replay_valid);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) start |=> !replay_valid);

  for (genvar u = 0; u < W; u++) begin : g_slot_checks
    logic [PAIRS-1:0] slot_members;

    always_comb begin
      slot_members = '0;
      for (int m = u; m < PAIRS; m += W) begin
        slot_members[m] = 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (reset || !reset_seen) $onehot0(add_closing & slot_members));
  end

endmodule
