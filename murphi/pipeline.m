-- Peshawar-MHA request pipeline, one rule firing per core cycle

-- WAIT_MODE 0 wakes a waiting head on the level of the valid flops, 1 on a
-- sticky flag armed at P2. VARIANT 0 is the design. The others bring back
-- faults that the design removes, so that each check can be seen to fail:
--   1  no P4 bypass (P2 uses the macro data as read)
--   2  sticky flag armed at P3 instead of P2
--   3  a refusal drops only the refused request
--   4  a sharer victim may be a line with an in-flight hazard entry
const
  VARIANT: 0;
  WAIT_MODE: 0;

  HEADS: 2;
  LINES: 2;
  HAZARD_WAYS: 2;
  QUEUE_DEPTH: 2;
  IDS: 3;
  MAX_DELAY: 1;

type
  head_t: 0..HEADS-1;
  line_t: 0..LINES-1;
  way_t: 0..HAZARD_WAYS-1;
  seq_t: 0..3;

  request_t: record
    line: line_t;
    write: boolean;
    seq: seq_t;
  end;

  tracker_t: record
    valid: boolean;
    line: line_t;
    sharers: array[head_t] of boolean;
  end;

  stage_t: record
    valid: boolean;
    head: head_t;
    request: request_t;
  end;

  -- P1 to P2: request and the macro read data
  read_stage_t: record
    valid: boolean;
    head: head_t;
    request: request_t;
    hazard_line: array[way_t] of line_t;
    tracker: tracker_t;
  end;

  reason_t: enum {ACCEPT, HIT, VICTIM_BUSY, SET_FULL};

  -- P2 to P3: compare results and the merged tracker word
  decision_t: record
    valid: boolean;
    head: head_t;
    request: request_t;
    reason: reason_t;
    wait_way: way_t;
    need: 1..2;
    way: way_t;
    evict: boolean;
    victim_way: way_t;
    victim_line: line_t;
    snoop: boolean;
    tracker: tracker_t;
    flag: boolean;
    released: boolean;
  end;

  -- P4: update held for the bypass
  hold_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
    evict: boolean;
    victim_way: way_t;
    victim_line: line_t;
    tracker: tracker_t;
  end;

  wait_kind_t: enum {NONE, ENTRY, SET, SNOOP};
  wait_t: record
    kind: wait_kind_t;
    way: way_t;
    need: 1..2;
    flag: boolean;
    released: boolean;
  end;

  entry_kind_t: enum {READ_ENTRY, WRITE_ENTRY, VICTIM_ENTRY};

  head_state_t: record
    count: 0..QUEUE_DEPTH;
    slot: array[0..QUEUE_DEPTH-1] of request_t;
    send: 0..QUEUE_DEPTH;
    epoch: boolean;
    next_seq: seq_t;
    delay: 0..MAX_DELAY;
    unannounced: 0..QUEUE_DEPTH;
    push: boolean;
    in_grant: boolean;
    in_accept: boolean;
    in_refuse: boolean;
    out_valid: boolean;
    out_request: request_t;
    out_epoch: boolean;
  end;

  release_set_t: 0..(1 << HAZARD_WAYS) - 1;
  program_t: 0..(1 << (2 * QUEUE_DEPTH)) - 1;

var
  head: array[head_t] of head_state_t;

  dn_grant: array[head_t] of boolean;
  dn_accept: array[head_t] of boolean;
  dn_refuse: array[head_t] of boolean;

  queued: array[head_t] of 0..QUEUE_DEPTH;
  in_flight: array[head_t] of 0..QUEUE_DEPTH;
  epoch: array[head_t] of boolean;
  waiting: array[head_t] of wait_t;
  woken: array[head_t] of boolean;
  next_head: head_t;
  free_ids: 0..IDS;

  input: stage_t;
  p1: stage_t;
  p2: read_stage_t;
  p3: decision_t;
  p4: hold_t;

  -- tables: macro contents, valid flops, snoop slot
  hazard_line: array[way_t] of line_t;
  hazard_valid: array[way_t] of boolean;
  hazard_kind: array[way_t] of entry_kind_t;
  hazard_snooping: array[way_t] of boolean;
  tracker: tracker_t;
  slot_valid: boolean;
  slot_way: way_t;

  -- order check
  next_accept: array[head_t] of seq_t;
  idle: boolean;

