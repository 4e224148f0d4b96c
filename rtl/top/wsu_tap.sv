// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST control and status registers.
module wsu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,

  // MBIST, core domain
  output logic        mbist_start_level,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_rejected,
  input  logic        mbist_timeout,
  input  logic [45:0] mbist_fail,
  input  logic        core_reset
);

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h14B5_7001;
  localparam int STATUS_BITS = 52;

  logic                   tap_reset_n;
  logic [3:0]             state;
  logic [3:0]             next_state;
  logic [3:0]             instruction;
  logic [3:0]             ir_shift;
  logic [STATUS_BITS-1:0] dr_shift;
  logic                   start_level;
  logic                   tdo_data;
  logic                   tdo_enable;
  logic [3:0]             status_sync;
  logic                   done_seen;
  logic [STATUS_BITS-1:0] status_capture;

  // TAP RESET
  // Scan holds the TAP in Test-Logic-Reset, since its flops are off the chains.
  reset_sync u_reset_sync (
    .clk         (tck),
    .reset_n_in  (trst_n & ~test_mode),
    .reset_n_out (tap_reset_n)
  );

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // MBIST STATUS CAPTURE
  // Pass, time-out and fail bits are stable while the core reports done, so
  // they are taken straight from the core and qualified by the synchronized done.
  sync_2ff #(
    .WIDTH (4)
  ) u_status_sync (
    .clk   (tck),
    .clear (1'b0),
    .d     ({core_reset, mbist_rejected, mbist_running, mbist_done}),
    .q     (status_sync)
  );

  assign done_seen = status_sync[0];
  assign status_capture = {mbist_fail & {46{done_seen}},
                           status_sync[3],
                           mbist_timeout & done_seen,
                           status_sync[2],
                           status_sync[1],
                           mbist_pass & done_seen,
                           done_seen};

  // DATA REGISTERS
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {{(STATUS_BITS-32){1'b0}}, IDCODE_VALUE};
        MBIST_CTRL:   dr_shift <= {{(STATUS_BITS-1){1'b0}}, start_level};
        MBIST_STATUS: dr_shift <= status_capture;
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        MBIST_STATUS: dr_shift <= {tdi, dr_shift[STATUS_BITS-1:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST START LEVEL
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      start_level <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_level <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      start_level <= dr_shift[0];
    end
  end

  assign mbist_start_level = start_level;

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo_data <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_data <= dr_shift[0];
    end else begin
      tdo_data <= 1'b0;
    end
    tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
  end

  // The falling-edge flops have no reset, so both outputs are also qualified
  // by the TAP reset to keep them low while TCK has never run.
  assign tdo = tdo_data & tap_reset_n;
  assign tdo_oe = tdo_enable & tap_reset_n;

endmodule
