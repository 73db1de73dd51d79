const
  SLOTS : 3;
  DELAY : 2;
  RESETS : 2;
  LATE_GRANTS : 1;

  -- cycles after the reset ends in which an end stays in restart whatever its enable bit
  ENABLE_HOLD : 2 * DELAY;

  -- smallest bounds that pass, in cycles
  RECOVERY : 2 * DELAY + 8;
  CLOSE_LIMIT : DELAY + 1;

  -- first plan: one request, one answer, counts cleared only by the request
  ONE_SHOT : false;
  CHECK_ARRIVALS : true;

  -- a ready marker leaving in the cycle of the one received counts as sent
  SAME_CYCLE_READY : true;

type
  end_t : 0..1;
  state_t : enum { RESET, RESTART, READY, RUN, CLOSING };
  kind_t : enum { IDLE, HEAD, TAIL, RESTART_MARKER, READY_MARKER };
  slots_t : 0..SLOTS;

  cycle_t : record
    kind : kind_t;
    credit : boolean;
  end;

var
  state : array [end_t] of state_t;
  enable : array [end_t] of boolean;
  hold : array [end_t] of 0..ENABLE_HOLD;
  resets : array [end_t] of 0..RESETS;

  -- output side: count towards the neighbor, packet in progress
  count : array [end_t] of slots_t;
  sending : array [end_t] of boolean;
  stalled : array [end_t] of boolean;
  late : array [end_t] of 0..LATE_GRANTS;
  sent_ready : array [end_t] of boolean;
  answer : array [end_t] of boolean;

  -- input side: packets from the neighbor, pulses owed to it
  held : array [end_t] of slots_t;
  open : array [end_t] of boolean;
  owed : array [end_t] of slots_t;
  left_ready : array [end_t] of boolean;

  -- wire[e] carries what end e sends, wire[e][DELAY] arrives at the other end
  wire : array [end_t] of array [1..DELAY] of cycle_t;

  waiting : 0..RECOVERY+1;
  open_age : array [end_t] of 0..CLOSE_LIMIT+1;

function other(e : end_t) : end_t;
begin
  return 1 - e;
end;

function marker(c : cycle_t) : boolean;
begin
  return c.kind = RESTART_MARKER | c.kind = READY_MARKER;
end;

function link_active(e : end_t) : boolean;
begin
  return state[e] = RUN | state[e] = CLOSING;
end;

function markers_in_flight() : boolean;
begin
  return exists e : end_t do exists i : 1..DELAY do marker(wire[e][i]) endexists endexists;
end;

function in_flight_heads(e : end_t) : 0..DELAY;
var n : 0..DELAY;
begin
  n := 0;
  for i : 1..DELAY do
    if wire[e][i].kind = HEAD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight_pulses(e : end_t) : 0..DELAY;
var n : 0..DELAY;
begin
  n := 0;
  for i : 1..DELAY do
    if wire[e][i].credit then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function wire_idle() : boolean;
begin
  return forall e : end_t do forall i : 1..DELAY do
    wire[e][i].kind = IDLE & !wire[e][i].credit
  endforall endforall;
end;

function both_run() : boolean;
begin
  return forall e : end_t do state[e] = RUN & !answer[e] endforall;
end;

function quiet() : boolean;
begin
  return both_run() & wire_idle() & forall e : end_t do owed[e] = 0 & !sending[e] endforall;
end;

function complete_packets(e : end_t) : slots_t;
begin
  if open[e] then
    return held[e] - 1;
  else
    return held[e];
  endif;
end;

-- a head may leave on a registered eligibility taken before the counts were cleared
function may_grant(e : end_t) : boolean;
begin
  return !sending[e] & !answer[e] & (state[e] = RUN & count[e] >= 1 | state[e] = CLOSING & late[e] > 0);
end;

function may_stall(e : end_t) : boolean;
begin
  return sending[e] & !stalled[e];
end;

function output(e : end_t; send : boolean) : cycle_t;
var c : cycle_t;
begin
  c.kind := IDLE;
  c.credit := false;
  switch state[e]
  case RESTART:
    if !ONE_SHOT | enable[e] then
      c.kind := RESTART_MARKER;
    endif;
  case READY:
    if !ONE_SHOT then
      c.kind := READY_MARKER;
    endif;
  case RUN, CLOSING:
    if answer[e] then
      c.kind := READY_MARKER;
    else
      if send & sending[e] then
        c.kind := TAIL;
      elsif send then
        c.kind := HEAD;
      endif;
      c.credit := owed[e] > 0;
    endif;
  else
  endswitch;
  return c;
