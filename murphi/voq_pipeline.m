const
  QUEUES : 2;
  TEST_QUEUE : QUEUES - 1;          -- the others take whole cells only
  BANKS : 3;
  TAIL_SLOTS : 3;                   -- two full cells and the partial one
  CELL_BYTES : 2;
  HEAD_SLOTS : 2;
  REGION : 3;                       -- bursts per queue region
  REGION_LIMIT : 1;                 -- REGION - 2
  BUFFER_DEPTH : 2;                 -- write buffer entries per bank
  MAX_WAITING : 1;                  -- dequeue requests waiting per queue
  MAX_CELLS : 15;
  MAX_BYTE : 15;

  -- 0 is the design. 1: a drain read does not wait for older merges of its
  -- word. 2: the drain release is not forwarded to the fill stage. 3: the
  -- space check before review, with pointers that have no wrap bit.
  SEEDED_BUG : 0;

type
  queue_t : 0..QUEUES-1;
  bank_t : scalarset(BANKS);
  slot_t : 0..TAIL_SLOTS-1;
  count_t : 0..TAIL_SLOTS;
  offset_t : 0..CELL_BYTES-1;
  byte_t : 0..MAX_BYTE;
  word_t : array [offset_t] of byte_t;
  head_slot_t : 0..HEAD_SLOTS-1;
  cell_count_t : 0..MAX_CELLS;
  kind_t : enum { OP_WRITE, OP_MERGE };
  grant_t : enum { GRANT_NONE, GRANT_DRAIN, GRANT_MERGE, GRANT_WRITE };

  -- Bytes carry their stream position, counted from the first byte of the
  -- oldest cell that the drain has not read yet.
  op_t : record
    valid : boolean;
    q : queue_t;
    kind : kind_t;
    data : word_t;                  -- a merge keeps the word's undefined bytes
    older : boolean;                -- issued before the drain request
  end;

  entry_t : record
    valid : boolean;
    q : queue_t;
    data : word_t;
    older : boolean;
  end;

  bank_state_t : record
    word : array [queue_t] of word_t;
    merge : op_t;
    buffer : array [0..BUFFER_DEPTH-1] of entry_t;
  end;

  -- Tail slots are counted from tail_rd, bursts from ext_rd and head slots
  -- from the oldest one.
  queue_state_t : record
    fill_offset : offset_t;
    tail_wr : count_t;
    slot_bank : array [slot_t] of bank_t;
    next_byte : byte_t;
    ext_alloc : 0..REGION;
    ext_wr : 0..REGION;
    head_used : 0..HEAD_SLOTS;
    head_valid : array [head_slot_t] of boolean;
    reads : array [head_slot_t] of boolean;
    waiting : 0..MAX_WAITING;
    unrequested : cell_count_t;
    cells : cell_count_t;
  end;

  beat_t : record
    valid : boolean;
    q : queue_t;
    length : 1..CELL_BYTES;
  end;

  drain_t : record
    valid : boolean;
    q : queue_t;
    move : boolean;
    count : 1..2;
    bank : array [0..1] of bank_t;
    captured : array [0..1] of boolean;
    head_slot : head_slot_t;
    fresh : boolean;                -- registered at the last edge
  end;

  spill_t : record
    valid : boolean;
    q : queue_t;
    beats : 1..2;
  end;

  read_request_t : record
    valid : boolean;
    q : queue_t;
    slot : head_slot_t;
    fresh : boolean;
  end;

var
  queue : array [queue_t] of queue_state_t;
  bank : array [bank_t] of bank_state_t;
  fill : beat_t;
  drain : drain_t;
  spill : spill_t;
  read_request : read_request_t;

  -- Number of choices of each input in this state. They follow from the
  -- rest of the state and only keep the guard cheap.
  choices : record
    banks : 0..BANKS;
    requests : boolean;
  end;

-- FILL STAGE VIEW

