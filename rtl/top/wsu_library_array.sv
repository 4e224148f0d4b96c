// The five library macros side by side, macro m holding state bits 128m+127:128m.
module wsu_library_array
  import wsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  req,
  input  logic                  write,
  input  logic [7:0]            addr,
  input  logic [STATE_BITS-1:0] wdata,
  output logic [STATE_BITS-1:0] rdata,

  // MBIST
  input  logic                  bist_select,
  input  logic                  bist_req,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wdata_bit
);

  for (genvar m = 0; m < STATE_BITS / 128; m++) begin : g_macro
    sram_256x128 u_macro (
      .clk         (clk),
      .scan_en     (scan_en),
      .bist_select (bist_select),
      .req         (req),
      .write       (write),
      .addr        (addr),
      .wdata       (wdata[128*m +: 128]),
      .bist_req    (bist_req),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_wdata  ({128{bist_wdata_bit}}),
      .rdata       (rdata[128*m +: 128])
    );
  end

endmodule
