Wasat-VOQ integration
=====================

Wasat-VOQ is the virtual-output-queue tail and head cache slice of the line card's packet buffer. It is one
flat hard block, ``wasat_voq``, in ASAP7, with eight fakeram7_64x256 SRAMs and 88,446 standard cells after
routing in run eco1-5 (taps, fill and decap cells excluded, the 756 spare cells included), on a regionally
gated clock trunk at 941 ps. This note gives the top level what it needs to place, power, clock, time and
test the block. The ports and their protocols are specified in the Wasat-VOQ interface note, and the
internals in the plan.

The released layout is the ECO level ``wasat_voq_eco1``, the base RTL with the ``HBM_BASE`` write guard of
``eco/hbm_base_guard.patch``. It is laid out from synthesis of the patched sources with the base's flow,
settings and 941 ps period in run eco1-5 (``build/eco1``), and its sign-off is run eco1-s8. A build of the
same flow in an empty folder of its own (run tap-2) gave the DEF, GDS and netlist of eco1-5 byte for byte.
The figures below come from the final routed database of eco1-5 and from eco1-s8's extraction and timing of
that layout, and each section names its run. In eco1-s8 the worst setup slack over both modes and all three
corners is +40.5 ps, and the worst hold slack is +5.2 ps.

The abstract (LEF) that the hand-off run handoff-9 built from eco1-5 is the same file as release 2.0's
(sha256 75203d26b820a214), so the outline, the signal and supply pins and the obstructions are those of
release 2.0.

Outline and pins
----------------

The die is 268.43 x 179.01 um with the long side south (run eco1-5). The core is 261.95 x 174.69 um, with
its lower left corner at (3.24, 2.16) um. The eight SRAMs fill the north half of the core in two blocks, the
tail cache at the north-west and the head cache at the north-east, and the port logic lies in the south strip
below them.

Every signal pin is a 24 x 84 nm shape at the die edge, on M4 at the west and east edges and on M5 at the
south and north edges. The pins below are read from the routed DEF of run eco1-5 (pin centres, in um along
the edge), and they follow the order that ``flow/pins.tcl`` gives each group. The pitch is the mean spacing,
since the pins sit on the routing tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Pins
     - From, to (um)
     - Pitch (um)
   * - West
     - M4
     - ``in_data[255:0]`` from the south, ``in_bytes``, ``in_queue``, ``in_eop``, ``in_ready``, ``in_valid``
     - 271
     - y 2.32 to 82.76
     - 0.298
   * - East
     - M4
     - ``deq_cell_data[255:0]`` from the south, ``deq_cell_queue``, ``deq_cell_valid``, ``deq_req_queue``,
       ``deq_req_ready``, ``deq_req_valid``
     - 271
     - y 2.32 to 82.76
     - 0.298
   * - South, west half
     - M5
     - ``hbm_wr_valid``, ``hbm_wr_ready``, ``hbm_wr_last``, ``hbm_wr_addr[27:0]``, ``hbm_wr_data[255:0]``
     - 287
     - x 3.42 to 114.01
     - 0.387
   * - South, east half
     - M5
     - ``hbm_rd_req_valid``, ``hbm_rd_req_ready``, ``hbm_rd_req_addr``, ``hbm_rd_req_tag``,
       ``hbm_rd_valid``, ``hbm_rd_ready``, ``hbm_rd_last``, ``hbm_rd_tag``, ``hbm_rd_data[255:0]``
     - 305
     - x 154.33 to 265.02
     - 0.364
   * - North
     - M5
     - ``apb_*`` (x 114.30 to 129.08), then ``presetn``, ``pclk``, ``clk_core``, ``scan_clk``,
       ``scan_mode``, ``core_rst_n`` and ``scan_en`` (x 129.90 to 138.44, 1.39 to 1.44 apart), then
       ``scan_in[23:0]`` and ``scan_out[23:0]`` (x 139.36 to 154.00)
     - 136
     - x 114.30 to 154.00
     - 0.294

Bits of a bus run in ascending order. Bit 0 lies nearest the north on the west and east edges, and nearest
the west on the south and north edges.

Supplies
--------

