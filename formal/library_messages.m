const
  LANES: 2;
  SOURCES: 2;
  SLOTS: 2;
  STROBES: 3;                 -- strobes in one run
  HOST_COMMANDS: 2;           -- host commands in one run

  -- Each can be cleared to see the matching property fail.
  SNOOP_READS: true;
  DEFER_WB_ACK: true;
  DROP_ON_COMMIT: true;
  ACK_EVERY_RESTORE: true;

type
  lane_t: 0..LANES-1;
  source_t: 0..SOURCES-1;
  slot_t: 0..SLOTS-1;

  -- PREFETCH BUFFER
  buffer_state_t: enum { B_EMPTY, B_NEED, B_FILLING, B_FULL, B_ISSUED, B_HELD };

  buffer_t: record
    state: buffer_state_t;
    slot: slot_t;
    source: source_t;
    fresh: boolean;           -- equals the library entry of source
    demand: boolean;          -- its slot has been strobed, restore on fill
    resend: boolean;          -- written after the restore was loaded
  end;

  -- READ IN FLIGHT
  read_t: record
    busy: boolean;
    slot: slot_t;
    source: source_t;
    fresh: boolean;
    stale_tag: boolean;       -- dropped on return
  end;

  -- BOUNDARY MESSAGES
  restore_msg_t: record
    valid: boolean;
    source: source_t;
    fresh: boolean;
  end;

  ack_msg_t: record
    valid: boolean;
    waiting: boolean;         -- lane waiting flag sampled with the acknowledge
  end;

  wb_state_t: enum { W_NONE, W_REQUEST, W_DEFERRED };

  -- LANE
  lane_rec_t: record
    running: boolean;
    run_source: source_t;
    next: boolean;            -- slot strobed, passes not started
    next_source: source_t;
    has_restore: boolean;
    reg_fresh: boolean;
    excused: boolean;         -- a write by another requester is still on its way
    wb_pending: boolean;
  end;

var
  schedule: array [slot_t] of array [lane_t] of source_t;
  buffer: array [lane_t] of buffer_t;
  read: array [lane_t] of read_t;
  prefetch_slot: slot_t;
  prefetch_wanted: array [lane_t] of boolean;
  restore_msg: array [lane_t] of restore_msg_t;
  ack_msg: array [lane_t] of ack_msg_t;
  waiting_view: array [lane_t] of boolean;   -- lane waiting flag as the top sees it
  wb_state: array [lane_t] of wb_state_t;
  wb_source: array [lane_t] of source_t;
  wb_ack_msg: array [lane_t] of boolean;
  lane: array [lane_t] of lane_rec_t;
  host_busy: boolean;
  host_source: source_t;
  strobes_left: 0..STROBES;
  host_left: 0..HOST_COMMANDS;

-- FUNCTIONS AND PROCEDURES

function messages_quiet(): boolean;
begin
  for l: lane_t do
    if restore_msg[l].valid | ack_msg[l].valid then
      return false;
    endif;
    if buffer[l].state = B_ISSUED | buffer[l].demand then
      return false;
    endif;
  endfor;
  return true;
end;

function all_idle(): boolean;
begin
  if !messages_quiet() | host_busy then
    return false;
  endif;
  for l: lane_t do
    if lane[l].running | lane[l].next | wb_state[l] != W_NONE | wb_ack_msg[l] | read[l].busy then
      return false;
    endif;
    if buffer[l].state = B_HELD | buffer[l].state = B_NEED | buffer[l].state = B_FILLING then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clear_buffer(l: lane_t);
begin
  undefine buffer[l];
  buffer[l].state := B_EMPTY;
  buffer[l].demand := false;
  buffer[l].resend := false;
  waiting_view[l] := false;
end;

procedure send_restore(l: lane_t);
begin
  assert !restore_msg[l].valid "restore sent over a pending one";
  restore_msg[l].valid := true;
  restore_msg[l].source := buffer[l].source;
  restore_msg[l].fresh := buffer[l].fresh;
  buffer[l].state := B_ISSUED;
  buffer[l].demand := false;
  buffer[l].resend := false;
  waiting_view[l] := false;
end;

-- One granted library write, from lane writer or from the host when writer is undefined.
procedure library_write(s: source_t; from_lane: boolean; writer: lane_t);
begin
  for l: lane_t do
    if read[l].busy & read[l].source = s then
      read[l].fresh := SNOOP_READS;
    endif;
    if restore_msg[l].valid & restore_msg[l].source = s then
      restore_msg[l].fresh := false;
    endif;
    if lane[l].next & lane[l].has_restore & lane[l].next_source = s
       & (buffer[l].state = B_ISSUED | buffer[l].state = B_HELD) then
      lane[l].reg_fresh := false;
    endif;
    if buffer[l].state != B_EMPTY & buffer[l].source = s then
      switch buffer[l].state
      case B_FULL:
        buffer[l].fresh := true;
      case B_ISSUED:
        buffer[l].fresh := true;
        buffer[l].resend := true;
        if lane[l].next & !(from_lane & writer = l) then
          lane[l].excused := true;
        endif;
      case B_HELD:
        buffer[l].fresh := true;
        if lane[l].next & !(from_lane & writer = l) then
          lane[l].excused := true;
        endif;
        send_restore(l);
      endswitch;
    endif;
  endfor;
