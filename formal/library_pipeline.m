const
  LANES: 2;
  SOURCES: 2;
  SLOTS: 2;
  STROBES: 2;
  HOST_WRITES: 1;

  -- Each can be cleared to see the matching property fail.
  WRITE_BUBBLE: true;         -- no write is granted while a read is in its access cycle
  CHECK_LANDING_SOURCE: true; -- read data lands only in a buffer still tagged with its source
  OLDEST_FIRST: true;         -- write-backs granted in arrival order
  ACK_EVERY_RESTORE: true;    -- a lane acknowledges a restore that has no waiting slot
  SNOOP_WRITES: true;         -- a full or held buffer takes every write to its source
  DEFER_WB_ACK: true;         -- no write-back acknowledge while the lane's restore or resend is open
  DROP_ON_COMMIT: true;       -- a commit drops the buffers whose slot has not been strobed

type
  lane_t: 0..LANES-1;
  source_t: 0..SOURCES-1;
  slot_t: 0..SLOTS-1;
  writer_t: 0..LANES+1;       -- lane that wrote a value, LANES for the host, LANES+1 for none since the last check

  buffer_state_t: enum { B_EMPTY, B_NEED, B_FILLING, B_FULL, B_ISSUED, B_HELD };

  buffer_t: record
    state: buffer_state_t;
    slot: slot_t;
    source: source_t;
    fresh: boolean;
    demand: boolean;
    resend: boolean;
    resending: boolean;       -- read again after a write to a held restore
  end;

  access_kind_t: enum { A_NONE, A_READ, A_WB, A_HOST };

  access_t: record
    kind: access_kind_t;
    lane: lane_t;
    source: source_t;
  end;

  landing_t: record
    valid: boolean;
    lane: lane_t;
    source: source_t;
  end;

  wb_state_t: enum { W_IDLE, W_REQUEST, W_GRANTED, W_WRITTEN, W_ACKED };

  job_state_t: enum { J_NONE, J_ROW, J_ASSIGN };

  job_t: record
    state: job_state_t;
    slot: slot_t;
    wait: 0..1;
    pending: array [lane_t] of boolean;
  end;

  restore_port_t: record
    valid: boolean;
    source: source_t;
    fresh: boolean;
  end;

  lane_rec_t: record
    -- input registers
    in_slot_start: boolean;
    in_slot_source: source_t;
    in_restore: restore_port_t;
    in_wb_ready: boolean;
    -- state
    running: boolean;
    run_source: source_t;
    next: boolean;
    next_source: source_t;
    has_restore: boolean;
    reg_fresh: boolean;
    own_stale: boolean;     -- made stale by its own write-back
    ack_guard: boolean;
    wb_pending: boolean;
    -- output registers
    out_ack: boolean;
    out_waiting: boolean;
    out_wb_valid: boolean;
    out_wb_source: source_t;
  end;

var
  schedule: array [slot_t] of array [lane_t] of source_t;
  library_writer: array [source_t] of writer_t;
  library_mixed: array [source_t] of boolean;   -- written from a bus that also carried read data
  expected_writer: array [source_t] of writer_t;
  buffer: array [lane_t] of buffer_t;
  access: access_t;
  landing: landing_t;
  strobe_q: boolean;
  strobe_slot_q: slot_t;
  demand_job: job_t;
  prefetch_job: job_t;
  prefetch_slot: slot_t;
  -- top output registers
  out_slot_start: array [lane_t] of boolean;
  out_slot_source: array [lane_t] of source_t;
  out_restore: array [lane_t] of restore_port_t;
  out_wb_ready: array [lane_t] of boolean;
  -- top input registers
  in_ack: array [lane_t] of boolean;
  in_waiting: array [lane_t] of boolean;
  in_wb_valid: array [lane_t] of boolean;
  in_wb_source: array [lane_t] of source_t;
  -- write-back merge
  wb_state: array [lane_t] of wb_state_t;
  wb_source: array [lane_t] of source_t;
  older: array [lane_t] of array [lane_t] of boolean;
  -- host
  host_request: boolean;
  host_source: source_t;
  -- lanes and budget
  lane: array [lane_t] of lane_rec_t;
  strobes_left: 0..STROBES;
  host_left: 0..HOST_WRITES;

-- FUNCTIONS AND PROCEDURES

procedure clear_buffer(l: lane_t);
begin
  undefine buffer[l];
  buffer[l].state := B_EMPTY;
  buffer[l].demand := false;
  buffer[l].resend := false;
  buffer[l].resending := false;
