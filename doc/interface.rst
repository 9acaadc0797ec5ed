Wasat-VOQ interface
===================

Wasat-VOQ is one slice of the line card's packet buffer. It owns ``NUM_QUEUES`` virtual output queues (64 in
this build), packs the packet processor's beats densely into 32-byte cells, and returns one cell for each
request of the egress scheduler. Cells that do not fit in the on-chip caches go to HBM in 64-byte bursts and
come back in order. This note gives what is seen at the ports and the APB registers, fully enough to verify
the block from. The internal structure is in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Description
   * - ``clk_core``
     - clock, 941 or 888 ps
     - Every port except APB and scan is timed on its rising edge. The period is the speed grade's (below).
   * - ``pclk``
     - clock, 10 ns
     - APB clock, asynchronous to ``clk_core``.
   * - ``scan_clk``
     - clock, 10 ns
     - Scan shift clock. Replaces ``clk_core`` and ``pclk`` while ``scan_mode`` is high.
   * - ``core_rst_n``
     - reset, active low
     - Core reset. Asserted asynchronously, released through a synchronizer on ``clk_core``.
   * - ``presetn``
     - reset, active low
     - APB reset. Asserted asynchronously, released through a synchronizer on ``pclk``.
   * - ``scan_mode``
     - static
     - Low in functional mode, high in scan shift.
   * - ``scan_en``
     - static
     - Low in functional mode, high in scan shift.

The slice is built at two speed grades, which differ in the period of ``clk_core``. Each period is the inverse
of the grade's frequency rounded down to the picosecond. Where a figure of this note follows from the period,
it is given for each grade.

.. list-table::
   :header-rows: 1

   * - Level
     - Frequency
     - ``clk_core`` period
   * - ``wasat_voq`` and its ECO level ``wasat_voq_eco1``
     - 1.0625 GHz
     - 941 ps
   * - ``wasat_voq_fast``
     - 1.125 GHz
     - 888 ps

The timing constraints bound the paths from ``core_rst_n`` and ``presetn`` to their first synchronizer stage,
and the paths of the APB handshake between ``pclk`` and ``clk_core``, to one ``clk_core`` period: 941 ps, or
888 ps in ``wasat_voq_fast``.

Cells and queues
----------------

A cell is 32 bytes, with byte 0 in bits 7:0. The bytes of one queue form a single stream with no gaps, across
beats and across packets. A new packet starts in the cell where the previous one ended, and ``in_eop`` does not
close a cell. A partial cell stays in the slice until later bytes of its queue fill it. To push out the tail
of an idle queue, the packet processor sends padding bytes, and the egress side splits cells into packets by
the lengths in its own descriptors.

Cells of one queue leave in the order in which their bytes arrived. Queues are independent.

