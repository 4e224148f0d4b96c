// Four-state power-up reset check of one lane partition at its ports.
`timescale 1ns / 1ps

module reset_sim_lane_tb;
  import wsu_pkg::*;

  localparam real CLK_NS = 0.714;
  localparam int  RESET_CYCLES = 4;       // minimum rst_n low time
  localparam int  RUN_CYCLES = 400;       // idle cycles checked after the release

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #(CLK_NS / 4.0);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // IDLE INPUTS
  logic                        cap_valid = 1'b0;
  logic [CAPTURE_BITS-1:0]     cap_data = '0;
  logic                        slot_start = 1'b0;
  logic                        restore_valid = 1'b0;
  logic [7:0]                  restore_source = '0;
  logic [STATE_BITS-1:0]       restore_state = '0;
  logic                        wb_ready = 1'b0;
  logic                        cfg_enable = 1'b0;
  logic [7:0]                  cfg_seq_taps = '0;
  logic [7:0]                  cfg_seq_seed = '0;
  logic                        cfg_seq_long = 1'b0;
  logic [1:0]                  cfg_avg_log2 = '0;
  logic [15:0]                 cfg_threshold = '0;
  logic [GAIN_BITS-1:0]        cfg_gains = '0;
  logic [15:0]                 cfg_cold_phase = '0;
  logic [15:0]                 cfg_cold_freq = '0;
  logic [13:0]                 cfg_cold_tap = '0;
  logic                        bist_select = 1'b0;
  logic                        bist_start = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  logic                        cap_ready;
  logic                        restore_ack;
  logic                        wb_valid;
  logic [7:0]                  wb_source;
  logic [STATE_BITS-1:0]       wb_state;
  logic [7:0]                  wb_status;
  logic                        stat_busy;
  logic                        stat_waiting;
  logic                        stat_slot_done;
  logic                        stat_detect;
  logic                        stat_overrun;
  logic [4:0]                  stat_peak_lag;
  logic                        bist_done;
  logic [9:0]                  bist_fail;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  wsu_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready),
    .cap_data       (cap_data),
    .slot_start     (slot_start),
    .restore_valid  (restore_valid),
    .restore_source (restore_source),
    .restore_state  (restore_state),
    .restore_ack    (restore_ack),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_source      (wb_source),
    .wb_state       (wb_state),
    .wb_status      (wb_status),
    .cfg_enable     (cfg_enable),
    .cfg_seq_taps   (cfg_seq_taps),
    .cfg_seq_seed   (cfg_seq_seed),
    .cfg_seq_long   (cfg_seq_long),
    .cfg_avg_log2   (cfg_avg_log2),
    .cfg_threshold  (cfg_threshold),
    .cfg_gains      (cfg_gains),
    .cfg_cold_phase (cfg_cold_phase),
    .cfg_cold_freq  (cfg_cold_freq),
    .cfg_cold_tap   (cfg_cold_tap),
    .stat_busy      (stat_busy),
    .stat_waiting   (stat_waiting),
    .stat_slot_done (stat_slot_done),
    .stat_detect    (stat_detect),
    .stat_overrun   (stat_overrun),
    .stat_peak_lag  (stat_peak_lag),
    .bist_select    (bist_select),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHECKED OUTPUTS
  // Every lane output is 0 after reset, so none is left out.
  localparam int OUTPUTS = 15;
  string names [OUTPUTS] = '{"cap_ready", "restore_ack", "wb_valid", "wb_source", "wb_state", "wb_status",
                             "stat_busy", "stat_waiting", "stat_slot_done", "stat_detect", "stat_overrun",
                             "stat_peak_lag", "bist_done", "bist_fail", "scan_out"};

  function automatic int unknown_bits(input logic [STATE_BITS-1:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void count_outputs(output int counts [OUTPUTS]);
    counts[0] = unknown_bits(cap_ready, 1);
    counts[1] = unknown_bits(restore_ack, 1);
    counts[2] = unknown_bits(wb_valid, 1);
    counts[3] = unknown_bits(wb_source, 8);
    counts[4] = unknown_bits(wb_state, STATE_BITS);
    counts[5] = unknown_bits(wb_status, 8);
    counts[6] = unknown_bits(stat_busy, 1);
    counts[7] = unknown_bits(stat_waiting, 1);
    counts[8] = unknown_bits(stat_slot_done, 1);
    counts[9] = unknown_bits(stat_detect, 1);
    counts[10] = unknown_bits(stat_overrun, 1);
    counts[11] = unknown_bits(stat_peak_lag, 5);
    counts[12] = unknown_bits(bist_done, 1);
    counts[13] = unknown_bits(bist_fail, 10);
    counts[14] = unknown_bits(scan_out, LANE_SCAN_CHAINS);
  endfunction

  // SEQUENCE
  // Outputs are sampled at each falling edge, from the one after edge 4 (the fourth rising edge that samples
  // rst_n low) to the end of the idle run after the release.
  int worst_bits = 0;
  int worst_cycle = -1;
  int first_bad = -1;
  int last_bad = -1;
  string worst_names = "";

  initial begin
    int counts [OUTPUTS];
    int cycle_bits;
    string cycle_names;

    rst_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle == RESET_CYCLES) begin
        #(CLK_NS / 4.0);
        rst_n = 1'b1;
      end
      if (cycle >= RESET_CYCLES) begin
        @(negedge clk);
        count_outputs(counts);
        cycle_bits = 0;
        cycle_names = "";
        for (int index = 0; index < OUTPUTS; index++) begin
          if (counts[index] > 0) begin
            cycle_bits += counts[index];
            cycle_names = {cycle_names, " ", names[index]};
          end
        end
        if (cycle_bits > 0 && first_bad < 0) begin
          first_bad = cycle;
        end
        if (cycle_bits > 0) begin
          last_bad = cycle;
        end
        if (cycle_bits > worst_bits) begin
          worst_bits = cycle_bits;
          worst_cycle = cycle;
          worst_names = cycle_names;
        end
      end
    end

    $display("RESET SIM wsu_lane: %0d cycles checked from edge %0d, rst_n low for %0d cycles", RUN_CYCLES + 1,
             RESET_CYCLES, RESET_CYCLES);
    if (worst_bits > 0) begin
      $display("RESET SIM wsu_lane: worst %0d unknown control output bits (cycle %0d:%s), cycles %0d to %0d",
               worst_bits, worst_cycle, worst_names, first_bad, last_bad);
      $error("RESET SIM FAIL wsu_lane: control outputs unknown after reset");
    end else begin
      $display("RESET SIM wsu_lane: no control output bit unknown");
      $display("RESET SIM PASS wsu_lane");
    end
    $finish;
  end

endmodule
