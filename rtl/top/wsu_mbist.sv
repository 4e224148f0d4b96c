// MBIST controller: start detection, start conditions and result collection for all 46 macros.
module wsu_mbist
  import wsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  fabric_reset,       // synchronized to clk
  input  logic                  tap_reset,          // synchronized to clk

  // START LEVELS
  input  logic                  tap_start_level,    // tck domain
  input  logic                  ahb_start_level,    // hclk domain

  // START CONDITIONS
  input  logic [LANES-1:0]      lane_enable,
  input  logic [LANES-1:0]      lane_busy,
  input  logic [LANES-1:0]      lane_waiting,
  input  logic [LANES-1:0]      lane_wb_valid,
  input  logic                  host_busy,
  input  logic                  library_idle,

  // ENGINES
  output logic                  bist_select,
  output logic                  lane_bist_start,
  input  logic [LANES-1:0]      lane_bist_done,
  input  logic [10*LANES-1:0]   lane_bist_fail,
  output logic                  engine_start,
  input  logic                  engine_done,
  input  logic [5:0]            engine_fail,
  output logic                  prefetch_invalidate,

  // STATUS
  output logic                  running,
  output logic                  done,
  output logic                  pass,
  output logic                  rejected,
  output logic                  timeout,
  output logic [45:0]           fail
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DRAIN  = 3'd1;
  localparam logic [2:0] SELECT = 3'd2;
  localparam logic [2:0] RUN    = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  localparam logic [11:0] DRAIN_CYCLES  = 12'd8;
  localparam logic [11:0] SELECT_CYCLES = 12'd3;
  localparam logic [11:0] DONE_GUARD    = 12'd8;
  localparam logic [11:0] RUN_LIMIT     = 12'd4095;

  logic             tap_level;
  logic             tap_previous;
  logic             ahb_level;
  logic             ahb_previous;
  logic             start_request;
  logic             start_allowed;

  logic [2:0]       state;
  logic [11:0]      cycle_count;
  logic [LANES-1:0] busy_reg;
  logic [LANES-1:0] waiting_reg;
  logic [LANES-1:0] wb_valid_reg;
  logic             library_idle_reg;
  logic [LANES-1:0] lane_done_reg;
  logic [10*LANES-1:0] lane_fail_reg;
  logic [LANES-1:0] lane_finished;
  logic             engine_finished;
  logic             all_finished;
  logic             results_open;
  logic             limit_reached;

  // START EDGE DETECTION
  // The synchronizers are never cleared and the previous-value flops load the
  // level in every cycle, including reset. A level left high across any reset
  // therefore starts nothing, and only a rise after the reset does.
  sync_2ff u_tap_start_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (tap_start_level),
    .q     (tap_level)
  );

  sync_2ff u_ahb_start_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (ahb_start_level),
    .q     (ahb_level)
  );

  always_ff @(posedge clk) begin
    tap_previous <= tap_level;
    ahb_previous <= ahb_level;
  end

  assign start_request = ((tap_level & ~tap_previous & ~tap_reset) | (ahb_level & ~ahb_previous & ~fabric_reset)) & ~core_reset;

  // START CONDITIONS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_reg <= '0;
      waiting_reg <= '0;
      wb_valid_reg <= '0;
      library_idle_reg <= 1'b0;
    end else begin
      busy_reg <= lane_busy;
      waiting_reg <= lane_waiting;
      wb_valid_reg <= lane_wb_valid;
      library_idle_reg <= library_idle;
    end
  end

  assign start_allowed = (state == IDLE) && !(|lane_enable) && !(|busy_reg) && !(|waiting_reg) && !(|wb_valid_reg) && library_idle_reg && !host_busy;

  // ENGINE RESULTS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_done_reg <= '0;
    end else begin
      lane_done_reg <= lane_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_fail_reg <= lane_bist_fail;
  end

  assign all_finished = (&lane_finished) & engine_finished;

  // RUN WINDOW
  // Both flags are decoded a cycle early, to keep the counter off the fail-bit enables.
  always_ff @(posedge clk) begin
    if (core_reset || state != RUN) begin
      results_open <= 1'b0;
      limit_reached <= 1'b0;
    end else begin
      results_open <= results_open | (cycle_count == DONE_GUARD - 12'd1);
      limit_reached <= (cycle_count == RUN_LIMIT - 12'd1);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      cycle_count <= '0;
      bist_select <= 1'b0;
      lane_bist_start <= 1'b0;
      engine_start <= 1'b0;
      prefetch_invalidate <= 1'b0;
      lane_finished <= '0;
      engine_finished <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      rejected <= 1'b0;
      timeout <= 1'b0;
      fail <= '0;
    end else begin
      lane_bist_start <= 1'b0;
      engine_start <= 1'b0;
      prefetch_invalidate <= 1'b0;

      case (state)
        // A start clears done alone. The results stay until this run writes them, so a reader whose
        // synchronized done is still high reads them with the done they belong to.
        IDLE: begin
          if (start_request && start_allowed) begin
            state <= DRAIN;
            cycle_count <= '0;
            running <= 1'b1;
            done <= 1'b0;
            rejected <= 1'b0;
            lane_finished <= '0;
            engine_finished <= 1'b0;
          end else if (start_request) begin
            rejected <= 1'b1;
          end
        end

        // A write-back acknowledged just before the start is still on its way
        // into the library, so the select waits for it.
        DRAIN: begin
          cycle_count <= cycle_count + 12'd1;
          if (cycle_count == DRAIN_CYCLES - 12'd1) begin
            state <= SELECT;
            cycle_count <= '0;
            bist_select <= 1'b1;
          end
        end

        SELECT: begin
          cycle_count <= cycle_count + 12'd1;
          if (cycle_count == SELECT_CYCLES - 12'd1) begin
            state <= RUN;
            cycle_count <= '0;
            lane_bist_start <= 1'b1;
            engine_start <= 1'b1;
          end
        end

        RUN: begin
          cycle_count <= cycle_count + 12'd1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (results_open && lane_done_reg[lane] && !lane_finished[lane]) begin
              lane_finished[lane] <= 1'b1;
              fail[10*lane +: 10] <= lane_fail_reg[10*lane +: 10];
            end
          end
          if (results_open && engine_done && !engine_finished) begin
            engine_finished <= 1'b1;
            fail[45:40] <= engine_fail;
          end
          if (all_finished) begin
            state <= FINISH;
            timeout <= 1'b0;
          end else if (limit_reached) begin
            state <= FINISH;
            timeout <= 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
              if (!lane_finished[lane]) begin
                fail[10*lane +: 10] <= '1;
              end
            end
            if (!engine_finished) begin
              fail[45:40] <= '1;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
          bist_select <= 1'b0;
          prefetch_invalidate <= 1'b1;
          running <= 1'b0;
          done <= 1'b1;
          pass <= ~(|fail) & ~timeout;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A request while a run is active is refused too.
      if (start_request && state != IDLE) begin
        rejected <= 1'b1;
      end
    end
  end

endmodule
