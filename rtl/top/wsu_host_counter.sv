// Event counter of 16 bits whose upper byte takes the carry one cycle late.
module wsu_host_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        event_seen,
  output logic [15:0] count
);

  logic carry;

  // The low byte passes 0xFF once in 256 events, so the late carry loses no count even when events
  // come in consecutive cycles. A read in the cycle after the wrap sees the upper byte one behind.
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      carry <= 1'b0;
    end else begin
      carry <= event_seen && (count[7:0] == 8'hFF);
      if (event_seen) begin
        count[7:0] <= count[7:0] + 8'd1;
      end
      if (carry) begin
        count[15:8] <= count[15:8] + 8'd1;
      end
    end
  end

endmodule
