Speed grade at 888 ps
=====================

These runs took the released function (the base RTL with the HBM base guard) from synthesis to GDS at
888 ps on the released outline, pins, SRAM placement, power grid and trunk. Every run used the same patched
sources and the constraints with ``CLK_CORE_PERIOD=888``. Trials ran in build folders of their own with a
settings file that included ``flow/config_fast.mk`` and changed one or two settings; none of those files is
part of the repository. All layout runs used 4 threads, except fast-1 (8).

Base rebuilt first
------------------

Taking the period from the environment changed both SDC files, so the base was run again from synthesis
(run base-r20, 4 threads). Its netlist, floorplan database, placed database and clock tree database came out
byte for byte equal to release 1.3's clean-clone build (rel-13), so the route and finish stages were not run
again: their stamps, which hash their inputs' content, were unchanged. The ECO level's stamp was unchanged
too. The synthesis script changed once more for the grade's effort setting, and the base's netlist came out
the same again. On a clean clone (cc-1) every stage of both released levels ran, and their synthesis, DEF,
GDS and netlists equal rel-13's.

First run
---------

fast-1 was the base's settings at 888 ps, with synthesis at the default effort. Synthesis gave 74,063 cells,
and placement with ideal clocks read a worst slack of -74.1 ps and a TNS of -24.5 ns over 612
endpoints. ``make fast-place-report`` groups the failing endpoints by register (place_setup_groups.rpt):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Endpoint register
     - Start of the worst path
     - Cause
   * - 192
     - -68.6
     - ``u_queue_state.tail_rd``
     - ``u_queue_state.tail_wr``
     - drain release and tail pointer compare over 64 queues
   * - 191
     - -72.5
     - ``u_queue_state.head_res``
     - ``u_queue_state.tail_rd``
     - move and refill head-slot reservation
   * - 64, 64
     - -64.0, -62.3
     - ``u_queue_state.in_hbm``, ``region_full``
     - ``tail_wr``, ``u_refill.read_event_queue``
     - HBM pointer compares
   * - 41
     - -70.6
     - ``u_drain``, ``u_refill`` and ``u_spill`` turn, token and offer registers
     - ``u_queue_state.tail_rd``, ``unread``
     - round-robin picks over the queue summaries
   * - 13
     - -50.8
     - ``u_tail_cache.entry_young_to``
     - ``u_drain.token_pair``
     - age rule of the write buffers
   * - 3
     - -74.1
     - ``u_dequeue.read_bank``, ``read_valid``
     - ``u_queue_state.waiting``
     - dequeue lookup
   * - 4, 6
     - -15.0, -9.1
     - ``u_refill.return_data``, tail SRAM ``addr_in``
     - ``hbm_rd_valid``, ``u_drain.token_banks``
     - port path at 470 ps, SRAM address

Every class is a wide compare or pick over the 64 queues in the queue state, 21 to 29 cells deep, mostly in
RVT and LVT. The repair after the tree closed all of them, chiefly by threshold swaps (37,259 cells swapped,
5,374 upsized, 2,641 buffers), and left +22.9 ps on the placement estimate. Global route read 16 ps worse and
its repair ended at +6.9 ps; the final report read +16.4 ps. Run slack-1 (``signoff run --only
slack,electrical``) gave +21.8 ps setup at SS and +5.1 ps hold at FF, and every electrical item passed.

fast-1 missed two targets of the grade. Utilization was 54.50%, at the bound (12,493 um2 of standard cells
against 12,395 um2 at release, 98 um2 more), and the last global route left one gcell edge one track over
the adjusted capacity.

Attempts on area and congestion
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from fast-1
     - Reason
     - Final report (ps)
     - Utilization
     - SLVT
     - Edges over
   * - fast-1
     - none
     - the base's settings
     - +16.4
     - 54.50%
     - 20.1%
     - 1
   * - try_a
     - setup repair margin 5 ps
     - fast-1 ended 22 ps above need at sign-off, so the repair could spend less
     - +1.5
     - 54.49%
     - 16.1%
     - 1
   * - try_c, try_d
     - power recovery after the global route repair, margin 15 and 5 ps
     - give back slack on paths with room
     - +3.7, +3.6 (the recovery changed no cell)
     - 54.58%
     - 16.5%
     - 1
   * - try_e
     - synthesis at high effort
     - a netlist closer to the period needs less repair
     - +2.0
     - 54.20%
     - 16.1%
     - 8
   * - try_f
     - slack beyond the margin given back in placement and repair
     - as try_c, by the placer and the repair themselves
     - +12.6
     - 54.48%
     - 16.2%
     - 1
   * - try_g
     - try_e with a setup margin of 25 ps
     - try_e lost 22 ps from placement to global route
     - +13.5
     - 54.23%
     - 17.7%
     - 2
   * - try_h
     - try_e with a margin of 20 ps
     - between try_e and try_g
     - +4.3
     - 54.29%
     - 15.8%
     - 1
   * - try_i
     - try_g with placement density 0.55
     - the over-capacity edges sat where the placer packed the write-buffer datapath and the SRAM pin edges
     - +28.1
     - 54.32%
     - 16.7%
     - 0
   * - try_j
     - try_g with density 0.50
     - a wider spread than try_i
     - +18.9
     - 54.57%
     - 18.5%
     - 3

