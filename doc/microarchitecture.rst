Wasat-VOQ microarchitecture
===========================

The core datapath of Wasat-VOQ runs in three gated branches of ``clk_core``. The ingress and the tail cache are
on ``gclk_in``, where each beat is rotated and merged into its queue's partial cell through a write buffer per
tail bank. The drain, spill and refill are on ``gclk_mem`` and move full cells to the head cache directly or
through HBM. The head cache and the lookup of dequeue requests are on ``gclk_out``, with the request port on
``clk_free``. The ports and the outcomes where requests meet are specified in the Wasat-VOQ interface note.

Clock regions
-------------

Every flop uses the synchronous ``core_reset`` from the clock control, except the wide data registers (skid
payload, write buffer data, burst and return buffer data, response data), which need none.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Registers
   * - ``voq_ingress``
     - ``gclk_in``, ``in_ready`` on ``clk_free``
     - Skid, fill-offset stage, event flops
   * - ``voq_tail_cache``
     - ``gclk_in``
     - Tail banks, write buffers, merge fill, drain read issue and capture strobes
   * - ``voq_drain``
     - ``gclk_mem``
     - Decision register, drain requests, release pulse
   * - ``voq_spill``
     - ``gclk_mem``
     - Burst buffer, burst queue, queue of two beats at the HBM write port
   * - ``voq_refill``
     - ``gclk_mem``, ``hbm_rd_ready`` on ``clk_free``
     - Decision register, request queue, HBM read port, return buffer
   * - ``voq_head_cache``
     - ``gclk_out``
     - Head banks, take toggles
   * - ``voq_dequeue``
     - ``gclk_out``, port skid and resolve stages on ``clk_free``
     - Request skid, read and data stages, response register
   * - ``voq_queue_state``
     - each field in its writer's region, status and gate copies on ``clk_free``
     - All per-queue fields

A signal that crosses from one region to another is a flop output that holds until it is taken. The drain
requests, the burst buffer's moved cells and the return buffer use a pointer or toggle on each side, so that
neither side depends on the other's gate. Where a consumer must know that its neighbour takes the same edge,
it uses ``open_in``, ``open_mem`` or ``open_out``, which are copies of the three gate enables held in
``voq_queue_state`` with the same inputs.

Ingress
-------

A beat passes three registers before its bytes reach a write buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in the cycle after
   * - Skid
     - two entries of data, queue, bytes and end of packet
     - the state of the head entry's queue is read, and its queue is compared with the beat in the
       fill-offset stage
   * - Fill-offset stage
     - the beat, and a copy of its queue's fill offset, tail pointers, slot banks and partial-cell bank
     - 5-bit add, space check, drop rule, bank choice and byte rotation, after which the beat moves on or
       waits here
   * - Write buffer entry
     - rotated cell in the bank of its word
     - bank read of a merge, or the bank write

The copy in the fill-offset stage is taken from the queue state when the beat enters, or from the beat ahead
when both are of one queue, so the loop from the fill offset back to itself is the 5-bit add and that 2:1 mux.
The drain's release of tail slots is a pulse of one cycle after the edge that registers the drain request. The
stage works out its space check, drop rule and live banks from its own copy for a release of none, one and two
cells, and the comparison of the release's queue with its own only picks one of them, outside the loop. It
reads ``tail_rd`` and ``region_full`` again in every cycle in which the beat waits.

The stage decides one of four outcomes:

- A beat of 0 or more than 32 bytes is discarded and counted.
- A beat whose queue has a full region and three full cells is dropped and counted.
- A beat that would complete a cell while three full cells are held waits.
- Otherwise the beat moves on and the queue state is written at the same edge: the fill offset, ``tail_wr``
  when it completes a cell, and the bank of any new cell.

A cell that starts at offset 0, and the cell that an overflow starts, take the least-loaded bank that holds no
live cell of the queue, with write-buffer occupancy as the load. Live cells are the full cells between
``tail_rd`` and ``tail_wr`` and the partial cell when its offset is not 0. With at most three full cells after
the beat, one bank is always free.

