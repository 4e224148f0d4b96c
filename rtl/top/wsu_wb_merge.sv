// Write-back merge of the two lanes on one side of the spine.
module wsu_wb_merge
  import wsu_pkg::*;
#(
  parameter int WRITE_GROUPS = 10
) (
  input  logic                    clk,
  input  logic                    reset,

  // LANE PORTS
  input  logic [1:0]              lane_wb_valid,
  input  logic [15:0]             lane_wb_source,
  input  logic [2*STATE_BITS-1:0] lane_wb_state,
  input  logic [15:0]             lane_wb_status,
  output logic [1:0]              lane_wb_ready,

  // ARBITER
  output logic [1:0]              request,
  output logic [1:0]              arrive,
  output logic [15:0]             source,
  input  logic [1:0]              grant,
  input  logic [1:0]              hold,        // restore to that lane outstanding
  output logic [STATE_BITS-1:0]   write_bus,   // granted lane's state in its access cycle, else zero

  // STATUS
  output logic [1:0]              written,
  output logic [15:0]             status
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    GRANTED,
    WRITTEN,
    ACKED
  } merge_phase_t;

  merge_phase_t            phase [2];
  logic [1:0]              valid_q;
  logic [7:0]              source_q [2];
  logic [STATE_BITS-1:0]   state_q [2];
  logic [7:0]              status_q [2];

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 2'b00;
    end else begin
      valid_q <= lane_wb_valid;
    end
  end

  // The data registers load in every cycle, so the lane's valid drives no load enable. The lane holds
  // its data from valid until the acknowledge, and the write and its status are used before that.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_ff @(posedge clk) begin
      source_q[l] <= lane_wb_source[8*l +: 8];
      state_q[l] <= lane_wb_state[STATE_BITS*l +: STATE_BITS];
      status_q[l] <= lane_wb_status[8*l +: 8];
    end

    // HANDSHAKE
    always_ff @(posedge clk) begin
      if (reset) begin
        phase[l] <= IDLE;
        lane_wb_ready[l] <= 1'b0;
      end else begin
        lane_wb_ready[l] <= 1'b0;
        case (phase[l])
          IDLE: begin
            if (valid_q[l]) begin
              phase[l] <= REQUEST;
            end
          end
          REQUEST: begin
            if (grant[l]) begin
              phase[l] <= GRANTED;
            end
          end
          GRANTED: begin
            phase[l] <= WRITTEN;
          end
          WRITTEN: begin
            if (!hold[l]) begin
              lane_wb_ready[l] <= 1'b1;
              phase[l] <= ACKED;
            end
          end
          ACKED: begin
            if (!valid_q[l]) begin
              phase[l] <= IDLE;
            end
          end
          default: begin
            phase[l] <= IDLE;
          end
        endcase
      end
    end

    assign request[l] = (phase[l] == REQUEST);
    assign arrive[l] = (phase[l] == IDLE) && valid_q[l];
    assign source[8*l +: 8] = source_q[l];
    assign written[l] = (phase[l] == GRANTED);
    assign status[8*l +: 8] = status_q[l];
  end

  // WRITE BUS
  // The grant is registered once for each data group here, beside the state registers, so that one
  // 640-bit bus leaves the side and no pick crosses the spine to reach all 640 bits.
  localparam int GROUP_BITS = STATE_BITS / WRITE_GROUPS;

  logic [WRITE_GROUPS-1:0][1:0] pick;

  always_ff @(posedge clk) begin
    for (int g = 0; g < WRITE_GROUPS; g++) begin
      pick[g] <= grant;
    end
  end

  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_write
    assign write_bus[GROUP_BITS*g +: GROUP_BITS] =
        ({GROUP_BITS{pick[g][0]}} & state_q[0][GROUP_BITS*g +: GROUP_BITS])
      | ({GROUP_BITS{pick[g][1]}} & state_q[1][GROUP_BITS*g +: GROUP_BITS]);
  end

endmodule