end;

procedure enter_run(e : end_t);
begin
  state[e] := RUN;
  undefine sent_ready[e];
  undefine late[e];
  owed[e] := SLOTS - held[e];
  left_ready[e] := false;
end;

procedure enter_ready(e : end_t);
begin
  state[e] := READY;
  sent_ready[e] := false;
  undefine late[e];
  undefine owed[e];
  undefine left_ready[e];
  count[e] := 0;
end;

procedure reset_end(e : end_t);
begin
  state[e] := RESET;
  enable[e] := false;
  hold[e] := ENABLE_HOLD;
  count[e] := 0;
  sending[e] := false;
  undefine stalled[e];
  undefine late[e];
  undefine sent_ready[e];
  answer[e] := false;
  held[e] := 0;
  open[e] := false;
  undefine owed[e];
  undefine left_ready[e];
end;

-- a restart marker in run closes the open packet and clears the counts
procedure start_closing(e : end_t);
begin
  if count[e] >= 1 then
    late[e] := LATE_GRANTS;
  else
    late[e] := 0;
  endif;
  state[e] := CLOSING;
  count[e] := 0;
  undefine left_ready[e];
  open[e] := false;
end;

procedure receive(e : end_t; c : cycle_t);
begin
  if c.credit then
    switch state[e]
    case RUN:
      if count[e] = SLOTS then
        error "count exceeds the slots of the queue";
      endif;
      count[e] := count[e] + 1;
    case CLOSING:
      if CHECK_ARRIVALS & !ONE_SHOT then
        error "credit while closing";
      endif;
    else
    endswitch;
  endif;

  switch state[e]
  case RESTART:
    if !ONE_SHOT & marker(c) & enable[e] then
      enter_ready(e);
    endif;

  case READY:
    if ONE_SHOT & c.kind = READY_MARKER then
      enter_run(e);
    elsif ONE_SHOT & c.kind = RESTART_MARKER then
      enter_run(e);
      answer[e] := true;
    elsif c.kind = READY_MARKER & sent_ready[e] then
      enter_run(e);
    endif;

  case RUN:
    if !marker(c) then
      left_ready[e] := true;
    endif;
    switch c.kind
    case RESTART_MARKER:
      start_closing(e);
    case READY_MARKER:
      if ONE_SHOT then
      elsif left_ready[e] & CHECK_ARRIVALS then
        error "ready marker after the neighbor left ready";
      else
        count[e] := 0;
      endif;
    case HEAD:
      if open[e] then
        error "head inside an open packet";
      endif;
      if held[e] = SLOTS then
        error "packet arrives at a full queue";
      endif;
      held[e] := held[e] + 1;
      open[e] := true;
    case TAIL:
      if !open[e] then
        error "tail without an open packet";
      endif;
      open[e] := false;
    else
    endswitch;

  case CLOSING:
    if CHECK_ARRIVALS & !ONE_SHOT & (c.kind = HEAD | c.kind = TAIL) then
      error "flit while closing";
    endif;

  else
  endswitch;
end;

procedure advance(e : end_t; sent : cycle_t; arrival : cycle_t; reset : boolean;
                  set_enable : boolean; send : boolean; pop : boolean);
begin
  if state[e] = RESET then
    if reset then
      state[e] := RESTART;
    endif;
    return;
  endif;
  if reset then
    reset_end(e);
    resets[e] := resets[e] + 1;
    return;
  endif;

  -- what left this cycle
  switch sent.kind
  case HEAD:
    if state[e] = RUN then
      count[e] := count[e] - 1;
    endif;
    sending[e] := true;
    stalled[e] := false;
  case TAIL:
    sending[e] := false;
    undefine stalled[e];
  case READY_MARKER:
    if state[e] = READY & SAME_CYCLE_READY then
      sent_ready[e] := true;
    endif;
    answer[e] := false;
  case RESTART_MARKER:
    if ONE_SHOT then
      enter_ready(e);
    endif;
  else
    if link_active(e) & !send & sending[e] then
      stalled[e] := true;
    endif;
  endswitch;
  if sent.credit then
    owed[e] := owed[e] - 1;
  endif;
  if state[e] = CLOSING & late[e] > 0 then
    late[e] := late[e] - 1;
  endif;

  -- a tail leaves the queue
  if pop then
    held[e] := held[e] - 1;
    if link_active(e) then
      if owed[e] = SLOTS then
        error "pulse owed beyond the slots of the queue";
      endif;
      owed[e] := owed[e] + 1;
    endif;
  endif;

  receive(e, arrival);
  if !SAME_CYCLE_READY & state[e] = READY & sent.kind = READY_MARKER then
    sent_ready[e] := true;
  endif;

  -- closing takes no cycle, draining waits for the tail
  if state[e] = CLOSING & !sending[e] & late[e] = 0 then
    if ONE_SHOT then
      enter_run(e);
      answer[e] := true;
    else
      enter_ready(e);
    endif;
  endif;

  if set_enable then
    enable[e] := true;
  endif;
  if hold[e] > 0 then
    hold[e] := hold[e] - 1;
  endif;
