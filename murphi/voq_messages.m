const
  QUEUES : 2;
  TAIL_CELLS : 2;                   -- full cells beside the partial one
  HEAD_SLOTS : 4;
  REGION : 4;                       -- bursts per queue region
  REGION_LIMIT : 2;                 -- REGION - 2, room for two reads
  MAX_CELLS : 15;

  -- 0 is the design. 1: region full at REGION bursts. 2: move rule on
  -- ext_wr. 3: refill on ext_alloc. 4: a hit passes an older miss.
  SEEDED_BUG : 0;

type
  queue_t : scalarset(QUEUES);
  slot_t : 0..HEAD_SLOTS-1;
  burst_t : 0..REGION-1;
  distance_t : 0..REGION;
  cell_t : 0..MAX_CELLS;
  beat_t : 0..1;

  burst_state_t : enum { BURST_FREE, BURST_WRITING, BURST_WRITTEN, BURST_READING };
  slot_state_t : enum { SLOT_FREE, SLOT_RESERVED, SLOT_VALID };

  burst_entry_t : record
    state : burst_state_t;
    data : array [beat_t] of cell_t;
  end;

  head_slot_t : record
    state : slot_state_t;
    data : cell_t;
  end;

  read_t : record
    active : boolean;               -- accepted by the controller, not returned
    burst : burst_t;
    data : array [beat_t] of cell_t;
  end;

  -- Bursts are counted from ext_rd and head slots from the oldest one, so
  -- ext_rd and the head's read pointer are zero in every state.
  queue_state_t : record
    tail : array [0..TAIL_CELLS-1] of cell_t;
    tail_count : 0..TAIL_CELLS;
    cells : cell_t;                 -- complete and not yet delivered
    ext_alloc : distance_t;
    ext_wr : distance_t;
    region : array [burst_t] of burst_entry_t;
    head : array [slot_t] of head_slot_t;
    head_used : 0..HEAD_SLOTS;
    reads : array [slot_t] of read_t;   -- by first slot, as in the tag
  end;

var
  queue : array [queue_t] of queue_state_t;

  in_beat : record
    valid : boolean;
    q : queue_t;
    completes : boolean;
  end;

  spill : record
    valid : boolean;
    q : queue_t;
    burst : burst_t;
    data : array [beat_t] of cell_t;
  end;

  move : record
    valid : boolean;
    q : queue_t;
    slot : slot_t;
    data : cell_t;
  end;

  read_request : record
    valid : boolean;
    q : queue_t;
    slot : slot_t;
    burst : burst_t;
  end;

  returning : record                -- burst whose last beat is due
    valid : boolean;
    q : queue_t;
    slot : slot_t;
    burst : burst_t;
    data : cell_t;
  end;

-- QUEUE CONDITIONS

function region_full(q : queue_t) : boolean;
begin
  if SEEDED_BUG = 1 then
    return queue[q].ext_alloc >= REGION;
  end;
  return queue[q].ext_alloc >= REGION_LIMIT;
end;

function nothing_in_hbm(q : queue_t) : boolean;
begin
  if SEEDED_BUG = 2 then
    return queue[q].ext_wr = 0;
  end;
  return queue[q].ext_alloc = 0;
end;

function unread_burst(q : queue_t) : boolean;
begin
  if SEEDED_BUG = 3 then
    return queue[q].ext_alloc != 0;
  end;
  return queue[q].ext_wr != 0;
end;

function move_mode(q : queue_t) : boolean;
begin
  return nothing_in_hbm(q) & queue[q].head_used < HEAD_SLOTS;
end;

function reads_outstanding(q : queue_t) : 0..HEAD_SLOTS+1;
var n : 0..HEAD_SLOTS+1;
begin
  n := 0;
  if read_request.valid & read_request.q = q then
    n := n + 1;
  end;
  if returning.valid & returning.q = q then
    n := n + 1;
  end;
  for s : slot_t do
    if queue[q].reads[s].active then
      n := n + 1;
    end;
  endfor;
  return n;
end;

-- RENAMING

