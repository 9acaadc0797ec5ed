Wasat-VOQ protocol models
=========================

The order of a queue's cells is kept by a handful of rules in the drain, refill, head cache and dequeue
units, and by the timing of the queue-state pipeline that feeds them. We checked both in Murphi, with two
models: one of the messages between the units, and one of the queue-state pipeline, cycle by cycle. The
message model passed before the RTL of those units was written. The pipeline model took longer to cut down
to size and was finished after the RTL, so its decisions were checked against RTL that already followed the
plan's rules. Both run with ``make model`` and are not part of CI.

Each model carries a constant ``SEEDED_BUG``. At 0 it is the design as the plan states it. Other values
remove one fix each, and every one of them gives a counterexample (see below). The make include takes the
value per model, for example ``make model-pipeline SEEDED_BUG_pipeline=1``, and fails on any error.

Message model
-------------

``murphi/voq_messages.m`` has one rule per message or decision:

- ingress beats, which either complete a cell or not, through one port shared by both queues
- the drain arbiter's direct move of one full cell, and its spill of two full cells as one burst
- the HBM controller's acceptance of a write burst and of a read request, and the two return beats of a
  burst, with outstanding reads returned in any order
- the refill arbiter's read issue, which reserves two head slots
- the head cache's write of a move or a return beat, which sets the slot's valid bit
- dequeue responses, in request order within a queue

A message that its receiver does not expect fails an assertion: a head write to a slot that is not
reserved, a write acceptance out of allocation order, a read of a burst that is not written, a second read
with the same tag, and a return for a burst that is not being read.

Every cell is named by its distance from the next cell that its queue must deliver, and the names shift at
each delivery, so a cell delivered out of order or twice fails at once. Bursts are counted from ``ext_rd``
and head slots from the oldest one, which keeps equal situations at different pointer values in one state.

The model checks:

- Ownership. A burst belongs to its spill from issue until the write is taken, and to its read from read
  issue until the last return beat. A spill never writes a burst that is not free.
- Head slots. The reserved slots are exactly the ones counted, and a queue has at most two reads
  outstanding.
- Pointers. The bursts from ``ext_rd`` up to ``ext_wr`` are written, and those from ``ext_wr`` up to
  ``ext_alloc`` are being written.
