Wasat-VOQ integration
=====================

Wasat-VOQ is the virtual-output-queue tail and head cache slice of the line card's packet buffer. It is one
flat hard block, ``wasat_voq``, in ASAP7, with eight fakeram7_64x256 SRAMs and about 76,000 cells, on a
regionally gated clock trunk at 941 ps. This note gives the top level what it needs to place, power, clock,
time and test the block. The ports and their protocols are specified in the Wasat-VOQ interface note, and
the internals in the plan.

Figures marked *reference* come from the reference database (RTL 8ba8ac1, flow of commit b1bdfc7, core
264.65 x 176.31 um). Its worst setup and hold slack in the sign-off's slack check (+47.7 ps and +5.3 ps) are
those of the signed-off run signoff-5. The final database has a slightly smaller outline, and its figures
replace these from the final sign-off.

Outline and pins
----------------

The die is 271.13 x 180.63 um with the long side south (reference). The core is 264.65 x 176.31 um, with its
lower left corner at (3.24, 2.16) um. The eight SRAMs fill the north half of the core in two blocks, the tail
cache at the north-west and the head cache at the north-east, and the port logic lies in the south strip
below them.

Every signal pin is a 24 x 84 nm shape at the die edge, on M4 at the west and east edges and on M5 at the
south and north edges. The pins below are read from the reference DEF (pin centres, in um along the edge),
and they follow the order that ``flow/pins.tcl`` gives each group.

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
     - y 2.32 to 84.35
     - 0.304
   * - East
     - M4
     - ``deq_cell_data[255:0]`` from the south, ``deq_cell_queue``, ``deq_cell_valid``, ``deq_req_queue``,
       ``deq_req_ready``, ``deq_req_valid``
     - 271
     - y 2.32 to 84.35
     - 0.304
   * - South, west half
     - M5
     - ``hbm_wr_valid``, ``hbm_wr_ready``, ``hbm_wr_last``, ``hbm_wr_addr[27:0]``, ``hbm_wr_data[255:0]``
     - 287
     - x 3.42 to 115.36
     - 0.391
   * - South, east half
     - M5
     - ``hbm_rd_req_valid``, ``hbm_rd_req_ready``, ``hbm_rd_req_addr``, ``hbm_rd_req_tag``,
       ``hbm_rd_valid``, ``hbm_rd_ready``, ``hbm_rd_last``, ``hbm_rd_tag``, ``hbm_rd_data[255:0]``
     - 305
     - x 155.72 to 267.71
     - 0.368
   * - North
     - M5
     - ``apb_*`` (x 115.64 to 130.43), then ``presetn``, ``pclk``, ``clk_core``, ``scan_clk``,
       ``scan_mode``, ``core_rst_n`` and ``scan_en`` (x 131.24 to 139.84, 1.44 apart), then ``scan_in[23:0]``
       and ``scan_out[23:0]`` (x 140.70 to 155.39)
     - 136
     - x 115.64 to 155.39
     - 0.29

Bits of a bus run in ascending order. Bit 0 lies nearest the north on the west and east edges, and nearest
the west on the south and north edges.

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``, each of 13 straps on M7. A strap is 0.544 um wide and runs
the full core height (y 2.15 to 178.48 um), and the straps repeat every 21.6 um, with ``VSS`` centred at
x = 5.24 + 21.6 k um and ``VDD`` at x = 6.264 + 21.6 k um (k = 0 to 12), in the reference database. The top
level's M8 straps cross them and connect through V7 vias, and its M9 straps feed M8. Inside the block the
grid has M1 and M2 rails on every row, M5 straps every 5.4 um, M6 every 10.8 um and M7 every 21.6 um, and M5
straps over each SRAM reach its M4 supply pins.

Routing layers
--------------

The block uses M1 to M7. Signals are routed on M2 to M7, and M1 carries only the cell pins and the rails.
M8 and M9 are left to the top level, which must not route on M7 or below over the block. The reference
database has 1,093 mm of signal wire:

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
     - 129.2
     - 221.3
     - 231.2
     - 193.0
     - 203.0
     - 115.3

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
     - 134.12
     - 941 ps
     - functional
   * - ``pclk``
     - 132.68
     - 10 ns, asynchronous to ``clk_core``
     - functional
   * - ``scan_clk``
     - 135.52
     - 10 ns
     - scan shift

The insertion delay is the late clock arrival at the registers and SRAM clock pins, counted from the clock
pin with the derates of the functional SDC. These figures are from the clock report on the reference
database with the sign-off's extracted parasitics (``make clock-report`` with ``CLOCK_SPEF_SS`` and
``CLOCK_SPEF_FF`` set to them):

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
     - 257.1
     - 266.1
     - 284.0
     - 164.4
     - 173.2
     - 189.6
   * - ``pclk``
     - 272.7
     - 277.8
     - 278.5
     - 176.2
     - 178.9
     - 179.9

The skew across ``clk_core``, SRAM pins included, is 26.8 ps at SS and 25.2 ps at FF. The same report on
run route-10, which read the flow's own parasitics, gave 279.4 ps and 184.9 ps of insertion.

Interface timing
----------------

The SDC's port delays are counted from the clock at a register near the mean arrival of the block's tree,
not from the clock pin, so the block's insertion delay lies outside the budget. At the reference database
that register's clock arrives 246.8 ps (SS) and 161.3 ps (FF) after the ``clk_core`` pin, and 261.3 ps and
168.4 ps after the ``pclk`` pin (the mean of early and late). The top level must therefore clock the far end
of each port with a latency close to the block's, or take the difference from the port latency table below.
Every input is driven by a BUFx4_ASAP7_75t_R and every output loads 4 fF. Clock uncertainty is 30 ps for
setup and 10 ps for hold, and derates are 5% (10% on the SRAMs).

