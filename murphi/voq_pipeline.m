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
  CHANNEL : 2;                      -- drain requests registered and not yet retired
  MAX_WAITING : 1;                  -- dequeue requests waiting per queue
  MAX_CELLS : 15;
  MAX_BYTE : 15;

  -- 0 is the design. 1: a drain read does not wait for older merges of its
  -- word. 2: the drain release is not forwarded to the fill stage. 3: the
  -- space check before review, with pointers that have no wrap bit. 4: an
  -- entry stays young while any read of its word waits, as before review.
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
  request_t : 0..CHANNEL-1;
  kind_t : enum { OP_WRITE, OP_MERGE };
  grant_t : enum { GRANT_NONE, GRANT_DRAIN, GRANT_MERGE, GRANT_WRITE };

  -- One bit for each request in the channel, oldest first.
  request_mask_t : array [request_t] of boolean;

  -- Bytes carry their stream position, counted from the first byte of the
  -- oldest cell that the drain has not read yet. The owner bits are checker
  -- state only. They name the request whose cell a write belongs to, that
  -- is, the oldest request registered after the write that reads its word.
  op_t : record
    valid : boolean;
    q : queue_t;
    kind : kind_t;
    data : word_t;                  -- a merge keeps the word's undefined bytes
    young : request_mask_t;         -- by request whose read of the word waited
    owner : request_mask_t;
  end;

  entry_t : record
    valid : boolean;
    live : boolean;
    q : queue_t;
    data : word_t;
    young : request_mask_t;
    owner : request_mask_t;
  end;

  bank_state_t : record
    word : array [queue_t] of word_t;
    word_owner : array [queue_t] of request_mask_t;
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
  drain : array [request_t] of drain_t;   -- the channel, oldest first
  spill : spill_t;
  read_request : read_request_t;

  -- Number of choices of each input in this state. They follow from the
  -- rest of the state and only keep the guard cheap.
  choices : record
    banks : 0..BANKS;
    requests : boolean;
  end;

-- FILL STAGE VIEW

-- The drain request registered at the last edge, if it is of queue q.
function fresh_count(q : queue_t) : 0..2;
begin
  for k : request_t do
    if drain[k].valid & drain[k].fresh & drain[k].q = q then
      return drain[k].count;
    end;
  endfor;
  return 0;
end;

-- The fill stage reads the queue state a cycle early and gets the last
-- edge's fill update and drain release by forwarding. The refill's read
-- issue is not forwarded, so ext_rd is seen a cycle late.
function view_tail_wr(q : queue_t) : count_t;
var wr : count_t;
begin
  wr := queue[q].tail_wr;
  if SEEDED_BUG = 2 then
    wr := wr + fresh_count(q);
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
  if SEEDED_BUG = 2 & fresh_count(q) = 2 then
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

-- A beat at offset 0 starts a cell, and an overflow starts the next one.
function fill_chooses() : boolean;
begin
  return fill.valid & !fill_drops()
    & (queue[fill.q].fill_offset = 0
       | queue[fill.q].fill_offset + fill.length > CELL_BYTES);
end;

-- A bank is free for a new cell of q when it holds neither a full cell nor
-- the partial cell of q. A bank whose cell was released at registration
-- counts as free before the drain has read it.
function bank_free(q : queue_t; b : bank_t) : boolean;
var full : count_t;
begin
  full := full_cells(queue[q].tail_wr);
  for i : slot_t do
    if i < full then
      if queue[q].slot_bank[i] = b then
        return false;
      end;
    end;
  endfor;
  if queue[q].fill_offset != 0 then
    if queue[q].slot_bank[queue[q].tail_wr % TAIL_SLOTS] = b then
      return false;
    end;
  end;
  if SEEDED_BUG = 2 then
    for k : request_t do
      if drain[k].valid & drain[k].fresh & drain[k].q = q then
        for j : 0..1 do
          if j < drain[k].count then
            if drain[k].bank[j] = b then
              return false;
            end;
          end;
        endfor;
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

