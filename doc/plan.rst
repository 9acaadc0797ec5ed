Wasat-VOQ plan
==============

Wasat-VOQ is the virtual-output-queue tail and head cache slice of the line card's packet buffer. Sixteen
slices share two HBM3 stacks, and each owns 64 queues. The slice packs the packet processor's 256-bit beats
densely into 32-byte cells, keeps the newest cells of each queue in a tail cache and the oldest in a head
cache, and moves the rest to and from HBM in 64-byte bursts. It is one flat block, ``wasat_voq``, in ASAP7 at
941 ps (1.0625 GHz), with eight 64 x 256 single-port SRAMs.

This is the specification. The ports, registers and the outcomes where requests meet are in the Wasat-VOQ
interface note. The pipelines are described stage by stage in the Wasat-VOQ microarchitecture note, and the
protocol models in the note of that name.

Function
--------

Each queue's cells are held, oldest first, in the head cache, then HBM, then the tail cache, then the partial
cell. Cell order within a queue never changes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock region
     - Job
   * - ``voq_ingress``
     - ``gclk_in``
     - Two-entry skid at the port, fill-offset stage, byte rotator, cell completion
   * - ``voq_tail_cache``
     - ``gclk_in``
     - Four tail banks, their scheduler, one merge unit and one write buffer per bank, read forwarding
   * - ``voq_drain``
     - ``gclk_mem``
     - Round-robin over queues with tail work: direct move of one cell, or spill of two
   * - ``voq_spill``
     - ``gclk_mem``
     - Burst buffer and HBM write port
   * - ``voq_refill``
     - ``gclk_mem``
     - Round-robin over queues with bursts in HBM and head room, read requests, return buffer
   * - ``voq_head_cache``
     - ``gclk_out``
     - Four head banks, writes from refill and direct move, per-slot valid bits
   * - ``voq_dequeue``
     - ``gclk_out``, port register on ``clk_free``
     - Request port, waiting requests per queue, lookup, bank read, response register
   * - ``voq_queue_state``
     - each field in its writer's region
     - Offsets, pointers and counts of all queues, and the summaries that wake the regions
   * - ``voq_clock_ctrl``
     - ``clk_free``
     - Gate enables, clock muxes, reset synchronizers
   * - ``voq_apb_regs``, ``voq_apb_bridge``
     - ``clk_free``, ``pclk``
     - APB3 registers, four-phase handshake to the core

A beat of queue q with n bytes lands at the queue's fill offset f. Its bytes are rotated left by f, bytes f to
31 of the partial cell are merged, and the f + n - 32 bytes that overflow start the next cell. Tail pointers
carry a wrap bit, so a queue holds at most three full cells and one partial cell in the tail. A beat that
completes a cell waits unless the next slot is free.

The drain arbiter picks one queue a cycle from the state written the cycle before. With nothing of the queue
in HBM and a free head slot, it moves one full cell straight to the head cache. Otherwise, with two full
cells, it spills them as one burst. The tail slots are released when the drain request is registered. The
refill arbiter reads queues that have an unread burst and two free head slots. Head slots are reserved in
order when a move or read is issued, and each slot's valid bit is set when its data is written.

HBM order is kept by three pointers per queue: ``ext_alloc`` (advanced at spill issue, used by the move rule
and the full check), ``ext_wr`` (advanced when the burst's last beat is taken, used by refill) and ``ext_rd``
(advanced at read issue). A region holds 2^14 bursts and counts as full at 2^14 - 2, because a queue can have
two reads outstanding and a spill must never overwrite a burst whose read has not been served.

Decisions added after the design review
---------------------------------------

The review table lists each finding. These changed the plan beyond the architecture note:

- **Tail bank choice.** A new tail cell takes the least-loaded free bank of its queue, and the bank is
  recorded per slot. With the fixed mapping, queues of one residue mod 4 in lockstep put a whole round of
  merges into one bank. The head cache keeps the fixed mapping (slot + queue) mod 4, since its reads and
  writes are one cell each and spread by the queue number.
- **Drain reads wait for older merges.** A drain read of a tail word waits until every older beat of that
  word has merged, and takes the merged data. Older merge reads of the word go ahead of it.
- **Drain release forwarded to the space check.** The drain's registered release is compared with the queue of
  the beat in the fill-offset stage, outside the 5-bit add loop, so one hot queue in spill mode keeps four
  beats in five cycles.
- **HBM base.** ``HBM_BASE`` lives in core-clock flops that a core reset alone does not clear, so a slice
  never spills into another slice's region after a reset of one side. Only the power-up reset (both resets
  together) clears it.
