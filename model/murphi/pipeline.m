-- ------------------------------------------------------------------
-- pipeline.m    Access pipeline R0 to R4, cycle by cycle
-- ------------------------------------------------------------------

-- Sizes
const
  NUM_BANKS     : 2;
  NUM_WARPS     : 2;
  NUM_FIELDS    : 2;
  MAX_SEGMENTS  : NUM_FIELDS * NUM_BANKS;
  PORTS         : 1;
  ACCESS_SEGMENTS : 3;
  ALLOC_ENABLE  : true;
  ALLOC_LOW     : 1;
  ALLOC_HIGH    : 3;
  WATCH_SEGMENT : 1;

-- Bound under check
  STILL_BOUND   : 8;

-- Review fixes
  DRAIN_EARLY_ONLY   : true;
  PER_BANK_RETURN    : true;
  MAP_OPS_PER_CYCLE  : 1;

type
  bank_t    : 0..NUM_BANKS-1;
  warp_t    : 0..NUM_WARPS-1;
  slot_t    : 0..NUM_WARPS-1;
  field_t   : 0..NUM_FIELDS-1;
  segment_t : 0..MAX_SEGMENTS-1;
  count_t   : 0..MAX_SEGMENTS;
  port_t    : 0..PORTS-1;
  value_t   : 0..1;
  choice_t  : 0..2*ACCESS_SEGMENTS;
  alloc_t   : 0..3*(MAX_SEGMENTS+1);

  field_entry_t : record
    valid : boolean;
    slot  : slot_t;
  end;
  entry_t : array [field_t] of field_entry_t;

  op_t : enum { OP_READ, OP_WRITE, OP_MAP_SET, OP_MAP_CLEAR };

  request_t : record
    valid       : boolean;
    warp        : warp_t;
    segment     : segment_t;
    range_ok    : boolean;
    group_stall : boolean;
    grown       : boolean;
    early       : boolean;
    write       : boolean;
  end;

  grant_t : record
    valid   : boolean;
    op      : op_t;
    warp    : warp_t;
    segment : segment_t;
    slot    : slot_t;
    value   : value_t;
    expect  : value_t;
    early   : boolean;
    entry   : entry_t;
  end;

  return_t : record
    valid : boolean;
    bank  : bank_t;
    slot  : slot_t;
  end;

  owner_t : record
    valid   : boolean;
    warp    : warp_t;
    segment : segment_t;
  end;

  step_t : enum { STEP_IDLE, STEP_DRAIN, STEP_CLEAR, STEP_SET };

  map_request_t : record
    valid   : boolean;
    op      : op_t;
    warp    : warp_t;
    segment : segment_t;
  end;

var
  -- top tables
  table       : array [warp_t] of count_t;
  free_slots  : array [bank_t] of array [slot_t] of boolean;
  drain       : array [warp_t] of 0..3*NUM_BANKS;

  -- request ports, R0 registers and replays
  r0          : array [port_t] of request_t;
  replay      : array [port_t] of request_t;

  -- arbiter
  pointer     : port_t;
  mark_valid  : boolean;
  mark        : port_t;
  mark_idle_q : boolean;
  held        : array [bank_t] of boolean;

  -- grant pipeline per bank: R2, R3, R4
  stage2      : array [bank_t] of grant_t;
  stage3      : array [bank_t] of grant_t;
  stage4      : array [bank_t] of grant_t;
  returns     : array [bank_t] of return_t;

  -- slice: one map replica and the banks
  map         : array [bank_t] of array [warp_t] of entry_t;
  memory      : array [bank_t] of array [slot_t] of value_t;

  -- reallocation controller
  step        : step_t;
  target      : array [warp_t] of count_t;
  in_group    : array [warp_t] of boolean;
  clear_todo  : array [warp_t] of array [segment_t] of boolean;
  set_todo    : array [warp_t] of array [segment_t] of boolean;
  returns_due : 0..NUM_WARPS*MAX_SEGMENTS;
  done        : boolean;
  still       : 0..STILL_BOUND;

  -- ghost state, with data followed for one register only
  watch_warp    : warp_t;
  watch_segment : segment_t;
  expected      : value_t;
  owner       : array [bank_t] of array [slot_t] of owner_t;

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
  return step != STEP_IDLE & in_group[w] & target[w] > table[w];
