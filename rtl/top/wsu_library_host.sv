// Host command sequencing for library and schedule accesses, with the read-back register.
module wsu_library_host
  import wsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // COMMAND
  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_op,
  input  logic [7:0]            cmd_index,
  output logic                  cmd_done,
  output logic [STATE_BITS-1:0] read_data,

  // LIBRARY PORT
  output logic                  library_request,
  output logic                  library_write,
  output logic [7:0]            library_index,
  input  logic                  library_grant,
  input  logic                  library_written,   // host write in its access cycle
  input  logic                  library_landed,    // host read data lands
  input  logic [STATE_BITS-1:0] library_data,

  // SCHEDULE PORT
  output logic                  schedule_request,
  output logic                  schedule_write,
  input  logic                  schedule_grant,
  input  logic                  schedule_written,
  input  logic                  schedule_landed,
  input  logic [31:0]           schedule_data,

  output logic                  busy
);

  localparam logic [1:0] OP_LIBRARY_WRITE  = 2'd1;
  localparam logic [1:0] OP_SCHEDULE_WRITE = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LIBRARY,
    SCHEDULE,
    WAIT,
    DRAIN
  } host_phase_t;

  host_phase_t phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (cmd_valid) begin
            if (cmd_op[1]) begin
              phase <= SCHEDULE;
            end else begin
              phase <= LIBRARY;
            end
          end
        end
        LIBRARY: begin
          if (library_grant) begin
            phase <= WAIT;
          end
        end
        SCHEDULE: begin
          if (schedule_grant) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (library_written || library_landed || schedule_written || schedule_landed) begin
            cmd_done <= 1'b1;
            phase <= DRAIN;
          end
        end
        // Valid is held until done, so it is ignored until seen low.
        DRAIN: begin
          if (!cmd_valid) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // READ-BACK REGISTER
  always_ff @(posedge clk) begin
    if (library_landed) begin
      read_data <= library_data;
    end else if (schedule_landed) begin
      read_data <= {{(STATE_BITS-32){1'b0}}, schedule_data};
    end
  end

  assign library_request = (phase == LIBRARY);
  assign library_write = (cmd_op == OP_LIBRARY_WRITE);
  assign library_index = cmd_index;
  assign schedule_request = (phase == SCHEDULE);
  assign schedule_write = (cmd_op == OP_SCHEDULE_WRITE);
  assign busy = (phase != IDLE) && (phase != DRAIN);

endmodule