try_c and try_d differ from fast-1 only by the recovery step, which changed no cell, yet their repairs after
the tree ended elsewhere (SLVT 16.5% against 20.1%). fast-1 ran at 8 threads and they ran at 4, so at 888 ps
the repair's result depends on the thread count, unlike the base's (repeat-1). Every later run, fast-2 and
``make signoff`` use 4 threads, and fast-2 repeated try_i exactly at that count.

Synthesis at high effort was what paid for the area: 71,231 cells and 22.0k um2 at synthesis, and placement
at -57.9 ps with a TNS of -1.8 ns in place of -24.5 ns, so the repair needed 140 um2 less. Its global route
read 22 ps worse than the placement estimate, so the repair after the tree aims 25 ps past zero. The lower
placement density then cleared the congestion and gave the repairs room: try_i's global route repair ended
at +30.4 ps, and none of its three incremental routes after the repairs stored a congestion marker.

A local repair was also tried on try_g's global route, in a scratch session outside the flow: placement
padding of 2 to 4 sites on the cells within 1.5 to 6 um of each edge over capacity, then detailed placement
and an incremental route. The two edges, both on one gcell of the write-buffer datapath below the tail
channel, did not clear, and wider padding raised the count to 6 to 20 edges. A fresh global route of
try_g's netlist with 200 rounds ended with three. Neither is part of the flow.

The grade's settings (``flow/config_fast.mk`` and the effort in ``flow/fast.mk``) are try_i's. Run fast-2
built them from the committed files and gave a DEF and GDS byte for byte equal to try_i's.

Closure, before and after
-------------------------

fast-1 is the base's settings at 888 ps, fast-2 the grade's. The placement figures of fast-2 come from ``make
fast-place-report`` on its placed database (run place-fast-2, after the release run), with ideal clocks at
SS as for fast-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-1 (before)
     - fast-2 (after)
   * - Settings
     - synthesis at the default effort, placement density 0.62, setup repair margin 15 ps, 8 threads
     - synthesis at high effort, density 0.55, margin 25 ps, 4 threads
   * - Cells after synthesis
     - 74,063
     - 71,231
   * - Placement: worst setup slack, TNS, failing endpoints
     - -74.1 ps, -24.5 ns, 612
     - -88.0 ps, -16.4 ns, 571
   * - The flow's final report, setup
     - +16.4 ps
     - +28.1 ps
   * - Sign-off setup at SS, hold at FF
     - +21.8 ps, +5.1 ps (slack-1)
     - +37.8 ps, +4.4 ps (signoff-fast-3, signoff-fast-4)
   * - Standard-cell area, utilization
     - 12,493 um2, 54.50% (at the bound)
     - 12,409 um2, 54.32%
   * - SLVT share of cells
     - 20.1%
     - 16.7%
   * - Gcell edges over the adjusted capacity after the last global route
     - 1
     - 0

fast-2's worst placed path is a new one: ``u_tail_cache.token_read_pointer`` back to itself, 26 stages with
47 ps of wire, which the lower density spread out; the queue-state classes of fast-1 remain below it, at up to
-67.7 ps. The repairs after the tree closed every class, as in fast-1.