The block has two supply pins, ``VDD`` with 12 straps on M7 and ``VSS`` with 13. A strap is 0.544 um wide and
runs the full core height (y 2.15 to 176.86 um), and the straps repeat every 21.6 um, with ``VSS`` centred at
x = 5.24 + 21.6 k um (k = 0 to 12) and ``VDD`` at x = 6.264 + 21.6 k um (k = 0 to 11), in run eco1-5. There
is no thirteenth ``VDD`` strap, because its place at x = 265.46 um lies past the core's east edge at
265.19 um. The top level's M8 straps cross them and connect through V7 vias, and its M9 straps feed M8.
Inside the block the grid has M1 and M2 rails on every row, M5 straps every 5.4 um, M6 every 10.8 um and M7
every 21.6 um, and M5 straps over each SRAM reach its M4 supply pins.

Routing layers
--------------

The block uses M1 to M7. Signals are routed on M2 to M7, and M1 carries only the cell pins and the rails.
M8 and M9 are left to the top level, which must not route on M7 or below over the block. Run eco1-5 has
1,083.5 mm of signal wire. The lengths are the sums of the routed segments of the signal nets in its DEF,
without vias and supply wiring, and they equal the wire lengths per layer of its sign-off, eco1-s8:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire (mm)
     - 125.4
     - 218.0
     - 225.3
     - 191.9
     - 208.1
     - 114.8

Clocks
------

All three clocks enter at the north edge on M5. A clock mux beside each pin (``u_core_clock_mux`` and
``u_apb_clock_mux``) passes ``scan_clk`` in place of ``clk_core`` and ``pclk`` while ``scan_mode`` is high.
``clk_core`` then runs down the trunk to four taps, the regional gates of ``gclk_in``, ``gclk_mem`` and
``gclk_out`` and the buffer of ``clk_free``, and the SRAMs of each region hang on a branch of their own
from its gate. The ``pclk`` tree is padded to the depth of the ``clk_core`` trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin (x, um)
     - Period
     - Mode
   * - ``clk_core``
     - 132.78
     - 941 ps
     - functional
   * - ``pclk``
     - 131.34
     - 10 ns, asynchronous to ``clk_core``
     - functional
   * - ``scan_clk``
     - 134.17
     - 10 ns
     - scan shift