end;

-- START

startstate
  for l: lane_t do
    clear_buffer(l);
    undefine read[l];
    read[l].busy := false;
    undefine restore_msg[l];
    restore_msg[l].valid := false;
    undefine ack_msg[l];
    ack_msg[l].valid := false;
    waiting_view[l] := false;
    prefetch_wanted[l] := false;
    wb_state[l] := W_NONE;
    undefine wb_source[l];
    wb_ack_msg[l] := false;
    undefine lane[l];
    lane[l].running := false;
    lane[l].next := false;
    lane[l].has_restore := false;
    lane[l].excused := false;
    lane[l].wb_pending := false;
  endfor;
  for t: slot_t do
    for l: lane_t do
      schedule[t][l] := (t + l) % SOURCES;
    endfor;
  endfor;
  prefetch_slot := 0;
  host_busy := false;
  undefine host_source;
  strobes_left := STROBES;
  host_left := HOST_COMMANDS;
endstartstate;

-- SLOT STROBE

-- Strobes come a slot apart, so every boundary message of the last one has settled.
ruleset t: slot_t do
  rule "slot strobe"
    strobes_left > 0 & messages_quiet()
  ==>
  begin
    strobes_left := strobes_left - 1;
    for l: lane_t do
      lane[l].next := true;
      lane[l].next_source := schedule[t][l];
      lane[l].has_restore := false;
      lane[l].excused := false;
      undefine lane[l].reg_fresh;
      if buffer[l].state = B_HELD then
        clear_buffer(l);
      endif;
      if buffer[l].state = B_FULL & buffer[l].slot = t then
        assert buffer[l].source = schedule[t][l] "prefetch hit on an old schedule";
        send_restore(l);
      elsif (buffer[l].state = B_NEED | buffer[l].state = B_FILLING) & buffer[l].slot = t then
        buffer[l].demand := true;
      else
        if read[l].busy then
          read[l].stale_tag := true;
        endif;
        clear_buffer(l);
        buffer[l].state := B_NEED;
        buffer[l].slot := t;
        buffer[l].source := schedule[t][l];
        buffer[l].demand := true;
      endif;
      prefetch_wanted[l] := true;
    endfor;
    prefetch_slot := (t + 1) % SLOTS;
  endrule;
endruleset;

-- PREFETCH

ruleset l: lane_t do
  rule "prefetch claims a free buffer"
    prefetch_wanted[l] & buffer[l].state = B_EMPTY
  ==>
  begin
    prefetch_wanted[l] := false;
    buffer[l].state := B_NEED;
    buffer[l].slot := prefetch_slot;
    buffer[l].source := schedule[prefetch_slot][l];
    buffer[l].demand := false;
  endrule;

  rule "library read issued"
    buffer[l].state = B_NEED & !read[l].busy
  ==>
  begin
    read[l].busy := true;
    read[l].slot := buffer[l].slot;
    read[l].source := buffer[l].source;
    read[l].fresh := true;
    read[l].stale_tag := false;
    buffer[l].state := B_FILLING;
  endrule;

  rule "library read returns"
    read[l].busy
  ==>
  begin
    if !read[l].stale_tag & buffer[l].state = B_FILLING
       & buffer[l].slot = read[l].slot & buffer[l].source = read[l].source then
      buffer[l].state := B_FULL;
      buffer[l].fresh := read[l].fresh;
      if buffer[l].demand then
        send_restore(l);
      endif;
    endif;
    undefine read[l];
    read[l].busy := false;
  endrule;
endruleset;

-- LANE SIDE

