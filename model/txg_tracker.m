-- ----------------------------------------------------------------------
-- txg_tracker.m : cycle model of tracker, pick and consume
-- ----------------------------------------------------------------------

-- One rule firing is one clk edge. FAULT selects a seeded fault for the
-- negative runs, 0 is the design:
--   1  request intake reuses a slot consumed in the same cycle
--   2  the pick offer is registered one cycle ahead without the grant
--   3  the scheduler keeps contexts of slots that were not valid
const
  QUEUES    : 2;
  SLOTS     : 2;
  FRAGMENTS : 3;
  FAULT     : 0;

type
  queue_t : 0..QUEUES-1;
  slot_t  : 0..SLOTS-1;
  seq_t   : 0..SLOTS-1;
  tag_t   : 0..QUEUES*SLOTS-1;
  index_t : 0..FRAGMENTS-1;

  fragment_t : record
    packet : 0..1;
    index  : index_t;
  end;

  context_t : record
    fragment : fragment_t;
    first    : boolean;
    last     : boolean;
    seq      : seq_t;
  end;

var
  -- request intake
  alloc_seq : array [queue_t] of seq_t;
  pending   : array [queue_t] of array [slot_t] of boolean;

  -- tracker
  valid     : array [queue_t] of array [slot_t] of boolean;
  done      : array [queue_t] of array [slot_t] of boolean;
  first     : array [queue_t] of array [slot_t] of boolean;
  last      : array [queue_t] of array [slot_t] of boolean;
  seq       : array [queue_t] of array [slot_t] of seq_t;
  head_seq  : array [queue_t] of seq_t;
  busy      : array [queue_t] of boolean;
  pointer   : queue_t;
  offer     : queue_t;

  -- context store, one entry per slot, kept after the slot is freed
  context   : array [queue_t] of array [slot_t] of context_t;

  -- scheduler
  current    : queue_t;
  first_slot : slot_t;
  next_seq   : seq_t;
  waiting    : queue_t;
  wait_slot  : slot_t;
  known      : array [slot_t] of boolean;
  copy       : array [slot_t] of context_t;

  -- ring engine
  credit    : array [queue_t] of 0..SLOTS;
  packet    : array [queue_t] of 0..1;
  index     : array [queue_t] of 0..FRAGMENTS;
  length    : array [queue_t] of 1..FRAGMENTS;

  -- reference
  owner         : array [queue_t] of array [slot_t] of fragment_t;
  expect_packet : array [queue_t] of 0..1;
  expect_index  : array [queue_t] of index_t;
  requested     : array [queue_t] of 0..SLOTS;
  passed        : array [queue_t] of 0..QUEUES;

-- ----------------------------------------------------------------------
-- Combinational terms of one cycle
-- ----------------------------------------------------------------------

function queue_of(t : tag_t) : queue_t;
begin
  return t / SLOTS;
end;

function slot_of(t : tag_t) : slot_t;
begin
  return t % SLOTS;
end;

function head(q : queue_t) : 0..SLOTS;
begin
  for s : slot_t do
    if valid[q][s] & seq[q][s] = head_seq[q] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function eligible(q : queue_t) : boolean;
var h : 0..SLOTS;
begin
  h := head(q);
  if busy[q] | h = SLOTS then
    return false;
  endif;
  if !done[q][h] then
    return false;
  endif;
  return (exists s : slot_t do valid[q][s] & last[q][s] end)
       | (forall s : slot_t do valid[q][s] end);
end;

-- round-robin scan from the pointer, QUEUES when nothing is eligible
function scan() : 0..QUEUES;
var q : queue_t;
begin
  for k : 0..QUEUES-1 do
    q := (pointer + k) % QUEUES;
    if eligible(q) then
      return q;
    endif;
  endfor;
  return QUEUES;
end;

function pick() : 0..QUEUES;
begin
  if FAULT = 2 then
    if isundefined(offer) then
      return QUEUES;
    endif;
    return offer;
  endif;
  return scan();
end;

