-- ----------------------------------------------------------------------
-- txg_messages.m : slot, tag and completion message model
-- ----------------------------------------------------------------------

-- FAULT selects a seeded fault for the negative runs, 0 is the design:
--   1  allocation may take a slot whose free tag is still pending
--   2  stale beats are discarded at the writer, not marked at the port
--   3  outstanding bits are cleared at the writer, not at the port
--   4  a tag on tag_* in the first cycle of a core reset is lost
--   5  FLUSH clears outstanding bits without returning the freed tags
--   6  the ring engine presents requests in one order over all queues
const
  QUEUES    : 2;
  SLOTS     : 2;
  FRAGMENTS : 3;
  BEATS     : 2;
  DEPTH     : 1;
  RESETS    : 2;
  FAULT     : 0;

type
  queue_t  : scalarset(QUEUES);
  slot_t   : 0..SLOTS-1;
  search_t : 0..SLOTS;
  seq_t    : 0..SLOTS-1;
  index_t  : 0..FRAGMENTS-1;

  fragment_t : record
    packet : 0..1;
    index  : index_t;
    first  : boolean;
    last   : boolean;
  end;

  slot_r : record
    allocated : boolean;
    fragment  : fragment_t;
    seq       : seq_t;
    written   : 0..BEATS;
    done      : boolean;
  end;

  -- host read in the PCIe controller
  read_r : record
    active : boolean;
    beats  : 1..BEATS;
    live   : boolean;
  end;

  -- completion beat between port and writer
  beat_r : record
    queue   : queue_t;
    slot    : slot_t;
    last    : boolean;
    discard : boolean;
    live    : boolean;
  end;

var
  -- block
  slots       : array [queue_t] of array [slot_t] of slot_r;
  outstanding : array [queue_t] of array [slot_t] of boolean;
  pending     : array [queue_t] of array [slot_t] of boolean;
  alloc_seq   : array [queue_t] of seq_t;
  head_seq    : array [queue_t] of seq_t;
  busy        : array [queue_t] of boolean;
  buffer      : array [0..DEPTH-1] of beat_r;
  count       : 0..DEPTH;
  current     : queue_t;
  waiting     : queue_t;

  -- tag_* towards the ring engine
  tag_wire    : array [queue_t] of array [slot_t] of boolean;

  -- host
  reads       : array [queue_t] of array [slot_t] of read_r;

  -- ring engine
  credit      : array [queue_t] of 0..SLOTS;
  packet      : array [queue_t] of 0..1;
  index       : array [queue_t] of 0..FRAGMENTS;
  length      : array [queue_t] of 1..FRAGMENTS;
  hol         : queue_t;

  -- segmentation block
  expect_packet : array [queue_t] of 0..1;
  expect_index  : array [queue_t] of index_t;

  resets      : 0..RESETS;
  flushed     : boolean;

-- ----------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------

function usable(q : queue_t; s : slot_t) : boolean;
begin
  if FAULT = 1 then
    return !slots[q][s].allocated & !outstanding[q][s];
  endif;
  return !slots[q][s].allocated & !outstanding[q][s] & !pending[q][s];
end;