- Data and order. Every delivered cell is the next one of its queue.
- Progress. From every reachable state, a state in which every complete cell has been delivered can be
  reached (Rumur's liveness property), and no state is stuck.

Sizes and what is left out:

- Two queues, a tail of two full cells beside the partial one (the design holds three), four head slots,
  and a region of four bursts that counts as full at two.
- The two beats of a spill are folded into the acceptance of the last one, which is the only event the
  block acts on.
- The controller takes a burst's data when it accepts the read request, so a read accepted after a write's
  last beat sees that write.
- A dequeue request is folded into its response, since every cell in the head is complete.
- The drop counter is not kept, since nothing in the model reads it.

Pipeline model
--------------

``murphi/voq_pipeline.m`` has one rule, ``cycle``, that advances every stage by one clock edge. Its
parameters are the inputs of that cycle: the beat offered at the port, the free bank that a new tail cell
takes, and whether the scheduler asks for a cell of the queue under test. Each cycle, in order of
dependence:

- Each tail bank serves a forced write when its write buffer is full, then the oldest drain read, then the
  merge read, then the oldest writable entry. A read that finds its word in the write buffer takes it from
  there and uses no bank cycle, except from a head that a forced write frees in that cycle.
- A drain read waits while the bank's merge unit still holds an older beat for its word, and then takes the
  merged data from the write buffer.
- A write made while drain reads of its word wait on its bank is young against each of those requests. It is
  not written, forwarded or merged into until they have issued, and a request registered after it takes it.
- Requests retire in order once all their cells are read, and a move sets its head slot's valid bit.
- The drain decides from the state written at the last edge. It writes each request into a channel of two
  entries, which the banks serve in age order, and registers one whenever a queue is eligible and the channel
  held fewer than two at the last edge. It releases the tail slots and advances ``ext_alloc`` at the edge that
  registers the request.
- The fill-offset stage works from the state read a cycle early, with the last edge's fill update and drain
  release forwarded on a queue match. It drops, stalls or issues the beat's merge and overflow writes, and
  updates the fill offset, ``tail_wr`` and the bank of a new cell. A cell takes its bank when its first byte
  is written, by a beat at offset 0 or by an overflow.
- Refill issues a read, advances ``ext_rd`` and reserves two head slots. Dequeue responses free head slots.

Bytes carry their position in their queue's stream, counted from the first byte of the oldest cell that the
drain has not read. The model checks:

- Data. Every cell that the drain reads holds exactly the next bytes of its queue's stream.
- Age. Every drain read takes the newest write of its word that is older than its request and was not taken
  by an earlier read, and no younger write, and no write reaches the bank ahead of an older read of its word.
  For this check the model keeps the request that each write belongs to, which the design does not see.
- No overwrite. A beat never writes into a bank that holds an undrained full cell of its queue, and a new
  tail cell never takes such a bank.
- No needless stall. A beat waits for a tail slot only while the current state has no free slot, which
  shows that the forwarding into the fill-offset stage is complete.
- Progress, as in the message model.

Sizes and what is left out:

- Two queues. Queue 1 is the queue under test, with beats of one or two bytes. Queue 0 takes whole cells
  only and is always asked for, so it loads the port, the banks, the drain and the head. It gets a beat only
  while it holds at most two cells, counting one still in the fill-offset stage, and at most one full cell in
  its tail, so it never spills.
- Cells of two bytes, three tail slots (two full cells and the partial one) over three banks, write buffers
  of two entries, a request channel of two entries, two head slots (so one read per queue), and a region of
  three bursts that counts as full at one.
- The bank of a new tail cell is any free bank of its queue, chosen by the environment, where the RTL takes
  the least-loaded one.
- The HBM write port holds one burst, so the drain registers a spill only while no other spill is in the
  channel or at the port.
- The skid is left out, so a beat enters the fill-offset stage from the port.
- The SRAM read latency is folded into the merge, which puts its result into the write buffer in the cycle
  of its read. The forwarding of the write of the beat just ahead is then the forwarding from the buffer.
- The HBM controller takes a write beat every cycle, accepts a read request at once and returns the burst
  in the next cycle. The message model covers delays and return order.
- Head banks, their write buffering and the hit latency are left out.
- The arbiters give a queue with a waiting miss priority, then the queue under test.

With the channel of two requests the age rule is exercised at these sizes, because a drain read can wait
behind an older read of its bank as well as behind a forced write. A probe that asserted that no entry is
ever young failed after 14 cycles. The bench covers the rule at full size with ``murphi_age_rule.txt`` and
``murphi_young_second.txt``.

Runs
----

The run is ``make model`` on the project's 15-core build machine, with Rumur 2025.02.02, 4 threads and the C
compiled with ``-O2 -mcx16``. Times include the liveness pass, which is the longer part of the pipeline
model's run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``voq_messages.m``
     - 1,341,486
     - 7,269,213
     - 39
     - No error
   * - ``voq_pipeline.m``
     - 444,799
     - 3,690,873
     - 231
     - No error

With four tail slots and four banks the pipeline model had 8,321,410 states and took 444 s without the
liveness pass, and with two like queues and a free HBM controller it had not finished after 15 minutes. We
cut it to the sizes above, fixed the HBM timing, and gave queue 0 whole cells only. With one request register
in the drain it had 841,201 states and took 204 s.

The channel of two requests made the pipeline model larger, and the limit on queue 0's cells brought it back
under five minutes. Every seeded bug still gives its counterexample with the limit in place.

.. list-table::
   :header-rows: 1

   * - Queue 0
     - States
     - Time (s)
   * - Free
     - 1,742,205
     - 1,049
   * - Never spills
     - 1,043,753
     - 611
   * - At most two cells, one of them full in the tail
     - 444,799
     - 231

What we decided
---------------

The models needed these rules to pass. They are part of the specification:

- A move needs ``ext_alloc`` equal to ``ext_rd``. Refill reads only bursts below ``ext_wr``. The region is
  full at its size less two bursts.
- A move and a read of the same queue never reserve head slots in the same cycle, because one needs
  ``ext_alloc`` equal to ``ext_rd`` and the other ``ext_wr`` different from it.
- A burst belongs to its read until the read's last beat returns. The full check above keeps every spill
  off such a burst.
- The two beats of a burst are not interleaved with another burst's, the second with ``hbm_rd_last``, and
  bursts return in any order. The message model returns them back to back.
- A request whose slot is valid still waits while an older request of its queue waits.
- A beat that starts at offset 0 writes its word without a read.
- Each bank has one merge unit. A beat waits in the fill-offset stage while a merge unit that it needs
  still holds an operation that is not served in that cycle. The plan does not list this stall.
- The drain writes its requests into a channel of two entries, which the tail banks serve in age order, and
  registers a new request whenever a queue is eligible and the channel has room. A second request of a queue
  can therefore need a bank whose read for the first one still waits.
- A write-buffer entry keeps a young bit for each request in the channel whose read of its word waits when
  the entry is written, and each bit clears when that read issues. A request registered after the entry takes
  it. One bit held by any waiting read loses the entry (see below).
- The drop decision sees ``ext_rd`` one cycle late, because the read issue is not forwarded. A beat can be
  dropped in the cycle after its region stops counting as full. Every beat of 1 to 32 bytes is dropped while
  its queue's tail and region are both full.

Counterexamples
---------------

Each counterexample below comes from a seeded bug, found by a single-threaded run, which gives a shortest
trace. The fixed models gave none. The case files replay each scenario at full size with the bench's
``murphi`` run.

.. list-table::
   :header-rows: 1

   * - Model and ``SEEDED_BUG``
     - Assertion
     - Trace
     - Case file
   * - Messages, 1
     - spill into a burst that is still owned
     - 47 rules
     - ``murphi_region_full.txt``
   * - Messages, 2
     - cell delivered out of order
     - 30 rules
     - ``murphi_move_rule.txt``
   * - Messages, 3
     - read of a burst whose write was not accepted
     - 23 rules
     - ``murphi_refill_rule.txt``
   * - Messages, 4
     - cell delivered out of order
     - 28 rules
     - ``murphi_hit_order.txt``
   * - Pipeline, 1
     - drain read skips an older write of its word
     - 9 cycles
     - ``murphi_drain_merge.txt``
   * - Pipeline, 2
     - beat stalled on a tail slot that the drain had released
     - 4 cycles
     - ``murphi_release_forward.txt``
   * - Pipeline, 3
     - new tail cell placed on an undrained cell
     - 11 cycles
     - ``murphi_boundary_beat.txt``
   * - Pipeline, 4
     - drain read skips an older write of its word
     - 15 cycles
     - ``murphi_young_second.txt``

For pipeline values 1 and 4 the age check fires first. Without it, the data check fails on traces of the
same length.

Region counted full at its size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the region full at 2^14 bursts instead of 2^14 - 2:

#. Queue q receives 4 cells, which move to the head, and no requests.
#. Its next 2^15 cells spill, and the region holds 2^14 bursts.
#. Two requests free two head slots, and refill issues the read of burst 0. ``hbm_rd_req_ready`` is low.
#. The region now counts one burst less, and the drain spills the two tail cells into burst 0.
#. The controller takes the write before the read request, and the read returns the new pair. Two cells are
   lost and two are delivered twice.

With the fix, the last two bursts' worth of beats are dropped at step 2 and the spill at step 4 goes to
burst 2^14 - 2.

Move rule on ext_wr
~~~~~~~~~~~~~~~~~~~

With the move rule taking ``ext_wr`` instead of ``ext_alloc``:

#. Queue q receives 4 cells, which move to the head.
#. ``hbm_wr_ready`` is low. Cells 4 and 5 spill, and the burst waits at the write port.
#. Cell 6 completes in the tail.
#. One request frees a head slot. ``ext_wr`` still equals ``ext_rd``, so cell 6 moves to the head.
#. Cell 6 is delivered before cells 4 and 5.

Refill on ext_alloc
~~~~~~~~~~~~~~~~~~~

With refill taking ``ext_alloc`` instead of ``ext_wr``:

#. Queue q receives 4 cells, which move to the head.
#. ``hbm_wr_ready`` is low. Cells 4 and 5 spill, and the burst waits at the write port.
#. Two requests free two head slots, and refill issues the read of burst 0 before its write is taken.
#. The controller returns what burst 0 held before, and cells 4 and 5 are wrong.

Hit passing an older miss
~~~~~~~~~~~~~~~~~~~~~~~~~

With a request that hits answered at once, even while an older request of its queue waits:

#. Queue q receives 4 cells. The first three moves are written, and the fourth is still on its way to the
   head.
#. Cells 4 and 5 spill, and their write is taken.
#. Two requests deliver cells 0 and 1, and refill reads the burst into the two freed slots.
#. The first return beat writes cell 4.
#. A request delivers cell 2. The request for cell 3 misses, and the request for cell 4 hits and is answered
   ahead of it.

The shortest trace holds back the move's head write. The case file gets the same order at the ports by
returning the later of two bursts first.

Drain read ahead of the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a drain read that does not wait for older merges of its word:

#. Queue 0 sends three whole cells back to back, and each moves to the head.
#. Queue 1 sends one byte at offset 0, which is written to bank B, and later one byte at offset 1, which
   completes the cell with a merge into bank B.
#. The merge read waits, because bank B serves the drain read of queue 0's last move.
#. At the next edge the state shows queue 1's cell full, and the drain moves it.
#. The drain read has priority over the waiting merge and reads bank B, which holds only the first byte.

At full size the bytes are 16 and 16 instead of one and one. The bank that a cell takes depends on the load
of the banks, so the case file runs the pattern twice with different splits.

Drain release not forwarded
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the forward of the drain's registered release into the fill-offset stage:

#. A queue receives whole cells in three consecutive cycles.
#. The first cell completes, and the drain moves it at the next edge.
#. The third beat reaches the fill-offset stage. It read the state before the release, sees the tail full
   (two full cells in the model), and waits a cycle although a slot is free.

At full size this limits one hot queue in spill mode to two beats in three cycles. The data is right either
way, so the workload run's rate check is the test that sees it.

Boundary beat with a full tail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the space check of the plan before review, where only a beat that writes the next slot waits, and with
a slot count that cannot tell a full tail from an empty one:

#. The head is full and the drain is busy, so the tail fills with its full cells (two in the model, three
   at full size).
