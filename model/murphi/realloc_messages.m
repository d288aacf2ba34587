-- ------------------------------------------------------------------
-- realloc_messages.m    Reallocation and replay message protocol
-- ------------------------------------------------------------------

-- Sizes
const
  NUM_BANKS      : 3;
  NUM_WARPS      : 2;
  NUM_FIELDS     : 2;
  MAX_SEGMENTS   : NUM_FIELDS * NUM_BANKS;
  QUEUE_DEPTH    : 2;

-- Review fixes
  PER_BANK_CHECK     : true;
  STALL_UNTIL_RAISED : true;

type
  bank_t    : 0..NUM_BANKS-1;
  warp_t    : 0..NUM_WARPS-1;
  slot_t    : 0..NUM_WARPS-1;
  field_t   : 0..NUM_FIELDS-1;
  segment_t : 0..MAX_SEGMENTS-1;
  count_t   : 0..MAX_SEGMENTS;
  request_t : 0..MAX_SEGMENTS+1;
  depth_t   : 0..QUEUE_DEPTH;

  entry_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  kind_t : enum { ACCESS, MAP_CLEAR, MAP_SET };

  message_t : record
    kind    : kind_t;
    warp    : warp_t;
    segment : segment_t;
    slot    : slot_t;
    early   : boolean;
  end;

  queue_t : record
    count : depth_t;
    items : array [depth_t] of message_t;
  end;

  return_t : record
    count : 0..NUM_WARPS;
    slots : array [0..NUM_WARPS-1] of slot_t;
  end;

  owner_t : record
    valid   : boolean;
    warp    : warp_t;
    segment : segment_t;
  end;

  control_t : enum { STEP_IDLE, STEP_DRAIN, STEP_CLEAR, STEP_SET };

var
  -- allocation state
  table      : array [warp_t] of count_t;
  map        : array [bank_t] of array [warp_t] of array [field_t] of entry_t;
  free_slots : array [bank_t] of array [slot_t] of boolean;

  -- controller
  control    : control_t;
  target     : array [warp_t] of count_t;
  in_group   : array [warp_t] of boolean;
  clear_todo : array [warp_t] of array [segment_t] of boolean;
  set_todo   : array [warp_t] of array [segment_t] of boolean;
  returns_due : 0..NUM_BANKS*NUM_WARPS*NUM_FIELDS;

  -- requester side of the alloc port
  waiting    : boolean;
  done_valid : boolean;
  done_error : boolean;

  -- grant order per bank, slice 0 returns
  bank_queue : array [bank_t] of queue_t;
  returned   : array [bank_t] of return_t;

  -- issue side of the access ports
  replay_valid   : boolean;
  replay_warp    : warp_t;
  replay_segment : segment_t;

  -- ghost state
  owner    : array [bank_t] of array [slot_t] of owner_t;
  reserved : array [bank_t] of array [slot_t] of boolean;

-- Mapping
function bank_of(w : warp_t; s : segment_t) : bank_t;
begin
  return (s + w) % NUM_BANKS;
end;

function field_of(s : segment_t) : field_t;
begin
  return s / NUM_BANKS;
end;

function grower(w : warp_t) : boolean;
begin
  return control != STEP_IDLE & in_group[w] & target[w] > table[w];
end;

function group_stall(w : warp_t) : boolean;
begin
  if !grower(w) then
    return false;
  end;
  if STALL_UNTIL_RAISED then
    return true;
  end;
  return control = STEP_DRAIN | control = STEP_CLEAR;
end;

function accesses_queued() : boolean;
begin
  return exists b : bank_t do
    exists i : depth_t do
      i < bank_queue[b].count & bank_queue[b].items[i].kind = ACCESS
    end
  end;
end;

function early_left() : boolean;
begin
  return exists b : bank_t do
    exists i : depth_t do
      i < bank_queue[b].count & bank_queue[b].items[i].early
    end
  end;
end;

