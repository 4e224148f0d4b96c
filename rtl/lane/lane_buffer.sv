// Capture buffer of ten banks with the replay read path.
module lane_buffer #(
  parameter int REPLAY_WIDTH = 2
) (
  input  logic                         clk,
  input  logic                         reset,

  // CAPTURE PORT
  input  logic                         cap_valid,
  output logic                         cap_ready,
  input  logic [639:0]                 cap_data,

  // CAPTURE CONTROL
  input  logic                         capture_start,
  input  logic                         capture_half,
  output logic                         capture_done,

  // REPLAY CONTROL
  input  logic                         replay_start,
  input  logic [4:0]                   replay_symbol,  // first symbol of the pass
  input  logic                         replay_half,
  output logic                         step_update,    // a beat enters the replay register
  output logic [1:0]                   step_index,

  // REPLAY STREAM
  output logic                         replay_valid,
  output logic [64*REPLAY_WIDTH-1:0]   replay_data,
  output logic                         replay_first,
  output logic                         replay_last,

  // MBIST
  input  logic                         bist_select,
  input  logic                         bist_req,
  input  logic                         bist_write,
  input  logic [6:0]                   bist_addr,
  input  logic                         bist_data,
  output logic [639:0]                 bank_rdata,

  // TEST
  input  logic                         test_mode,
  input  logic                         scan_en
);

  localparam int W = REPLAY_WIDTH;
  localparam int BANKS = 10;

  // CAPTURE PORT SIDE
  // The ready register falls right after the 64th beat, so cap_valid meets
  // one gate in front of it and of the two registers below. The beat count
  // itself follows the registered beat.
  logic         capture_open_half;
  logic [5:0]   beat_count;        // beats taken before the registered one
  logic [5:0]   beat_row;          // row of a beat taken in this cycle
  logic         beat_taken;
  logic         beat_last;
  logic         taken_q;
  logic         taken_last_q;
  logic [6:0]   taken_row_q;
  logic [639:0] taken_data_q;

  assign beat_row = beat_count + 6'(taken_q);
  assign beat_last = (beat_row == 6'd63);
  assign beat_taken = cap_valid & cap_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      cap_ready <= 1'b0;
      beat_count <= '0;
      capture_open_half <= 1'b0;
      taken_q <= 1'b0;
      taken_last_q <= 1'b0;
    end else if (capture_start) begin
      cap_ready <= 1'b1;
      beat_count <= '0;
      capture_open_half <= capture_half;
      taken_q <= 1'b0;
      taken_last_q <= 1'b0;
    end else begin
      beat_count <= beat_row;
      taken_q <= beat_taken;
      taken_last_q <= beat_taken & beat_last;
      if (beat_taken && beat_last) begin
        cap_ready <= 1'b0;
      end
    end
  end

  // CAPTURE INPUT REGISTER
  always_ff @(posedge clk) begin
    taken_data_q <= cap_data;
    taken_row_q <= {capture_open_half, beat_row};
  end

  // REPLAY ADDRESS GENERATOR
  logic       replay_active;
  logic       replay_head;       // next beat is the pass's first
  logic       replay_side;
  logic [5:0] replay_row;
  logic [3:0] replay_bank;
  logic [9:0] replay_pointer;    // symbol address of the next beat
  logic [9:0] replay_count;      // symbols issued in this pass
  logic       replay_issue;
  logic       replay_final;

  assign replay_issue = replay_active & ~taken_q;
  assign replay_final = (replay_pointer + 10'(2 * W)) > 10'd640;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_active <= 1'b0;
      replay_head <= 1'b0;
      replay_side <= 1'b0;
      replay_row <= '0;
      replay_bank <= '0;
      replay_pointer <= '0;
      replay_count <= '0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      replay_head <= 1'b1;
      replay_side <= replay_half;
      replay_row <= 6'(replay_symbol / 5'd10);
      replay_bank <= 4'(replay_symbol % 5'd10);
      replay_pointer <= 10'(replay_symbol);
      replay_count <= '0;
    end else if (replay_issue) begin
      replay_head <= 1'b0;
      replay_pointer <= replay_pointer + 10'(W);
      replay_count <= replay_count + 10'(W);
      if (replay_final) begin
        replay_active <= 1'b0;
      end
      if (replay_bank + 4'(W) >= 4'(BANKS)) begin
        replay_bank <= replay_bank + 4'(W) - 4'(BANKS);
        replay_row <= replay_row + 6'd1;
      end else begin
        replay_bank <= replay_bank + 4'(W);
      end
    end
  end

  // BANK SELECTS OF THE BEAT
  logic [3:0] issue_select [W];
  logic [BANKS-1:0] issue_banks;
  logic [1:0] issue_step;

  always_comb begin
    issue_banks = '0;
    for (int w = 0; w < W; w++) begin
      if (replay_bank + 4'(w) >= 4'(BANKS)) begin
        issue_select[w] = replay_bank + 4'(w) - 4'(BANKS);
      end else begin
        issue_select[w] = replay_bank + 4'(w);
      end
      issue_banks[issue_select[w]] = 1'b1;
    end
  end

  always_comb begin
    if (replay_count >= 10'd480) begin
      issue_step = 2'd3;
    end else if (replay_count >= 10'd320) begin
      issue_step = 2'd2;
    end else if (replay_count >= 10'd160) begin
      issue_step = 2'd1;
    end else begin
      issue_step = 2'd0;
    end
  end

  // BANK ADDRESS REGISTER
  logic [BANKS-1:0] bank_req_q;
  logic             bank_write_q;
  logic [6:0]       bank_addr_q [BANKS];
  logic [639:0]     bank_wdata_q;
  logic             write_last_q;

  always_ff @(posedge clk) begin
    bank_wdata_q <= taken_data_q;
    for (int k = 0; k < BANKS; k++) begin
      if (taken_q) begin
        bank_addr_q[k] <= taken_row_q;
      end else if (4'(k) >= replay_bank) begin
        bank_addr_q[k] <= {replay_side, replay_row};
      end else begin
        bank_addr_q[k] <= {replay_side, replay_row + 6'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_req_q <= '0;
      bank_write_q <= 1'b0;
      write_last_q <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      bank_write_q <= taken_q;
      write_last_q <= taken_last_q & ~capture_start;
      capture_done <= write_last_q & ~capture_start;
      if (taken_q) begin
        bank_req_q <= '1;
      end else if (replay_issue) begin
        bank_req_q <= issue_banks;
      end else begin
        bank_req_q <= '0;
      end
    end
  end

  // BANKS
  // Banks are held idle in scan test, and their clock gates follow scan_en.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    sram_128x64 u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .bist_select (bist_select),
      .req         (bank_req_q[k] & ~test_mode),
      .write       (bank_write_q),
      .addr        (bank_addr_q[k]),
      .wdata       (bank_wdata_q[64*k +: 64]),
      .bist_req    (bist_req),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_wdata  ({64{bist_data}}),
      .rdata       (bank_rdata[64*k +: 64])
    );
  end

  // READ PIPELINE
  logic       read_valid_q;
  logic       read_first_q;
  logic       read_last_q;
  logic [1:0] read_step_q;
  logic [3:0] read_select_q [W];
  logic       mux_valid_q;
  logic       mux_first_q;
  logic       mux_last_q;
  logic [1:0] mux_step_q;
  logic [3:0] mux_select_q [W];

  always_ff @(posedge clk) begin
    read_first_q <= replay_head;
    read_last_q <= replay_final;
    read_step_q <= issue_step;
    mux_first_q <= read_first_q;
    mux_last_q <= read_last_q;
    mux_step_q <= read_step_q;
    for (int w = 0; w < W; w++) begin
      read_select_q[w] <= issue_select[w];
      mux_select_q[w] <= read_select_q[w];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      mux_valid_q <= 1'b0;
    end else begin
      read_valid_q <= replay_issue;
      mux_valid_q <= read_valid_q;
    end
  end

  // REPLAY REGISTER
  logic [64*W-1:0] mux_data;

  always_comb begin
    for (int w = 0; w < W; w++) begin
      mux_data[64*w +: 64] = bank_rdata[64*mux_select_q[w] +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (mux_valid_q) begin
      replay_data <= mux_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
      replay_last <= 1'b0;
    end else begin
      replay_valid <= mux_valid_q;
      replay_first <= mux_valid_q & mux_first_q;
      replay_last <= mux_valid_q & mux_last_q;
    end
  end

  assign step_update = mux_valid_q;
  assign step_index = mux_step_q;

  // CHECKS
  // The checks wait for the first reset, since a simulation can start from random flop values and
  // reset arrives a few cycles after the pin. Synthesis drops the flag, which only the checks read.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Replay never reads past the window into the other half.
  property replay_stays_in_half;
    @(posedge clk) disable iff (reset || !reset_seen)
      replay_issue |-> (replay_pointer + 10'(W) <= 10'd640)
                       && ((replay_bank + 4'(W) <= 4'(BANKS)) || (replay_row <= 6'd62));
  endproperty
  assert property (replay_stays_in_half);

endmodule
