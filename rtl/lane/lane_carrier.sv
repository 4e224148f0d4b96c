// Decision-directed carrier loop: derotator, 16QAM slicer, PI filter and phase accumulator.
module lane_carrier #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,

  // STATE LOAD AND PASS CONTROL
  input  logic            dsp_load,
  input  logic [15:0]     load_carrier_phase,
  input  logic [15:0]     load_carrier_freq,
  input  logic            pass_begin,
  input  logic            carrier_enable,
  input  logic            pass_rewind,
  output logic            rewind_busy,

  // EQUALIZED BEAT
  input  logic            eq_valid,
  input  logic [44*W-1:0] eq_data,
  input  logic [11:0]     eq_gains,

  // EQUALIZER ERROR
  output logic            error_valid,
  output logic [47:0]     eq_error,
  output logic [3:0]      error_mu,

  // STATE
  output logic [15:0]     cur_carrier_phase,
  output logic [15:0]     cur_carrier_freq
);

endmodule
