// One lane's prefetch buffer with its tags, write snooping and restore port registers.
module wsu_library_buffer
  import wsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  enable,

  // SLOT STROBE
  input  logic                  strobe,
  input  logic [7:0]            strobe_slot,
  output logic                  miss,

  // JOBS
  input  logic                  assign_valid,
  input  logic                  assign_demand,
  input  logic [7:0]            assign_slot,
  input  logic [7:0]            assign_source,
  input  logic                  drop,
  output logic                  free,
  output logic                  issued,

  // LIBRARY READ
  output logic                  read_request,
  output logic                  read_demand,
  output logic [7:0]            read_source,
  input  logic                  read_grant,
  input  logic                  land_valid,
  input  logic [7:0]            land_source,
  input  logic [STATE_BITS-1:0] land_data,

  // WRITE SNOOP
  input  logic                  write_valid,
  input  logic [7:0]            write_source,
  input  logic [STATE_BITS-1:0] write_data,

  // LANE PORT
  input  logic                  restore_ack,     // registered at the top side
  input  logic                  waiting,         // registered at the top side
  output logic                  slot_start,
  output logic                  restore_valid,
  output logic [7:0]            restore_source,
  output logic [STATE_BITS-1:0] restore_state,

  // STATUS
  output logic                  restore_pending,
  output logic                  resent,
  output logic                  busy
);

  typedef enum logic [2:0] {
    EMPTY,
    NEED,
    FILLING,
    FULL,
    ISSUED,
    HELD
  } buffer_state_t;

  buffer_state_t        state;
  buffer_state_t        state_next;
  logic [7:0]           slot_tag_next;
  logic [7:0]           source_tag;
  logic [7:0]           source_tag_next;
  logic [7:0]           slot_tag;
  logic                 demand;
  logic                 demand_next;
  logic                 resend;
  logic                 resend_next;
  logic                 resending;
  logic                 resending_next;
  logic [STATE_BITS-1:0] data;
  logic [STATE_BITS-1:0] data_next;
  logic                 snoop_hit;
  logic                 issue;
  logic                 restore_valid_next;

  // The buffer itself drives the lane port, so its data must not change while ISSUED.
  assign snoop_hit = write_valid && (write_source == source_tag)
                     && (state == FILLING || state == FULL || state == HELD);

  // NEXT STATE
  always_comb begin
    state_next = state;
    slot_tag_next = slot_tag;
    source_tag_next = source_tag;
    demand_next = demand;
    resend_next = resend;
    resending_next = resending;
    data_next = data;
    miss = 1'b0;
    issue = 1'b0;
    restore_valid_next = restore_valid;

    if (read_grant) begin
      state_next = FILLING;
    end

    if (state == FILLING && land_valid && land_source == source_tag) begin
      state_next = FULL;
      data_next = land_data;
    end

    // A write wins over read data landing in the same cycle.
    if (snoop_hit) begin
      data_next = write_data;
      if (state == HELD) begin
        resend_next = 1'b1;
      end
    end

    // A write to the source of a held restore is read again from the library after the acknowledge.
    if (state == ISSUED && write_valid && write_source == source_tag) begin
      resend_next = 1'b1;
    end

    if (restore_ack) begin
      restore_valid_next = 1'b0;
      if (resend_next) begin
        state_next = NEED;
        demand_next = 1'b1;
        resend_next = 1'b0;
        resending_next = 1'b1;
      end else if (waiting) begin
        state_next = HELD;
      end else begin
        state_next = EMPTY;
      end
    end else if (state == HELD && !waiting) begin
      state_next = EMPTY;
      resend_next = 1'b0;
    end

    if (state_next == FULL && demand_next) begin
      issue = 1'b1;
    end
    if (state_next == HELD && resend_next) begin
      issue = 1'b1;
      resending_next = 1'b1;
    end

    // SLOT STROBE
    if (enable && strobe) begin
      if (state_next == HELD) begin
        state_next = EMPTY;
        resend_next = 1'b0;
        resending_next = 1'b0;
        issue = 1'b0;
      end
      if (state_next == FULL && slot_tag_next == strobe_slot) begin
        issue = 1'b1;
      end else if ((state_next == NEED || state_next == FILLING) && slot_tag_next == strobe_slot) begin
        demand_next = 1'b1;
      end else begin
        miss = 1'b1;
      end
    end

    if (issue) begin
      state_next = ISSUED;
      demand_next = 1'b0;
      resend_next = 1'b0;
      restore_valid_next = 1'b1;
    end

    // JOBS
    if (drop && !demand_next && (state_next == NEED || state_next == FILLING || state_next == FULL)) begin
      state_next = EMPTY;
    end
    if (assign_valid && state_next != ISSUED) begin
      state_next = NEED;
      slot_tag_next = assign_slot;
      source_tag_next = assign_source;
      demand_next = assign_demand;
      resend_next = 1'b0;
      resending_next = 1'b0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EMPTY;
      demand <= 1'b0;
      resend <= 1'b0;
      resending <= 1'b0;
      restore_valid <= 1'b0;
      slot_start <= 1'b0;
      resent <= 1'b0;
    end else begin
      state <= state_next;
      demand <= demand_next;
      resend <= resend_next;
      resending <= resending_next && !issue;
      restore_valid <= restore_valid_next;
      slot_start <= enable && strobe;
      resent <= issue && resending_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_tag <= slot_tag_next;
    source_tag <= source_tag_next;
    data <= data_next;
  end

  // OUTPUTS
  assign restore_source = source_tag;
  assign restore_state = data;
  assign free = (state == EMPTY);
  assign issued = (state == ISSUED);
  assign read_request = (state == NEED);
  assign read_demand = demand;
  assign read_source = source_tag;
  assign restore_pending = (state == ISSUED) || resend || resending;
  assign busy = (state != EMPTY && state != FULL) || restore_valid;

endmodule
