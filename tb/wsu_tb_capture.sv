// Capture source of one lane: offers a burst window of 64 beats per slot.
module wsu_tb_capture
  import wsu_tb_pkg::*;
(
  input  logic                    clk,
  output logic                    cap_valid,
  input  logic                    cap_ready,
  output logic [BEAT_BITS-1:0]    cap_data
);

  int beats_accepted;
  real worst_rate;         // samples accepted per offered cycle, worst window
  logic abort;             // set by a test to drop the window, as a reset does

  initial begin
    cap_valid = 1'b0;
    cap_data = '0;
    beats_accepted = 0;
    worst_rate = real'(SAMPLES_PER_BEAT);
    abort = 1'b0;
  end

  // A window starts delay cycles after the call. The preamble begins offset
  // T/2 samples after the first sample of the window. With a case index of
  // zero or more, the window is that reference model case's beats instead.
  task automatic offer(input int delay, input preamble_t preamble, input int offset, input logic dark,
                       input int model_case = -1);
    logic [MAX_SEQUENCE-1:0] chips;
    int length;
    int window_cycles;
    int window_beats;
    logic taken;
    real rate;

    make_sequence(preamble, chips, length);
    repeat (delay)
      @(posedge clk);

    window_cycles = 0;
    window_beats = 0;
    while (window_beats < WINDOW_BEATS && !abort) begin
      #(DRIVE_DELAY);
      cap_valid = 1'b1;
      if (model_case >= 0)
        cap_data = case_beats[model_case * WINDOW_BEATS + window_beats];
      else
        cap_data = window_beat(chips, length, preamble, offset, window_beats, dark);
      @(negedge clk);
      taken = cap_ready;
      @(posedge clk);
      window_cycles++;
      if (taken === 1'b1) begin
        window_beats++;
        beats_accepted++;
      end
      if (window_cycles > 4 * WINDOW_BEATS) begin
        bench_error($sformatf("capture stalled: %0d of %0d beats taken in %0d cycles", window_beats, WINDOW_BEATS, window_cycles));
        break;
      end
    end
    #(DRIVE_DELAY);
    cap_valid = 1'b0;

    if (!abort) begin
      rate = real'(SAMPLES_PER_BEAT * window_beats) / real'(window_cycles);
      if (rate < worst_rate)
        worst_rate = rate;
    end
  endtask

endmodule