function releasable(w: way_t): boolean;
begin
  return hazard_valid[w] & hazard_kind[w] != VICTIM_ENTRY & !hazard_snooping[w];
end;

function bit(w: way_t): 1..(1 << (HAZARD_WAYS - 1));
var b: 1..(1 << (HAZARD_WAYS - 1));
begin
  b := 1;
  for i: way_t do
    if i < w then
      b := b * 2;
    endif;
  endfor;
  return b;
end;

function in_set(r: release_set_t; w: way_t): boolean;
begin
  return (r / bit(w)) % 2 = 1;
end;

function free_way_count(): 0..HAZARD_WAYS;
var n: 0..HAZARD_WAYS;
begin
  n := 0;
  for w: way_t do
    if !hazard_valid[w] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function wake_condition(h: head_t): boolean;
begin
  switch waiting[h].kind
  case ENTRY:
    if WAIT_MODE = 0 & VARIANT != 2 then
      return !hazard_valid[waiting[h].way];
    endif;
    return waiting[h].flag;
  case SET:
    return free_way_count() >= waiting[h].need;
  case SNOOP:
    return !slot_valid;
  else
    return true;
  endswitch;
end;


function release_allowed(r: release_set_t): boolean;
begin
  for w: way_t do
    if in_set(r, w) & !releasable(w) then
      return false;
    endif;
  endfor;
  return true;
end;

function drained(): boolean;
begin
  return forall h: head_t do
    head[h].count = 0 & head[h].unannounced = 0 & !head[h].push & !head[h].in_grant & !head[h].in_accept
    & !head[h].in_refuse & !head[h].out_valid & !dn_grant[h] & !dn_accept[h] & !dn_refuse[h]
    & waiting[h].kind = NONE
  endforall
  & !input.valid & !p1.valid & !p2.valid & !p3.valid & !p4.valid & !slot_valid
  & forall w: way_t do !hazard_valid[w] endforall;
end;

-- every ID is free, granted and on its way, or held by an accepted
-- transaction
function ids_in_use(): 0..255;
var n: 0..255;
begin
  n := 0;
  for h: head_t do
    if dn_grant[h] then n := n + 1; endif;
    if head[h].in_grant then n := n + 1; endif;
    if head[h].out_valid then n := n + 1; endif;
  endfor;
  if input.valid then n := n + 1; endif;
  if p1.valid then n := n + 1; endif;
  if p2.valid then n := n + 1; endif;
  if p3.valid then n := n + 1; endif;
  for w: way_t do
    if hazard_valid[w] & hazard_kind[w] != VICTIM_ENTRY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

ruleset release: release_set_t; slot_done: boolean do
rule "core cycle"
  !idle & release_allowed(release)
  & (slot_done -> slot_valid)
==>
var
  old_line: array[way_t] of line_t;
  old_valid: array[way_t] of boolean;
  old_tracker: tracker_t;
  old_input: stage_t;
  old_p1: stage_t;
  old_p2: read_stage_t;
  old_p3: decision_t;
  old_p4: hold_t;
  wake: array[head_t] of boolean;
  eligible: array[head_t] of boolean;
  released_now: release_set_t;
  snoop_blocked: boolean;
  accepted: boolean;
  refused_head: -1..HEADS-1;
  bypass_line: array[way_t] of line_t;
  bypass_taken: array[way_t] of boolean;
  merged_tracker: tracker_t;
  d: decision_t;
  hit: boolean;
  victim_busy: boolean;
  free: array[way_t] of boolean;
  nfree: 0..HAZARD_WAYS;
  first: -1..HAZARD_WAYS-1;
  second: -1..HAZARD_WAYS-1;
  grant: -1..HEADS-1;
  r: request_t;
  h: head_t;