end;

function watched(w : warp_t; s : segment_t) : boolean;
begin
  return w = watch_warp & s = watch_segment;
end;

-- Rotating priority: rank 0 is the pointer itself
function rank(p : port_t; base : port_t) : port_t;
begin
  return (p + PORTS - base) % PORTS;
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

function clears_left() : boolean;
begin
  return exists w : warp_t do exists s : segment_t do clear_todo[w][s] end end;
end;

function sets_left() : boolean;
begin
  return exists w : warp_t do exists s : segment_t do set_todo[w][s] end end;
end;

function early_left() : boolean;
begin
  return exists b : bank_t do
    (stage2[b].valid & stage2[b].early) |
    (stage3[b].valid & stage3[b].early) |
    (stage4[b].valid & stage4[b].early)
  end;
end;

procedure empty_request(var r : request_t);
begin
  r.valid := false;
  undefine r.warp;
  undefine r.segment;
  undefine r.range_ok;
  undefine r.group_stall;
  undefine r.grown;
  undefine r.early;
  undefine r.write;
end;

procedure empty_grant(var g : grant_t);
begin
  undefine g;
  g.valid := false;
end;

procedure empty_return(var r : return_t);
begin
  undefine r;
  r.valid := false;
end;

procedure go_idle();
begin
  step := STEP_IDLE;
  undefine target;
  undefine in_group;
  for w : warp_t do
    for s : segment_t do
      clear_todo[w][s] := false;
      set_todo[w][s] := false;
    end;
  end;
  returns_due := 0;
  still := 0;
end;

-- Reset and default allocation
startstate "reset"
begin
  watch_warp := 0;
  watch_segment := WATCH_SEGMENT;
  undefine expected;
  for w : warp_t do
    table[w] := NUM_BANKS;
    if DRAIN_EARLY_ONLY then
      undefine drain[w];
    else
      drain[w] := 0;
    end;
  end;
  for b : bank_t do
    for w : warp_t do
      for f : field_t do
        map[b][w][f].valid := f = 0;
        if f = 0 then
          map[b][w][f].slot := w;
        else
          undefine map[b][w][f].slot;
        end;
      end;
    end;
    for x : slot_t do
      free_slots[b][x] := false;
      undefine memory[b][x];
      owner[b][x].valid := true;
      owner[b][x].warp := x;
      owner[b][x].segment := (b + NUM_BANKS - x) % NUM_BANKS;
    end;
    held[b] := false;
    empty_grant(stage2[b]);
    empty_grant(stage3[b]);
    empty_grant(stage4[b]);
    empty_return(returns[b]);
  end;
  for p : port_t do
    empty_request(r0[p]);
    empty_request(replay[p]);
  end;
  pointer := 0;
  mark_valid := false;
  undefine mark;
  mark_idle_q := false;
  done := false;
  go_idle();
end;

-- One clock cycle
procedure clock(choice : array [port_t] of choice_t; alloc : alloc_t);
var
  next2, next3, next4 : array [bank_t] of grant_t;
  next_returns        : array [bank_t] of return_t;
  next_r0, next_replay : array [port_t] of request_t;
  map_write           : array [bank_t] of boolean;
  map_read            : array [bank_t] of boolean;
  map_grant           : array [bank_t] of boolean;
  map_request         : array [0..1] of map_request_t;
  request_bank        : array [port_t] of bank_t;
  contend             : array [port_t] of boolean;
  conflict            : array [port_t] of boolean;
  granted             : array [port_t] of boolean;
  winner_found        : boolean;
  winner              : port_t;
  slot_found          : boolean;
  slot                : slot_t;
  b                   : bank_t;
  f                   : field_t;
  w                   : warp_t;
  s                   : segment_t;
  g                   : grant_t;
  r                   : request_t;
  resolved            : array [port_t] of boolean;
  mark_idle           : boolean;
  keep                : boolean;
  issued              : 0..2;
  first, count, segments : 0..MAX_SEGMENTS+1;
  need, release, free_count : array [bank_t] of 0..NUM_WARPS*NUM_FIELDS;
  refused             : boolean;