The skid is on ``gclk_in``, and ``in_ready`` is a ``clk_free`` flop. It is high only when ``wake_in`` was high
in the cycle before, which is the condition for the gate to pass the closing edge, so after an idle gap it
rises in the cycle after ``in_valid``. From a core reset until the first beat the region stays awake, so
``in_ready`` rises in the second cycle after the release. While the beat in the fill-offset stage waits for tail
space the port holds two beats in all, that one and one in the skid. To make this so at the registered
``in_ready``, the head entry's state, which is read a cycle early anyway, also tells whether the head will wait
when it enters the stage. That prediction is ignored when the drain could free a slot of the queue at the
same edge, so one hot queue never loses a cycle to it. A beat that waits for a bank rather than for space lets
the skid fill behind it.

Tail cache
----------

Each tail bank has a write buffer of two entries. An entry holds a whole cell (its word is the queue number)
and these bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - used
     - allocated, not yet left the buffer
   * - live
     - holds the newest data of its word, and is cleared when a drain read takes the word, when a newer merge
       of the word takes its bytes, or when the entry is written ahead of an older entry
   * - pending
     - a merge that still needs the bytes outside the beat from its bank
   * - young
     - written while a drain read of its word, registered earlier, has not issued; kept for each entry of the
       request channel

A beat in the fill-offset stage needs one entry in the bank of its partial cell (a merge, when its offset is
not 0) and one in the bank of its new cell (an overflow or a cell that starts at offset 0). The rotated beat is
written into the next free entry of every bank in every cycle, so the wide enables do not wait for the stage's
decision, and only the control bits follow it.

Merges
~~~~~~

A merge first looks in its bank's buffer for the newest live entry of its word. If there is one, the merged
cell (beat bytes over that entry) is written complete, and the source entry is marked dead because the new
entry holds all of its bytes. That source may be the merge filled at the same edge, which is the beat just
ahead. If there is none, the entry is written pending and the bank is read, in the same cycle when the bank is
free and otherwise in a later cycle, oldest pending merge first. The fill writes the bank's bytes outside the
beat at the edge after the read. A merge whose newest source is still pending or young waits in the
fill-offset stage.

Drain reads and the age rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain writes each request, with the queue, the banks of its one or two cells and their burst buffer
entries, into a channel of two entries that the tail cache reads with its own pointer. A request is visible
in the cycle after its edge, which is also the first cycle in which the fill-offset stage sees the release.

A drain read takes the newest live entry of its word that is not young, if that entry is complete, and uses no
bank cycle. Otherwise it reads the bank. Either way it cancels every older live entry of its word, since the
drain has taken the cell. Its data is valid in the cycle after it issues, and the burst buffer takes it at the
next ``gclk_mem`` edge, with a strobe per bank from a ``gclk_in`` flop.

A beat that saw a release may start a new cell in the released word while the drain read of that word still
waits for its bank. Its entry is marked young against each request in the channel whose read of that word
waits, one bit per channel entry. Such a read neither forwards from it nor cancels it, the entry is not
written and not used as a merge source until those reads have issued, and each bit clears in the cycle after
its read issues. A request registered after the entry is not among them: when the new cell completes and the
drain registers a second request of the same word before the first read has issued, the second read takes
the entry once the first has gone. A read therefore gets the data of every older write of its word and of no
younger one, and no write reaches the bank ahead of an older read.

Bank schedule
~~~~~~~~~~~~~

Each bank does one access a cycle, chosen in this order:

1. a write of the oldest complete entry when the buffer is full
2. a drain read, oldest request first
3. a pending merge read, then the stage's own merge read
4. a write of the oldest complete, non-young entry whose word has no older live entry in the buffer

An entry written ahead of an older pending merge of another word is marked dead and leaves when it reaches the
head. A full buffer takes a new entry in the slot its head leaves at the same edge. A drain read does not
forward from a head that a forced write frees at that edge, and reads the bank in the next cycle instead.

Buffer sizing
~~~~~~~~~~~~~

We sized the write buffers with the unit run in ``tb/unit_core`` (``make tail``), which drives the ingress
port every cycle through the ingress, tail cache and spill RTL with a stand-in for the drain that spills every
queue holding two full cells, and lets the HBM write port take a beat every cycle. Each rate is taken over
4,000 cycles, after a first round that puts every queue at offset 16.

