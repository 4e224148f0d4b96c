// March C- engine for the top's five library macros and the schedule macro.
module wsu_bist (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         start,

  // MACRO ACCESS
  output logic         bist_req,
  output logic         bist_write,
  output logic [7:0]   bist_addr,
  output logic         bist_wdata_bit,
  input  logic [639:0] bist_rdata_library,
  input  logic [31:0]  bist_rdata_schedule,

  // RESULT
  output logic         done,
  output logic [5:0]   fail
);

  localparam int LIBRARY_MACROS = 5;
  localparam int GROUP_BITS = 16;
  localparam int LIBRARY_GROUPS = 128 / GROUP_BITS;
  localparam int SCHEDULE_GROUPS = 32 / GROUP_BITS;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] WRITE_ZERO      = 3'd0;
  localparam logic [2:0] UP_READ_ONE     = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO  = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE   = 3'd4;
  localparam logic [2:0] FINAL_READ_ZERO = 3'd5;

  logic       active;
  logic [2:0] element;
  logic [7:0] step;   // address counted up, inverted for the down elements
  logic       write_phase;
  logic       descending;
  logic       read_value;
  logic       last_address;
  logic       step_address;
  logic [2:0] drain_count;
  logic       draining;

  logic       compare_issue;
  logic       expected_issue;
  logic       compare_data;
  logic       expected_data;
  logic       compare_groups;
  logic [LIBRARY_MACROS*LIBRARY_GROUPS-1:0] library_miss;
  logic [SCHEDULE_GROUPS-1:0]               schedule_miss;

  // SEQUENCE
  assign descending = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);
  assign read_value = (element == UP_READ_ONE) || (element == DOWN_READ_ONE);
  assign last_address = (step == 8'd255);
  assign step_address = (element == WRITE_ZERO) || (element == FINAL_READ_ZERO) || write_phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      element <= WRITE_ZERO;
      step <= '0;
      write_phase <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      element <= WRITE_ZERO;
      step <= '0;
      write_phase <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
    end else if (active) begin
      if (element != WRITE_ZERO && element != FINAL_READ_ZERO) begin
        write_phase <= ~write_phase;
      end
      if (step_address) begin
        if (last_address) begin
          element <= element + 3'd1;
          step <= '0;
          if (element == FINAL_READ_ZERO) begin
            active <= 1'b0;
            draining <= 1'b1;
            drain_count <= '0;
          end
        end else begin
          step <= step + 8'd1;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 3'd1;
      if (drain_count == 3'd3) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // MACRO REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_req <= 1'b0;
      bist_write <= 1'b0;
      compare_issue <= 1'b0;
    end else begin
      bist_req <= active && !start;
      bist_write <= active && !start && ((element == WRITE_ZERO) || write_phase);
      compare_issue <= active && !start && (element != WRITE_ZERO) && !write_phase;
    end
  end

  // Writes in the read-then-write elements store the complement of the value read.
  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~step : step;
    bist_wdata_bit <= (element == WRITE_ZERO) ? 1'b0 : ~read_value;
    expected_issue <= (element == FINAL_READ_ZERO) ? 1'b0 : read_value;
  end

  // COMPARATORS
  // Read data arrives in the cycle after the request leaves this block. Each
  // 16-bit group is reduced to a miss bit here and ORed into its macro's fail
  // bit one cycle later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_data <= 1'b0;
      compare_groups <= 1'b0;
    end else begin
      compare_data <= compare_issue;
      compare_groups <= compare_data;
    end
  end

  always_ff @(posedge clk) begin
    expected_data <= expected_issue;
  end

  for (genvar group = 0; group < LIBRARY_MACROS * LIBRARY_GROUPS; group++) begin : g_library_group
    always_ff @(posedge clk) begin
      library_miss[group] <= |(bist_rdata_library[GROUP_BITS*group +: GROUP_BITS] ^ {GROUP_BITS{expected_data}});
    end
  end

  for (genvar group = 0; group < SCHEDULE_GROUPS; group++) begin : g_schedule_group
    always_ff @(posedge clk) begin
      schedule_miss[group] <= |(bist_rdata_schedule[GROUP_BITS*group +: GROUP_BITS] ^ {GROUP_BITS{expected_data}});
    end
  end

  // FAIL BITS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (compare_groups) begin
      for (int macro = 0; macro < LIBRARY_MACROS; macro++) begin
        if (|library_miss[LIBRARY_GROUPS*macro +: LIBRARY_GROUPS]) begin
          fail[macro] <= 1'b1;
        end
      end
      if (|schedule_miss) begin
        fail[5] <= 1'b1;
      end
    end
  end

endmodule