#. A beat that ends exactly on the cell boundary passes the space check and completes one more cell.
#. The tail count reads as empty, and the next beat starts a cell in the bank of the oldest full cell.

The steps of a case file wait for each beat to be taken, so the boundary beat in the case file follows the
release of ``hbm_wr_ready``.

Young bit held by any waiting read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one young bit per write-buffer entry, held while any drain read of its word waits on its bank, as in
the RTL of release 1.0:

#. Queue 1 completes a cell in bank B with a merge. The drain registers a move of queue 0's cell in bank B and
   then the move of queue 1's cell, and both wait while bank B force-writes queue 1's two buffered writes.
#. Meanwhile queue 0 and then queue 1 start whole new cells in bank B. Each entry is young against its own
   queue's waiting move.
#. Bank B's buffer now holds only young entries, so queue 0's move reads the bank and retires, and queue 0's
   entry is no longer young.
#. The channel has room, and the drain registers a move of queue 1's new cell. The first move of queue 1
   waits one more cycle for a forced write of queue 0's entry.
#. The first move reads the bank. Queue 1's new entry stays young, because the second move waits on its word.
#. The second move finds no entry of its word that is not young, reads the bank, and gets the first cell
   again.

With a bit per request, the new entry is young against the first move only, and the second move takes it
once the first move's read has issued.

