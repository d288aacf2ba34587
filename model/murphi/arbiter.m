-- ------------------------------------------------------------------
-- arbiter.m    Grant, stall and starvation mark on one bank
-- ------------------------------------------------------------------

-- Sizes
const
  PORTS         : 6;
  REPLAY_BOUND  : 6;

-- Inputs: 2 for none or access, 4 to add rules 1 and 2 and the bank hold
  INPUT_RADIX    : 2;
  PATTERN_CASE3  : false;

-- Rule under check: the waiting-port mark, or the first loser of the cycle
  STARVATION_MARK : true;
  LOSER_MARK      : false;

-- A map operation holds the bank for two cycles, or holds of any length
  HOLD_PAIRS     : true;

-- Keep the pointer at port 0 and rotate the ports instead
  ROTATE_PORTS   : true;

type
  port_t    : 0..PORTS-1;
  replays_t : 0..REPLAY_BOUND;

  -- What a request meets in R1 besides the bank hold
  kind_t : enum { ACCESS, OUT_OF_RANGE, GROUP_STALL };

  request_t : record
    valid : boolean;
    kind  : kind_t;
  end;

var
  r0          : array [port_t] of request_t;
  replay      : array [port_t] of boolean;
  pointer     : port_t;
  mark_valid  : boolean;
  mark        : port_t;
  mark_idle_q : boolean;
  waiting     : array [port_t] of boolean;
  idle_q      : array [port_t] of boolean;
  last_mark   : port_t;
  hold_second : boolean;

  -- the port whose conflict stalls are counted
  observed    : port_t;
  waits       : replays_t;

-- Reset
ruleset o : port_t do
startstate "reset"
begin
  for p : port_t do
    r0[p].valid := false;
    undefine r0[p].kind;
    replay[p] := false;
  end;
  pointer := 0;
  mark_valid := false;
  undefine mark;
  mark_idle_q := false;
  for p : port_t do
    waiting[p] := false;
    idle_q[p] := false;
  end;
  last_mark := PORTS - 1;
  hold_second := false;
  observed := o;
  waits := 0;
end;
end;

procedure rotate_flags(var flags : array [port_t] of boolean);
var
  first : boolean;
begin
  first := flags[0];
  for p : 0..PORTS-2 do
    flags[p] := flags[p + 1];
  end;
  flags[PORTS-1] := first;
end;

-- One clock cycle. present[p] is 0 for no request, else kind + 1.
procedure clock(present : array [port_t] of 0..3; held : boolean);
var
  contend       : array [port_t] of boolean;
  granted       : array [port_t] of boolean;
  lost          : array [port_t] of boolean;
  resolved      : array [port_t] of boolean;
  winner_found  : boolean;
  winner        : port_t;
  pick_found    : boolean;
  pick          : port_t;
  mark_idle     : boolean;
  keep          : boolean;
  waiting_next  : array [port_t] of boolean;
  next_r0       : array [port_t] of request_t;
  next_replay   : array [port_t] of boolean;
