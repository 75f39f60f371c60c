-- Peshawar-MHA message-level coherence model

-- VARIANT 0 is the design. The others bring back faults that the design
-- removes, so that each check can be seen to fail:
--   1  a sharer victim may be a line with an in-flight hazard entry
--   2  BIConflict is queued behind the head's requests
--   3  a snoop at the front of the S2M order waits there for the host
const
  VARIANT: 0;

  HEADS: 2;
  LINES: 2;
  VALUES: 2;
  HAZARD_WAYS: 2;
  SHARER_WAYS: 1;
  CREDIT_DEPTH: 2;
  SNOOP_SLOTS: 2;
  TOP_SNOOP_DEPTH: 1;
  SNOOP_CREDITS: 2;
  S2M_DEPTH: 2;
  WIRE_DEPTH: 1;
  REQUESTS: 3;

type
  head_t: scalarset(HEADS);
  line_t: scalarset(LINES);
  value_t: 0..VALUES-1;
  way_t: 0..HAZARD_WAYS-1;
  sharer_way_t: 0..SHARER_WAYS-1;

  -- host requests
  op_t: enum {READ, WRITE, CONFLICT};
  request_t: record
    op: op_t;
    line: line_t;
    value: value_t;
  end;
  credit_queue_t: record
    count: 0..CREDIT_DEPTH;
    slot: array[0..CREDIT_DEPTH-1] of request_t;
  end;

  -- device tables
  wait_t: enum {NO_WAIT, WAIT_LINE, WAIT_VICTIM, WAIT_SET, WAIT_SNOOP};
  phase_t: enum {READ_AT_MC, WRITE_SNOOPING, WRITE_AT_MC, VICTIM_SNOOPING};
  entry_t: record
    valid: boolean;
    phase: phase_t;
    line: line_t;
    head: head_t;
    value: value_t;
    pending: array[head_t] of boolean;
  end;
  sharer_entry_t: record
    valid: boolean;
    line: line_t;
    sharers: array[head_t] of boolean;
  end;

  -- S2M path
  snoop_t: record
    line: line_t;
    way: way_t;
  end;
  top_snoop_queue_t: record
    count: 0..TOP_SNOOP_DEPTH;
    slot: array[0..TOP_SNOOP_DEPTH-1] of snoop_t;
  end;
  link_snoop_queue_t: record
    count: 0..SNOOP_CREDITS;
    slot: array[0..SNOOP_CREDITS-1] of snoop_t;
  end;
  kind_t: enum {CMP, DRS, ACK, SNP};
  message_t: record
    kind: kind_t;
    line: line_t;
    value: value_t;
    way: way_t;
  end;
  s2m_queue_t: record
    count: 0..S2M_DEPTH;
    slot: array[0..S2M_DEPTH-1] of message_t;
  end;
  wire_t: record
    count: 0..WIRE_DEPTH;
    slot: array[0..WIRE_DEPTH-1] of message_t;
  end;

  -- host side
  pending_t: enum {IDLE, READING, WRITING};
  host_line_t: record
    held: boolean;
    value: value_t;
    pending: pending_t;
  end;
  snoop_buffer_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    conflict: boolean;
  end;
  conflict_channel_t: record
    valid: boolean;
    line: line_t;
  end;

var
  memory: array[line_t] of value_t;
  issued: array[head_t] of 0..REQUESTS;
  host: array[head_t] of array[line_t] of host_line_t;
  snoop_buffer: array[head_t] of snoop_buffer_t;
  conflict_channel: array[head_t] of conflict_channel_t;
  credit: array[head_t] of credit_queue_t;
  waiting: array[head_t] of wait_t;
  hazard: array[way_t] of entry_t;
  sharer: array[sharer_way_t] of sharer_entry_t;
  top_snoop: array[head_t] of top_snoop_queue_t;
  snoop_credit: array[head_t] of 0..SNOOP_CREDITS;
  s2m: array[head_t] of s2m_queue_t;
  link_snoop: array[head_t] of link_snoop_queue_t;
  wire: array[head_t] of wire_t;

-- queue helpers

