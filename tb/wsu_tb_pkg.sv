// Bench constants, register map and preamble generation.
package wsu_tb_pkg;

  // SIZES
  localparam int BEAT_BITS = 640;
  localparam int SAMPLES_PER_BEAT = 20;
  localparam int WINDOW_BEATS = 64;
  localparam int MAX_SEQUENCE = 255;
  localparam int STATE_BITS = 640;

  // AHB REGISTERS
  localparam logic [15:0] REG_STAGE = 16'h0000;
  localparam logic [15:0] REG_RDATA = 16'h0080;
  localparam logic [15:0] REG_CMD = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0108;
  localparam logic [15:0] REG_MBIST_CTRL = 16'h0110;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h0114;
  localparam logic [15:0] REG_MBIST_FAIL0 = 16'h0118;
  localparam logic [15:0] REG_MBIST_FAIL1 = 16'h011C;
  localparam logic [15:0] REG_CFG_LANE = 16'h0200;
  localparam logic [15:0] REG_CFG_FRAME = 16'h0204;
  localparam logic [15:0] REG_CFG_SEQUENCE = 16'h0208;
  localparam logic [15:0] REG_CFG_THRESHOLD = 16'h020C;
  localparam logic [15:0] REG_CFG_COLD_LOOPS = 16'h0210;
  localparam logic [15:0] REG_CFG_COLD_TAP = 16'h0214;
  localparam logic [15:0] REG_CFG_GAIN = 16'h0240;

  // COMMANDS
  localparam logic [2:0] OP_LIBRARY_READ = 3'd0;
  localparam logic [2:0] OP_LIBRARY_WRITE = 3'd1;
  localparam logic [2:0] OP_SCHEDULE_READ = 3'd2;
  localparam logic [2:0] OP_SCHEDULE_WRITE = 3'd3;
  localparam logic [2:0] OP_COMMIT = 3'd4;
  localparam logic [2:0] OP_SNAPSHOT = 3'd5;

  // STATUS BITS
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_DROPPED = 3;

  localparam int MBIST_DONE = 0;
  localparam int MBIST_PASS = 1;
  localparam int MBIST_RUNNING = 2;
  localparam int MBIST_REJECTED = 3;
  localparam int MBIST_TIMEOUT = 4;
  localparam int MBIST_CORE_RESET = 5;

  // TAP
  localparam int IR_LENGTH = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h14B5_7001;
  localparam int MBIST_STATUS_LENGTH = 52;

  // MINIMUM RESET LENGTHS
  localparam int RST_N_CYCLES = 281;       // clk
  localparam int HRESETN_CYCLES = 10;      // hclk
  localparam int TRST_N_CYCLES = 9;        // tck

  // STATE WORD
  localparam int TIMING_LSB = 560;
  localparam int VALID_BIT = 624;
  localparam int COUNT_LSB = 625;
  localparam int FLAGS_LSB = 632;

  localparam int FLAG_DETECTED = 0;
  localparam int FLAG_COLD = 1;
  localparam int FLAG_REPEATED = 2;
  localparam int FLAG_WINDOW1 = 3;

  // Inputs change this long after the clock edge, so no simulator can let a
  // flop of the unit take the new value at that same edge.
  localparam real DRIVE_DELAY = 0.05;

  // REFERENCE MODEL CASES
  // The lane cases of the reference model, each a window of 64 beats and six
  // words: restored state, configuration, gain table, expected outcome,
  // expected write-back and tolerance.
  localparam int CASES = 11;
  localparam int CASE_WORDS = 6;

  logic [BEAT_BITS-1:0]  case_beats [CASES*WINDOW_BEATS];
  logic [STATE_BITS-1:0] case_words [CASES*CASE_WORDS];

  function automatic logic [STATE_BITS-1:0] case_word(input int index, input int word);
    return case_words[index * CASE_WORDS + word];
  endfunction

  // ERROR COUNT
  int errors = 0;

  function automatic void bench_error(input string text);
    errors++;
    $display("BENCH ERROR at %0t ps: %s", $time, text);
  endfunction

  // PREAMBLE
  typedef struct packed {
    logic [7:0] taps;
    logic [7:0] seed;
    logic       long_sequence;   // 1: L = 255, 0: L = 127
    logic [7:0] amplitude;       // per unit of the 16QAM corner level
    logic [3:0] noise;           // peak of the uniform noise on each component
  } preamble_t;

  // Fibonacci LFSR: the chip is the low stage, and the feedback is the
  // parity of the stages selected by the taps, shifted in at the top.
  task automatic make_sequence(input preamble_t preamble, output logic [MAX_SEQUENCE-1:0] chips,
                               output int length);
    logic [7:0] state;
    int stages;
    logic feedback;

    stages = preamble.long_sequence ? 8 : 7;
    length = preamble.long_sequence ? 255 : 127;
    state = preamble.seed;
    if (!preamble.long_sequence)
      state[7] = 1'b0;
    chips = '0;
    for (int n = 0; n < length; n++) begin
      chips[n] = state[0];
      feedback = ^(state & preamble.taps);
      state = state >> 1;
      state[stages-1] = feedback;
    end
  endtask

  // Preamble symbol n as its signed X and Y in-phase levels
  function automatic void symbol_levels(input logic [MAX_SEQUENCE-1:0] chips, input int length,
                                        input logic [7:0] amplitude, input int symbol,
                                        output int x_level, output int y_level);
    int level;
    level = 3 * int'(amplitude);
    x_level = chips[symbol % length] ? -level : level;
    y_level = chips[(symbol + length / 2) % length] ? -level : level;
  endfunction

  // One T/2 sample of the window. Even samples sit on the symbol and odd
  // samples halfway to the next one, as a band-limited channel gives them.
  function automatic logic [31:0] window_sample(input logic [MAX_SEQUENCE-1:0] chips, input int length,
                                                input logic [7:0] amplitude, input int offset,
                                                input int index);
    int position;
    int x_now;
    int y_now;
    int x_next;
    int y_next;
    int x_level;
    int y_level;

    if (index < offset)
      return '0;
    position = index - offset;
    symbol_levels(chips, length, amplitude, position / 2, x_now, y_now);
    if (position % 2 == 0) begin
      x_level = x_now;
      y_level = y_now;
    end else begin
      symbol_levels(chips, length, amplitude, position / 2 + 1, x_next, y_next);
      x_level = (x_now + x_next) / 2;
      y_level = (y_now + y_next) / 2;
    end
    return {8'(-y_level), 8'(y_level), 8'(x_level), 8'(x_level)};
  endfunction

  function automatic logic [7:0] add_noise(input logic [7:0] value, input logic [3:0] noise);
    int sum;
    sum = int'($signed(value)) + int'($urandom_range(2 * int'(noise), 0)) - int'(noise);
    if (sum > 127)
      sum = 127;
    if (sum < -128)
      sum = -128;
    return 8'(sum);
  endfunction

  // A dark window carries the noise alone
  function automatic logic [BEAT_BITS-1:0] window_beat(input logic [MAX_SEQUENCE-1:0] chips, input int length,
                                                       input preamble_t preamble, input int offset,
                                                       input int beat, input logic dark);
    logic [BEAT_BITS-1:0] data;
    logic [31:0] sample;
    for (int j = 0; j < SAMPLES_PER_BEAT; j++) begin
      sample = dark ? '0 : window_sample(chips, length, preamble.amplitude, offset, beat * SAMPLES_PER_BEAT + j);
      for (int component = 0; component < 4; component++)
        sample[8*component +: 8] = add_noise(sample[8*component +: 8], preamble.noise);
      data[32*j +: 32] = sample;
    end
    return data;
  endfunction

endpackage