end;

startstate
begin
  for e : end_t do
    reset_end(e);
    state[e] := RESTART;
    hold[e] := 0;
    resets[e] := 0;
    for i : 1..DELAY do
      wire[e][i].kind := IDLE;
      wire[e][i].credit := false;
    endfor;
    open_age[e] := 0;
  endfor;
  waiting := 0;
end;

-- one cycle of both ends and the link
ruleset reset0 : boolean; reset1 : boolean; enable0 : boolean; enable1 : boolean;
        send0 : boolean; send1 : boolean; pop0 : boolean; pop1 : boolean do
  rule "cycle"
    (reset0 -> state[0] = RESET | resets[0] < RESETS)
    & (reset1 -> state[1] = RESET | resets[1] < RESETS)
    & (enable0 -> state[0] != RESET & !enable[0] & hold[0] = 0)
    & (enable1 -> state[1] != RESET & !enable[1] & hold[1] = 0)
    & (send0 -> link_active(0) & (sending[0] & !answer[0] | may_grant(0)))
    & (send1 -> link_active(1) & (sending[1] & !answer[1] | may_grant(1)))
    & (!send0 & link_active(0) & sending[0] & !answer[0] -> may_stall(0))
    & (!send1 & link_active(1) & sending[1] & !answer[1] -> may_stall(1))
    & (pop0 -> state[0] != RESET & state[0] != RESTART & complete_packets(0) >= 1)
    & (pop1 -> state[1] != RESET & state[1] != RESTART & complete_packets(1) >= 1)
  ==>
  var sent : array [end_t] of cycle_t;
  var arrival : array [end_t] of cycle_t;
  var reset : array [end_t] of boolean;
  var set_enable : array [end_t] of boolean;
  var send : array [end_t] of boolean;
  var pop : array [end_t] of boolean;
  begin
    reset[0] := reset0;
    reset[1] := reset1;
    set_enable[0] := enable0;
    set_enable[1] := enable1;
    send[0] := send0;
    send[1] := send1;
    pop[0] := pop0;
    pop[1] := pop1;

    -- outputs are registered, so both ends send from the state at the start of the cycle
    for e : end_t do
      arrival[other(e)] := wire[e][DELAY];
      sent[e] := output(e, send[e]);
      for i := DELAY to 2 by -1 do
        wire[e][i] := wire[e][i - 1];
      endfor;
      wire[e][1] := sent[e];
    endfor;

    for e : end_t do
      advance(e, sent[e], arrival[e], reset[e], set_enable[e], send[e], pop[e]);
    endfor;

    -- bounded checks, held while either end is in reset
    for e : end_t do
      if open[e] & state[other(e)] != RESET & open_age[e] <= CLOSE_LIMIT then
        open_age[e] := open_age[e] + 1;
      elsif !open[e] | state[other(e)] = RESET then
        open_age[e] := 0;
      endif;
    endfor;
    if !enable[0] | !enable[1] | state[0] = RESET | state[1] = RESET
       | both_run() & !markers_in_flight() then
      waiting := 0;
    elsif waiting <= RECOVERY then
      waiting := waiting + 1;
    endif;
  end;
endruleset;

invariant "packet closed in time"
  forall e : end_t do open_age[e] <= CLOSE_LIMIT endforall;

invariant "link back in run in time"
  waiting <= RECOVERY;

-- the slot loop of each direction, from the neighbor's last ready marker on
invariant "slots conserved"
  both_run() & !markers_in_flight() ->
  forall e : end_t do
    count[e] + in_flight_heads(e) + held[other(e)] + in_flight_pulses(other(e)) + owed[other(e)] = SLOTS
  endforall;

invariant "count equals the neighbor's free slots"
  quiet() -> forall e : end_t do count[e] = SLOTS - held[other(e)] endforall;