-- Queue 0 gets a beat only while it holds at most two cells, counting a
-- beat still in the fill stage, and at most one full cell in its tail. It
-- therefore never spills. This keeps the run under five minutes.
function background_may_send() : boolean;
var held : 0..MAX_CELLS+1;
begin
  held := queue[0].cells;
  if fill.valid & fill.q = 0 then
    held := held + 1;
  end;
  return held <= 2 & queue[0].tail_wr <= 1;
end;

function can_request(q : queue_t) : boolean;
begin
  return queue[q].unrequested > 0 & queue[q].waiting < MAX_WAITING;
end;

-- INPUT CHOICES

procedure update_choices();
begin
  choices.banks := 0;
  if fill_chooses() then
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
      if bank[b].buffer[e].valid & bank[b].buffer[e].live & bank[b].buffer[e].q = q then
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

procedure clear_mask(var mask : request_mask_t);
begin
  for k : request_t do
    mask[k] := false;
  endfor;
end;

-- A dead entry waits to leave the buffer and holds nothing of use.
procedure kill_entry(var entry : entry_t);
begin
  entry.live := false;
  undefine entry.q;
  undefine entry.data;
  clear_mask(entry.young);
  clear_mask(entry.owner);
end;

function any_of(mask : request_mask_t) : boolean;
begin
  for k : request_t do
    if mask[k] then
      return true;
    end;
  endfor;
  return false;
end;

-- Written before request k was registered, as far as k's word goes.
function older_than(owner : request_mask_t; k : request_t) : boolean;
begin
  for i : request_t do
    if i <= k & owner[i] then
      return true;
    end;
  endfor;
  return false;
end;

procedure shift_mask(var mask : request_mask_t; amount : 1..CHANNEL);
begin
  for k : request_t do
    if k + amount < CHANNEL then
      mask[k] := mask[k + amount];
    else
      mask[k] := false;
    end;
  endfor;
end;

-- With SEEDED_BUG 4 the flag is held by any waiting read of the word, and
-- the bits only record that it is held.
procedure hold_young(var young : request_mask_t; waits : request_mask_t);
begin
  if SEEDED_BUG = 4 then
    if any_of(young) then
      young := waits;
    end;
  else
    for k : request_t do
      young[k] := young[k] & waits[k];
    endfor;
  end;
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

  for k : request_t do
    if drain[k].valid & drain[k].q = q & drain[k].move then
      assert drain[k].head_slot > 0 "head slot freed before its move";
      drain[k].head_slot := drain[k].head_slot - 1;
    end;
  endfor;
  if read_request.valid & read_request.q = q then
    assert read_request.slot > 0 "head slot freed before its read";
    read_request.slot := read_request.slot - 1;
  end;
end;

-- RESET

startstate "reset"
begin
  for q : queue_t do
    undefine queue[q];
    queue[q].fill_offset := 0;
    queue[q].tail_wr := 0;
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
    for q : queue_t do
      clear_mask(bank[b].word_owner[q]);
    endfor;
    clear_op(bank[b].merge);
    for e : 0..BUFFER_DEPTH-1 do
      clear_entry(bank[b].buffer[e]);
    endfor;
  endfor;

  undefine fill;
  fill.valid := false;
  for k : request_t do
    undefine drain[k];
    drain[k].valid := false;
  endfor;
  undefine spill;
  spill.valid := false;
  undefine read_request;
  read_request.valid := false;
  update_choices();
end;

-- ONE CLOCK CYCLE

-- beat_pick: 0 no beat, 1 a whole cell of queue 0, then the lengths of the
-- queue under test. bank_pick: the free bank taken by a new tail cell.
-- request_go: the scheduler asks for a cell of the queue under test.
ruleset beat_pick : 0..QUEUES+CELL_BYTES-1; bank_pick : 0..BANKS-1; request_go : boolean do
rule "cycle"
  (bank_pick = 0 | bank_pick < choices.banks)
  & (choices.requests | !request_go)
  & (beat_pick != 1 | background_may_send())