function can_take() : boolean;
begin
  return isundefined(waiting);
end;

-- slot of the scheduler's next fragment, SLOTS while it is unknown
function next_slot() : 0..SLOTS;
begin
  if isundefined(current) then
    return SLOTS;
  endif;
  if isundefined(next_seq) then
    return first_slot;
  endif;
  for s : slot_t do
    if known[s] & copy[s].seq = next_seq then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- context read issued in this cycle, QUEUES for none
function reading() : 0..QUEUES;
var s : 0..SLOTS;
begin
  if isundefined(current) then
    return QUEUES;
  endif;
  s := next_slot();
  if s = SLOTS then
    return current;
  endif;
  if !known[s] then
    return current;
  endif;
  return QUEUES;
end;

function ready(s : 0..SLOTS) : boolean;
begin
  if s = SLOTS then
    return false;
  endif;
  return known[s] & valid[current][s] & done[current][s];
end;

-- second fragment of the same cycle, SLOTS when there is none
function after(s : slot_t) : 0..SLOTS;
begin
  if copy[s].last then
    return SLOTS;
  endif;
  for t : slot_t do
    if t != s & known[t] & copy[t].seq = (copy[s].seq + 1) % SLOTS then
      return t;
    endif;
  endfor;
  return SLOTS;
end;

function usable(q : queue_t; s : slot_t; consumed : boolean) : boolean;
begin
  if FAULT = 1 & consumed then
    return true;
  endif;
  return !valid[q][s] & !pending[q][s];
end;