end;

procedure clear_job(var job: job_t);
begin
  undefine job;
  job.state := J_NONE;
end;

function restores_quiet(): boolean;
begin
  if demand_job.state != J_NONE | strobe_q then
    return false;
  endif;
  for l: lane_t do
    if buffer[l].state = B_ISSUED | buffer[l].demand | out_restore[l].valid | out_slot_start[l] then
      return false;
    endif;
    if lane[l].in_restore.valid | lane[l].in_slot_start | lane[l].out_ack | in_ack[l] then
      return false;
    endif;
  endfor;
  return true;
end;

function all_idle(): boolean;
begin
  if !restores_quiet() | host_request | access.kind != A_NONE | landing.valid then
    return false;
  endif;
  if prefetch_job.state != J_NONE then
    return false;
  endif;
  for l: lane_t do
    if lane[l].running | lane[l].next | wb_state[l] != W_IDLE | lane[l].out_wb_valid | in_wb_valid[l] then
      return false;
    endif;
    if buffer[l].state = B_NEED | buffer[l].state = B_FILLING | buffer[l].state = B_HELD then
      return false;
    endif;
  endfor;
  return true;
end;

-- A choice that the lane ignores in this cycle is left out, since it only repeats choice 0.
function lane_can_act(l: lane_t; choice: 0..2): boolean;
begin
  if choice = 0 then
    return true;
  endif;
  if lane[l].in_wb_ready then
    return false;
  endif;
  if lane[l].running & !lane[l].wb_pending then
    return true;
  endif;
  return choice = 1 & !lane[l].running & lane[l].next & !lane[l].in_slot_start
         & (lane[l].has_restore | (lane[l].in_restore.valid & !lane[l].ack_guard));
end;

-- Granted write of writer w to source s: the library entry and every copy that snoops.
procedure library_write(s: source_t; w: writer_t);
begin
  library_writer[s] := w;
  for l: lane_t do
    if out_restore[l].valid & out_restore[l].source = s then
      out_restore[l].fresh := false;
    endif;
    if lane[l].in_restore.valid & lane[l].in_restore.source = s then
      lane[l].in_restore.fresh := false;
    endif;
    if (buffer[l].state = B_ISSUED | buffer[l].state = B_HELD) & buffer[l].source = s then
      if lane[l].next & lane[l].has_restore & lane[l].next_source = s then
        lane[l].reg_fresh := false;
      endif;
      buffer[l].resend := true;
      if w = l & lane[l].next then
        lane[l].own_stale := true;
      endif;
    endif;
    -- an issued buffer drives the lane port and keeps its data, and a filling one takes its landing
    if buffer[l].state = B_ISSUED & buffer[l].source = s then
      buffer[l].fresh := false;
    elsif (buffer[l].state = B_FULL | buffer[l].state = B_HELD) & buffer[l].source = s then
      buffer[l].fresh := SNOOP_WRITES;
    endif;
  endfor;
end;

function writes_pending(s: source_t): boolean;
begin
  if (access.kind = A_WB | access.kind = A_HOST) & access.source = s then
    return true;
  endif;
  for l: lane_t do
    if (wb_state[l] = W_REQUEST | wb_state[l] = W_GRANTED) & wb_source[l] = s then
      return true;
    endif;
  endfor;
  return false;
end;

procedure load_restore(l: lane_t);
begin
  out_restore[l].valid := true;
  out_restore[l].source := buffer[l].source;
  out_restore[l].fresh := buffer[l].fresh;
  buffer[l].state := B_ISSUED;
  undefine buffer[l].slot;
  buffer[l].demand := false;
  buffer[l].resend := false;
  buffer[l].resending := false;
end;

-- START

