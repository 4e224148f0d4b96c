// Self-checking testbench of one lane partition, checked at its ports.
`timescale 1ns / 1ps

module lane_tb;
  import wsu_pkg::*;

  // CASES FROM THE REFERENCE MODEL
  localparam int CASES = 11;
  localparam int CASE_WORDS = 6;
  localparam int BEATS = 64;
  localparam int WARM = 0;
  localparam int COLD = 1;
  localparam int DARK = 2;
  localparam int RETRY = 3;
  localparam int LONG = 4;
  localparam int SECOND = 5;
  localparam int RETRY_LOW = 6;
  localparam int EDGE = 7;
  localparam int RAILED = 8;          // every restored tap at the end of its range
  localparam int AT_PEAK = 9;         // threshold equal to the window's peak power
  localparam int ABOVE_PEAK = 10;     // threshold one above it
  localparam int MADE = CASES;        // a window made by the bench

  localparam int SLOT_BUDGET = 2100;
  localparam int BIST_CYCLES = 1283;
  localparam int RESET_CYCLES = 4;
  localparam int WAIT_LIMIT = 6000;
  localparam int RESEND_DELAY = 10;
  localparam int WATCHDOG_CYCLES = 400000;

  logic [CAPTURE_BITS-1:0] beat_memory [CASES*BEATS];
  logic [CAPTURE_BITS-1:0] made_beats [BEATS];
  logic [STATE_BITS-1:0]   case_memory [CASES*CASE_WORDS];
  logic [STATE_BITS-1:0]   restore_words [CASES];   // restored state of each case, as sent
  logic [STATE_BITS-1:0]   expected_words [CASES];  // the model's write-back of each case

  // CLOCK AND RESET
  real  period_ns = 0.714;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // LANE PORTS
  logic                        cap_valid = 1'b0;
  logic                        cap_ready;
  logic [CAPTURE_BITS-1:0]     cap_data = '0;
  logic                        slot_start = 1'b0;
  logic                        restore_valid = 1'b0;
  logic [7:0]                  restore_source = '0;
  logic [STATE_BITS-1:0]       restore_state = '0;
  logic                        restore_ack;
  logic                        wb_valid;
  logic                        wb_ready = 1'b0;
  logic [7:0]                  wb_source;
  logic [STATE_BITS-1:0]       wb_state;
  logic [7:0]                  wb_status;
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
  logic                        stat_busy;
  logic                        stat_waiting;
  logic                        stat_slot_done;
  logic                        stat_detect;
  logic                        stat_overrun;
  logic [4:0]                  stat_peak_lag;
  logic                        bist_select = 1'b0;
  logic                        bist_start = 1'b0;
  logic                        bist_done;
  logic [9:0]                  bist_fail;
  logic                        test_mode = 1'b0;
  logic                        scan_en = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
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

  // REPORTING
  int    errors = 0;
  string test_name = "basic";
  int    seed = 1;
  bit    verbose = 0;
  bit    exact = 0;                   // hold write-backs to the model bit for bit
  int    random_state;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_equal(longint got, longint want, string what);
    if (got != want) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
    end
  endfunction

  function automatic int next_random(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state & 32'h7fffffff) % limit;
  endfunction

  // CASE FIELDS
  function automatic logic [STATE_BITS-1:0] case_word(int index, int word);
    return case_memory[index * CASE_WORDS + word];
  endfunction

  function automatic logic [7:0] case_source(int index);
    logic [STATE_BITS-1:0] word = case_word(index, 1);
    return word[103:96];
  endfunction

  function automatic logic case_detected(int index);
    logic [STATE_BITS-1:0] word = case_word(index, 3);
    return word[0];
  endfunction

  function automatic logic [4:0] case_lag(int index);
    logic [STATE_BITS-1:0] word = case_word(index, 3);
    return word[12:8];
  endfunction

  function automatic logic [7:0] case_status(int index);
    logic [STATE_BITS-1:0] word = case_word(index, 3);
    return word[23:16];
  endfunction

  function automatic logic [CAPTURE_BITS-1:0] beat_of(int index, int beat);
    return (index == MADE) ? made_beats[beat] : beat_memory[index * BEATS + beat];
  endfunction

  task automatic configure(int index);
    logic [STATE_BITS-1:0] word = case_word(index, 1);
    logic [STATE_BITS-1:0] gains = case_word(index, 2);
    cfg_seq_taps = word[7:0];
    cfg_seq_seed = word[15:8];
    cfg_seq_long = word[16];
    cfg_avg_log2 = word[25:24];
    cfg_threshold = word[47:32];
    cfg_cold_phase = word[63:48];
    cfg_cold_freq = word[79:64];
    cfg_cold_tap = word[93:80];
    cfg_gains = gains[GAIN_BITS-1:0];
  endtask

  // STATE COMPARISON
  // The model's write-back is the centre of a band per field, because a
  // loop that lands a few LSBs away is still converged.
  function automatic longint field_signed(logic [STATE_BITS-1:0] word, int lsb, int width);
    longint value = longint'(word >> lsb) & ((longint'(1) << width) - 1);
    if (value >= (longint'(1) << (width - 1))) begin
      value -= longint'(1) << width;
    end
    return value;
  endfunction

  function automatic longint field_unsigned(logic [STATE_BITS-1:0] word, int lsb, int width);
    return longint'(word >> lsb) & ((longint'(1) << width) - 1);
  endfunction

  function automatic void check_field(string name, longint got, longint want, longint band,
                                      ref int equal_fields);
    longint difference = got - want;
    if (difference < 0) begin
      difference = -difference;
    end
    if (difference == 0) begin
      equal_fields++;
    end else if (verbose) begin
      $display("NOTE %s is %0d, model %0d", name, got, want);
    end
    if (difference > (exact ? 0 : band)) begin
      fail($sformatf("%s is %0d, model %0d, band %0d", name, got, want, exact ? 0 : band));
    end
  endfunction

  function automatic void check_state(int index, logic [STATE_BITS-1:0] got);
    logic [STATE_BITS-1:0] want = expected_words[index];
    logic [STATE_BITS-1:0] band = case_word(index, 5);
    int equal_fields = 0;
    longint phase_difference;
    for (int k = 0; k < 40; k++) begin
      check_field($sformatf("case %0d tap %0d %s", index, k / 2, (k % 2) ? "imag" : "real"),
                  field_signed(got, 14 * k, 14), field_signed(want, 14 * k, 14),
                  field_signed(band, 14 * k, 14), equal_fields);
    end
    check_field($sformatf("case %0d timing phase", index), field_unsigned(got, ST_TIMING_LSB, 16),
                field_unsigned(want, ST_TIMING_LSB, 16), field_unsigned(band, ST_TIMING_LSB, 16), equal_fields);
    check_field($sformatf("case %0d timing rate", index), field_signed(got, ST_RATE_LSB, 16),
                field_signed(want, ST_RATE_LSB, 16), field_signed(band, ST_RATE_LSB, 16), equal_fields);
    phase_difference = (field_unsigned(got, ST_PHASE_LSB, 16) - field_unsigned(want, ST_PHASE_LSB, 16)
                        + 98304) % 65536 - 32768;
    check_field($sformatf("case %0d carrier phase", index), phase_difference, 0,
                field_unsigned(band, ST_PHASE_LSB, 16), equal_fields);
    check_field($sformatf("case %0d carrier frequency", index), field_signed(got, ST_FREQ_LSB, 16),
                field_signed(want, ST_FREQ_LSB, 16), field_signed(band, ST_FREQ_LSB, 16), equal_fields);
    expect_equal(got[ST_VALID_BIT], 1, $sformatf("case %0d valid bit", index));
    expect_equal(got[ST_COUNT_LSB +: 7], want[ST_COUNT_LSB +: 7], $sformatf("case %0d refine count", index));
    expect_equal(got[ST_FLAGS_LSB +: 8], want[ST_FLAGS_LSB +: 8], $sformatf("case %0d flags", index));
    $display("NOTE case %0d write-back: %0d of 44 numeric fields equal to the model", index, equal_fields);
  endfunction

  // PORT MONITORS
  int restore_acks = 0;
  int slot_dones = 0;
  int overruns = 0;
  int wb_rises = 0;
  bit   armed = 1'b0;                 // outputs are judged only after the first reset
  logic last_restore_ack = 1'b0;
  logic last_slot_done = 1'b0;
  logic last_overrun = 1'b0;
  logic last_wb_valid = 1'b0;
  logic [7:0] held_source;
  logic [7:0] held_status;
  logic [STATE_BITS-1:0] held_state;

  always @(negedge clk) if (armed) begin
    if (restore_ack && last_restore_ack) fail("restore_ack high for two cycles");
    if (stat_slot_done && last_slot_done) fail("stat_slot_done high for two cycles");
    if (stat_overrun && last_overrun) fail("stat_overrun high for two cycles");
    if (restore_ack) restore_acks++;
    if (stat_slot_done) slot_dones++;
    if (stat_overrun) overruns++;
    if (wb_valid && !last_wb_valid) begin
      wb_rises++;
      held_source = wb_source;
      held_status = wb_status;
      held_state = wb_state;
    end
    if (wb_valid && last_wb_valid &&
        (wb_source != held_source || wb_status != held_status || wb_state != held_state)) begin
      fail("write-back data changed while wb_valid was high");
    end
    last_restore_ack = restore_ack;
    last_slot_done = stat_slot_done;
    last_overrun = stat_overrun;
    last_wb_valid = wb_valid;
  end

  always @(negedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
  end

  // DRIVERS
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
  endtask

  // Pulses slot_start in the current cycle and checks cap_ready from cycle 2.
  task automatic open_slot(bit expect_capture = 1);
    logic was_ready = cap_ready;
    slot_start = 1'b1;
    tick();
    slot_start = 1'b0;
    if (!was_ready && cap_ready) fail("cap_ready high in cycle 1 after slot_start");
    tick();
    if (cap_ready !== expect_capture) begin
      fail($sformatf("cap_ready is %b in cycle 2 after slot_start", cap_ready));
    end
  endtask

  // Restore request held until its acknowledge, which must come in cycle 2.
  task automatic send_restore(logic [7:0] source, logic [STATE_BITS-1:0] state, int hold_after = 0);
    restore_valid = 1'b1;
    restore_source = source;
    restore_state = state;
    tick();
    if (restore_ack) fail("restore_ack in cycle 1 of the request");
    tick();
    if (!restore_ack) fail("no restore_ack in cycle 2 of the request");
    tick(1 + hold_after);
    restore_valid = 1'b0;
  endtask

  task automatic restore_case(int index, int delay, logic [7:0] source);
    tick(delay);
    send_restore(source, restore_words[index]);
  endtask

  // Restore whose acknowledge must come with stat_waiting at `waiting_level`
  task automatic resend_while_waiting(logic [7:0] source, logic [STATE_BITS-1:0] state, logic waiting_level);
    restore_valid = 1'b1;
    restore_source = source;
    restore_state = state;
    tick(2);
    if (!restore_ack) fail("no restore_ack in cycle 2 of the request");
    if (stat_waiting !== waiting_level) begin
      fail($sformatf("stat_waiting is %b with the restore acknowledge, expected %b", stat_waiting, waiting_level));
    end
    tick();
    restore_valid = 1'b0;
  endtask

  task automatic wait_for_not_waiting(output int at);
    int waited = 0;
    while (stat_waiting && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (stat_waiting) fail($sformatf("stat_waiting still high after %0d cycles", WAIT_LIMIT));
    at = cycle;
  endtask

  // Offers the case's beats from `delay` cycles after the strobe, one every
  // `spacing` cycles, and stops after `limit` beats taken. The first offer is
  // never before cycle 2, because a beat taken earlier still belongs to the
  // slot that the strobe replaces.
  task automatic stream_case(int index, int delay, int spacing = 1, int limit = BEATS);
    int taken = 0;
    int gap = 0;
    int first = 0;
    tick((delay < 2) ? 2 : delay);
    while (taken < limit) begin
      cap_valid = (gap == 0);
      cap_data = beat_of(index, taken);
      if (cap_valid && cap_ready) begin
        if (taken == 0) first = cycle;
        taken++;
      end
      gap = (gap + 1) % spacing;
      tick();
    end
    cap_valid = 1'b0;
    if (limit == BEATS && cap_ready) fail("cap_ready still high in the cycle after the 64th beat");
    if (spacing == 1 && limit == BEATS && cycle - first != BEATS) begin
      fail($sformatf("64 beats offered every cycle took %0d cycles", cycle - first));
    end
  endtask

  // Output selectors for the waits below
  localparam int SEL_WB_VALID = 0;
  localparam int SEL_SLOT_DONE = 1;
  localparam int SEL_BUSY = 2;
  localparam int SEL_BIST_DONE = 3;

  function automatic logic output_level(int select);
    case (select)
      SEL_WB_VALID:  return wb_valid;
      SEL_SLOT_DONE: return stat_slot_done;
      SEL_BUSY:      return stat_busy;
      default:       return bist_done;
    endcase
  endfunction

  task automatic wait_for(int select, string what, output int at);
    int waited = 0;
    while (!output_level(select) && waited < WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (!output_level(select)) fail($sformatf("no %s within %0d cycles", what, WAIT_LIMIT));
    at = cycle;
  endtask

  // Takes the write-back of a case after `delay` cycles and checks the
  // handshake, the tag, the status and the state.
  task automatic accept_writeback(int index, logic [7:0] source, int delay, output int accepted);
    int seen;
    wait_for(SEL_WB_VALID, $sformatf("write-back of case %0d", index), seen);
    expect_equal(wb_source, source, $sformatf("case %0d wb_source", index));
    expect_equal(wb_status, case_status(index), $sformatf("case %0d wb_status", index));
    check_state(index, wb_state);
    tick(delay);
    wb_ready = 1'b1;
    accepted = cycle;
    tick();
    wb_ready = 1'b0;
    if (!wb_valid) fail("wb_valid fell in cycle 1 after wb_ready");
    if (stat_slot_done) fail("stat_slot_done in cycle 1 after wb_ready");
    tick();
    if (wb_valid) fail("wb_valid still high in cycle 2 after wb_ready");
    if (!stat_slot_done) fail("no stat_slot_done with the falling wb_valid");
    expect_equal(stat_detect, 1, "stat_detect after a write-back");
    expect_equal(stat_peak_lag, case_lag(index), $sformatf("case %0d stat_peak_lag", index));
  endtask

  task automatic expect_no_detection(int index);
    int seen;
    int rises = wb_rises;
    wait_for(SEL_SLOT_DONE, $sformatf("end of the dark slot, case %0d", index), seen);
    expect_equal(stat_detect, 0, "stat_detect after a dark burst");
    expect_equal(stat_peak_lag, case_lag(index), $sformatf("case %0d stat_peak_lag", index));
    tick(4);
    expect_equal(wb_rises - rises, 0, "write-backs after a dark burst");
  endtask

  task automatic expect_no_write_back(string what);
    int seen;
    int rises = wb_rises;
    wait_for(SEL_SLOT_DONE, $sformatf("end of %s", what), seen);
    expect_equal(stat_detect, 0, $sformatf("stat_detect of %s", what));
    tick(4);
    expect_equal(wb_rises - rises, 0, $sformatf("write-backs of %s", what));
  endtask

  // One slot with every step in order, as the top drives it.
  task automatic run_slot(int index, int beat_delay, int restore_delay, int ack_delay,
                          output int slot_cycles);
    int strobe;
    int accepted;
    strobe = cycle;
    fork
      open_slot();
      restore_case(index, restore_delay, case_source(index));
      stream_case(index, beat_delay);
    join
    tick(8);
    if (!stat_busy) fail("stat_busy low after the window was captured");
    if (stat_waiting) fail("a slot on an idle lane reports waiting");
    if (case_detected(index)) begin
      accept_writeback(index, case_source(index), ack_delay, accepted);
      tick(3);
      if (stat_busy) fail("stat_busy still high after the write-back");
      slot_cycles = accepted - strobe;
    end else begin
      expect_no_detection(index);
      slot_cycles = cycle - strobe;
    end
    $display("NOTE case %0d slot of %0d cycles", index, slot_cycles);
  endtask

  task automatic expect_outputs_reset(string when);
    if (cap_ready || restore_ack || wb_valid || wb_source != 0 || wb_state != 0 || wb_status != 0 ||
        stat_busy || stat_waiting || stat_slot_done || stat_detect || stat_overrun ||
        stat_peak_lag != 0 || bist_done || bist_fail != 0) begin
      fail($sformatf("outputs not at their reset values %s: ready %b ack %b wb %b/%0h/%0h busy %b waiting %b done %b detect %b overrun %b lag %0d bist %b/%0h",
                     when, cap_ready, restore_ack, wb_valid, wb_source, wb_status, stat_busy, stat_waiting,
                     stat_slot_done, stat_detect, stat_overrun, stat_peak_lag, bist_done, bist_fail));
    end
  endtask

  task automatic enable_lane(int index);
    configure(index);
    cfg_enable = 1'b1;
    tick(2);
  endtask

  task automatic wait_until_idle();
    int waited = 0;
    while ((stat_busy || stat_waiting || wb_valid) && waited < 4 * WAIT_LIMIT) begin
      tick();
      waited++;
    end
    if (stat_busy || stat_waiting || wb_valid) fail("lane not idle");
    tick(4);
  endtask

  // TESTS
  task automatic test_basic();
    int cycles;
    enable_lane(WARM);
    run_slot(WARM, 3, 1, 1, cycles);
    configure(COLD);
    run_slot(COLD, 0, 0, 0, cycles);
    configure(DARK);
    run_slot(DARK, 5, 4, 1, cycles);
    configure(LONG);
    fork
      open_slot();
      restore_case(LONG, 2, case_source(LONG));
      stream_case(LONG, 1, 3);
    join
    accept_writeback(LONG, case_source(LONG), 3, cycles);

    // Configuration changed while a slot runs must not reach that slot
    configure(SECOND);
    fork
      open_slot();
      restore_case(SECOND, 1, case_source(SECOND));
      stream_case(SECOND, 0);
      begin
        tick(12);
        cfg_threshold = 16'hffff;
        cfg_seq_seed = 8'h7f;
        cfg_gains = '0;
        cfg_cold_tap = '0;
      end
    join
    accept_writeback(SECOND, case_source(SECOND), 0, cycles);
    configure(SECOND);
    tick(2);

    // Pass 2 ends just before sample 0, so the offset is limited in whole
    // symbols and pass 3 starts on sample 1
    configure(EDGE);
    run_slot(EDGE, 2, 1, 1, cycles);

    // Tap updates past both ends of the accumulator range saturate
    configure(RAILED);
    run_slot(RAILED, 0, 1, 0, cycles);

    // A peak equal to the threshold is detected, and one below it is not
    configure(AT_PEAK);
    run_slot(AT_PEAK, 0, 1, 0, cycles);
    configure(ABOVE_PEAK);
    run_slot(ABOVE_PEAK, 0, 1, 0, cycles);
    expect_equal(slot_dones, 9, "slot ends");
    expect_equal(overruns, 0, "overruns");
  endtask

  // Both windows searched, the preamble 16 cycles after the strobe and the
  // write-back taken 8 cycles after it is offered. The low retry also runs
  // passes 2 and 3 from symbol 0, so it is the longest slot.
  task automatic test_worst_slot();
    int cycles;
    int worst = 0;
    int order [2] = '{RETRY, RETRY_LOW};
    enable_lane(RETRY);
    foreach (order[k]) begin
      run_slot(order[k], 16, 4, 8, cycles);
      worst = (cycles > worst) ? cycles : worst;
    end
    $display("FIGURE slot_cycles %0d", worst);
    if (worst > SLOT_BUDGET) fail($sformatf("slot took %0d cycles, budget %0d", worst, SLOT_BUDGET));
  endtask

  task automatic test_overlap();
    int accepted;
    int at;
    // Restore with no slot open, and a request held after its acknowledge
    enable_lane(WARM);
    send_restore(8'h5A, case_word(SECOND, 0), 6);
    expect_equal(restore_acks, 1, "acknowledges of one held request");
    wb_ready = 1'b1;
    tick();
    wb_ready = 1'b0;
    tick(4);
    expect_outputs_reset("after a restore and wb_ready with no slot");

    $display("NOTE early strobe while a slot replays, cycle %0d", cycle);
    fork
      open_slot();
      restore_case(WARM, 1, case_source(WARM));
      stream_case(WARM, 2);
    join
    wait_for(SEL_BUSY, "busy slot", at);
    tick(60);
    send_restore(8'h77, case_word(SECOND, 0));
    tick(40);
    fork
      open_slot();
      restore_case(SECOND, 2, 8'h11);
      stream_case(SECOND, 1);
    join
    if (!stat_waiting) fail("second slot not waiting behind the busy one");

    // The waiting slot holds a stale state when the slot ahead ends. The
    // right one is resent after that, as the top does for a write to the
    // source of a slot that still reports waiting.
    restore_case(COLD, 3, case_source(SECOND));
    accept_writeback(WARM, case_source(WARM), 2, accepted);
    if (!stat_waiting || !stat_busy) fail("stat_waiting low as the slot ahead ended");
    tick(RESEND_DELAY);
    if (stat_waiting) begin
      resend_while_waiting(case_source(SECOND), case_word(SECOND, 0), 1);
    end else begin
      fail($sformatf("stat_waiting low %0d cycles after the slot ahead ended", RESEND_DELAY + 2));
    end
    wait_for_not_waiting(at);
    $display("NOTE stat_waiting fell %0d cycles after the slot ahead ended", at - accepted);
    resend_while_waiting(8'h99, case_word(COLD, 0), 0);
    accept_writeback(SECOND, case_source(SECOND), 1, accepted);
    wait_until_idle();
    expect_equal(overruns, 0, "overruns with one waiting slot");

    $display("NOTE early strobe during a pass 1 that is repeated, cycle %0d", cycle);
    configure(RETRY);
    fork
      open_slot();
      restore_case(RETRY, 1, case_source(RETRY));
      stream_case(RETRY, 0);
    join
    wait_for(SEL_BUSY, "busy slot", at);
    tick(150);
    configure(COLD);
    fork
      open_slot();
      restore_case(COLD, 0, case_source(COLD));
      stream_case(COLD, 0);
    join
    if (!stat_waiting) fail("slot not waiting behind the repeated pass 1");
    accept_writeback(RETRY, case_source(RETRY), 0, accepted);
    accept_writeback(COLD, case_source(COLD), 0, accepted);
    wait_until_idle();

    $display("NOTE early strobe behind a dark burst, cycle %0d", cycle);
    configure(DARK);
    fork
      open_slot();
      restore_case(DARK, 1, case_source(DARK));
      stream_case(DARK, 0);
    join
    wait_for(SEL_BUSY, "busy slot", at);
    tick(100);
    configure(SECOND);
    fork
      open_slot();
      restore_case(SECOND, 0, case_source(SECOND));
      stream_case(SECOND, 0);
    join
    if (!stat_waiting) fail("slot not waiting behind the dark burst");
    expect_no_detection(DARK);
    accept_writeback(SECOND, case_source(SECOND), 0, accepted);
    wait_until_idle();
    configure(WARM);

    $display("NOTE third strobe, cycle %0d", cycle);
    fork
      open_slot();
      restore_case(WARM, 0, case_source(WARM));
      stream_case(WARM, 0);
    join
    wait_for(SEL_BUSY, "busy slot", at);
    tick(20);
    fork
      open_slot();
      restore_case(COLD, 1, case_source(COLD));
      stream_case(COLD, 0);
    join
    fork
      open_slot();
      restore_case(SECOND, 4, case_source(SECOND));
      stream_case(SECOND, 3);
    join
    expect_equal(overruns, 1, "overruns after a third strobe");
    accept_writeback(WARM, case_source(WARM), 0, accepted);
    accept_writeback(SECOND, case_source(SECOND), 5, accepted);
    wait_until_idle();

    $display("NOTE strobe during capture, cycle %0d", cycle);
    fork
      open_slot();
      restore_case(WARM, 0, case_source(WARM));
      stream_case(WARM, 0, 1, 10);
    join
    fork
      open_slot();
      restore_case(SECOND, 1, case_source(SECOND));
      stream_case(SECOND, 0);
    join
    expect_equal(overruns, 2, "overruns after a strobe during capture");
    accept_writeback(SECOND, case_source(SECOND), 1, accepted);
    wait_until_idle();
    expect_equal(wb_rises, 8, "write-backs in the overlap test");
    expect_equal(slot_dones, 9, "slot ends in the overlap test");
  endtask

  task automatic test_disable();
    int accepted;
    int at;
    int dones;
    enable_lane(WARM);
    fork
      open_slot();
      restore_case(WARM, 1, case_source(WARM));
      stream_case(WARM, 0);
    join
    wait_for(SEL_BUSY, "busy slot", at);
    tick(50);
    fork
      open_slot();
      restore_case(SECOND, 1, case_source(SECOND));
      stream_case(SECOND, 0);
    join
    cfg_enable = 1'b0;
    dones = slot_dones;
    accept_writeback(WARM, case_source(WARM), 1, accepted);
    tick(2);
    wait_until_idle();
    tick(300);
    expect_equal(slot_dones - dones, 1, "slot ends after the enable fell");
    expect_equal(overruns, 0, "overruns when a waiting slot is dropped by the enable");
    expect_equal(wb_rises, 1, "write-backs after the enable fell");

    open_slot(0);
    tick(10);
    if (cap_ready || stat_busy) fail("slot_start taken while the lane is disabled");

    enable_lane(SECOND);
    run_slot(SECOND, 0, 2, 0, at);
  endtask

  task automatic test_reset();
    int at;
    int accepted;
    int dones;
    int rises;
    enable_lane(WARM);

    // Minimum reset in mid-capture, then a strobe in the first cycle taken
    fork
      open_slot();
      restore_case(WARM, 0, case_source(WARM));
      stream_case(WARM, 0, 1, 20);
    join
    rst_n = 1'b0;
    tick(RESET_CYCLES);
    expect_outputs_reset("from edge 4 of a reset");
    rst_n = 1'b1;
    for (int k = 0; k < 3; k++) begin
      expect_outputs_reset("while the reset is released");
      tick();
    end
    run_slot(WARM, 0, 0, 0, at);

    // Reset in the passes with a restore request held across it
    fork
      open_slot();
      restore_case(SECOND, 1, case_source(SECOND));
      stream_case(SECOND, 0);
    join
    wait_for(SEL_BUSY, "busy slot", at);
    tick(200);
    rises = wb_rises;
    dones = slot_dones;
    restore_valid = 1'b1;
    restore_source = 8'h33;
    restore_state = case_word(WARM, 0);
    apply_reset(RESET_CYCLES);
    at = restore_acks;
    tick(8);
    restore_valid = 1'b0;
    tick(2000);
    expect_equal(wb_rises - rises, 0, "write-backs after a reset in the passes");
    expect_equal(slot_dones - dones, 0, "slot ends after a reset in the passes");
    if (restore_acks - at != 1) fail("held restore request not acknowledged exactly once after the reset");
    if (stat_busy || stat_waiting) fail("slot left after a reset with a held restore");

    // Reset with a write-back pending, then wb_ready after it
    fork
      open_slot();
      restore_case(WARM, 0, case_source(WARM));
      stream_case(WARM, 0);
    join
    wait_for(SEL_WB_VALID, "write-back", at);
    tick(3);
    dones = slot_dones;
    apply_reset(RESET_CYCLES);
    if (wb_valid) fail("wb_valid high after a reset");
    wb_ready = 1'b1;
    tick();
    wb_ready = 1'b0;
    tick(2);
    expect_equal(slot_dones - dones, 0, "slot ends after a reset with a write-back pending");

    // A strobe one cycle before the lane takes inputs is ignored
    rst_n = 1'b0;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    tick(2);
    open_slot(0);
    tick(4);
    if (cap_ready) fail("slot_start taken before edge 4 after the reset");

    // Resets at random points of a slot
    for (int trial = 0; trial < 6; trial++) begin
      int delay = next_random(1700);
      rises = wb_rises;
      fork
        open_slot();
        restore_case(COLD, next_random(5), case_source(COLD));
        stream_case(COLD, next_random(8));
      join
      tick(delay);
      if (!wb_valid) begin
        apply_reset(RESET_CYCLES + next_random(3));
        tick(3);
        expect_outputs_reset($sformatf("after a reset %0d cycles into the passes", delay));
      end else begin
        accept_writeback(COLD, case_source(COLD), 0, accepted);
      end
      wait_until_idle();
    end
    run_slot(COLD, 1, 1, 1, at);
  endtask

  task automatic test_mbist();
    int started;
    int at;
    bist_select = 1'b1;
    tick(4);
    open_slot(0);
    tick(4);
    if (cap_ready || stat_busy) fail("slot_start taken with bist_select high");

    // First run after reset
    bist_start = 1'b1;
    started = cycle;
    tick(2);
    if (bist_done) fail("bist_done high in cycle 2 of a run");
    wait_for(SEL_BIST_DONE, "end of the MBIST run", at);
    expect_equal(at - started, BIST_CYCLES, "cycles from bist_start to bist_done");
    expect_equal(bist_fail, 0, "bist_fail");
    bist_start = 1'b0;
    tick(3);

    // Second run, from a done level
    bist_start = 1'b1;
    started = cycle;
    tick();
    if (!bist_done) fail("bist_done fell in cycle 1 of a run");
    tick();
    if (bist_done) fail("bist_done still high in cycle 2 of a run");
    wait_for(SEL_BIST_DONE, "end of the second MBIST run", at);
    expect_equal(at - started, BIST_CYCLES, "cycles of the second MBIST run");
    expect_equal(bist_fail, 0, "bist_fail of the second run");
    bist_start = 1'b0;
    tick(3);

    // Edges that must not start a run
    cfg_enable = 1'b1;
    tick(2);
    bist_start = 1'b1;
    tick(6);
    if (!bist_done) fail("MBIST started with the lane enabled");
    bist_start = 1'b0;
    cfg_enable = 1'b0;
    bist_select = 1'b0;
    tick(3);
    bist_start = 1'b1;
    tick(6);
    if (!bist_done) fail("MBIST started without bist_select");
    bist_start = 1'b0;
    bist_select = 1'b1;
    tick(3);

    // A start level held across a reset does not start a run
    bist_start = 1'b1;
    tick(3);
    apply_reset(RESET_CYCLES);
    tick(BIST_CYCLES + 20);
    if (bist_done) fail("MBIST ran from a start level held across the reset");
    bist_start = 1'b0;
    tick(3);
    bist_start = 1'b1;
    started = cycle;
    wait_for(SEL_BIST_DONE, "MBIST run after the reset", at);
    expect_equal(at - started, BIST_CYCLES, "cycles of the MBIST run after the reset");
    expect_equal(bist_fail, 0, "bist_fail after the reset");
    bist_start = 1'b0;
    tick(3);

    // bist_select falling stops a run, which does not go on when it rises
    // again, and bist_done stays low until the next start
    bist_start = 1'b1;
    tick(400);
    bist_select = 1'b0;
    tick(200);
    bist_select = 1'b1;
    tick(BIST_CYCLES);
    if (bist_done) fail("bist_done rose after bist_select had stopped the run");
    bist_start = 1'b0;
    tick(3);
    bist_start = 1'b1;
    started = cycle;
    wait_for(SEL_BIST_DONE, "MBIST run after a stopped one", at);
    expect_equal(at - started, BIST_CYCLES, "cycles of the MBIST run after a stopped one");
    expect_equal(bist_fail, 0, "bist_fail after a stopped run");
    bist_start = 1'b0;

    // The lane works from the banks MBIST left behind
    bist_select = 1'b0;
    tick(4);
    enable_lane(WARM);
    run_slot(WARM, 0, 1, 0, at);

    // Scan test holds the banks idle, so a slot captured then holds no
    // preamble and must end without a detection
    test_mode = 1'b1;
    tick(2);
    fork
      open_slot();
      restore_case(WARM, 0, case_source(WARM));
      stream_case(WARM, 0);
    join
    expect_no_write_back("a slot in scan test");
    test_mode = 1'b0;
    tick(2);
    run_slot(WARM, 0, 1, 0, at);

    // A window offered in scan test is never written, so a slot that
    // captures it and leaves scan test before its passes replays the window
    // that its half held. Halves alternate between slots on an idle lane.
    configure(SECOND);
    run_slot(SECOND, 0, 1, 0, at);
    configure(WARM);
    test_mode = 1'b1;
    fork
      open_slot();
      restore_case(WARM, 0, case_source(WARM));
      stream_case(DARK, 0);
    join
    tick(2);
    test_mode = 1'b0;
    accept_writeback(WARM, case_source(WARM), 0, at);
    wait_until_idle();
  endtask

  // PREAMBLE SEARCH REFERENCE
  // Q(l) of every lag of both windows, from the correlator's definition, for
  // the beats of a case under the configuration on the cfg ports
  int search_power [32];

  function automatic void reference_search(int index);
    int  stages = cfg_seq_long ? 8 : 7;
    int  length = cfg_seq_long ? 255 : 127;
    int  shift = (cfg_avg_log2 == 2'd3) ? 2 : int'(cfg_avg_log2);
    int  span;
    bit  chips [255];
    if (cfg_seq_long && shift > 1) begin
      shift = 1;
    end
    span = length << shift;

    for (int n = 0; n < length; n++) begin
      chips[n] = (n < stages) ? cfg_seq_seed[n] : 1'b0;
      for (int i = 0; i < stages && n >= stages; i++) begin
        chips[n] ^= cfg_seq_taps[i] & chips[n - stages + i];
      end
    end

    for (int lag = 0; lag < 32; lag++) begin
      int energy = 0;
      for (int part = 0; part < 4; part++) begin
        int sum = 0;
        for (int n = 0; n < span; n++) begin
          int sample = lag + 2 * n;
          logic [CAPTURE_BITS-1:0] beat = beat_of(index, sample / 20);
          int  value = int'($signed(beat[32 * (sample % 20) + 8 * part +: 8])) >>> 1;
          bit  chip = (part < 2) ? chips[n % length] : chips[(n + length / 2) % length];
          int  magnitude;
          if (chip) begin
            value = (value == -64) ? 63 : -value;
          end
          sum += value;
          if (n % 16 == 15 || n == span - 1) begin
            magnitude = ((sum < 0) ? -sum : sum) >> 4;
            energy += (magnitude * magnitude) >> 3;
            sum = 0;
          end
        end
      end
      search_power[lag] = energy >> shift;
    end
  endfunction

  function automatic int window_peak(int window);
    int best = 16 * window;
    for (int lag = 16 * window + 1; lag < 16 * window + 16; lag++) begin
      if (search_power[lag] > search_power[best]) begin
        best = lag;
      end
    end
    return best;
  endfunction

  // Write-back of a slot that the model has no result for: tag, status,
  // count and handshake only. The clamp bit of the status is not predicted.
  task automatic accept_unmodelled(logic [7:0] source, logic [3:0] status, logic [4:0] lag,
                                   logic [6:0] restored_count);
    int seen;
    wait_for(SEL_WB_VALID, "write-back of a bench-made window", seen);
    expect_equal(wb_source, source, "wb_source of a bench-made window");
    expect_equal({wb_status[7:5], wb_status[3:0]}, {3'd0, status}, "wb_status of a bench-made window");
    expect_equal(wb_state[ST_FLAGS_LSB +: 8], wb_status, "state flags of a bench-made window");
    expect_equal(wb_state[ST_VALID_BIT], 1, "valid bit of a bench-made window");
    expect_equal(wb_state[ST_COUNT_LSB +: 7], (restored_count == 7'd127) ? 127 : restored_count + 1,
                 "refine count of a bench-made window");
    wb_ready = 1'b1;
    tick();
    wb_ready = 1'b0;
    tick();
    if (wb_valid || !stat_slot_done) fail("write-back of a bench-made window not ended by wb_ready");
    expect_equal(stat_detect, 1, "stat_detect of a bench-made window");
    expect_equal(stat_peak_lag, lag, "stat_peak_lag of a bench-made window");
  endtask

  // One slot at a given threshold, with the outcome predicted by the
  // reference. A case whose outcome is the model's own is checked in full.
  task automatic search_slot(int index, int restore_index, int threshold);
    logic [STATE_BITS-1:0] restored = restore_words[restore_index];
    int    first = (restored[ST_TIMING_LSB + 10 +: 6] >= 16) ? 1 : 0;
    int    first_peak = window_peak(first);
    int    second_peak = window_peak(1 - first);
    int    lag;
    bit    found;
    int    at;
    logic [3:0] status;
    cfg_threshold = 16'(threshold);
    found = 1'b1;
    if (search_power[first_peak] >= threshold) begin
      lag = first_peak;
      status = {first[0], 2'b00, 1'b1};
    end else if (search_power[second_peak] >= threshold) begin
      lag = second_peak;
      status = {~first[0], 2'b10, 1'b1};
    end else begin
      lag = second_peak;
      found = 1'b0;
    end
    $display("NOTE search of case %0d at threshold %0d: peaks %0d at lag %0d and %0d at lag %0d, expect %s at lag %0d",
             index, threshold, search_power[first_peak], first_peak, search_power[second_peak], second_peak,
             found ? "detection" : "none", lag);

    fork
      open_slot();
      restore_case(restore_index, 1, case_source(restore_index));
      stream_case(index, 0);
    join
    if (!found) begin
      wait_for(SEL_SLOT_DONE, "end of a slot with no detection", at);
      expect_equal(stat_detect, 0, "stat_detect of a slot below its threshold");
      expect_equal(stat_peak_lag, lag, "stat_peak_lag of a slot below its threshold");
      tick(4);
    end else if (index == restore_index && case_detected(index) && lag == case_lag(index)) begin
      accept_writeback(index, case_source(index), 0, at);
    end else begin
      accept_unmodelled(case_source(restore_index), status, 5'(lag), restored[ST_COUNT_LSB +: 7]);
    end
    wait_until_idle();
  endtask

  // Thresholds at and one above the first window's peak, on model cases and
  // on bench-made windows of full-scale random samples
  task automatic test_search();
    int configs [4] = '{WARM, LONG, WARM, LONG};
    int windows [4] = '{WARM, LONG, MADE, MADE};
    enable_lane(AT_PEAK);
    reference_search(AT_PEAK);
    expect_equal(window_peak(0), case_lag(AT_PEAK), "reference peak lag of the threshold case");
    expect_equal(search_power[case_lag(AT_PEAK)], cfg_threshold, "reference peak power against the model");

    foreach (configs[k]) begin
      int index = windows[k];
      int first;
      int peak;
      configure(configs[k]);
      if (index == MADE) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          for (int part = 0; part < CAPTURE_BITS / 8; part++) begin
            made_beats[beat][8 * part +: 8] = 8'(next_random(256));
          end
        end
      end
      reference_search(index);
      first = (restore_words[configs[k]][ST_TIMING_LSB + 10 +: 6] >= 16) ? 1 : 0;
      peak = search_power[window_peak(first)];
      search_slot(index, configs[k], peak);
      search_slot(index, configs[k], peak + 1);
    end
    expect_equal(slot_dones, 8, "slot ends in the search test");
  endtask

  // Restored fields that the lane limits or ignores
  task automatic test_fields();
    int cycles;
    logic [6:0] counts [2] = '{7'd126, 7'd127};
    enable_lane(WARM);

    // The refine count is held at 127
    foreach (counts[k]) begin
      restore_words[WARM][ST_COUNT_LSB +: 7] = counts[k];
      expected_words[WARM][ST_COUNT_LSB +: 7] = 7'd127;
      run_slot(WARM, 0, 1, 0, cycles);
    end
    restore_words[WARM] = case_word(WARM, 0);
    expected_words[WARM] = case_word(WARM, 4);

    // With the valid bit clear every other restored field is replaced by the
    // cold-start values, whatever it holds
    for (int k = 0; k < STATE_BITS / 16; k++) begin
      restore_words[COLD][16 * k +: 16] = 16'(next_random(65536));
    end
    restore_words[COLD][ST_VALID_BIT] = 1'b0;
    configure(COLD);
    run_slot(COLD, 1, 0, 0, cycles);
    restore_words[COLD] = case_word(COLD, 0);

    // An averaging setting beyond K x L = 625 counts as the largest allowed
    configure(WARM);
    cfg_avg_log2 = 2'd3;
    run_slot(WARM, 0, 2, 0, cycles);
    configure(LONG);
    cfg_avg_log2 = 2'd2;
    run_slot(LONG, 1, 1, 0, cycles);
    expect_equal(slot_dones, 5, "slot ends in the fields test");
    expect_equal(wb_rises, 5, "write-backs in the fields test");
  endtask

  task automatic test_workload();
    int cycles;
    int worst = 0;
    int order [4] = '{WARM, SECOND, LONG, RETRY};
    enable_lane(WARM);
    for (int round = 0; round < 2; round++) begin
      foreach (order[k]) begin
        int strobe = cycle;
        configure(order[k]);
        run_slot(order[k], 2, 2, 2, cycles);
        worst = (cycles > worst) ? cycles : worst;
        while (cycle - strobe < 2800) tick();
      end
    end
    $display("NOTE workload worst slot %0d cycles", worst);
  endtask

  // STROBES AT THE LOAD AND AT THE END OF A SLOT
  localparam int LOAD_EDGE = 3;               // last strobe after the 64th beat that drops the slot
  localparam int TAKEOVER_EDGE_SHORT = 33;    // last strobe after the end ahead that drops the slot, L = 127
  localparam int TAKEOVER_EDGE_LONG = 65;     // same at L = 255
  localparam int END_EDGE_READY = 0;          // first strobe after wb_ready that finds the slot ended
  localparam int END_EDGE_DARK = -2;          // same against stat_slot_done of a dark slot
  localparam int EARLY_HOLD = 5;              // cycles that wb_valid is held before the real wb_ready
  localparam logic [7:0] OLD_SOURCE = 8'h10;
  localparam logic [7:0] NEW_SOURCE = 8'h90;
  localparam logic [6:0] OLD_COUNT = 7'd20;
  localparam logic [6:0] NEW_COUNT = 7'd40;

  // Strobe with its restore in the same cycle and its beats from cycle 2,
  // under a tag and count of its own. stat_waiting is sampled in cycles 2 and 4.
  task automatic strobe_counted(int index, logic [7:0] source, logic [6:0] count,
                                output logic waiting_early, output logic waiting_late);
    logic was_ready = cap_ready;
    int   taken = 0;
    int   step = 2;
    slot_start = 1'b1;
    restore_valid = 1'b1;
    restore_source = source;
    restore_state = restore_words[index];
    restore_state[ST_COUNT_LSB +: 7] = count;
    tick();
    slot_start = 1'b0;
    if (restore_ack) fail("restore_ack in cycle 1 of the request");
    if (!was_ready && cap_ready) fail("cap_ready high in cycle 1 after slot_start");
    tick();
    if (!restore_ack) fail("no restore_ack in cycle 2 of the request");
    if (!cap_ready) fail("cap_ready low in cycle 2 after slot_start");
    waiting_early = stat_waiting;

    while (taken < BEATS) begin
      if (step == 3) restore_valid = 1'b0;
      if (step == 4) waiting_late = stat_waiting;
      cap_valid = 1'b1;
      cap_data = beat_of(index, taken);
      if (cap_ready) taken++;
      step++;
      tick();
    end
    cap_valid = 1'b0;
    if (cap_ready) fail("cap_ready still high in the cycle after the 64th beat");
    expect_equal(step, BEATS + 2, "cycle after the 64th beat offered from cycle 2");
  endtask

  task automatic accept_counted(int index, logic [7:0] source, logic [6:0] count);
    int accepted;
    expected_words[index][ST_COUNT_LSB +: 7] = (count == 7'd127) ? 7'd127 : count + 7'd1;
    accept_writeback(index, source, 0, accepted);
    expected_words[index] = case_word(index, 4);
  endtask

  // Loading slot dropped, or kept with its own restore ahead of the new slot
  task automatic judge_meeting(int old_index, int new_index, int overruns_before, int rises_before,
                               logic new_waiting, output bit dropped);
    dropped = (overruns != overruns_before);
    if (overruns - overruns_before > 1) fail("more than one stat_overrun for one strobe");
    if (dropped) begin
      if (new_waiting !== 1'b0) fail("new slot waits although the loading slot was dropped");
      accept_counted(new_index, NEW_SOURCE, NEW_COUNT);
    end else begin
      if (new_waiting !== 1'b1) fail("new slot not waiting behind the loading slot");
      accept_counted(old_index, OLD_SOURCE, OLD_COUNT);
      accept_counted(new_index, NEW_SOURCE, NEW_COUNT);
    end
    wait_until_idle();
    expect_equal(overruns - overruns_before, dropped ? 1 : 0, "overruns after the meeting");
    expect_equal(wb_rises - rises_before, dropped ? 1 : 2, "write-backs after the meeting");
  endtask

  // Strobe `offset` cycles after the 64th beat of a slot that did not wait
  task automatic meet_load(int old_index, int new_index, int offset, output bit dropped);
    logic waiting_early;
    logic waiting_late;
    int   overruns_before;
    int   rises_before;
    strobe_counted(old_index, OLD_SOURCE, OLD_COUNT, waiting_early, waiting_late);
    tick(offset - 1);
    overruns_before = overruns;
    rises_before = wb_rises;
    strobe_counted(new_index, NEW_SOURCE, NEW_COUNT, waiting_early, waiting_late);
    judge_meeting(old_index, new_index, overruns_before, rises_before, waiting_early, dropped);
  endtask

  // Strobe `offset` cycles after stat_slot_done of the slot ahead, while the
  // slot that waited behind it prepares
  task automatic meet_takeover(int ahead_index, int old_index, int new_index, int offset,
                               output bit dropped);
    logic waiting_early;
    logic waiting_late;
    int   overruns_before;
    int   rises_before;
    int   accepted;
    strobe_counted(ahead_index, case_source(ahead_index), restore_words[ahead_index][ST_COUNT_LSB +: 7],
                   waiting_early, waiting_late);
    tick(150);
    strobe_counted(old_index, OLD_SOURCE, OLD_COUNT, waiting_early, waiting_late);
    if (!waiting_early || !stat_waiting) fail("slot not waiting behind the busy one");
    accept_writeback(ahead_index, case_source(ahead_index), 0, accepted);
    tick(offset);
    overruns_before = overruns;
    rises_before = wb_rises;
    strobe_counted(new_index, NEW_SOURCE, NEW_COUNT, waiting_early, waiting_late);
    judge_meeting(old_index, new_index, overruns_before, rises_before, waiting_early, dropped);
  endtask

  // First strobe past the edge, where every later strobe must be past it too
  function automatic int first_past(bit past [], int first, string what, string before_text, string after_text);
    int boundary = first + past.size();
    foreach (past[k]) begin
      $display("NOTE %s, strobe at %0d: %s", what, first + k, past[k] ? after_text : before_text);
      if (!past[k] && boundary < first + k) begin
        fail($sformatf("%s: strobe at %0d %s after one at %0d %s", what, first + k, before_text, boundary, after_text));
      end
      if (past[k] && boundary > first + k) boundary = first + k;
    end
    return boundary;
  endfunction

  task automatic test_load_edge();
    int    lengths [2] = '{WARM, LONG};
    int    ahead_index;
    int    old_index;
    int    new_index;
    int    boundary;
    string length;
    bit    dropped;
    bit    kept [];
    enable_lane(WARM);
    foreach (lengths[k]) begin
      configure(lengths[k]);
      if (lengths[k] == LONG) begin
        ahead_index = LONG;
        old_index = LONG;
        new_index = LONG;
        boundary = TAKEOVER_EDGE_LONG;
        length = "L = 255";
      end else begin
        ahead_index = COLD;
        old_index = WARM;
        new_index = SECOND;
        boundary = TAKEOVER_EDGE_SHORT;
        length = "L = 127";
      end

      kept = new[6];
      foreach (kept[offset]) begin
        meet_load(old_index, new_index, offset + 1, dropped);
        kept[offset] = !dropped;
      end
      expect_equal(first_past(kept, 1, {"after the 64th beat, ", length}, "slot dropped", "slot kept") - 1,
                   LOAD_EDGE, {"last strobe after the 64th beat that drops the slot, ", length});

      kept = new[7];
      foreach (kept[offset]) begin
        meet_takeover(ahead_index, old_index, new_index, boundary - 3 + offset, dropped);
        kept[offset] = !dropped;
      end
      expect_equal(first_past(kept, boundary - 3, {"after the end of the slot ahead, ", length},
                              "slot dropped", "slot kept") - 1,
                   boundary, {"last strobe after the end of the slot ahead that drops the slot, ", length});
    end
  endtask

  // The cycle in which wb_valid rises comes from a first slot with no early
  // wb_ready, so the same inputs must give the same cycle afterwards.
  task automatic test_early_ready();
    int strobe;
    int rise;
    int reference;
    int accepted;
    logic [6:0] count = restore_words[WARM][ST_COUNT_LSB +: 7];
    logic waiting_early;
    logic waiting_late;
    enable_lane(WARM);
    strobe = cycle;
    strobe_counted(WARM, case_source(WARM), count, waiting_early, waiting_late);
    wait_for(SEL_WB_VALID, "write-back of the reference slot", rise);
    reference = rise - strobe;
    accept_writeback(WARM, case_source(WARM), 0, accepted);
    wait_until_idle();

    for (int lead = 1; lead <= 6; lead++) begin
      bit held = 1'b1;
      strobe = cycle;
      fork
        strobe_counted(WARM, case_source(WARM), count, waiting_early, waiting_late);
        begin
          tick(reference - lead);
          if (wb_valid) fail($sformatf("wb_valid already high %0d cycles before its rise", lead));
          wb_ready = 1'b1;
          tick();
          wb_ready = 1'b0;
        end
      join
      wait_for(SEL_WB_VALID, "write-back after an early wb_ready", rise);
      expect_equal(rise - strobe, reference, "cycles from slot_start to wb_valid");
      for (int k = 0; k < EARLY_HOLD && held; k++) begin
        if (!wb_valid || stat_slot_done) begin
          fail($sformatf("write-back ended %0d cycles after its rise by a wb_ready %0d cycles before it",
                         cycle - rise, lead));
          held = 1'b0;
        end
        tick();
      end
      if (held) accept_writeback(WARM, case_source(WARM), 0, accepted);
      wait_until_idle();
    end
    expect_equal(wb_rises, 7, "write-backs in the early wb_ready test");
    expect_equal(slot_dones, 7, "slot ends in the early wb_ready test");
  endtask

  // The waiting slot is dropped either way. Before the edge the new slot waits
  // in its place, and from the edge on it opens a slot of its own.
  task automatic judge_end(int overruns_before, int rises_before, int write_backs, logic waiting_late,
                           output bit ended);
    ended = !waiting_late;
    expect_equal(overruns - overruns_before, 1, "overruns for the slot waiting behind the ended one");
    accept_counted(WARM, NEW_SOURCE, NEW_COUNT);
    wait_until_idle();
    expect_equal(wb_rises - rises_before, write_backs, "write-backs at the end of a slot");
  endtask

  // Slot ahead with a second one waiting behind it
  task automatic queue_behind(int ahead_index);
    logic waiting_early;
    logic waiting_late;
    strobe_counted(ahead_index, case_source(ahead_index), restore_words[ahead_index][ST_COUNT_LSB +: 7],
                   waiting_early, waiting_late);
    tick(100);
    strobe_counted(SECOND, OLD_SOURCE, OLD_COUNT, waiting_early, waiting_late);
    if (!waiting_early) fail("slot not waiting behind the busy one");
  endtask

  // Strobe `offset` cycles after the wb_ready that ends the slot ahead
  task automatic meet_end_writeback(int offset, output bit ended);
    int   overruns_before = overruns;
    int   rises_before = wb_rises;
    int   rise;
    int   accepted;
    int   strobe;
    logic waiting_early;
    logic waiting_late;
    queue_behind(COLD);
    wait_for(SEL_WB_VALID, "write-back of the slot ahead", rise);
    tick(3);
    fork
      accept_writeback(COLD, case_source(COLD), 3, accepted);
      begin
        tick(3 + offset);
        strobe = cycle;
        strobe_counted(WARM, NEW_SOURCE, NEW_COUNT, waiting_early, waiting_late);
      end
    join
    expect_equal(strobe - accepted, offset, "strobe against wb_ready");
    judge_end(overruns_before, rises_before, 2, waiting_late, ended);
  endtask

  // Strobe `offset` cycles after stat_slot_done of a dark slot ahead. That
  // cycle comes from an earlier slot with the same inputs.
  task automatic meet_end_dark(int offset, int done_cycles, output bit ended);
    int   overruns_before = overruns;
    int   rises_before = wb_rises;
    int   start = cycle;
    int   done_at;
    logic waiting_early;
    logic waiting_late;
    fork
      begin
        queue_behind(DARK);
        if (cycle - start > done_cycles + offset) fail("dark slot ends before the waiting slot is captured");
        while (cycle - start < done_cycles + offset) tick();
        strobe_counted(WARM, NEW_SOURCE, NEW_COUNT, waiting_early, waiting_late);
      end
      begin
        wait_for(SEL_SLOT_DONE, "end of the dark slot", done_at);
        expect_equal(stat_detect, 0, "stat_detect of the dark slot");
      end
    join
    expect_equal(done_at - start, done_cycles, "cycles from slot_start to the end of the dark slot");
    judge_end(overruns_before, rises_before, 1, waiting_late, ended);
  endtask

  task automatic test_end_edge();
    int start;
    int done_at;
    int done_cycles;
    bit ended [];
    enable_lane(WARM);

    ended = new[6];
    foreach (ended[k]) begin
      meet_end_writeback(k - 3, ended[k]);
    end
    expect_equal(first_past(ended, -3, "after wb_ready", "new slot waits", "new slot opens"),
                 END_EDGE_READY, "first strobe after wb_ready that finds the slot ended");

    start = cycle;
    queue_behind(DARK);
    wait_for(SEL_SLOT_DONE, "end of the dark slot", done_at);
    done_cycles = done_at - start;
    accept_counted(SECOND, OLD_SOURCE, OLD_COUNT);
    wait_until_idle();
    ended = new[6];
    foreach (ended[k]) begin
      meet_end_dark(k - 5, done_cycles, ended[k]);
    end
    expect_equal(first_past(ended, -5, "after a dark end", "new slot waits", "new slot opens"),
                 END_EDGE_DARK, "first strobe against stat_slot_done that finds a dark slot ended");
  endtask

  // RUN
  initial begin
    $readmemh("tests/cases/lane_beats.hex", beat_memory);
    $readmemh("tests/cases/lane_cases.hex", case_memory);
    for (int index = 0; index < CASES; index++) begin
      restore_words[index] = case_word(index, 0);
      expected_words[index] = case_word(index, 4);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    exact = $test$plusargs("exact");
    random_state = seed * 32'h9e3779b9 + 1;

    apply_reset(8);
    tick(3);
    expect_outputs_reset("after the first reset");
    armed = 1'b1;

    case (test_name)
      "basic":       test_basic();
      "worst":       test_worst_slot();
      "overlap":     test_overlap();
      "disable":     test_disable();
      "reset":       test_reset();
      "mbist":       test_mbist();
      "fields":      test_fields();
      "search":      test_search();
      "workload":    test_workload();
      "load_edge":   test_load_edge();
      "early_ready": test_early_ready();
      "end_edge":    test_end_edge();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    tick(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