function held(q : queue_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if valid[q][s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- tag_free sends the lowest pending tag, QUEUES * SLOTS for none
function free_tag() : 0..QUEUES * SLOTS;
begin
  for t : tag_t do
    if pending[queue_of(t)][slot_of(t)] then
      return t;
    endif;
  endfor;
  return QUEUES * SLOTS;
end;

-- ----------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------

startstate "reset"
begin
  for q : queue_t do
    for s : slot_t do
      valid[q][s] := false;
      done[q][s] := false;
      first[q][s] := false;
      last[q][s] := false;
      seq[q][s] := 0;
      pending[q][s] := true;
      context[q][s].fragment.packet := 0;
      context[q][s].fragment.index := 0;
      context[q][s].first := false;
      context[q][s].last := false;
      context[q][s].seq := 0;
      undefine owner[q][s];
    endfor;
    alloc_seq[q] := 0;
    head_seq[q] := 0;
    busy[q] := false;
    credit[q] := 0;
    packet[q] := 0;
    index[q] := 0;
    undefine length[q];
    expect_packet[q] := 0;
    expect_index[q] := 0;
    requested[q] := 0;
    passed[q] := 0;
  endfor;
  pointer := 0;
  undefine offer;
  undefine current;
  undefine first_slot;
  undefine next_seq;
  undefine waiting;
  undefine wait_slot;
  for s : slot_t do
    known[s] := false;
  endfor;
  undefine copy;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- request  : 0 none, else 1 + 2 * queue + long
-- finish   : tag written to its last line, QUEUES * SLOTS for none
-- take     : pick_ready, which the scheduler may also hold low
-- consumed : fragments read out in this cycle
-- newer    : a context read that meets a write returns the new value
ruleset request : 0..2 * QUEUES;
        finish  : 0..QUEUES * SLOTS;
        take    : boolean;
        consumed : 0..2;
        newer   : boolean do
rule "cycle"
  -- ring engine request with credit
  (request = 0
   | (credit[(request - 1) / 2] > 0
      & (index[(request - 1) / 2] = 0 | (request - 1) % 2 = 0)))

  -- writer: last line of a valid fragment
  & (finish = QUEUES * SLOTS
     | (valid[queue_of(finish)][slot_of(finish)] & !done[queue_of(finish)][slot_of(finish)]))

  & (consumed = 0
     | (ready(next_slot())
        & (consumed = 2 -> ready(after(next_slot())))))

  & (newer -> (request > 0 & reading() = (request - 1) / 2))
==>
var
  grant        : boolean;
  gq           : queue_t;
  gslot        : 0..SLOTS;
  cq           : queue_t;
  one          : 0..SLOTS;
  two          : 0..SLOTS;
  gone         : array [slot_t] of boolean;
  end_packet   : boolean;
  following    : seq_t;
  aq           : queue_t;
  aslot        : 0..SLOTS;
  read_queue   : 0..QUEUES;
  read_valid   : array [slot_t] of boolean;
  read_data    : array [slot_t] of context_t;
  scanned      : 0..QUEUES;
  was_eligible : array [queue_t] of boolean;
  free         : 0..QUEUES * SLOTS;
begin
  -- combinational terms from the registers
  grant := take & pick() != QUEUES & can_take();
  if grant then
    gq := pick();
    gslot := head(gq);
  endif;
  scanned := scan();
  free := free_tag();
  for q : queue_t do
    was_eligible[q] := eligible(q);
  endfor;

  for t : slot_t do
    gone[t] := false;
  endfor;
  one := SLOTS;
  two := SLOTS;
  end_packet := false;
  if consumed > 0 then
    cq := current;
    one := next_slot();
    gone[one] := true;
    end_packet := copy[one].last;
    following := (copy[one].seq + consumed) % SLOTS;
    if consumed = 2 then
      two := after(one);
      gone[two] := true;
      end_packet := copy[two].last;
    endif;
  endif;

  read_queue := reading();
  if read_queue != QUEUES then
    for t : slot_t do
      read_valid[t] := valid[read_queue][t] & !gone[t];
      if FAULT = 3 then
        read_valid[t] := true;
      endif;
      read_data[t] := context[read_queue][t];
    endfor;
  endif;

  -- request intake: lowest usable slot
  if request > 0 then
    aq := (request - 1) / 2;
    aslot := SLOTS;
    for t : slot_t do
      if aslot = SLOTS & usable(aq, t, consumed > 0 & aq = cq & gone[t]) then
        aslot := t;
      endif;
    endfor;
    if aslot = SLOTS then
      error "request without a usable slot";
    endif;
  endif;

  -- coverage
  cover "allocation and consume in one queue at one edge"
    request > 0 & consumed > 0 & aq = cq;
  cover "two fragments consumed at one edge" consumed = 2;
  cover "grant while a packet streams" grant & !isundefined(current);
  cover "offer held for a cycle" pick() != QUEUES & !grant;
  cover "context read meets a write" newer;
  cover "refilled slot read for a running packet"
    read_queue != QUEUES & !isundefined(next_seq)
    & exists t : slot_t do read_valid[t] & !known[t] end;
  cover "last line written while the pick scans" finish != QUEUES * SLOTS & scanned != QUEUES;

  -- checks at pick and consume
  if grant then
    assert !busy[gq] "queue picked twice";
    assert gslot != SLOTS "pick without a head fragment";
    assert first[gq][gslot] "packet picked in its middle";
  endif;

  for t : slot_t do
    if gone[t] then
      assert valid[cq][t] & done[cq][t] "consume of a slot that is not done";
      assert copy[t].fragment = owner[cq][t] "context of another fragment";
    endif;
  endfor;
  if consumed > 0 then
    assert owner[cq][one].packet = expect_packet[cq]
         & owner[cq][one].index = expect_index[cq] "fragment out of order";
    if consumed = 2 then
      assert owner[cq][two].packet = expect_packet[cq]
           & owner[cq][two].index = expect_index[cq] + 1 "fragment out of order";
    endif;
    if end_packet then
      expect_packet[cq] := 1 - expect_packet[cq];
      expect_index[cq] := 0;
    else
      expect_index[cq] := expect_index[cq] + consumed;
    endif;
  endif;

  -- allocation
  if request > 0 then
    assert !valid[aq][aslot] | (FAULT = 1 & gone[aslot] & aq = cq) "slot held by two fragments";
    valid[aq][aslot] := true;
    done[aq][aslot] := false;
    first[aq][aslot] := index[aq] = 0;
    if index[aq] = 0 then
      length[aq] := (request - 1) % 2 = 1 ? FRAGMENTS : 1;
    endif;
    last[aq][aslot] := index[aq] + 1 = length[aq];
    seq[aq][aslot] := alloc_seq[aq];
    alloc_seq[aq] := (alloc_seq[aq] + 1) % SLOTS;
    owner[aq][aslot].packet := packet[aq];
    owner[aq][aslot].index := index[aq];
    context[aq][aslot].fragment := owner[aq][aslot];
    context[aq][aslot].first := first[aq][aslot];
    context[aq][aslot].last := last[aq][aslot];
    context[aq][aslot].seq := seq[aq][aslot];
    if newer then
      read_data[aslot] := context[aq][aslot];
    endif;

    credit[aq] := credit[aq] - 1;
    requested[aq] := requested[aq] + 1;
    if last[aq][aslot] then
      index[aq] := 0;
      packet[aq] := 1 - packet[aq];
      undefine length[aq];
    else
      index[aq] := index[aq] + 1;
    endif;
  endif;

  -- writer
  if finish != QUEUES * SLOTS then
    done[queue_of(finish)][slot_of(finish)] := true;
  endif;

  -- consume clears the slot after any allocation of this edge
  for t : slot_t do
    if gone[t] then
      valid[cq][t] := false;
      done[cq][t] := false;
      undefine owner[cq][t];
      assert !pending[cq][t] "free tag lost";
      pending[cq][t] := true;
    endif;
  endfor;
  if consumed > 0 then
    requested[cq] := requested[cq] - consumed;
    head_seq[cq] := (head_seq[cq] + consumed) % SLOTS;
    if end_packet then
      busy[cq] := false;
    endif;
  endif;

  -- tag_free
  if free != QUEUES * SLOTS then
    pending[queue_of(free)][slot_of(free)] := false;
    assert credit[queue_of(free)] < SLOTS "credit beyond the queue's slots";
    credit[queue_of(free)] := credit[queue_of(free)] + 1;
  endif;

  -- round-robin fairness
  for q : queue_t do
    if grant & q = gq | !was_eligible[q] then
      passed[q] := 0;
    elsif grant then
      passed[q] := passed[q] + 1;
      assert passed[q] < QUEUES "eligible queue passed over";
    endif;
  endfor;

  if grant then
    busy[gq] := true;
    pointer := (gq + 1) % QUEUES;
  endif;

  -- scheduler
  for t : slot_t do
    if gone[t] then
      known[t] := false;
      undefine copy[t];
    endif;
  endfor;
  if end_packet then
    read_queue := QUEUES;
    for t : slot_t do
      known[t] := false;
    endfor;
    undefine copy;
    undefine next_seq;
    undefine first_slot;
    undefine current;
    if !isundefined(waiting) then
      current := waiting;
      first_slot := wait_slot;
      undefine waiting;
      undefine wait_slot;
    endif;
  elsif consumed > 0 then
    next_seq := following;
  endif;

  if read_queue != QUEUES then
    for t : slot_t do
      known[t] := read_valid[t];
      if read_valid[t] then
        copy[t] := read_data[t];
      else
        undefine copy[t];
      endif;
    endfor;
  endif;

  if grant then
    if isundefined(current) then
      current := gq;
      first_slot := gslot;
    else
      waiting := gq;
      wait_slot := gslot;
    endif;
  endif;

  if FAULT = 2 then
    if scanned = QUEUES then
      undefine offer;
    else
      offer := scanned;
    endif;
  endif;
end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "scheduler queues are busy"
  (!isundefined(current) -> busy[current])
  & (!isundefined(waiting) -> busy[waiting] & !isundefined(current) & waiting != current);

invariant "every requested fragment holds a slot"
  forall q : queue_t do requested[q] = held(q) end;

liveness "drains"
  forall q : queue_t do
    credit[q] = SLOTS & index[q] = 0 & !busy[q]
  end;
