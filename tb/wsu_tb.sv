// Self-checking top-level testbench of the warm-start unit.
`timescale 1ns / 1ps

`include "wsu_tb_pkg.sv"
`include "wsu_tb_ahb.sv"
`include "wsu_tb_tap.sv"
`include "wsu_tb_sbus.sv"
`include "wsu_tb_capture.sv"

module wsu_tb;
  import wsu_tb_pkg::*;

  localparam int LANES = 4;
  localparam int SBUS_BITS = 960;
  localparam int SCAN_CHAINS = 152;

  // CLOCKS
  real clk_period_ns = 0.714;
  real hclk_period_ns = 2.857;
  real tck_period_ns = 20.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b1;

  // RESETS
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  // CAPTURE AND SLOT
  logic                 cap_valid [LANES];
  logic                 cap_ready [LANES];
  logic [BEAT_BITS-1:0] cap_data [LANES];
  logic                 slot_strobe = 1'b0;
  logic [7:0]           slot_index = '0;

  // SOFT-BIT BUS
  logic                 sbus_in_valid;
  logic [SBUS_BITS-1:0] sbus_in_data;
  logic                 sbus_out_valid;
  logic [SBUS_BITS-1:0] sbus_out_data;

  // AHB-LITE
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  // TAP
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_oe;

  // SCAN
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  string test_name = "workload";
  int seed = 1;
  longint core_cycles = 0;

  // CLOCK GENERATION
  // Each clock starts at its own random phase, so the three are unrelated.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    void'($value$plusargs("tck_ns=%f", tck_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
  end

  initial begin
    #0.001;
    #($urandom_range(1000, 0) * clk_period_ns / 1000.0);
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.001;
    #($urandom_range(1000, 0) * hclk_period_ns / 1000.0);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // TCK stops only while low, as a board tester leaves it
  initial begin
    #0.001;
    #($urandom_range(1000, 0) * tck_period_ns / 1000.0);
    forever begin
      #(tck_period_ns / 2.0);
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  // DESIGN
  kakisa_wsu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane0_cap_valid (cap_valid[0]),
    .lane0_cap_ready (cap_ready[0]),
    .lane0_cap_data  (cap_data[0]),
    .lane1_cap_valid (cap_valid[1]),
    .lane1_cap_ready (cap_ready[1]),
    .lane1_cap_data  (cap_data[1]),
    .lane2_cap_valid (cap_valid[2]),
    .lane2_cap_ready (cap_ready[2]),
    .lane2_cap_data  (cap_data[2]),
    .lane3_cap_valid (cap_valid[3]),
    .lane3_cap_ready (cap_ready[3]),
    .lane3_cap_data  (cap_data[3]),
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

  // DRIVERS
  wsu_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  wsu_tb_tap tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_oe (tdo_oe)
  );

  wsu_tb_sbus #(.BITS(SBUS_BITS)) sbus (
    .clk       (clk),
    .in_valid  (sbus_in_valid),
    .in_data   (sbus_in_data),
    .out_valid (sbus_out_valid),
    .out_data  (sbus_out_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    wsu_tb_capture source (
      .clk       (clk),
      .cap_valid (cap_valid[lane]),
      .cap_ready (cap_ready[lane]),
      .cap_data  (cap_data[lane])
    );
  end

  // COMMON STEPS
  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  task automatic strobe(input logic [7:0] index);
    @(posedge clk);
    slot_strobe <= 1'b1;
    slot_index <= index;
    @(posedge clk);
    slot_strobe <= 1'b0;
  endtask

  task automatic check(input logic condition, input string text);
    if (!condition)
      bench_error(text);
  endtask

  task automatic finish();
    int total;
    total = errors + ahb.protocol_errors + tap.enable_errors + sbus.mismatches;
    $display("run %s: %0d core cycles, %0d errors", test_name, core_cycles, errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    automatic longint limit_cycles = 200000;
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    wait (core_cycles >= limit_cycles);
    bench_error($sformatf("watchdog: run %s passed %0d core cycles", test_name, limit_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // SOFT-BIT BUS UNDER CORE RESET
  task automatic bus_through_core_reset(input int reset_cycles);
    int checked_before;

    sbus.load_percent = 100;
    core_wait(20);
    checked_before = sbus.beats_checked;
    @(posedge clk);
    rst_n <= 1'b0;
    core_wait(reset_cycles);
    rst_n <= 1'b1;
    core_wait(20);
    sbus.load_percent = 60;
    core_wait(40);
    sbus.load_percent = 0;
    core_wait(10);
    check(sbus.beats_checked - checked_before >= reset_cycles + 20,
          $sformatf("only %0d bus beats checked across the core reset", sbus.beats_checked - checked_before));
  endtask

  // TESTS
  initial begin
    #1;
    case (test_name)
      "bus": begin
        bus_through_core_reset(8);
        finish();
      end
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
        finish();
      end
    endcase
  end

endmodule