begin
  -- R1 outcome per port
  for p : port_t do
    contend[p] := r0[p].valid & r0[p].kind = ACCESS & !held;
    granted[p] := false;
    lost[p] := false;
    resolved[p] := r0[p].valid &
                   (r0[p].kind = OUT_OF_RANGE | r0[p].kind = GROUP_STALL);
    next_replay[p] := r0[p].valid &
                      (r0[p].kind = GROUP_STALL | (r0[p].kind = ACCESS & held));
  end;

  -- Rule 4: marked port first, then rotating order from the pointer
  winner_found := false;
  undefine winner;
  if STARVATION_MARK & mark_valid then
    if contend[mark] then
      winner_found := true;
      winner := mark;
    end;
  end;
  for k : 0..PORTS-1 do
    if !winner_found & contend[(pointer + k) % PORTS] then
      winner_found := true;
      winner := (pointer + k) % PORTS;
    end;
  end;
  for p : port_t do
    if contend[p] then
      if p = winner then
        granted[p] := true;
        resolved[p] := true;
      else
        lost[p] := true;
        next_replay[p] := true;
      end;
    end;
  end;

  -- Replay bound of the observed port
  if lost[observed] then
    if waits = REPLAY_BOUND then
      error "conflict-stalled port not granted within the replay bound";
    end;
    waits := waits + 1;
  elsif resolved[observed] then
    waits := 0;
  end;

  -- Waiting ports
  for p : port_t do
    waiting_next[p] := (waiting[p] | lost[p]) & !resolved[p] &
                       !(!r0[p].valid & idle_q[p]);
  end;

  -- Mark candidate
  pick_found := false;
  undefine pick;
  if LOSER_MARK then
    for k : 0..PORTS-1 do
      if !pick_found & lost[(pointer + k) % PORTS] then
        pick_found := true;
        pick := (pointer + k) % PORTS;
      end;
    end;
  else
    for k : 1..PORTS do
      if !pick_found & waiting_next[(last_mark + k) % PORTS] then
        pick_found := true;
        pick := (last_mark + k) % PORTS;
      end;
    end;
  end;

  -- Mark update, given out again in the cycle it clears
  if STARVATION_MARK then
    if mark_valid then
      mark_idle := !r0[mark].valid;
      keep := !resolved[mark] & !(mark_idle & mark_idle_q);
    else
      mark_idle := false;
      keep := false;
    end;
    if !keep then
      mark_valid := pick_found;
      if pick_found then
        mark := pick;
        if !LOSER_MARK then
          last_mark := pick;
        end;
      else
        undefine mark;
      end;
    end;

    -- The idle flags are read only together with the request taken now,
    -- so that request is folded in to keep them out of the state.
    mark_idle_q := mark_idle & mark_valid & present[mark] = 0;
  end;

  if STARVATION_MARK & !LOSER_MARK then
    for p : port_t do
      waiting[p] := waiting_next[p];
      idle_q[p] := waiting_next[p] & !r0[p].valid & present[p] = 0;
    end;
  end;

  pointer := (pointer + 1) % PORTS;

  -- R0 take, where the inputs bring a stalled request back in the cycle
  -- after its stall
  for p : port_t do
    next_r0[p].valid := present[p] != 0;
    switch present[p]
    case 1: next_r0[p].kind := ACCESS;
    case 2: next_r0[p].kind := OUT_OF_RANGE;
    case 3: next_r0[p].kind := GROUP_STALL;
    else    undefine next_r0[p].kind;
    end;
  end;
  -- The arbiter treats every port alike but for the pointer, so ports are
  -- renumbered each cycle to keep the pointer at 0. This removes the
  -- pointer from the state.
  if ROTATE_PORTS then
    for p : port_t do
      r0[p] := next_r0[(p + 1) % PORTS];
      replay[p] := next_replay[(p + 1) % PORTS];
    end;
    rotate_flags(waiting);
    rotate_flags(idle_q);
    if STARVATION_MARK & !LOSER_MARK then
      last_mark := (last_mark + PORTS - 1) % PORTS;
    end;
    observed := (observed + PORTS - 1) % PORTS;
    if mark_valid then
      mark := (mark + PORTS - 1) % PORTS;
    end;
    pointer := 0;
  else
    r0 := next_r0;
    replay := next_replay;
  end;
end;

-- Free inputs, one code for all ports. A replay is presented with the
-- outcome it meets next, because the table, the group stall and the map
-- hold can change between its stall and its return.
const
  RADIX_0 : INPUT_RADIX;
  RADIX_1 : (1 < PORTS ? INPUT_RADIX : 1);
  RADIX_2 : (2 < PORTS ? INPUT_RADIX : 1);
  RADIX_3 : (3 < PORTS ? INPUT_RADIX : 1);
  RADIX_4 : (4 < PORTS ? INPUT_RADIX : 1);
  RADIX_5 : (5 < PORTS ? INPUT_RADIX : 1);
  PORT_CODES  : RADIX_0 * RADIX_1 * RADIX_2 * RADIX_3 * RADIX_4 * RADIX_5;
  INPUT_CODES : PORT_CODES * (INPUT_RADIX > 2 ? 2 : 1);

function input_of(code : 0..INPUT_CODES-1; p : port_t) : 0..3;
var
  rest : 0..INPUT_CODES-1;
begin
  rest := code;
  for q : port_t do
    if q < p then
      rest := rest / INPUT_RADIX;
    end;
  end;
  return rest % INPUT_RADIX;
end;

ruleset code : 0..INPUT_CODES-1 do
rule "cycle"
  !PATTERN_CASE3 &
  !(HOLD_PAIRS & hold_second & code < PORT_CODES) &
  forall p : port_t do
    replay[p] ? input_of(code, p) != 0 : true
  end
==>
var
  present : array [port_t] of 0..3;
  held    : boolean;
begin
  for p : port_t do
    present[p] := input_of(code, p);
  end;
  held := code >= PORT_CODES;
  if HOLD_PAIRS then
    hold_second := held & !hold_second;
  end;
  clock(present, held);
end;
end;

-- Review case DR-13: port 0 is in R1 in every cycle with the pointer on an
-- even port, port 2 in every other cycle, and port 1 takes one request
-- that reaches R1 with port 0 and replays it.
ruleset c1 : 0..1 do
rule "pattern cycle"
  PATTERN_CASE3 & PORTS >= 3 &
  (c1 = 0 | (pointer % 2 = 1 & !replay[1] & !r0[1].valid))
==>
var
  present : array [port_t] of 0..3;
begin
  for p : port_t do
    present[p] := 0;
  end;
  if pointer % 2 = 1 then
    present[0] := 1;
  else
    present[2 % PORTS] := 1;
  end;
  if c1 = 1 then
    present[1] := 1;
  end;
  if replay[1] then
    present[1] := 1;
  end;
  clock(present, false);
end;
end;
