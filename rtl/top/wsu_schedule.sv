// Slot schedule macro with its own port: prefetch row reads ahead of host commands.
module wsu_schedule (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // PREFETCH ROWS
  input  logic        row_request,
  input  logic [7:0]  row_slot,
  output logic        row_grant,
  output logic        row_landed,
  output logic [31:0] row_data,

  // HOST
  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [31:0] host_data,
  output logic        host_grant,
  output logic        host_written,
  output logic        host_landed,

  // MBIST
  input  logic        bist_select,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata_bit,
  output logic [31:0] bist_rdata,

  output logic        busy
);

  logic       access_valid;
  logic       access_write;
  logic       access_host;
  logic [7:0] access_addr;
  logic       land_valid;
  logic       land_host;
  logic [31:0] rdata;

  // SELECTION
  assign row_grant = row_request && !bist_select;
  assign host_grant = host_request && !row_request && !bist_select;

  // ACCESS AND LANDING STAGES
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_host <= 1'b0;
      land_valid <= 1'b0;
      land_host <= 1'b0;
    end else begin
      access_valid <= row_grant || host_grant;
      access_write <= host_grant && host_write;
      access_host <= host_grant;
      land_valid <= access_valid && !access_write;
      land_host <= access_host;
    end
  end

  always_ff @(posedge clk) begin
    if (row_grant) begin
      access_addr <= row_slot;
    end else begin
      access_addr <= host_index;
    end
  end

  // The host holds its data stable until done, so the write takes it straight from the port.
  sram_256x32 u_schedule (
    .clk         (clk),
    .scan_en     (scan_en),
    .bist_select (bist_select),
    .req         (access_valid),
    .write       (access_write),
    .addr        (access_addr),
    .wdata       (host_data),
    .bist_req    (bist_req),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  ({32{bist_wdata_bit}}),
    .rdata       (rdata)
  );

  assign row_landed = land_valid && !land_host;
  assign row_data = rdata;
  assign host_written = access_valid && access_write;
  assign host_landed = land_valid && land_host;
  assign bist_rdata = rdata;
  assign busy = access_valid || land_valid;

endmodule