At full size a new cell takes the least-loaded bank, so the bank of the waiting read must be no fuller than
the others. The case file keeps queues 40 and 41 in spill mode with a fixed order of whole and short beats,
and requests queue 50's whole cells as they complete, so that they move. A spill's read of bank 0 waits for
a forced write, and a move of queue 50 from bank 0 waits behind it. The loads line up for the first time in
the 28th round of the order. On the RTL of release 1.0 the bench reported queue 50's cells 54 and 118 as
differing from the byte stream. With the bit per request the case passes.

Case files
----------

``tests/cases/murphi_NAME.txt`` holds one step a line, and ``#`` starts a comment. Every delivered cell is
checked against the reference model's byte stream.

.. list-table::
   :header-rows: 1

   * - Step
     - Meaning
   * - ``beat Q N``
     - A beat of N bytes for queue Q, waited for until taken
   * - ``cells Q N``
     - N beats of 32 bytes for queue Q
   * - ``stream N Q:B ...``
     - The listed beats (B bytes for queue Q) N times over, offered back to back
   * - ``request Q N``
     - N requests for queue Q, each made once its cell is complete
   * - ``idle N``
     - N cycles
   * - ``hbm_write hold|release``
     - ``hbm_wr_ready`` held low, or back to high
   * - ``hbm_request hold|release``
     - ``hbm_rd_req_ready`` held low, or back to high
   * - ``hbm_return hold|release|oldest|newest``
     - No returns, returns earliest due first, or the latest issued first
   * - ``drain``
     - Requests for every cell left, until all are delivered
