// IEEE 1149.1 TAP driver: state walks, instruction and data register scans.
module wsu_tb_tap
  import wsu_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_oe
);

  int enable_errors;
  int resets_seen = 0;

  // A tester abandons its scan when trst_n falls, as the TAP has left the
  // shift state under it.
  always @(negedge trst_n)
    resets_seen++;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    enable_errors = 0;
  end

  // TMS and TDI change on the falling edge and TDO is taken on the rising
  // edge, as a board tester does.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #(DRIVE_DELAY);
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

  // Five TMS ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle through Shift-xR and back to Run-Test/Idle
  task automatic shift(input logic instruction, input logic [63:0] data_in, input int length,
                       output logic [63:0] data_out);
    logic sample;
    int resets_at_start;

    resets_at_start = resets_seen;
    data_out = '0;
    step(1'b1, 1'b0, sample);
    if (instruction)
      step(1'b1, 1'b0, sample);
    step(1'b0, 1'b0, sample);
    step(1'b0, 1'b0, sample);

    for (int i = 0; i < length; i++) begin
      if (resets_seen != resets_at_start)
        return;
      step(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
      if (tdo_oe !== 1'b1 && resets_seen == resets_at_start) begin
        enable_errors++;
        bench_error($sformatf("tdo_oe not asserted in a shift state (bit %0d)", i));
      end
    end

    if (resets_seen != resets_at_start)
      return;
    step(1'b1, 1'b0, sample);
    step(1'b0, 1'b0, sample);
  endtask

  // A scan that rests in Pause-xR after pause_at bits. With pause_at zero it
  // leaves Capture-xR straight for Exit1-xR, and with pause_at equal to the
  // length it ends from Exit2-xR through Update-xR, so no bit is shifted
  // after the pause. tdo_oe must be low in the pause.
  task automatic shift_paused(input logic instruction, input logic [63:0] data_in, input int length,
                              input int pause_at, output logic [63:0] data_out);
    logic sample;

    data_out = '0;
    step(1'b1, 1'b0, sample);
    if (instruction)
      step(1'b1, 1'b0, sample);
    step(1'b0, 1'b0, sample);
    if (pause_at == 0)
      step(1'b1, 1'b0, sample);
    else
      step(1'b0, 1'b0, sample);

    for (int i = 0; i < pause_at; i++) begin
      step(i == pause_at - 1, data_in[i], sample);
      data_out[i] = sample;
    end

    step(1'b0, 1'b0, sample);
    repeat (3) begin
      step(1'b0, 1'b0, sample);
      if (tdo_oe !== 1'b0) begin
        enable_errors++;
        bench_error("tdo_oe asserted in a pause state");
      end
    end
    step(1'b1, 1'b0, sample);

    if (pause_at < length) begin
      step(1'b0, 1'b0, sample);
      for (int i = pause_at; i < length; i++) begin
        step(i == length - 1, data_in[i], sample);
        data_out[i] = sample;
      end
    end
    step(1'b1, 1'b0, sample);
    step(1'b0, 1'b0, sample);
  endtask

  task automatic shift_ir(input logic [63:0] value, input int length, output logic [63:0] captured);
    shift(1'b1, value, length, captured);
  endtask

  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    shift(1'b0, value, length, captured);
  endtask

endmodule