-- The fill stage reads the queue state a cycle early and gets the last
-- edge's fill update and drain release by forwarding. The refill's read
-- issue is not forwarded, so ext_rd is seen a cycle late.
function view_tail_wr(q : queue_t) : count_t;
var wr : count_t;
begin
  wr := queue[q].tail_wr;
  if SEEDED_BUG = 2 & drain.valid & drain.fresh & drain.q = q then
    wr := wr + drain.count;
  end;
  return wr;
end;

function view_region(q : queue_t) : 0..REGION+1;
var region : 0..REGION+1;
begin
  region := queue[q].ext_alloc;
  if read_request.valid & read_request.fresh & read_request.q = q then
    region := region + 1;
  end;
  if SEEDED_BUG = 2 & drain.valid & drain.fresh & drain.q = q & !drain.move then
    region := region - 1;
  end;
  return region;
end;

function full_cells(wr : count_t) : count_t;
begin
  if SEEDED_BUG = 3 then
    return wr % TAIL_SLOTS;
  end;
  return wr;
end;

function fill_drops() : boolean;
begin
  return fill.valid
    & full_cells(view_tail_wr(fill.q)) = TAIL_SLOTS - 1
    & view_region(fill.q) >= REGION_LIMIT;
end;

function fill_completes() : boolean;
begin
  return fill.valid & !fill_drops()
    & queue[fill.q].fill_offset + fill.length >= CELL_BYTES;
end;

-- A bank is free for a new cell of q when it holds neither a full cell nor
-- the partial cell of q. A bank whose cell was released at registration
-- counts as free before the drain has read it.
function bank_free(q : queue_t; b : bank_t) : boolean;
var wr : count_t;
begin
  wr := queue[q].tail_wr;
  for i : 0..TAIL_SLOTS do
    if i <= wr then
      if queue[q].slot_bank[i % TAIL_SLOTS] = b then
        return false;
      end;
    end;
  endfor;
  if SEEDED_BUG = 2 & drain.valid & drain.fresh & drain.q = q then
    for k : 0..1 do
      if k < drain.count then
        if drain.bank[k] = b then
          return false;
        end;
      end;
    endfor;
  end;
  return true;
end;

function free_banks(q : queue_t) : 0..BANKS;
var n : 0..BANKS;
begin
  n := 0;
  for b : bank_t do
    if bank_free(q, b) then
      n := n + 1;
    end;
  endfor;
  return n;
end;

function can_request(q : queue_t) : boolean;
begin
  return queue[q].unrequested > 0 & queue[q].waiting < MAX_WAITING;
end;

-- INPUT CHOICES

procedure update_choices();
begin
  choices.banks := 0;
  if fill_completes() then
    choices.banks := free_banks(fill.q);
  end;
  choices.requests := can_request(TEST_QUEUE);
end;

-- DATA

function merged(op : word_t; source : word_t) : word_t;
var result : word_t;
begin
  for p : offset_t do
    if isundefined(op[p]) then
      if isundefined(source[p]) then
        undefine result[p];
      else
        result[p] := source[p];
      end;
    else
      result[p] := op[p];
    end;
  endfor;
  return result;
end;

procedure shift_byte(var x : byte_t; amount : 0..2*CELL_BYTES);
begin
  if !isundefined(x) then
    assert x >= amount "byte older than the drained cells";
    x := x - amount;
  end;
end;

-- Once the drain has read its cells, every byte of the queue is renamed.
procedure shift_queue(q : queue_t; amount : 0..2*CELL_BYTES);
begin
  queue[q].next_byte := queue[q].next_byte - amount;
  for b : bank_t do
    for p : offset_t do
      shift_byte(bank[b].word[q][p], amount);
    endfor;
    if bank[b].merge.valid & bank[b].merge.q = q then
      for p : offset_t do
        shift_byte(bank[b].merge.data[p], amount);
      endfor;
    end;
    for e : 0..BUFFER_DEPTH-1 do
      if bank[b].buffer[e].valid & bank[b].buffer[e].q = q then
        for p : offset_t do
          shift_byte(bank[b].buffer[e].data[p], amount);
        endfor;
      end;
    endfor;
  endfor;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_entry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- RENAMING OF HEAD SLOTS

