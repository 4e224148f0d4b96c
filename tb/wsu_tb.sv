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
  localparam int SCAN_CHAINS = wsu_pkg::ALL_SCAN_CHAINS;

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
    .trst_n (trst_n),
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

  // WATCHDOG
  longint limit_cycles = 200000;
  int progress_cycles = 0;       // 0: no progress lines

  initial begin
    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    void'($value$plusargs("progress=%d", progress_cycles));
    forever begin
      @(posedge clk);
      if (progress_cycles > 0 && core_cycles % progress_cycles == 0)
        $display("progress: %0d core cycles at %0t", core_cycles, $time);
      if (core_cycles >= limit_cycles) begin
        bench_error($sformatf("watchdog: run %s passed %0d core cycles", test_name, limit_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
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

  task automatic check(input logic condition, input string text);
    if (!condition)
      bench_error(text);
  endtask

  // Every OKAY transfer takes exactly one wait state, counted over the run.
  // The STATUS monitor must have seen reads, or its check proved nothing.
  task automatic finish();
    int total;
    if (ahb.write_wait_misses > 0)
      bench_error($sformatf("%0d AHB writes did not take exactly one wait state", ahb.write_wait_misses));
    if (ahb.read_wait_misses > 0)
      bench_error($sformatf("%0d AHB reads did not take exactly one wait state", ahb.read_wait_misses));
    if (ahb.status_reads == 0)
      bench_error("no STATUS read was checked for done with busy");
    total = errors + ahb.protocol_errors + tap.enable_errors + sbus.mismatches;
    $display("run %s: %0d core cycles, %0d bus beats checked, %0d STATUS reads checked, %0d errors", test_name,
             core_cycles, sbus.beats_checked, ahb.status_reads, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // RESETS
  // Each reset is asserted and released at a random point of its clock
  // period, since all three are asynchronous at the pins.
  task automatic pulse_core_reset(input int cycles);
    #($urandom_range(99, 1) * clk_period_ns / 100.0);
    rst_n = 1'b0;
    core_wait(cycles);
    #($urandom_range(99, 1) * clk_period_ns / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    #($urandom_range(99, 1) * hclk_period_ns / 100.0);
    hresetn = 1'b0;
    fabric_wait(cycles);
    #($urandom_range(99, 1) * hclk_period_ns / 100.0);
    hresetn = 1'b1;
  endtask

  // The TAP reset is timed in TCK periods, also while TCK is stopped
  task automatic pulse_tap_reset(input int cycles);
    trst_n = 1'b0;
    #(cycles * tck_period_ns + $urandom_range(99, 1) * tck_period_ns / 100.0);
    trst_n = 1'b1;
  endtask

  // No capture beat is taken while the core is in reset. The lanes hold
  // cap_ready low from the fourth edge that samples rst_n low.
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(negedge clk) begin
    if (core_reset_edges >= 4) begin
      for (int lane = 0; lane < LANES; lane++)
        if (cap_ready[lane] !== 1'b0)
          bench_error($sformatf("lane %0d cap_ready is %b during the core reset", lane, cap_ready[lane]));
    end
  end

  // HOST COMMANDS
  task automatic wait_not_busy(input int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb.read_ok(REG_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] && polls < limit);
    if (status[STATUS_BUSY])
      bench_error($sformatf("STATUS.busy still set after %0d polls", polls));
  endtask

  task automatic command(input logic [2:0] op, input logic [7:0] index);
    logic [31:0] status;
    logic error;
    wait_not_busy(3000, status);
    ahb.write(REG_CMD, {16'h0, index, 5'h0, op}, error);
    check(!error, $sformatf("CMD op %0d index %0d refused", op, index));
    wait_not_busy(3000, status);
    check(status[STATUS_DONE], $sformatf("CMD op %0d index %0d ended without STATUS.done (%h)", op, index, status));
    ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);
  endtask

  task automatic stage_state(input logic [STATE_BITS-1:0] state);
    for (int k = 0; k < 20; k++)
      ahb.write_ok(REG_STAGE + 16'(4 * k), state[32*k +: 32]);
  endtask

  task automatic library_write(input logic [7:0] source, input logic [STATE_BITS-1:0] state);
    stage_state(state);
    command(OP_LIBRARY_WRITE, source);
  endtask

  task automatic read_back(output logic [STATE_BITS-1:0] data);
    for (int k = 0; k < 20; k++)
      ahb.read_ok(REG_RDATA + 16'(4 * k), data[32*k +: 32]);
  endtask

  task automatic library_read(input logic [7:0] source, output logic [STATE_BITS-1:0] state);
    command(OP_LIBRARY_READ, source);
    read_back(state);
  endtask

  task automatic schedule_write(input logic [7:0] slot, input logic [31:0] row);
    ahb.write_ok(REG_STAGE, row);
    command(OP_SCHEDULE_WRITE, slot);
  endtask

  task automatic schedule_read(input logic [7:0] slot, output logic [31:0] row);
    command(OP_SCHEDULE_READ, slot);
    ahb.read_ok(REG_RDATA, row);
  endtask

  // Status snapshot, RDATA0 to RDATA11
  logic [31:0] lane_status;
  logic [15:0] demand_fetches;
  logic [15:0] resends;
  logic [15:0] write_backs;
  logic [15:0] slots_finished [LANES];
  logic [15:0] slots_detected [LANES];
  logic [15:0] overruns [LANES];
  logic [4:0]  peak_lag [LANES];

  task automatic snapshot();
    logic [31:0] word;
    command(OP_SNAPSHOT, 8'h0);
    ahb.read_ok(REG_RDATA, lane_status);
    for (int lane = 0; lane < LANES; lane++) begin
      ahb.read_ok(REG_RDATA + 16'(4 * (1 + lane)), word);
      slots_finished[lane] = word[15:0];
      slots_detected[lane] = word[31:16];
      ahb.read_ok(REG_RDATA + 16'(4 * (5 + lane)), word);
      overruns[lane] = word[15:0];
      peak_lag[lane] = word[20:16];
    end
    ahb.read_ok(REG_RDATA + 16'd36, word);
    demand_fetches = word[15:0];
    resends = word[31:16];
    ahb.read_ok(REG_RDATA + 16'd40, word);
    write_backs = word[15:0];
  endtask

  // CONFIGURATION
  logic [3:0]  lane_enables;
  logic [7:0]  frame_length;
  logic [7:0]  next_slot;
  preamble_t   preamble;
  logic [1:0]  average_log2;
  logic [15:0] threshold;
  logic [15:0] cold_phase;       // cold-start timing phase
  logic [15:0] cold_frequency;
  logic [13:0] cold_tap;
  logic [19:0] gains [12];

  // The reference model's gain table: timing alone in pass 1, then the
  // carrier loop ahead of the equalizer, stepping down within each pass.
  // Entry bits are {carrier_ki, carrier_kp, eq_mu, timing_ki, timing_kp}.
  task automatic default_configuration();
    lane_enables = 4'hF;
    frame_length = 8'd2;
    next_slot = 8'd0;
    preamble.taps = 8'h41;
    preamble.seed = 8'h5A;
    preamble.long_sequence = 1'b0;
    preamble.amplitude = 8'd16;
    preamble.noise = 4'd3;
    void'($value$plusargs("noise=%d", preamble.noise));
    average_log2 = 2'd2;
    threshold = 16'd1125;
    cold_phase = 16'h0000;
    cold_frequency = 16'h0000;
    cold_tap = 14'd4096;
    gains = '{20'hFFFF0, 20'hFFFF0, 20'hFFFF1, 20'hFFFF1,
              20'h143F1, 20'h243F1, 20'h254F1, 20'h354F1,
              20'h25481, 20'h35491, 20'h365A1, 20'h465A1};
  endtask

  task automatic write_configuration();
    ahb.write_ok(REG_CFG_LANE, {28'h0, lane_enables});
    ahb.write_ok(REG_CFG_FRAME, {16'h0, next_slot, frame_length});
    ahb.write_ok(REG_CFG_SEQUENCE, {10'h0, average_log2, 3'h0, preamble.long_sequence, preamble.seed,
                                    preamble.taps});
    ahb.write_ok(REG_CFG_THRESHOLD, {16'h0, threshold});
    ahb.write_ok(REG_CFG_COLD_LOOPS, {cold_frequency, cold_phase});
    ahb.write_ok(REG_CFG_COLD_TAP, {18'h0, cold_tap});
    for (int entry = 0; entry < 12; entry++)
      ahb.write_ok(REG_CFG_GAIN + 16'(4 * entry), {12'h0, gains[entry]});
  endtask

  task automatic commit_configuration();
    write_configuration();
    command(OP_COMMIT, 8'h0);
  endtask

  // STATE WORDS
  // A learned state with unit centre taps, the given integer offset, no
  // fraction and the given refine count.
  function automatic logic [STATE_BITS-1:0] learned_state(input int offset, input int count);
    logic [STATE_BITS-1:0] state;
    state = '0;
    state[2*28 +: 14] = 14'd4096;
    state[17*28 +: 14] = 14'd4096;
    state[TIMING_LSB +: 16] = {6'(offset), 10'd0};
    state[VALID_BIT] = 1'b1;
    state[COUNT_LSB +: 7] = 7'(count);
    return state;
  endfunction

  function automatic logic [STATE_BITS-1:0] random_state();
    logic [STATE_BITS-1:0] state;
    for (int k = 0; k < 20; k++)
      state[32*k +: 32] = $urandom;
    return state;
  endfunction

  // Checks on a state written back by a lane for a preamble at the given
  // offset. The sequencer may move the offset down by one to keep the
  // timing loop's parity, and lag 0 becomes offset 1. The runs restore a
  // cold source only for its first refinement, so a count of 1 goes with
  // the cold flag. A negative repeat expectation accepts either value.
  localparam int EITHER = -1;

  // A preamble at 15 or 16 may be written back across the window boundary,
  // by the parity rule or a sample step, so its next slot may repeat
  function automatic int warm_repeat(input int offset);
    return (offset == 15 || offset == 16) ? EITHER : 0;
  endfunction

  task automatic check_refined(input logic [7:0] source, input int offset, input int count,
                               input int repeated, input string where);
    logic [STATE_BITS-1:0] state;
    int written_offset;
    logic [7:0] flags;

    library_read(source, state);
    written_offset = int'(state[TIMING_LSB + 10 +: 6]);
    flags = state[FLAGS_LSB +: 8];
    check(state[VALID_BIT] === 1'b1, $sformatf("%s: source %0d not valid after its slots", where, source));
    check(int'(state[COUNT_LSB +: 7]) == count,
          $sformatf("%s: source %0d refine count %0d, expected %0d", where, source, state[COUNT_LSB +: 7], count));
    check(flags[FLAG_DETECTED] === 1'b1, $sformatf("%s: source %0d flags %h lack the detection", where, source, flags));
    check(flags[FLAG_COLD] === (count == 1),
          $sformatf("%s: source %0d flags %h, cold bit wrong for refine count %0d", where, source, flags, count));
    check(flags[FLAG_WINDOW1] === (offset >= 16),
          $sformatf("%s: source %0d flags %h, window bit wrong for offset %0d", where, source, flags, offset));
    check(repeated < 0 || flags[FLAG_REPEATED] === 1'(repeated),
          $sformatf("%s: source %0d flags %h, repeat bit should be %0d", where, source, flags, repeated));
    check(written_offset >= offset - 2 && written_offset <= offset + 2,
          $sformatf("%s: source %0d offset %0d written back for a preamble at %0d", where, source,
                    written_offset, offset));
  endtask

  // SLOTS
  task automatic strobe(input logic [7:0] index);
    @(posedge clk);
    #(DRIVE_DELAY);
    slot_strobe = 1'b1;
    slot_index = index;
    @(posedge clk);
    #(DRIVE_DELAY);
    slot_strobe = 1'b0;
    slot_index = $urandom;
  endtask

  // The preamble starts 10 to 16 cycles after the strobe
  task automatic offer_windows(input int offsets [LANES], input logic [3:0] dark, input logic [3:0] lanes);
    int delay;
    delay = 10 + $urandom_range(6, 0);
    if (lanes[0]) fork g_capture[0].source.offer(delay, preamble, offsets[0], dark[0]); join_none
    if (lanes[1]) fork g_capture[1].source.offer(delay, preamble, offsets[1], dark[1]); join_none
    if (lanes[2]) fork g_capture[2].source.offer(delay, preamble, offsets[2], dark[2]); join_none
    if (lanes[3]) fork g_capture[3].source.offer(delay, preamble, offsets[3], dark[3]); join_none
  endtask

  task automatic slot(input logic [7:0] index, input int offsets [LANES], input logic [3:0] dark,
                      input logic [3:0] lanes);
    strobe(index);
    offer_windows(offsets, dark, lanes);
  endtask

  task automatic wait_lanes_idle(input int limit);
    int polls;
    polls = 0;
    do begin
      core_wait(200);
      snapshot();
      polls++;
    end while ((lane_status[3:0] != 0 || lane_status[7:4] != 0) && polls < limit);
    check(lane_status[7:0] == 0, $sformatf("lanes still busy or waiting: RDATA0 %h", lane_status));
  endtask

  // START OF EVERY RUN
  // All resets together at their minimum lengths, then the library entries
  // the run uses, the schedule and the configuration.
  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    fork
      core_wait(RST_N_CYCLES + 2);
      fabric_wait(HRESETN_CYCLES + 1);
      #((TRST_N_CYCLES + 1) * tck_period_ns);
    join
    fork
      begin
        #($urandom_range(99, 1) * clk_period_ns / 100.0);
        rst_n = 1'b1;
      end
      begin
        #($urandom_range(99, 1) * hclk_period_ns / 100.0);
        hresetn = 1'b1;
      end
      begin
        #($urandom_range(99, 1) * tck_period_ns / 100.0);
        trst_n = 1'b1;
      end
    join
    fabric_wait(8);
  endtask

  // WORKLOAD
  // Four lanes at the 2 us minimum slot with the bus streaming. Sources
  // 0..3 are scheduled in even slots and 4..7 in odd slots, with preambles
  // in both search windows.
  localparam int SLOT_CYCLES = 2801;

  task automatic run_workload();
    int offsets [LANES] = '{3, 11, 17, 19};
    int slots = 6;
    real worst_rate;
    int overrun_total;
    void'($value$plusargs("slots=%d", slots));

    power_up();
    default_configuration();
    for (int source = 0; source < 8; source++)
      library_write(8'(source), '0);
    schedule_write(8'd0, 32'h0302_0100);
    schedule_write(8'd1, 32'h0706_0504);
    commit_configuration();
    sbus.load_percent = 100;

    for (int n = 0; n < slots; n++) begin
      slot(8'(n % 2), offsets, 4'h0, 4'hF);
      core_wait(SLOT_CYCLES - 2);
    end
    sbus.load_percent = 0;
    wait_lanes_idle(20);

    // FIGURES
    snapshot();
    overrun_total = 0;
    worst_rate = real'(SAMPLES_PER_BEAT);
    for (int lane = 0; lane < LANES; lane++) begin
      overrun_total += int'(overruns[lane]);
      if (g_capture_rate(lane) < worst_rate)
        worst_rate = g_capture_rate(lane);
      check(int'(slots_finished[lane]) == slots,
            $sformatf("lane %0d finished %0d of %0d slots", lane, slots_finished[lane], slots));
      check(int'(slots_detected[lane]) == slots,
            $sformatf("lane %0d detected %0d of %0d slots", lane, slots_detected[lane], slots));
      check(int'(peak_lag[lane]) == offsets[lane],
            $sformatf("lane %0d peak lag %0d for a preamble at %0d", lane, peak_lag[lane], offsets[lane]));
    end
    // The restore latency is only seen inside the unit. Every restore must
    // have come from a prefetch buffer, which is the path that meets it.
    check(demand_fetches == 0, $sformatf("%0d restores were fetched on demand", demand_fetches));
    check(int'(write_backs) == LANES * slots, $sformatf("%0d write-backs for %0d slots", write_backs, LANES * slots));
    $display("FIGURE capture_samples_per_cycle %0.2f", worst_rate);
    $display("FIGURE overrun_slots %0d", overrun_total);
    $display("FIGURE cycles %0d", core_cycles);

    // Every source was refined slots/2 times, the first from a cold start,
    // so only a preamble in window 1 needed the repeat then.
    for (int source = 0; source < 8; source++)
      check_refined(8'(source), offsets[source % 4], slots / 2, 0, "workload");
  endtask

  function automatic real g_capture_rate(input int lane);
    case (lane)
      0: return g_capture[0].source.worst_rate;
      1: return g_capture[1].source.worst_rate;
      2: return g_capture[2].source.worst_rate;
      default: return g_capture[3].source.worst_rate;
    endcase
  endfunction

  // TAP STEPS
  task automatic tap_idcode(input string where);
    logic [63:0] captured;
    tap.shift_ir(64'(IR_IDCODE), IR_LENGTH, captured);
    check(captured[3:0] == 4'b0001, $sformatf("%s: Capture-IR gave %b", where, captured[3:0]));
    tap.shift_dr('0, 32, captured);
    check(captured[31:0] == IDCODE, $sformatf("%s: IDCODE read %h", where, captured[31:0]));
  endtask

  // A data scan straight from Test-Logic-Reset reads IDCODE. The controller
  // holds Test-Logic-Reset for two edges after trst_n rises, so four idle
  // edges reach Run-Test/Idle in every case.
  task automatic tap_first_scan(input string where);
    logic [63:0] captured;
    tap.idle(4);
    tap.shift_dr('0, 32, captured);
    check(captured[31:0] == IDCODE, $sformatf("%s: first scan read %h, not IDCODE", where, captured[31:0]));
  endtask

  task automatic tap_set_level(input logic level, output logic previous);
    logic [63:0] captured;
    tap.shift_ir(64'(IR_MBIST_CTRL), IR_LENGTH, captured);
    tap.shift_dr(64'(level), 1, captured);
    previous = captured[0];
  endtask

  task automatic tap_mbist_start();
    logic previous;
    tap_set_level(1'b1, previous);
    if (previous) begin
      tap_set_level(1'b0, previous);
      tap_set_level(1'b1, previous);
    end
  endtask

  task automatic tap_mbist_status(output logic [51:0] status);
    logic [63:0] captured;
    tap.shift_ir(64'(IR_MBIST_STATUS), IR_LENGTH, captured);
    tap.shift_dr('0, MBIST_STATUS_LENGTH, captured);
    status = captured[51:0];
  endtask

  task automatic stop_tck();
    tck_running = 1'b0;
    if (tck)
      @(negedge tck);
    #(tck_period_ns);
  endtask

  task automatic start_tck();
    tck_running = 1'b1;
  endtask

  // MBIST OVER AHB
  task automatic ahb_mbist_request();
    ahb.write_ok(REG_MBIST_CTRL, 32'h0);
    ahb.write_ok(REG_MBIST_CTRL, 32'h1);
  endtask

  task automatic ahb_mbist_wait(input longint limit_cycles, output logic [31:0] status, output longint cycles);
    longint start;
    start = core_cycles;
    do begin
      fabric_wait(20);
      ahb.read_ok(REG_MBIST_STATUS, status);
    end while (!status[MBIST_DONE] && core_cycles - start < limit_cycles);
    cycles = core_cycles - start;
    check(status[MBIST_DONE], $sformatf("MBIST not done after %0d core cycles (status %h)", cycles, status));
  endtask

  task automatic check_mbist_pass(input logic [31:0] status, input string where);
    logic [31:0] fail0;
    logic [31:0] fail1;
    ahb.read_ok(REG_MBIST_FAIL0, fail0);
    ahb.read_ok(REG_MBIST_FAIL1, fail1);
    check(status[MBIST_DONE] && status[MBIST_PASS] && !status[MBIST_TIMEOUT] && !status[MBIST_RUNNING],
          $sformatf("%s: MBIST status %h is not a pass", where, status));
    check(fail0 == 0 && fail1[13:0] == 0, $sformatf("%s: MBIST fail bits %h %h", where, fail1, fail0));
  endtask

  // Polls MBIST_STATUS for the given time and fails if a start request
  // shows up, whether it ran or was refused
  task automatic expect_no_mbist(input int cycles, input string where);
    logic [31:0] status;
    longint start;
    start = core_cycles;
    while (core_cycles - start < cycles) begin
      ahb.read_ok(REG_MBIST_STATUS, status);
      check(!status[MBIST_RUNNING] && !status[MBIST_DONE] && !status[MBIST_REJECTED],
            $sformatf("%s: an MBIST start was requested (status %h)", where, status));
      fabric_wait(10);
    end
  endtask

  // Counts the runs that start within the given time
  task automatic count_mbist_runs(input int cycles, output int runs, output logic [31:0] status);
    logic was_running;
    longint start;
    runs = 0;
    was_running = 1'b0;
    start = core_cycles;
    while (core_cycles - start < cycles) begin
      ahb.read_ok(REG_MBIST_STATUS, status);
      if (status[MBIST_RUNNING] && !was_running)
        runs++;
      was_running = status[MBIST_RUNNING];
      fabric_wait(10);
    end
  endtask

  // MBIST THROUGH THE TAP
  // The run must pass within 50,000 core cycles. Afterwards a core reset
  // with TCK stopped and the TAP level still high must not start a run.
  task automatic run_mbist_tap();
    logic [51:0] status;
    logic [31:0] ahb_status;
    logic [STATE_BITS-1:0] pattern;
    logic [STATE_BITS-1:0] state;
    logic [31:0] row;
    longint start;
    logic previous;

    power_up();
    pattern = random_state();
    library_write(8'd77, pattern);
    schedule_write(8'd9, 32'hA5C3_0F96);
    tap.reset_by_tms();
    tap_idcode("after power-up");

    start = core_cycles;
    tap_mbist_start();
    do
      tap_mbist_status(status);
    while (!status[MBIST_DONE] && core_cycles - start < 50000);
    $display("FIGURE mbist_tap_cycles %0d", core_cycles - start);
    check(core_cycles - start <= 50000, $sformatf("TAP MBIST took %0d core cycles", core_cycles - start));
    check(status[MBIST_DONE] && status[MBIST_PASS] && !status[MBIST_TIMEOUT] && status[51:6] == 0,
          $sformatf("TAP MBIST status %h is not a pass", status));
    ahb.read_ok(REG_MBIST_STATUS, ahb_status);
    check_mbist_pass(ahb_status, "TAP run seen over AHB");

    // The macros end March C- holding zeros
    library_read(8'd77, state);
    check(state == '0, "library source 77 not zero after MBIST");
    schedule_read(8'd9, row);
    check(row == 0, $sformatf("schedule row 9 reads %h after MBIST", row));

    // TAP level left high, TCK stopped, core reset: no run may follow
    library_write(8'd77, pattern);
    stop_tck();
    pulse_core_reset(RST_N_CYCLES);
    expect_no_mbist(4000, "core reset with TCK stopped");
    library_read(8'd77, state);
    check(state == pattern, "library source 77 changed after the core reset with TCK stopped");
    start_tck();
    tap_mbist_status(status);
    check(!status[MBIST_DONE] && !status[MBIST_RUNNING], $sformatf("TAP status %h after the core reset", status));

    // A new change of the level starts a run again
    tap_set_level(1'b0, previous);
    check(previous, "TAP start level not kept through the core reset");
    tap_set_level(1'b1, previous);
    start = core_cycles;
    do
      tap_mbist_status(status);
    while (!status[MBIST_DONE] && core_cycles - start < 50000);
    check(status[MBIST_DONE] && status[MBIST_PASS], $sformatf("second TAP MBIST status %h", status));
  endtask

  // MBIST THROUGH AHB
  // A start is refused while a lane is enabled, and while a disabled lane
  // finishes its slot. Commands written during a run wait for its end.
  task automatic run_mbist_ahb();
    logic [31:0] status;
    logic [31:0] command_status;
    logic [STATE_BITS-1:0] state;
    int offsets [LANES] = '{6, 6, 6, 6};
    longint cycles;
    longint start;
    int polls;
    logic error;

    power_up();
    default_configuration();
    lane_enables = 4'b0001;
    library_write(8'd0, learned_state(6, 3));
    schedule_write(8'd0, 32'h0302_0100);
    schedule_write(8'd1, 32'h0302_0100);
    commit_configuration();

    ahb_mbist_request();
    fabric_wait(30);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[MBIST_REJECTED] && !status[MBIST_RUNNING] && !status[MBIST_DONE],
          $sformatf("MBIST start with lane 0 enabled: status %h", status));

    // Disable lane 0 while its slot replays, then ask for MBIST
    slot(8'd0, offsets, 4'h0, 4'b0001);
    core_wait(300);
    lane_enables = 4'b0000;
    commit_configuration();
    ahb_mbist_request();
    fabric_wait(30);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[MBIST_REJECTED] && !status[MBIST_RUNNING] && !status[MBIST_DONE],
          $sformatf("MBIST start while a disabled lane replays: status %h", status));
    wait_lanes_idle(20);
    check(slots_finished[0] == 1 && slots_detected[0] == 1,
          $sformatf("disabled lane 0 did not finish its slot (%0d finished, %0d detected)",
                    slots_finished[0], slots_detected[0]));
    check(lane_status[11:8] == 4'b0000, $sformatf("lane enables %b after the commit", lane_status[11:8]));
    check_refined(8'd0, 6, 4, 0, "slot of a disabled lane");

    // Accepted now. A library read written during the run waits for its end.
    ahb_mbist_request();
    fabric_wait(40);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[MBIST_RUNNING] && !status[MBIST_REJECTED], $sformatf("MBIST start refused when idle: status %h", status));
    ahb.write(REG_CMD, {16'h0, 8'd0, 5'h0, OP_LIBRARY_READ}, error);
    check(!error, "library read during MBIST refused");
    ahb_mbist_wait(50000, status, cycles);
    $display("FIGURE mbist_ahb_cycles %0d", cycles);
    check_mbist_pass(status, "AHB run");
    wait_not_busy(3000, command_status);
    check(command_status[STATUS_DONE], "library read written during MBIST never completed");
    ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);
    read_back(state);
    check(state == '0, "library read held over MBIST did not see the cleared macro");

    // A command and a start meeting: whichever wins, both end cleanly
    ahb.write_ok(REG_MBIST_CTRL, 32'h0);
    ahb.write(REG_CMD, {16'h0, 8'd3, 5'h0, OP_SCHEDULE_READ}, error);
    ahb.write_ok(REG_MBIST_CTRL, 32'h1);
    wait_not_busy(3000, command_status);
    check(command_status[STATUS_DONE], "schedule read raced with MBIST did not complete");
    ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);
    fabric_wait(40);
    ahb.read_ok(REG_MBIST_STATUS, status);
    if (!status[MBIST_REJECTED]) begin
      ahb_mbist_wait(50000, status, cycles);
      check_mbist_pass(status, "AHB run raced with a command");
    end

    // A core reset in the middle of a run clears the run and its status
    ahb_mbist_request();
    fabric_wait(200);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[MBIST_RUNNING], $sformatf("MBIST not running before the core reset (status %h)", status));
    pulse_core_reset(RST_N_CYCLES);
    do
      ahb.read_ok(REG_STATUS, command_status);
    while (command_status[STATUS_CORE_RESET]);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[5:0] == 0, $sformatf("MBIST_STATUS %h after a core reset in the middle of a run", status));
    expect_no_mbist(1000, "core reset in the middle of a run");

    // Every engine starts at once, so a run lasts as long as the top
    // engine's March C- (10 x 256 cycles) plus its drain, select and
    // pipeline cycles. Both ends are seen through the same synchronizer.
    ahb_mbist_request();
    polls = 0;
    do begin
      ahb.read_ok(REG_MBIST_STATUS, status);
      polls++;
    end while (!status[MBIST_RUNNING] && polls < 100);
    start = core_cycles;
    while (status[MBIST_RUNNING] && polls < 2000) begin
      ahb.read_ok(REG_MBIST_STATUS, status);
      polls++;
    end
    cycles = core_cycles - start;
    $display("FIGURE mbist_run_cycles %0d", cycles);
    check(cycles >= 2560 && cycles <= 2700, $sformatf("MBIST run lasted %0d core cycles", cycles));
    check_mbist_pass(status, "timed AHB run");
  endtask

  // CORE RESET ALONE
  // In the middle of a slot with the bus streaming, then in every core
  // cycle of a library write in flight.
  task automatic run_core_reset();
    int offsets [LANES] = '{4, 9, 14, 18};
    logic [STATE_BITS-1:0] pattern;
    logic [STATE_BITS-1:0] state;
    logic [STATE_BITS-1:0] previous;
    logic [31:0] status;
    logic [31:0] word;
    logic error;
    int sweep = 32;
    int refused = 0;
    int dropped = 0;
    int errors_in_window;
    int beats_before [LANES];
    void'($value$plusargs("sweep=%d", sweep));

    power_up();
    default_configuration();
    for (int lane = 0; lane < LANES; lane++)
      library_write(8'(lane), learned_state(offsets[lane], 2));
    schedule_write(8'd0, 32'h0302_0100);
    schedule_write(8'd1, 32'h0302_0100);
    commit_configuration();
    sbus.load_percent = 100;

    // Reset in the middle of the slot, before any write-back
    slot(8'd0, offsets, 4'h0, 4'hF);
    core_wait($urandom_range(900, 30));
    fork
      pulse_core_reset(RST_N_CYCLES);
      begin
        core_wait(6);
        for (int lane = 0; lane < LANES; lane++)
          g_capture_abort(lane, 1'b1);
      end

      // While the core is in reset the host side refuses commands and
      // read-back, and both status registers show the reset
      begin
        core_wait(40);
        ahb.read_ok(REG_STATUS, status);
        check(status[STATUS_CORE_RESET] && !status[STATUS_DROPPED],
              $sformatf("STATUS %h during a core reset with no command in flight", status));
        ahb.read_ok(REG_MBIST_STATUS, word);
        check(word[MBIST_CORE_RESET], $sformatf("MBIST_STATUS %h during the core reset", word));
        ahb.write(REG_CMD, {16'h0, 8'd0, 5'h0, OP_SNAPSHOT}, error);
        check(error, "CMD write taken during the core reset");
        ahb.read(REG_RDATA, word, error);
        check(error, "RDATA0 read taken during the core reset");
      end
    join

    // First cycle after the reset: a strobe is ignored, no beat is taken
    for (int lane = 0; lane < LANES; lane++) begin
      g_capture_abort(lane, 1'b0);
      beats_before[lane] = g_capture_beats(lane);
    end
    slot(8'd1, offsets, 4'h0, 4'hF);
    ahb.write(REG_CMD, {16'h0, 8'd0, 5'h0, OP_SNAPSHOT}, error);
    errors_in_window = error;
    core_wait(60);
    for (int lane = 0; lane < LANES; lane++) begin
      check(g_capture_beats(lane) == beats_before[lane], $sformatf("lane %0d took beats after the core reset", lane));
      g_capture_abort(lane, 1'b1);
    end
    core_wait(4);
    for (int lane = 0; lane < LANES; lane++)
      g_capture_abort(lane, 1'b0);
    if (!errors_in_window) begin
      wait_not_busy(3000, status);
      check(status[STATUS_DONE] && !status[STATUS_DROPPED],
            $sformatf("snapshot taken in the first cycle after the core reset ended with STATUS %h", status));
    end
    ahb.write_ok(REG_STATUS, 32'hC);
    snapshot();
    check(lane_status[11:8] == 0, $sformatf("lanes enabled after a core reset: %b", lane_status[11:8]));
    for (int lane = 0; lane < LANES; lane++) begin
      check(slots_finished[lane] == 0, $sformatf("lane %0d counts %0d slots after the reset", lane, slots_finished[lane]));
      library_read(8'(lane), state);
      check(state == learned_state(offsets[lane], 2), $sformatf("source %0d written back by an aborted slot", lane));
    end

    // Resets with no command in flight, each at its own phase of hclk,
    // leave STATUS.dropped clear
    for (int n = 0; n < 12; n++) begin
      fabric_wait($urandom_range(3, 0));
      pulse_core_reset(RST_N_CYCLES);
      do
        ahb.read_ok(REG_STATUS, status);
      while (status[STATUS_CORE_RESET]);
      check(status == 0, $sformatf("STATUS %h after core reset %0d with no command in flight", status, n));
      ahb.write_ok(REG_STATUS, 32'hC);
    end

    // The unit works again once the host has committed lane enables
    commit_configuration();
    slot(8'd0, offsets, 4'h0, 4'hF);
    core_wait(SLOT_CYCLES);
    wait_lanes_idle(20);
    for (int lane = 0; lane < LANES; lane++)
      check_refined(8'(lane), offsets[lane], 3, 0, "slot after a core reset");

    // Reset in each core cycle from the start of a CMD write until its
    // command has ended. A refused write starts nothing. Otherwise exactly
    // one of done and dropped reports it, the source holds the old or the
    // new word, and staging loaded afterwards is never written by a
    // replayed command.
    pattern = random_state();
    library_write(8'd40, pattern);
    ahb.write_ok(REG_IRQ_ENABLE, 32'h2);
    for (int k = 0; k < sweep; k++) begin
      library_read(8'd41, previous);
      ahb.write_ok(REG_STAGE, 32'(k) ^ 32'hC0DE_0000);
      fork
        ahb.write(REG_CMD, {16'h0, 8'd41, 5'h0, OP_LIBRARY_WRITE}, error);
        begin
          core_wait(k);
          pulse_core_reset(RST_N_CYCLES);
        end
      join
      do
        ahb.read_ok(REG_STATUS, status);
      while (status[STATUS_CORE_RESET] || status[STATUS_BUSY]);
      if (error)
        check(!status[STATUS_DONE] && !status[STATUS_DROPPED],
              $sformatf("reset %0d cycles into a refused CMD write: STATUS %h", k, status));
      else
        check(status[STATUS_DONE] ^ status[STATUS_DROPPED],
              $sformatf("reset %0d cycles into a command: STATUS %h", k, status));
      check(irq === status[STATUS_DROPPED], $sformatf("reset %0d cycles into a command: irq %b with STATUS %h", k, irq, status));
      ahb.write_ok(REG_STATUS, 32'hC);
      fabric_wait(2);
      check(irq === 1'b0, $sformatf("reset %0d cycles into a command: irq high after STATUS was cleared", k));
      ahb.write_ok(REG_STAGE, 32'hDEAD_BEEF);
      core_wait(30);
      library_read(8'd41, state);
      word = state[31:0];
      check(word == previous[31:0] || (!error && word == (32'(k) ^ 32'hC0DE_0000)),
            $sformatf("reset %0d cycles into a command: source 41 word 0 is %h", k, word));
      check(!status[STATUS_DONE] || word == (32'(k) ^ 32'hC0DE_0000),
            $sformatf("reset %0d cycles into a command: done reported but source 41 holds %h", k, word));
      library_read(8'd40, state);
      check(state == pattern, $sformatf("reset %0d cycles into a command: source 40 changed", k));
      if (error)
        refused++;
      else if (status[STATUS_DROPPED])
        dropped++;
    end
    $display("core reset sweep: %0d CMD writes refused, %0d commands dropped, %0d done", refused, dropped,
             sweep - refused - dropped);
    sbus.load_percent = 0;
    core_wait(10);
    check(sbus.beats_checked > 10000, $sformatf("only %0d bus beats checked", sbus.beats_checked));
  endtask

  function automatic int g_capture_beats(input int lane);
    case (lane)
      0: return g_capture[0].source.beats_accepted;
      1: return g_capture[1].source.beats_accepted;
      2: return g_capture[2].source.beats_accepted;
      default: return g_capture[3].source.beats_accepted;
    endcase
  endfunction

  task automatic g_capture_abort(input int lane, input logic value);
    case (lane)
      0: g_capture[0].source.abort = value;
      1: g_capture[1].source.abort = value;
      2: g_capture[2].source.abort = value;
      default: g_capture[3].source.abort = value;
    endcase
  endtask

  // Writes ones and a random word to a register and reads back only the
  // bits that it lists
  task automatic check_register(input logic [15:0] address, input logic [31:0] mask);
    logic [31:0] value;
    logic [31:0] word;
    value = 32'hFFFF_FFFF;
    repeat (2) begin
      ahb.write_ok(address, value);
      ahb.read_ok(address, word);
      check(word == (value & mask), $sformatf("register %h reads %h after %h was written", address, word, value));
      value = $urandom;
    end
  endtask

  // FABRIC RESET ALONE
  // In each hclk cycle from the start of a CMD write until its command has
  // ended, with a transfer in the first cycle after the reset ends.
  task automatic run_fabric_reset();
    logic [STATE_BITS-1:0] pattern;
    logic [STATE_BITS-1:0] state;
    logic [STATE_BITS-1:0] previous;
    logic [STATE_BITS-1:0] other;
    logic [31:0] status;
    logic [31:0] word;
    logic error;
    logic [1:0][31:0] pair_data;
    logic [1:0] pair_error;
    int sweep = 16;
    int slots = 0;
    int offsets [LANES] = '{2, 9, 12, 17};
    logic [15:0] unmapped [8] = '{16'h0050, 16'h007C, 16'h00D0, 16'h010C, 16'h0120, 16'h0218, 16'h0270, 16'hFFFC};
    logic [31:0] command_word;
    logic okay;
    void'($value$plusargs("sweep=%d", sweep));

    power_up();
    default_configuration();
    frame_length = 8'd1;
    for (int lane = 0; lane < LANES; lane++)
      library_write(8'(1 + lane), learned_state(offsets[lane], 1));
    schedule_write(8'd0, 32'h0403_0201);
    commit_configuration();
    pattern = random_state();
    other = random_state();
    library_write(8'd0, other);
    library_write(8'd40, pattern);
    ahb.write_ok(REG_IRQ_ENABLE, 32'h3);

    // The lanes replay a slot in every third step of the sweep, so the core
    // side works on through the fabric resets
    for (int k = 0; k < sweep; k++) begin
      if (k % 3 == 0) begin
        slot(8'd0, offsets, 4'h0, 4'hF);
        slots++;
      end
      library_read(8'd41, previous);
      library_read(8'd40, state);
      ahb.write_ok(REG_STAGE, 32'(k) ^ 32'hFAB0_0000);
      fork
        ahb.write(REG_CMD, {16'h0, 8'd41, 5'h0, OP_LIBRARY_WRITE}, error);
        begin
          fabric_wait(k);
          #($urandom_range(99, 1) * hclk_period_ns / 100.0);
          hresetn = 1'b0;
        end
      join
      fabric_wait(HRESETN_CYCLES);

      // Released at an edge: the transfer ending at the next edge is
      // ignored, the one ending at the third edge is taken.
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      ahb.read_at_edge(REG_STAGE, word, error);
      check(!error && word == 0 && ahb.last_waits == 0,
            $sformatf("fabric reset %0d: first read gave %h, error %b, %0d waits", k, word, error, ahb.last_waits));
      ahb.read_at_edge(REG_STAGE, word, error);
      check(!error && word == (32'(k) ^ 32'hFAB0_0000),
            $sformatf("fabric reset %0d: read at the third edge gave %h, error %b", k, word, error));

      check(irq === 1'b0, $sformatf("fabric reset %0d: irq still high", k));
      ahb.read_ok(REG_IRQ_ENABLE, word);
      check(word == 0, $sformatf("fabric reset %0d: IRQ_ENABLE %h kept", k, word));
      wait_not_busy(3000, status);
      check(!status[STATUS_DONE] && !status[STATUS_DROPPED],
            $sformatf("fabric reset %0d: completion reported after the reset (STATUS %h)", k, status));

      // No phantom read replaced the read-back register, no command ran twice
      fabric_wait(40);
      read_back(state);
      check(state == pattern, $sformatf("fabric reset %0d: read-back register changed without a command", k));
      ahb.read_ok(REG_STATUS, status);
      check(status == 0, $sformatf("fabric reset %0d: STATUS %h without a command", k, status));
      library_read(8'd41, state);
      check(state[31:0] == (32'(k) ^ 32'hFAB0_0000) || state[31:0] == previous[31:0],
            $sformatf("fabric reset %0d: source 41 word 0 is %h", k, state[31:0]));
      library_read(8'd0, state);
      check(state == other, $sformatf("fabric reset %0d: source 0 changed", k));
      ahb.write_ok(REG_IRQ_ENABLE, 32'h3);
    end

    wait_lanes_idle(20);
    for (int lane = 0; lane < LANES; lane++) begin
      check(int'(slots_finished[lane]) == slots && int'(slots_detected[lane]) == slots,
            $sformatf("lane %0d finished %0d and detected %0d of %0d slots across the fabric resets", lane,
                      slots_finished[lane], slots_detected[lane], slots));
      check_refined(8'(1 + lane), offsets[lane], 1 + slots, 0, "slots across the fabric resets");
    end

    // Pipelined transfers: two writes, a write and a read of the same
    // register, and two reads, each address phase in the previous data phase
    ahb.transfer_pair(2'b11, {REG_CFG_COLD_TAP, REG_CFG_THRESHOLD}, {32'h0000_1234, 32'h0000_0A5A}, pair_data,
                      pair_error);
    check(pair_error == 2'b00, $sformatf("pipelined writes got errors %b", pair_error));
    ahb.transfer_pair(2'b01, {REG_CFG_THRESHOLD, REG_CFG_THRESHOLD}, {32'h0, 32'h0000_5A5A}, pair_data, pair_error);
    check(pair_error == 2'b00 && pair_data[1] == 32'h0000_5A5A,
          $sformatf("read behind a pipelined write gave %h, errors %b", pair_data[1], pair_error));
    ahb.transfer_pair(2'b00, {REG_CFG_COLD_TAP, REG_CFG_THRESHOLD}, '0, pair_data, pair_error);
    check(pair_error == 2'b00 && pair_data[0] == 32'h0000_5A5A && pair_data[1] == 32'h0000_1234,
          $sformatf("pipelined reads gave %h %h, errors %b", pair_data[0], pair_data[1], pair_error));

    // REGISTER MAP
    // Each RW register keeps the bits that it lists and reads zero elsewhere
    check_register(REG_CFG_LANE, 32'h0000_000F);
    check_register(REG_CFG_FRAME, 32'h0000_FFFF);
    check_register(REG_CFG_SEQUENCE, 32'h0031_FFFF);
    check_register(REG_CFG_THRESHOLD, 32'h0000_FFFF);
    check_register(REG_CFG_COLD_LOOPS, 32'hFFFF_FFFF);
    check_register(REG_CFG_COLD_TAP, 32'h0000_3FFF);
    check_register(REG_IRQ_ENABLE, 32'h0000_0003);
    for (int entry = 0; entry < 12; entry++)
      check_register(REG_CFG_GAIN + 16'(4 * entry), 32'h000F_FFFF);
    for (int k = 0; k < 20; k++)
      ahb.write_ok(REG_STAGE + 16'(4 * k), 32'h5A00_0000 ^ (32'(k) * 32'h0101_0101));
    for (int k = 0; k < 20; k++) begin
      ahb.read_ok(REG_STAGE + 16'(4 * k), word);
      check(word == (32'h5A00_0000 ^ (32'(k) * 32'h0101_0101)), $sformatf("STAGE%0d reads %h", k, word));
    end
    ahb.write_ok(REG_IRQ_ENABLE, 32'h3);

    // Other sizes, unaligned and unmapped addresses and unused operations
    // get an ERROR response and change nothing
    ahb.write_ok(REG_CFG_THRESHOLD, 32'h0000_1357);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.transfer_size = 3'(size);
      ahb.write(REG_CFG_THRESHOLD, 32'h0000_2468, error);
      check(error, $sformatf("write with hsize %0d accepted", size));
      ahb.read(REG_CFG_THRESHOLD, word, error);
      check(error, $sformatf("read with hsize %0d accepted", size));
    end
    ahb.transfer_size = 3'd2;
    for (int offset = 1; offset < 4; offset++) begin
      ahb.write(REG_CFG_THRESHOLD + 16'(offset), 32'h0000_2468, error);
      check(error, $sformatf("write to byte address %h accepted", REG_CFG_THRESHOLD + 16'(offset)));
    end
    foreach (unmapped[n]) begin
      ahb.write(unmapped[n], 32'hFFFF_FFFF, error);
      check(error, $sformatf("write to unmapped address %h accepted", unmapped[n]));
      ahb.read(unmapped[n], word, error);
      check(error, $sformatf("read of unmapped address %h accepted", unmapped[n]));
    end
    ahb.read_ok(REG_CFG_THRESHOLD, word);
    check(word == 32'h0000_1357, $sformatf("CFG_THRESHOLD %h after refused writes", word));

    ahb.read_ok(REG_CMD, command_word);
    for (int op = 6; op < 8; op++) begin
      ahb.write(REG_CMD, {16'h0, 8'd40, 5'h0, 3'(op)}, error);
      check(error, $sformatf("CMD write with op %0d accepted", op));
    end
    ahb.read_ok(REG_CMD, word);
    check(word == command_word, $sformatf("CMD reads %h after unused operations, was %h", word, command_word));
    ahb.read_ok(REG_STATUS, status);
    check(status == 0, $sformatf("STATUS %h after unused operations", status));

    // Read-only registers ignore writes
    ahb.read_ok(REG_RDATA, word);
    ahb.write(REG_RDATA, ~word, error);
    ahb.read_ok(REG_RDATA, status);
    check(status == word, $sformatf("RDATA0 changed from %h to %h by a write", word, status));
    ahb.read_ok(REG_MBIST_STATUS, word);
    ahb.write(REG_MBIST_STATUS, 32'hFFFF_FFFF, error);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status == word, $sformatf("MBIST_STATUS changed from %h to %h by a write", word, status));

    // IDLE and BUSY transfers get OKAY with no wait state and write nothing
    ahb.idle_transfer(2'b00, 1'b1, REG_CFG_THRESHOLD, okay);
    check(okay, "IDLE transfer not answered OKAY at once");
    ahb.idle_transfer(2'b01, 1'b1, REG_CFG_THRESHOLD, okay);
    check(okay, "BUSY transfer not answered OKAY at once");
    ahb.read_ok(REG_CFG_THRESHOLD, word);
    check(word == 32'h0000_1357, $sformatf("CFG_THRESHOLD %h after IDLE and BUSY transfers", word));

    // The interrupt follows done, and done clears by writing one
    ahb.write_ok(REG_CMD, {16'h0, 8'd40, 5'h0, OP_LIBRARY_READ});
    wait_not_busy(3000, status);
    fabric_wait(2);
    check(irq === 1'b1, "irq low with STATUS.done and IRQ_ENABLE set");
    ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);
    fabric_wait(2);
    check(irq === 1'b0, "irq high after STATUS.done was cleared");
  endtask

  // TAP RESET
  // With TCK stopped in Shift-DR of the MBIST control register holding a
  // one, then in the middle of a scan with TCK running, then during an
  // MBIST run started over AHB, which must go on.
  task automatic run_tap_reset();
    int runs;
    logic [STATE_BITS-1:0] pattern;
    logic [STATE_BITS-1:0] state;
    logic [63:0] captured;
    logic [31:0] status;
    logic sample;
    logic previous;
    longint cycles;

    power_up();
    pattern = random_state();
    library_write(8'd50, pattern);
    tap.reset_by_tms();
    tap_first_scan("after power-up");

    // BYPASS captures 0 and delays TDI by one bit
    tap.shift_ir(64'(IR_BYPASS), IR_LENGTH, captured);
    tap.shift_dr(64'h1D, 6, captured);
    check(captured[5:0] == 6'h3A, $sformatf("BYPASS scan gave %b", captured[5:0]));

    // Scans that rest in Pause-IR or Pause-DR keep their data
    tap.shift_ir(64'(IR_IDCODE), IR_LENGTH, captured);
    tap.shift_paused(1'b0, '0, 32, 13, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE scan with a pause read %h", captured[31:0]));
    tap.shift_paused(1'b1, 64'(IR_BYPASS), IR_LENGTH, 2, captured);
    check(captured[3:0] == 4'b0001, $sformatf("Capture-IR gave %b in a scan with a pause", captured[3:0]));
    tap.shift_paused(1'b0, 64'h1D, 6, 6, captured);
    check(captured[5:0] == 6'h3A, $sformatf("BYPASS scan ended from Exit2-DR gave %b", captured[5:0]));
    tap.shift_paused(1'b1, 64'(IR_IDCODE), IR_LENGTH, 0, captured);
    check(captured[3:0] == 4'b0001, $sformatf("Capture-IR gave %b in a scan paused before its first bit", captured[3:0]));
    tap.shift_dr('0, 32, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE read %h after an instruction scan with a pause", captured[31:0]));

    // Shift-DR of MBIST_CTRL with a one shifted in, then TCK stops
    tap.shift_ir(64'(IR_MBIST_CTRL), IR_LENGTH, captured);
    tap.step(1'b1, 1'b0, sample);
    tap.step(1'b0, 1'b0, sample);
    tap.step(1'b0, 1'b1, sample);
    tap.step(1'b0, 1'b1, sample);
    stop_tck();
    pulse_tap_reset(TRST_N_CYCLES);
    expect_no_mbist(600, "TAP reset with TCK stopped");

    // The walk a board does afterwards passes no Update-DR. TDI stays high,
    // so a controller left in Shift-DR would shift in a one and update it.
    start_tck();
    repeat (5)
      tap.step(1'b1, 1'b1, sample);
    tap_first_scan("TAP reset with TCK stopped");
    expect_no_mbist(2000, "TCK restarted after the TAP reset");
    library_read(8'd50, state);
    check(state == pattern, "library changed after the TAP reset");

    // Reset in the middle of a scan, TCK running, minimum length
    tap.shift_ir(64'(IR_MBIST_STATUS), IR_LENGTH, captured);
    tap.step(1'b1, 1'b0, sample);
    tap.step(1'b0, 1'b0, sample);
    tap.step(1'b0, 1'b0, sample);
    repeat (20)
      tap.step(1'b0, 1'b1, sample);
    fork
      pulse_tap_reset(TRST_N_CYCLES);
      repeat (TRST_N_CYCLES)
        tap.step(1'b0, 1'b1, sample);
    join
    tap.step(1'b0, 1'b0, sample);
    tap_first_scan("TAP reset in the middle of a scan");

    // An update with no bit shifted keeps the captured level, so no run
    // starts. A one shifted in and updated from Exit2-DR starts a run with
    // every lane idle. Test-Logic-Reset then clears the level, and that
    // fall starts nothing.
    tap.shift_ir(64'(IR_MBIST_CTRL), IR_LENGTH, captured);
    tap.shift_paused(1'b0, '0, 0, 0, captured);
    expect_no_mbist(600, "MBIST_CTRL updated with no bit shifted");
    tap.shift_paused(1'b0, 64'h1, 1, 1, captured);
    check(captured[0] == 1'b0, "MBIST_CTRL captured a high level before any start");
    fabric_wait(20);
    ahb_mbist_wait(50000, status, cycles);
    check_mbist_pass(status, "TAP run with every lane disabled");
    tap.reset_by_tms();
    tap_set_level(1'b0, previous);
    check(!previous, "Test-Logic-Reset left the TAP start level high");

    // TAP reset in each TCK cycle around the Update-DR that raises the start
    // level: the run starts once or not at all, and the level is low after.
    for (int k = 0; k < 7; k++) begin
      tap_idcode($sformatf("before TAP reset %0d", k));
      tap.shift_ir(64'(IR_MBIST_CTRL), IR_LENGTH, captured);
      fork
        tap.shift_dr(64'h1, 1, captured);
        begin
          @(posedge tck);
          repeat (k)
            @(posedge tck);
          #(tck_period_ns / 4.0);
          pulse_tap_reset(TRST_N_CYCLES);
        end
      join
      count_mbist_runs(3500, runs, status);
      $display("TAP reset %0d TCK cycles into a start: %0d run", k, runs);
      check(runs <= 1, $sformatf("TAP reset %0d TCK cycles into a start: %0d runs", k, runs));
      check(runs == 0 || (status[MBIST_DONE] && status[MBIST_PASS]),
            $sformatf("TAP reset %0d TCK cycles into a start: run ended with status %h", k, status));
      tap_first_scan($sformatf("after TAP reset %0d", k));
      tap_set_level(1'b0, previous);
      check(!previous, $sformatf("TAP reset %0d TCK cycles into a start left the level high", k));
    end

    // An MBIST run in progress goes on through a TAP reset
    ahb_mbist_request();
    fabric_wait(20);
    pulse_tap_reset(TRST_N_CYCLES);
    ahb_mbist_wait(50000, status, cycles);
    check_mbist_pass(status, "run through a TAP reset");
    tap_first_scan("after the run");

    // Scan test holds the TAP in Test-Logic-Reset, so a walk to Shift-DR
    // never drives tdo
    test_mode = 1'b1;
    tap.idle(2);
    tap.step(1'b1, 1'b0, sample);
    tap.step(1'b0, 1'b0, sample);
    tap.step(1'b0, 1'b0, sample);
    for (int k = 0; k < 3; k++) begin
      tap.step(1'b0, 1'b0, sample);
      check(!tdo_oe, "tdo_oe high in scan test");
    end
    test_mode = 1'b0;
    tap.reset_by_tms();
    tap_first_scan("after scan test");
  endtask

  // EVERY RESET
  // All three together from a random state, then together in the middle of
  // traffic on every interface at their minimum lengths. Each interface is
  // used in the first cycle after its own reset ends.
  task automatic run_all_resets();
    int offsets [LANES] = '{1, 8, 16, 19};
    logic [STATE_BITS-1:0] pattern;
    logic [STATE_BITS-1:0] state;
    logic [31:0] status;
    logic [31:0] word;
    logic [63:0] captured;
    logic error;
    int beats_before [LANES];

    power_up();
    tap.reset_by_tms();
    tap_first_scan("after the first reset");
    default_configuration();
    for (int lane = 0; lane < LANES; lane++)
      library_write(8'(lane), learned_state(offsets[lane], 1));
    pattern = random_state();
    library_write(8'd60, pattern);
    schedule_write(8'd0, 32'h0302_0100);
    schedule_write(8'd1, 32'h0302_0100);
    commit_configuration();
    sbus.load_percent = 70;

    // Slot, command and scan in flight when the resets come
    slot(8'd0, offsets, 4'h0, 4'hF);
    core_wait($urandom_range(400, 20));
    stage_state(random_state());
    ahb.write(REG_CMD, {16'h0, 8'd61, 5'h0, OP_LIBRARY_WRITE}, error);
    fork
      begin
        core_wait($urandom_range(20, 0));
        pulse_core_reset(RST_N_CYCLES);
        for (int lane = 0; lane < LANES; lane++)
          beats_before[lane] = g_capture_beats(lane);
        slot(8'd1, offsets, 4'h0, 4'hF);
        core_wait(60);
        for (int lane = 0; lane < LANES; lane++) begin
          check(g_capture_beats(lane) == beats_before[lane], $sformatf("lane %0d took beats after the resets", lane));
          g_capture_abort(lane, 1'b1);
        end
        core_wait(4);
        for (int lane = 0; lane < LANES; lane++)
          g_capture_abort(lane, 1'b0);
      end
      begin
        #($urandom_range(30, 0) * 1.0);
        #($urandom_range(99, 1) * hclk_period_ns / 100.0);
        hresetn = 1'b0;
        fabric_wait(HRESETN_CYCLES);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
        ahb.read_at_edge(REG_STATUS, word, error);
        check(!error && word == 0, $sformatf("STATUS read in the fabric reset's last cycles gave %h", word));
      end
      begin
        fork
          tap.shift_dr('0, 32, captured);
          begin
            #($urandom_range(300, 40) * 1.0);
            pulse_tap_reset(TRST_N_CYCLES);
          end
        join
        tap_first_scan("after every reset together");
      end
      begin
        @(negedge rst_n);
        for (int lane = 0; lane < LANES; lane++)
          g_capture_abort(lane, 1'b1);
        @(posedge rst_n);
        for (int lane = 0; lane < LANES; lane++)
          g_capture_abort(lane, 1'b0);
      end
    join

    do
      ahb.read_ok(REG_STATUS, status);
    while (status[STATUS_CORE_RESET] || status[STATUS_BUSY]);
    ahb.write_ok(REG_STATUS, 32'hC);

    // Back to normal work
    library_read(8'd60, state);
    check(state == pattern, "source 60 changed by the resets");
    for (int lane = 0; lane < LANES; lane++) begin
      library_read(8'(lane), state);
      check(state == learned_state(offsets[lane], 1), $sformatf("source %0d written back by an aborted slot", lane));
    end
    commit_configuration();
    slot(8'd0, offsets, 4'h0, 4'hF);
    core_wait(SLOT_CYCLES);
    wait_lanes_idle(20);
    for (int lane = 0; lane < LANES; lane++)
      check_refined(8'(lane), offsets[lane], 2, 0, "slot after every reset");
    sbus.load_percent = 0;
    core_wait(10);
  endtask

  // SLOTS
  // First slots after reset and after reprogramming restore the library
  // state, early strobes wait and restore the state just written back,
  // a dark burst ends its slot, and a third strobe counts an overrun.
  // Commits in a running frame keep every restore a prefetch hit.

  // The next-slot register aims the prefetch only until the first strobe,
  // so a frame restarts at another slot through a commit that disables
  // every lane
  task automatic restart_frame(input logic [7:0] slot);
    lane_enables = 4'h0;
    commit_configuration();
    lane_enables = 4'hF;
    next_slot = slot;
    commit_configuration();
  endtask

  task automatic run_slots();
    int offsets [LANES];
    logic [3:0] no_lanes = 4'h0;
    logic [15:0] misses_before;

    power_up();
    default_configuration();
    frame_length = 8'd4;

    // Warm sources at their own offsets: 10..13 in slot 0
    offsets = '{5, 18, 0, 13};
    for (int lane = 0; lane < LANES; lane++)
      library_write(8'(10 + lane), learned_state(offsets[lane], 5 + lane));
    // Cold sources in slot 1, one of them moved across the windows
    for (int lane = 0; lane < LANES; lane++)
      library_write(8'(20 + lane), '0);
    library_write(8'd24, learned_state(18, 7));
    schedule_write(8'd0, 32'h0D0C_0B0A);
    schedule_write(8'd1, 32'h1716_1514);
    schedule_write(8'd2, 32'h1E1D_1C1B);
    schedule_write(8'd3, 32'h1E1D_1C1B);
    for (int source = 27; source < 32; source++)
      library_write(8'(source), learned_state(7, 1));
    commit_configuration();

    // First slot after reset and enable: the warm state is restored, and
    // every lane reports busy while its passes run
    slot(8'd0, offsets, no_lanes, 4'hF);
    core_wait(400);
    snapshot();
    check(lane_status[3:0] == 4'hF, $sformatf("lanes not all busy in their passes: RDATA0 %h", lane_status));
    core_wait(SLOT_CYCLES - 400);
    for (int lane = 0; lane < LANES; lane++)
      check_refined(8'(10 + lane), offsets[lane], 6 + lane, 0, "first slot after enable");

    // Cold sources at arrival phases 0, 15, 16 and 21: window 1 needs the repeat
    offsets = '{0, 15, 16, 21};
    slot(8'd1, offsets, no_lanes, 4'hF);
    core_wait(SLOT_CYCLES);
    for (int lane = 0; lane < LANES; lane++)
      check_refined(8'(20 + lane), offsets[lane], 1, int'(offsets[lane] >= 16), "cold source");

    // Reprogramming: slot 1 now holds source 24 on lane 0, restored at 18
    // but arriving at 2, so pass 1 repeats on window 0
    schedule_write(8'd1, 32'h1716_1518);
    restart_frame(8'd1);
    offsets = '{2, 15, 16, 21};
    slot(8'd1, offsets, no_lanes, 4'hF);
    core_wait(SLOT_CYCLES);
    check_refined(8'd24, 2, 8, 1, "first slot after reprogramming");
    snapshot();
    check(demand_fetches == 0,
          $sformatf("%0d restores fetched on demand after reset, enable or reprogramming", demand_fetches));
    for (int lane = 1; lane < LANES; lane++)
      check_refined(8'(20 + lane), offsets[lane], 2, warm_repeat(offsets[lane]), "second slot of a cold source");

    // Early strobe: slot 3 starts while slot 2 replays. Source 27 runs on
    // lane 0 in both, and its waiting slot must start from the state that
    // slot 2 wrote back.
    schedule_write(8'd3, 32'h1E1D_1F1B);
    next_slot = 8'd2;
    commit_configuration();
    offsets = '{7, 7, 7, 7};
    slot(8'd2, offsets, no_lanes, 4'hF);
    core_wait(400);
    slot(8'd3, offsets, no_lanes, 4'hF);
    core_wait(2 * SLOT_CYCLES);
    wait_lanes_idle(20);
    check_refined(8'd27, 7, 3, 0, "early strobe, same source on lane 0");
    check_refined(8'd29, 7, 3, 0, "early strobe, same source on lane 2");
    check_refined(8'd28, 7, 2, 0, "early strobe, lane 1 slot 2");
    check_refined(8'd31, 7, 2, 0, "early strobe, lane 1 slot 3");
    snapshot();
    for (int lane = 0; lane < LANES; lane++)
      check(overruns[lane] == 0, $sformatf("lane %0d overran on an early strobe", lane));
    check(resends > 0, "no restore was sent again to a waiting slot after its source was written");
    check(demand_fetches == 0, $sformatf("%0d restores fetched on demand with every slot predicted", demand_fetches));

    // Dark bursts on lanes 0 and 1, each with an early strobe behind it.
    // Lane 0 waits with the same source, lane 1 with another one.
    restart_frame(8'd2);
    slot(8'd2, offsets, 4'b0011, 4'hF);
    core_wait(400);
    slot(8'd3, offsets, no_lanes, 4'hF);
    core_wait(2 * SLOT_CYCLES);
    wait_lanes_idle(20);
    for (int lane = 0; lane < 2; lane++)
      check(slots_finished[lane] == 7 && slots_detected[lane] == 6,
            $sformatf("lane %0d: %0d slots finished, %0d detected, after the dark burst", lane,
                      slots_finished[lane], slots_detected[lane]));
    check_refined(8'd27, 7, 4, 0, "same source waiting behind a dark burst");
    check_refined(8'd31, 7, 3, 0, "other source waiting behind a dark burst");
    check_refined(8'd28, 7, 2, 0, "source of a dark burst");

    // Third strobe while a slot waits: one overrun on every lane
    restart_frame(8'd2);
    slot(8'd2, offsets, no_lanes, 4'hF);
    core_wait(400);
    slot(8'd3, offsets, no_lanes, 4'hF);
    core_wait(200);
    slot(8'd2, offsets, no_lanes, 4'hF);
    core_wait(2 * SLOT_CYCLES);
    wait_lanes_idle(20);
    for (int lane = 0; lane < LANES; lane++) begin
      check(overruns[lane] == 1, $sformatf("lane %0d counts %0d overruns after a third strobe", lane, overruns[lane]));
      check(g_capture_rate(lane) == real'(SAMPLES_PER_BEAT),
            $sformatf("lane %0d stalled a window offered at an early strobe: %0.2f samples a cycle", lane,
                      g_capture_rate(lane)));
    end

    // Commits in a running frame, with CFG_FRAME still naming slot 1. The
    // first comes while slot 1 replays, so slot 2 must hit. The second
    // shortens the frame to three slots while slot 2 replays, so the
    // prediction wraps to slot 0 at the committed length.
    offsets = '{4, 9, 12, 3};
    for (int lane = 0; lane < LANES; lane++) begin
      library_write(8'(40 + lane), learned_state(offsets[lane], 20 + lane));
      library_write(8'(44 + lane), learned_state(offsets[lane], 30 + lane));
      library_write(8'(48 + lane), learned_state(offsets[lane], 40 + lane));
    end
    schedule_write(8'd1, 32'h2B2A_2928);
    schedule_write(8'd2, 32'h2F2E_2D2C);
    schedule_write(8'd0, 32'h3332_3130);
    restart_frame(8'd1);
    snapshot();
    misses_before = demand_fetches;

    slot(8'd1, offsets, no_lanes, 4'hF);
    core_wait(400);
    commit_configuration();
    core_wait(SLOT_CYCLES);
    snapshot();
    check(demand_fetches == misses_before,
          $sformatf("%0d restores of slot 1 fetched on demand after a restart", demand_fetches - misses_before));
    misses_before = demand_fetches;

    slot(8'd2, offsets, no_lanes, 4'hF);
    core_wait(400);
    frame_length = 8'd3;
    commit_configuration();
    core_wait(SLOT_CYCLES);
    snapshot();
    check(demand_fetches == misses_before,
          $sformatf("%0d restores of slot 2 fetched on demand after a commit in mid-frame",
                    demand_fetches - misses_before));
    misses_before = demand_fetches;

    slot(8'd0, offsets, no_lanes, 4'hF);
    core_wait(SLOT_CYCLES);
    wait_lanes_idle(20);
    check(demand_fetches == misses_before,
          $sformatf("%0d restores of slot 0 fetched on demand after a commit that shortened the frame",
                    demand_fetches - misses_before));
    for (int lane = 0; lane < LANES; lane++) begin
      check_refined(8'(40 + lane), offsets[lane], 21 + lane, 0, "slot 1 after a restart");
      check_refined(8'(44 + lane), offsets[lane], 31 + lane, 0, "slot 2 after a commit in mid-frame");
      check_refined(8'(48 + lane), offsets[lane], 41 + lane, 0, "slot 0 after a commit that shortened the frame");
    end
  endtask

  // SEARCH WINDOWS
  // Cold sources at every arrival phase from 0 to 23, four lanes a slot:
  // window 0 is searched first and phases from 16 on need the repeat. The
  // second round restores each source in its own window.
  task automatic run_windows();
    int offsets [LANES];
    logic [31:0] row;

    power_up();
    default_configuration();
    frame_length = 8'd6;
    for (int source = 0; source < 24; source++)
      library_write(8'(100 + source), '0);
    for (int index = 0; index < 6; index++) begin
      for (int lane = 0; lane < LANES; lane++)
        row[8*lane +: 8] = 8'(100 + 4 * index + lane);
      schedule_write(8'(index), row);
    end
    commit_configuration();

    for (int round = 1; round <= 2; round++) begin
      for (int index = 0; index < 6; index++) begin
        for (int lane = 0; lane < LANES; lane++)
          offsets[lane] = 4 * index + lane;
        slot(8'(index), offsets, 4'h0, 4'hF);
        core_wait(SLOT_CYCLES - 2);
        snapshot();
        for (int lane = 0; lane < LANES; lane++)
          check(int'(peak_lag[lane]) == offsets[lane],
                $sformatf("round %0d: peak lag %0d for a preamble at %0d", round, peak_lag[lane], offsets[lane]));
      end
      for (int source = 0; source < 24; source++)
        check_refined(8'(100 + source), source, round, (round == 1) ? int'(source >= 16) : warm_repeat(source),
                      $sformatf("round %0d", round));
    end
    snapshot();
    check(demand_fetches == 0, $sformatf("%0d restores fetched on demand", demand_fetches));
  endtask

  // STROBE BURST
  // Slot 0 is strobed every 40 cycles with frame length 2, so the predicted
  // slot is always 1 and every enabled lane misses and restores on demand.
  // Each strobe drops the lanes' previous slot, which is still capturing,
  // with one overrun. The counts pass 256, so each counter's upper byte
  // takes its carry. Pairs of strobes at growing spacing follow, and the
  // last slot runs to its end.
  localparam int STROBE_PAIRS = 25;

  task automatic run_strobes();
    int offsets [LANES] = '{5, 11, 14, 17};
    int strobes = 260;
    logic [15:0] expected_misses;
    logic [15:0] previous_misses;
    int pair_misses;
    int last_pair_misses;
    void'($value$plusargs("strobes=%d", strobes));

    power_up();
    default_configuration();
    frame_length = 8'd2;
    next_slot = 8'd1;
    // Lane 0's source has the largest refine count, which is held
    for (int lane = 0; lane < LANES; lane++)
      library_write(8'(70 + lane), learned_state(offsets[lane], (lane == 0) ? 127 : 3));
    schedule_write(8'd0, 32'h4948_4746);
    schedule_write(8'd1, 32'h4948_4746);
    commit_configuration();

    for (int n = 0; n < strobes; n++) begin
      strobe(8'd0);
      core_wait(38);
    end
    core_wait(40);
    snapshot();
    expected_misses = 16'(LANES * strobes);
    check(demand_fetches == expected_misses,
          $sformatf("%0d restores fetched on demand for %0d strobes of an unpredicted slot", demand_fetches, strobes));

    // STROBE PAIRS
    // Slot 1 hits, and slot 0, the predicted slot, follows after the given
    // spacing. Each buffer is then still ISSUED or EMPTY (a miss) or already
    // tagged for slot 0 (NEED, FILLING or FULL, no miss), so a longer
    // spacing can never give more misses.
    previous_misses = demand_fetches;
    last_pair_misses = LANES;
    for (int spacing = 2; spacing < 2 + STROBE_PAIRS; spacing++) begin
      strobe(8'd1);
      core_wait(spacing - 2);
      strobe(8'd0);
      core_wait(80);
      snapshot();
      pair_misses = int'(demand_fetches - previous_misses);
      previous_misses = demand_fetches;
      check(pair_misses <= last_pair_misses,
            $sformatf("%0d misses with the predicted slot %0d cycles after a hit, %0d one cycle sooner", pair_misses,
                      spacing, last_pair_misses));
      if (pair_misses == 0 && last_pair_misses > 0)
        $display("first strobe pair without a miss: %0d cycles apart", spacing);
      last_pair_misses = pair_misses;
    end
    check(last_pair_misses == 0,
          $sformatf("the predicted slot still misses %0d cycles after a hit", STROBE_PAIRS + 1));

    slot(8'd0, offsets, 4'h0, 4'hF);
    core_wait(SLOT_CYCLES);
    wait_lanes_idle(20);

    check(demand_fetches == previous_misses + 16'(LANES),
          $sformatf("%0d restores fetched on demand for the last slot", demand_fetches - previous_misses));
    check(resends == 0, $sformatf("%0d resends with no library write", resends));
    for (int lane = 0; lane < LANES; lane++) begin
      check(int'(overruns[lane]) == strobes + 2 * STROBE_PAIRS,
            $sformatf("lane %0d counts %0d overruns for %0d dropped slots", lane, overruns[lane], strobes + 2 * STROBE_PAIRS));
      check(slots_finished[lane] == 1 && slots_detected[lane] == 1,
            $sformatf("lane %0d finished %0d and detected %0d slots after the burst", lane, slots_finished[lane],
                      slots_detected[lane]));
      check_refined(8'(70 + lane), offsets[lane], (lane == 0) ? 127 : 4, 0, "last slot of a strobe burst");
    end
  endtask

  // REFERENCE MODEL CASES
  // Every lane runs every case, so each lane's write-back is held to the
  // model bit for bit.
  localparam int CASE_WARM = 0;
  localparam int CASE_COLD = 1;
  localparam int CASE_DARK = 2;
  localparam int CASE_RETRY = 3;
  localparam int CASE_LONG = 4;
  localparam int CASE_SECOND = 5;
  localparam int CASE_RETRY_LOW = 6;
  localparam int CASE_EDGE = 7;
  localparam int CASE_RAILED = 8;
  localparam int CASE_AT_PEAK = 9;
  localparam int CASE_ABOVE_PEAK = 10;

  // Bench configuration from a case's configuration and gain words
  task automatic case_configuration(input int index);
    logic [STATE_BITS-1:0] word;
    logic [STATE_BITS-1:0] table_word;
    word = case_word(index, 1);
    table_word = case_word(index, 2);
    lane_enables = 4'hF;
    preamble.taps = word[7:0];
    preamble.seed = word[15:8];
    preamble.long_sequence = word[16];
    average_log2 = word[25:24];
    threshold = word[47:32];
    cold_phase = word[63:48];
    cold_frequency = word[79:64];
    cold_tap = word[93:80];
    for (int entry = 0; entry < 12; entry++)
      gains[entry] = table_word[20*entry +: 20];
  endtask

  task automatic offer_case(input int lane, input int delay, input int index);
    case (lane)
      0: g_capture[0].source.offer(delay, preamble, 0, 1'b0, index);
      1: g_capture[1].source.offer(delay, preamble, 0, 1'b0, index);
      2: g_capture[2].source.offer(delay, preamble, 0, 1'b0, index);
      default: g_capture[3].source.offer(delay, preamble, 0, 1'b0, index);
    endcase
  endtask

  // One slot with case cases[L] on lane L, each lane on its own source. The
  // sources are loaded with the cases' restored states and the slot is
  // prefetched by a commit, so every restore comes from a buffer.
  task automatic case_slot(input logic [7:0] index, input int cases [LANES], input string where);
    logic [7:0] sources [LANES];
    logic [31:0] row;
    logic [STATE_BITS-1:0] state;
    logic [STATE_BITS-1:0] expected;
    logic [15:0] write_backs_before;
    logic [15:0] finished_before [LANES];
    logic [31:0] word;
    logic [7:0] outcome_status;
    int detected;
    int delay;

    for (int lane = 0; lane < LANES; lane++) begin
      sources[lane] = 8'(128 + 4 * index + lane);
      row[8*lane +: 8] = sources[lane];
      library_write(sources[lane], case_word(cases[lane], 0));
    end
    schedule_write(index, row);
    schedule_read(index, word);
    check(word == row, $sformatf("%s: schedule row %0d reads %h, written %h", where, index, word, row));
    next_slot = index;
    commit_configuration();
    snapshot();
    write_backs_before = write_backs;
    finished_before = slots_finished;

    strobe(index);
    delay = 10 + $urandom_range(6, 0);
    fork
      offer_case(0, delay, cases[0]);
      offer_case(1, delay, cases[1]);
      offer_case(2, delay, cases[2]);
      offer_case(3, delay, cases[3]);
    join
    core_wait(SLOT_CYCLES - 200);
    wait_lanes_idle(20);

    detected = 0;
    ahb.read_ok(REG_RDATA + 16'd44, word);
    for (int lane = 0; lane < LANES; lane++) begin
      expected = case_word(cases[lane], 3);
      outcome_status = expected[23:16];
      check(slots_finished[lane] == finished_before[lane] + 16'd1,
            $sformatf("%s: lane %0d finished %0d slots, not one", where, lane, slots_finished[lane] - finished_before[lane]));
      check(lane_status[12 + lane] === expected[0],
            $sformatf("%s: lane %0d detection %b for case %0d", where, lane, lane_status[12 + lane], cases[lane]));
      check(peak_lag[lane] == expected[12:8],
            $sformatf("%s: lane %0d peak lag %0d for case %0d, model %0d", where, lane, peak_lag[lane], cases[lane],
                      expected[12:8]));
      if (expected[0]) begin
        detected++;
        check(word[8*lane +: 8] == outcome_status,
              $sformatf("%s: lane %0d write-back status %h for case %0d, model %h", where, lane, word[8*lane +: 8],
                        cases[lane], outcome_status));
      end
    end
    check(write_backs == write_backs_before + 16'(detected),
          $sformatf("%s: %0d write-backs for %0d detections", where, write_backs - write_backs_before, detected));
    check(demand_fetches == 0, $sformatf("%s: %0d restores fetched on demand", where, demand_fetches));

    // A detection writes the model's state back. Without one the library
    // keeps the restored state.
    for (int lane = 0; lane < LANES; lane++) begin
      expected = case_word(cases[lane], 3);
      library_read(sources[lane], state);
      if (expected[0])
        expected = case_word(cases[lane], 4);
      else
        expected = case_word(cases[lane], 0);
      if (state != expected) begin
        bench_error($sformatf("%s: lane %0d case %0d source %0d differs from the model", where, lane, cases[lane],
                              sources[lane]));
        for (int k = 0; k < 20; k++)
          if (state[32*k +: 32] != expected[32*k +: 32])
            $display("  word %0d: %h, model %h", k, state[32*k +: 32], expected[32*k +: 32]);
      end
    end
  endtask

  // MODEL CASES AT THE TOP
  // Six slots rotate the base configuration's cases over the lanes, then
  // one slot for each other configuration runs its case on all four lanes
  // at once, so their write-backs arrive in the same cycle.
  task automatic run_model();
    int rotation [6] = '{CASE_WARM, CASE_RETRY, CASE_SECOND, CASE_RAILED, CASE_RETRY_LOW, CASE_DARK};
    int alone [5] = '{CASE_LONG, CASE_EDGE, CASE_COLD, CASE_AT_PEAK, CASE_ABOVE_PEAK};
    int cases [LANES];

    $readmemh("tests/cases/lane_beats.hex", case_beats);
    $readmemh("tests/cases/lane_cases.hex", case_words);
    power_up();
    default_configuration();
    frame_length = 8'd16;
    case_configuration(CASE_WARM);

    for (int slot_number = 0; slot_number < 6; slot_number++) begin
      for (int lane = 0; lane < LANES; lane++)
        cases[lane] = rotation[(lane + slot_number) % 6];
      case_slot(8'(slot_number), cases, $sformatf("rotation %0d", slot_number));
    end

    for (int k = 0; k < 5; k++) begin
      case_configuration(alone[k]);
      cases = '{alone[k], alone[k], alone[k], alone[k]};
      case_slot(8'(6 + k), cases, $sformatf("case %0d on every lane", alone[k]));
    end
  endtask

  // WRITES MEETING READS
  // A write that the arbiter picks while a read is in its access cycle must
  // wait one cycle, or it would meet the read data on the library bus. The
  // run makes host writes and write-backs arrive while prefetch and demand
  // reads of their own sources are in flight, and checks that the library
  // and the next restore of each source carry the written state.
  localparam int COLLIDE_WINDOW_DELAY = 12;

  // With these offsets and window delay the write-backs reach the library
  // 1,145 to 1,157 cycles after the strobe, so a second strobe from 1,134
  // cycles on puts its demand reads among them
  localparam int COLLIDE_FIRST_SPACING = 1134;

  // Set by tb/wsu_tb_library_probe.sv when it is compiled in. The sign-off
  // build leaves it out, since it reaches into the design.
  logic library_probe = 1'b0;
  int write_back_meetings = 0;
  int host_write_meetings = 0;

  task automatic collide_slot(input logic [7:0] index, input int offsets [LANES]);
    strobe(index);
    fork g_capture[0].source.offer(COLLIDE_WINDOW_DELAY, preamble, offsets[0], 1'b0); join_none
    fork g_capture[1].source.offer(COLLIDE_WINDOW_DELAY, preamble, offsets[1], 1'b0); join_none
    fork g_capture[2].source.offer(COLLIDE_WINDOW_DELAY, preamble, offsets[2], 1'b0); join_none
    fork g_capture[3].source.offer(COLLIDE_WINDOW_DELAY, preamble, offsets[3], 1'b0); join_none
  endtask

  task automatic run_collide();
    int offsets [LANES] = '{3, 11, 17, 19};
    int counts [2*LANES];          // refine count each source must hold
    int steps = 16;
    int pairs = 9;
    int slots_run;
    int host_meetings;
    int spacing;
    int target_lane;
    int previous_lane;
    logic [7:0] target;
    logic [7:0] previous_target;
    logic [7:0] index;
    logic [STATE_BITS-1:0] written;
    logic [STATE_BITS-1:0] state;
    logic [31:0] status;
    logic error;
    longint start;
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("pairs=%d", pairs));

    power_up();
    default_configuration();
    for (int source = 0; source < 2 * LANES; source++) begin
      counts[source] = 10 + source;
      library_write(8'(source), learned_state(offsets[source % LANES], counts[source]));
    end
    schedule_write(8'd0, 32'h0302_0100);
    schedule_write(8'd1, 32'h0706_0504);
    commit_configuration();

    // HOST WRITES AROUND PREFETCH READS
    // Slots 0 and 1 alternate, so every strobe hits and prefetches the other
    // slot. The host writes one source of that slot, and the strobe moves one
    // core cycle further from the CMD write at each step, so the write comes
    // after, during and before the prefetch reads. The last strobe writes
    // nothing and restores the last host write.
    for (int step = 0; step <= steps; step++) begin
      index = 8'(step % 2);
      target_lane = (step / 2) % LANES;
      target = 8'(LANES * ((step + 1) % 2) + target_lane);
      if (step < steps) begin
        written = learned_state(offsets[target_lane], 40 + step);
        stage_state(written);
        @(posedge hclk);
        fork
          begin
            core_wait(step);
            collide_slot(index, offsets);
          end
          ahb.write(REG_CMD, {16'h0, target, 5'h0, OP_LIBRARY_WRITE}, error);
        join
        check(!error, $sformatf("step %0d: library write of source %0d refused", step, target));
        wait_not_busy(3000, status);
        check(status[STATUS_DONE], $sformatf("step %0d: library write ended with STATUS %h", step, status));
        ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);
        counts[target] = 40 + step;

        library_read(target, state);
        if (state != written) begin
          bench_error($sformatf("step %0d: source %0d differs from the host's write", step, target));
          for (int k = 0; k < 20; k++)
            if (state[32*k +: 32] != written[32*k +: 32])
              $display("  word %0d: %h, written %h", k, state[32*k +: 32], written[32*k +: 32]);
        end
      end else begin
        collide_slot(index, offsets);
      end

      // Every slot ends before the next strobe, so none waits
      core_wait(600);
      wait_lanes_idle(20);
      for (int lane = 0; lane < LANES; lane++)
        counts[LANES * index + lane]++;
      if (step > 0)
        check_refined(previous_target, offsets[previous_lane], counts[previous_target], 0,
                      $sformatf("step %0d, restore after a host write", step));
      previous_target = target;
      previous_lane = target_lane;
    end
    host_meetings = host_write_meetings;

    // WRITE-BACKS AROUND DEMAND READS
    // Each slot is strobed a second time while its write-backs arrive, two
    // cycles later at every pair. The second strobe misses, because the other
    // slot is predicted, and its demand reads fetch the sources being
    // written back. Each waiting slot must start from its own lane's
    // write-back, so every source is refined twice.
    for (int pair = 0; pair < pairs; pair++) begin
      index = 8'((steps + 1 + pair) % 2);
      spacing = COLLIDE_FIRST_SPACING + 2 * pair;
      start = core_cycles;
      collide_slot(index, offsets);
      while (core_cycles - start < spacing)
        @(posedge clk);
      collide_slot(index, offsets);

      core_wait(600);
      wait_lanes_idle(20);
      for (int lane = 0; lane < LANES; lane++) begin
        counts[LANES * index + lane] += 2;
        check_refined(8'(LANES * index + lane), offsets[lane], counts[LANES * index + lane], 0,
                      $sformatf("second strobe %0d cycles after the first", spacing));
      end
    end

    // TOTALS
    snapshot();
    slots_run = steps + 1 + 2 * pairs;
    check(int'(demand_fetches) == LANES * pairs,
          $sformatf("%0d restores fetched on demand for %0d second strobes", demand_fetches, pairs));
    for (int lane = 0; lane < LANES; lane++)
      check(int'(slots_detected[lane]) == slots_run && overruns[lane] == 0,
            $sformatf("lane %0d detected %0d of %0d slots with %0d overruns", lane, slots_detected[lane], slots_run,
                      overruns[lane]));

    if (library_probe) begin
      $display("FIGURE host_write_meetings %0d", host_meetings);
      $display("FIGURE write_back_meetings %0d", write_back_meetings);
      check(host_meetings > 0, "no host write met a read in its access cycle");
      check(write_back_meetings > 0, "no write-back met a read in its access cycle");
    end else begin
      $display("collide: meetings not counted, no library probe compiled in");
    end
  endtask

  // SCHEDULE WRITE IN A RUNNING FRAME
  // Lane 0 runs alone in a frame of 256 slots. Each round strobes a slot,
  // which leaves the next slot prefetched with its old source, then points
  // the next slot at a new source with a schedule write and no commit. The
  // next strobe must restore the new source from a refetched buffer and
  // write it back, and the old source must keep its state. The last round
  // wraps from slot 255 to 0.
  task automatic run_reschedule();
    int offsets [LANES] = '{9, 9, 9, 9};
    logic [7:0] first_slots [3] = '{8'd3, 8'd131, 8'd255};
    logic [7:0] index;
    logic [7:0] rescheduled;
    logic [7:0] first_source;
    logic [7:0] old_source;
    logic [7:0] new_source;
    logic [STATE_BITS-1:0] state;
    logic [31:0] row;
    logic [15:0] misses_before;
    string where;

    power_up();
    default_configuration();
    frame_length = 8'd0;

    foreach (first_slots[round]) begin
      index = first_slots[round];
      rescheduled = index + 8'd1;
      first_source = 8'(90 + 3 * round);
      old_source = first_source + 8'd1;
      new_source = first_source + 8'd2;
      where = $sformatf("slot %0d after its schedule write", rescheduled);
      library_write(first_source, learned_state(offsets[0], 10 + round));
      library_write(old_source, learned_state(offsets[0], 20 + round));
      library_write(new_source, learned_state(offsets[0], 30 + round));
      schedule_write(index, {24'h0, first_source});
      schedule_write(rescheduled, {24'h0, old_source});

      // Frame restarted at the round's first slot, lane 0 alone
      lane_enables = 4'h0;
      commit_configuration();
      lane_enables = 4'b0001;
      next_slot = index;
      commit_configuration();

      slot(index, offsets, 4'h0, 4'b0001);
      core_wait(SLOT_CYCLES);
      wait_lanes_idle(20);
      check_refined(first_source, offsets[0], 11 + round, 0, $sformatf("slot %0d before the schedule write", index));
      misses_before = demand_fetches;

      schedule_write(rescheduled, {24'h0, new_source});
      schedule_read(rescheduled, row);
      check(row == {24'h0, new_source}, $sformatf("%s: row reads %h", where, row));

      slot(rescheduled, offsets, 4'h0, 4'b0001);
      core_wait(SLOT_CYCLES);
      wait_lanes_idle(20);
      check(slots_finished[0] == 16'(2 * (round + 1)),
            $sformatf("%s: lane 0 finished %0d slots", where, slots_finished[0]));
      check(demand_fetches == misses_before,
            $sformatf("%s: %0d restores fetched on demand", where, demand_fetches - misses_before));
      check_refined(new_source, offsets[0], 31 + round, 0, where);
      library_read(old_source, state);
      check(state == learned_state(offsets[0], 20 + round),
            $sformatf("%s: source %0d of the old row changed, refine count %0d", where, old_source,
                      state[COUNT_LSB +: 7]));
    end
  endtask

  // MBIST START REFUSED DURING A RUN
  // A request from either interface while a run is active is refused and
  // sets rejected. The run goes on to its end, and no second run follows.
  // The next accepted start clears rejected.

  // Reads MBIST_STATUS every 20 hclk cycles until the run ends. The first
  // read must find the run going.
  task automatic check_mbist_run(input logic [5:0] during, input logic [5:0] after, input string where);
    logic [31:0] status;
    longint start;
    int mismatches;
    int runs;

    start = core_cycles;
    mismatches = 0;
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[MBIST_RUNNING], $sformatf("%s: no run in progress (MBIST_STATUS %h)", where, status[5:0]));
    while (status[MBIST_RUNNING] && core_cycles - start < 50000) begin
      if (status[5:0] != during) begin
        if (mismatches == 0)
          bench_error($sformatf("%s: MBIST_STATUS %h during the run, expected %h", where, status[5:0], during));
        mismatches++;
      end
      fabric_wait(20);
      ahb.read_ok(REG_MBIST_STATUS, status);
    end
    if (mismatches > 1)
      $display("%s: %0d reads during the run differed", where, mismatches);
    check(status[5:0] == after,
          $sformatf("%s: MBIST_STATUS %h at the end of the run, expected %h", where, status[5:0], after));
    count_mbist_runs(4000, runs, status);
    check(runs == 0 && status[5:0] == after,
          $sformatf("%s: %0d runs followed, MBIST_STATUS %h", where, runs, status[5:0]));
  endtask

  // Flags alone, from a six-bit scan of the status register
  task automatic tap_mbist_flags(output logic [5:0] flags);
    logic [63:0] captured;
    tap.shift_ir(64'(IR_MBIST_STATUS), IR_LENGTH, captured);
    tap.shift_dr('0, 6, captured);
    flags = captured[5:0];
  endtask

  task automatic run_mbist_refusal();
    logic [31:0] status;
    logic [5:0] flags;
    logic previous;

    power_up();
    tap.reset_by_tms();
    wait_lanes_idle(1);
    check(lane_status[11:0] == 0, $sformatf("lanes not disabled and idle before MBIST: RDATA0 %h", lane_status));

    // AHB run, request through the TAP
    ahb_mbist_request();
    fabric_wait(4);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[5:0] == 6'h04, $sformatf("AHB start: MBIST_STATUS %h, expected 04", status[5:0]));
    tap_set_level(1'b1, previous);
    check(!previous, "TAP start level high before its first start");
    fabric_wait(4);
    check_mbist_run(6'h0C, 6'h0B, "TAP request during an AHB run");
    tap_mbist_flags(flags);
    check(flags == 6'h0B, $sformatf("TAP request during an AHB run: TAP status flags %h, expected 0B", flags));

    // TAP run, which clears rejected, and a request over AHB
    tap_set_level(1'b0, previous);
    tap_set_level(1'b1, previous);
    fabric_wait(4);
    ahb.read_ok(REG_MBIST_STATUS, status);
    check(status[5:0] == 6'h04, $sformatf("TAP start after a refusal: MBIST_STATUS %h, expected 04", status[5:0]));
    ahb_mbist_request();
    fabric_wait(4);
    tap_mbist_flags(flags);
    check(flags == 6'h0C, $sformatf("AHB request during a TAP run: TAP status flags %h, expected 0C", flags));
    check_mbist_run(6'h0C, 6'h0B, "AHB request during a TAP run");

    // The next accepted start clears rejected
    ahb_mbist_request();
    fabric_wait(4);
    check_mbist_run(6'h04, 6'h03, "AHB start after a refusal");
  endtask

  // STATUS POLLED BACK TO BACK
  // Every op is polled from the transfer after its CMD write until done
  // shows, at four phases of hclk. Busy reads set until then and clear in
  // the read that first shows done, so a host that waits for done alone can
  // write a CFG register and read RDATA at once. The same op written again
  // with done still set must read busy alone until it ends. Commits cut by
  // a core or a fabric reset follow.
  task automatic poll_command(input logic [2:0] op, input logic [7:0] index, input string where,
                              output logic [31:0] status);
    string reads;
    logic error;
    int polls;

    ahb.write(REG_CMD, {16'h0, index, 5'h0, op}, error);
    check(!error, $sformatf("%s: CMD write refused", where));
    polls = 0;
    reads = "";
    do begin
      ahb.read_ok(REG_STATUS, status);
      polls++;
      reads = {reads, $sformatf(" %h", status[3:0])};
      if (!status[STATUS_DONE])
        check(status[STATUS_BUSY], $sformatf("%s: STATUS %h, busy clear before done", where, status));
    end while (!status[STATUS_DONE] && polls < 3000);
    $display("%s: STATUS reads%s", where, reads);
    check(status[3:0] == 4'h4,
          $sformatf("%s: STATUS %h in the read that first shows done, after %0d reads", where, status, polls));
  endtask

  // Polls STATUS back to back until the reset and the command are over
  task automatic poll_after_reset(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb.read_ok(REG_STATUS, status);
      polls++;
    end while ((status[STATUS_CORE_RESET] || status[STATUS_BUSY]) && polls < 3000);
  endtask

  task automatic run_status_poll();
    logic [STATE_BITS-1:0] pattern;
    logic [31:0] row = 32'h2120_1F1E;
    logic [31:0] status;
    logic [31:0] word;
    logic [7:0] index;
    logic error;
    string where;

    power_up();
    default_configuration();
    lane_enables = 4'h0;
    write_configuration();
    pattern = random_state();
    library_write(8'd33, pattern);
    schedule_write(8'd12, row);

    for (int op = 0; op < 6; op++) begin
      index = (op < 2) ? 8'd33 : (op < 4) ? 8'd12 : 8'd9;
      for (int phase = 0; phase < 4; phase++) begin
        where = $sformatf("op %0d at phase %0d", op, phase);
        if (3'(op) == OP_LIBRARY_WRITE)
          stage_state(pattern);
        else if (3'(op) == OP_SCHEDULE_WRITE)
          ahb.write_ok(REG_STAGE, row);
        fabric_wait(phase);
        poll_command(3'(op), index, where, status);

        // Both are refused while busy
        ahb.write(REG_CFG_THRESHOLD, {16'h0, threshold}, error);
        check(!error, $sformatf("%s: CFG write right after done got ERROR", where));
        ahb.read(REG_RDATA, word, error);
        check(!error, $sformatf("%s: RDATA0 read right after done got ERROR", where));
        if (3'(op) == OP_LIBRARY_READ)
          check(word == pattern[31:0], $sformatf("%s: RDATA0 %h right after done, source holds %h", where, word,
                                                 pattern[31:0]));
        else if (3'(op) == OP_SCHEDULE_READ)
          check(word == row, $sformatf("%s: RDATA0 %h right after done, row holds %h", where, word, row));

        poll_command(3'(op), index, {where, ", done left set"}, status);
        ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);
      end
    end

    // A commit cut by a reset ends as done or dropped after a core reset,
    // and as neither after a fabric reset
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          ahb.write(REG_CMD, {16'h0, 8'd9, 5'h0, OP_COMMIT}, error);
          poll_after_reset(status);
        end
        begin
          core_wait(2 + 3 * k);
          pulse_core_reset(RST_N_CYCLES);
        end
      join
      poll_after_reset(status);
      if (error)
        check(status[3:0] == 4'h0,
              $sformatf("core reset %0d cycles into a refused commit: STATUS %h", 2 + 3 * k, status));
      else
        check(status[3:0] == 4'h4 || status[3:0] == 4'h8,
              $sformatf("core reset %0d cycles into a commit: STATUS %h", 2 + 3 * k, status));
      ahb.write_ok(REG_STATUS, 32'hC);

      fork
        ahb.write(REG_CMD, {16'h0, 8'd9, 5'h0, OP_COMMIT}, error);
        begin
          fabric_wait(k);
          pulse_fabric_reset(HRESETN_CYCLES);
        end
      join
      fabric_wait(4);
      poll_after_reset(status);
      check(status[3:0] == 4'h0, $sformatf("fabric reset %0d hclk cycles into a commit: STATUS %h", k, status));
    end
  endtask

  // CMD WRITES RETRIED ACROSS THE END OF A COMMAND
  // Every pair of ops below starts its first op with IRQ_ENABLE[0] set and
  // writes its retried op to CMD with a STATUS read behind each write, back
  // to back, until a write is taken. The pairs are each op followed by the
  // next of the table, and a status snapshot followed by a schedule read of
  // row 9. The first of these writes follows the first command after 0 to 4
  // idle cycles, and in rounds 5 to 9 a write right behind the first command
  // is refused before them. The taken write thus lands at each spacing from
  // the cycle in which busy falls. The read behind it must show busy alone,
  // irq must stay low until the new command ends, and done must then set as
  // busy falls.

  // Sampled at the falling edge of hclk while irq_watch is set. With done
  // cleared before the first command, irq rises two cycles after that
  // command's done event and stays high until the cycle after the taken write
  // clears done. Its run at the end of the taken write therefore counts the
  // cycles by which the write trailed the end of the command, and a run of 0
  // means that the write was taken in the cycle in which busy fell.
  logic irq_watch = 1'b0;
  logic command_phase = 1'b0;      // the data phase in progress writes CMD
  int irq_run = 0;                 // falling edges with irq high, up to the last one
  int taken_lag = -1;              // irq_run at the end of the last CMD write answered OKAY
  int taken_cycles = 0;            // falling edges since that write ended
  int taken_irq_rise = -1;         // first of them with irq high
  logic taken_irq_fell = 1'b0;     // irq low again after that

  always @(negedge hclk) begin
    if (irq_watch) begin
      if (irq !== 1'b0 && taken_irq_rise < 0)
        taken_irq_rise = taken_cycles;
      else if (irq === 1'b0 && taken_irq_rise >= 0)
        taken_irq_fell = 1'b1;
      taken_cycles++;
      irq_run = (irq === 1'b0) ? 0 : irq_run + 1;
      if (hreadyout) begin
        if (command_phase && !hresp) begin
          taken_lag = irq_run;
          taken_cycles = 0;
          taken_irq_rise = -1;
          taken_irq_fell = 1'b0;
        end
        command_phase = hsel && htrans[1] && hwrite && haddr == REG_CMD;
      end
    end
  end

  task automatic run_cmd_retry();
    logic [STATE_BITS-1:0] pattern;
    logic [STATE_BITS-1:0] staged;
    logic [STATE_BITS-1:0] state;
    logic [2:0] first_ops [7] = '{OP_LIBRARY_READ, OP_LIBRARY_WRITE, OP_SCHEDULE_READ, OP_SCHEDULE_WRITE, OP_COMMIT,
                                  OP_SNAPSHOT, OP_SNAPSHOT};
    logic [2:0] retried_ops [7] = '{OP_LIBRARY_WRITE, OP_SCHEDULE_READ, OP_SCHEDULE_WRITE, OP_COMMIT, OP_SNAPSHOT,
                                    OP_LIBRARY_READ, OP_SCHEDULE_READ};
    logic [7:0] pair_rows [7] = '{8'd12, 8'd12, 8'd12, 8'd12, 8'd12, 8'd12, 8'd9};  // schedule row of ops 2 and 3
    logic [31:0] rows [256];                                                        // bench copy of the schedule
    logic [31:0] staged_row;
    logic [7:0] slot;
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] first_word;
    logic [31:0] retried_word;
    logic [2:0] first;
    logic [2:0] retried;
    logic [2:0] result_op;
    logic error;
    logic read_error;
    logic idle_seen;
    logic behind;
    int gap;
    int tries;
    int polls;
    int quiet;
    int landed;
    string lags;
    string where;

    power_up();
    default_configuration();
    lane_enables = 4'h0;
    write_configuration();
    pattern = random_state();
    library_write(8'd33, pattern);
    rows[12] = 32'h2120_1F1E;
    rows[9] = 32'h1B1A_1918;
    schedule_write(8'd12, rows[12]);
    schedule_write(8'd9, rows[9]);
    ahb.write_ok(REG_IRQ_ENABLE, 32'h1);
    irq_watch = 1'b1;

    for (int pair = 0; pair < 7; pair++) begin
      first = first_ops[pair];
      retried = retried_ops[pair];
      slot = pair_rows[pair];
      first_word = {16'h0, ((first < 2) ? 8'd33 : (first < 4) ? slot : 8'd9), 5'h0, first};
      retried_word = {16'h0, ((retried < 2) ? 8'd33 : (retried < 4) ? slot : 8'd9), 5'h0, retried};
      landed = 0;
      lags = "";

      for (int round = 0; round < 10; round++) begin
        behind = round >= 5;
        gap = round % 5;
        where = $sformatf("op %0d after op %0d, gap %0d%s", retried, first, gap, behind ? " behind a refused write" : "");

        // Fresh data for the write of the two
        if (first == OP_LIBRARY_WRITE || retried == OP_LIBRARY_WRITE) begin
          staged = random_state();
          stage_state(staged);
        end else if (first == OP_SCHEDULE_WRITE || retried == OP_SCHEDULE_WRITE) begin
          staged_row = $urandom;
          ahb.write_ok(REG_STAGE, staged_row);
        end

        ahb.write_ok(REG_STATUS, 32'h1 << STATUS_DONE);

        // First command, in the second round with the next right behind it
        ahb.pipeline_step(1'b1, 1'b1, REG_CMD, '0, word, error);
        ahb.pipeline_step(behind || gap == 0, 1'b1, REG_CMD, first_word, word, error);
        check(!error, $sformatf("%s: first CMD write refused", where));
        taken_lag = -1;
        if (behind) begin
          ahb.pipeline_step(gap == 0, 1'b1, REG_CMD, retried_word, word, error);
          check(error, $sformatf("%s: CMD write right behind the first was taken", where));
        end
        if (gap > 0) begin
          repeat (gap - 1)
            ahb.pipeline_step(1'b0, 1'b0, REG_CMD, '0, word, error);
          ahb.pipeline_step(1'b1, 1'b1, REG_CMD, '0, word, error);
        end

        // CMD write and STATUS read back to back until a write is taken. A
        // refused write's read shows busy alone or done alone, and after a
        // read without busy the next write must be taken.
        tries = 0;
        idle_seen = 1'b0;
        do begin
          ahb.pipeline_step(1'b1, 1'b0, REG_STATUS, retried_word, word, error);
          tries++;
          ahb.pipeline_step(error && tries < 100, 1'b1, REG_CMD, '0, status, read_error);
          check(!read_error, $sformatf("%s: STATUS read behind a CMD write got ERROR", where));
          if (error) begin
            check(!idle_seen, $sformatf("%s: CMD write refused after STATUS read busy clear", where));
            check(status[3:0] == 4'h1 || status[3:0] == 4'h4,
                  $sformatf("%s: STATUS %h behind a refused CMD write", where, status));
            idle_seen = !status[STATUS_BUSY];
          end
        end while (error && tries < 100);
        check(!error, $sformatf("%s: no CMD write taken in %0d tries", where, tries));
        check(taken_lag >= 0, $sformatf("%s: the taken CMD write was not seen on the bus", where));
        check(status[3:0] == 4'h1, $sformatf("%s: STATUS %h in the read behind the taken CMD write", where, status));
        if (taken_lag == 0)
          landed++;
        if (round == 5)
          lags = {lags, ", and behind a refused write"};
        lags = {lags, $sformatf(" %0d", taken_lag)};

        // Busy alone until the retried command ends, then done alone
        quiet = taken_cycles;
        polls = 0;
        do begin
          ahb.read_ok(REG_STATUS, status);
          polls++;
          if (status[STATUS_BUSY]) begin
            check(status[3:0] == 4'h1, $sformatf("%s: STATUS %h while the retried command runs", where, status));
            quiet = taken_cycles;
          end
        end while (status[STATUS_BUSY] && polls < 3000);
        check(status[3:0] == 4'h4, $sformatf("%s: STATUS %h after %0d reads", where, status, polls));

        // irq low from the end of the taken write through the cycle after
        // the last read that showed busy, and high by the cycle after the
        // read that showed done
        @(negedge hclk);
        #(DRIVE_DELAY);
        if (taken_irq_rise < 0)
          bench_error($sformatf("%s: irq still low after done set", where));
        else if (taken_irq_rise <= quiet)
          bench_error($sformatf("%s: irq high in cycle %0d after the taken CMD write, before the command ended", where,
                                taken_irq_rise + 1));
        check(!taken_irq_fell, $sformatf("%s: irq fell again while done was set", where));

        // Results against the bench's copies of source 33 and the pair's row
        result_op = (retried == OP_LIBRARY_WRITE || retried == OP_SCHEDULE_WRITE || retried == OP_COMMIT) ?
                    first : retried;
        case (result_op)
          OP_LIBRARY_READ: begin
            read_back(state);
            check(state == pattern, $sformatf("%s: read-back differs from source 33", where));
          end
          OP_SCHEDULE_READ: begin
            ahb.read_ok(REG_RDATA, word);
            check(word == rows[slot], $sformatf("%s: RDATA0 %h, row %0d holds %h", where, word, slot, rows[slot]));
          end
          OP_SNAPSHOT: begin
            ahb.read_ok(REG_RDATA, word);
            check(word[11:0] == 12'h0, $sformatf("%s: lanes not disabled and idle (RDATA0 %h)", where, word));
          end
          default: begin
          end
        endcase
        if (first == OP_LIBRARY_WRITE || retried == OP_LIBRARY_WRITE)
          pattern = staged;
        else if (first == OP_SCHEDULE_WRITE || retried == OP_SCHEDULE_WRITE)
          rows[slot] = staged_row;
      end

      $display("op %0d after op %0d: taken%s cycles after busy fell", retried, first, lags);
      check(landed > 0, $sformatf("op %0d after op %0d: no write taken in the cycle in which busy fell", retried, first));
    end
    irq_watch = 1'b0;

    library_read(8'd33, state);
    check(state == pattern, "source 33 differs from the last library write");
    schedule_read(8'd12, word);
    check(word == rows[12], $sformatf("row 12 reads %h, last written %h", word, rows[12]));
    schedule_read(8'd9, word);
    check(word == rows[9], $sformatf("row 9 reads %h, last written %h", word, rows[9]));
  endtask

  // TESTS
  // +test takes one name or several joined by commas. Each test starts from
  // its own power-up, and the verdict covers them all.
  task automatic run_test(input string name);
    $display("test %s at %0d core cycles", name, core_cycles);
    case (name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "tap_reset": run_tap_reset();
      "all_resets": run_all_resets();
      "mbist_tap": run_mbist_tap();
      "mbist_ahb": run_mbist_ahb();
      "slots": run_slots();
      "windows": run_windows();
      "model": run_model();
      "strobes": run_strobes();
      "collide": run_collide();
      "reschedule": run_reschedule();
      "mbist_refusal": run_mbist_refusal();
      "status_poll": run_status_poll();
      "cmd_retry": run_cmd_retry();
      default: bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;
    #1;
    first = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        run_test(test_name.substr(first, position - 1));
        first = position + 1;
      end
    end
    finish();
  end

endmodule