begin
  -- flops and macros as the cycle starts
  for w: way_t do
    old_valid[w] := hazard_valid[w];
    old_line[w] := hazard_line[w];
  endfor;
  old_tracker := tracker;
  old_input := input;
  old_p1 := p1;
  old_p2 := p2;
  old_p3 := p3;
  old_p4 := p4;
  for t: head_t do
    wake[t] := waiting[t].kind != NONE & wake_condition(t);
    eligible[t] := waiting[t].kind = NONE & queued[t] > in_flight[t] & free_ids > 0;
  endfor;
  released_now := release;
  if slot_done then
    if hazard_kind[slot_way] = VICTIM_ENTRY then
      assert !in_set(released_now, slot_way) "victim entry released from outside";
      released_now := released_now + bit(slot_way);
    endif;
  endif;
  accepted := false;
  refused_head := -1;

  -- P3: accept or refuse
  if old_p3.valid then
    h := old_p3.head;
    d := old_p3;
    snoop_blocked := d.reason = ACCEPT & d.snoop & slot_valid;
    if d.reason = ACCEPT & !snoop_blocked then
      assert d.request.seq = next_accept[h] "requests of a head accepted out of order";
      next_accept[h] := (next_accept[h] + 1) % 4;
      for w: way_t do
        assert !(old_valid[w] & old_line[w] = d.request.line) "second transaction on a line";
        if d.evict then
          assert !(old_valid[w] & old_line[w] = d.victim_line) "victim has an in-flight entry";
        endif;
      endfor;
      assert !old_valid[d.way] "allocated way is busy";
      hazard_valid[d.way] := true;
      hazard_line[d.way] := d.request.line;
      hazard_snooping[d.way] := d.snoop & d.request.write;
      if d.request.write then
        hazard_kind[d.way] := WRITE_ENTRY;
      else
        hazard_kind[d.way] := READ_ENTRY;
      endif;
      if d.evict then
        assert !old_valid[d.victim_way] & d.victim_way != d.way "victim way is busy";
        hazard_valid[d.victim_way] := true;
        hazard_line[d.victim_way] := d.victim_line;
        hazard_kind[d.victim_way] := VICTIM_ENTRY;
        hazard_snooping[d.victim_way] := true;
      endif;
      if d.snoop then
        slot_valid := true;
        if d.evict then
          slot_way := d.victim_way;
        else
          slot_way := d.way;
        endif;
      endif;
      tracker := d.tracker;
      queued[h] := queued[h] - 1;
      in_flight[h] := in_flight[h] - 1;
      accepted := true;
    else
      -- the refused request and every younger one of its head already
      -- past the input go; the ones still on the grant path come back with
      -- the old epoch and are dropped at the input
      refused_head := h;
      epoch[h] := !epoch[h];
      free_ids := free_ids + 1;
      in_flight[h] := in_flight[h] - 1;
      if VARIANT != 3 then
        if old_p2.valid & old_p2.head = h then
          free_ids := free_ids + 1;
          in_flight[h] := in_flight[h] - 1;
        endif;
        if old_p1.valid & old_p1.head = h then
          free_ids := free_ids + 1;
          in_flight[h] := in_flight[h] - 1;
        endif;
        if old_input.valid & old_input.head = h then
          free_ids := free_ids + 1;
          in_flight[h] := in_flight[h] - 1;
        endif;
      endif;
      undefine waiting[h];
      if snoop_blocked then
        waiting[h].kind := SNOOP;
      elsif d.reason = SET_FULL then
        waiting[h].kind := SET;
        waiting[h].need := d.need;
      else
        waiting[h].kind := ENTRY;
        waiting[h].way := d.wait_way;
        if VARIANT = 2 then
          waiting[h].flag := false;
        else
          waiting[h].flag := d.flag | in_set(released_now, d.wait_way);
        endif;
        waiting[h].released := d.released | in_set(released_now, d.wait_way);
      endif;
    endif;
  endif;
  undefine p3;
  p3.valid := false;

  -- P4 hold
  undefine p4;
  p4.valid := false;
  if accepted then
    p4.valid := true;
    p4.way := old_p3.way;
    p4.line := old_p3.request.line;
    p4.evict := old_p3.evict;
    if old_p3.evict then
      p4.victim_way := old_p3.victim_way;
      p4.victim_line := old_p3.victim_line;
    endif;
    p4.tracker := old_p3.tracker;
  endif;

  -- P2: merge the macro data with the P4 and P3 updates, compare, choose
  if old_p2.valid & (refused_head != old_p2.head | VARIANT = 3) then
    for w: way_t do
      bypass_taken[w] := old_valid[w];
      bypass_line[w] := old_p2.hazard_line[w];
    endfor;
    merged_tracker := old_p2.tracker;
    if old_p4.valid & VARIANT != 1 then
      bypass_line[old_p4.way] := old_p4.line;
      if old_p4.evict then
        bypass_line[old_p4.victim_way] := old_p4.victim_line;
      endif;
      merged_tracker := old_p4.tracker;
    endif;
    if accepted then
      bypass_taken[old_p3.way] := true;
      bypass_line[old_p3.way] := old_p3.request.line;
      if old_p3.evict then
        bypass_taken[old_p3.victim_way] := true;
        bypass_line[old_p3.victim_way] := old_p3.victim_line;
      endif;
      merged_tracker := old_p3.tracker;
    endif;

    undefine d;
    d.valid := true;
    d.head := old_p2.head;
    d.request := old_p2.request;
    d.flag := false;
    d.released := false;
    r := old_p2.request;

    hit := false;
    for w: way_t do
      if bypass_taken[w] & bypass_line[w] = r.line then
        hit := true;
        d.wait_way := w;
      endif;
    endfor;

    d.evict := !r.write & !(merged_tracker.valid & merged_tracker.line = r.line) & merged_tracker.valid;
    victim_busy := false;
    if d.evict then
      for w: way_t do
        if bypass_taken[w] & bypass_line[w] = merged_tracker.line & VARIANT != 4 then
          victim_busy := true;
          if !hit then
            d.wait_way := w;
          endif;
        endif;
      endfor;
    endif;

    nfree := 0;
    first := -1;
    second := -1;
    for w: way_t do
      free[w] := !bypass_taken[w];
      if free[w] then
        nfree := nfree + 1;
        if first < 0 then
          first := w;
        elsif second < 0 then
          second := w;
        endif;
      endif;
    endfor;
    if d.evict then
      d.need := 2;
    else
      d.need := 1;
    endif;

    if hit then
      d.reason := HIT;
    elsif victim_busy then
      d.reason := VICTIM_BUSY;
    elsif nfree < d.need then
      d.reason := SET_FULL;
    else
      d.reason := ACCEPT;
    endif;

    if d.reason = HIT | d.reason = VICTIM_BUSY then
      d.flag := in_set(released_now, d.wait_way);
      d.released := d.flag;
    endif;

    -- tracker word and snoops after this request
    d.snoop := false;
    d.tracker := merged_tracker;
    if d.reason = ACCEPT then
      d.way := first;
      if d.evict then
        d.victim_way := second;
        d.victim_line := merged_tracker.line;
        d.snoop := exists t: head_t do merged_tracker.sharers[t] endexists;
        d.tracker.line := r.line;
        for t: head_t do
          d.tracker.sharers[t] := (t = old_p2.head);
        endfor;
      elsif r.write then
        if merged_tracker.valid & merged_tracker.line = r.line then
          d.snoop := exists t: head_t do t != old_p2.head & merged_tracker.sharers[t] endexists;
          if merged_tracker.sharers[old_p2.head] then
            for t: head_t do
              d.tracker.sharers[t] := (t = old_p2.head);
            endfor;
          else
            undefine d.tracker;
            d.tracker.valid := false;
          endif;
        endif;
      else
        if !merged_tracker.valid then
          d.tracker.valid := true;
          d.tracker.line := r.line;
          for t: head_t do
            d.tracker.sharers[t] := false;
          endfor;
        endif;
        d.tracker.sharers[old_p2.head] := true;
      endif;
    endif;
    if d.reason != ACCEPT then
      undefine d.tracker;
      d.tracker.valid := false;
    endif;
    p3 := d;
  endif;

  -- P1: macro read, data as before this cycle's writes
  undefine p2;
  p2.valid := false;
  if old_p1.valid & (refused_head != old_p1.head | VARIANT = 3) then
    p2.valid := true;
    p2.head := old_p1.head;
    p2.request := old_p1.request;
    for w: way_t do
      p2.hazard_line[w] := old_line[w];
    endfor;
    p2.tracker := old_tracker;
  endif;

  -- input to P1
  undefine p1;
  p1.valid := false;
  if old_input.valid & (refused_head != old_input.head | VARIANT = 3) then
    p1 := old_input;
  endif;

  -- head output flops to the input, stale epochs dropped
  undefine input;
  input.valid := false;
  for t: head_t do
    if head[t].out_valid then
      assert !input.valid "two requests at the input in one cycle";
      if head[t].out_epoch = epoch[t] then
        input.valid := true;
        input.head := t;
        input.request := head[t].out_request;
      else
        free_ids := free_ids + 1;
        in_flight[t] := in_flight[t] - 1;
      endif;
    endif;
  endfor;

  -- heads: accept, then grant, then refuse
  for t: head_t do
    undefine head[t].out_request;
    head[t].out_valid := false;
    if head[t].in_accept then
      for i: 0..QUEUE_DEPTH-1 do
        if i > 0 then
          head[t].slot[i - 1] := head[t].slot[i];
        endif;
      endfor;
      undefine head[t].slot[QUEUE_DEPTH - 1];
      head[t].count := head[t].count - 1;
      head[t].send := head[t].send - 1;
    endif;
    if head[t].in_grant then
      assert head[t].send < head[t].count "grant with nothing to send";
      head[t].out_valid := true;
      head[t].out_request := head[t].slot[head[t].send];
      head[t].out_epoch := head[t].epoch;
      head[t].send := head[t].send + 1;
    endif;
    if head[t].in_refuse then
      head[t].send := 0;
      head[t].epoch := !head[t].epoch;
    endif;
    head[t].in_grant := dn_grant[t];
    head[t].in_accept := dn_accept[t];
    head[t].in_refuse := dn_refuse[t];
    dn_grant[t] := false;
    dn_accept[t] := false;
    dn_refuse[t] := false;
  endfor;
  if accepted then
    dn_accept[old_p3.head] := true;
  endif;
  if refused_head >= 0 then
    dn_refuse[refused_head] := true;
  endif;

  -- slot grant: woken heads first, then round robin
  grant := -1;
  for i: 0..HEADS-1 do
    if grant < 0 & woken[(next_head + i) % HEADS] & eligible[(next_head + i) % HEADS] then
      grant := (next_head + i) % HEADS;
    endif;
  endfor;
  for i: 0..HEADS-1 do
    if grant < 0 & eligible[(next_head + i) % HEADS] then
      grant := (next_head + i) % HEADS;
    endif;
  endfor;
  if grant >= 0 then
    dn_grant[grant] := true;
    in_flight[grant] := in_flight[grant] + 1;
    free_ids := free_ids - 1;
    woken[grant] := false;
    next_head := (grant + 1) % HEADS;
  endif;

  -- waiting heads whose condition holds wake up
  for t: head_t do
    if wake[t] & refused_head != t then
      undefine waiting[t];
      waiting[t].kind := NONE;
      woken[t] := true;
    endif;
  endfor;

  -- releases and snoop responses
  for w: way_t do
    if in_set(release, w) then
      hazard_valid[w] := false;
      undefine hazard_kind[w];
      undefine hazard_snooping[w];
      free_ids := free_ids + 1;
    endif;
  endfor;
  if slot_done then
    if hazard_kind[slot_way] = VICTIM_ENTRY then
      hazard_valid[slot_way] := false;
      undefine hazard_kind[slot_way];
      undefine hazard_snooping[slot_way];
    else
      hazard_snooping[slot_way] := false;
    endif;
    slot_valid := false;
    undefine slot_way;
  endif;
  for t: head_t do
    if waiting[t].kind = ENTRY then
      if in_set(released_now, waiting[t].way) then
        waiting[t].released := true;
        if VARIANT != 2 | refused_head != t then
          waiting[t].flag := true;
        endif;
      endif;
    endif;
  endfor;
  if p3.valid then
    if p3.reason = HIT | p3.reason = VICTIM_BUSY then
      if in_set(released_now, p3.wait_way) then
        p3.released := true;
        p3.flag := true;
      endif;
    endif;
  endif;

  -- heads offer queued requests to the top, one a cycle
  for t: head_t do
    if head[t].push then
      queued[t] := queued[t] + 1;
    endif;
    head[t].push := false;
    if head[t].delay > 0 then
      head[t].delay := head[t].delay - 1;
    elsif head[t].unannounced > 0 then
      head[t].unannounced := head[t].unannounced - 1;
      head[t].push := true;
    endif;
  endfor;
  idle := drained();