begin
  for bb : bank_t do
    map_write[bb] := false;
    map_read[bb] := false;
    map_grant[bb] := false;
    empty_grant(next2[bb]);
    empty_return(next_returns[bb]);
  end;

  -- R4 bank access and map write
  for bb : bank_t do
    g := stage4[bb];
    if g.valid then
      f := field_of(g.segment);
      switch g.op
      case OP_READ, OP_WRITE:
        if !g.entry[f].valid then
          error "granted access found its field invalid";
        end;
        if !owner[bb][g.entry[f].slot].valid |
           owner[bb][g.entry[f].slot].warp != g.warp |
           owner[bb][g.entry[f].slot].segment != g.segment then
          error "access through another warp's slot";
        end;
        if g.op = OP_WRITE then
          if watched(g.warp, g.segment) then
            memory[bb][g.entry[f].slot] := g.value;
          else
            undefine memory[bb][g.entry[f].slot];
          end;
        elsif !isundefined(g.expect) then
          if memory[bb][g.entry[f].slot] != g.expect then
            error "read did not see the last write granted before it";
          end;
        end;
        if !DRAIN_EARLY_ONLY then
          drain[g.warp] := drain[g.warp] - 1;
        end;
      case OP_MAP_SET:
        if g.entry[f].valid then
          error "map set over a valid field";
        end;
        if owner[bb][g.slot].valid then
          error "slot owned twice";
        end;
        g.entry[f].valid := true;
        g.entry[f].slot := g.slot;
        map[bb][g.warp] := g.entry;
        map_write[bb] := true;
        owner[bb][g.slot].valid := true;
        owner[bb][g.slot].warp := g.warp;
        owner[bb][g.slot].segment := g.segment;
      case OP_MAP_CLEAR:
        if !g.entry[f].valid then
          error "map clear of an invalid field";
        end;
        if PER_BANK_RETURN then
          next_returns[bb].valid := true;
          next_returns[bb].bank := bb;
          next_returns[bb].slot := g.entry[f].slot;
        elsif !next_returns[0].valid then
          -- one return register for the slice, as before review
          next_returns[0].valid := true;
          next_returns[0].bank := bb;
          next_returns[0].slot := g.entry[f].slot;
        end;
        -- a write granted before the lowering may land after it, so the
        -- register is forgotten only when its slot goes
        undefine memory[bb][g.entry[f].slot];
        if watched(g.warp, g.segment) then
          undefine expected;
        end;
        owner[bb][g.entry[f].slot].valid := false;
        undefine owner[bb][g.entry[f].slot].warp;
        undefine owner[bb][g.entry[f].slot].segment;
        g.entry[f].valid := false;
        undefine g.entry[f].slot;
        map[bb][g.warp] := g.entry;
        map_write[bb] := true;
      end;
    end;
  end;

  -- R3 map read
  for bb : bank_t do
    next4[bb] := stage3[bb];
    if stage3[bb].valid then
      next4[bb].entry := map[bb][stage3[bb].warp];
      map_read[bb] := true;
      if stage3[bb].op = OP_READ | stage3[bb].op = OP_WRITE then
        for ff : field_t do
          if ff != field_of(stage3[bb].segment) then
            undefine next4[bb].entry[ff];
          end;
        end;
      end;
    end;
    next3[bb] := stage2[bb];
    if map_read[bb] & map_write[bb] then
      error "map macro read and written in one cycle";
    end;
  end;

  -- Returned slots onto the free lists
  for bb : bank_t do
    if returns[bb].valid then
      if free_slots[returns[bb].bank][returns[bb].slot] then
        error "returned slot already free";
      end;
      if step != STEP_CLEAR | returns_due = 0 then
        error "map_ret while no clear is outstanding";
      end;
      free_slots[returns[bb].bank][returns[bb].slot] := true;
      returns_due := returns_due - 1;
    end;
  end;

  -- Map operation requests
  issued := 0;
  for i : 0..1 do
    map_request[i].valid := false;
    undefine map_request[i].op;
    undefine map_request[i].warp;
    undefine map_request[i].segment;
  end;
  for ww : warp_t do
    for ss : segment_t do
      if issued < MAP_OPS_PER_CYCLE then
        if step = STEP_CLEAR & clear_todo[ww][ss] &
           (issued = 0 | bank_of(ww, ss) != bank_of(map_request[0].warp, map_request[0].segment)) then
          map_request[issued].valid := true;
          map_request[issued].op := OP_MAP_CLEAR;
          map_request[issued].warp := ww;
          map_request[issued].segment := ss;
          issued := issued + 1;
        elsif step = STEP_SET & set_todo[ww][ss] & !clears_left() &
           (issued = 0 | bank_of(ww, ss) != bank_of(map_request[0].warp, map_request[0].segment)) then
          map_request[issued].valid := true;
          map_request[issued].op := OP_MAP_SET;
          map_request[issued].warp := ww;
          map_request[issued].segment := ss;
          issued := issued + 1;
        end;
      end;
    end;
  end;

  -- R1 map grants: a map op waits only for the previous cycle's map op
  for i : 0..1 do
    if map_request[i].valid then
      w := map_request[i].warp;
      s := map_request[i].segment;
      b := bank_of(w, s);
      if !held[b] then
        map_grant[b] := true;
        next2[b].valid := true;
        next2[b].op := map_request[i].op;
        next2[b].warp := w;
        next2[b].segment := s;
        next2[b].early := false;
        if map_request[i].op = OP_MAP_CLEAR then
          clear_todo[w][s] := false;
          returns_due := returns_due + 1;
        else
          slot_found := false;
          for x : slot_t do
            if !slot_found & free_slots[b][x] then
              slot_found := true;
              slot := x;
            end;
          end;
          if !slot_found then
            error "map set with an empty free list";
          end;
          free_slots[b][slot] := false;
          next2[b].slot := slot;
          set_todo[w][s] := false;
        end;
      end;
    end;
  end;

  -- R1 access outcomes in rule order
  for p : port_t do
    contend[p] := false;
    conflict[p] := false;
    granted[p] := false;
    resolved[p] := false;
    empty_request(next_replay[p]);
    r := r0[p];
    if r.valid then
      request_bank[p] := bank_of(r.warp, r.segment);
      if r.group_stall then
        resolved[p] := true;
        next_replay[p].valid := true;
        next_replay[p].warp := r.warp;
        next_replay[p].segment := r.segment;
        next_replay[p].write := r.write;
      elsif !r.range_ok then
        resolved[p] := true;
        if r.grown then
          error "access to a growing segment dropped without a stall";
        end;
      elsif held[request_bank[p]] | map_grant[request_bank[p]] then
        next_replay[p].valid := true;
        next_replay[p].warp := r.warp;
        next_replay[p].segment := r.segment;
        next_replay[p].write := r.write;
      else
        contend[p] := true;
      end;
    else
      undefine request_bank[p];
    end;
  end;

  for bb : bank_t do
    winner_found := false;
    undefine winner;
    if mark_valid then
      if contend[mark] & request_bank[mark] = bb then
        winner_found := true;
        winner := mark;
      end;
    end;
    for k : port_t do
      for p : port_t do
        if !winner_found & rank(p, pointer) = k & contend[p] & request_bank[p] = bb then
          winner_found := true;
          winner := p;
        end;
      end;
    end;
    for p : port_t do
      if contend[p] & request_bank[p] = bb then
        if p = winner then
          granted[p] := true;
        else
          conflict[p] := true;
        end;
      end;
    end;
  end;

  -- Grants and conflict replays
  for p : port_t do
    r := r0[p];
    if granted[p] then
      b := request_bank[p];
      next2[b].valid := true;
      next2[b].warp := r.warp;
      next2[b].segment := r.segment;
      next2[b].early := r.early;
      if !r.write then
        next2[b].op := OP_READ;
        if !watched(r.warp, r.segment) | isundefined(expected) then
          undefine next2[b].expect;
        else
          next2[b].expect := expected;
        end;
      else
        next2[b].op := OP_WRITE;
        -- a write of the watched register flips its value, so a lost write shows
        if !watched(r.warp, r.segment) then
          next2[b].value := 0;
        elsif isundefined(expected) then
          next2[b].value := 1;
          expected := 1;
        else
          next2[b].value := 1 - expected;
          expected := next2[b].value;
        end;
      end;
      if !DRAIN_EARLY_ONLY then
        drain[r.warp] := drain[r.warp] + 1;
      end;
      resolved[p] := true;
    elsif conflict[p] then
      next_replay[p].valid := true;
      next_replay[p].warp := r.warp;
      next_replay[p].segment := r.segment;
      next_replay[p].write := r.write;
    end;
  end;

  -- Starvation mark, given out again in the cycle it clears
  if mark_valid then
    mark_idle := !r0[mark].valid;
    keep := !resolved[mark] & !(mark_idle & mark_idle_q);
  else
    mark_idle := false;
    keep := false;
  end;
  mark_idle_q := mark_valid & mark_idle;
  if !keep then
    mark_valid := false;
    undefine mark;
    for k : port_t do
      for p : port_t do
        if !mark_valid & rank(p, pointer) = k & conflict[p] then
          mark_valid := true;
          mark := p;
        end;
      end;
    end;
  end;
  pointer := (pointer + 1) % PORTS;
  for bb : bank_t do
    held[bb] := map_grant[bb];
  end;

  -- R0 take: replays first, then new requests
  -- Only warp 0 accesses the file, and only its first segments. Warp 1 takes part as donor
  -- and grower only.
  for p : port_t do
    empty_request(next_r0[p]);
    if replay[p].valid then
      next_r0[p] := replay[p];
    elsif choice[p] != 0 then
      next_r0[p].valid := true;
      next_r0[p].warp := 0;
      next_r0[p].segment := (choice[p] - 1) % ACCESS_SEGMENTS;
      next_r0[p].write := choice[p] > ACCESS_SEGMENTS;
    end;
    if next_r0[p].valid then
      w := next_r0[p].warp;
      s := next_r0[p].segment;
      next_r0[p].range_ok := s < table[w];
      next_r0[p].group_stall := grower(w);
      next_r0[p].early := false;
      next_r0[p].grown := false;
      if grower(w) then
        next_r0[p].grown := s >= table[w] & s < target[w];
      end;
    end;
  end;

  -- Controller, with a count of cycles in which it made no progress
  done := false;
  if step != STEP_IDLE then
    if exists bb : bank_t do map_grant[bb] | returns[bb].valid end then
      still := 0;
    elsif still = STILL_BOUND then
      error "reallocation made no progress within the cycle bound";
    else
      still := still + 1;
    end;
  end;
  switch step
  case STEP_IDLE:
    if alloc != 0 then
      first := (alloc - 1) / (MAX_SEGMENTS + 1);
      segments := (alloc - 1) % (MAX_SEGMENTS + 1);
      -- group choices: warp 0 alone, warp 1 alone, both
      if first = 2 then
        count := NUM_WARPS;
        first := 0;
      else
        count := 1;
      end;
      refused := false;
      for bb : bank_t do
        need[bb] := 0;
        release[bb] := 0;
        free_count[bb] := 0;
        for x : slot_t do
          if free_slots[bb][x] then
            free_count[bb] := free_count[bb] + 1;
          end;
        end;
      end;
      for ww : warp_t do
        if ww >= first & ww < first + count then
          for ss : segment_t do
            if ss >= table[ww] & ss < segments then
              need[bank_of(ww, ss)] := need[bank_of(ww, ss)] + 1;
            elsif ss >= segments & ss < table[ww] then
              release[bank_of(ww, ss)] := release[bank_of(ww, ss)] + 1;
            end;
          end;
        end;
      end;
      for bb : bank_t do
        if need[bb] > free_count[bb] + release[bb] then
          refused := true;
        end;
      end;
      if refused then
        done := true;
      else
        for ww : warp_t do
          in_group[ww] := ww >= first & ww < first + count;
          if in_group[ww] then
            target[ww] := segments;
            for ss : segment_t do
              clear_todo[ww][ss] := ss >= segments & ss < table[ww];
              set_todo[ww][ss] := ss >= table[ww] & ss < segments;
            end;
          end;
        end;

        -- donors lowered at once, accesses already past R0 must drain
        for ww : warp_t do
          if in_group[ww] & target[ww] < table[ww] then
            table[ww] := target[ww];
            if ww = watch_warp & watch_segment >= target[ww] then
              undefine expected;
            end;
            for bb : bank_t do
              if next2[bb].valid & next2[bb].warp = ww &
                 (next2[bb].op = OP_READ | next2[bb].op = OP_WRITE) then
                next2[bb].early := true;
              end;
              if next3[bb].valid & next3[bb].warp = ww &
                 (next3[bb].op = OP_READ | next3[bb].op = OP_WRITE) then
                next3[bb].early := true;
              end;
              if next4[bb].valid & next4[bb].warp = ww &
                 (next4[bb].op = OP_READ | next4[bb].op = OP_WRITE) then
                next4[bb].early := true;
              end;
            end;

            -- requests taken in this cycle were checked against the old table
            for p : port_t do
              if next_r0[p].valid & next_r0[p].warp = ww then
                next_r0[p].early := true;
              end;
            end;
          end;
        end;
        step := STEP_DRAIN;
      end;
    end;
  case STEP_DRAIN:
    if DRAIN_EARLY_ONLY then
      if !early_left() then
        step := STEP_CLEAR;
        still := 0;
      end;
    elsif forall ww : warp_t do
            (exists ss : segment_t do clear_todo[ww][ss] end) -> drain[ww] = 0
          end then
      step := STEP_CLEAR;
      still := 0;
    end;
  case STEP_CLEAR:
    if !clears_left() & returns_due = 0 then
      if sets_left() then
        step := STEP_SET;
        still := 0;
      else
        done := true;
        go_idle();
      end;
    end;
  case STEP_SET:
    if !sets_left() then
      for ww : warp_t do
        if in_group[ww] & target[ww] > table[ww] then
          table[ww] := target[ww];
        end;
      end;
      done := true;
      go_idle();
    end;
  end;

  stage2 := next2;
  stage3 := next3;
  stage4 := next4;
  returns := next_returns;
  r0 := next_r0;
  replay := next_replay;