procedure advance_head(q : queue_t);
begin
  for s : 0..HEAD_SLOTS-2 do
    queue[q].head_valid[s] := queue[q].head_valid[s+1];
    queue[q].reads[s] := queue[q].reads[s+1];
  endfor;
  queue[q].head_valid[HEAD_SLOTS-1] := false;
  queue[q].reads[HEAD_SLOTS-1] := false;
  queue[q].head_used := queue[q].head_used - 1;

  if drain.valid & drain.q = q & drain.move then
    assert drain.head_slot > 0 "head slot freed before its move";
    drain.head_slot := drain.head_slot - 1;
  end;
  if read_request.valid & read_request.q = q then
    assert read_request.slot > 0 "head slot freed before its read";
    read_request.slot := read_request.slot - 1;
  end;
end;

-- RESET

ruleset first_bank : bank_t do
  startstate "reset"
  begin
    for q : queue_t do
      undefine queue[q];
      queue[q].fill_offset := 0;
      queue[q].tail_wr := 0;
      queue[q].slot_bank[0] := first_bank;
      queue[q].next_byte := 0;
      queue[q].ext_alloc := 0;
      queue[q].ext_wr := 0;
      queue[q].head_used := 0;
      for s : head_slot_t do
        queue[q].head_valid[s] := false;
        queue[q].reads[s] := false;
      endfor;
      queue[q].waiting := 0;
      queue[q].unrequested := 0;
      queue[q].cells := 0;
    endfor;

    for b : bank_t do
      undefine bank[b];
      clear_op(bank[b].merge);
      for e : 0..BUFFER_DEPTH-1 do
        clear_entry(bank[b].buffer[e]);
      endfor;
    endfor;

    undefine fill;
    fill.valid := false;
    undefine drain;
    drain.valid := false;
    undefine spill;
    spill.valid := false;
    undefine read_request;
    read_request.valid := false;
    update_choices();
  end;
endruleset;

-- ONE CLOCK CYCLE

-- beat_pick: 0 no beat, else queue and length, the background queue
-- taking whole cells only. bank_pick: the free bank taken by a new tail
-- cell. request_go: the scheduler asks for a cell of the queue under test.
ruleset beat_pick : 0..QUEUES+CELL_BYTES-1; bank_pick : 0..BANKS-1; request_go : boolean do
rule "cycle"
  (bank_pick = 0 | bank_pick < choices.banks)
  & (choices.requests | !request_go)
==>
var
  old_queue : array [queue_t] of queue_state_t;
  old_bank : array [bank_t] of bank_state_t;
  old_fill : beat_t;
  old_drain : drain_t;
  old_spill : spill_t;
  old_read_request : read_request_t;

  new_beat : beat_t;
  index : 0..2+QUEUES*HEAD_SLOTS;

  drain_pending : boolean;
  drain_cell : 0..1;
  drain_word : queue_t;
  drain_blocked : boolean;
  drain_source : 0..BUFFER_DEPTH;
  merge_source : 0..BUFFER_DEPTH;
  merge_needs_bank : boolean;
  write_blocked : boolean;
  buffer_full : boolean;
  grant : grant_t;
  captured : word_t;
  result : word_t;
  merge_done : boolean;
  used : 0..BUFFER_DEPTH;
  op : op_t;

  all_captured : boolean;
  amount : 0..2*CELL_BYTES;

  picked : boolean;
  pick_q : queue_t;
  full : count_t;
  move_ok : boolean;
  spill_ok : boolean;
  best : 0..2;
  rank : 0..2;

  q : queue_t;
  f : offset_t;
  n : 1..CELL_BYTES;
  wr : count_t;
  view_wr : count_t;
  completes : boolean;
  overflow : boolean;
  stall : boolean;
  partial_bank : bank_t;
  new_bank : bank_t;
  have_new_bank : boolean;
  fill_leaves : boolean;
  fill_drop : boolean;
  first_byte : byte_t;

  response_done : boolean;
  response_q : queue_t;