procedure pop_credit(h: head_t);
begin
  for i: 0..CREDIT_DEPTH - 1 do
    if i > 0 then
      credit[h].slot[i - 1] := credit[h].slot[i];
    endif;
  endfor;
  undefine credit[h].slot[CREDIT_DEPTH - 1];
  credit[h].count := credit[h].count - 1;
end;

procedure push_credit(h: head_t; r: request_t);
begin
  assert credit[h].count < CREDIT_DEPTH "credit queue overflow";
  credit[h].slot[credit[h].count] := r;
  credit[h].count := credit[h].count + 1;
end;

procedure push_s2m(h: head_t; m: message_t);
begin
  assert s2m[h].count < S2M_DEPTH "S2M queue overflow";
  s2m[h].slot[s2m[h].count] := m;
  s2m[h].count := s2m[h].count + 1;
end;

procedure pop_s2m(h: head_t);
begin
  for i: 0..S2M_DEPTH - 1 do
    if i > 0 then
      s2m[h].slot[i - 1] := s2m[h].slot[i];
    endif;
  endfor;
  undefine s2m[h].slot[S2M_DEPTH - 1];
  s2m[h].count := s2m[h].count - 1;
end;

procedure push_wire(h: head_t; m: message_t);
begin
  wire[h].slot[wire[h].count] := m;
  wire[h].count := wire[h].count + 1;
end;

procedure pop_wire(h: head_t);
begin
  for i: 0..WIRE_DEPTH - 1 do
    if i > 0 then
      wire[h].slot[i - 1] := wire[h].slot[i];
    endif;
  endfor;
  undefine wire[h].slot[WIRE_DEPTH - 1];
  wire[h].count := wire[h].count - 1;
end;

procedure push_top_snoop(h: head_t; l: line_t; w: way_t);
begin
  assert top_snoop[h].count < TOP_SNOOP_DEPTH "top snoop queue overflow";
  top_snoop[h].slot[top_snoop[h].count].line := l;
  top_snoop[h].slot[top_snoop[h].count].way := w;
  top_snoop[h].count := top_snoop[h].count + 1;
end;

procedure pop_top_snoop(h: head_t);
begin
  for i: 0..TOP_SNOOP_DEPTH - 1 do
    if i > 0 then
      top_snoop[h].slot[i - 1] := top_snoop[h].slot[i];
    endif;
  endfor;
  undefine top_snoop[h].slot[TOP_SNOOP_DEPTH - 1];
  top_snoop[h].count := top_snoop[h].count - 1;
end;

procedure pop_link_snoop(h: head_t);
begin
  for i: 0..SNOOP_CREDITS - 1 do
    if i > 0 then
      link_snoop[h].slot[i - 1] := link_snoop[h].slot[i];
    endif;
  endfor;
  undefine link_snoop[h].slot[SNOOP_CREDITS - 1];
  link_snoop[h].count := link_snoop[h].count - 1;
end;

-- table lookups

function line_busy(l: line_t): boolean;
begin
  for w: way_t do
    if hazard[w].valid & hazard[w].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function free_ways(): 0..HAZARD_WAYS;
var n: 0..HAZARD_WAYS;
begin
  n := 0;
  for w: way_t do
    if !hazard[w].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free_way(): way_t;
begin
  for w: way_t do
    if !hazard[w].valid then
      return w;
    endif;
  endfor;
  error "no free hazard way";
end;

function snooping_entries(): 0..HAZARD_WAYS;
var n: 0..HAZARD_WAYS;
begin
  n := 0;
  for w: way_t do
    if hazard[w].valid & (hazard[w].phase = WRITE_SNOOPING | hazard[w].phase = VICTIM_SNOOPING) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function sharer_hit(l: line_t): -1..SHARER_WAYS-1;
begin
  for s: sharer_way_t do
    if sharer[s].valid & sharer[s].line = l then
      return s;
    endif;
  endfor;
  return -1;
end;

function sharer_free(): -1..SHARER_WAYS-1;
begin
  for s: sharer_way_t do
    if !sharer[s].valid then
      return s;
    endif;
  endfor;
  return -1;
end;