==>
var
  old_queue : array [queue_t] of queue_state_t;
  old_bank : array [bank_t] of bank_state_t;
  old_fill : beat_t;
  old_drain : array [request_t] of drain_t;
  old_spill : spill_t;
  old_read_request : read_request_t;
  old_count : 0..CHANNEL;

  new_beat : beat_t;
  index : 0..2+QUEUES*HEAD_SLOTS;

  active : boolean;
  active_k : request_t;
  active_j : 0..1;
  active_q : queue_t;
  ahead : 0..2*CHANNEL;
  used : 0..BUFFER_DEPTH;
  write_index : 0..BUFFER_DEPTH;
  blocked : boolean;
  forced : boolean;
  head_dead : boolean;
  pop : boolean;
  drain_blocked : boolean;
  drain_source : 0..BUFFER_DEPTH;
  drain_granted : boolean;
  drain_needs_bank : boolean;
  merge_source : 0..BUFFER_DEPTH;
  merge_needs_bank : boolean;
  grant : grant_t;
  captured : word_t;
  source_owner : request_mask_t;
  result : word_t;
  merge_done : boolean;
  op : op_t;
  waits : array [bank_t] of array [queue_t] of request_mask_t;

  all_captured : boolean;
  retired : 0..CHANNEL;
  amount : 0..2*CELL_BYTES;

  picked : boolean;
  pick_q : queue_t;
  pick_k : request_t;
  spill_queued : boolean;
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
  if fill_chooses() then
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
  old_count := 0;
  for k : request_t do
    if old_drain[k].valid then
      old_count := old_count + 1;
    end;
  endfor;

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

  -- Each bank serves a full write buffer first, then the drain read, then
  -- the merge read, then the oldest writable entry. A read that finds its
  -- word in the write buffer takes it from there and uses no bank cycle.
  for b : bank_t do

    -- oldest drain read of this bank
    active := false;
    undefine active_k;
    undefine active_j;
    undefine active_q;
    for k : request_t do
      if old_drain[k].valid then
        for j : 0..1 do
          if j < old_drain[k].count then
            if !active & !old_drain[k].captured[j] & old_drain[k].bank[j] = b then
              active := true;
              active_k := k;
              active_j := j;
              active_q := old_drain[k].q;
            end;
          end;
        endfor;
      end;
    endfor;

    -- buffer status
    used := 0;
    write_index := BUFFER_DEPTH;
    for e : 0..BUFFER_DEPTH-1 do
      if old_bank[b].buffer[e].valid then
        used := used + 1;
        if write_index = BUFFER_DEPTH & old_bank[b].buffer[e].live
           & !any_of(old_bank[b].buffer[e].young) then
          blocked := false;
          for i : 0..BUFFER_DEPTH-1 do
            if i < e then
              if old_bank[b].buffer[i].live & old_bank[b].buffer[i].q = old_bank[b].buffer[e].q then
                blocked := true;
              end;
            end;
          endfor;
          if !blocked then
            write_index := e;
          end;
        end;
      end;
    endfor;
    forced := used = BUFFER_DEPTH & write_index != BUFFER_DEPTH;
    head_dead := old_bank[b].buffer[0].valid & !old_bank[b].buffer[0].live
      & !any_of(old_bank[b].buffer[0].young);

    -- The drain read waits while an older beat still has to merge into its
    -- word, because the state already counts that cell as full. It neither
    -- forwards from a young entry nor waits for a young merge.
    drain_blocked := false;
    drain_source := BUFFER_DEPTH;
    drain_granted := false;
    drain_needs_bank := false;
    if active then
      if SEEDED_BUG != 1 & old_bank[b].merge.valid then
        if old_bank[b].merge.q = active_q & !any_of(old_bank[b].merge.young) then
          drain_blocked := true;
        end;
      end;
      for e : 0..BUFFER_DEPTH-1 do
        if old_bank[b].buffer[e].valid then
          if old_bank[b].buffer[e].live & !any_of(old_bank[b].buffer[e].young)
             & old_bank[b].buffer[e].q = active_q then
            drain_source := e;
          end;
        end;
      endfor;

      -- The slot of a head taken by a forced write is refilled at this
      -- edge, so a read of that head waits and takes the bank a cycle later.
      if drain_blocked then
        drain_granted := false;
      elsif drain_source != BUFFER_DEPTH then
        drain_granted := !(forced & write_index = 0 & drain_source = 0);
      else
        drain_needs_bank := true;
        drain_granted := !forced;
      end;
    end;

    merge_source := BUFFER_DEPTH;
    merge_needs_bank := false;
    if old_bank[b].merge.valid & old_bank[b].merge.kind = OP_MERGE then
      for e : 0..BUFFER_DEPTH-1 do
        if old_bank[b].buffer[e].valid then
          if old_bank[b].buffer[e].live & old_bank[b].buffer[e].q = old_bank[b].merge.q then
            merge_source := e;
          end;
        end;
      endfor;
      merge_needs_bank := merge_source = BUFFER_DEPTH;
    end;

    grant := GRANT_NONE;
    if forced then
      grant := GRANT_WRITE;
    elsif drain_needs_bank then
      grant := GRANT_DRAIN;
    elsif merge_needs_bank then
      grant := GRANT_MERGE;
    elsif write_index != BUFFER_DEPTH then
      grant := GRANT_WRITE;
    end;

    -- drain read
    if drain_granted then
      if drain_source != BUFFER_DEPTH then
        captured := old_bank[b].buffer[drain_source].data;
        source_owner := old_bank[b].buffer[drain_source].owner;
      else
        captured := old_bank[b].word[active_q];
        source_owner := old_bank[b].word_owner[active_q];
      end;

      for e : 0..BUFFER_DEPTH-1 do
        if old_bank[b].buffer[e].valid & (drain_source = BUFFER_DEPTH | e > drain_source) then
          assert !(old_bank[b].buffer[e].owner[active_k] & old_bank[b].buffer[e].q = active_q)
            "drain read skips an older write of its word";
        end;
      endfor;
      if old_bank[b].merge.valid then
        assert !(old_bank[b].merge.q = active_q & old_bank[b].merge.owner[active_k])
          "drain read skips an older write of its word";
      end;
      assert source_owner[active_k] "drain read takes a write from outside its cell";

      ahead := 0;
      for k : request_t do
        if k < active_k & old_drain[k].valid & old_drain[k].q = active_q then
          ahead := ahead + old_drain[k].count;
        end;
      endfor;
      for p : offset_t do
        assert !isundefined(captured[p])
          & captured[p] = CELL_BYTES * (ahead + active_j) + p
          "drained cell differs from the byte stream";
      endfor;
      drain[active_k].captured[active_j] := true;
    end;

    -- buffered write
    pop := head_dead;
    if grant = GRANT_WRITE then
      for k : request_t do
        if old_drain[k].valid then
          for j : 0..1 do
            if j < old_drain[k].count then
              if !old_drain[k].captured[j] & old_drain[k].bank[j] = b
                 & old_drain[k].q = old_bank[b].buffer[write_index].q then
                assert older_than(old_bank[b].buffer[write_index].owner, k)
                  "write overtakes an older drain read of its word";
              end;
            end;
          endfor;
        end;
      endfor;
      bank[b].word[old_bank[b].buffer[write_index].q] := old_bank[b].buffer[write_index].data;
      bank[b].word_owner[old_bank[b].buffer[write_index].q] := old_bank[b].buffer[write_index].owner;
      if write_index = 0 then
        pop := true;
      else
        kill_entry(bank[b].buffer[write_index]);
      end;
    end;

    -- merge unit, from the buffer as it was, into the buffer as it is now
    op := old_bank[b].merge;
    merge_done := false;
    if op.valid then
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
    if pop then
      used := used - 1;
    end;
    merge_done := merge_done & used < BUFFER_DEPTH;

    -- The merged entry holds every byte of its source, so the source is
    -- not written.
    if merge_done & op.kind = OP_MERGE & merge_source != BUFFER_DEPTH then
      kill_entry(bank[b].buffer[merge_source]);
    end;

    if pop then
      for e : 0..BUFFER_DEPTH-2 do
        bank[b].buffer[e] := bank[b].buffer[e+1];
      endfor;
      clear_entry(bank[b].buffer[BUFFER_DEPTH-1]);
    end;

    if merge_done then
      bank[b].buffer[used].valid := true;
      bank[b].buffer[used].live := true;
      bank[b].buffer[used].q := op.q;
      bank[b].buffer[used].data := result;
      bank[b].buffer[used].young := op.young;
      bank[b].buffer[used].owner := op.owner;
      clear_op(bank[b].merge);
    end;

    -- Once read by the drain, the old cell's bytes are dead wherever they
    -- are still held, except in young entries.
    if drain_granted then
      undefine bank[b].word[active_q];
      clear_mask(bank[b].word_owner[active_q]);
      for e : 0..BUFFER_DEPTH-1 do
        if bank[b].buffer[e].valid then
          if bank[b].buffer[e].live & bank[b].buffer[e].q = active_q
             & !any_of(bank[b].buffer[e].young) then
            kill_entry(bank[b].buffer[e]);
          end;
        end;
      endfor;
    end;

    -- reads of this bank still waiting, by request and word
    for qq : queue_t do
      for k : request_t do
        waits[b][qq][k] := false;
      endfor;
    endfor;
    for k : request_t do
      if old_drain[k].valid then
        for j : 0..1 do
          if j < old_drain[k].count then
            if !drain[k].captured[j] & old_drain[k].bank[j] = b then
              waits[b][old_drain[k].q][k] := true;
            end;
          end;
        endfor;
      end;
    endfor;

    -- Each young bit clears once its request's read of the word has issued.
    for e : 0..BUFFER_DEPTH-1 do
      if bank[b].buffer[e].valid & bank[b].buffer[e].live then
        hold_young(bank[b].buffer[e].young, waits[b][bank[b].buffer[e].q]);
      end;
    endfor;
    if bank[b].merge.valid then
      hold_young(bank[b].merge.young, waits[b][bank[b].merge.q]);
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

  -- Requests retire in order, once all their cells are read.
  retired := 0;
  for k : request_t do
    drain[k].fresh := false;
    if old_drain[k].valid & retired = k then
      all_captured := true;
      for j : 0..1 do
        if j < old_drain[k].count then
          if !drain[k].captured[j] then
            all_captured := false;
          end;
        end;
      endfor;
      if all_captured then
        retired := retired + 1;
        amount := CELL_BYTES * old_drain[k].count;
        shift_queue(old_drain[k].q, amount);
        if old_drain[k].move then
          queue[old_drain[k].q].head_valid[drain[k].head_slot] := true;
        else
          assert !spill.valid "spill buffer busy";
          spill.valid := true;
          spill.q := old_drain[k].q;
          spill.beats := 2;
        end;
      end;
    end;
  endfor;

  if retired > 0 then
    for k : request_t do
      if k + retired < CHANNEL then
        drain[k] := drain[k + retired];
      else
        undefine drain[k];
        drain[k].valid := false;
      end;
    endfor;
    for b : bank_t do
      for qq : queue_t do
        shift_mask(bank[b].word_owner[qq], retired);
      endfor;
      if bank[b].merge.valid then
        shift_mask(bank[b].merge.young, retired);
        shift_mask(bank[b].merge.owner, retired);
      end;
      for e : 0..BUFFER_DEPTH-1 do
        if bank[b].buffer[e].valid then
          shift_mask(bank[b].buffer[e].young, retired);
          shift_mask(bank[b].buffer[e].owner, retired);
        end;
      endfor;
    endfor;
  end;

  -- DRAIN DECISION

  -- The drain decides from the state written at the last edge, and sees
  -- the channel's read side as it was then. A queue with a waiting miss
  -- goes first, then the queue under test. The HBM write port holds one
  -- burst, so a spill waits while another is in the channel or the port.
  spill_queued := spill.valid;
  for k : request_t do
    if drain[k].valid & !drain[k].move then
      spill_queued := true;
    end;
  endfor;

  picked := false;
  undefine pick_q;
  undefine pick_k;
  if old_count < CHANNEL then
    best := 0;
    for qq : queue_t do
      full := full_cells(old_queue[qq].tail_wr);
      move_ok := old_queue[qq].ext_alloc = 0
        & old_queue[qq].head_used < HEAD_SLOTS;
      spill_ok := !move_ok & full >= 2
        & old_queue[qq].ext_alloc < REGION_LIMIT
        & !spill_queued;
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
    pick_k := old_count - retired;
    drain[pick_k].valid := true;
    drain[pick_k].q := pick_q;
    drain[pick_k].move := old_queue[pick_q].ext_alloc = 0
      & old_queue[pick_q].head_used < HEAD_SLOTS;
    if drain[pick_k].move then
      drain[pick_k].count := 1;
      drain[pick_k].head_slot := old_queue[pick_q].head_used;
      queue[pick_q].head_used := queue[pick_q].head_used + 1;
    else
      drain[pick_k].count := 2;
      queue[pick_q].ext_alloc := queue[pick_q].ext_alloc + 1;
    end;
    for j : 0..1 do
      if j < drain[pick_k].count then
        drain[pick_k].bank[j] := old_queue[pick_q].slot_bank[j];
      end;
      drain[pick_k].captured[j] := false;
    endfor;
    drain[pick_k].fresh := SEEDED_BUG = 2;     -- read only by that fault

    -- Every write of the word already in a merge unit, a write buffer or
    -- the bank, and not claimed by an older request, is older than this one.
    for j : 0..1 do
      if j < drain[pick_k].count then
        for b : bank_t do
          if b = drain[pick_k].bank[j] then
            if !any_of(bank[b].word_owner[pick_q]) then
              bank[b].word_owner[pick_q][pick_k] := true;
            end;
            if bank[b].merge.valid then
              if bank[b].merge.q = pick_q & !any_of(bank[b].merge.owner) then
                bank[b].merge.owner[pick_k] := true;
              end;
            end;
            for e : 0..BUFFER_DEPTH-1 do
              if bank[b].buffer[e].valid then
                if bank[b].buffer[e].live & bank[b].buffer[e].q = pick_q
                   & !any_of(bank[b].buffer[e].owner) then
                  bank[b].buffer[e].owner[pick_k] := true;
                end;
              end;
            endfor;
          end;
        endfor;
      end;
    endfor;
  end;

  -- FILL STAGE

  fill_leaves := false;
  if old_fill.valid then
    q := old_fill.q;
    n := old_fill.length;
    f := old_queue[q].fill_offset;
    wr := old_queue[q].tail_wr;
    view_wr := wr;
    if SEEDED_BUG = 2 then
      for k : request_t do
        if old_drain[k].valid & old_drain[k].fresh & old_drain[k].q = q then
          view_wr := view_wr + old_drain[k].count;
        end;
      endfor;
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

      -- A merge waits while the newest write of its word is young, because
      -- the bank still holds the drained cell.
      undefine partial_bank;
      if f != 0 then
        partial_bank := old_queue[q].slot_bank[wr % TAIL_SLOTS];
        if bank[partial_bank].merge.valid then
          stall := true;
        end;
        if old_bank[partial_bank].merge.valid then
          if old_bank[partial_bank].merge.q = q & any_of(old_bank[partial_bank].merge.young) then
            stall := true;
          end;
        end;
        for e : 0..BUFFER_DEPTH-1 do
          if old_bank[partial_bank].buffer[e].valid then
            if any_of(old_bank[partial_bank].buffer[e].young) & old_bank[partial_bank].buffer[e].q = q then
              stall := true;
            end;
          end;
        endfor;
      end;
      if f = 0 | overflow then
        if !have_new_bank then
          assert stall "no free bank for a new tail cell";
        elsif bank[new_bank].merge.valid then
          stall := true;
        end;
      end;

      if !stall then
        fill_leaves := true;
        assert queue[q].next_byte + n <= MAX_BYTE "model bound on bytes";
        first_byte := queue[q].next_byte;

        undefine op;
        op.valid := true;
        op.q := q;
        clear_mask(op.owner);
        if f = 0 then
          for i : slot_t do
            if i < wr then
              assert old_queue[q].slot_bank[i] != new_bank
                "new tail cell placed on an undrained cell";
            end;
          endfor;
          op.kind := OP_WRITE;
          for p : offset_t do
            if p < n then
              op.data[p] := first_byte + p;
            end;
          endfor;
          op.young := waits[new_bank][q];
          if retired > 0 then
            shift_mask(op.young, retired);
          end;
          if picked & pick_q = q then
            for j : 0..1 do
              if j < drain[pick_k].count then
                if drain[pick_k].bank[j] = new_bank then
                  op.owner[pick_k] := true;
                end;
              end;
            endfor;
          end;
          bank[new_bank].merge := op;
          queue[q].slot_bank[wr % TAIL_SLOTS] := new_bank;
        else
          for i : slot_t do
            if i < wr then
              assert old_queue[q].slot_bank[i] != partial_bank
                "beat written into an undrained full cell";
            end;
          endfor;
          op.kind := OP_MERGE;
          op.data[1] := first_byte;
          op.young := waits[partial_bank][q];
          if retired > 0 then
            shift_mask(op.young, retired);
          end;
          if picked & pick_q = q then
            for j : 0..1 do
              if j < drain[pick_k].count then
                if drain[pick_k].bank[j] = partial_bank then
                  op.owner[pick_k] := true;
                end;
              end;
            endfor;
          end;
          bank[partial_bank].merge := op;
        end;

        if completes then
          assert wr < TAIL_SLOTS "tail count overflow";
          queue[q].tail_wr := wr + 1;
          assert queue[q].cells < MAX_CELLS "model bound on live cells";
          queue[q].cells := queue[q].cells + 1;
          queue[q].unrequested := queue[q].unrequested + 1;
        end;

        if overflow then
          for i : slot_t do
            if i <= wr then
              assert old_queue[q].slot_bank[i] != new_bank
                "new tail cell placed on an undrained cell";
            end;
          endfor;
          undefine op;
          op.valid := true;
          op.q := q;
          op.kind := OP_WRITE;
          op.data[0] := first_byte + 1;
          op.young := waits[new_bank][q];
          if retired > 0 then
            shift_mask(op.young, retired);
          end;
          clear_mask(op.owner);
          bank[new_bank].merge := op;
          queue[q].slot_bank[(wr + 1) % TAIL_SLOTS] := new_bank;
        end;

        queue[q].fill_offset := (f + n) % CELL_BYTES;
        queue[q].next_byte := queue[q].next_byte + n;
      end;
    end;
  end;

  -- A released slot leaves the tail at the edge that registers the drain.
  if picked then
    for i : 0..TAIL_SLOTS-1 do
      if i + drain[pick_k].count < TAIL_SLOTS then
        if isundefined(queue[pick_q].slot_bank[i + drain[pick_k].count]) then
          undefine queue[pick_q].slot_bank[i];
        else
          queue[pick_q].slot_bank[i] := queue[pick_q].slot_bank[i + drain[pick_k].count];
        end;
      else
        undefine queue[pick_q].slot_bank[i];
      end;
    endfor;
    queue[pick_q].tail_wr := queue[pick_q].tail_wr - drain[pick_k].count;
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