.. list-table::
   :header-rows: 1

   * - Traffic (beats offered every cycle)
     - 2 entries
     - 3 entries
     - 2 entries, plain round-robin drain
   * - 32-byte beats, 64 queues in turn, offset 16
     - 0.855
     - 0.896
     - 0.771
   * - 32-byte beats, 16 queues of one residue mod 4 in lockstep
     - 0.844
     - 0.918
     - 0.812
   * - 32-byte beats, random queue order
     - 0.864
     - 0.934
     - 0.842
   * - 1 to 32 bytes, random queues
     - 0.947
     - 0.992
     - 0.941
   * - 1 to 32 bytes, random queues, HBM ready half the time
     - 0.924
     - 0.929
     - 0.923
   * - One hot queue in spill mode, 32 bytes at offset 16
     - 1.000
     - 1.000
     - 1.000
   * - One queue, one-byte beats
     - 0.999
     - 1.000
     - 1.000

Queues in turn are the hard case, because every cell then costs four bank accesses (its overflow write, the
merge read and write that complete it, and the drain read), which is 80% of the four banks at 0.8 beats a
cycle. The drain gives the queue whose cell the fill-offset stage completed at the last edge first turn after
waiting misses. Its read then finds the merged cell still in the buffer, takes it without a bank cycle and
cancels its write, which saves two accesses on every second cell. Without that turn the rate falls to 0.771.
Two entries hold the slowest case 5% above 0.8 beats a cycle. Three would add 1,100 flops, which the scan plan
cannot hold. The table was measured before the HBM write port got its queue of two beats. A beat cannot enter
that queue at the edge at which one leaves it, so with the port ready half the time the two-entry row falls
from 0.924 to 0.911 in the tail unit bench. The other rows were not measured again.

Drain, spill and refill
-----------------------

The drain picks one queue a cycle from the queue state written at the last edge. A queue with a full tail
cell, ``ext_alloc`` equal to ``ext_rd`` and a free head slot moves one cell. Otherwise a queue with two full
cells spills them as one burst, if its region is not full. The picks come in this order:

1. queues that have a waiting miss, in turn
2. the queue whose cell the fill-offset stage completed at the last edge
3. all others, in turn

A move needs a free burst buffer entry and a spill two of them and room in the burst queue, and both need
room in the two-entry request channel. At the edge that registers a request the queue state moves
``tail_rd`` (by one or two), ``head_res`` for a move and ``in_hbm`` for a spill, and the request enters the
channel with the banks of its cells. The release pulse that the fill-offset stage adds is the registered
request itself. ``ext_alloc`` and ``region_full`` follow one cycle later, from the registered request and the
pointers muxed by its queue, so a queue that has just spilled sits out the next cycle of the spill rule.

The burst buffer has four cell entries, shared by spills and moves, and a queue of two bursts for the HBM write
port. Two beats queue in front of the port, and the port shows the older. A beat enters while that queue has
room before the edge, not counting a beat taken at the edge, so ``hbm_wr_ready`` moves only the queue's head
and count. A drained cell arrives at the ``gclk_mem`` edge after its read, and goes straight into the port
queue at that edge when it is the next beat due. A burst leaves as two beats with one address
``{HBM_BASE, queue, burst}``, and when its last beat is taken ``ext_wr`` moves and ``unread`` is set. A moved
cell waits in its entry, with its queue and head slot, until the head cache takes it.

The refill arbiter picks, in the same order of waiting misses first, a queue with ``ext_wr`` ahead of
``ext_rd``, at most two head slots used and fewer than two reads out, and sits it out for one cycle after its
own read. At the edge of the pick ``head_res`` moves by two and ``reads_out`` by one, and the queue state keeps a
one-hot copy of the grant. In the next cycle the address and the tag ``{queue, first slot}`` are formed from the
pointers, which that copy selects, and the request enters a queue of four in front of the port. The arbiter
picks while that queue holds fewer than three requests, counting the one of the last edge, so it issues a
read every cycle while the port takes requests and the queue fills to three while the port waits. Queues in
turn free their head slots in the same turn, so their reads fall due together and must leave at that rate.
The return buffer has three entries and takes beats straight from the port. Two entries would
be enough for the rate if every cell went to the head at once, and the third covers the cycle in which the
dequeue reads the newest cell's head bank, which would otherwise stall the port. ``hbm_rd_ready`` is a
``clk_free`` flop that is high only while an entry will be free after the next edge, counting a capture at
that edge. ``gclk_mem`` is open at every edge while a read is out, which covers every capture.