Ingress port (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - Beat offered.
   * - ``in_ready``
     - out
     - 1
     - Slice takes the beat at this edge if ``in_valid`` is high.
   * - ``in_data``
     - in
     - 256
     - Beat bytes. Byte i is in bits 8i+7:8i. Only bytes 0 to ``in_bytes`` - 1 are used.
   * - ``in_queue``
     - in
     - 6
     - Queue number. Values at or above ``NUM_QUEUES`` are mapped onto queue ``in_queue`` mod ``NUM_QUEUES``
       only in builds with fewer than 64 queues; in this build all 64 values are queues.
   * - ``in_bytes``
     - in
     - 6
     - Number of valid bytes, 1 to 32.
   * - ``in_eop``
     - in
     - 1
     - End of packet. Counted in ``EOP_COUNT``; it does not close the cell.

A beat is transferred at a rising edge of ``clk_core`` where ``in_valid`` and ``in_ready`` are both high.
``in_ready`` is a register output and does not depend on ``in_valid`` in the same cycle. The packet processor
must hold a beat's fields stable while ``in_valid`` is high and ``in_ready`` is low, and must not wait for
``in_ready`` before raising ``in_valid``. The ingress clock region stops when it has no work, and ``in_ready``
is high only in cycles whose closing edge reaches that region. After an idle gap, ``in_ready`` therefore rises
in the cycle after ``in_valid`` is first seen high, and the first beat is taken one cycle later than in
traffic.

The bytes of an accepted beat are appended to its queue's stream. A bad beat, with ``in_bytes`` of 0 or above
32, is accepted and discarded, sets ``STATUS.BAD_BEAT`` and does not change the stream. It is discarded as bad
whatever its queue holds, and is never counted as a drop.

``in_ready`` falls while the slice cannot take more beats: its two-entry input buffer is full because a beat
waits for tail-cache space or for a bank. At most three full cells and one partial cell of each queue are held
in the tail cache. A beat that would complete a fourth cell, or that needs a slot still held by a full cell
that is not yet drained, waits in the input buffer, and ``in_ready`` falls once the buffer is full.

A beat of a queue whose HBM region is full and whose tail cache holds three full cells is accepted and dropped
instead of waiting, because a stall there could wait on egress forever. The drop is counted in
``DROP_COUNT`` and sets ``STATUS.DROP``. The dropped beat's bytes are not added to the stream; the stream
continues with the next stored beat. The packet processor's admission limit prevents drops in service: it must
keep each queue's held bytes (accepted and not yet returned), including the beat it sends, at or below
32,767 cells (1,048,544 bytes). A drop needs a full region (32,764 cells) and three full cells in the tail,
which is already 32,767 cells, so no beat within the limit is dropped, whatever the head cache holds.

Dequeue port (east edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``deq_req_valid``
     - in
     - 1
     - Request for the next cell of a queue.
   * - ``deq_req_ready``
     - out
     - 1
     - Slice takes the request at this edge if ``deq_req_valid`` is high.
   * - ``deq_req_queue``
     - in
     - 6
     - Queue of the request. Values at or above ``NUM_QUEUES`` map as for ``in_queue``, and the cell returns
       with the mapped number.
   * - ``deq_cell_valid``
     - out
     - 1
     - A cell is returned in this cycle. There is no back-pressure.
   * - ``deq_cell_queue``
     - out
     - 6
     - Queue of the returned cell.
   * - ``deq_cell_data``
     - out
     - 256
     - The cell, byte 0 in bits 7:0.

A request is transferred at a rising edge where ``deq_req_valid`` and ``deq_req_ready`` are both high.
``deq_req_ready`` is a register output. The egress scheduler holds ``deq_req_queue`` stable, and
``deq_req_valid`` high, until the request is taken. Every request returns exactly one cell, the oldest cell of
its queue that no earlier request has taken. The egress scheduler requests only cells that are complete (it
counts the bytes it has been told of). A request for a cell that is not yet complete, or not yet in the slice,
waits for it.

Responses of one queue come in request order. Responses of different queues may pass each other.

A hit is a request whose cell is already in the head cache when it is taken and whose queue has no earlier
request waiting. A hit accepted at edge n is returned in the cycle after edge n + 3, so the scheduler samples
``deq_cell_valid`` high at edge n + 4: a latency of 4 cycles, the same after an idle gap as in traffic.

A miss waits for its own queue only. When its cell is in the head cache, the slice lowers ``deq_req_ready``
for one cycle and uses that slot to return the cell, so hits keep their fixed latency. A waiting miss gives its
queue priority in the slice's drain and refill arbiters.

At most 15 requests of one queue wait for their cells. Because ``deq_req_ready`` is a register, it cannot
see the queue of the next request. Apart from the miss's slot above, the value sampled at edge n is low when,
at edge n - 1:

- an earlier request stays in the port's two-entry buffer, or
- any queue has 14 or more requests waiting, counting those in the buffer, unless the request offered at edge
  n - 2 was not taken there and its queue has fewer than 15.

It is high in every other case, so an idle port with no queue near the limit holds it high. While a queue is
near the limit, other queues go at most two requests in four cycles. The exception judges the request of edge
n - 2 even when that request is taken at edge n - 1, and the request offered at edge n is then taken without a
check. If it would be the 16th of its queue, it waits in the buffer, with ``deq_req_ready`` low, until its
queue has fewer than 15 waiting.

HBM write port (south edge, west half)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hbm_wr_valid``
     - out
     - 1
     - Write beat offered.
   * - ``hbm_wr_ready``
     - in
     - 1
     - Controller takes the beat at this edge.
   * - ``hbm_wr_addr``
     - out
     - 28
     - Burst address ``{HBM_BASE[7:0], queue[5:0], burst[13:0]}``, the same on both beats.
   * - ``hbm_wr_data``
     - out
     - 256
     - One cell.
   * - ``hbm_wr_last``
     - out
     - 1
     - High on the second beat of the burst.

A burst is two beats of one queue, the older cell first. Once ``hbm_wr_valid`` is high, it and the other
fields hold until the beat is taken. The second beat may follow the first at once or later. Bursts do not
interleave. Bursts of one queue use burst numbers 0, 1, 2 and on, modulo 2^14.

HBM read port (south edge, east half)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hbm_rd_req_valid``
     - out
     - 1
     - Read request offered.
   * - ``hbm_rd_req_ready``
     - in
     - 1
     - Controller takes the request at this edge.
   * - ``hbm_rd_req_addr``
     - out
     - 28
     - Burst address, as for writes.
   * - ``hbm_rd_req_tag``
     - out
     - 8
     - ``{queue[5:0], first head slot[1:0]}``. Returned with the data.
   * - ``hbm_rd_valid``
     - in
     - 1
     - Read beat returned.
   * - ``hbm_rd_ready``
     - out
     - 1
     - Slice takes the beat at this edge. A register output.
   * - ``hbm_rd_data``
     - in
     - 256
     - One cell.
   * - ``hbm_rd_tag``
     - in
     - 8
     - The request's tag.
   * - ``hbm_rd_last``
     - in
     - 1
     - High on the second beat of the burst.

Requests hold their fields until taken. Each request returns two beats, the older cell first, with
``hbm_rd_last`` on the second. The two beats of one burst are not interleaved with beats of another burst,
but bursts may return in any order. ``hbm_rd_valid`` may be low between the two beats of a burst. The
controller holds a returned beat's fields, and ``hbm_rd_valid`` high, until the beat is taken. A read that is
issued after the last beat of a write to the same address was taken returns that write's data. A queue has at
most two reads outstanding, so at most 128 are outstanding in all. The throughput figures below assume a read
latency L from request to first beat of at most 90.3 ns. The HBM stacks' access time is fixed in nanoseconds,
so L in ``clk_core`` cycles depends on the grade:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - L
   * - 941 ps
     - 96 cycles (90.3 ns)
   * - 888 ps
     - 102 cycles (90.3 / 0.888 = 101.7, rounded up)

The slice reads a burst only after its write has completed, and writes a burst number again only after the
read of its previous contents has been issued and its data returned. The controller may keep
``hbm_wr_ready``, ``hbm_rd_req_ready`` and ``hbm_rd_valid`` low for any time. The slice then waits, and drops
beats only under the rule of the ingress port.

APB port (north edge)
---------------------

APB3 slave on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``. Every register lives on the
core clock, so each access crosses to the core by a four-phase handshake and takes about eight ``pclk``
cycles. ``apb_pready`` is low until the access completes. ``apb_prdata`` is zero except in the completing
cycle of a read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x564F5140
     - Bits 31:8 read 0x564F51. Bits 7:0 give ``NUM_QUEUES``.
   * - 0x004
     - ``HBM_BASE``
     - RW
     - 0x00 at power-up
     - Bits 7:0: this slice's HBM region, the top byte of every burst address. A write while any queue
       holds a burst in HBM is refused (see below).
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - Bit 0 ``DROP``: a beat was dropped. Bit 1 ``BAD_BEAT``: a beat with 0 or over 32 bytes was discarded.
       Writing 1 clears a bit.
   * - 0x00C
     - ``DROP_COUNT``
     - RO
     - 0
     - Dropped beats, wrapping at 2^32.
   * - 0x010
     - ``EOP_COUNT``
     - RO
     - 0
     - Stored beats with ``in_eop`` high.
   * - 0x014
     - ``BEAT_COUNT``
     - RO
     - 0
     - Stored beats.
   * - 0x018
     - ``CELL_COUNT``
     - RO
     - 0
     - Cells returned on ``deq_cell``.
   * - 0x01C
     - ``QUEUE_SELECT``
     - RW
     - 0
     - Bits 5:0: queue shown in ``QUEUE_STATUS``. A value at or above ``NUM_QUEUES`` reads back as written,
       and ``QUEUE_STATUS`` then reads 0.
   * - 0x020
     - ``QUEUE_STATUS``
     - RO
     - 0
     - Selected queue. Bits 13:0: bursts held in HBM (written or allocated, not yet read). Bits 15:14:
       full cells in the tail cache. Bits 20:16: fill offset. Bits 23:21: head-cache cells valid. Bits 27:24:
       requests waiting.

Bits not listed read 0, and writes to them are ignored. An access gets ``apb_pslverr`` high in its completing
cycle, with no effect, when its address is not listed, when ``apb_paddr[1:0]`` is not zero, when it writes a
read-only register, or when the core is in reset (see below). A read returns the values at one ``clk_core``
edge during its access. ``CELL_COUNT`` counts a cell at the edge at which ``deq_cell_valid`` is sampled high,
and ``BEAT_COUNT``, ``EOP_COUNT`` and ``DROP_COUNT`` count a beat at the edge after it leaves the input buffer.

Outcomes where requests meet
----------------------------

These are the cases where two requests meet on one address or resource. The outcome is given, or the order is
stated to be free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A beat and a drain read on one tail word
     - The drain read waits until every older beat of that word has merged and takes the merged data. A younger
       beat's bytes are never taken by the drain read. The cell leaves with all its bytes.
   * - Two beats of one queue back to back
     - Both are taken in consecutive cycles. The second sees the first's fill offset and slot update.
   * - A merge write and a drain read of one bank
     - The drain read goes first. The write waits in its bank's write buffer. A write never goes to the bank,
       and is never forwarded, ahead of an older drain read of its word; when the buffer is full, the beats
       behind it wait instead. Data follows age, so the read gets the data of every older write of its word
       and of no younger one.
   * - Two drain reads of one tail word
     - A second drain request of the same queue and bank can be registered while the first one's read of that
       bank still waits. The reads issue in request order. The first takes the writes of the word older than
       its request, and the second takes those older than its own request, including a new cell written
       between the two requests.
   * - A move and a refill reserving one queue's head slots
     - They cannot both reserve for one queue in one cycle, because a move needs no burst of the queue in HBM
       and a refill needs one. Slots are reserved in cell order, so the cells leave in order.
   * - A dequeue read and a head write on one bank
     - The dequeue read goes first, so a hit never waits. The head write waits in its bank's write buffer.
   * - A request that misses
     - It waits for its own queue. Later requests of that queue wait behind it; other queues go on.
   * - Out-of-order HBM returns
     - Each beat is written to the head slot that its tag and position name. A slot becomes valid when written,
       and requests take slots in order, so cells leave in order.
   * - A full tail
     - The beat waits in the input buffer until the drain frees a slot (Ingress port).
   * - A full HBM region
     - Spills of that queue stop. Its beats wait while the tail has room, and are dropped once the tail holds
       three full cells. Other queues go on.
   * - APB writes during traffic
     - ``HBM_BASE`` follows the rule below. ``QUEUE_SELECT`` takes effect at once. Writes to ``STATUS`` clear
       only the bits written as 1; an event in the same cycle sets its bit again.
   * - Core reset in mid-traffic
     - See below.
   * - APB reset in mid-traffic
     - See below.

HBM base writes
---------------

``HBM_BASE`` must be written before any traffic is sent to the slice. Both resets clear it to zero in every
slice, so a slice that takes traffic before its base is written spills into region zero.

A queue holds a burst in HBM from the cycle in which the drain allocates the burst for a spill until the
cycle in which the slice issues the burst's read, whether or not the burst has been written yet. Allocation
comes before the burst's first beat on ``hbm_wr_*``, and the read's issue before its request on
``hbm_rd_req_*``. The slice registers at every ``clk_core`` edge whether any queue holds a burst, and a write
to ``HBM_BASE`` that the core takes while that register is set completes with ``apb_pslverr`` high and leaves
``HBM_BASE`` unchanged. This holds even when the write carries the value already there, so software that
rewrites its configuration during traffic must leave ``HBM_BASE`` out. Other writes complete normally, and
every burst allocated after an accepted write carries the new base. Reads of ``HBM_BASE`` and accesses to the
other registers are not affected, and ``apb_prdata`` stays zero for a write either way.

The register lags the queues by one edge. That is safe because a burst's first beat takes its address two
edges after its allocation at the earliest, and a read takes its address at its issue. In the table, edge n
is the ``clk_core`` edge at which the core takes the write.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The first burst of any queue is allocated at edge n - 1 or n, and none was held before
     - The write is accepted. That burst and all later ones are written and read at the new base.
   * - The first burst is allocated at edge n - 2 or earlier, and is still held
     - The write is refused.
   * - The last held burst's read is issued at edge n - 1 or n
     - The write is refused, and that read carries the old base.
   * - The last held burst's read is issued at edge n - 2 or earlier, and nothing is allocated since
     - The write is accepted.
   * - A core reset alone
     - All queues are emptied, so once the core leaves reset no burst is held and a write is accepted if no
       burst has been allocated since. Bursts that the slice wrote before the reset stay in HBM unread.
   * - An APB reset alone
     - Queues that held bursts still hold them. A write that the core had already taken stays done,
       accepted or refused, although its access never completes, so software reads ``HBM_BASE`` back.
   * - Both resets
     - ``HBM_BASE`` is cleared and no burst is held.

The APB side does not see edge n, and the allocation is not seen at the ports, so at the ports the outcome
is fixed only in these cases:

- With ``hbm_rd_req_ready`` held high, a write is refused when, from the start of its access to its end,
  some burst has had its last beat taken on ``hbm_wr_*`` and no read request for it has appeared on
  ``hbm_rd_req_*``.
- A write is accepted when ingress was stopped before every queue's ``QUEUE_STATUS`` bits 15:0 (bursts held
  and full tail cells) were read as zero, since a queue with no full tail cell cannot allocate a burst.

In every other case either outcome can occur, and in both every burst is written and read at one base.

To move a slice to another region, software stops ingress, keeps the egress scheduler serving every queue
until each queue's ``QUEUE_STATUS`` bits 15:0 read zero, and then writes ``HBM_BASE``. A queue whose head
cache is full is not refilled, so with the egress stopped such a queue keeps its bursts and every write is
refused. If the data may be lost, a core reset alone empties the slice at once. Software that retries a
refused write gives up after a time limit of its own.

A read request leaves the slice at its issue, but its data returns up to the controller's read latency
later. The old region may be given to another slice only once the last read data has returned on
``hbm_rd_*``, or, after a core reset, once the controller's longest read latency has passed.

Resets
------

Each reset must be held low for at least 40 ns, with ``clk_core`` and ``pclk`` running. That covers the
two-flop release synchronizers, the clock-gate enable registers' one-edge lag and three ``pclk`` cycles, so
that every gate is open while the core reset is held and the APB side sees it. On the core side, edge R
(below) is at most the second ``clk_core`` edge after the fall, and the gated registers take the reset one
edge later, once the enable registers have opened their gates. That is at most three periods. The APB side
needs three ``pclk`` cycles. Even added together, both fit in 40 ns at either grade:

.. list-table::
   :header-rows: 1

   * - Part
     - At 941 ps
     - At 888 ps
   * - Core side, three ``clk_core`` periods
     - 2.8 ns
     - 2.7 ns
   * - APB side, three ``pclk`` cycles
     - 30 ns
     - 30 ns
   * - Sum, against 40 ns
     - 32.8 ns
     - 32.7 ns
   * - 40 ns in ``clk_core`` periods
     - 42.5
     - 45.0

**Core reset alone.** Every queue becomes empty: the cells and partial cells that the slice held, and all
pointers of the HBM regions, are lost. The HBM controller, the packet processor and the egress scheduler are
reset with it, so nothing is carried across. ``STATUS``, the counters and ``QUEUE_SELECT`` return to zero.
``HBM_BASE`` keeps its value, so the slice never writes another slice's region. The reset falls
asynchronously, and the port rules below count from edge R, the first ``clk_core`` edge at which every
register sees it (see the next paragraph). A transfer at edge R is discarded by the slice, and by the packet
processor, scheduler and HBM controller port, which are reset with it. From edge R + 1, ``in_ready``,
``deq_req_ready`` and ``hbm_rd_ready`` are low.
``hbm_wr_valid``, ``hbm_rd_req_valid`` and ``deq_cell_valid`` come from gated regions whose gates open only at
edge R, so they are low from edge R + 2, and the other side, being in reset, ignores them at R + 1. The ready
outputs are low at the first three ``clk_core`` edges after ``core_rst_n`` rises. At the fourth, all three are
high, and a transfer offered since the first cycle after the rise is taken there. ``in_ready`` then stays high
until the first beat is taken. These edges are counted as in a zero-delay simulation, and in silicon the
synchronizer may see the rise one edge later. An APB access that the APB side had already seen
acknowledged (its first synchronizer stage had sampled the acknowledge high) completes normally with its
held data, which no reset clears. One that it had not completes with ``apb_pslverr``, and so does every
access while the core is in reset and for up to four ``pclk`` cycles after ``core_rst_n`` rises, while the
APB side still sees the reset. A write that completes with ``apb_pslverr`` because of a core reset may or
may not have taken effect, since the core can take it just before the reset; software writes it again.

**Core reset at a clock edge.** ``core_rst_n`` sets both flops of the core synchronizer at once, and their
output resets the logic at the next ``clk_core`` edge. Every path from ``core_rst_n`` through the
synchronizer's set is bounded to one period in the timing constraints. A fall at least one period before an
edge is therefore seen by every register at that edge. A fall closer to an edge, or at it, may be seen there
by some registers and only at the next edge by the others, so edge R is the first or the second edge after the
fall, and at edge R - 1 the logic may be partly reset. No port accepts a transfer while the logic behind it is
in reset, which gives the outputs below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge R - 1
     - Edge R
     - Low from
   * - ``in_ready``, ``deq_req_ready``, ``hbm_rd_ready``
     - High or low. A transfer there may be taken or lost.
     - High or low. The logic is in reset, and a transfer is discarded.
     - R + 1
   * - ``hbm_wr_valid``, ``hbm_rd_req_valid``, ``deq_cell_valid``
     - High or low. A transfer there may be taken or lost.
     - High or low, and discarded by the other side.
     - R + 2

A transfer lost at edge R - 1 changes nothing that the ports can see, since the reset empties every queue
and the other side is reset with the slice. A ready output that is high at edge R + 1 or later is a design
fault. In a zero-delay simulation (RTL, or a netlist without its timing), edge R is the first edge after the
fall, and a fall at the same instant as an edge leaves the order of the two to the simulator, so a testbench
places the fall at least one time step before or after the edge.

**APB reset alone.** Only the APB side of the handshake is reset. An access in progress is abandoned; a write
that the core had already taken stays done. The core side returns to idle, and the registers, ``HBM_BASE``
and all traffic are unaffected. ``apb_pready`` and ``apb_pslverr`` are low while ``presetn`` is low.

**Both resets.** This is the power-up reset. It does all of the above and also clears ``HBM_BASE`` to zero.
Two resets that are both low for less than 25 ns at the same time act alone, and for 40 ns or more together.
In between either can occur, so software that applies both reads ``HBM_BASE`` back.

Rates
-----

These rates are counted in ``clk_core`` cycles and hold at both grades. They assume that the HBM controller
keeps its ready inputs high and returns every read within L cycles (HBM read port):

- The ingress port takes at least 800 beats per 1,000 cycles, averaged over 1,000 cycles, for any mix of
  queues and beat sizes: queues in turn, queues of one residue mod 4, and one queue at four beats in five
  cycles whose cells spill to HBM. Single windows of five cycles may take fewer.
- The dequeue port returns one cell a cycle, sustained, when the requests are spread over at least 40 queues
  in turn that have cells in the slice or in HBM. A refill read needs two free head slots, so the read of a
  queue's cells 2j and 2j + 1 is issued only once cell 2j - 3 has left, and it must return before the
  queue's next requests reach cell 2j, three turns later. With N queues in turn that needs 3N cycles to
  cover the read latency and the slice's own pipeline of up to 15 cycles, so 3N >= L + 15 (table below).
  Queues in turn make their reads due together, and the slice sends them at up to one read request a cycle.
- With fewer queues in turn, requests wait for their reads and miss. A miss returns nothing in its own slot
  and later takes a slot in which no request is taken, so every miss costs one cell of throughput. Sixteen
  queues of one residue mod 4, each with its cells in HBM, get at most 500 cells per 1,000 cycles.
- A head-cache hit returns in 4 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - At 941 ps
     - At 888 ps
   * - Read loop, L + 15
     - 96 + 15 = 111 cycles (104.5 ns)
     - 102 + 15 = 117 cycles (103.9 ns)
   * - Least queues in turn for one cell a cycle, (L + 15) / 3
     - 37
     - 39
   * - 40 queues in turn, as specified
     - 3N = 120 cycles, 9 to spare
     - 3N = 120 cycles, 3 to spare
   * - Head-cache hit
     - 4 cycles (3.8 ns)
     - 4 cycles (3.6 ns)

The specified 40 queues in turn therefore give one cell a cycle at both grades.

Scan
----

``scan_in[23:0]`` and ``scan_out[23:0]`` are the 24 scan chains, shifted on ``scan_clk`` while ``scan_mode``
and ``scan_en`` are high. ``scan_out`` is low whenever ``scan_mode`` is low.
