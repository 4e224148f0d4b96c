// Single-port arbiter of the library: selection, write-back age order, access and landing stages.
module wsu_library_arbiter
  import wsu_pkg::*;
#(
  parameter int WRITE_GROUPS = 10
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               bist_select,

  // BUFFER READS
  input  logic [LANES-1:0]   read_request,
  input  logic [LANES-1:0]   read_demand,
  input  logic [LANES*8-1:0] read_source,
  output logic [LANES-1:0]   read_grant,

  // WRITE-BACKS
  input  logic [LANES-1:0]   wb_request,
  input  logic [LANES-1:0]   wb_arrive,
  input  logic [LANES*8-1:0] wb_source,
  output logic [LANES-1:0]   wb_grant,

  // HOST
  input  logic               host_request,
  input  logic               host_write,
  input  logic [7:0]         host_index,
  output logic               host_grant,

  // ACCESS STAGE
  output logic               access_valid,
  output logic               access_write,
  output logic               access_host,
  output logic [7:0]         access_source,
  output logic [WRITE_GROUPS-1:0][LANES:0] access_pick,   // per data group, writes only: host, lanes 3..0

  // LANDING STAGE
  output logic [LANES-1:0]   access_read,    // buffer read in its access cycle, by lane
  output logic               land_valid,
  output logic               land_host,
  output logic [WRITE_GROUPS-1:0] land_pick  // per data group, read data lands
);

  logic [LANES-1:0] older [LANES];   // older[i][j]: lane i arrived before lane j
  logic [LANES-1:0] wb_oldest;
  logic [LANES-1:0] demand_pick;
  logic [LANES-1:0] prefetch_pick;
  logic             any_demand;
  logic             any_wb;
  logic             any_prefetch;
  logic             grant_valid;
  logic             grant_write;
  logic             grant_host;
  logic [7:0]       grant_source;
  logic             access_reading;

  // WRITE-BACK AGE
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      wb_oldest[j] = wb_request[j];
      for (int i = 0; i < LANES; i++) begin
        if (i != j && wb_request[i] && older[i][j]) begin
          wb_oldest[j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (reset || i == j) begin
          older[i][j] <= 1'b0;
        end else if (wb_arrive[i] && wb_arrive[j]) begin
          older[i][j] <= (i < j);
        end else if (wb_arrive[j]) begin
          older[i][j] <= wb_request[i];
        end else if (wb_arrive[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // SELECTION
  // Writes and landing read data share the library data bus, so a write is never granted while a read
  // is in its access cycle. The cycle is left empty instead of passing to a lower requester, which keeps
  // the priorities and costs the write one cycle.
  assign access_reading = access_valid && !access_write;

  always_comb begin
    demand_pick = '0;
    prefetch_pick = '0;
    any_demand = 1'b0;
    any_prefetch = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (!any_demand && read_request[l] && read_demand[l]) begin
        demand_pick[l] = 1'b1;
        any_demand = 1'b1;
      end
      if (!any_prefetch && read_request[l]) begin
        prefetch_pick[l] = 1'b1;
        any_prefetch = 1'b1;
      end
    end
    any_wb = |wb_oldest;
  end

  always_comb begin
    read_grant = '0;
    wb_grant = '0;
    host_grant = 1'b0;
    grant_valid = 1'b0;
    grant_write = 1'b0;
    grant_host = 1'b0;
    grant_source = 8'd0;
    if (!bist_select) begin
      if (any_demand) begin
        read_grant = demand_pick;
        grant_valid = 1'b1;
      end else if (any_wb) begin
        if (!access_reading) begin
          wb_grant = wb_oldest;
          grant_valid = 1'b1;
          grant_write = 1'b1;
        end
      end else if (any_prefetch) begin
        read_grant = prefetch_pick;
        grant_valid = 1'b1;
      end else if (host_request && !(host_write && access_reading)) begin
        host_grant = 1'b1;
        grant_valid = 1'b1;
        grant_write = host_write;
        grant_host = 1'b1;
        grant_source = host_index;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      grant_source = grant_source | ({8{read_grant[l]}} & read_source[8*l +: 8])
                                  | ({8{wb_grant[l]}} & wb_source[8*l +: 8]);
    end
  end

  // ACCESS AND LANDING STAGES
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_host <= 1'b0;
      access_read <= '0;
      land_valid <= 1'b0;
      land_host <= 1'b0;
    end else begin
      access_valid <= grant_valid;
      access_write <= grant_write;
      access_host <= grant_host;
      access_read <= read_grant;
      land_valid <= access_valid && !access_write;
      land_host <= access_host;
    end
  end

  // Each group of the library data has its own copy of the picks, so no select drives all 640 bits.
  always_ff @(posedge clk) begin
    for (int g = 0; g < WRITE_GROUPS; g++) begin
      access_pick[g] <= {grant_host && host_write, wb_grant};
      land_pick[g] <= access_reading;
    end
  end

  always_ff @(posedge clk) begin
    access_source <= grant_source;
  end

  // ASSERTIONS
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_write_in_landing: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(access_valid && access_write && land_valid));

  // The library data bus carries read data only in a landing cycle, so no macro takes its own read data
  // as write data. The constraints drop the path from the macros' read data to their write data on this.
  a_no_read_data_in_write: assert property (@(posedge clk) disable iff (reset || !reset_seen)
    !(access_valid && access_write && |land_pick));

endmodule
