// Gardner timing detector, PI loop filter and timing phase accumulator.
module lane_timing #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,

  // STATE LOAD AND PASS CONTROL
  input  logic            dsp_load,
  input  logic [15:0]     load_timing_phase,
  input  logic [15:0]     load_timing_rate,
  input  logic            pass_begin,
  input  logic            timing_enable,
  input  logic            pass_rewind,
  output logic            rewind_busy,

  // INTERPOLATED BEAT
  input  logic            interp_valid,
  input  logic [80*W-1:0] interp_data,
  input  logic [19:0]     interp_gains,

  // PHASE TO THE INTERPOLATOR
  input  logic            phase_take,
  output logic [1:0]      timing_step,
  output logic [9:0]      timing_fraction,

  // STATE
  output logic [15:0]     cur_timing_phase,
  output logic [15:0]     cur_timing_rate,
  output logic [7:0]      cur_sample_steps
);

endmodule
