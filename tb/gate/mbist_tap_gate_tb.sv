// MBIST of all 46 macros through the TAP on the top's netlist with its four lane netlists.
`timescale 1ns / 1ps

module mbist_tap_gate_tb;
  import wsu_pkg::*;

  localparam real CLK_NS = 0.714;
  localparam real HCLK_NS = 2.857;
  localparam real TCK_NS = 20.0;
  localparam real CORE_RESET_NS = 200.0;  // 281 clk cycles
  localparam real FABRIC_RESET_NS = 28.6; // 10 hclk cycles
  localparam real TAP_RESET_NS = 180.0;   // 9 tck cycles
  localparam longint LIMIT_CYCLES = 50000;
  localparam int MACROS = 46;

  // TAP INSTRUCTIONS
  localparam int IR_LENGTH = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h14B5_7001;
  localparam int STATUS_LENGTH = 52;

  // MBIST STATUS FLAGS
  localparam int DONE = 0;
  localparam int PASS = 1;
  localparam int RUNNING = 2;
  localparam int REJECTED = 3;
  localparam int TIMEOUT = 4;
  localparam int CORE_RESET = 5;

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

  longint core_cycles = 0;

  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  // RESETS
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
  // The lanes stay disabled and the host idle, which MBIST needs to be accepted.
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
  logic                       tms = 1'b1;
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

  // TAP DRIVER
  // TMS and TDI change on the falling edge of TCK and TDO is taken on the rising edge.
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MBIST GATE error at %.1f ns: %s", $realtime, message);
  endtask

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles)
      step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
  task automatic scan(input logic instruction, input logic [63:0] data_in, input int length,
                      output logic [63:0] data_out);
    logic sample;

    data_out = '0;
    step(1'b1, 1'b0, sample);
    if (instruction)
      step(1'b1, 1'b0, sample);
    step(1'b0, 1'b0, sample);
    step(1'b0, 1'b0, sample);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], sample);
      data_out[index] = sample;
      if (tdo_oe !== 1'b1)
        fail($sformatf("tdo_oe is %b in a shift state", tdo_oe));
    end
    step(1'b1, 1'b0, sample);
    step(1'b0, 1'b0, sample);
  endtask

  task automatic instruction(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 64'(code), IR_LENGTH, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR gave %b", captured[3:0]));
  endtask

  task automatic set_level(input logic level, output logic previous);
    logic [63:0] captured;
    instruction(IR_MBIST_CTRL);
    scan(1'b0, 64'(level), 1, captured);
    previous = captured[0];
  endtask

  task automatic read_status(output logic [STATUS_LENGTH-1:0] status);
    logic [63:0] captured;
    instruction(IR_MBIST_STATUS);
    scan(1'b0, '0, STATUS_LENGTH, captured);
    status = captured[STATUS_LENGTH-1:0];
  endtask

  function automatic string macro_name(input int index);
    if (index < 40)
      return $sformatf("lane %0d bank %0d", index / 10, index % 10);
    if (index < 45)
      return $sformatf("library macro %0d", index - 40);
    return "schedule";
  endfunction

  // WATCHDOG
  initial begin
    #(CORE_RESET_NS + 2 * LIMIT_CYCLES * CLK_NS);
    $display("MBIST GATE FAIL: no verdict after %0d core cycles", core_cycles);
    $error("MBIST GATE FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [63:0] captured;
    logic [STATUS_LENGTH-1:0] status;
    logic previous;
    longint start;
    longint update;
    int polls;
    string failing;

    polls = 0;
    failing = "";
    #(CORE_RESET_NS);
    repeat (20)
      @(posedge clk);

    // Test-Logic-Reset by TMS, then IDCODE
    repeat (5)
      step(1'b1, 1'b0, previous);
    idle(2);
    instruction(IR_IDCODE);
    scan(1'b0, '0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %h", captured[31:0]));
    read_status(status);
    if (status[CORE_RESET] !== 1'b0 || status[RUNNING] !== 1'b0)
      fail($sformatf("status %h before the start", status));

    // Start, counted from the instruction scan
    start = core_cycles;
    set_level(1'b1, previous);
    if (previous === 1'b1) begin
      set_level(1'b0, previous);
      set_level(1'b1, previous);
    end
    update = core_cycles;

    do begin
      read_status(status);
      polls++;
    end while (status[DONE] !== 1'b1 && core_cycles - start <= LIMIT_CYCLES);

    $display("MBIST GATE: %0d core cycles from the start scan to the status that shows done (%0d from Update-DR), %0d status scans",
             core_cycles - start, core_cycles - update, polls);
    $display("MBIST GATE: status %h (done %b pass %b running %b rejected %b timeout %b core_reset %b)",
             status, status[DONE], status[PASS], status[RUNNING], status[REJECTED], status[TIMEOUT],
             status[CORE_RESET]);
    $display("FIGURE mbist_gate_cycles %0d", core_cycles - start);

    for (int index = 0; index < MACROS; index++) begin
      if (status[6 + index] !== 1'b0)
        failing = {failing, $sformatf(" %0d (%s)", index, macro_name(index))};
    end
    if (failing != "")
      fail($sformatf("failing macros:%s", failing));
    if (status[DONE] !== 1'b1)
      fail($sformatf("not done within %0d core cycles", LIMIT_CYCLES));
    if (status[PASS] !== 1'b1 || status[TIMEOUT] !== 1'b0 || status[REJECTED] !== 1'b0)
      fail("the run did not pass");
    if (core_cycles - start > LIMIT_CYCLES)
      fail($sformatf("%0d core cycles, limit %0d", core_cycles - start, LIMIT_CYCLES));

    if (errors == 0) begin
      $display("MBIST GATE PASS: 46 macros in %0d core cycles, limit %0d", core_cycles - start, LIMIT_CYCLES);
    end else begin
      $display("MBIST GATE FAIL: %0d errors", errors);
      $error("MBIST GATE FAIL");
    end
    $finish;
  end

endmodule
