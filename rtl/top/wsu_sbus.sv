// Soft-bit bus: three register stages across the spine, latency exactly 3.
module wsu_sbus
  import wsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [SBUS_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [SBUS_BITS-1:0] out_data
);

  localparam int GATES = 8;
  localparam int GATE_BITS = SBUS_BITS / GATES;

  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 stage3_valid;
  logic [SBUS_BITS-1:0] stage1_data;
  logic [GATES-1:0]     stage2_clk;
  logic [GATES-1:0]     stage3_clk;

  // The stages have no reset, so a core reset never drops a beat in flight.

  // STAGE 1
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data <= in_data;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    stage2_valid <= stage1_valid;
    stage3_valid <= stage2_valid;
  end

  // GATED DATA STAGES
  for (genvar g = 0; g < GATES; g++) begin : g_slice
    logic [GATE_BITS-1:0] stage2_data;
    logic [GATE_BITS-1:0] stage3_data;

    clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid),
      .test_enable (scan_en),
      .gated_clk   (stage2_clk[g])
    );

    clock_gate u_stage3_gate (
      .clk         (clk),
      .enable      (stage2_valid),
      .test_enable (scan_en),
      .gated_clk   (stage3_clk[g])
    );

    always_ff @(posedge stage2_clk[g]) begin
      stage2_data <= stage1_data[g*GATE_BITS +: GATE_BITS];
    end

    always_ff @(posedge stage3_clk[g]) begin
      stage3_data <= stage2_data;
    end

    assign out_data[g*GATE_BITS +: GATE_BITS] = stage3_data;
  end

  assign out_valid = stage3_valid;

endmodule
