// 2x2 butterfly equalizer with five T/2 taps per sub-filter and delayed LMS adaptation.
module lane_equalizer #(
  parameter int W = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            advance,

  // STATE LOAD AND PASS CONTROL
  input  logic            dsp_load,
  input  logic [559:0]    load_taps,
  input  logic            pass_begin,
  input  logic            equalizer_enable,

  // INTERPOLATED BEAT
  input  logic            interp_valid,
  input  logic [80*W-1:0] interp_data,
  input  logic [19:0]     interp_gains,

  // ERROR FROM THE CARRIER LOOP
  input  logic            error_valid,
  input  logic [47:0]     eq_error,
  input  logic [3:0]      error_mu,

  // EQUALIZED BEAT
  output logic            eq_valid,
  output logic [44*W-1:0] eq_data,
  output logic [11:0]     eq_gains,

  // STATE
  output logic [559:0]    cur_taps
);

endmodule
