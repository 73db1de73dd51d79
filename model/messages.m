const
  NODES : 3;
  SLOTS : 3;
  CHANNEL_1_SLOTS : 2;
  SHORT : 1;
  LONG : 2;
  FLITS : SLOTS * LONG;
  DEPTH : FLITS / SHORT;
  COUNT_IN_FLITS : false;
  ALL_ENTRIES : true;
  RELEASE_BY_TIME : true;

type
  node_t : 0..NODES-1;
  vc_t : 0..1;
  units_t : 0..FLITS;
  length_t : SHORT..LONG;
  kind_t : enum { PACKET, CREDIT };
  owner_t : enum { NOBODY, SOURCE, PHASE_CHANGE, CONTINUING };

  packet_t : record
    length : length_t;
    left : 0..1;
  end;

  message_t : record
    kind : kind_t;
    vc : vc_t;
    packet : packet_t;
  end;

  queue_t : record
    count : 0..DEPTH;
    held : units_t;
    entry : array [0..DEPTH-1] of packet_t;
  end;

var
  queue : array [node_t] of array [vc_t] of queue_t;
  free : array [node_t] of array [vc_t] of units_t;
  reserved : array [node_t] of array [vc_t] of owner_t;

function next(n : node_t) : node_t;
begin
  return (n + 1) % NODES;
end;

function previous(n : node_t) : node_t;
begin
  return (n + NODES - 1) % NODES;
end;

function capacity(v : vc_t) : units_t;
var slots : units_t;
begin
  if v = 0 then
    slots := SLOTS;
  else
    slots := CHANNEL_1_SLOTS;
  endif;
  if COUNT_IN_FLITS then
    return slots * LONG;
  else
    return slots;
  endif;
end;

function units(length : length_t) : units_t;
begin
  if COUNT_IN_FLITS then
    return length;
  else
    return 1;
  endif;
end;

-- injection, a turn and the phase change keep room for one more packet
function enter_need() : units_t;
begin
  if COUNT_IN_FLITS then
    return 2 * LONG;
  else
    return 2;
  endif;
end;

-- every message that a node can receive, in every state
procedure receive(n : node_t; m : message_t);
begin
  switch m.kind
  case PACKET:
    if queue[n][m.vc].count = DEPTH | queue[n][m.vc].held + units(m.packet.length) > capacity(m.vc) then
      error "packet arrives at a full queue";
    endif;
    queue[n][m.vc].entry[queue[n][m.vc].count] := m.packet;
    queue[n][m.vc].count := queue[n][m.vc].count + 1;
    queue[n][m.vc].held := queue[n][m.vc].held + units(m.packet.length);
  case CREDIT:
    if free[n][m.vc] = capacity(m.vc) then
      error "credit returned to a full count";
    endif;
    free[n][m.vc] := free[n][m.vc] + 1;
  endswitch;
end;

procedure send(n : node_t; v : vc_t; p : packet_t);
var m : message_t;
begin
  free[n][v] := free[n][v] - units(p.length);
  m.kind := PACKET;
  m.vc := v;
  m.packet := p;

  -- no guard reads the length when slots are counted, so it is not kept
  if !COUNT_IN_FLITS then
    m.packet.length := SHORT;
  endif;
  receive(next(n), m);
end;

procedure pop(n : node_t; v : vc_t);
var length : length_t;
var m : message_t;
begin
  length := queue[n][v].entry[0].length;
  for i : 0..DEPTH-2 do
    if i + 1 < queue[n][v].count then
      queue[n][v].entry[i] := queue[n][v].entry[i + 1];
    endif;
  endfor;
  undefine queue[n][v].entry[queue[n][v].count - 1];
  queue[n][v].count := queue[n][v].count - 1;
  queue[n][v].held := queue[n][v].held - units(length);

  -- one credit per unit once the tail has left
  m.kind := CREDIT;
  m.vc := v;
  for i : 1..LONG do
    if i <= units(length) then
      receive(previous(n), m);
    endif;
  endfor;
end;

function head_left(n : node_t; v : vc_t; left : 0..1) : boolean;
begin
  return queue[n][v].count > 0 & queue[n][v].entry[0].left = left;
end;

-- slots that the owner of a reservation needs
function owner_need(n : node_t; v : vc_t) : units_t;
begin
  if reserved[n][v] = CONTINUING then
    return units(queue[n][v].entry[0].length);
  else
    return enter_need();
  endif;
end;

-- the source, or the ring input's two queues
function ring_input(owner : owner_t) : boolean;
begin
  return owner = PHASE_CHANGE | owner = CONTINUING;
end;

-- A reservation bars its own channel to all but its owner, and the other channel to the other
-- inputs while the owner has its slots. The entering inputs are one source here, so a source never
-- bars another source.
function barred(n : node_t; v : vc_t; claimant : owner_t) : boolean;
begin
  return reserved[n][v] != NOBODY & reserved[n][v] != claimant
    | reserved[n][1 - v] != NOBODY & free[n][1 - v] >= owner_need(n, 1 - v)
      & ring_input(reserved[n][1 - v]) != ring_input(claimant);
end;