Head cache and dequeue
----------------------

Each head bank takes one write in each cycle in which the dequeue does not read it, returned cells first. The
return buffer entries and the burst buffer's moved cells hold their cells until their bank takes them, so they
are the banks' write buffers, and a bank can be written while another is read. A slot's valid bit is set at the
edge of its write. The head side tells the memory side with a toggle per entry, and with a signal at the edge
itself so that the entry can be reused at that edge.

A request passes these stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Region
     - Register
   * - n
     - ``clk_free``
     - port skid (the request is taken)
   * - n + 1
     - ``gclk_out``
     - lookup, which writes ``head_rd``, the slot's valid bit and ``waiting``, and the read stage with bank
       and queue
   * - n + 2
     - ``gclk_out``
     - head bank read, data stage
   * - n + 3
     - ``gclk_out``
     - response register (``deq_cell_valid``, queue and cell)

The scheduler samples ``deq_cell_valid`` at edge n + 4, a latency of 4 cycles. The lookup runs in the cycle
after edge n from the skid and the state written at edge n, so the same queue's requests in consecutive
cycles need no forwarding. ``gclk_out`` passes edge n + 1 because its enable takes ``deq_req_valid`` from the
port, and the later edges because the skid and stage valid bits are in the wake summary. A lone request after an
idle gap therefore sees the same latency as one in traffic.

A request that misses adds one to ``waiting``. A queue whose oldest waiting request finds its slot valid is
picked in turn, ``deq_req_ready`` falls for the next cycle, and the resolved miss takes the lookup two edges
later, in the slot of the request that the port did not take. A request waits in the skid when it would be
the 16th waiting request of its queue. ``deq_req_ready`` is low while a request waits in the skid, and while
the request held at the port would be the 16th. When the next request is not yet known it is low while any
queue has 14 requests waiting or taken, so that no request can become the 16th.

Queue state
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits a queue
     - Region
     - Writer
   * - ``fill``, ``tail_wr``, slot banks
     - 5, 3, 8
     - ``gclk_in``
     - fill-offset stage
   * - ``tail_rd``
     - 3
     - ``gclk_mem``
     - drain
   * - ``head_res``
     - 3
     - ``gclk_mem``
     - drain (move) and refill
   * - ``ext_alloc``, ``ext_wr``, ``ext_rd``
     - 14 each
     - ``gclk_mem``
     - drain, spill, refill, one cycle after the event
   * - ``in_hbm``, ``unread``, ``region_full``
     - 1 each
     - ``gclk_mem``
     - set or cleared at the event's edge, then from the pointers
   * - ``reads_out``
     - 2
     - ``gclk_mem``
     - refill
   * - ``head_rd``, valid bits, ``waiting``
     - 3, 4, 4
     - ``gclk_out``
     - lookup and head writes

``QUEUE_STATUS`` is a ``clk_free`` register of the selected queue's fields, taken every cycle.

Wake summaries
--------------

Each enable flop takes its wake one edge before the edge that it gates. Every term is a flop output, a port
input or a small function of flops, and every flop that holds a pulse or a hand-over to another region is in
the summary of the region that must clear or take it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Terms
   * - ``gclk_in``
     - ``in_valid``, skid or stage busy, event and completion pulses, the state after a reset, write buffer
       entries, merge fills, drain read strobes, drain requests not yet read
   * - ``gclk_mem``
     - any queue the drain or refill could serve, drain requests, burst buffer and burst queue, HBM ports,
       request queue, return buffer, burst and return pulses, reads out
   * - ``gclk_out``
     - ``deq_req_valid``, skid entries, resolve stages, read and data stages, response, head writes waiting