end;
endruleset;

-- Once everything has drained the heads get new programs of requests,
-- each after its own delay. A state whose only successor is itself is then
-- a deadlock.
ruleset h: head_t; program: program_t; delay: 0..MAX_DELAY do
rule "new program"
  idle & head[h].count = 0 & forall g: head_t do g < h -> head[g].count > 0 endforall
==>
var
  bits: program_t;
  r: request_t;
begin
  bits := program;
  head[h].delay := delay;
  for i: 0..QUEUE_DEPTH-1 do
    r.line := bits % 2;
    r.write := (bits / 2) % 2 = 1;
    r.seq := head[h].next_seq;
    head[h].slot[i] := r;
    head[h].next_seq := (head[h].next_seq + 1) % 4;
    bits := bits / 4;
  endfor;
  head[h].count := QUEUE_DEPTH;
  head[h].unannounced := QUEUE_DEPTH;
  if h = HEADS - 1 then
    idle := false;
  endif;
end;
endruleset;

startstate
begin
  for h: head_t do
    head[h].count := 0;
    head[h].send := 0;
    head[h].epoch := false;
    head[h].next_seq := 0;
    head[h].delay := 0;
    head[h].unannounced := 0;
    head[h].push := false;
    head[h].in_grant := false;
    head[h].in_accept := false;
    head[h].in_refuse := false;
    head[h].out_valid := false;
    dn_grant[h] := false;
    dn_accept[h] := false;
    dn_refuse[h] := false;
    queued[h] := 0;
    in_flight[h] := 0;
    epoch[h] := false;
    waiting[h].kind := NONE;
    woken[h] := false;
    next_accept[h] := 0;
  endfor;
  next_head := 0;
  free_ids := IDS;
  input.valid := false;
  p1.valid := false;
  p2.valid := false;
  p3.valid := false;
  p4.valid := false;
  for w: way_t do
    hazard_valid[w] := false;
    hazard_line[w] := 0;
  endfor;
  tracker.valid := false;
  slot_valid := false;
  idle := true;
end;

-- checks

invariant "one transaction per line"
  forall a: way_t do forall b: way_t do
    (a != b & hazard_valid[a] & hazard_valid[b]) -> hazard_line[a] != hazard_line[b]
  endforall endforall;

invariant "IDs are conserved"
  free_ids + ids_in_use() = IDS;

-- a head whose entry was released after its P2 compare must be free to go
invariant "no lost wake-up"
  forall h: head_t do
    (waiting[h].kind = ENTRY & waiting[h].released) -> wake_condition(h)
  endforall;
