// Cubic Farrow interpolator on the replayed T/2 stream, and the datapath's pass control.
module lane_interpolator #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,

  // PASS CONTROL
  input  logic            pass_begin,
  input  logic            start_odd,
  input  logic            pass_rewind,
  input  logic            timing_busy,
  input  logic            carrier_busy,
  output logic            advance,
  output logic            dsp_idle,

  // REPLAY STREAM
  input  logic            replay_valid,
  input  logic            replay_first,
  input  logic            replay_last,
  input  logic [64*W-1:0] replay_data,

  // GAINS
  input  logic [3:0]      gain_timing_kp,
  input  logic [3:0]      gain_timing_ki,
  input  logic [3:0]      gain_eq_mu,
  input  logic [3:0]      gain_carrier_kp,
  input  logic [3:0]      gain_carrier_ki,

  // TIMING PHASE
  input  logic [1:0]      timing_step,
  input  logic [9:0]      timing_fraction,
  output logic            phase_take,

  // INTERPOLATED BEAT
  output logic            interp_valid,
  output logic [80*W-1:0] interp_data,
  output logic [19:0]     interp_gains
);

endmodule
