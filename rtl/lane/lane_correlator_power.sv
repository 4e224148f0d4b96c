// Correlation power of the 16 lags, averaged over the periods, with the peak search.
module lane_correlator_power (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             load,          // one period's sums are complete
  input  logic             load_first,
  input  logic             load_last,
  input  logic [1023:0]    period_sums,   // lag l, part p at 64l + 16p
  input  logic [1:0]       avg_log2,
  input  logic [15:0]      threshold,
  output logic             result_valid,
  output logic             detect,
  output logic [3:0]       peak_lag
);

  localparam int LAGS = 16;

  // PERIOD SNAPSHOT
  // The lags leave the snapshot one a cycle, so four squarers serve all 16.
  logic [1023:0] snapshot;
  logic [4:0]    drain_left;
  logic [3:0]    drain_lag;
  logic          snapshot_first;
  logic          snapshot_last;

  always_ff @(posedge clk) begin
    if (load) begin
      snapshot <= period_sums;
    end else if (drain_left != 5'd0) begin
      snapshot <= {64'd0, snapshot[1023:64]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      drain_left <= '0;
      drain_lag <= '0;
      snapshot_first <= 1'b0;
      snapshot_last <= 1'b0;
    end else if (load) begin
      drain_left <= 5'd16;
      drain_lag <= '0;
      snapshot_first <= load_first;
      snapshot_last <= load_last;
    end else if (drain_left != 5'd0) begin
      drain_left <= drain_left - 5'd1;
      drain_lag <= drain_lag + 4'd1;
    end
  end

  // MAGNITUDES
  logic [6:0]  stage_valid;  // magnitude to energy
  logic        energy_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [3:0]  magnitude_lag;
  logic [14:0] magnitude [4];

  always_ff @(posedge clk) begin
    magnitude_first <= snapshot_first;
    magnitude_last <= snapshot_last;
    magnitude_lag <= drain_lag;
    for (int part = 0; part < 4; part++) begin
      if (snapshot[16 * part + 15]) begin
        magnitude[part] <= 15'(-snapshot[16 * part +: 16]);
      end else begin
        magnitude[part] <= snapshot[16 * part +: 15];
      end
    end
  end

  // PARTIAL PRODUCTS
  // The magnitude is cut into three 5-bit digits so that each product fits a
  // stage: m^2 = aa 2^20 + 2ab 2^15 + (bb + 2ac) 2^10 + 2bc 2^5 + cc.
  logic       product_first;
  logic       product_last;
  logic [3:0] product_lag;
  logic [9:0] product_aa [4];
  logic [9:0] product_bb [4];
  logic [9:0] product_cc [4];
  logic [9:0] product_ab [4];
  logic [9:0] product_ac [4];
  logic [9:0] product_bc [4];

  always_ff @(posedge clk) begin
    product_first <= magnitude_first;
    product_last <= magnitude_last;
    product_lag <= magnitude_lag;
    for (int part = 0; part < 4; part++) begin
      product_aa[part] <= magnitude[part][14:10] * magnitude[part][14:10];
      product_bb[part] <= magnitude[part][9:5] * magnitude[part][9:5];
      product_cc[part] <= magnitude[part][4:0] * magnitude[part][4:0];
      product_ab[part] <= magnitude[part][14:10] * magnitude[part][9:5];
      product_ac[part] <= magnitude[part][14:10] * magnitude[part][4:0];
      product_bc[part] <= magnitude[part][9:5] * magnitude[part][4:0];
    end
  end

  // SQUARES
  // Every stage below adds two numbers at most.
  logic        partial_first;
  logic        partial_last;
  logic [3:0]  partial_lag;
  logic [29:0] partial_high [4];
  logic [20:0] partial_middle [4];
  logic [9:0]  partial_low [4];

  always_ff @(posedge clk) begin
    partial_first <= product_first;
    partial_last <= product_last;
    partial_lag <= product_lag;
    for (int part = 0; part < 4; part++) begin
      partial_high[part] <= {product_aa[part], product_bb[part], 10'd0} + {4'd0, product_ab[part], 16'd0};
      partial_middle[part] <= {product_ac[part], 11'd0} + {5'd0, product_bc[part], 6'd0};
      partial_low[part] <= product_cc[part];
    end
  end

  logic        lower_first;
  logic        lower_last;
  logic [3:0]  lower_lag;
  logic [29:0] lower_high [4];
  logic [21:0] lower_sum [4];

  always_ff @(posedge clk) begin
    lower_first <= partial_first;
    lower_last <= partial_last;
    lower_lag <= partial_lag;
    for (int part = 0; part < 4; part++) begin
      lower_high[part] <= partial_high[part];
      lower_sum[part] <= 22'(partial_middle[part]) + 22'(partial_low[part]);
    end
  end

  logic        square_first;
  logic        square_last;
  logic [3:0]  square_lag;
  logic [29:0] square [4];

  always_ff @(posedge clk) begin
    square_first <= lower_first;
    square_last <= lower_last;
    square_lag <= lower_lag;
    for (int part = 0; part < 4; part++) begin
      square[part] <= lower_high[part] + 30'(lower_sum[part]);
    end
  end

  // PERIOD POWER
  logic        pair_first;
  logic        pair_last;
  logic [3:0]  pair_lag;
  logic [30:0] pair_x;
  logic [30:0] pair_y;
  logic        energy_first;
  logic        energy_last;
  logic [3:0]  energy_lag;
  logic [31:0] energy;

  always_ff @(posedge clk) begin
    pair_first <= square_first;
    pair_last <= square_last;
    pair_lag <= square_lag;
    pair_x <= 31'(square[0]) + 31'(square[1]);
    pair_y <= 31'(square[2]) + 31'(square[3]);
    energy_first <= pair_first;
    energy_last <= pair_last;
    energy_lag <= pair_lag;
    energy <= 32'(pair_x) + 32'(pair_y);
  end

  // POWER SUM OVER THE PERIODS
  // The sums rotate through a 16-deep register, one lag for each energy value.
  logic [33:0] power_sum [LAGS];
  logic [33:0] power_next;
  logic        total_valid;
  logic [3:0]  total_lag;
  logic [33:0] total;

  assign power_next = (energy_first ? 34'd0 : power_sum[0]) + 34'(energy);

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      for (int lag = 0; lag < LAGS - 1; lag++) begin
        power_sum[lag] <= power_sum[lag + 1];
      end
      power_sum[LAGS - 1] <= power_next;
    end
    total <= power_next;
    total_lag <= energy_lag;
  end

  // STAGE VALIDS
  assign energy_valid = stage_valid[6];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      stage_valid <= '0;
      total_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], drain_left != 5'd0};
      total_valid <= energy_valid & energy_last;
    end
  end

  // AVERAGE AND PEAK
  logic [33:0] average;
  logic        reduced_valid;
  logic [3:0]  reduced_lag;
  logic [15:0] reduced;
  logic [15:0] peak_power;
  logic        take_peak;

  assign average = total >> avg_log2;

  always_ff @(posedge clk) begin
    reduced <= (average[33:32] != 2'd0) ? 16'hFFFF : average[31:16];
    reduced_lag <= total_lag;
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= total_valid;
    end
  end

  assign take_peak = (reduced_lag == 4'd0) || (reduced > peak_power);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      result_valid <= 1'b0;
      detect <= 1'b0;
      peak_lag <= '0;
      peak_power <= '0;
    end else if (reduced_valid) begin
      if (take_peak) begin
        peak_lag <= reduced_lag;
        peak_power <= reduced;
      end
      if (reduced_lag == 4'd15) begin
        result_valid <= 1'b1;
        detect <= (take_peak ? reduced : peak_power) >= threshold;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) load |-> drain_left == 5'd0);

endmodule