end;

-- Inputs: every port may read or write, two ports only without
-- reallocation
ruleset c0 : choice_t; c1 : choice_t; a : alloc_t do
rule "cycle"
  (c0 = 0 | !replay[0].valid) &
  (c1 = 0 | (PORTS = 2 & !replay[PORTS-1].valid)) &
  (a = 0 | (ALLOC_ENABLE & step = STEP_IDLE & !done &
             (a - 1) % (MAX_SEGMENTS + 1) >= ALLOC_LOW & (a - 1) % (MAX_SEGMENTS + 1) <= ALLOC_HIGH))
==>
var
  choice : array [port_t] of choice_t;
begin
  choice[0] := c0;
  if PORTS = 2 then
    choice[PORTS-1] := c1;
  end;
  clock(choice, a);
end;
end;

-- Every slot is owned, free or on its way back
invariant "slot conservation"
  forall bb : bank_t do
    forall x : slot_t do
      (owner[bb][x].valid ? 1 : 0) + (free_slots[bb][x] ? 1 : 0) +
      (exists i : bank_t do returns[i].valid & returns[i].bank = bb & returns[i].slot = x end ? 1 : 0) +
      (exists i : bank_t do
         (stage2[i].valid & stage2[i].op = OP_MAP_SET & i = bb & stage2[i].slot = x) |
         (stage3[i].valid & stage3[i].op = OP_MAP_SET & i = bb & stage3[i].slot = x) |
         (stage4[i].valid & stage4[i].op = OP_MAP_SET & i = bb & stage4[i].slot = x)
       end ? 1 : 0) = 1
    end
  end;