The insertion delay is the late clock arrival at the registers and SRAM clock pins, counted from the clock
pin with the derates of the functional SDC. These figures are from the clock report on the routed database
of run eco1-5 with the parasitics extracted by its sign-off, eco1-s8 (``make eco1-clock-report`` with
``CLOCK_SPEF_SS`` and ``CLOCK_SPEF_FF`` set to the sign-off's ``parasitics/SS.spef`` and ``FF.spef``):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min (ps)
     - SS mean (ps)
     - SS max (ps)
     - FF min (ps)
     - FF mean (ps)
     - FF max (ps)
   * - ``clk_core``
     - 253.6
     - 264.4
     - 270.0
     - 161.1
     - 171.3
     - 177.9
   * - ``pclk``
     - 280.5
     - 283.2
     - 284.0
     - 179.4
     - 181.2
     - 183.5

The skew across ``clk_core``, SRAM pins included, is 16.4 ps at SS and 16.8 ps at FF. The latest pins are
flops of the ``gclk_mem`` region at SS (270.0 ps, region mean 263.7 ps) and of the ``gclk_out`` region at FF
(177.9 ps). No SRAM clock pin is more than 11.5 ps (SS) or 11.7 ps (FF) ahead of its region's flops, and the
latency of each of the four taps is within 20 ps of the plan's. The inputs of the four taps are matched
within 1.5 ps at SS and 4.1 ps at FF, against the report's 5 ps bound. Two of the trunk's branch buffers, those
of ``gclk_mem`` and ``clk_free``, are LVT cells for that match (the plan's trunk plan). The same report with
the flow's own parasitics gives 267.6 ps and 174.9 ps of insertion, 2.4 ps and 3.0 ps under the sign-off's
extraction, 16.3 ps and 15.6 ps of skew, and taps within 1.4 ps and 2.6 ps.

Interface timing
----------------

The SDC's port delays are counted from the clock at a register near the mean arrival of the block's tree,
not from the clock pin, so the block's insertion delay lies outside the budget. The register is chosen
afresh in the timing of each corner. In the sign-off's timing of run eco1-5 (eco1-s8) its clock arrives
245.2 ps (SS) and 159.5 ps (FF) after the ``clk_core`` pin, and 266.3 ps and 170.6 ps after the ``pclk`` pin
(the mean of early and late). In shift mode the ``scan_clk`` register is at 271.9 ps and 172.2 ps. The top
level must therefore clock the far end of each port with a latency close to the block's, or take the
difference from the port latency table below.
Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 4 fF. Clock uncertainty is 30 ps for
setup and 10 ps for hold, and derates are 5% (10% on the SRAMs).

The slack columns are the worst over each interface's ports in the sign-off's timing of run eco1-5
(eco1-s8), setup at SS and hold at FF in functional mode. The sign-off lists the worst path of each
endpoint, so an input's figure is the worst of the paths that it lists from that input.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay max, min (ps)
     - Output delay max, min (ps)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - Ingress inputs (``in_valid``, ``in_data``, ``in_queue``, ``in_bytes``, ``in_eop``)
     - ``clk_core``
     - 380, 0
     - -
     - +115.1 (``in_valid``)
     - +28.1 (``in_data[239]``)
   * - ``in_ready``
     - ``clk_core``
     - -
     - 380, 0
     - +215.1
     - +110.3
   * - Dequeue request (``deq_req_valid``, ``deq_req_queue``)
     - ``clk_core``
     - 420, 0
     - -
     - +134.2 (``deq_req_valid``)
     - +36.7 (``deq_req_queue[3]``)
   * - ``deq_req_ready``
     - ``clk_core``
     - -
     - 420, 0
     - +297.1
     - +64.6
   * - Dequeue cell (``deq_cell_*``)
     - ``clk_core``
     - -
     - 380, 0
     - +239.2 (``deq_cell_data[212]``)
     - +56.3 (``deq_cell_data[79]``)
   * - HBM inputs (``hbm_wr_ready``, ``hbm_rd_req_ready``, ``hbm_rd_valid``, ``hbm_rd_data``,
       ``hbm_rd_tag``, ``hbm_rd_last``)
     - ``clk_core``
     - 470, 0
     - -
     - +60.1 (``hbm_rd_valid``)
     - +16.7 (``hbm_rd_data[132]``)
   * - HBM outputs (the other ``hbm_*``)
     - ``clk_core``
     - -
     - 470, 0
     - +109.1 (``hbm_wr_data[86]``)
     - +49.9 (``hbm_rd_req_addr[5]``)
   * - APB inputs
     - ``pclk``
     - 4,000, 0
     - -
     - +5,501.1 (``apb_psel``)
     - +32.1 (``apb_paddr[11]``)
   * - APB outputs
     - ``pclk``
     - -
     - 4,000, 0
     - +5,708.7 (``apb_pready``)
     - +63.8 (``apb_prdata[0]``)
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk_core``
     - 376.4, 0 (40% of the period)
     - 376.4, 0
     - +91.1 (``scan_in[9]``)
     - +14.3 (``scan_in[4]``)
   * - ``scan_in``, ``scan_out`` in shift mode
     - ``scan_clk``
     - 4,000, 0
     - 4,000, 0
     - +5,611.6 (``scan_in[23]``)
     - +13.2 (``scan_in[4]``)
   * - ``core_rst_n``, ``presetn``
     - none
     - 0, and a 941 ps bound to the first synchronizer stage
     - -
     - +389.8 (``presetn``)
     - not timed

The functional setup figure of the scan inputs is the path of ``scan_in[9]`` into the first flop of the APB
chain, a ``pclk`` flop, which the 941 ps crossing bound times. The worst path from a scan input to a
``clk_core`` flop has +179.7 ps (``scan_in[23]``).

In shift mode every port has 40% of the 10 ns period each way, and every port has more than 5 ns of setup
slack at SS, apart from the resets on their 941 ps bound (+380.7 ps). The worst hold of any port in shift at
FF is the +13.2 ps of ``scan_in[4]`` in the table.

Port clock latency
------------------

The table gives the clock arrival at the registers behind each port, for a timing model of the block or for
balancing the top level's tree against it. The ``apb_*`` rows are on ``pclk`` and the scan rows on
``scan_clk`` in shift mode. Every other port is on ``clk_core``.

.. include:: port_latency.rst

Resets
------

``core_rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and released through two-flop
synchronizers in both clock domains (``u_core_reset_sync`` and ``u_core_reset_apb_sync`` for the core reset,
``u_apb_reset_sync`` and ``u_apb_reset_core_sync`` for the APB reset), so the top level needs no
synchronizer of its own. Each reset must be held low for at least 40 ns with both ``clk_core`` and ``pclk``
running. Their wires are bounded to 941 ps from the pin to the first stage, and hold is not timed.

What each reset does alone is specified in the Wasat-VOQ interface note, section Resets. In short:

- A core reset alone empties every queue and loses all HBM pointers, and the HBM controller, the packet
  processor and the egress scheduler must be reset with it. ``HBM_BASE`` keeps its value. APB accesses during
  the reset, and for up to four ``pclk`` cycles after it, complete with ``apb_pslverr``, and a write that
  completes so may or may not have taken effect.
- An APB reset alone abandons the APB access in progress and leaves the registers and all traffic as they
  are.
- Both resets low together for 40 ns or more are the power-up reset, which also clears ``HBM_BASE``. With
  less than 25 ns of overlap they act alone. In between either can occur, so software that applies both reads
  ``HBM_BASE`` back.

Scan
----

The block has 24 scan chains of 492 or 493 flops (11,820 scan flops, the 84 spare flops included, in run
eco1-5), stitched by location, from ``scan_in[n]`` to ``scan_out[n]``. The eight reset synchronizer flops and
the ``apb_pready`` and ``apb_pslverr`` flops have an asynchronous set or clear and are on no chain. One chain
(``scan_in[9]`` in run eco1-5) starts in the 94 flops on the ``pclk`` tree (93 APB flops and a spare) and
passes through a lockup latch (``scan_lockup_latch``) into 399 ``clk_core`` flops, because nothing bounds
the skew between the two trees.

To shift, ``scan_mode`` and ``scan_en`` are both held high and ``scan_clk`` runs at 10 ns (100 MHz), the
period that the shift SDC times. ``scan_mode`` switches both clock muxes to ``scan_clk``, and ``scan_en``
makes every scan flop take its scan input and holds every regional gate open. Both are static, and the SDCs
hold them as constants, so the top level must not change them while a mode runs. ``scan_out`` is low
whenever ``scan_mode`` is low. Only functional mode and shift are constrained, so a capture cycle
(``scan_mode`` high, ``scan_en`` low) is timed by no SDC. The chain order, with each flop's clock, is written
by the flow to ``scan_chains.tsv`` in its results folder.

APB
---

``apb_*`` is an APB3 slave on ``pclk``, and three of its behaviours can surprise an integrator:

- An access is taken on ``apb_psel`` alone, and ``apb_penable`` is not read. The address, direction and write
  data are registered in the first cycle in which ``apb_psel`` is high, and the access then runs to its end,
  so the interconnect must raise ``apb_psel`` only for a transfer that it completes.
- Every access crosses to the core clock and back, and takes about eight ``pclk`` cycles with
  ``apb_pready`` low.
- Only ``apb_pwdata[7:0]`` is read, since no writable field is wider. ``apb_prdata`` is zero except in the
  completing cycle of a read.

HBM base
--------

``HBM_BASE`` (offset 0x004, bits 7:0) is the top byte of every burst address, so each slice sharing the HBM
stacks must get its own value. The power-up reset clears it to 0x00, and software must write it before any
traffic. The released block refuses a write to it, with ``apb_pslverr`` and no change, while any queue
holds a burst in HBM (allocated for a spill and its read not yet issued), judged one ``clk_core`` edge before
the core takes the write. The interface note gives the outcome at each edge. A core reset alone keeps the
base, so that a slice never writes into another slice's region after a reset of one side.

To move a slice, software stops ingress, lets the egress serve every queue until each queue's
``QUEUE_STATUS`` bits 15:0 read zero, and then writes ``HBM_BASE``, or applies a core reset alone if the data
may be dropped. The old region may go to another slice only once this slice's last read data has returned,
or, after a core reset, once the controller's longest read latency has passed.

Spare cells
-----------

The released layout holds 42 clusters of spare cells on a 30 um grid over the standard-cell area (the plan
derives pitch and mix), 756 cells in all, and none of them is in use. Each cluster is named ``spare_C_R_*``
after its grid column C (west to east, x = 14.217 + 30 C um from the die's origin) and row R (south to north,
y = 14.505 + 30 R um), and its cells are legalized around that point. Gates and ties are dont_touch. Counts in
run eco1-5 as routed, with gates counted in the region of their cluster's first flop:

.. list-table::
   :header-rows: 1

   * - Cell
     - ``gclk_in``
     - ``gclk_mem``
     - ``gclk_out``
     - ``clk_free``
     - ``pclk``
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, each
     - 32
     - 42
     - 10
     - 0
     - 0
   * - ``AO21x1``, ``AO22x1``, ``AO333x1``, ``OA21x2``, ``OA333x1``, ``XOR2x1``, each
     - 16
     - 21
     - 5
     - 0
     - 0
   * - ``SDFHx1`` flops, by their own clock
     - 32
     - 35
     - 12
     - 4
     - 1
   * - ``TIELOx1`` and ``TIEHIx1``, each
     - 42 in all
     -
     -
     -
     -

To use a spare in a later change:

- Take the nearest free spare of the kind (its output pin is open), clear its dont_touch, move its inputs
  from the cluster's ``_low`` or ``_high`` tie net to the signals, and connect its output. Inputs that the
  function does not use stay on a tie: AND-OR gates as AND with the other products low, OR-AND gates as AND
  with the other sums' inputs low, or as OR with the other sums high.
- A spare flop already hangs on its region's leaf tree and on a scan chain, so only its D input and its QN
  loads change. Its QN is also the next scan input, which stays.
- Route only the touched nets, with all other wires held, as ``flow/eco_route.tcl`` does, and prove the
  result against the changed RTL.

Power and IR drop
-----------------

The sign-off of the released layout (eco1-s8, on the routed design of eco1-5) gives 74.6 mW for the block,
about 107 mA at 0.7 V, from the final netlist with extracted parasitics on the bench's workload run
(``test=workload``) at 941 ps at the typical corner, with each SRAM counted at 3 mW on top of its Liberty
power. The workload offers a beat and a request every cycle over six phases (40 queues in turn with every
read back within the HBM latency, queues in turn at offset 16, queues in turn with 1 to 32 bytes, one hot
queue in spill mode, and queues of one residue mod 4 at offset 16 and with 1 to 32 bytes), with every queue
holding a backlog in HBM, so it is a busy case rather than an average one.

The static drop is computed at that power with ideal supplies at the M7 pin shapes of each rail (12 for
``VDD`` and 13 for ``VSS``), and is limited to 3% of the supply per rail. That limit covers the whole path
from the chip's supply to the cells, so the drop inside the block adds to the top level's own drop to the
block's pins. The plan gives each level half of it, 1.5% (10.5 mV). The ir check of eco1-s8 gives:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Worst drop (% of 0.7 V)
     - Limit
   * - ``VDD``
     - 6.81
     - 0.97
     - 3%
   * - ``VSS``
     - 5.96
     - 0.85
     - 3%

Speed grade at 888 ps
---------------------

``wasat_voq_fast`` is the same slice at 1.125 GHz (``clk_core`` at 888 ps), for line cards that run the
packet buffer faster. It is a drop-in for the released block: the same function, the ``HBM_BASE`` guard
included, and the same outline, pins, supply pins, SRAM placement, power grid and clock trunk. It is a layout
of its own from synthesis on, so its cells, routes, spare cells and scan chain order are its own. Its figures
come from run fast-4, signed off at the release bars in signoff-fast-6, and a build of the same flow in an
empty folder of its own gave its layout byte for byte (tap-2). Its views are built by ``make handoff-fast``
into ``build/wasat_voq_fast/handoff`` (run handoff-fast-4), with the same files and names as the released
views.

What the top level can keep from the released block:

- The abstract. The grade's LEF is compared with the released one by ``make lef-compare`` (outline, every pin
  by name, layer and rectangle, and the obstructions) and is equal. It is the released file byte for byte
  (sha256 75203d26b820a214, handoff-fast-4).
- The ports, their protocols and the resets of the interface note, and the figures there that follow from the
  period, which it gives for both grades (HBM latency 102 cycles of 888 ps, one-period bounds of 888 ps).
- The port budgets (380, 420, 380 and 470 ps, APB at 4 ns), the driver and load of every port, and the
  supply and drop limits.
- Scan: 24 chains on the same ports, with the APB chain and its lockup latch. The number and order of the
  flops in each chain are the grade's own (``scan_chains.tsv`` of the grade's build).

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Released (eco1-5, eco1-s8)
     - Grade (fast-4, signoff-fast-6)
   * - ``clk_core`` period
     - 941 ps
     - 888 ps
   * - Worst setup and hold slack over both modes and the three corners
     - +40.5 ps, +5.2 ps
     - +33.4 ps, +5.2 ps
   * - Reference register of the port budgets, ``clk_core`` at SS and FF
     - 245.2 ps, 159.5 ps
     - 262.8 ps, 168.2 ps
   * - ``pclk`` reference at SS and FF, ``scan_clk`` in shift at SS and FF
     - 266.3, 170.6 ps; 271.9, 172.2 ps
     - 273.1, 173.2 ps; 288.6, 180.6 ps
   * - Insertion at SS and FF, skew across ``clk_core``, with the flow's own parasitics
     - 267.6, 174.9 ps; 16.3, 15.6 ps
     - 288.5, 185.5 ps; 22.4, 18.5 ps
   * - Power at the workload (typical corner)
     - 74.6 mW
     - 78.5 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 0.97%, 0.85%
     - 0.90%, 0.87%
   * - Timing models, netlists and parasitics
     - the released views
     - the grade's own, written in the same way

