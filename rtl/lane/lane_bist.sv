// March C- engine for the ten lane banks, one comparator per bank.
module lane_bist (
  input  logic          clk,
  input  logic          reset,
  input  logic          bist_start_q,   // registered port level
  input  logic          bist_select_q,
  input  logic          allowed,        // lane disabled and idle

  // BANK PORT
  output logic          bist_req,
  output logic          bist_write,
  output logic [6:0]    bist_addr,
  output logic          bist_data,
  input  logic [639:0]  bank_rdata,

  // RESULT
  output logic          bist_done,
  output logic [9:0]    bist_fail
);

  // START EDGE
  // The previous-value flop follows the input during reset too, so a start
  // level held across a reset is not taken as an edge.
  logic start_previous;
  logic start_edge;

  always_ff @(posedge clk) begin
    start_previous <= bist_start_q;
  end

  assign start_edge = bist_start_q & ~start_previous & bist_select_q & allowed;

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       second;          // write half of a read-write pair
  logic       element_single;
  logic       element_down;
  logic       last_access;

  assign element_single = (element == 3'd0) || (element == 3'd5);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign last_access = (element == 3'd5) && (address == 7'd127);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (start_edge) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      second <= 1'b0;
    end else if (running && !bist_select_q) begin
      running <= 1'b0;
    end else if (running) begin
      if (!element_single && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_access) begin
          running <= 1'b0;
        end else if ((element_down && address == 7'd0) || (!element_down && address == 7'd127)) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
        end else if (element_down) begin
          address <= address - 7'd1;
        end else begin
          address <= address + 7'd1;
        end
      end
    end
  end

  // BANK ACCESS
  logic read_data;

  assign bist_req = running;
  assign bist_write = (element == 3'd0) || second;
  assign bist_addr = address;
  assign read_data = (element == 3'd2) || (element == 3'd4);
  assign bist_data = second ? ~read_data : 1'b0;

  // COMPARE
  // Read data is checked in the cycle after the access.
  logic check_valid;
  logic check_data;
  logic check_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_data <= 1'b0;
      check_final <= 1'b0;
    end else begin
      check_valid <= running & bist_select_q & ~bist_write & ~start_edge;
      check_data <= read_data;
      check_final <= running & bist_select_q & last_access & ~start_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (start_edge) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      if (check_final) begin
        bist_done <= 1'b1;
      end
      if (check_valid) begin
        for (int bank = 0; bank < 10; bank++) begin
          if (bank_rdata[64 * bank +: 64] != {64{check_data}}) begin
            bist_fail[bank] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