- **HBM base guard (release 1.2).** A write to ``HBM_BASE`` while any queue holds a burst in HBM is refused
  with PSLVERR, since the reads of those bursts would use the new base. The held state is the OR of the
  queues' ``in_hbm`` flags, registered on ``clk_free`` one edge before it is used, because the OR spans the
  queue state and meets 941 ps through spare cells only with that register. The ECO level's patched
  sources carry it and are laid out by the base's flow. The metal-only ECO that made it on the base's spare
  cells in release 1.2 to 2.0 stays in ``flow/eco1_metal.mk``. The interface note gives the outcomes at each
  edge.

Rates and sizes
---------------

Tail banks
~~~~~~~~~~

A beat costs at most three tail accesses: the merge read of the partial cell, its write, and the write of the
overflow cell. A beat that starts at offset 0 replaces the whole word and needs no read. A read that is
forwarded from a write buffer needs no bank cycle. Each cell is read once more by the drain.

.. list-table::
   :header-rows: 1

   * - Traffic at 0.8 beats a cycle
     - Accesses a cycle
     - Load on four banks
   * - 32-byte beats at an offset other than 0, queues in turn
     - 0.8 x 3 + 0.8 = 3.2
     - 80%
   * - One hot queue, merge reads forwarded
     - 0.8 x 2 + 0.8 = 2.4
     - 60%
   * - One-byte beats to one queue
     - 0.8 x 1 + 0.025
     - 21%

At 80% the load holds only as an average, so each bank has a write buffer, and the bank choice spreads the
partial cells. The buffer depth comes from the lockstep and random-order simulations in the microarchitecture
note.

Head banks
~~~~~~~~~~

At one cell a cycle out, the head banks see one dequeue read and one head write a cycle, 50% of four banks.
Dequeue reads go first, so writes wait in per-bank buffers.

HBM round trip
~~~~~~~~~~~~~~

The figures assume an HBM read latency of L = 96 cycles from request to first beat. The slice's own part of
the round trip (refill arbiter, request register, return buffer, head write, dequeue lookup) is up to 15
cycles. A read needs two free head slots, so with four slots the read of a queue's cells 2j and 2j + 1 is
issued once cell 2j - 3 has left. With N queues requested in turn, cell 2j is requested 3N cycles after cell
2j - 3, so hits need 3N >= L + 15 = 111, or N >= 37. We specify at least 40 queues in turn for one cell a
cycle. Queues requested in turn free their head slots in the same turn, so N reads fall due within about N
cycles, and the budget holds only if the refill arbiter issues one read a cycle while the HBM read port takes
requests. The request queue in front of the port therefore has four entries. The testbench's phase of 40
queues in turn, with every read back within L, gives 1,000 cells per 1,000 cycles at 96 and at 102 HBM
cycles (run bench-r29).

With fewer queues the requests wait for their reads. A miss returns nothing in its own slot and later takes a
slot in which no request is taken, so each miss costs one cell. Sixteen queues of one residue mod 4, all fed
from HBM, miss on every request and get at most 500 cells per 1,000 cycles.

Admission limit
~~~~~~~~~~~~~~~

A queue can hold (2^14 - 2) x 2 = 32,764 cells in HBM, three full cells and a partial cell in the tail, and
four cells in the head. A beat is dropped only when the region is full and the tail holds three full cells,
which is 32,767 full cells already, whatever the head holds. The packet processor must therefore keep each
queue's held data, including the beat it sends, at or below 32,767 cells (1,048,544 bytes). Beats beyond
that are dropped and counted, never stalled.

Flops and scan
~~~~~~~~~~~~~~

The queue state is about 75 bits a queue (fill offset, tail pointers and slot banks, three 15-bit HBM
pointers, head pointers and valid bits, waiting requests), 4,800 flops for 64 queues. The datapath adds the
skid, the rotator stages, the tail and head write buffers, the burst and return buffers and the response
register. The first synthesis has 11,317 flops, above the 9,000 to 10,500 first estimated, mostly because of
the three 14-bit HBM pointers of each queue. The microarchitecture note gives the count by unit. They fill 24
chains of at most 500 flops to 94%, so a deeper write buffer, which would add about 1,100 flops, does not fit
the scan plan.

