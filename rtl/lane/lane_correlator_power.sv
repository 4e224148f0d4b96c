// Segment powers of the 16 lags, summed over the periods, with the peak search.
module lane_correlator_power #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       start,
  input  logic [REPLAY_WIDTH-1:0]    slot_valid,
  input  logic [3*REPLAY_WIDTH-1:0]  slot_pair,
  input  logic [56*REPLAY_WIDTH-1:0] slot_magnitudes,  // slot u, lag parity r, part p at 56u + 28r + 7p
  input  logic                       slot_last,        // the last step's sums are in the slots
  input  logic [1:0]                 avg_log2,
  input  logic [15:0]                threshold,
  output logic                       result_valid,
  output logic                       detect,
  output logic [3:0]                 peak_lag
);

  localparam int W = REPLAY_WIDTH;
  localparam int LAGS = 16;
  localparam int PAIRS = LAGS / 2;

  // STAGE VALIDS
  logic [W-1:0] square_valid;
  logic [W-1:0] half_valid;
  logic [2:0]   last_delay;    // slot_last through the three stages

  always_ff @(posedge clk) begin
    if (reset || start) begin
      square_valid <= '0;
      half_valid <= '0;
      last_delay <= '0;
    end else begin
      square_valid <= slot_valid;
      half_valid <= square_valid;
      last_delay <= {last_delay[1:0], slot_last};
    end
  end

  // PAIR INDICES
  logic [2:0] square_pair [W];
  logic [2:0] half_pair [W];

  always_ff @(posedge clk) begin
    for (int u = 0; u < W; u++) begin
      square_pair[u] <= slot_pair[3 * u +: 3];
      half_pair[u] <= square_pair[u];
    end
  end

  // SQUARES
  // With m = 16a + b, m^2 / 8 = 32 aa + 4 ab + bb / 8, where a has three bits
  // and b four, so the products are small enough to share a stage with the
  // one addition.
  logic [9:0] square [W][8];

  always_ff @(posedge clk) begin
    logic [2:0] high;
    logic [3:0] low;
    logic [7:0] low_square;
    for (int u = 0; u < W; u++) begin
      for (int k = 0; k < 8; k++) begin
        high = slot_magnitudes[56 * u + 7 * k + 4 +: 3];
        low = slot_magnitudes[56 * u + 7 * k +: 4];
        low_square = low * low;
        square[u][k] <= {5'(high * high), low_square[7:3]} + {2'd0, 6'(high * low), 2'd0};
      end
    end
  end

  // LAG ENERGIES
  // Parts 0 and 1 are the X polarization, 2 and 3 the Y.
  logic [10:0] half [W][2][2];
  logic [11:0] energy [W][2];

  always_ff @(posedge clk) begin
    for (int u = 0; u < W; u++) begin
      for (int r = 0; r < 2; r++) begin
        for (int polarization = 0; polarization < 2; polarization++) begin
          half[u][r][polarization] <= 11'(square[u][4 * r + 2 * polarization])
                                    + 11'(square[u][4 * r + 2 * polarization + 1]);
        end
        energy[u][r] <= 12'(half[u][r][0]) + 12'(half[u][r][1]);
      end
    end
  end

  // POWER SUMS
  // Pair m always arrives in slot m mod W. Each lag clears from its own copy
  // of the start, a cycle later, when nothing can arrive yet.
  logic [PAIRS-1:0] energy_arrived;
  logic [LAGS-1:0]  power_clear;
  logic [16:0]      power [LAGS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < PAIRS; m++) begin
      energy_arrived[m] <= half_valid[m % W] && half_pair[m % W] == 3'(m) && !start && !reset;
    end
    power_clear <= {LAGS{start}};
  end

  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      power[lag] <= (power[lag] & {17{~power_clear[lag]}}) + 17'(energy[(lag / 2) % W][lag % 2] & {12{energy_arrived[lag / 2]}});
    end
  end

  // AVERAGE AND PEAK
  // The scan starts once the last step's powers are in. Q fits 16 bits
  // because K x L is at most 625.
  logic        scanning;
  logic [3:0]  scan_lag;
  logic [16:0] scan_power;
  logic        reduced_valid;
  logic [3:0]  reduced_lag;
  logic [15:0] reduced;
  logic [15:0] peak_power;
  logic        take_peak;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      scanning <= 1'b0;
      scan_lag <= '0;
    end else if (last_delay[2]) begin
      scanning <= 1'b1;
      scan_lag <= '0;
    end else if (scanning) begin
      scanning <= scan_lag != 4'd15;
      scan_lag <= scan_lag + 4'd1;
    end
  end

  assign scan_power = power[scan_lag] >> avg_log2;

  always_ff @(posedge clk) begin
    reduced <= scan_power[15:0];
    reduced_lag <= scan_lag;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= scanning;
    end
  end

  assign take_peak = (reduced_lag == 4'd0) || (reduced > peak_power);

  // The threshold is compared in the cycle after the last lag, from the
  // registered peak.
  logic compare_due;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      compare_due <= 1'b0;
      result_valid <= 1'b0;
      detect <= 1'b0;
      peak_lag <= '0;
      peak_power <= '0;
    end else begin
      compare_due <= reduced_valid && reduced_lag == 4'd15;
      if (reduced_valid && take_peak) begin
        peak_lag <= reduced_lag;
        peak_power <= reduced;
      end
      if (compare_due) begin
        result_valid <= 1'b1;
        detect <= peak_power >= threshold;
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

  assert property (@(posedge clk) disable iff (reset || !reset_seen) scanning |-> !scan_power[16]);

endmodule