ruleset l: lane_t do
  rule "lane takes restore"
    restore_msg[l].valid & !ack_msg[l].valid & (ACK_EVERY_RESTORE | lane[l].next)
  ==>
  begin
    if lane[l].next then
      assert restore_msg[l].source = lane[l].next_source "restore of another source";
      lane[l].has_restore := true;
      lane[l].reg_fresh := restore_msg[l].fresh;
      if restore_msg[l].fresh then
        lane[l].excused := false;
      endif;
    else
      -- A resend that arrives after the passes started is acknowledged and dropped.
      assert lane[l].running | !lane[l].wb_pending "restore to a lane in no known state";
    endif;
    ack_msg[l].valid := true;
    ack_msg[l].waiting := lane[l].next & lane[l].running;
    undefine restore_msg[l];
    restore_msg[l].valid := false;
  endrule;

  rule "lane starts passes"
    lane[l].next & !lane[l].running & lane[l].has_restore
  ==>
  begin
    assert lane[l].reg_fresh | lane[l].excused "slot started from a stale restore";
    lane[l].running := true;
    lane[l].run_source := lane[l].next_source;
    lane[l].next := false;
    undefine lane[l].next_source;
    lane[l].has_restore := false;
    undefine lane[l].reg_fresh;
    lane[l].excused := false;
  endrule;

  rule "lane writes back"
    lane[l].running & !lane[l].wb_pending
  ==>
  begin
    lane[l].wb_pending := true;
    wb_state[l] := W_REQUEST;
    wb_source[l] := lane[l].run_source;
  endrule;

  rule "lane ends without write-back"
    lane[l].running & !lane[l].wb_pending
  ==>
  begin
    lane[l].running := false;
    undefine lane[l].run_source;
  endrule;

  rule "lane takes write-back acknowledge"
    wb_ack_msg[l]
  ==>
  begin
    if !lane[l].wb_pending then
      error "write-back acknowledge that the lane does not expect";
    endif;
    wb_ack_msg[l] := false;
    lane[l].wb_pending := false;
    lane[l].running := false;
    undefine lane[l].run_source;
  endrule;
endruleset;

-- TOP SIDE

ruleset l: lane_t do
  rule "top takes restore acknowledge"
    ack_msg[l].valid
  ==>
  begin
    if buffer[l].state != B_ISSUED then
      error "restore acknowledge that the top does not expect";
    endif;
    if buffer[l].resend then
      send_restore(l);
    elsif ack_msg[l].waiting then
      buffer[l].state := B_HELD;
      waiting_view[l] := true;
    else
      clear_buffer(l);
    endif;
    undefine ack_msg[l];
    ack_msg[l].valid := false;
  endrule;

  -- The flag and the acknowledge are registered alike, so the flag never overtakes an acknowledge.
  -- The top reads the flag only while it holds a taken restore, and the view is kept low otherwise.
  rule "waiting flag reaches the top"
    buffer[l].state = B_HELD & !ack_msg[l].valid & waiting_view[l] != (lane[l].next & lane[l].running)
  ==>
  begin
    waiting_view[l] := lane[l].next & lane[l].running;
  endrule;

  rule "top releases a taken restore"
    buffer[l].state = B_HELD & !waiting_view[l]
  ==>
  begin
    clear_buffer(l);
  endrule;

  rule "write-back granted"
    wb_state[l] = W_REQUEST
  ==>
  var resent: boolean;
  begin
    resent := (buffer[l].state = B_ISSUED | buffer[l].state = B_HELD) & buffer[l].source = wb_source[l];
    library_write(wb_source[l], true, l);
    if DEFER_WB_ACK & resent then
      wb_state[l] := W_DEFERRED;
    else
      wb_state[l] := W_NONE;
      undefine wb_source[l];
      wb_ack_msg[l] := true;
    endif;
  endrule;

  rule "deferred write-back acknowledge"
    wb_state[l] = W_DEFERRED & buffer[l].state != B_ISSUED
  ==>
  begin
    wb_state[l] := W_NONE;
    undefine wb_source[l];
    wb_ack_msg[l] := true;
  endrule;
endruleset;

-- HOST

ruleset s: source_t do
  rule "host library write"
    !host_busy & host_left > 0
  ==>
  begin
    host_left := host_left - 1;
    host_busy := true;
    host_source := s;
  endrule;
endruleset;

rule "host library write granted"
  host_busy
==>
begin
  library_write(host_source, false, 0);
  host_busy := false;
  undefine host_source;
endrule;

-- A schedule write drops the unstrobed buffers and prefetches the predicted slot again, as a commit does.
-- Rewriting lane 0's entries is enough to put both lanes on one source.
ruleset t: slot_t; s: source_t do
  rule "host schedule write and commit"
    !host_busy & host_left > 0 & schedule[t][0] != s
  ==>
  begin
    host_left := host_left - 1;
    schedule[t][0] := s;
    for k: lane_t do
      if DROP_ON_COMMIT & !buffer[k].demand
         & (buffer[k].state = B_NEED | buffer[k].state = B_FILLING | buffer[k].state = B_FULL) then
        if read[k].busy then
          read[k].stale_tag := true;
        endif;
        clear_buffer(k);
      endif;
      prefetch_wanted[k] := true;
    endfor;
  endrule;
endruleset;

-- PROPERTIES

invariant "one restore per lane in flight"
  forall l: lane_t do
    restore_msg[l].valid -> buffer[l].state = B_ISSUED
  endforall;

invariant "full buffers hold the library value"
  forall l: lane_t do
    buffer[l].state = B_FULL | buffer[l].state = B_HELD -> buffer[l].fresh
  endforall;

liveness "everything drains"
  all_idle();