The slack columns are the worst over each interface's ports in the sign-off's slack check of the
reference database, setup at SS and hold at FF in functional mode. The final sign-off's figures replace them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay max, min (ps)
     - Output delay max, min (ps)
     - Setup slack, SS (ps, reference)
     - Hold slack, FF (ps, reference)
   * - Ingress inputs (``in_valid``, ``in_data``, ``in_queue``, ``in_bytes``, ``in_eop``)
     - ``clk_core``
     - 380, 0
     - -
     - +137.9 (``in_valid``)
     - +27.0 (``in_queue[4]``)
   * - ``in_ready``
     - ``clk_core``
     - -
     - 380, 0
     - +195.3
     - +125.0
   * - Dequeue request (``deq_req_valid``, ``deq_req_queue``)
     - ``clk_core``
     - 420, 0
     - -
     - +103.9 (``deq_req_valid``)
     - +31.7 (``deq_req_queue[1]``)
   * - ``deq_req_ready``
     - ``clk_core``
     - -
     - 420, 0
     - +293.0
     - +69.2
   * - Dequeue cell (``deq_cell_*``)
     - ``clk_core``
     - -
     - 380, 0
     - +274.6 (``deq_cell_data[239]``)
     - +54.7 (``deq_cell_data[180]``)
   * - HBM inputs (``hbm_wr_ready``, ``hbm_rd_req_ready``, ``hbm_rd_valid``, ``hbm_rd_data``,
       ``hbm_rd_tag``, ``hbm_rd_last``)
     - ``clk_core``
     - 470, 0
     - -
     - +67.2 (``hbm_rd_req_ready``)
     - +17.8 (``hbm_rd_data[27]``)
   * - HBM outputs (the other ``hbm_*``)
     - ``clk_core``
     - -
     - 470, 0
     - +100.9 (``hbm_wr_data[64]``)
     - +52.1 (``hbm_rd_req_addr[5]``)
   * - APB inputs
     - ``pclk``
     - 4,000, 0
     - -
     - +5,076.5 (``apb_psel``)
     - +22.0 (``apb_paddr[0]``)
   * - APB outputs
     - ``pclk``
     - -
     - 4,000, 0
     - +5,645.0 (``apb_prdata[12]``)
     - +81.1 (``apb_prdata[28]``)
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``clk_core``
     - 376.4, 0 (40% of the period)
     - 376.4, 0
     - +117.5 (``scan_in[8]``)
     - +11.4 (``scan_in[4]``)
   * - ``scan_in``, ``scan_out`` in shift mode
     - ``scan_clk``
     - 4,000, 0
     - 4,000, 0
     - +5,601.4 (``scan_in[1]``)
     - +10.3 (``scan_in[4]``)
   * - ``core_rst_n``, ``presetn``
     - none
     - 0, and a 941 ps bound to the first synchronizer stage
     - -
     - +362.1 (``core_rst_n``)
     - not timed

In shift mode every port has 40% of the 10 ns period each way, and every port has more than 5 ns of setup
slack at SS, apart from the resets on their 941 ps bound (+333.6 ps). The worst hold in shift at FF is the
10.3 ps of ``scan_in[4]``.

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
- Both resets low together for at least 40 ns are the power-up reset, which also clears ``HBM_BASE``.

Scan
----

The block has 24 scan chains of 485 or 486 flops (11,653 scan flops, run route-10), stitched by location,
from ``scan_in[n]`` to ``scan_out[n]``. The eight reset synchronizer flops and the ``apb_pready`` and
``apb_pslverr`` flops have an asynchronous set or clear and are on no chain. One chain (``scan_in[8]`` in
the reference database) starts in the APB flops on the ``pclk`` tree and passes through a lockup latch
(``scan_lockup_latch``) into ``clk_core`` flops, because nothing bounds the skew between the two trees.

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
traffic. It must not be changed while any queue holds bursts in HBM, because the reads of those bursts would
use the new base. A write takes effect when the core takes it, before the APB access completes, so bursts
issued during the access can carry either base. A core reset alone keeps it, so that a slice never writes
into another slice's region after a reset of one side.

Power and IR drop
-----------------

Signoff-5 gives 74.7 mW for the block, about 107 mA at 0.7 V, from the final netlist with extracted
parasitics on the bench's workload run (``test=workload``) at 941 ps at the typical corner, with each SRAM
counted at 3 mW on top of its Liberty power. The workload offers a beat and a request every cycle over five
phases (queues in turn at offset 16, queues in turn with 1 to 32 bytes, one hot queue in spill mode, and
queues of one residue mod 4), with every queue holding a backlog in HBM, so it is a busy case rather than an
average one. The sign-off's ir check on the reference database found the same 74.7 mW.

The static drop is computed at that power with ideal supplies at the 13 M7 pin shapes of each rail, and is
limited to 3% of the supply per rail. That limit covers the whole path from the chip's supply to the cells,
so the drop inside the block adds to the top level's own drop to the block's pins. The plan gives each level
half of it, 1.5% (10.5 mV). The ir check of signoff-5 passed, and on the reference database it gives:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV, reference)
     - Worst drop (% of 0.7 V, reference)
     - Mean drop (mV, reference)
     - Limit
   * - ``VDD``
     - 7.06
     - 1.01
     - 1.48
     - 3%
   * - ``VSS``
     - 6.68
     - 0.95
     - 1.45
     - 3%

Views
-----

``make handoff`` builds every view into ``build/wasat_voq/handoff``, with a list of their checksums.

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
with the sign-off's, within 10 ps (``make handoff-check-selftest`` shows the comparison failing on a model with
one arc taken out).
