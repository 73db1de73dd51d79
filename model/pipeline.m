const
  CHECK_ALLOCATOR : true;
  CHECK_INJECTION : true;

  -- allocator
  SLOTS : 3;
  MAX_LEN : 3;
  WIRE : 2;

  -- injection unit
  DESTS : 2;
  SEQS : 4;
  CANDS : 2;
  PENDING : 2;
  FW_WAIT : 2;

type
  slots_t : 0..SLOTS;
  len_t : 2..MAX_LEN;
  request_t : enum { NONE, CONTINUE, TWO_SLOTS };
  vc_t : 0..1;

  dest_t : 0..DESTS-1;
  seq_t : 0..SEQS-1;
  cand_t : 0..CANDS-1;
  op_t : enum { READ_CAND, READ_SEQ, WRITE_CAND, WRITE_SEQ };
  head_t : 0..DESTS;

  word_t : record
    cand : cand_t;
    seq : seq_t;
  end;

  access_t : record
    op : op_t;
    dest : dest_t;
    cand : cand_t;
    seq : seq_t;
  end;

  pending_t : record
    valid : boolean;
    addr : dest_t;
    word : word_t;
  end;

var
  -- allocator state for one output
  slots : array [vc_t] of slots_t;
  slot_take : array [vc_t] of boolean;
  wire : array [vc_t] of array [1..WIRE] of boolean;
  downstream : array [vc_t] of slots_t;
  out_busy : boolean;
  busy_vc : vc_t;
  flits_left : 0..MAX_LEN;
  head_next : boolean;

  -- injection unit
  ram : array [dest_t] of word_t;
  access_pending : boolean;
  access : access_t;
  read_valid : boolean;
  read_access : boolean;
  read_addr : dest_t;
  ram_rdata : word_t;
  pend : array [0..PENDING-1] of pending_t;
  fw_done : boolean;
  fw_busy : boolean;
  fw_wait : 0..FW_WAIT;

  -- reference order, taken when a read takes the port
  reference : array [dest_t] of word_t;
  expect : word_t;

function taking(v : vc_t) : 0..1;
begin
  if slot_take[v] then
    return 1;
  else
    return 0;
  endif;
end;

function pulses(v : vc_t) : slots_t;
var count : slots_t;
begin
  count := 0;
  for stage : 1..WIRE do
    if wire[v][stage] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- the packet on the link has not reached the neighbor whole
function in_transit(v : vc_t) : 0..1;
begin
  if out_busy & busy_vc = v then
    return 1;
  else
    return 0;
  endif;
end;

-- youngest pending write to the word, or the array
function newest_is_reference(d : dest_t) : boolean;
var word : word_t;
begin
  word := ram[d];
  for i : 0..PENDING-1 do
    if pend[i].valid & pend[i].addr = d then
      word := pend[i].word;
    endif;
  endfor;
  return word.cand = reference[d].cand & word.seq = reference[d].seq;
end;

startstate
begin
  for v : vc_t do
    slots[v] := SLOTS;
    slot_take[v] := false;
    for stage : 1..WIRE do
      wire[v][stage] := false;
    endfor;
    downstream[v] := 0;
  endfor;
  out_busy := false;
  undefine busy_vc;
  flits_left := 0;
  head_next := false;

  -- firmware writes both fields of every destination before traffic
  for d : dest_t do
    ram[d].cand := 0;
    ram[d].seq := 0;
    reference[d] := ram[d];
  endfor;
  access_pending := false;
  undefine access;
  read_valid := false;
  read_access := false;
  undefine read_addr;
  undefine ram_rdata;
  for i : 0..PENDING-1 do
    pend[i].valid := false;
    undefine pend[i].addr;
    undefine pend[i].word;
  endfor;
  fw_done := false;
  fw_busy := false;
  fw_wait := 0;
  undefine expect;
end;

-- one core cycle of the allocator for one output, both channels
ruleset request0 : request_t; request1 : request_t; pick : vc_t; length : len_t; flit : boolean;
        leave0 : boolean; leave1 : boolean do
  rule "allocator cycle"
    CHECK_ALLOCATOR & (out_busy | !flit) & (head_next -> flit)
    & (request0 = NONE & request1 = NONE -> length = 2)
    & (request0 = NONE | request1 = NONE -> pick = 0)
  ==>
  var request : array [vc_t] of request_t;
  var leave : array [vc_t] of boolean;
  var eligible : array [vc_t] of boolean;
  var grant : array [vc_t] of boolean;
  var last : boolean;
  var out_free : boolean;
  var credit : boolean;
  begin
    request[0] := request0;
    request[1] := request1;
    leave[0] := leave0;
    leave[1] := leave1;
    last := out_busy & flit & flits_left = 1;
    out_free := !out_busy | last;

    -- has_one and has_two come from the count register, which takes a grant one cycle late
    for v : vc_t do
      eligible[v] := out_free & (request[v] = CONTINUE & slots[v] >= 1 | request[v] = TWO_SLOTS & slots[v] >= 2);
    endfor;
    for v : vc_t do
      grant[v] := eligible[v] & (!eligible[1 - v] | pick = v);
      if grant[v] then
        assert !slot_take[v] "grant sees a count that misses the last grant";
        assert request[v] != TWO_SLOTS | slots[v] - taking(v) >= 2 "two-slot grant takes the last slot";
        assert slots[v] - taking(v) >= 1 "grant without a free slot";
      endif;
    endfor;

    -- counter edge
    for v : vc_t do
      credit := wire[v][WIRE];
      if slot_take[v] & !credit then
        slots[v] := slots[v] - 1;
      elsif credit & !slot_take[v] then
        if slots[v] = SLOTS then
          error "slot returned to a full count";
        endif;
        slots[v] := slots[v] + 1;
      endif;
      slot_take[v] := grant[v];
    endfor;

    -- output hold
    if out_busy & flit then
      flits_left := flits_left - 1;
    endif;
    if out_busy & flits_left = 0 then
      out_busy := false;
      undefine busy_vc;
    endif;

    -- a tail leaves the neighbor's queue, one pulse per channel and cycle
    for v : vc_t do
      for stage := WIRE to 2 by -1 do
        wire[v][stage] := wire[v][stage - 1];
      endfor;
      wire[v][1] := false;
      if leave[v] & downstream[v] > in_transit(v) then
        wire[v][1] := true;
        downstream[v] := downstream[v] - 1;
      endif;
    endfor;

    for v : vc_t do
      if grant[v] then
        out_busy := true;
        busy_vc := v;
        flits_left := length;
        downstream[v] := downstream[v] + 1;
      endif;
    endfor;
    head_next := grant[0] | grant[1];
  end;
