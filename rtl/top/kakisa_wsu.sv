// Burst warm-start unit: four lanes, the state library and the shared control.
module kakisa_wsu
  import wsu_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                       clk,
  input  logic                       rst_n,

  // CAPTURE PORTS
  input  logic                       lane0_cap_valid,
  output logic                       lane0_cap_ready,
  input  logic [CAPTURE_BITS-1:0]    lane0_cap_data,
  input  logic                       lane1_cap_valid,
  output logic                       lane1_cap_ready,
  input  logic [CAPTURE_BITS-1:0]    lane1_cap_data,
  input  logic                       lane2_cap_valid,
  output logic                       lane2_cap_ready,
  input  logic [CAPTURE_BITS-1:0]    lane2_cap_data,
  input  logic                       lane3_cap_valid,
  output logic                       lane3_cap_ready,
  input  logic [CAPTURE_BITS-1:0]    lane3_cap_data,

  // SLOT
  input  logic                       slot_strobe,
  input  logic [7:0]                 slot_index,

  // SOFT-BIT BUS
  input  logic                       sbus_in_valid,
  input  logic [SBUS_BITS-1:0]       sbus_in_data,
  output logic                       sbus_out_valid,
  output logic [SBUS_BITS-1:0]       sbus_out_data,

  // AHB-LITE
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       hsel,
  input  logic [15:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic [31:0]                hrdata,
  output logic                       hresp,
  output logic                       irq,

  // TAP
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,
  output logic                       tdo_oe,

  // SCAN
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [ALL_SCAN_CHAINS-1:0] scan_out
);

endmodule