startstate
  for t: slot_t do
    for l: lane_t do
      schedule[t][l] := (t + l) % SOURCES;
    endfor;
  endfor;
  for s: source_t do
    library_writer[s] := LANES + 1;
    library_mixed[s] := false;
    expected_writer[s] := LANES + 1;
  endfor;
  for l: lane_t do
    clear_buffer(l);
    out_slot_start[l] := false;
    undefine out_slot_source[l];
    undefine out_restore[l];
    out_restore[l].valid := false;
    out_wb_ready[l] := false;
    in_ack[l] := false;
    in_waiting[l] := false;
    in_wb_valid[l] := false;
    undefine in_wb_source[l];
    wb_state[l] := W_IDLE;
    undefine wb_source[l];
    for k: lane_t do
      older[l][k] := false;
    endfor;
    undefine lane[l];
    lane[l].in_slot_start := false;
    lane[l].in_restore.valid := false;
    lane[l].in_wb_ready := false;
    lane[l].running := false;
    lane[l].next := false;
    lane[l].has_restore := false;
    lane[l].own_stale := false;
    lane[l].ack_guard := false;
    lane[l].wb_pending := false;
    lane[l].out_ack := false;
    lane[l].out_waiting := false;
    lane[l].out_wb_valid := false;
  endfor;
  undefine access;
  access.kind := A_NONE;
  undefine landing;
  landing.valid := false;
  strobe_q := false;
  undefine strobe_slot_q;
  clear_job(demand_job);
  clear_job(prefetch_job);
  prefetch_slot := 0;
  host_request := false;
  undefine host_source;
  strobes_left := STROBES;
  host_left := HOST_WRITES;
endstartstate;

-- ONE CLOCK CYCLE
-- strobe: slot strobed at the pins (SLOTS for none); act: each lane's free choice; host: source written (SOURCES for none)

ruleset strobe: 0..SLOTS; act0: 0..2; act1: 0..2; host: 0..SOURCES do
rule "clock"
  (strobe = SLOTS | (strobes_left > 0 & restores_quiet()))
  & (host = SOURCES | (host_left > 0 & !host_request))
  & lane_can_act(0, act0)
  & lane_can_act(1, act1)
==>
var
  act: array [lane_t] of 0..2;
  grant: access_t;
  arrived: array [lane_t] of boolean;
  was_requesting: array [lane_t] of boolean;
  candidate: boolean;
  port_restore: array [lane_t] of restore_port_t;
  port_slot_start: array [lane_t] of boolean;
  port_slot_source: array [lane_t] of source_t;
  port_wb_ready: array [lane_t] of boolean;
  lane_ack: array [lane_t] of boolean;
  lane_waiting: array [lane_t] of boolean;
  lane_wb_valid: array [lane_t] of boolean;
  lane_wb_source: array [lane_t] of source_t;
  landed: boolean;
  landed_lane: lane_t;
  bus_reading: boolean;                   -- read data is on the library data bus
  wb_start: array [lane_t] of wb_state_t;
  start_state: array [lane_t] of buffer_state_t;
  start_resend: array [lane_t] of boolean;
  start_resending: array [lane_t] of boolean;
  ended: array [lane_t] of boolean;       -- previous slot ended in this cycle
  start_now: array [lane_t] of boolean;
