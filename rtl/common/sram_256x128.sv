// 256x128 single-port SRAM with its BIST port and clock gate.
module sram_256x128 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          bist_select,   // 1: the BIST engine owns the macro
  input  logic          req,
  input  logic          write,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  input  logic          bist_req,
  input  logic          bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] rdata
);

  logic          access;
  logic          access_write;
  logic [7:0]  access_addr;
  logic [127:0] access_wdata;
  logic          macro_clk;

  // PORT SELECT
  assign access = bist_select ? bist_req : req;
  assign access_write = bist_select ? bist_write : write;
  assign access_addr = bist_select ? bist_addr : addr;
  assign access_wdata = bist_select ? bist_wdata : wdata;

  // The macro clock runs only for an access, so read data holds between reads.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (access_write),
    .addr_in (access_addr),
    .wd_in   (access_wdata),
    .rd_out  (rdata)
  );

endmodule
