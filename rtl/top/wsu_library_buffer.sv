// One lane's prefetch buffer with its tags, write snooping and restore port registers.
module wsu_library_buffer
  import wsu_pkg::*;
#(
  parameter int WRITE_GROUPS = 10
) (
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
  input  logic                  access_read,     // this buffer's read in its access cycle
  input  logic [7:0]            access_source,

  // WRITE SNOOP
  input  logic [WRITE_GROUPS-1:0][LANES:0] write_pick,   // write in its access cycle: host, lanes 3..0
  input  logic [LANES*8-1:0]    write_back_source,
  input  logic [7:0]            host_source,

  // LIBRARY DATA
  input  logic [STATE_BITS-1:0] library_data,    // write data in a write's access cycle, read data as it lands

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
  logic                 snoop_state;
  logic [LANES:0]       source_match;
  logic [LANES:0]       source_match_q;  // each requester's write source equals the tag
  logic [WRITE_GROUPS-1:0] write_hit;     // per data group: a write to this source is in its access cycle
  logic [WRITE_GROUPS-1:0] land_hit_q;    // per data group: this buffer's read data lands
  logic [WRITE_GROUPS-1:0] write_state_q; // per data group: FILLING, FULL or HELD
  logic [WRITE_GROUPS-1:0] land_state_q;  // per data group: FILLING
  logic                 issue;
  logic                 restore_request;
  logic                 restore_valid_next;

  // WRITE AND LANDING MATCHES
  // The tag is compared a cycle early with every requester's write source and with this buffer's read
  // in its access cycle, and the results are registered, so that no compare drives all 640 load
  // enables. A write then hits through the registered one-hot pick of its data group. A source tag that
  // changes in between leaves the buffer in NEED, which neither a snoop nor a landing accepts, so the
  // early compare gives the same result.
  for (genvar l = 0; l < LANES; l++) begin : g_match
    assign source_match[l] = (write_back_source[8*l +: 8] == source_tag);
  end
  assign source_match[LANES] = (host_source == source_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      source_match_q <= '0;
      land_hit_q <= '0;
    end else begin
      source_match_q <= source_match;
      land_hit_q <= {WRITE_GROUPS{access_read && (access_source == source_tag)}};
    end
  end

  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_hit
    assign write_hit[g] = |(write_pick[g] & source_match_q);
  end

  // The buffer feeds the lane port, so its data must not change while ISSUED.
  assign snoop_state = (state == FILLING || state == FULL || state == HELD);
  assign snoop_hit = write_hit[0] && snoop_state;

  // NEXT STATE
  // Only an ISSUED buffer can be acknowledged, and only a buffer in NEED can
  // be granted, so both late inputs are kept off the long chain below. The
  // chain is computed without them, and the ISSUED branch and the grant are
  // applied at its end.
  buffer_state_t        chain_state;
  logic                 chain_miss;
  logic                 strobe_hit;
  logic                 chain_issue;
  logic                 chain_valid;
  logic [7:0]           chain_slot_tag;
  logic [7:0]           chain_source_tag;
  logic                 chain_demand;
  logic                 chain_resend;
  logic                 chain_resending;
  buffer_state_t        issued_state;
  logic                 issued_miss;
  logic                 issued_demand;
  logic                 issued_resend;
  logic                 issued_resending;
  logic                 issued_valid;
  logic                 landing;
  logic                 resend_seen;

  assign landing = (state == FILLING) && land_hit_q[0];

  // Buffers other than ISSUED
  always_comb begin
    chain_state = state;
    chain_slot_tag = slot_tag;
    chain_source_tag = source_tag;
    chain_demand = demand;
    chain_resend = resend;
    chain_resending = resending;
    chain_miss = 1'b0;
    strobe_hit = 1'b0;
    chain_issue = 1'b0;
    chain_valid = restore_request;

    if (landing) begin
      chain_state = FULL;
    end

    if (snoop_hit && state == HELD) begin
      chain_resend = 1'b1;
    end

    if (state == HELD && !waiting) begin
      chain_state = EMPTY;
      chain_resend = 1'b0;
    end

    if (chain_state == FULL && chain_demand) begin
      chain_issue = 1'b1;
    end
    if (chain_state == HELD && chain_resend) begin
      chain_issue = 1'b1;
      chain_resending = 1'b1;
    end

    if (enable && strobe) begin
      if (chain_state == HELD) begin
        chain_state = EMPTY;
        chain_resend = 1'b0;
        chain_resending = 1'b0;
        chain_issue = 1'b0;
      end
      if (chain_state == FULL && chain_slot_tag == strobe_slot) begin
        chain_issue = 1'b1;
        strobe_hit = 1'b1;
      end else if ((chain_state == NEED || chain_state == FILLING) && chain_slot_tag == strobe_slot) begin
        chain_demand = 1'b1;
      end else begin
        chain_miss = 1'b1;
      end
    end

    if (chain_issue) begin
      chain_state = ISSUED;
      chain_demand = 1'b0;
      chain_resend = 1'b0;
      chain_valid = 1'b1;
    end

    if (drop && !chain_demand && (chain_state == NEED || chain_state == FILLING || chain_state == FULL)) begin
      chain_state = EMPTY;
    end
    if (assign_valid && chain_state != ISSUED) begin
      chain_state = NEED;
      chain_slot_tag = assign_slot;
      chain_source_tag = assign_source;
      chain_demand = assign_demand;
      chain_resend = 1'b0;
      chain_resending = 1'b0;
    end
  end

  // ISSUED buffer
  // A write to the source of a held restore is read again from the library after the acknowledge.
  assign resend_seen = resend || write_hit[0];

  always_comb begin
    issued_state = ISSUED;
    issued_demand = demand;
    issued_resend = resend_seen;
    issued_resending = resending;
    issued_valid = restore_request;
    issued_miss = 1'b0;

    if (restore_ack) begin
      issued_valid = 1'b0;
      issued_resend = 1'b0;
      if (resend_seen) begin
        issued_state = NEED;
        issued_demand = 1'b1;
        issued_resending = 1'b1;
      end else if (waiting) begin
        issued_state = HELD;
      end else begin
        issued_state = EMPTY;
      end
    end

    if (enable && strobe) begin
      if (issued_state == HELD) begin
        issued_state = EMPTY;
        issued_resending = 1'b0;
      end
      if (!(issued_state == NEED && slot_tag == strobe_slot)) begin
        issued_miss = 1'b1;
      end
    end
  end

  always_comb begin
    slot_tag_next = chain_slot_tag;
    source_tag_next = chain_source_tag;
    if (state == ISSUED) begin
      state_next = issued_state;
      demand_next = issued_demand;
      resend_next = issued_resend;
      resending_next = issued_resending;
      restore_valid_next = issued_valid;
      miss = issued_miss;
      issue = 1'b0;
    end else begin
      state_next = chain_state;
      demand_next = chain_demand;
      resend_next = chain_resend;
      resending_next = chain_resending;
      restore_valid_next = chain_valid;
      miss = chain_miss;
      issue = chain_issue;
      if (read_grant && chain_state == NEED && !assign_valid) begin
        state_next = FILLING;
      end
    end

  end

  // DATA
  // The arbiter never makes a write in a landing cycle, so a snooped write and this buffer's own read
  // data never meet on the library data bus. Each group takes the state it needs from its own registered
  // copy, so that the state decode does not drive all 640 multiplexers.
  logic [WRITE_GROUPS-1:0] data_load;

  for (genvar g = 0; g < WRITE_GROUPS; g++) begin : g_data
    localparam int GROUP_BITS = STATE_BITS / WRITE_GROUPS;

    assign data_load[g] = (write_hit[g] && write_state_q[g]) || (land_hit_q[g] && land_state_q[g]);
    assign data_next[GROUP_BITS*g +: GROUP_BITS] = data_load[g] ? library_data[GROUP_BITS*g +: GROUP_BITS]
                                                                : data[GROUP_BITS*g +: GROUP_BITS];
  end

  // REGISTERS
  // The state flags seen by the arbiter and the jobs are registered copies of the decode, so the
  // grant starts from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EMPTY;
      free <= 1'b1;
      issued <= 1'b0;
      read_request <= 1'b0;
      write_state_q <= '0;
      land_state_q <= '0;
      demand <= 1'b0;
      resend <= 1'b0;
      resending <= 1'b0;
      restore_request <= 1'b0;
      slot_start <= 1'b0;
      resent <= 1'b0;
    end else begin
      state <= state_next;
      free <= (state_next == EMPTY);
      issued <= (state_next == ISSUED);
      read_request <= (state_next == NEED);
      write_state_q <= {WRITE_GROUPS{state_next == FILLING || state_next == FULL || state_next == HELD}};
      land_state_q <= {WRITE_GROUPS{state_next == FILLING}};
      demand <= demand_next;
      resend <= resend_next;
      resending <= resending_next && !issue;
      restore_request <= restore_valid_next;
      slot_start <= enable && strobe;
      resent <= issue && resending_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_tag <= slot_tag_next;
    source_tag <= source_tag_next;
    data <= data_next;
  end

  // ASSERTIONS
  // A prefetch hit reaches the lane port one cycle after the library's strobe register, which is
  // 3 cycles after the strobe at the top's pin.
  a_hit_latency: assert property (@(posedge clk) disable iff (reset)
    $past(state != ISSUED && strobe_hit) |-> (slot_start && restore_valid));

  // OUTPUTS
  // The buffer drives the lane port itself. Its data does not change while it is ISSUED.
  assign restore_valid = restore_request;
  assign restore_source = source_tag;
  assign restore_state = data;
  assign read_demand = demand;
  assign read_source = source_tag;
  assign restore_pending = (state == ISSUED) || resend || resending;
  assign busy = (state != EMPTY && state != FULL) || restore_request;

endmodule