procedure copy_cell(var target : cell_t; var source : cell_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Advancing ext_rd renames every burst of the queue down by one.
procedure advance_ext_rd(q : queue_t);
var first : burst_entry_t;
begin
  first := queue[q].region[0];
  for b : 0..REGION-2 do
    queue[q].region[b].state := queue[q].region[b+1].state;
    for k : beat_t do
      copy_cell(queue[q].region[b].data[k], queue[q].region[b+1].data[k]);
    endfor;
  endfor;
  queue[q].region[REGION-1].state := first.state;
  for k : beat_t do
    copy_cell(queue[q].region[REGION-1].data[k], first.data[k]);
  endfor;

  queue[q].ext_alloc := queue[q].ext_alloc - 1;
  queue[q].ext_wr := queue[q].ext_wr - 1;
  if spill.valid & spill.q = q then
    spill.burst := (spill.burst + REGION - 1) % REGION;
  end;
  if read_request.valid & read_request.q = q then
    read_request.burst := (read_request.burst + REGION - 1) % REGION;
  end;
  if returning.valid & returning.q = q then
    returning.burst := (returning.burst + REGION - 1) % REGION;
  end;
  for s : slot_t do
    if queue[q].reads[s].active then
      queue[q].reads[s].burst := (queue[q].reads[s].burst + REGION - 1) % REGION;
    end;
  endfor;
end;

-- Freeing the oldest head slot renames the slots down by one, tags
-- included.
procedure advance_head(q : queue_t);
var first_read : read_t;
begin
  for s : 0..HEAD_SLOTS-2 do
    queue[q].head[s].state := queue[q].head[s+1].state;
    copy_cell(queue[q].head[s].data, queue[q].head[s+1].data);
  endfor;
  undefine queue[q].head[HEAD_SLOTS-1];
  queue[q].head[HEAD_SLOTS-1].state := SLOT_FREE;
  queue[q].head_used := queue[q].head_used - 1;

  first_read := queue[q].reads[0];
  for s : 0..HEAD_SLOTS-2 do
    queue[q].reads[s].active := queue[q].reads[s+1].active;
    if queue[q].reads[s+1].active then
      queue[q].reads[s].burst := queue[q].reads[s+1].burst;
      queue[q].reads[s].data := queue[q].reads[s+1].data;
    else
      undefine queue[q].reads[s];
      queue[q].reads[s].active := false;
    end;
  endfor;
  assert !first_read.active "slot freed while its read is outstanding";
  undefine queue[q].reads[HEAD_SLOTS-1];
  queue[q].reads[HEAD_SLOTS-1].active := false;

  if move.valid & move.q = q then
    assert move.slot > 0 "slot freed before its move was written";
    move.slot := move.slot - 1;
  end;
  if read_request.valid & read_request.q = q then
    assert read_request.slot > 0 "slot freed before its read was accepted";
    read_request.slot := read_request.slot - 1;
  end;
  if returning.valid & returning.q = q then
    assert returning.slot > 0 "slot freed before its read returned";
    returning.slot := returning.slot - 1;
  end;
end;

-- A cell is named by its distance from the next cell that dequeue must
-- deliver for its queue. Every delivery shifts the names of that queue down
-- by one, so equal situations at different points of the stream are one
-- state.
procedure shift_cell(var c : cell_t);
begin
  if !isundefined(c) then
    assert c > 0 "cell delivered twice";
    c := c - 1;
  end;
end;

procedure deliver(q : queue_t; c : cell_t);
begin
  assert c = 0 "cell delivered out of order";

  queue[q].cells := queue[q].cells - 1;
  for i : 0..TAIL_CELLS-1 do
    shift_cell(queue[q].tail[i]);
  endfor;
  for b : burst_t do
    for k : beat_t do
      shift_cell(queue[q].region[b].data[k]);
    endfor;
  endfor;
  for s : slot_t do
    shift_cell(queue[q].head[s].data);
    for k : beat_t do
      shift_cell(queue[q].reads[s].data[k]);
    endfor;
  endfor;
  if spill.valid & spill.q = q then
    for k : beat_t do
      shift_cell(spill.data[k]);
    endfor;
  end;
  if move.valid & move.q = q then
    shift_cell(move.data);
  end;
  if returning.valid & returning.q = q then
    shift_cell(returning.data);
  end;
end;

procedure write_head(q : queue_t; s : slot_t; c : cell_t);
begin
  assert queue[q].head[s].state = SLOT_RESERVED "head write to a slot that is not reserved";
  queue[q].head[s].state := SLOT_VALID;
  queue[q].head[s].data := c;
end;

-- RESET

startstate "reset"
begin
  for q : queue_t do
    undefine queue[q];
    queue[q].tail_count := 0;
    queue[q].cells := 0;
    queue[q].ext_alloc := 0;
    queue[q].ext_wr := 0;
    for b : burst_t do
      queue[q].region[b].state := BURST_FREE;
    endfor;
    for s : slot_t do
      queue[q].head[s].state := SLOT_FREE;
      queue[q].reads[s].active := false;
    endfor;
    queue[q].head_used := 0;
  endfor;

  undefine in_beat;
  in_beat.valid := false;
  undefine spill;
  spill.valid := false;
  undefine move;
  move.valid := false;
  undefine read_request;
  read_request.valid := false;
  undefine returning;
  returning.valid := false;
end;

-- INGRESS

ruleset q : queue_t; completes : boolean do
  rule "beat offered"
    !in_beat.valid
  ==>
  begin
    in_beat.valid := true;
    in_beat.q := q;
    in_beat.completes := completes;
  end;
endruleset;

-- The drop is counted in a register that no rule reads, so it is left out.
rule "beat dropped"
  in_beat.valid
  & queue[in_beat.q].tail_count = TAIL_CELLS
  & region_full(in_beat.q)
==>
begin
  undefine in_beat;
  in_beat.valid := false;
end;

-- A beat that completes a cell waits for a free tail slot. It blocks the
-- port for every queue while it waits.
rule "beat accepted"
  in_beat.valid
  & !(queue[in_beat.q].tail_count = TAIL_CELLS & region_full(in_beat.q))
  & !(in_beat.completes & queue[in_beat.q].tail_count = TAIL_CELLS)
==>
var q : queue_t;
begin
  q := in_beat.q;
  if in_beat.completes then
    assert queue[q].cells < MAX_CELLS "model bound on live cells";
    queue[q].tail[queue[q].tail_count] := queue[q].cells;
    queue[q].tail_count := queue[q].tail_count + 1;
    queue[q].cells := queue[q].cells + 1;
  end;
  undefine in_beat;
  in_beat.valid := false;
end;

-- DRAIN

ruleset q : queue_t do
  rule "drain move"
    !move.valid
    & queue[q].tail_count > 0
    & move_mode(q)
  ==>
  begin
    move.valid := true;
    move.q := q;
    move.slot := queue[q].head_used;
    move.data := queue[q].tail[0];
    queue[q].head[move.slot].state := SLOT_RESERVED;
    queue[q].head_used := queue[q].head_used + 1;

    for i : 0..TAIL_CELLS-2 do
      copy_cell(queue[q].tail[i], queue[q].tail[i+1]);
    endfor;
    undefine queue[q].tail[TAIL_CELLS-1];
    queue[q].tail_count := queue[q].tail_count - 1;
  end;

  rule "drain spill"
    !spill.valid
    & queue[q].tail_count = TAIL_CELLS
    & !move_mode(q)
    & !region_full(q)
  ==>
  var b : burst_t;
  begin
    b := queue[q].ext_alloc % REGION;
    assert queue[q].region[b].state = BURST_FREE "spill into a burst that is still owned";
    queue[q].region[b].state := BURST_WRITING;
    queue[q].ext_alloc := queue[q].ext_alloc + 1;

    spill.valid := true;
    spill.q := q;
    spill.burst := b;
    for k : beat_t do
      spill.data[k] := queue[q].tail[k];
      undefine queue[q].tail[k];
    endfor;
    queue[q].tail_count := 0;
  end;
endruleset;

-- MOVE INTO THE HEAD

rule "move written"
  move.valid
==>
begin
  write_head(move.q, move.slot, move.data);
  undefine move;
  move.valid := false;
end;

-- HBM WRITE PORT

-- Both beats are folded into the acceptance of the last one, which is the
-- only point the block acts on.
rule "write burst accepted"
  spill.valid
==>
var q : queue_t;
begin
  q := spill.q;
  assert queue[q].region[spill.burst].state = BURST_WRITING "write acceptance for a burst that is not being written";
  assert spill.burst = queue[q].ext_wr % REGION "write acceptance out of allocation order";
  queue[q].region[spill.burst].state := BURST_WRITTEN;
  queue[q].region[spill.burst].data := spill.data;
  queue[q].ext_wr := queue[q].ext_wr + 1;
  undefine spill;
  spill.valid := false;
end;

-- REFILL

ruleset q : queue_t do
  rule "refill read issued"
    !read_request.valid
    & unread_burst(q)
    & queue[q].head_used <= HEAD_SLOTS - 2
  ==>
  var s : slot_t;
  begin
    assert queue[q].region[0].state = BURST_WRITTEN "read of a burst whose write was not accepted";
    queue[q].region[0].state := BURST_READING;

    s := queue[q].head_used;
    queue[q].head[s].state := SLOT_RESERVED;
    queue[q].head[s+1].state := SLOT_RESERVED;
    queue[q].head_used := queue[q].head_used + 2;

    read_request.valid := true;
    read_request.q := q;
    read_request.slot := s;
    read_request.burst := 0;
    advance_ext_rd(q);
  end;
endruleset;

-- HBM READ PORT

-- The controller takes the data when it accepts the request. A write whose
-- last beat was accepted before is therefore seen, and a later one is not.
rule "read request accepted"
  read_request.valid
==>
var q : queue_t;
    s : slot_t;
    b : burst_t;
begin
  q := read_request.q;
  s := read_request.slot;
  b := read_request.burst;
  assert !queue[q].reads[s].active "read tag already outstanding";
  assert queue[q].region[b].state = BURST_READING "read of a burst that was overwritten";
  queue[q].reads[s].active := true;
  queue[q].reads[s].burst := b;
  queue[q].reads[s].data := queue[q].region[b].data;
  undefine queue[q].region[b].data;
  undefine read_request;
  read_request.valid := false;
end;

-- Outstanding reads return in any order. The two beats of one burst are
-- back to back, the second with hbm_rd_last.
ruleset q : queue_t; s : slot_t do
  rule "read returns first beat"
    !returning.valid
    & queue[q].reads[s].active
  ==>
  begin
    write_head(q, s, queue[q].reads[s].data[0]);
    returning.valid := true;
    returning.q := q;
    returning.slot := s + 1;
    returning.burst := queue[q].reads[s].burst;
    returning.data := queue[q].reads[s].data[1];
    undefine queue[q].reads[s];
    queue[q].reads[s].active := false;
  end;
endruleset;

rule "read returns last beat"
  returning.valid
==>
var q : queue_t;
    b : burst_t;
begin
  q := returning.q;
  b := returning.burst;
  write_head(q, returning.slot, returning.data);

  assert queue[q].region[b].state = BURST_READING "return for a burst that is not being read";
  queue[q].region[b].state := BURST_FREE;
  undefine queue[q].region[b].data;
  undefine returning;
  returning.valid := false;
end;

-- DEQUEUE

-- Every cell in the head is complete, so the scheduler may ask for it at
-- any time. A request is folded into its response, and a miss is a
-- response that cannot fire yet.
ruleset q : queue_t do
  rule "dequeue response"
    queue[q].head[0].state = SLOT_VALID
  ==>
  var c : cell_t;
  begin
    c := queue[q].head[0].data;
    undefine queue[q].head[0].data;
    queue[q].head[0].state := SLOT_FREE;
    advance_head(q);
    deliver(q, c);
  end;

  rule "dequeue hit passes miss"
    SEEDED_BUG = 4
    & queue[q].head[0].state != SLOT_VALID
    & queue[q].head[1].state = SLOT_VALID
  ==>
  begin
    deliver(q, queue[q].head[1].data);
  end;
endruleset;

-- PROPERTIES

invariant "head slots match the reservation count"
  forall q : queue_t do
    forall s : slot_t do
      ((queue[q].head[s].state = SLOT_FREE) = (s >= queue[q].head_used))
    endforall
  endforall;

invariant "two reads at most per queue"
  forall q : queue_t do
    reads_outstanding(q) <= 2
  endforall;

invariant "bursts owned match the pointers"
  forall q : queue_t do
    forall b : burst_t do
      ((b < queue[q].ext_wr) -> (queue[q].region[b].state = BURST_WRITTEN))
      & ((b >= queue[q].ext_wr & b < queue[q].ext_alloc)
           -> (queue[q].region[b].state = BURST_WRITING))
    endforall
  endforall;

liveness "every cell can be delivered"
  forall q : queue_t do
    queue[q].cells = 0
  endforall;