-- Map operations go out in warp order, then segment order
function first_clear(w : warp_t; s : segment_t) : boolean;
begin
  return clear_todo[w][s] &
    forall v : warp_t do
      forall t : segment_t do
        (v < w | (v = w & t < s)) -> !clear_todo[v][t]
      end
    end;
end;

function first_set(w : warp_t; s : segment_t) : boolean;
begin
  return set_todo[w][s] &
    forall v : warp_t do
      forall t : segment_t do
        (v < w | (v = w & t < s)) -> !set_todo[v][t]
      end
    end;
end;

-- Queues
procedure push(b : bank_t; m : message_t);
begin
  assert bank_queue[b].count < QUEUE_DEPTH "bank queue overflow";
  bank_queue[b].items[bank_queue[b].count] := m;
  bank_queue[b].count := bank_queue[b].count + 1;
end;

procedure pop(b : bank_t);
begin
  for i : depth_t do
    if i + 1 < bank_queue[b].count then
      bank_queue[b].items[i] := bank_queue[b].items[i + 1];
    end;
  end;
  bank_queue[b].count := bank_queue[b].count - 1;
  undefine bank_queue[b].items[bank_queue[b].count];
end;

procedure finish(refused : boolean);
begin
  assert !done_valid "second alloc_done before the first was seen";
  done_valid := true;
  done_error := refused;
end;

procedure go_idle();
begin
  control := STEP_IDLE;
  undefine target;
  undefine in_group;
  for w : warp_t do
    for s : segment_t do
      clear_todo[w][s] := false;
      set_todo[w][s] := false;
    end;
  end;
end;

-- Reset and default allocation
startstate "reset"
begin
  for w : warp_t do
    table[w] := NUM_BANKS;
  end;
  for b : bank_t do
    for w : warp_t do
      for f : field_t do
        map[b][w][f].valid := false;
        undefine map[b][w][f].slot;
      end;
    end;
    for x : slot_t do
      free_slots[b][x] := false;
      reserved[b][x] := false;
      owner[b][x].valid := true;
      owner[b][x].warp := x;
      owner[b][x].segment := (b + NUM_BANKS - x) % NUM_BANKS;
    end;
    bank_queue[b].count := 0;
    undefine bank_queue[b].items;
    returned[b].count := 0;
    undefine returned[b].slots;
  end;
  for w : warp_t do
    for s : segment_t do
      if s < NUM_BANKS then
        map[bank_of(w, s)][w][field_of(s)].valid := true;
        map[bank_of(w, s)][w][field_of(s)].slot := w;
      end;
    end;
  end;
  returns_due := 0;
  waiting := false;
  done_valid := false;
  done_error := false;
  replay_valid := false;
  undefine replay_warp;
  undefine replay_segment;
  go_idle();
end;

-- Alloc request taken
ruleset first : warp_t; count : 1..NUM_WARPS; segments : request_t do
rule "alloc request"
  !waiting & control = STEP_IDLE & !done_valid
==>
var
  need, release : array [bank_t] of 0..NUM_WARPS*NUM_FIELDS;
  free_count : array [bank_t] of 0..NUM_WARPS;
  refused : boolean;
  need_all, have_all : 0..NUM_BANKS*NUM_WARPS*NUM_FIELDS*2;