begin
  act[0] := act0;
  act[1] := act1;
  landed := false;
  bus_reading := landing.valid;
  for l: lane_t do
    wb_start[l] := wb_state[l];
    start_state[l] := buffer[l].state;
    start_resend[l] := buffer[l].resend;
    start_resending[l] := buffer[l].resending;
  endfor;

  -- ports as they stand in this cycle, sampled by the far side at its end
  for l: lane_t do
    port_restore[l].valid := out_restore[l].valid;
    if out_restore[l].valid then
      port_restore[l] := out_restore[l];
    endif;
    port_slot_start[l] := out_slot_start[l];
    if out_slot_start[l] then
      port_slot_source[l] := out_slot_source[l];
    endif;
    port_wb_ready[l] := out_wb_ready[l];
    lane_ack[l] := lane[l].out_ack;
    lane_waiting[l] := lane[l].out_waiting;
    lane_wb_valid[l] := lane[l].out_wb_valid;
    if lane[l].out_wb_valid then
      lane_wb_source[l] := lane[l].out_wb_source;
    endif;
  endfor;

  -- READ DATA LANDS
  if landing.valid then
    if buffer[landing.lane].state = B_FILLING
       & (!CHECK_LANDING_SOURCE | buffer[landing.lane].source = landing.source) then
      buffer[landing.lane].state := B_FULL;
      buffer[landing.lane].fresh := buffer[landing.lane].source = landing.source;
      landed := true;
      landed_lane := landing.lane;
    endif;
    undefine landing;
    landing.valid := false;
  endif;

  -- LIBRARY ACCESS
  switch access.kind
  case A_READ:
    landing.valid := true;
    landing.lane := access.lane;
    landing.source := access.source;
  case A_WB:
    library_write(access.source, access.lane);
    wb_state[access.lane] := W_WRITTEN;
    undefine wb_source[access.lane];
  case A_HOST:
    library_write(access.source, LANES);
  endswitch;
  -- write data and landing read data share one bus, so in one cycle both are lost
  if bus_reading & (access.kind = A_WB | access.kind = A_HOST) then
    library_mixed[access.source] := true;
    if landed then
      buffer[landed_lane].fresh := false;
    endif;
  endif;

  -- ARBITER
  undefine grant;
  grant.kind := A_NONE;
  for l: lane_t do
    if grant.kind = A_NONE & buffer[l].state = B_NEED & buffer[l].demand then
      grant.kind := A_READ;
      grant.lane := l;
      grant.source := buffer[l].source;
    endif;
  endfor;
  for l: lane_t do
    if grant.kind = A_NONE & wb_state[l] = W_REQUEST then
      candidate := true;
      if OLDEST_FIRST then
        for k: lane_t do
          if wb_state[k] = W_REQUEST & older[k][l] then
            candidate := false;
          endif;
        endfor;
      endif;
      if candidate then
        grant.kind := A_WB;
        grant.lane := l;
        grant.source := wb_source[l];
      endif;
    endif;
  endfor;
  for l: lane_t do
    if grant.kind = A_NONE & buffer[l].state = B_NEED then
      grant.kind := A_READ;
      grant.lane := l;
      grant.source := buffer[l].source;
    endif;
  endfor;
  if grant.kind = A_NONE & host_request then
    grant.kind := A_HOST;
    grant.source := host_source;
  endif;
  -- a write chosen while a read is in its access cycle waits one cycle, and nothing else is granted
  if WRITE_BUBBLE & access.kind = A_READ & (grant.kind = A_WB | grant.kind = A_HOST) then
    undefine grant;
    grant.kind := A_NONE;
  endif;
  switch grant.kind
  case A_READ:
    buffer[grant.lane].state := B_FILLING;
  case A_WB:
    wb_state[grant.lane] := W_GRANTED;
    for k: lane_t do
      older[grant.lane][k] := false;
      older[k][grant.lane] := false;
    endfor;
  case A_HOST:
    expected_writer[host_source] := LANES;
    host_request := false;
    undefine host_source;
  endswitch;
  access := grant;

  -- WRITE-BACK MERGE
  for l: lane_t do
    out_wb_ready[l] := false;
    was_requesting[l] := wb_state[l] = W_REQUEST;
    arrived[l] := false;
    switch wb_state[l]
    case W_IDLE:
      if in_wb_valid[l] then
        arrived[l] := true;
      endif;
    case W_WRITTEN:
      if wb_start[l] = W_WRITTEN
         & (!DEFER_WB_ACK | (start_state[l] != B_ISSUED & !start_resend[l] & !start_resending[l])) then
        out_wb_ready[l] := true;
        wb_state[l] := W_ACKED;
      endif;
    case W_ACKED:
      if !in_wb_valid[l] then
        wb_state[l] := W_IDLE;
        undefine wb_source[l];
      endif;
    endswitch;
  endfor;
  -- same-cycle arrivals are ordered by lane, so the higher lane's value stays
  for l: lane_t do
    if arrived[l] then
      wb_state[l] := W_REQUEST;
      wb_source[l] := in_wb_source[l];
      expected_writer[in_wb_source[l]] := l;
      for k: lane_t do
        older[k][l] := was_requesting[k] | (arrived[k] & k < l);
        older[l][k] := false;
      endfor;
    endif;
  endfor;

  -- RESTORE ACKNOWLEDGE AND RELEASE
  for l: lane_t do
    if in_ack[l] then
      if buffer[l].state != B_ISSUED | !out_restore[l].valid then
        error "restore acknowledge that the top does not expect";
      endif;
      undefine out_restore[l];
      out_restore[l].valid := false;
      if buffer[l].resend then
        buffer[l].state := B_NEED;
        buffer[l].demand := true;
        buffer[l].resend := false;
        buffer[l].resending := true;
      elsif in_waiting[l] then
        buffer[l].state := B_HELD;
      else
        clear_buffer(l);
      endif;
    elsif buffer[l].state = B_HELD & !in_waiting[l] then
      clear_buffer(l);
    endif;
  endfor;

  -- RESTORE ISSUE
  for l: lane_t do
    out_slot_start[l] := false;
    undefine out_slot_source[l];
    if !out_restore[l].valid & !in_ack[l] then
      if (buffer[l].state = B_FULL & buffer[l].demand)
         | (buffer[l].state = B_HELD & buffer[l].resend) then
        load_restore(l);
      endif;
    endif;
  endfor;

  -- SLOT STROBE
  if strobe_q then
    for l: lane_t do
      out_slot_start[l] := true;
      out_slot_source[l] := schedule[strobe_slot_q][l];
      if buffer[l].state = B_HELD then
        clear_buffer(l);
      endif;
      if buffer[l].state = B_FULL & buffer[l].slot = strobe_slot_q then
        assert buffer[l].source = schedule[strobe_slot_q][l] "prefetch hit on an old schedule";
        load_restore(l);
      elsif (buffer[l].state = B_NEED | buffer[l].state = B_FILLING) & buffer[l].slot = strobe_slot_q then
        buffer[l].demand := true;
      else
        if demand_job.state = J_NONE then
          demand_job.state := J_ROW;
          demand_job.slot := strobe_slot_q;
          demand_job.wait := 1;
          for k: lane_t do
            demand_job.pending[k] := false;
          endfor;
        endif;
        demand_job.pending[l] := true;
      endif;
    endfor;
    prefetch_job.state := J_ROW;
    prefetch_job.slot := (strobe_slot_q + 1) % SLOTS;
    prefetch_job.wait := 1;
    for k: lane_t do
      prefetch_job.pending[k] := true;
    endfor;
    prefetch_slot := (strobe_slot_q + 1) % SLOTS;
  endif;

  -- SCHEDULE ROW READS, DEMAND FIRST
  if demand_job.state = J_ROW then
    if demand_job.wait = 0 then
      demand_job.state := J_ASSIGN;
    else
      demand_job.wait := 0;
    endif;
  elsif demand_job.state = J_ASSIGN then
    for l: lane_t do
      if demand_job.pending[l] & buffer[l].state != B_ISSUED then
        clear_buffer(l);
        buffer[l].state := B_NEED;
        buffer[l].slot := demand_job.slot;
        buffer[l].source := schedule[demand_job.slot][l];
        buffer[l].demand := true;
        demand_job.pending[l] := false;
      endif;
    endfor;
    if forall l: lane_t do !demand_job.pending[l] endforall then
      clear_job(demand_job);
    endif;
  elsif prefetch_job.state = J_ROW then
    if prefetch_job.wait = 0 then
      prefetch_job.state := J_ASSIGN;
    else
      prefetch_job.wait := 0;
    endif;
  elsif prefetch_job.state = J_ASSIGN then
    for l: lane_t do
      if prefetch_job.pending[l] & buffer[l].state = B_EMPTY then
        buffer[l].state := B_NEED;
        buffer[l].slot := prefetch_job.slot;
        buffer[l].source := schedule[prefetch_job.slot][l];
        buffer[l].demand := false;
        prefetch_job.pending[l] := false;
      endif;
    endfor;
    if forall l: lane_t do !prefetch_job.pending[l] endforall then
      clear_job(prefetch_job);
    endif;
  endif;

  -- PIN REGISTERS
  if strobe < SLOTS then
    strobes_left := strobes_left - 1;
    strobe_q := true;
    strobe_slot_q := strobe;
  else
    strobe_q := false;
    undefine strobe_slot_q;
  endif;
  if host < SOURCES then
    host_left := host_left - 1;
    host_request := true;
    host_source := host;
  endif;

  -- TOP INPUT REGISTERS
  for l: lane_t do
    in_ack[l] := lane_ack[l];
    in_waiting[l] := lane_waiting[l];
    in_wb_valid[l] := lane_wb_valid[l];
    if lane_wb_valid[l] then
      in_wb_source[l] := lane_wb_source[l];
    else
      undefine in_wb_source[l];
    endif;
  endfor;

  -- LANES
  for l: lane_t do
    lane[l].out_ack := false;
    ended[l] := false;
    start_now[l] := false;
    if lane[l].in_slot_start then
      lane[l].next := true;
      lane[l].next_source := lane[l].in_slot_source;
      lane[l].has_restore := false;
      lane[l].own_stale := false;
      undefine lane[l].reg_fresh;
    endif;
    if lane[l].in_restore.valid & !lane[l].ack_guard & (ACK_EVERY_RESTORE | lane[l].next) then
      if lane[l].next then
        assert lane[l].in_restore.source = lane[l].next_source "restore of another source";
        lane[l].has_restore := true;
        lane[l].reg_fresh := lane[l].in_restore.fresh;
        if lane[l].in_restore.fresh then
          lane[l].own_stale := false;
        endif;
      endif;
      lane[l].out_ack := true;
      lane[l].ack_guard := true;
    elsif !lane[l].in_restore.valid then
      lane[l].ack_guard := false;
    endif;
    if lane[l].in_wb_ready then
      if !lane[l].wb_pending then
        error "write-back acknowledge that the lane does not expect";
      endif;
      lane[l].wb_pending := false;
      lane[l].out_wb_valid := false;
      undefine lane[l].out_wb_source;
      lane[l].running := false;
      undefine lane[l].run_source;
      ended[l] := true;
    elsif lane[l].running & !lane[l].wb_pending & act[l] = 1 then
      lane[l].wb_pending := true;
      lane[l].out_wb_valid := true;
      lane[l].out_wb_source := lane[l].run_source;
    elsif lane[l].running & !lane[l].wb_pending & act[l] = 2 then
      lane[l].running := false;
      undefine lane[l].run_source;
      ended[l] := true;
    elsif !lane[l].running & lane[l].next & lane[l].has_restore & !lane[l].in_slot_start & act[l] = 1 then
      -- an idle lane starts after its capture, which the free choice stands for
      start_now[l] := true;
    endif;
    -- a waiting slot starts in the cycle the previous slot ends
    if start_now[l] | (ended[l] & lane[l].next & lane[l].has_restore & !lane[l].in_slot_start) then
      -- another requester's write may still be on its way, never the lane's own
      assert !lane[l].own_stale "slot started before the resend of its own write-back";
      assert lane[l].reg_fresh | buffer[l].resend | buffer[l].resending
             | (out_restore[l].valid & out_restore[l].fresh)
             "slot started from a stale restore with no resend on its way";
      lane[l].running := true;
      lane[l].run_source := lane[l].next_source;
      lane[l].next := false;
      undefine lane[l].next_source;
      lane[l].has_restore := false;
      undefine lane[l].reg_fresh;
      lane[l].own_stale := false;
    endif;
    lane[l].out_waiting := lane[l].next & lane[l].running;
    -- lane input registers
    lane[l].in_slot_start := port_slot_start[l];
    if port_slot_start[l] then
      lane[l].in_slot_source := port_slot_source[l];
    else
      undefine lane[l].in_slot_source;
    endif;
    if port_restore[l].valid then
      lane[l].in_restore := port_restore[l];
    else
      undefine lane[l].in_restore;
      lane[l].in_restore.valid := false;
    endif;
    lane[l].in_wb_ready := port_wb_ready[l];
  endfor;

  -- WRITE ORDER
  -- Once no write to a source is pending, its last writer is checked and then forgotten, because
  -- it tells apart states that behave alike.
  for s: source_t do
    if !writes_pending(s) then
      assert library_writer[s] = expected_writer[s] "write-backs to one source land in arrival order";
      library_writer[s] := LANES + 1;
      expected_writer[s] := LANES + 1;
    endif;
  endfor;
