// Counts library writes that the arbiter must hold back behind a read in its access cycle.
module wsu_tb_library_probe (
  input logic       clk,
  input logic       reset,
  input logic       bist_select,
  input logic [3:0] read_request,
  input logic [3:0] read_demand,
  input logic [3:0] wb_request,
  input logic       host_request,
  input logic       host_write,
  input logic       access_valid,
  input logic       access_write
);

  logic reading;
  logic demand;

  assign reading = access_valid && !access_write;
  assign demand = |(read_request & read_demand);

  initial
    wsu_tb.library_probe = 1'b1;

  // The write is the arbiter's choice when no demand read waits, and for
  // the host also no write-back or prefetch read
  always @(posedge clk) begin
    if (!reset && !bist_select && reading && !demand) begin
      if (|wb_request)
        wsu_tb.write_back_meetings++;
      else if (!(|read_request) && host_request && host_write)
        wsu_tb.host_write_meetings++;
    end
  end

endmodule

bind wsu_library_arbiter wsu_tb_library_probe probe (.*);