function victim_eligible(s: sharer_way_t): boolean;
begin
  if VARIANT = 1 then
    return true;
  endif;
  return !line_busy(sharer[s].line);
end;

function lowest_victim(): -1..SHARER_WAYS-1;
begin
  for s: sharer_way_t do
    if victim_eligible(s) then
      return s;
    endif;
  endfor;
  return -1;
end;

function needs_eviction(r: request_t): boolean;
begin
  return r.op = READ & sharer_hit(r.line) < 0 & sharer_free() < 0;
end;

-- heads that a request must snoop: other holders for a write, every
-- holder of the victim for an evicting read
function snoop_target(r: request_t; h: head_t; t: head_t): boolean;
var s: -1..SHARER_WAYS-1;
begin
  if r.op = WRITE then
    s := sharer_hit(r.line);
    return s >= 0 & t != h & sharer[s].sharers[t];
  endif;
  if needs_eviction(r) then
    s := lowest_victim();
    return s >= 0 & sharer[s].sharers[t];
  endif;
  return false;
end;

function refusal(h: head_t): wait_t;
var r: request_t;
var any_target: boolean;
var queue_full: boolean;
begin
  r := credit[h].slot[0];
  if line_busy(r.line) then
    return WAIT_LINE;
  endif;
  if needs_eviction(r) & lowest_victim() < 0 then
    return WAIT_VICTIM;
  endif;
  if needs_eviction(r) then
    if free_ways() < 2 then
      return WAIT_SET;
    endif;
  elsif free_ways() < 1 then
    return WAIT_SET;
  endif;
  any_target := false;
  queue_full := false;
  for t: head_t do
    if snoop_target(r, h, t) then
      any_target := true;
      if top_snoop[t].count = TOP_SNOOP_DEPTH then
        queue_full := true;
      endif;
    endif;
  endfor;
  if any_target & (queue_full | snooping_entries() >= SNOOP_SLOTS) then
    return WAIT_SNOOP;
  endif;
  return NO_WAIT;
end;

-- accept the front request of head h at the hazard check
procedure accept(h: head_t);
var r: request_t;
var s: -1..SHARER_WAYS-1;
var v: -1..SHARER_WAYS-1;
var w: way_t;
var any_target: boolean;
begin
  r := credit[h].slot[0];

  if r.op = READ then
    s := sharer_hit(r.line);
    if s < 0 then
      s := sharer_free();
    endif;
    if s < 0 then
      v := lowest_victim();
      any_target := false;
      for t: head_t do
        if sharer[v].sharers[t] then
          any_target := true;
        endif;
      endfor;
      if any_target then
        w := lowest_free_way();
        hazard[w].valid := true;
        hazard[w].phase := VICTIM_SNOOPING;
        hazard[w].line := sharer[v].line;
        for t: head_t do
          hazard[w].pending[t] := sharer[v].sharers[t];
          if sharer[v].sharers[t] then
            push_top_snoop(t, sharer[v].line, w);
          endif;
        endfor;
      endif;
      s := v;
      sharer[s].valid := false;
    endif;
    if !sharer[s].valid then
      sharer[s].valid := true;
      sharer[s].line := r.line;
      for t: head_t do
        sharer[s].sharers[t] := false;
      endfor;
    endif;
    sharer[s].sharers[h] := true;

    w := lowest_free_way();
    hazard[w].valid := true;
    hazard[w].phase := READ_AT_MC;
    hazard[w].line := r.line;
    hazard[w].head := h;
    for t: head_t do
      hazard[w].pending[t] := false;
    endfor;
  else
    w := lowest_free_way();
    hazard[w].valid := true;
    hazard[w].line := r.line;
    hazard[w].head := h;
    hazard[w].value := r.value;
    any_target := false;
    for t: head_t do
      hazard[w].pending[t] := snoop_target(r, h, t);
      if hazard[w].pending[t] then
        any_target := true;
        push_top_snoop(t, r.line, w);
      endif;
    endfor;
    if any_target then
      hazard[w].phase := WRITE_SNOOPING;
    else
      hazard[w].phase := WRITE_AT_MC;
    endif;

    -- the writer keeps the line alone if it held it, else the entry goes
    s := sharer_hit(r.line);
    if s >= 0 then
      if sharer[s].sharers[h] then
        for t: head_t do
          sharer[s].sharers[t] := (t = h);
        endfor;
      else
        undefine sharer[s];
        sharer[s].valid := false;
      endif;
    endif;
  endif;

  pop_credit(h);