begin
  waiting := true;
  refused := false;

  -- size checks
  if first + count > NUM_WARPS then
    refused := true;
  elsif segments > MAX_SEGMENTS then
    refused := true;
  end;

  -- slot checks
  if !refused then
    for b : bank_t do
      need[b] := 0;
      release[b] := 0;
      free_count[b] := 0;
      for x : slot_t do
        if free_slots[b][x] then
          free_count[b] := free_count[b] + 1;
        end;
      end;
    end;
    for w : warp_t do
      if w >= first & w < first + count then
        for s : segment_t do
          if s >= table[w] & s < segments then
            need[bank_of(w, s)] := need[bank_of(w, s)] + 1;
          elsif s >= segments & s < table[w] then
            release[bank_of(w, s)] := release[bank_of(w, s)] + 1;
          end;
        end;
      end;
    end;
    need_all := 0;
    have_all := 0;
    for b : bank_t do
      need_all := need_all + need[b];
      have_all := have_all + free_count[b] + release[b];
      if PER_BANK_CHECK & need[b] > free_count[b] + release[b] then
        refused := true;
      end;
    end;
    if need_all > have_all then
      refused := true;
    end;
  end;

  if refused then
    finish(true);
  else
    for w : warp_t do
      in_group[w] := w >= first & w < first + count;
      if in_group[w] then
        target[w] := segments;
      else
        undefine target[w];
      end;
    end;
    for w : warp_t do
      if in_group[w] then
        for s : segment_t do
          clear_todo[w][s] := s >= target[w] & s < table[w];
          set_todo[w][s] := s >= table[w] & s < segments;
        end;
      end;
    end;

    -- donors lowered at once, earlier grants must drain
    for w : warp_t do
      if in_group[w] & target[w] < table[w] then
        table[w] := target[w];
        for b : bank_t do
          for i : depth_t do
            if i < bank_queue[b].count then
              if bank_queue[b].items[i].kind = ACCESS & bank_queue[b].items[i].warp = w then
                bank_queue[b].items[i].early := true;
              end;
            end;
          end;
        end;
      end;
    end;
    control := STEP_DRAIN;
  end;
end;
end;

-- alloc_done seen by the requester
rule "alloc done"
  done_valid
==>
begin
  if !waiting then
    error "alloc_done without a request";
  end;
  waiting := false;
  done_valid := false;
  done_error := false;
end;

-- Controller steps
rule "drain complete"
  control = STEP_DRAIN & !early_left()
==>
begin
  control := STEP_CLEAR;
end;

ruleset w : warp_t; s : segment_t do
rule "issue map clear"
  control = STEP_CLEAR & first_clear(w, s) & bank_queue[bank_of(w, s)].count < QUEUE_DEPTH
==>
var
  m : message_t;
begin
  m.kind := MAP_CLEAR;
  m.warp := w;
  m.segment := s;
  m.early := false;
  undefine m.slot;
  push(bank_of(w, s), m);
  clear_todo[w][s] := false;
  returns_due := returns_due + 1;
end;
end;

rule "clears returned"
  control = STEP_CLEAR & returns_due = 0 &
  forall w : warp_t do forall s : segment_t do !clear_todo[w][s] end end
==>
begin
  control := STEP_SET;
end;

ruleset w : warp_t; s : segment_t do
rule "issue map set"
  control = STEP_SET & first_set(w, s) & bank_queue[bank_of(w, s)].count < QUEUE_DEPTH &
  exists x : slot_t do free_slots[bank_of(w, s)][x] end
==>
var
  m : message_t;
  b : bank_t;
  taken : boolean;
begin
  b := bank_of(w, s);
  m.kind := MAP_SET;
  m.warp := w;
  m.segment := s;
  m.early := false;
  taken := false;
  for x : slot_t do
    if !taken & free_slots[b][x] then
      m.slot := x;
      free_slots[b][x] := false;
      reserved[b][x] := true;
      taken := true;
    end;
  end;
  push(b, m);
  set_todo[w][s] := false;
end;
end;

rule "raise table"
  control = STEP_SET &
  forall w : warp_t do forall s : segment_t do !set_todo[w][s] end end
==>
begin
  for w : warp_t do
    if in_group[w] & target[w] > table[w] then
      table[w] := target[w];
    end;
  end;
  finish(false);
  go_idle();
end;

-- Slice 0 map return reaches the free list
ruleset b : bank_t do
rule "map return"
  returned[b].count > 0
==>
var
  x : slot_t;
begin
  x := returned[b].slots[0];
  if control != STEP_CLEAR | returns_due = 0 then
    error "map_ret while no clear is outstanding";
  end;
  if free_slots[b][x] then
    error "returned slot already free";
  end;
  free_slots[b][x] := true;
  returns_due := returns_due - 1;
  for i : 0..NUM_WARPS-1 do
    if i + 1 < returned[b].count then
      returned[b].slots[i] := returned[b].slots[i + 1];
    end;
  end;
  returned[b].count := returned[b].count - 1;
  undefine returned[b].slots[returned[b].count];