begin
  fill_drop := fill_drops();
  have_new_bank := false;
  undefine new_bank;
  if fill_completes() then
    index := 0;
    for b : bank_t do
      if bank_free(fill.q, b) then
        if index = bank_pick then
          new_bank := b;
          have_new_bank := true;
        end;
        index := index + 1;
      end;
    endfor;
  end;

  old_queue := queue;
  old_bank := bank;
  old_fill := fill;
  old_drain := drain;
  old_spill := spill;
  old_read_request := read_request;

  -- ENVIRONMENT INPUTS

  undefine new_beat;
  new_beat.valid := false;
  index := 0;
  for qq : queue_t do
    for length : 1..CELL_BYTES do
      if qq = TEST_QUEUE | length = CELL_BYTES then
        index := index + 1;
      end;
      if index = beat_pick & (qq = TEST_QUEUE | length = CELL_BYTES) then
        new_beat.valid := true;
        new_beat.q := qq;
        new_beat.length := length;
      end;
    endfor;
  endfor;

  -- TAIL BANKS

  -- Each bank serves the drain read first, then the merge read, then the
  -- oldest buffered write, except that a full write buffer writes first.
  -- A read that finds its word in the write buffer takes it from there and
  -- uses no bank cycle.
  for b : bank_t do
    drain_pending := false;
    undefine drain_cell;
    undefine drain_word;
    if old_drain.valid then
      for k : 0..1 do
        if k < old_drain.count then
          if !old_drain.captured[k] & old_drain.bank[k] = b then
            drain_pending := true;
            drain_cell := k;
            drain_word := old_drain.q;
          end;
        end;
      endfor;
    end;

    -- The drain read waits while an older beat still has to merge into its
    -- word, because the state already counts that cell as full.
    drain_blocked := false;
    drain_source := BUFFER_DEPTH;
    if drain_pending then
      if SEEDED_BUG != 1 & old_bank[b].merge.valid then
        if old_bank[b].merge.q = drain_word & old_bank[b].merge.older then
          drain_blocked := true;
        end;
      end;
      for e : 0..BUFFER_DEPTH-1 do
        if old_bank[b].buffer[e].valid then
          if old_bank[b].buffer[e].q = drain_word & old_bank[b].buffer[e].older then
            drain_source := e;
          end;
        end;
      endfor;
    end;

    merge_source := BUFFER_DEPTH;
    merge_needs_bank := false;
    if old_bank[b].merge.valid & old_bank[b].merge.kind = OP_MERGE then
      for e : 0..BUFFER_DEPTH-1 do
        if old_bank[b].buffer[e].valid then
          if old_bank[b].buffer[e].q = old_bank[b].merge.q then
            merge_source := e;
          end;
        end;
      endfor;
      merge_needs_bank := merge_source = BUFFER_DEPTH;
    end;

    -- A write never passes an older drain read of its word.
    write_blocked := false;
    if old_bank[b].buffer[0].valid & drain_pending then
      if old_bank[b].buffer[0].q = drain_word & !old_bank[b].buffer[0].older then
        write_blocked := true;
      end;
    end;
    buffer_full := old_bank[b].buffer[BUFFER_DEPTH-1].valid;

    grant := GRANT_NONE;
    if buffer_full & !write_blocked then
      grant := GRANT_WRITE;
    elsif drain_pending & !drain_blocked & drain_source = BUFFER_DEPTH then
      grant := GRANT_DRAIN;
    elsif merge_needs_bank then
      grant := GRANT_MERGE;
    elsif old_bank[b].buffer[0].valid & !write_blocked then
      grant := GRANT_WRITE;
    end;

    -- drain read
    if drain_pending & !drain_blocked
       & (drain_source != BUFFER_DEPTH | grant = GRANT_DRAIN) then
      if drain_source != BUFFER_DEPTH then
        captured := old_bank[b].buffer[drain_source].data;
      else
        captured := old_bank[b].word[drain_word];
      end;
      for p : offset_t do
        assert !isundefined(captured[p])
          & captured[p] = CELL_BYTES * drain_cell + p
          "drained cell differs from the byte stream";
      endfor;
      drain.captured[drain_cell] := true;
    end;

    -- buffered write
    used := 0;
    for e : 0..BUFFER_DEPTH-1 do
      if old_bank[b].buffer[e].valid then
        used := used + 1;
      end;
    endfor;
    if grant = GRANT_WRITE then
      if drain_pending then
        assert !(old_bank[b].buffer[0].q = drain_word & !old_bank[b].buffer[0].older)
          "write overtakes an older drain read of its word";
      end;
      bank[b].word[old_bank[b].buffer[0].q] := old_bank[b].buffer[0].data;
      for e : 0..BUFFER_DEPTH-1 do
        if e + 1 < BUFFER_DEPTH then
          bank[b].buffer[e] := old_bank[b].buffer[e+1];
        end;
      endfor;
      clear_entry(bank[b].buffer[BUFFER_DEPTH-1]);
      used := used - 1;
    end;

    -- merge unit
    op := old_bank[b].merge;
    merge_done := false;
    if op.valid & used < BUFFER_DEPTH then
      if op.kind = OP_WRITE then
        result := op.data;
        merge_done := true;
      elsif merge_source != BUFFER_DEPTH then
        result := merged(op.data, old_bank[b].buffer[merge_source].data);
        merge_done := true;
      elsif grant = GRANT_MERGE then
        result := merged(op.data, old_bank[b].word[op.q]);
        merge_done := true;
      end;
    end;
    if merge_done then
      bank[b].buffer[used].valid := true;
      bank[b].buffer[used].q := op.q;
      bank[b].buffer[used].data := result;
      bank[b].buffer[used].older := op.older;
      clear_op(bank[b].merge);
    end;

    -- Once read by the drain, the old cell's bytes are dead wherever they
    -- are still held.
    if drain_pending & drain.captured[drain_cell] then
      undefine bank[b].word[drain_word];
      for e : 0..BUFFER_DEPTH-1 do
        if bank[b].buffer[e].valid then
          if bank[b].buffer[e].q = drain_word & bank[b].buffer[e].older then
            undefine bank[b].buffer[e].data;
          end;
        end;
      endfor;
    end;
  endfor;

  -- HBM WRITE PORT

  -- The controller takes a write beat every cycle, accepts a read request
  -- at once and returns the burst in the next cycle.
  if old_spill.valid then
    if old_spill.beats = 2 then
      spill.beats := 1;
    else
      queue[old_spill.q].ext_wr := queue[old_spill.q].ext_wr + 1;
      undefine spill;
      spill.valid := false;
    end;
  end;

  -- DRAIN COMPLETION

  drain.fresh := false;
  if old_drain.valid then
    all_captured := true;
    for k : 0..1 do
      if k < old_drain.count then
        if !drain.captured[k] then
          all_captured := false;
        end;
      end;
    endfor;
    if all_captured then
      amount := CELL_BYTES * old_drain.count;
      shift_queue(old_drain.q, amount);
      if old_drain.move then
        queue[old_drain.q].head_valid[old_drain.head_slot] := true;
      else
        assert !spill.valid "spill buffer busy";
        spill.valid := true;
        spill.q := old_drain.q;
        spill.beats := 2;
      end;
      undefine drain;
      drain.valid := false;
    end;
  end;

  -- DRAIN DECISION

  -- The drain decides from the state written at the last edge. A queue
  -- with a waiting miss goes first, then the queue under test.
  picked := false;
  undefine pick_q;
  if !drain.valid then
    best := 0;
    for qq : queue_t do
      full := full_cells(old_queue[qq].tail_wr);
      move_ok := old_queue[qq].ext_alloc = 0
        & old_queue[qq].head_used < HEAD_SLOTS;
      spill_ok := !move_ok & full >= 2
        & old_queue[qq].ext_alloc < REGION_LIMIT
        & !spill.valid;
      if (move_ok & full >= 1) | spill_ok then
        rank := 1;
        if old_queue[qq].waiting > 0 & !old_queue[qq].head_valid[0] then
          rank := 2;
        end;
        if rank > best | (rank = best & qq = TEST_QUEUE) then
          best := rank;
          picked := true;
          pick_q := qq;
        end;
      end;
    endfor;
  end;

  if picked then
    full := full_cells(old_queue[pick_q].tail_wr);
    drain.valid := true;
    drain.q := pick_q;
    drain.move := old_queue[pick_q].ext_alloc = 0
      & old_queue[pick_q].head_used < HEAD_SLOTS;
    if drain.move then
      drain.count := 1;
      drain.head_slot := old_queue[pick_q].head_used;
      queue[pick_q].head_used := queue[pick_q].head_used + 1;
    else
      drain.count := 2;
      queue[pick_q].ext_alloc := queue[pick_q].ext_alloc + 1;
    end;
    for k : 0..1 do
      if k < drain.count then
        drain.bank[k] := old_queue[pick_q].slot_bank[k];
      end;
      drain.captured[k] := false;
    endfor;
    drain.fresh := true;
  end;

  -- Everything already in the merge units and write buffers is older than
  -- a drain request registered at this edge.
  for b : bank_t do
    if bank[b].merge.valid then
      bank[b].merge.older := drain.valid & (bank[b].merge.older | picked);
    end;
    for e : 0..BUFFER_DEPTH-1 do
      if bank[b].buffer[e].valid then
        bank[b].buffer[e].older := drain.valid & (bank[b].buffer[e].older | picked);
      end;
    endfor;
  endfor;

  -- FILL STAGE

  fill_leaves := false;
  if old_fill.valid then
    q := old_fill.q;
    n := old_fill.length;
    f := old_queue[q].fill_offset;
    wr := old_queue[q].tail_wr;
    view_wr := wr;
    if SEEDED_BUG = 2 & old_drain.valid & old_drain.fresh & old_drain.q = q then
      view_wr := view_wr + old_drain.count;
    end;

    if fill_drop then
      fill_leaves := true;
    else
      completes := f + n >= CELL_BYTES;
      overflow := f + n > CELL_BYTES;
      if SEEDED_BUG = 3 then
        stall := overflow & full_cells(view_wr) = TAIL_SLOTS - 1;
      else
        stall := completes & full_cells(view_wr) = TAIL_SLOTS - 1;
      end;
      if stall then
        assert wr = TAIL_SLOTS - 1 "beat stalled on a tail slot that the drain had released";
      end;

      partial_bank := old_queue[q].slot_bank[wr % TAIL_SLOTS];
      if completes & !have_new_bank then
        new_bank := old_queue[q].slot_bank[(wr + 1) % TAIL_SLOTS];
      end;

      if bank[partial_bank].merge.valid then
        stall := true;
      end;
      if overflow then
        if bank[new_bank].merge.valid then
          stall := true;
        end;
      end;

      if !stall then
        fill_leaves := true;
        for i : 0..TAIL_SLOTS-1 do
          if i < wr then
            assert old_queue[q].slot_bank[i] != partial_bank
              "beat written into an undrained full cell";
          end;
        endfor;

        assert queue[q].next_byte + n <= MAX_BYTE "model bound on bytes";
        first_byte := queue[q].next_byte;
        undefine op;
        op.valid := true;
        op.q := q;
        op.older := false;
        if f = 0 then
          op.kind := OP_WRITE;
          for p : offset_t do
            if p < n then
              op.data[p] := first_byte + p;
            end;
          endfor;
        else
          op.kind := OP_MERGE;
          op.data[1] := first_byte;
        end;
        bank[partial_bank].merge := op;

        if completes then
          for i : 0..TAIL_SLOTS-1 do
            if i <= wr then
              assert old_queue[q].slot_bank[i % TAIL_SLOTS] != new_bank
                "new tail cell placed on an undrained cell";
            end;
          endfor;
          assert wr < TAIL_SLOTS "tail count overflow";
          queue[q].tail_wr := wr + 1;
          queue[q].slot_bank[(wr + 1) % TAIL_SLOTS] := new_bank;
          assert queue[q].cells < MAX_CELLS "model bound on live cells";
          queue[q].cells := queue[q].cells + 1;
          queue[q].unrequested := queue[q].unrequested + 1;
        end;

        if overflow then
          undefine op;
          op.valid := true;
          op.q := q;
          op.older := false;
          op.kind := OP_WRITE;
          op.data[0] := first_byte + 1;
          bank[new_bank].merge := op;
        end;

        queue[q].fill_offset := (f + n) % CELL_BYTES;
        queue[q].next_byte := queue[q].next_byte + n;
      end;
    end;
  end;

  -- A released slot leaves the tail at the edge that registers the drain.
  if picked then
    for i : 0..TAIL_SLOTS-1 do
      if i + drain.count < TAIL_SLOTS then
        if isundefined(queue[pick_q].slot_bank[i + drain.count]) then
          undefine queue[pick_q].slot_bank[i];
        else
          queue[pick_q].slot_bank[i] := queue[pick_q].slot_bank[i + drain.count];
        end;
      else
        undefine queue[pick_q].slot_bank[i];
      end;
    endfor;
    queue[pick_q].tail_wr := queue[pick_q].tail_wr - drain.count;
  end;

  -- PORT

  if !old_fill.valid | fill_leaves then
    fill := new_beat;
  end;

  -- REFILL

  read_request.fresh := false;
  if old_read_request.valid then
    queue[old_read_request.q].reads[old_read_request.slot] := true;
    undefine read_request;
    read_request.valid := false;
  end;

  if !read_request.valid then
    picked := false;
    best := 0;
    for qq : queue_t do
      if old_queue[qq].ext_wr > 0 & old_queue[qq].head_used <= HEAD_SLOTS - 2 then
        rank := 1;
        if old_queue[qq].waiting > 0 & !old_queue[qq].head_valid[0] then
          rank := 2;
        end;
        if rank > best | (rank = best & qq = TEST_QUEUE) then
          best := rank;
          picked := true;
          pick_q := qq;
        end;
      end;
    endfor;
    if picked then
      assert queue[pick_q].head_used = old_queue[pick_q].head_used "move and read reserve together";
      read_request.valid := true;
      read_request.q := pick_q;
      read_request.slot := old_queue[pick_q].head_used;
      read_request.fresh := true;
      queue[pick_q].head_used := queue[pick_q].head_used + 2;
      queue[pick_q].ext_alloc := queue[pick_q].ext_alloc - 1;
      queue[pick_q].ext_wr := queue[pick_q].ext_wr - 1;
    end;
  end;

  -- HBM READ RETURNS

  for qq : queue_t do
    for slot : head_slot_t do
      if old_queue[qq].reads[slot] then
        queue[qq].reads[slot] := false;
        queue[qq].head_valid[slot] := true;
        queue[qq].head_valid[slot + 1] := true;
      end;
    endfor;
  endfor;

  -- DEQUEUE

  for qq : queue_t do
    if can_request(qq) & (qq != TEST_QUEUE | request_go) then
      queue[qq].waiting := queue[qq].waiting + 1;
      queue[qq].unrequested := queue[qq].unrequested - 1;
    end;
  endfor;

  response_done := false;
  undefine response_q;
  for qq : queue_t do
    if old_queue[qq].waiting > 0 & old_queue[qq].head_used > 0
       & old_queue[qq].head_valid[0] then
      if !response_done | qq = TEST_QUEUE then
        response_done := true;
        response_q := qq;
      end;
    end;
  endfor;
  if response_done then
    queue[response_q].waiting := queue[response_q].waiting - 1;
    queue[response_q].cells := queue[response_q].cells - 1;
    advance_head(response_q);
  end;

  update_choices();
end;
endruleset;

-- PROPERTIES

invariant "head slots match the reservation count"
  forall q : queue_t do
    forall s : head_slot_t do
      ((s >= queue[q].head_used) -> (!queue[q].head_valid[s] & !queue[q].reads[s]))
    endforall
  endforall;

invariant "bursts counted in order"
  forall q : queue_t do
    queue[q].ext_wr <= queue[q].ext_alloc
  endforall;

liveness "every cell can be delivered"
  forall q : queue_t do
    queue[q].cells = 0
  endforall;