function credited(q : queue_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !slots[q][s].allocated & !outstanding[q][s] & !pending[q][s] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function head(q : queue_t) : search_t;
begin
  for s : slot_t do
    if slots[q][s].allocated & slots[q][s].seq = head_seq[q] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function head_done(q : queue_t) : boolean;
var h : search_t;
begin
  h := head(q);
  if h = SLOTS then
    return false;
  endif;
  return slots[q][h].done;
end;

function eligible(q : queue_t) : boolean;
var h : search_t;
begin
  h := head(q);
  if busy[q] | h = SLOTS then
    return false;
  endif;
  if !slots[q][h].done then
    return false;
  endif;
  return (exists s : slot_t do slots[q][s].allocated & slots[q][s].fragment.last end)
       | (forall s : slot_t do slots[q][s].allocated end);
end;

procedure free_slot(var s : slot_r);
begin
  s.allocated := false;
  undefine s.fragment;
  undefine s.seq;
  undefine s.written;
  undefine s.done;
end;

procedure return_tag(q : queue_t; s : slot_t);
begin
  assert !pending[q][s] "free tag lost";
  pending[q][s] := true;
end;

procedure clear_core();
begin
  for q : queue_t do
    for s : slot_t do
      free_slot(slots[q][s]);
      pending[q][s] := !outstanding[q][s];
    endfor;
    alloc_seq[q] := 0;
    head_seq[q] := 0;
    busy[q] := false;
  endfor;
  undefine buffer;
  count := 0;
  undefine current;
  undefine waiting;
end;

procedure clear_ring_engine();
begin
  for q : queue_t do
    credit[q] := 0;
    if index[q] != 0 then
      packet[q] := 1 - packet[q];
    endif;
    index[q] := 0;
    undefine length[q];
    expect_packet[q] := packet[q];
    expect_index[q] := 0;
  endfor;
  undefine hol;
end;

-- ----------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------

-- Outstanding bits come up unknown, and all set is the case that needs
-- FLUSH before any slot can be used.
startstate "power-up"
begin
  for q : queue_t do
    for s : slot_t do
      outstanding[q][s] := true;
      tag_wire[q][s] := false;
      reads[q][s].active := false;
      undefine reads[q][s].beats;
      undefine reads[q][s].live;
    endfor;
    packet[q] := 0;
    index[q] := 0;
  endfor;
  clear_core();
  clear_ring_engine();
  resets := 0;
  flushed := false;
end;

-- ----------------------------------------------------------------------
-- Ring engine requests and block allocation
-- ----------------------------------------------------------------------

-- A packet is one fragment or FRAGMENTS fragments, the second longer
-- than the queue's slots.
ruleset q : queue_t; long : boolean do
  rule "request"
    credit[q] > 0
    & (index[q] = 0 | !long)
    & (FAULT != 6 | (!isundefined(hol) & hol = q))
  ==>
  var s : search_t;
  begin
    if index[q] = 0 then
      length[q] := long ? FRAGMENTS : 1;
    endif;

    -- lowest usable slot
    s := SLOTS;
    for t : slot_t do
      if s = SLOTS & usable(q, t) then
        s := t;
      endif;
    endfor;
    if s = SLOTS then
      error "request without a usable slot";
    endif;

    assert !slots[q][s].allocated "slot held by two fragments";
    assert !outstanding[q][s] & !reads[q][s].active "tag reissued while outstanding";

    slots[q][s].allocated := true;
    slots[q][s].fragment.packet := packet[q];
    slots[q][s].fragment.index := index[q];
    slots[q][s].fragment.first := index[q] = 0;
    slots[q][s].fragment.last := index[q] + 1 = length[q];
    slots[q][s].seq := alloc_seq[q];
    slots[q][s].written := 0;
    slots[q][s].done := false;
    alloc_seq[q] := (alloc_seq[q] + 1) % SLOTS;
    outstanding[q][s] := true;
    tag_wire[q][s] := true;

    credit[q] := credit[q] - 1;
    if index[q] + 1 = length[q] then
      index[q] := 0;
      packet[q] := 1 - packet[q];
      undefine length[q];
    else
      index[q] := index[q] + 1;
    endif;
    undefine hol;
  end;

  rule "ring engine picks its next queue"
    FAULT = 6 & isundefined(hol) & !long
  ==>
  begin
    hol := q;
  end;
end;

-- ----------------------------------------------------------------------
-- Host reads and completions
-- ----------------------------------------------------------------------

ruleset q : queue_t; s : slot_t do
  rule "host read"
    tag_wire[q][s]
  ==>
  begin
    assert !reads[q][s].active "second read on one tag";
    cover "tag issued before a reset is read after it" !slots[q][s].allocated;
    tag_wire[q][s] := false;
    reads[q][s].active := true;
    reads[q][s].beats := BEATS;
    reads[q][s].live := slots[q][s].allocated;
  end;

  rule "completion beat"
    reads[q][s].active & count < DEPTH
  ==>
  var last : boolean;
  begin
    cover "reads of two tags interleaved"
      exists r : queue_t do exists t : slot_t do
        reads[r][t].active & reads[r][t].beats < BEATS & !(r = q & t = s)
      end end;
    assert outstanding[q][s] "completion for a tag that is not outstanding";
    last := reads[q][s].beats = 1;

    buffer[count].queue := q;
    buffer[count].slot := s;
    buffer[count].last := last;
    buffer[count].discard := !slots[q][s].allocated;
    buffer[count].live := reads[q][s].live;
    count := count + 1;

    if last then
      reads[q][s].active := false;
      undefine reads[q][s].beats;
      undefine reads[q][s].live;
      if FAULT != 3 then
        outstanding[q][s] := false;
        if !slots[q][s].allocated then
          cover "stale last beat frees its slot" resets > 0;
          return_tag(q, s);
        endif;
      endif;
    else
      reads[q][s].beats := reads[q][s].beats - 1;
    endif;
  end;
end;

rule "writer"
  count > 0
==>
var q : queue_t;
var s : slot_t;
var discard : boolean;
begin
  q := buffer[0].queue;
  s := buffer[0].slot;
  discard := buffer[0].discard;
  if FAULT = 2 then
    discard := !slots[q][s].allocated;
  endif;

  if FAULT = 3 & buffer[0].last then
    outstanding[q][s] := false;
    if !slots[q][s].allocated then
      return_tag(q, s);
    endif;
  endif;

  cover "stale beat discarded" discard;

  if !discard then
    assert slots[q][s].allocated "beat for a free slot";
    assert buffer[0].live "stale data written into a live fragment";
    assert !slots[q][s].done "beat after the last beat";
    slots[q][s].written := slots[q][s].written + 1;
    if buffer[0].last then
      assert slots[q][s].written = BEATS "last beat before the others";
      slots[q][s].done := true;
    endif;
  endif;

  for i : 0..DEPTH-1 do
    if i + 1 < DEPTH then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  undefine buffer[DEPTH - 1];
  count := count - 1;
end;

-- ----------------------------------------------------------------------
-- Pick, consume and free tags
-- ----------------------------------------------------------------------

ruleset q : queue_t do
  rule "pick"
    eligible(q) & (isundefined(current) | isundefined(waiting))
  ==>
  begin
    assert slots[q][head(q)].fragment.first "packet picked in its middle";
    cover "packet longer than its queue's slots picked"
      !exists s : slot_t do slots[q][s].allocated & slots[q][s].fragment.last end;
    cover "pick while another packet streams" !isundefined(current);
    busy[q] := true;
    if isundefined(current) then
      current := q;
    else
      waiting := q;
    endif;
  end;
end;

rule "consume"
  !isundefined(current) & head_done(current)
==>
var q : queue_t;
var h : search_t;
begin
  q := current;
  h := head(q);

  assert !outstanding[q][h] "done fragment still outstanding";
  assert slots[q][h].written = BEATS "fragment sent without all its data";
  assert slots[q][h].fragment.packet = expect_packet[q]
       & slots[q][h].fragment.index = expect_index[q] "fragment out of order";

  if slots[q][h].fragment.last then
    expect_packet[q] := 1 - expect_packet[q];
    expect_index[q] := 0;
    busy[q] := false;
    if isundefined(waiting) then
      undefine current;
    else
      current := waiting;
      undefine waiting;
    endif;
  else
    expect_index[q] := expect_index[q] + 1;
  endif;

  free_slot(slots[q][h]);
  return_tag(q, h);
  head_seq[q] := (head_seq[q] + 1) % SLOTS;
end;

ruleset q : queue_t; s : slot_t do
  rule "tag free"
    pending[q][s]
  ==>
  begin
    assert credit[q] < SLOTS "credit beyond the queue's slots";
    pending[q][s] := false;
    credit[q] := credit[q] + 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Core reset and flush
-- ----------------------------------------------------------------------

-- The host keeps its reads and the ring engine sends the read of every
-- tag that it was given, so only tag_wire and reads survive.
rule "core reset"
  resets < RESETS
==>
begin
  cover "core reset with a beat between port and writer" count > 0;
  clear_core();
  clear_ring_engine();
  for q : queue_t do
    for s : slot_t do
      if FAULT = 4 then
        tag_wire[q][s] := false;
      endif;
      if reads[q][s].active then
        reads[q][s].live := false;
      endif;
    endfor;
  endfor;
  resets := resets + 1;
end;

-- Firmware writes FLUSH once after power-up, while no host read is in
-- flight. A later FLUSH would hide a lost tag, so the model allows one.
rule "flush"
  !flushed
  & forall q : queue_t do forall s : slot_t do
    !tag_wire[q][s] & !reads[q][s].active
  end end
  & exists q : queue_t do exists s : slot_t do outstanding[q][s] end end
==>
begin
  for q : queue_t do
    for s : slot_t do
      if outstanding[q][s] then
        assert !slots[q][s].allocated "flush of a tag whose read is lost";
        outstanding[q][s] := false;
        if FAULT != 5 then
          return_tag(q, s);
        endif;
      endif;
    endfor;
  endfor;
  flushed := true;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "no credit for a slot that cannot be used"
  forall q : queue_t do credit[q] <= credited(q) end;

invariant "picked queue is busy"
  (!isundefined(current) -> busy[current])
  & (!isundefined(waiting) -> busy[waiting] & !isundefined(current) & waiting != current);

-- Every tag comes back and every started packet leaves once resets stop.
liveness "drains"
  resets = RESETS
  & forall q : queue_t do
      credit[q] = SLOTS & index[q] = 0 & !busy[q]
    end
  & count = 0;