The 24 scan chains hold at most 500 flops each and are balanced within 10%. The APB flops (bridge and
register file) have their own chain, filled up to the balance with ``clk_free`` flops, with a lockup latch
where it passes from the ``pclk`` tree to the ``clk_core`` tree, whose skew nothing bounds. Other chains may
cross between the gated branches of ``clk_core``, which share one trunk within 80 ps, so hold buffers serve
there and no lockup latch is needed.

Size
~~~~

The first full synthesis gives 72,349 cells with 11,317 registers, and placement 84,313 cells and 4,727
taps, against the 50,000 cells first planned. The queue state (5,151 flops) and the tail write buffers are
most of the difference. ``NUM_QUEUES`` at 48 gives 65,363 synthesized cells. The workload then returns 1,000
cells per 1,000 cycles at 941 ps with 96 HBM cycles, but 998 at 888 ps with 102, because a queue's refill
read has only 3 x 48 = 144 cycles and the testbench's fully loaded HBM return port stretches reads to 140
(run q48-r29). The requirement keeps the throughput unchanged, so the build stays at 64 queues and the
planned size is the measured one: about 85,000 placed cells, under the ceiling of 100,000.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West, below the tail block
     - ``in_*``
     - 271
   * - East, below the head block
     - ``deq_req_*``, ``deq_cell_*``
     - 271
   * - South, west half
     - ``hbm_wr_*``
     - 287
   * - South, east half
     - ``hbm_rd_req_*``, ``hbm_rd_*``
     - 305
   * - North
     - ``apb_*``, clocks, resets, ``scan_*``
     - 136

The west and east groups fit in the 80.7 um strip below the macro blocks at a pitch of about 0.30 um, and the
south groups under their blocks at about 0.39 um (west) and 0.36 um (east).

Floorplan
---------

The die is a 3:2 rectangle with the long side south. Utilization is the routed design's standard cells (taps
included, fill and decap excluded) and the eight macros over the core, and the routed design must lie within
half a point of 54%. The flow's floorplan script computes the outline from the synthesized netlist at each run
and prints it:

  core area = (macro area + growth x scan-netlist cell area + tap area) / 0.54

The macros are 33.25 x 46.8 um, 12,449 um2 for all eight. Before the first layout we took a growth of 1.15
from the scan netlist to the routed cells, which left the first signed-off layout (route-10) at 52.9% in a core
of 264.65 x 176.31 um. Its measured growth is 12,110 / 10,982 = 1.103, and the script now uses that.

Outline of the frozen design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Routed area of the frozen design (route-10)
     - 12,110 um2 of cells, 139 um2 of taps, 12,449 um2 of SRAMs
     - 24,698 um2
   * - Core at 54%
     - 24,698 / 0.54
     - 45,737 um2
   * - Core, 3:2 on the site grid
     - 4,851 sites of 0.054 um by 647 rows of 0.27 um
     - 261.95 x 174.69 um (45,761 um2, 53.97%)
   * - Die
     - margins of 60 sites (3.24 um) and 8 rows (2.16 um) each side, as before
     - 268.43 x 179.01 um (48,052 um2)
   * - Left for cell growth in closure
     - 53.5% to 54.5% allows 24,482 to 24,940 um2
     - up to 242 um2 (2.0% of the cells)

The die stays under the specification's goal of 48,300 um2. The outline went to chip integration with release
1.0, so the floorplan now holds the core at 4,851 sites by 647 rows for any later netlist, and prints the core
that the netlist would derive beside it (261.85 um wide after the young-flag change of d344615, two sites less
than held). The other sizes follow from the core and the SRAM, and the flow derives each one from the plan's
boxes, so none is typed in twice:

- The trunk channel keeps its 40 um (``TRUNK_CHANNEL``), since the trunk, the four taps and the ``clk_free``
  cells fill it and the trunk plan is fixed. Each cache's channel between its columns is then
  (261.95 - 4 x 33.25 - 40) / 2 = 44.5 um, down from 45.8 um.
