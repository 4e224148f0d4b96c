// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      reset_n_out <= stage1;
    end
  end

endmodule