endrule;
endruleset;

-- HOST SCHEDULE WRITE
-- The write drops the unstrobed buffers and restarts the prefetch job, as a commit does. The RTL does
-- this in the cycle after the row is written, which the model takes as one step.
-- A row rewritten while its own slot's demand fetch reads it may go either way, so that case is left out.

ruleset t: slot_t; l: lane_t; s: source_t do
  rule "schedule write and commit"
    host_left > 0 & !host_request & schedule[t][l] != s
    & !(strobe_q & strobe_slot_q = t) & !(demand_job.state != J_NONE & demand_job.slot = t)
  ==>
  begin
    host_left := host_left - 1;
    schedule[t][l] := s;
    for k: lane_t do
      if DROP_ON_COMMIT & !buffer[k].demand
         & (buffer[k].state = B_NEED | buffer[k].state = B_FILLING | buffer[k].state = B_FULL) then
        clear_buffer(k);
      endif;
    endfor;
    prefetch_job.state := J_ROW;
    prefetch_job.slot := prefetch_slot;
    prefetch_job.wait := 1;
    for k: lane_t do
      prefetch_job.pending[k] := true;
    endfor;
  endrule;
endruleset;

-- PROPERTIES

invariant "full buffers hold the library value"
  forall l: lane_t do
    (buffer[l].state = B_FULL | buffer[l].state = B_HELD) -> buffer[l].fresh
  endforall;

invariant "library entries hold the value written"
  forall s: source_t do
    !library_mixed[s]
  endforall;

invariant "one request per requester"
  forall l: lane_t do
    (lane[l].out_wb_valid -> lane[l].wb_pending)
    & (out_restore[l].valid -> buffer[l].state = B_ISSUED)
  endforall;

liveness "everything drains"
  all_idle();