function change_allowed(n : node_t) : boolean;
begin
  return free[n][1] >= enter_need() & !barred(n, 1, PHASE_CHANGE);
end;

function head_can_move(n : node_t; v : vc_t) : boolean;
begin
  if head_left(n, v, 1) then
    return free[n][v] >= units(queue[n][v].entry[0].length) & !barred(n, v, CONTINUING);
  elsif v = 1 then
    return head_left(n, 1, 0);
  else
    return head_left(n, 0, 0) & change_allowed(n);
  endif;
end;

function empty() : boolean;
begin
  return forall n : node_t do forall v : vc_t do queue[n][v].count = 0 endforall endforall;
end;

-- reservation ends by time or by the owner's grant
function releasable(n : node_t; v : vc_t) : boolean;
begin
  return reserved[n][v] != NOBODY & (RELEASE_BY_TIME | free[n][v] >= owner_need(n, v));
end;

-- new packets only take room, so nothing moves again
-- A reservation that can time out does not make a state stuck, because its
-- timer ends it within the hold time. If nothing can move after the
-- release, the state that follows it is stuck and fails the check.
function stuck() : boolean;
begin
  return !empty() & forall n : node_t do
    !head_can_move(n, 0) & !head_can_move(n, 1)
    & !releasable(n, 0) & !releasable(n, 1)
  endforall;
end;

-- a packet that wants the output channel and lacks its slots
function waiting(n : node_t; v : vc_t; owner : owner_t) : boolean;
begin
  switch owner
  case SOURCE:
    return (ALL_ENTRIES | v = 0) & free[n][v] < enter_need();
  case PHASE_CHANGE:
    return v = 1 & head_left(n, 0, 0) & free[n][1] < enter_need();
  case CONTINUING:
    return head_left(n, v, 1) & free[n][v] < units(queue[n][v].entry[0].length);
  else
    return false;
  endswitch;
end;

startstate
begin
  for n : node_t do
    for v : vc_t do
      queue[n][v].count := 0;
      queue[n][v].held := 0;
      undefine queue[n][v].entry;
      free[n][v] := capacity(v);
      reserved[n][v] := NOBODY;
    endfor;
  endfor;
end;

-- injection, or a turn from another dimension, for one or two hops
-- an intermediate equal to the source enters on channel 1
ruleset n : node_t; v : vc_t; length : length_t; left : 0..1 do
  rule "enter"
    (ALL_ENTRIES | v = 0 & left = 1)
    & free[n][v] >= enter_need() & !barred(n, v, SOURCE)
  ==>
  var p : packet_t;
  begin
    p.length := length;
    p.left := left;
    send(n, v, p);
    if reserved[n][v] = SOURCE then
      reserved[n][v] := NOBODY;
    endif;
  end;
endruleset;

ruleset n : node_t; v : vc_t do
  rule "continue"
    head_left(n, v, 1) & head_can_move(n, v)
  ==>
  var p : packet_t;
  begin
    p := queue[n][v].entry[0];
    pop(n, v);
    p.left := 0;
    send(n, v, p);
    if reserved[n][v] = CONTINUING then
      reserved[n][v] := NOBODY;
    endif;
  end;
endruleset;

ruleset n : node_t; left : 0..1 do
  rule "phase change"
    head_left(n, 0, 0) & change_allowed(n)
  ==>
  var p : packet_t;
  begin
    p := queue[n][0].entry[0];
    pop(n, 0);
    p.left := left;
    send(n, 1, p);
    if reserved[n][1] = PHASE_CHANGE then
      reserved[n][1] := NOBODY;
    endif;
  end;
endruleset;

ruleset n : node_t do
  rule "eject"
    head_left(n, 1, 0)
  ==>
  begin
    pop(n, 1);
  end;
endruleset;

-- a waiting packet reserves
-- Only a packet that cannot move reserves. An owner that can move keeps its slots, because its
-- channel is barred to everyone else, and its move ends the reservation.
-- An entering packet or a phase change reserves only while a continuing packet on its channel
-- could move, to keep the run within five minutes. Taken earlier, its reservation holds back
-- nothing until then, so taking it at that point still reaches every stuck state.
ruleset n : node_t; v : vc_t; owner : owner_t do
  rule "reserve"
    reserved[n][0] = NOBODY & reserved[n][1] = NOBODY & waiting(n, v, owner)
    & (owner = CONTINUING | head_left(n, v, 1) & free[n][v] >= units(queue[n][v].entry[0].length))
  ==>
  begin
    reserved[n][v] := owner;
  end;
endruleset;

-- any hold time
-- No cooling is kept after a time-out. The model is never forced to reserve, so it already holds
-- every state in which a cooling output takes no reservation.
ruleset n : node_t; v : vc_t do
  rule "reservation times out"
    RELEASE_BY_TIME & reserved[n][v] != NOBODY
  ==>
  begin
    reserved[n][v] := NOBODY;
  end;
endruleset;

invariant "units conserved"
  forall n : node_t do
    forall v : vc_t do
      free[n][v] + queue[next(n)][v].held = capacity(v)
    endforall
  endforall;

invariant "no packet stuck"
  !stuck();

liveness "network drains"
  empty();