``open_in``, ``open_mem`` and ``open_out`` are copies of the three enables. The ingress skid pops and the
lookup takes effect only when ``gclk_in`` and ``gclk_out`` pass the edge. The return buffer reuses an entry at
the edge of a head write only when ``gclk_out`` passes it.

Flops
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``voq_queue_state``
     - 5,215
   * - ``voq_tail_cache``
     - 2,262
   * - ``voq_spill``
     - 1,705
   * - ``voq_refill``
     - 1,008
   * - ``voq_ingress``
     - 846
   * - ``voq_dequeue``
     - 325
   * - ``voq_apb_regs``, ``voq_apb_bridge``
     - 306
   * - ``voq_drain``
     - 50
   * - ``voq_clock_ctrl`` and synchronizers
     - 13
   * - ``voq_head_cache``
     - 7
   * - Total
     - 11,737

These are Yosys counts of the RTL before synthesis. About 390 flops are on ``clk_free`` and ``pclk_root``
(the APB registers, the dequeue port and resolve stages, the ready flops, the status register and the enable
copies), 3.3% of the total. The total is above the plan's estimate of 9,000 to 10,500, mainly in the three
14-bit HBM pointers per queue and the three-entry return buffer, and within the 24 chains of 500.

Trial timing
------------

A trial synthesis of the whole block at SS with RVT and LVT cells, against an ideal ``clk_core`` of 941 ps
with 30 ps of uncertainty and estimated wires, gave 75,300 cells (11,290 flops, 20,670 um2) and missed the
clock by about 245 ps. The worst paths are the drain and refill decisions (eligibility of all queues, the
64-way round-robin and the per-queue state update in one cycle, which the hot queue's rate needs) and the
write-buffer control from the merge source search to the entry enables. The port paths use a port input only
for a handshake enable: ``deq_req_ready`` follows a flop copy of a request held at the port,
``hbm_rd_req_ready`` steers only the request register and its queue, and ``hbm_wr_ready`` only the head of the
write port's queue. SLVT cells are not yet used.

Unit runs
---------

``tb/unit_core`` holds two Verilator runs of our own, outside the project testbench. ``make tail`` checks the
byte stream through the ingress, tail cache and spill, with a stand-in drain, and prints the rates of the
buffer sizing table. It also holds one queue with three full cells behind a stalled HBM port and checks that a
32-byte beat at offset 0 and a one-byte beat at offset 31 both wait. ``make core`` runs the whole slice with its
own HBM and scheduler stand-ins. It checks every byte of every returned cell and the 4-cycle latency of every
hit, a lone request after an idle gap included. It also measures these rates:

.. list-table::
   :header-rows: 1

   * - Phase
     - In (beats a cycle)
     - Out (cells a cycle)
   * - Fresh queue, 1 to 32 bytes, its cells requested
     - 0.996
     - 0.104
   * - Fresh queue, one-byte beats, its cells requested
     - 1.000
     - 0.141
   * - 64 queues in turn, 32-byte beats, no requests
     - 0.874
     - 0
   * - 64 queues in turn in, 40 queues in turn out, every read within 96 cycles
     - 0.876
     - 0.999
   * - 16 queues of one residue mod 4, in and out
     - 0.840
     - 0.585
   * - One hot queue in spill mode, all queues requested
     - 0.984
     - 0.997
   * - One queue, one-byte beats, all queues requested
     - 1.000
     - 0.878
   * - Random queues and sizes, HBM ready 60%, returns out of order
     - 0.951
     - 0.885

Every hit of these runs (12,506) returned in 4 cycles (run unit-core-r29). With 40 queues in turn the HBM
return port is busy in every cycle, so the stand-in's base latency is set low enough that its own queueing
keeps every read within 96 cycles.

The stand-in returns reads in the order they were issued, one beat a cycle. Where requests to all queues load
its return port beyond that, a read that the arbiter issued waits in the stand-in, where a later miss of
another queue can no longer pass it. In the one-byte row reads then return after up to 120 cycles, beyond L,
and misses hold the row to 0.878 cells a cycle.