end;

procedure release(w: way_t);
begin
  undefine hazard[w];
  hazard[w].valid := false;
end;

-- snoop response from head h for entry w
procedure snoop_response(h: head_t; w: way_t; l: line_t);
var done: boolean;
begin
  assert hazard[w].valid & hazard[w].line = l
    & (hazard[w].phase = WRITE_SNOOPING | hazard[w].phase = VICTIM_SNOOPING)
    & hazard[w].pending[h] "unexpected BIRsp";
  hazard[w].pending[h] := false;
  snoop_credit[h] := snoop_credit[h] + 1;
  done := true;
  for t: head_t do
    if hazard[w].pending[t] then
      done := false;
    endif;
  endfor;
  if done then
    if hazard[w].phase = WRITE_SNOOPING then
      hazard[w].phase := WRITE_AT_MC;
    else
      release(w);
    endif;
  endif;
end;

function read_data_on_way(h: head_t; l: line_t): boolean;
begin
  for i := 0 to S2M_DEPTH - 1 do
    if i < s2m[h].count then
      if s2m[h].slot[i].kind = DRS & s2m[h].slot[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to WIRE_DEPTH - 1 do
    if i < wire[h].count then
      if wire[h].slot[i].kind = DRS & wire[h].slot[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function read_at_mc(h: head_t; l: line_t): boolean;
begin
  for w: way_t do
    if hazard[w].valid & hazard[w].phase = READ_AT_MC & hazard[w].line = l & hazard[w].head = h then
      return true;
    endif;
  endfor;
  return false;
end;

function snoops_in_s2m(h: head_t): 0..S2M_DEPTH;
var n: 0..S2M_DEPTH;
begin
  n := 0;
  for i := 0 to S2M_DEPTH - 1 do
    if i < s2m[h].count then
      if s2m[h].slot[i].kind = SNP then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- host side

ruleset h: head_t; l: line_t do

  rule "host reads"
    host[h][l].pending = IDLE & !host[h][l].held & credit[h].count < CREDIT_DEPTH
    & issued[h] < REQUESTS
  ==>
  var r: request_t;
  begin
    r.op := READ;
    r.line := l;
    push_credit(h, r);
    host[h][l].pending := READING;
    issued[h] := issued[h] + 1;
  end;

  rule "host drops a clean line"
    host[h][l].held
  ==>
  begin
    host[h][l].held := false;
    undefine host[h][l].value;
  end;

endruleset;

ruleset h: head_t; l: line_t; d: value_t do

  rule "host writes"
    host[h][l].pending = IDLE & credit[h].count < CREDIT_DEPTH
    & issued[h] < REQUESTS
  ==>
  var r: request_t;
  begin
    r.op := WRITE;
    r.line := l;
    r.value := d;
    push_credit(h, r);
    host[h][l].pending := WRITING;
    issued[h] := issued[h] + 1;
    if host[h][l].held then
      host[h][l].value := d;
    endif;
  end;

endruleset;

ruleset h: head_t do

  rule "host takes a snoop"
    link_snoop[h].count > 0 & !snoop_buffer[h].valid
  ==>
  begin
    snoop_buffer[h].valid := true;
    snoop_buffer[h].line := link_snoop[h].slot[0].line;
    snoop_buffer[h].way := link_snoop[h].slot[0].way;
    snoop_buffer[h].conflict := false;
    pop_link_snoop(h);
  end;

  -- a snooped line with a request of its own outstanding is resolved
  -- through BIConflict, and the response waits for the acknowledge
  rule "host answers a snoop"
    snoop_buffer[h].valid & !snoop_buffer[h].conflict
    & (host[h][snoop_buffer[h].line].pending = IDLE
       | (VARIANT = 2 & credit[h].count < CREDIT_DEPTH)
       | (VARIANT != 2 & !conflict_channel[h].valid))
  ==>
  var l: line_t;
  var r: request_t;
  begin
    l := snoop_buffer[h].line;
    if host[h][l].pending != IDLE then
      if VARIANT = 2 then
        r.op := CONFLICT;
        r.line := l;
        push_credit(h, r);
        snoop_buffer[h].conflict := true;
      else
        conflict_channel[h].valid := true;
        conflict_channel[h].line := l;
        snoop_buffer[h].conflict := true;
      endif;
    else
      host[h][l].held := false;
      undefine host[h][l].value;
      snoop_response(h, snoop_buffer[h].way, l);
      undefine snoop_buffer[h];
      snoop_buffer[h].valid := false;
    endif;
  end;

  rule "host takes a response"
    wire[h].count > 0
  ==>
  var m: message_t;
  begin
    m := wire[h].slot[0];
    pop_wire(h);
    switch m.kind
    case DRS:
      assert host[h][m.line].pending = READING "unexpected DRS";
      assert m.value = memory[m.line] "read returned stale data";
      host[h][m.line].pending := IDLE;
      host[h][m.line].held := true;
      host[h][m.line].value := m.value;
    case CMP:
      assert host[h][m.line].pending = WRITING "unexpected Cmp";
      host[h][m.line].pending := IDLE;
    case ACK:
      assert snoop_buffer[h].valid & snoop_buffer[h].conflict
        & snoop_buffer[h].line = m.line "unexpected BIConflictAck";
      host[h][m.line].held := false;
      undefine host[h][m.line].value;
      snoop_response(h, snoop_buffer[h].way, m.line);
      undefine snoop_buffer[h];
      snoop_buffer[h].valid := false;
    else
      error "snoop on the response wire";
    endswitch;
  end;

endruleset;

-- device side

ruleset h: head_t do

  rule "request reaches the hazard check"
    credit[h].count > 0 & waiting[h] = NO_WAIT
    & (credit[h].slot[0].op != CONFLICT | s2m[h].count < S2M_DEPTH)
  ==>
  var m: message_t;
  begin
    if credit[h].slot[0].op = CONFLICT then
      m.kind := ACK;
      m.line := credit[h].slot[0].line;
      push_s2m(h, m);
      pop_credit(h);
    else
      waiting[h] := refusal(h);
      if waiting[h] = NO_WAIT then
        accept(h);
      endif;
    endif;
  end;

  rule "waiting head wakes"
    waiting[h] != NO_WAIT & refusal(h) != waiting[h]
  ==>
  begin
    waiting[h] := NO_WAIT;
  end;

  rule "BIConflict reaches the top"
    conflict_channel[h].valid & s2m[h].count < S2M_DEPTH
  ==>
  var m: message_t;
  begin
    m.kind := ACK;
    m.line := conflict_channel[h].line;
    push_s2m(h, m);
    undefine conflict_channel[h];
    conflict_channel[h].valid := false;
  end;

  rule "snoop enters the S2M order"
    top_snoop[h].count > 0 & snoop_credit[h] > 0 & s2m[h].count < S2M_DEPTH
  ==>
  var m: message_t;
  begin
    m.kind := SNP;
    m.line := top_snoop[h].slot[0].line;
    m.way := top_snoop[h].slot[0].way;
    assert !read_at_mc(h, m.line) "snoop committed ahead of read data";
    push_s2m(h, m);
    pop_top_snoop(h);
    snoop_credit[h] := snoop_credit[h] - 1;
  end;

  -- link side: completions go out in order, a snoop steps aside into the
  -- link snoop queue so that later completions can pass it
  rule "S2M front leaves for the link"
    s2m[h].count > 0
    & (s2m[h].slot[0].kind = SNP
       -> (VARIANT != 3 | (link_snoop[h].count = 0 & !snoop_buffer[h].valid)))
    & (s2m[h].slot[0].kind != SNP -> wire[h].count < WIRE_DEPTH)
  ==>
  var m: message_t;
  begin
    m := s2m[h].slot[0];
    if m.kind = SNP then
      assert link_snoop[h].count < SNOOP_CREDITS "link snoop queue full";
      link_snoop[h].slot[link_snoop[h].count].line := m.line;
      link_snoop[h].slot[link_snoop[h].count].way := m.way;
      link_snoop[h].count := link_snoop[h].count + 1;
    else
      push_wire(h, m);
    endif;
    pop_s2m(h);
  end;

endruleset;

ruleset w: way_t do

  rule "MC read completes"
    hazard[w].valid & hazard[w].phase = READ_AT_MC & s2m[hazard[w].head].count < S2M_DEPTH
  ==>
  var m: message_t;
  begin
    m.kind := DRS;
    m.line := hazard[w].line;
    m.value := memory[hazard[w].line];
    push_s2m(hazard[w].head, m);
    release(w);
  end;

  rule "MC write completes"
    hazard[w].valid & hazard[w].phase = WRITE_AT_MC & s2m[hazard[w].head].count < S2M_DEPTH
  ==>
  var m: message_t;
  var l: line_t;
  begin
    l := hazard[w].line;
    for t: head_t do
      if t != hazard[w].head then
        assert !host[t][l].held & !read_data_on_way(t, l) "another head still holds a written line";
      endif;
    endfor;
    memory[l] := hazard[w].value;
    m.kind := CMP;
    m.line := l;
    push_s2m(hazard[w].head, m);
    release(w);
  end;

endruleset;

function drained(): boolean;
begin
  return forall h: head_t do
    credit[h].count = 0 & s2m[h].count = 0 & wire[h].count = 0 & link_snoop[h].count = 0
    & !snoop_buffer[h].valid & !conflict_channel[h].valid & top_snoop[h].count = 0
    & forall l: line_t do host[h][l].pending = IDLE endforall
  endforall
  & forall w: way_t do !hazard[w].valid endforall;
end;

-- Every request comes out of a finite budget and every other rule moves a
-- message forward, so each run ends. A state without successors is then a
-- deadlock unless it has drained, and this rule marks the drained ones.
rule "drained"
  drained()
==>
begin
end;

startstate
begin
  for l: line_t do
    memory[l] := 0;
  endfor;
  for h: head_t do
    for l: line_t do
      host[h][l].held := false;
      host[h][l].pending := IDLE;
    endfor;
    issued[h] := 0;
    snoop_buffer[h].valid := false;
    conflict_channel[h].valid := false;
    credit[h].count := 0;
    waiting[h] := NO_WAIT;
    top_snoop[h].count := 0;
    snoop_credit[h] := SNOOP_CREDITS;
    s2m[h].count := 0;
    link_snoop[h].count := 0;
    wire[h].count := 0;
  endfor;
  for w: way_t do
    hazard[w].valid := false;
  endfor;
  for s: sharer_way_t do
    sharer[s].valid := false;
  endfor;
end;

-- checks

invariant "one transaction per line"
  forall a: way_t do forall b: way_t do
    (a != b & hazard[a].valid & hazard[b].valid) -> hazard[a].line != hazard[b].line
  endforall endforall;

-- every copy that a host holds or will receive is known to the sharer
-- tracker or still has a snoop outstanding
invariant "sharer tracker covers every copy"
  forall h: head_t do forall l: line_t do
    (host[h][l].held | read_data_on_way(h, l) | read_at_mc(h, l))
    ->
    ((exists s: sharer_way_t do sharer[s].valid & sharer[s].line = l & sharer[s].sharers[h] endexists)
     | (exists w: way_t do hazard[w].valid & hazard[w].line = l
          & (hazard[w].phase = WRITE_SNOOPING | hazard[w].phase = VICTIM_SNOOPING)
          & hazard[w].pending[h] endexists))
  endforall endforall;

invariant "held copies are current"
  forall h: head_t do forall l: line_t do
    host[h][l].held ->
    (host[h][l].value = memory[l] | exists g: head_t do host[g][l].pending = WRITING endexists)
  endforall endforall;

invariant "snoop credits account for every snoop"
  forall h: head_t do
    snoop_credit[h] + snoops_in_s2m(h) + link_snoop[h].count
      + (snoop_buffer[h].valid ? 1 : 0) = SNOOP_CREDITS
  endforall;
