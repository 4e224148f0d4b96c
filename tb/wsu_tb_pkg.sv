// Bench constants, register map and preamble generation.
package wsu_tb_pkg;

  // SIZES
  localparam int BEAT_BITS = 640;
  localparam int SAMPLES_PER_BEAT = 20;
  localparam int WINDOW_BEATS = 64;
  localparam int WINDOW_SAMPLES = WINDOW_BEATS * SAMPLES_PER_BEAT;
  localparam int WINDOW_SYMBOLS = WINDOW_SAMPLES / 2;
  localparam int MAX_SEQUENCE = 255;
  localparam int STATE_BITS = 640;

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

  // One T/2 sample of the window: the symbol is held for both of its samples
  function automatic logic [31:0] window_sample(input logic [MAX_SEQUENCE-1:0] chips, input int length,
                                                input logic [7:0] amplitude, input int offset,
                                                input int index);
    int symbol;
    int level;
    logic x_chip;
    logic y_chip;
    logic [7:0] x_level;
    logic [7:0] y_level;

    if (index < offset)
      return '0;
    symbol = (index - offset) / 2;
    level = 3 * int'(amplitude);
    x_chip = chips[symbol % length];
    y_chip = chips[(symbol + length / 2) % length];
    x_level = x_chip ? 8'(-level) : 8'(level);
    y_level = y_chip ? 8'(-level) : 8'(level);
    return {8'(-int'($signed(y_level))), y_level, x_level, x_level};
  endfunction

  function automatic logic [BEAT_BITS-1:0] window_beat(input logic [MAX_SEQUENCE-1:0] chips, input int length,
                                                       input logic [7:0] amplitude, input int offset,
                                                       input int beat);
    logic [BEAT_BITS-1:0] data;
    for (int j = 0; j < SAMPLES_PER_BEAT; j++)
      data[32*j +: 32] = window_sample(chips, length, amplitude, offset, beat * SAMPLES_PER_BEAT + j);
    return data;
  endfunction

endpackage