endruleset;

-- one core cycle of the injection unit's look-up pipeline
ruleset head : head_t; fw : boolean; op : op_t; dest : dest_t; cand : cand_t; seq : seq_t do
  rule "injection cycle"
    CHECK_INJECTION & (fw -> !fw_busy)
    & (!fw -> op = READ_CAND & dest = 0 & cand = 0 & seq = 0)
    & (op != WRITE_CAND -> cand = 0) & (op != WRITE_SEQ -> seq = 0)
  ==>
  var issue_access : boolean;
  var issue_write : boolean;
  var issue_inject : boolean;
  var addr : dest_t;
  var merged : word_t;
  var push : boolean;
  var word : word_t;
  var slot : 0..PENDING;
  begin
    -- port order: firmware, oldest pending write, look-up
    issue_access := access_pending;
    issue_write := !access_pending & pend[0].valid;
    issue_inject := !access_pending & !pend[0].valid & head != 0;

    -- read stage, newest pending write wins
    push := false;
    if read_valid then
      merged := ram_rdata;
      for i : 0..PENDING-1 do
        if pend[i].valid & pend[i].addr = read_addr then
          merged := pend[i].word;
        endif;
      endfor;

      if !read_access then
        assert merged.seq = expect.seq "stamped sequence number repeated or skipped";
        assert merged.cand = expect.cand "stamped with a stale candidate word";
        push := true;
        word.cand := merged.cand;
        word.seq := (merged.seq + 1) % SEQS;
      else
        switch access.op
        case READ_CAND:
          assert merged.cand = expect.cand "firmware reads a stale candidate word";
        case READ_SEQ:
          assert merged.seq = expect.seq "firmware reads a stale sequence number";
        case WRITE_CAND:
          push := true;
          word.cand := access.cand;
          word.seq := merged.seq;
        case WRITE_SEQ:
          push := true;
          word.cand := merged.cand;
          word.seq := access.seq;
        endswitch;
      endif;
    endif;

    -- array port
    if issue_access then
      addr := access.dest;
    elsif issue_write then
      addr := pend[0].addr;
    elsif issue_inject then
      addr := head - 1;
    endif;
    if issue_write then
      ram[addr] := pend[0].word;
    endif;
    if issue_access | issue_inject then
      ram_rdata := ram[addr];
    else
      undefine ram_rdata;
    endif;

    -- pending writes, oldest in entry 0
    if issue_write then
      for i : 0..PENDING-2 do
        pend[i] := pend[i + 1];
      endfor;
      pend[PENDING-1].valid := false;
      undefine pend[PENDING-1].addr;
      undefine pend[PENDING-1].word;
    endif;
    if push then
      slot := PENDING;
      for i := PENDING-1 to 0 by -1 do
        if !pend[i].valid then
          slot := i;
        endif;
      endfor;
      if slot = PENDING then
        error "pending write lost";
      endif;
      pend[slot].valid := true;
      pend[slot].addr := read_addr;
      pend[slot].word := word;
    endif;

    -- the order of record is the order in which reads take the port
    if issue_inject then
      expect := reference[addr];
      reference[addr].seq := (reference[addr].seq + 1) % SEQS;
    elsif issue_access then
      expect := reference[addr];
      switch access.op
      case WRITE_CAND:
        reference[addr].cand := access.cand;
      case WRITE_SEQ:
        reference[addr].seq := access.seq;
      else
      endswitch;
    else
      undefine expect;
    endif;

    -- firmware handshake
    if fw_done then
      fw_busy := false;
      fw_wait := 0;
      undefine access;
    endif;
    fw_done := read_valid & read_access;
    if fw_busy then
      if fw_wait = FW_WAIT then
        error "firmware access starved";
      endif;
      fw_wait := fw_wait + 1;
    endif;
    if issue_access then
      access_pending := false;
    endif;
    if fw then
      access_pending := true;
      fw_busy := true;
      access.op := op;
      access.dest := dest;
      access.cand := cand;
      access.seq := seq;
    endif;

    -- read stage registers
    read_valid := issue_access | issue_inject;
    read_access := issue_access;
    if issue_access | issue_inject then
      read_addr := addr;
    else
      undefine read_addr;
    endif;
  end;
endruleset;

invariant "slots conserved"
  forall v : vc_t do
    slots[v] - taking(v) + pulses(v) + downstream[v] = SLOTS
  endforall;

invariant "no write lost"
  forall d : dest_t do
    (read_valid & read_addr = d) | newest_is_reference(d)
  endforall;