end;
end;

-- Slice applies the bank queue head
ruleset b : bank_t do
rule "slice step"
  bank_queue[b].count > 0
==>
var
  m : message_t;
  f : field_t;
begin
  m := bank_queue[b].items[0];
  f := field_of(m.segment);
  pop(b);
  switch m.kind
  case ACCESS:
    if !map[b][m.warp][f].valid then
      error "granted access found its field invalid";
    end;
    if !owner[b][map[b][m.warp][f].slot].valid then
      error "access through a slot that nobody owns";
    end;
    if owner[b][map[b][m.warp][f].slot].warp != m.warp |
       owner[b][map[b][m.warp][f].slot].segment != m.segment then
      error "access through another warp's slot";
    end;
  case MAP_CLEAR:
    if !map[b][m.warp][f].valid then
      error "map clear of an invalid field";
    end;
    owner[b][map[b][m.warp][f].slot].valid := false;
    undefine owner[b][map[b][m.warp][f].slot].warp;
    undefine owner[b][map[b][m.warp][f].slot].segment;
    returned[b].slots[returned[b].count] := map[b][m.warp][f].slot;
    returned[b].count := returned[b].count + 1;
    map[b][m.warp][f].valid := false;
    undefine map[b][m.warp][f].slot;
  case MAP_SET:
    if map[b][m.warp][f].valid then
      error "map set over a valid field";
    end;
    if owner[b][m.slot].valid then
      error "slot owned twice";
    end;
    reserved[b][m.slot] := false;
    owner[b][m.slot].valid := true;
    owner[b][m.slot].warp := m.warp;
    owner[b][m.slot].segment := m.segment;
    map[b][m.warp][f].valid := true;
    map[b][m.warp][f].slot := m.slot;
  end;
end;
end;

-- Accesses, stall and replay
-- One access is in flight at a time, to keep the state count small.
procedure present(w : warp_t; s : segment_t);
var
  m : message_t;
begin
  replay_valid := false;
  undefine replay_warp;
  undefine replay_segment;
  if group_stall(w) then
    replay_valid := true;
    replay_warp := w;
    replay_segment := s;
  elsif s >= table[w] then
    if grower(w) & s < target[w] then
      error "access to a growing segment dropped without a stall";
    end;
  else
    m.kind := ACCESS;
    m.warp := w;
    m.segment := s;
    m.early := false;
    undefine m.slot;
    push(bank_of(w, s), m);
  end;
end;

ruleset w : warp_t; s : segment_t do
rule "access"
  !replay_valid & !accesses_queued() & bank_queue[bank_of(w, s)].count < QUEUE_DEPTH
==>
begin
  present(w, s);
end;
end;

rule "replay"
  replay_valid & bank_queue[bank_of(replay_warp, replay_segment)].count < QUEUE_DEPTH
==>
begin
  present(replay_warp, replay_segment);
end;

-- Every slot is owned, free, returning or being set
invariant "slot conservation"
  forall b : bank_t do
    forall x : slot_t do
      (owner[b][x].valid ? 1 : 0) + (free_slots[b][x] ? 1 : 0) + (reserved[b][x] ? 1 : 0) +
      (exists i : 0..NUM_WARPS-1 do i < returned[b].count & returned[b].slots[i] = x end ? 1 : 0) = 1
    end
  end;

invariant "map matches table once map operations have landed"
  (control = STEP_IDLE &
   forall b : bank_t do
     forall i : depth_t do
       i < bank_queue[b].count -> bank_queue[b].items[i].kind = ACCESS
     end
   end) ->
    forall w : warp_t do
      forall s : segment_t do
        map[bank_of(w, s)][w][field_of(s)].valid = (s < table[w])
      end
    end;

liveness "controller returns to idle"
  control = STEP_IDLE;
