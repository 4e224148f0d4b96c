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
  logic        magnitude_valid;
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
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [3:0]  product_lag;
  logic [13:0] product_high [4];
  logic [14:0] product_cross [4];
  logic [15:0] product_low [4];

  always_ff @(posedge clk) begin
    product_first <= magnitude_first;
    product_last <= magnitude_last;
    product_lag <= magnitude_lag;
    for (int part = 0; part < 4; part++) begin
      product_high[part] <= magnitude[part][14:8] * magnitude[part][14:8];
      product_cross[part] <= magnitude[part][14:8] * magnitude[part][7:0];
      product_low[part] <= magnitude[part][7:0] * magnitude[part][7:0];
    end
  end

  // SQUARES
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [3:0]  square_lag;
  logic [29:0] square [4];

  always_ff @(posedge clk) begin
    square_first <= product_first;
    square_last <= product_last;
    square_lag <= product_lag;
    for (int part = 0; part < 4; part++) begin
      square[part] <= {product_high[part], 16'd0} + {6'd0, product_cross[part], 9'd0} + {14'd0, product_low[part]};
    end
  end

  // PERIOD POWER
  logic        energy_valid;
  logic        energy_first;
  logic        energy_last;
  logic [3:0]  energy_lag;
  logic [31:0] energy;

  always_ff @(posedge clk) begin
    energy_first <= square_first;
    energy_last <= square_last;
    energy_lag <= square_lag;
    energy <= 32'(square[0]) + 32'(square[1]) + 32'(square[2]) + 32'(square[3]);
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

  always_ff @(posedge clk) begin
    if (reset || start) begin
      magnitude_valid <= 1'b0;
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      magnitude_valid <= drain_left != 5'd0;
      product_valid <= magnitude_valid;
      square_valid <= product_valid;
      energy_valid <= square_valid;
      total_valid <= energy_valid & energy_last;
    end
  end

  // AVERAGE AND PEAK
  logic [15:0] peak_power;
  logic [33:0] average;
  logic [15:0] reduced;
  logic        take_peak;

  assign average = total >> avg_log2;
  assign reduced = (average[33:32] != 2'd0) ? 16'hFFFF : average[31:16];
  assign take_peak = (total_lag == 4'd0) || (reduced > peak_power);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      result_valid <= 1'b0;
      detect <= 1'b0;
      peak_lag <= '0;
      peak_power <= '0;
    end else if (total_valid) begin
      if (take_peak) begin
        peak_lag <= total_lag;
        peak_power <= reduced;
      end
      if (total_lag == 4'd15) begin
        result_valid <= 1'b1;
        detect <= (take_peak ? reduced : peak_power) >= threshold;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) load |-> drain_left == 5'd0);

endmodule
