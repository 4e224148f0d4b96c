// Four-state power-up reset check of the top level at its ports.
`timescale 1ns / 1ps

module reset_sim_top_tb;
  import wsu_pkg::*;

  localparam real CLK_NS = 0.714;
  localparam real HCLK_NS = 2.857;
  localparam real TCK_NS = 20.0;
  localparam real CORE_RESET_NS = 200.0;     // 281 clk cycles
  localparam real FABRIC_RESET_NS = 28.6;    // 10 hclk cycles
  localparam real TAP_RESET_NS = 180.0;      // 9 tck cycles
  localparam real SBUS_FLUSH_NS = 4 * CLK_NS; // sbus_in_valid low for 3 cycles
  localparam real RUN_NS = 800.0;            // idle run checked after the last release

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #(CLK_NS / 4.0);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_NS / 3.0);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #(TCK_NS / 5.0);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  // RESETS
  // Every reset is low from time 0 and rises once it has been low for its stated minimum.
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
  end

  initial begin
    #(TAP_RESET_NS);
    trst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  end

  // IDLE INPUTS
  // sbus_in_valid is held low from time 0, which the bus needs for 3 cycles before its output valid is known.
  logic                       lane0_cap_valid = 1'b0;
  logic [CAPTURE_BITS-1:0]    lane0_cap_data = '0;
  logic                       lane1_cap_valid = 1'b0;
  logic [CAPTURE_BITS-1:0]    lane1_cap_data = '0;
  logic                       lane2_cap_valid = 1'b0;
  logic [CAPTURE_BITS-1:0]    lane2_cap_data = '0;
  logic                       lane3_cap_valid = 1'b0;
  logic [CAPTURE_BITS-1:0]    lane3_cap_data = '0;
  logic                       slot_strobe = 1'b0;
  logic [7:0]                 slot_index = '0;
  logic                       sbus_in_valid = 1'b0;
  logic [SBUS_BITS-1:0]       sbus_in_data = '0;
  logic                       hsel = 1'b0;
  logic [15:0]                haddr = '0;
  logic [1:0]                 htrans = '0;
  logic                       hwrite = 1'b0;
  logic [2:0]                 hsize = 3'd2;
  logic [31:0]                hwdata = '0;
  logic                       hready = 1'b1;
  logic                       tms = 1'b0;
  logic                       tdi = 1'b0;
  logic                       test_mode = 1'b0;
  logic                       scan_en = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  logic                       lane0_cap_ready;
  logic                       lane1_cap_ready;
  logic                       lane2_cap_ready;
  logic                       lane3_cap_ready;
  logic                       sbus_out_valid;
  logic [SBUS_BITS-1:0]       sbus_out_data;
  logic                       hreadyout;
  logic [31:0]                hrdata;
  logic                       hresp;
  logic                       irq;
  logic                       tdo;
  logic                       tdo_oe;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  kakisa_wsu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane0_cap_valid (lane0_cap_valid),
    .lane0_cap_ready (lane0_cap_ready),
    .lane0_cap_data  (lane0_cap_data),
    .lane1_cap_valid (lane1_cap_valid),
    .lane1_cap_ready (lane1_cap_ready),
    .lane1_cap_data  (lane1_cap_data),
    .lane2_cap_valid (lane2_cap_valid),
    .lane2_cap_ready (lane2_cap_ready),
    .lane2_cap_data  (lane2_cap_data),
    .lane3_cap_valid (lane3_cap_valid),
    .lane3_cap_ready (lane3_cap_ready),
    .lane3_cap_data  (lane3_cap_data),
    .slot_strobe     (slot_strobe),
    .slot_index      (slot_index),
    .sbus_in_valid   (sbus_in_valid),
    .sbus_in_data    (sbus_in_data),
    .sbus_out_valid  (sbus_out_valid),
    .sbus_out_data   (sbus_out_data),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .irq             (irq),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_oe          (tdo_oe),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHECKED OUTPUTS
  // sbus_out_data is left out: it holds the last valid beat, and none has passed since power-up.
  localparam int OUTPUTS = 12;
  string names [OUTPUTS] = '{"lane0_cap_ready", "lane1_cap_ready", "lane2_cap_ready", "lane3_cap_ready",
                             "sbus_out_valid", "hreadyout", "hrdata", "hresp", "irq", "tdo", "tdo_oe",
                             "scan_out"};

  function automatic int unknown_bits(input logic [ALL_SCAN_CHAINS-1:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Each output is checked from the end of the minimum reset of the domain that drives it.
  real start_ns [OUTPUTS] = '{CORE_RESET_NS, CORE_RESET_NS, CORE_RESET_NS, CORE_RESET_NS, SBUS_FLUSH_NS,
                              FABRIC_RESET_NS, FABRIC_RESET_NS, FABRIC_RESET_NS, FABRIC_RESET_NS,
                              TAP_RESET_NS, TAP_RESET_NS, CORE_RESET_NS};

  function automatic void count_outputs(output int counts [OUTPUTS]);
    counts[0] = unknown_bits(lane0_cap_ready, 1);
    counts[1] = unknown_bits(lane1_cap_ready, 1);
    counts[2] = unknown_bits(lane2_cap_ready, 1);
    counts[3] = unknown_bits(lane3_cap_ready, 1);
    counts[4] = unknown_bits(sbus_out_valid, 1);
    counts[5] = unknown_bits(hreadyout, 1);
    counts[6] = unknown_bits(hrdata, 32);
    counts[7] = unknown_bits(hresp, 1);
    counts[8] = unknown_bits(irq, 1);
    counts[9] = unknown_bits(tdo, 1);
    counts[10] = unknown_bits(tdo_oe, 1);
    counts[11] = unknown_bits(scan_out, ALL_SCAN_CHAINS);
  endfunction

  // SEQUENCE
  // Outputs are sampled at every falling clk edge.
  int samples = 0;
  int worst_bits = 0;
  real worst_ns = -1.0;
  real first_bad_ns = -1.0;
  real last_bad_ns = -1.0;
  string worst_names = "";

  initial begin
    int counts [OUTPUTS];
    int sample_bits;
    string sample_names;

    #(SBUS_FLUSH_NS);
    while ($realtime < CORE_RESET_NS + RUN_NS) begin
      @(negedge clk);
      count_outputs(counts);
      samples++;
      sample_bits = 0;
      sample_names = "";
      for (int index = 0; index < OUTPUTS; index++) begin
        if (counts[index] > 0 && $realtime >= start_ns[index]) begin
          sample_bits += counts[index];
          sample_names = {sample_names, " ", names[index]};
        end
      end
      if (sample_bits > 0 && first_bad_ns < 0.0) begin
        first_bad_ns = $realtime;
      end
      if (sample_bits > 0) begin
        last_bad_ns = $realtime;
      end
      if (sample_bits > worst_bits) begin
        worst_bits = sample_bits;
        worst_ns = $realtime;
        worst_names = sample_names;
      end
    end

    $display("RESET SIM kakisa_wsu: %0d samples to %.1f ns, core from %.1f ns, fabric from %.1f ns, TAP from %.1f ns",
             samples, $realtime, CORE_RESET_NS, FABRIC_RESET_NS, TAP_RESET_NS);
    if (worst_bits > 0) begin
      $display("RESET SIM kakisa_wsu: worst %0d unknown control output bits (%.1f ns:%s), %.1f ns to %.1f ns",
               worst_bits, worst_ns, worst_names, first_bad_ns, last_bad_ns);
      $error("RESET SIM FAIL kakisa_wsu: control outputs unknown after reset");
    end else begin
      $display("RESET SIM kakisa_wsu: no control output bit unknown");
      $display("RESET SIM PASS kakisa_wsu");
    end
    $finish;
  end

endmodule