- The banks sit flush with the north edge, two rows of 46.8 um, so the southern strip is 174.69 - 93.6 = 80.7
  um tall (was 82.3 um, less the rows' rounding).
- The 271 west and 271 east pins share the 80.7 um below each block at 0.30 um, and the south halves hold
  287 and 305 pins over 111 um at 0.39 and 0.36 um. The pin-edge strips keep their 6 um depth at 30%
  density, since they serve the pins' buffers and not the area.
- The macro halos (2 um) and the 10 um channel mouths are set by the SRAM pin access and the five or so hold
  buffers that each SRAM input needs, which the outline does not change.
- The power grid keeps its pitches (M5 5.4 um, M6 10.8 um, M7 21.6 um). The narrower core holds 12 VDD and 13
  VSS straps on M7 (13 of each before), and the current density rises by 2.0% with the smaller area, which
  moves the static drop by about as much. The drop of each rail is measured by the sign-off and listed in
  the README.

::

              north: APB, clocks, resets, scan
     +-------------------------------------------------------------+
     | T0 FN | rotator, | T2 N | trunk | H0 FN | head    | H2 N |
     |-------| merge,   |------| and   |-------| write,  |------|
     | T1 FN | write    | T3 N | taps  | H1 FN | read    | H3 N |
     |       | buffers  |      |       |       | muxes   |      |
     |-------------------------------------------------------------|
     | ingress skid | spill, burst buf | queue state | refill | dequeue |
     +-------------------------------------------------------------+
   west: in_*    south: hbm_wr_* (west), hbm_rd_* (east)    east: deq_*

The tail banks form two columns of two at the north-west, flush with the north and west core edges, facing
each other across a channel of 44.5 um that holds the rotator, the merge units and the write buffers. The
head banks do the same at the north-east. Each block is 2 x 33.25 + 44.5 = 111 um wide and 2 x 46.8 = 93.6 um
tall. The trunk and the ``clk_free`` cells run down a channel of 40 um between the two blocks, and the
southern strip of 80.7 um holds the port logic, the arbiters and the queue state.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, straps over the macros joined
to their M4 pins, and M7 straps that are the block's supply pins.

Spare cells
~~~~~~~~~~~

From release 1.2 the base layout carries spare cells, so that a small change after tape-out needs only the
metal masks. ``flow/spares.tcl`` creates them after the first global placement, before the scan chains are
stitched, in clusters on a square grid over the core. A grid point that falls within 4 um of an SRAM is
skipped. The detailed placer then legalizes the clusters with the rest.

The pitch is set by what a spare gate can drive in one cycle at SS. No point of the core is more than one
pitch P (Manhattan) from a cluster, so a fix that takes a net to a spare gate and back adds up to 2P of wire.
With the platform's signal wire of 32 ohm/um and 0.173 fF/um, a two-input gate of drive 1 gives about
17 ps plus 6.4 ps/fF at SS.

.. list-table::
   :header-rows: 1

   * - Pitch
     - Spare gate driving P of wire and one input (1 fF)
     - Source driving the extra P
     - Detour at SS
   * - 30 um
     - 17 + 6.4 x 6.2 + 2.5 = 59 ps
     - 6.4 x 5.2 = 33 ps
     - about 90 ps, a tenth of 941 ps
   * - 60 um
     - 17 + 6.4 x 11.4 + 10 = 100 ps
     - 6.4 x 10.4 = 67 ps
     - about 170 ps

We take 30 um. The core of 261.95 x 174.69 um then holds a grid of 9 x 6 points, 12 of which lie on SRAMs,
which leaves 42 clusters.

A cluster holds what a small fix needs: a signal inverted or buffered, a term added to a gate, a two-way
select, a compare bit and a register.

.. list-table::
   :header-rows: 1

   * - Cells
     - Each
     - Use
   * - ``INVx2``, ``BUFx2``
     - 2, 2
     - Inversion, buffering, a constant one
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - Added terms
   * - ``AO21x1``, ``AO22x1``, ``OA21x2``
     - 1, 1, 1
     - AND-OR and OR-AND terms, a select with an inverter, two-input AND or OR with an input tied
   * - ``AO333x1``, ``OA333x1``
     - 1, 1
     - Three-input AND or OR with the other inputs tied, for reductions
   * - ``XOR2x1``
     - 1
     - Compare bit
   * - ``SDFHx1``
     - 2
     - Registers on the leaf clocks of the two regions with the most flops in the cluster's square
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - Inputs of NAND and OR-AND gates go high, all others low, so both constants are at hand

That is 18 cells a cluster and 756 in all, 0.84% of release 1.1's 90,169 placed cells, with 95.5 um2 of area.
Utilization rises from 53.95% to 54.29%, within the 53.5% to 54.5% of the handed-off outline. Gates and
ties are dont_touch. Flops are not, because the tree builder stops on a dont_touch flop, and they hang on
their region's leaf tree like any other flop, so a flop taken into use later is already balanced. Where a
square holds no flop, both take the region of the nearest one. A region whose flops lead in no square takes
over the last flop of the cluster nearest to the centre of its flops. All five regions get spare flops: ``gclk_in``
32, ``gclk_mem`` 31, ``gclk_out`` 8, ``clk_free`` 11 and ``pclk`` 2.

The spare flops are stitched into the scan chains like the others. A flop taken into use by a metal-only
change is then already scanned, and the chains, their order file and the shift test need no change. In
functional mode a spare flop loads its tied-low input and drives nothing but the next scan input, so it
changes no function, which the equivalence proof of the base shows. The floorplan check counts the spares by
kind and region and fails on a missing or incomplete cluster.

Clocking
--------

``clk_core`` enters at the north edge. A clock mux at the pin selects ``scan_clk`` when ``scan_mode`` is high,
and a second one does the same for ``pclk``. The trunk carries the muxed clock to four taps, each at the
centroid of its region. Three taps hold the regional clock gates of ``gclk_in``, ``gclk_mem`` and
``gclk_out``. The fourth feeds ``clk_free`` through a clock buffer sized to match a gate.

A gate's enable is a flop output with no logic after it, placed beside its gate and clocked by ``clk_free``
at leaf latency. The gate's clock runs ahead of that flop, so each enable is computed one cycle early from
registered summaries. No enable path has a timing exception. Reset forces every gate open, and in shift mode
``scan_en`` opens every gate through its test enable. At least 90% of flops sit behind a regional gate.

Latency budget at SS, as first planned (the trunk plan fixed at RTL freeze is below):

.. list-table::
   :header-rows: 1

   * - Segment
     - SS (ps)
   * - Pin to gate clock pin (mux and trunk)
     - 120
   * - Through the gate
     - 40
   * - Leaf tree
     - 130
   * - Total, against 350
     - 290

Skew split across ``clk_core``, SRAM pins included, against 80 ps:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Trunk taps matched
     - 5
   * - Gate against matched buffer
     - 10
   * - Leaf tree, each region
     - 30
   * - SRAM clock pins ahead of their region's flops, at most
     - 15
   * - Margin for corners and derates
     - 20

Trunk plan
~~~~~~~~~~

The trunk runs from the clock mux at the north pin down the trunk channel to a junction level with the
``gclk_in`` and ``gclk_out`` gates, where one buffer for each tap drives its branch, on M6 and M7 at double
width and spacing. The trunk script sizes the four branch buffers to match the taps on the placement's wire
estimate, and after detailed routing they are matched again on the extracted routes, at both corners of the
flow, by flavour alone (SLVT, LVT or RVT of the same size), which leaves every footprint and route as it is.
All other clock cells are SLVT. The SRAMs of each region hang on a branch of their own from their
region's gate, delayed to stand a few picoseconds ahead of the region's registers, and the shallower trees,
the APB tree among them, are padded to the deepest. The gate latencies below are the late clock arrivals at
each tap's output (``GCLK`` of a gate, ``Y`` of the matched buffer), counted from the ``clk_core`` pin with the
derates of the functional SDC. They are taken from the routed database at RTL freeze, and the clock report
holds each gate to within 20 ps of its figure at its corner.

.. list-table::
   :header-rows: 1

   * - Gate
     - SS (ps)
     - FF (ps)
   * - ``gclk_in``
     - 133
     - 86
   * - ``gclk_mem``
     - 125
     - 81
   * - ``gclk_out``
     - 125
     - 83
   * - ``clk_free``
     - 115
     - 75

RTL freeze
----------

The RTL is frozen at commit 2cbc43e. An RTL change after it needs a reason from a report, a review or a
failing test, named in its commit. The routed design of that RTL (run route-5) has 12,149 um2 of standard cells
with 4,759 taps and the SRAMs' 12,449 um2, on a core of 264.3 x 176.3 um (46,604 um2, die 270.8 x 180.6 um),
which is 52.8% utilization. For 54% the core would be 46,604 x 0.528 / 0.54 = 45,570 um2, or 261.4 x 174.3 um
at 3:2. We keep the core that the floorplan script derives from the synthesized area, because 52.8% lies within
the two points that the target check allows and the 1.2 points in hand go to the hold buffers and ECOs still
to come. The utilization check holds the routed design to 54% within plus or minus 2 points.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 8ba8ac1
     - The bank field of a tail slot (``slot_bank`` in the queue state, ``banks_next`` in the ingress) is
       written through a loop over the four slots with a constant index, in place of a part-select at
       ``2 * slot``. The function is unchanged.
     - The sign-off's mutant check reads the RTL with Yosys's read_slang front end, which reads a variable
       part-select write into an element of a packed array otherwise than the simulator and synthesis do
       (runs/mutants.rst). With no mutant on, its copy of the design failed the workload run, so the check
       could not run at all.
   * - d344615
     - A tail write-buffer entry's young flag is kept for each entry of the drain request channel, so that a
       drain request registered after the entry takes it (review item T2).
     - A failing test. The pipeline model with the two-entry request channel gives a counterexample, and its
       replay at the ports (``murphi_young_second``) delivered a cell twice. The layout was taken again from
       synthesis on the same outline and trunk plan.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer on its own clock. Flops use
synchronous resets from the synchronizer, since ASAP7 scan flops have no reset pin. Each reset must be held for
at least 40 ns with both clocks running: the core reset must span the enable flops' one-edge lag, so that the
gates open while it is held, and three ``pclk`` cycles, so that the APB side sees it. What each reset does
alone and together is specified in the interface note, Resets.

Power
-----

The power target is set by the drop limit. We share the 3% static drop limit between the levels: the block
takes 1.5% (10.5 mV at 0.7 V) and leaves the rest for the chip's grid above it. We estimate about 60 mW at the
workload, of which the eight SRAMs take 24 mW at 3 mW each, or 86 mA at 0.7 V. The standard cells take about
51 mA over about 26,600 um2. One VDD rail feeds two rows, so rails repeat every 0.54 um and carry about
1.05 uA per um. M1 and M2 rails of 0.018 um in parallel give about 28 ohm per um, so over a 10.8 um span
between M5 straps the rail drops I R S^2 / 8 = 0.43 mV, and about 1 mV in the dense channels: 4 to 10% of
the block's budget. The rest goes to the via stacks and the M5 to M7 mesh. The power grid's pitches are
chosen in the flow's grid script, and the sign-off drop is the figure that counts.

Speed grade at 888 ps
---------------------

The level ``wasat_voq_fast`` is a faster bin of the released slice, for line cards that run the packet buffer
at 1.125 GHz. ``clk_core`` runs at 888 ps, which is 1 / 1.125 GHz (888.9 ps) rounded down to the picosecond,
as 941 ps is for 1.0625 GHz. The grade is a drop-in for the released slice: the same function, ports, outline,
pins, SRAM placement and power grid, laid out anew from synthesis at the shorter period. The top level takes
its whole hand-off set, with a LEF abstract that must equal the released one and port clock latencies reported
against the released table at SS and FF. The released levels ``wasat_voq`` and ``wasat_voq_eco1`` are not
changed by it.

Period and what changes
~~~~~~~~~~~~~~~~~~~~~~~

Only ``clk_core`` changes, with the figures that follow from its period. The other targets are the base's:
``pclk`` and ``scan_clk`` at 10 ns, the corners, derates and uncertainty, the port budgets in picoseconds
(380, 420, 380 and 470 ps, APB at 4 ns), insertion delay, skew, the gate-latency rule, the share of gated
flops, the SLVT limit, the drop limit, the routing layers, utilization and the cycle-count targets (four beats
in five cycles, one cell a cycle, a hit within six cycles).

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - 941 ps
     - 888 ps
   * - Scan port budget in functional mode
     - 40% of the period
     - 376.4 ps
     - 355.2 ps
   * - Bound from ``core_rst_n`` and ``presetn`` to the first synchronizer stage
     - one period
     - 941 ps
     - 888 ps
   * - Bound on the APB handshake paths between ``pclk`` and ``clk_core``
     - one period
     - 941 ps
     - 888 ps
   * - HBM read latency L of 90.3 ns
     - whole cycles, rounded up
     - 96 cycles
     - 102 cycles
   * - Least queues in turn for one cell a cycle
     - (L + 15) / 3
     - 37
     - 39 (40 specified)

The interface note gives the HBM figures and the minimum reset of 40 ns, which covers both periods. Because
the port budgets stay in picoseconds, a path from an input port or to an output port loses the whole 53 ps
inside the block.

Sources, constraints and flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's function is the released one, the base RTL with the HBM base guard. It is built from the ECO
level's patched copy of the sources, which ``make`` writes by applying ``eco/hbm_base_guard.patch`` to a copy
in ``build/eco1/src``, and the repository holds no second copy of any source. ``flow/fast.mk`` generates the
grade's design description from the ECO level's. The testbench is not edited, and the grade is judged by the
release's tests, the ``HBM_BASE`` cases included.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO level, 941 ps
     - Speed grade, 888 ps
   * - Sources
     - base RTL with ``eco/hbm_base_guard.patch``, in ``build/eco1/src``
     - the same copy
   * - Design description
     - ``build/eco1/wasat_voq_eco1.json``
     - ``build/wasat_voq_fast/wasat_voq_fast.json``, from the ECO level's with ``clk_core`` at 0.888 ns
   * - HBM latency of the workload run
     - 96 cycles, the bench's default
     - 102 cycles (``+hbm_latency=102``)
   * - Layout
     - the base's flow (``flow/flow.mk``) from synthesis, in ``build/eco1``
     - the base's flow (``flow/flow.mk``) from synthesis, in ``build/wasat_voq_fast``
   * - Flow settings
     - ``flow/config.mk``
     - ``flow/config_fast.mk``, which includes ``flow/config.mk``
   * - Sign-off configuration
     - ``signoff/wasat_voq_eco1.toml``
     - ``signoff/wasat_voq_fast.toml``, with the grade's locked limits

Both SDC files read ``clk_core``'s period in picoseconds from the environment variable ``CLK_CORE_PERIOD``,
and take 941 when it is unset. The released levels therefore build as before. The scan port budget and the two
asynchronous bounds of the table above follow it, and the port budgets do not. The grade's sign-off
configuration sets ``CLK_CORE_PERIOD = 888`` for both modes, and ``flow/fast.mk`` passes the same value to the
flow, synthesis included.

The floorplan script holds the released outline for any netlist: 4,851 sites by 647 rows, a core of 261.95 x
174.69 um and a die of 268.43 x 179.01 um. The pins, the SRAM placement and the power grid come from the same
scripts and are the released ones.

Clock trunk and gate latencies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk, its taps and the clock muxes come from the same trunk script and are built as released, while the
leaf trees are built anew on the grade's placement, and the flavours of the four branch buffers are matched
on the grade's own routes (Trunk plan). The gate latencies of the trunk plan (Clocking) stay as
released at SS and FF. They are fixed before the grade's first clock tree run and are never set from the
grade's results, because the 20 ps rule would then check a result against itself. The released tree leaves
room for useful skew: 267.6 ps of insertion at SS against 350 ps, and 16.3 ps of skew against 80 ps (rel-22).

Spare cells at 888 ps
~~~~~~~~~~~~~~~~~~~~~

The grade is laid out with spare cells on the same 30 um grid and with the same cluster mix: 42 clusters, 756
cells. The pitch is set by the detour that a fix through the farthest cluster adds at SS, which does not
depend on the period. It is about 90 ps (Floorplan, Spare cells), which is 10.1% of 888 ps against 9.6% of 941
ps. A fix there still costs about a tenth of the cycle. A 60 um pitch would cost about 170 ps, 19% of 888 ps,
and the grid stays at 30 um.

Area in the released outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the outline fixed, area is the binding budget. The released layout holds 53.94% with the spares
(eco1-s8), and the utilization target ends at 54.5%.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Core
     - 261.95 x 174.69 um
     - 45,761 um2
   * - Used at release, spares included
     - 0.5394 x 45,761
     - 24,683 um2
   * - Upper bound
     - 0.545 x 45,761
     - 24,940 um2
   * - Left for the grade
     - (0.545 - 0.5394) x 45,761
     - 256 um2

That is 2.1% of the 12,233 um2 of standard cells at release (24,683 um2 less the SRAMs' 12,449 um2), or about
3,500 cells of the size of a ``BUFx2`` (0.073 um2). Synthesis at the shorter period, upsizing, hold buffers
and useful-skew buffers all spend it, so a Vt swap, which costs no area, is preferred to upsizing, and slack
to spare is to be given back for area. Utilization is measured at placement and on the routed design. If the
grade cannot hold both the outline and 54.5% after three well-founded attempts, the outline stays, since it
is the drop-in, and the utilization is listed as a miss with its cause. The grade (fast-4) holds 54.38%, 201
um2 above the released level.

Power and drop
~~~~~~~~~~~~~~

We estimate the grade's power and drop by scaling the released sign-off's figures with frequency, by 941 / 888
= 1.060. These are estimates, and like the released figures they rest on the SRAM's typical-only model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release at 941 ps (eco1-s8)
     - Grade at 888 ps, estimated
   * - Power at the workload
     - 74.6 mW
     - 79.1 mW
   * - Static drop, ``VDD``
     - 6.81 mV (0.97%)
     - 7.22 mV (1.03%)
   * - Static drop, ``VSS``
     - 5.96 mV (0.85%)
     - 6.32 mV (0.90%)

The whole power is scaled, the 3 mW counted for each SRAM included, and any growth in leakage from more SLVT
cells is not. The drop stays inside the block's 1.5% share (10.5 mV) and far inside the 3% limit, so the
released grid serves and is kept. The grade's sign-off (signoff-fast-6) measured 78.5 mW and drops of
0.90% (``VDD``) and 0.87% (``VSS``).

Hold at FF
~~~~~~~~~~

More SLVT cells and leaf trees skewed for setup make hold at FF tighter than in the release, which has +5.2 ps
at FF in both modes (eco1-s8). Hold is repaired as in the base, in the same steps and with the same margins,
since the grade's settings include the base's. Hold buffers count against the area budget above. The grade
ends at +5.2 ps at FF in both modes (signoff-fast-6), with no useful skew in its leaf trees.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

At 888 ps every path with less than 53 ps of setup slack in the released sign-off fails at SS. The worst paths
start at ``head_rd`` and run through the drain's and refill's head-slot decision to ``head_res``, ``in_hbm``
and ``tail_rd`` in the queue state. The worst of all, to ``head_res``, has 33 cells and 0.82 ns of data path,
all SLVT, and +35.7 ps in the base's sign-off (signoff-12) and +34.9 ps at the ECO level (eco1-s4), so it is
about 17 ps short before any work. Port paths lose the whole 53 ps too, and the worst released one
(``hbm_rd_valid``, +69.2 ps at SS in eco1-s2) keeps about 16 ps.

The time comes from these means, in this order:

1. Synthesis at 888 ps, so that mapping, sizing and restructuring aim at the grade's period.
2. Vt swaps within the 28% SLVT limit. SLVT was 12.9% of cells at release, and a swap costs no area.
3. Placement that keeps the queue state's pointer read and compare cones together and beside the flops that
   they feed.
4. Useful skew, only within the skew, insertion and gate-latency rules, and never on port registers. A capture
   clock is delayed only where the paths that it launches keep their slack, and a launch clock is advanced
   only where the paths into its flop have slack.
5. RTL rewrites of a path's logic, only where a report names the path and the means above leave it short. A
   rewrite adds, removes and moves no register, and the equivalence checker proves the result equal to the
   released function. The queue-state pipeline is model-checked cycle by cycle and the testbench is locked, so
   a change of cycle behaviour cannot be verified for the grade, and a target that would need one stays listed
   as a miss.

Closure at 888 ps
~~~~~~~~~~~~~~~~~

The first run at the base's settings (fast-1) placed with a worst slack of -74.1 ps and a TNS of -24.5 ns
with ideal clocks, over 612 endpoints. ``make fast-place-report`` groups them by the register at
their end. Every class is a compare or pick over the 64 queues of the queue state, 21 to 29 cells deep and
mostly RVT and LVT at placement:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - Drain release and tail pointer compares (``tail_rd`` from ``tail_wr``)
     - 192
     - -68.6
   * - Head-slot reservation of moves and reads (``head_res`` from ``tail_rd``)
     - 191
     - -72.5
   * - HBM pointer compares (``in_hbm``, ``region_full``)
     - 128
     - -64.0
   * - Round-robin picks of the drain, refill and spill over the queue summaries
     - 41
     - -70.6
   * - Dequeue lookup (``read_bank`` from ``waiting``)
     - 3
     - -74.1
   * - Age rule of the tail write buffers, SRAM addresses, the ``hbm_rd_valid`` port path
     - 23
     - -50.8
   * - Others (queue status, spill cell state, dequeue resolve, tail-cache tokens, refill events, ingress)
     - 34
     - -37.8

The time came from the first two means alone:

- Synthesis at 888 ps at high effort. It gave 71,231 cells (74,063 at the default effort) and a placement
  at -57.9 ps with a TNS of -1.8 ns at the base's density, so that the repairs needed about 140 um2 less.
- Threshold swaps in the repair after the tree, which ends 25 ps past zero on the placement estimate
  (15 ps in the base), because at 888 ps the first global route read 16 to 22 ps worse than placement.
  SLVT ends at 16.7% of cells, against 12.9% at release and 28% allowed.
- Placement at a density of 0.55 (0.62 in the base), which also cleared the last gcell edges over the global
  router's adjusted capacity, below the tail channel and at the SRAM pin edges.

Useful skew and RTL rewrites were not needed, so the leaf trees are balanced as in the base and the grade's
RTL is the released one. The run record (runs/speed_grade.rst) gives each attempt with its figures, among
them the power recovery and the slack given back for area, which saved nothing here.