The port clock latencies of the grade are compared row by row with a released table in
``doc/port_latency_fast.rst`` (``make port-latency-fast``), which holds signoff-fast-6 against eco1-s8. There
the grade's port registers are clocked up to 25.3 ps later at SS (``hbm_rd_data``) and up to 18.2 ps later at
FF (``scan_out``), against 17.6 ps and 8.7 ps for the reference register of the budgets. Three of the grade's
four trunk branch buffers are RVT and one LVT for the tap match, against two LVT at the released level, so
the grade's regions are clocked later. The registers behind
some ports are other ones, since the netlist is the grade's own. The top level that balances its clocks to
the released latencies keeps the port budgets within those differences.

A later metal-only change of the grade is made on the grade's own database. Its spare cells stand on the same
30 um grid as the released block's, but its cells and wiring around them are its own.

Views
-----

``make handoff`` builds every view of the released ECO level from its signed-off routed database into
``build/eco1/handoff``, with a list of their checksums. ``make handoff-base`` builds the base's views into
``build/wasat_voq/handoff`` in the same way.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout (GDS), as the sign-off read it
     - ``wasat_voq.gds``
   * - Abstract (LEF): outline, signal pins, the M7 supply straps as pins, obstructions on M1 to M7
     - ``wasat_voq.lef``
   * - Timing model of each mode at SS, TT and FF (Liberty, ps and fF)
     - ``wasat_voq_func_ss.lib``, ``_tt.lib``, ``_ff.lib`` and ``wasat_voq_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Constraints of each mode and corner, paired with the models (SDC)
     - ``wasat_voq_func_ss.sdc`` and the rest, named as the models
   * - Netlist, and netlist with supply pins
     - ``wasat_voq.v``, ``wasat_voq.pg.v``
   * - Parasitics of each corner, the sign-off's own extraction (SPEF)
     - ``wasat_voq_ss.spef``, ``wasat_voq_tt.spef``, ``wasat_voq_ff.spef``
   * - Checksums: sha256, size in bytes and name of every view
     - ``SHA256SUMS``

Each model is written in a session with one corner loaded, from the mode's SDC without its driving cells, so
the clock port's driver is not counted into the arcs. Clock-to-output arcs carry no derate, while the setup and
hold arcs do, so the top level must apply its own 5% cell derate to the block's instance. The model of
functional mode has no arc at ``scan_out`` (held low), ``apb_penable`` and ``apb_pwdata[31:8]`` (not read), or
``scan_mode`` and ``scan_en`` (constant), and the resets have setup-type arcs only. The shift models hold the
scan ports' arcs against ``scan_clk``.

``make handoff`` refuses a routed database whose stage stamps do not match the checkout, or that no passing
sign-off read. The three SPEF files are equal, since the kit has one RC set. Before it writes the checksums,
it times a wrapper of each model with the SDC views at SS and FF and compares every interface's worst slack
with the sign-off's, within 10 ps (``make handoff-selftest`` shows the comparison failing on a model with
one arc taken out).