Checks on fast-2
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Target check
     - own-fast-2
     - utilization 54.32%, SLVT 16.7% of cells, core and die 3:2
   * - Clock report at SS and FF
     - own-fast-2
     - insertion 280.6 and 184.2 ps, skew 20.7 and 22.7 ps, gate latencies 121.6, 117.2, 128.0 and 113.4 ps
       at SS (plan 133, 125, 125 and 115), taps within 4.2 ps, 96.5% of flops behind a gate; all pass
   * - Scan shift
     - own-fast-2
     - 24 chains, 11,746 flops, 489 to 490 a chain, pass
   * - Four-state simulation
     - own-fast-2
     - every control output known after reset
   * - Equivalence of the routed netlist with the patched RTL
     - eq-fast-2
     - EQUIVALENT in 23 s
   * - Main bench's reset runs and ``test=hbm_base`` on the routed netlist
     - nb-fast-2
     - BENCH PASS in all three
   * - Sign-off of the sources at 888 ps
     - src-fast-1
     - lock, design, bench, mutants and coverage pass; 845 beats and 1,000 cells per 1,000 cycles, hits in 4
       cycles at 102 HBM cycles; mutants 26 of 30 and 18 of 20 by the main bench alone, survivors 27, 104 and
       106 as at release

The four-state bench keeps its own clock of 941 ps, since the locked bench sets it. It checks only that no
control output is unknown after reset, which does not depend on the period.

Sign-off
--------

signoff-fast-2 ran the whole sign-off on fast-2 with ``--record`` and gave SIGNOFF PASS (28 checks passed,
record not compared). signoff-fast-3 ran it again at the release bars against those records and gave SIGNOFF
PASS with 29 checks passed, the record check among them, in 64 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-fast-3)
     - SS
     - TT
     - FF
   * - Setup slack, functional mode (ps)
     - +37.8
     - +130.9
     - +180.7
   * - Hold slack, both modes (ps)
     - +19.0
     - +9.2
     - +4.4
   * - Setup slack, shift mode (ps)
     - +381.5
     - +516.0
     - +591.9

Power at the workload is 77.8 mW (3.0 mW more than the release, against the 4.5 mW that frequency alone
would add), and the static drop is 0.89% on ``VDD`` and 0.86% on ``VSS``, both at tail bank 1. Port skew is
at most 14.4 ps over the corners (9.9 ps at SS, against 44.4 ps). The deck ran with no violation beyond the
16 rules that stock blocks break, and LVS traced every net. Mutants: 26 of 30 over all and 18 of 20 in control logic by the main bench
alone, with survivors 27, 104 and 106 as at release.

Hand-off
--------

handoff-fast-1 (``make handoff-fast``) built the grade's views from fast-2 after signoff-fast-3. The model
check passed in both modes. The LEF abstract is release 1.3's file byte for byte (sha256 75203d26b820a214),
and ``make lef-compare`` passed on it; its self-test failed the copy with ``in_valid`` moved one M4 track, with
the pin named. ``make port-latency-fast`` wrote ``doc/port_latency_fast.rst``: every port register is clocked
later than in the release, by up to 16.2 ps at SS and 11.9 ps at FF, and the registers behind ``apb_psel``
and some scan ports are other ones in the grade's netlist.

ECO stage
---------

Run fast-eco-1 (``make fast-eco``) took fast-2's routed database with the parasitics of the grade's sign-off
through the ECO stage. It found no setup and no hold miss in either mode. The repair still padded 194
endpoints that meet hold by under its margin of 3 ps with 158 buffers, which would need a detailed route of
their nets. Its result is not used, since the sign-off passes on fast-2 as routed.

In the release run
------------------

``make signoff`` on a clean clone of release 2.0 (c624263, run rel-20) rebuilt the grade from synthesis at 4
threads, beside the released chain, and its netlist, DEF and GDS equal fast-2's byte for byte. Its sign-off
there, signoff-fast-4, is SIGNOFF PASS at the release bars with every figure of signoff-fast-2 and -3, the own
checks, the proof and the netlist runs pass again, and the hand-off (handoff-fast-2) gives handoff-fast-1's
19 checksums (runs/releases.rst, Release 2.0).

After release 2.0
-----------------

The four-entry refill request queue needs a new layout of the grade. Run fast-3 laid it out with the grade's
settings unchanged, after the spare-flop fix for its pclk region, and its sign-off is signoff-fast-5. Both are
recorded in the refill record (runs/refill_rate.rst); fast-2 and the runs above are release 2.0's. Run
fast-4 is fast-3 with the trunk's branch buffers matched again after routing (commit 235447f), signed off in
signoff-fast-6, recorded there too.

Not used
--------

- signoff-fast-1, a whole sign-off with ``--record`` of try_g, was stopped after 13 minutes once try_i had
  done better. Its first checks (lock, size, placement, structure, grid, bench, macros, design, equivalence,
  rtl and gatesim) had passed.
- Run eq-fast-1 proved fast-1's routed netlist equal to the patched RTL, and rebuilt fast-1 at 4 threads on
  the way, because the synthesis stamp had changed; fast-1 was not compared with that rebuild.
