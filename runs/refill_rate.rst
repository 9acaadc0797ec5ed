Refill read rate
================

The interface note promises one cell a cycle from 40 queues in turn when every read is back within L cycles.
The testbench's workload gained a phase that requests a fixed set of 40 queues in turn while its HBM model
returns every read within L and as late as the other reads allow. On release 2.0's RTL that phase gave 976
cells per 1,000 cycles at 941 ps with L = 96, and 952 at 888 ps with L = 102, so the bench check failed at
every level.

Cause and fix
-------------

The refill arbiter had room while its two-entry request queue held, with the decision of the last edge,
fewer than two requests. An entry reaches the port register only in the cycle after its push, so after two
issues the arbiter skipped a cycle and reads left at most two in three cycles (gaps of 1, 2, 1, 2). Queues in
turn free their two head slots in the same turn, so about 40 reads fall due within 40 cycles, and at two in
three the last of them left about 20 cycles late. With the rest of the round trip that exceeds the 3N - L
cycles that the budget leaves (24 at 941 ps, 18 at 888 ps), and each late read costs a cell.

The request queue now has four entries, and the arbiter has room while it holds fewer than three requests
with the decision of the last edge. With the port taking requests it holds one entry, the decision of the
last edge is the second, and the arbiter issues every cycle; with the port stalled it fills to three. The
change adds 74 flops to ``voq_refill`` (934 to 1,008 by the RTL count). No other arbiter lies between the
refill eligibility and the HBM read port: the eligibility itself holds a queue back only for its own two
outstanding reads, its two free head slots and the one cycle after its own read.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - bench-r29
     - ``make bench``, and ``make bench-refill-selftest``: the workload at 941 ps with 96 HBM cycles and at
       888 ps with 102, on the sources and on a copy whose arbiter has room only below two requests
     - every bench run passes (workload 845 beats, 1,000 cells, hits in 4 cycles). The 40-queue phase gives
       1,000 cells at both grades on the sources, and 976 and 952 on the copy, which fails the dequeue
       figure at both, as release 2.0 did
   * - unit-core-r29
     - ``make core`` in ``tb/unit_core`` on the sources and on release 2.0's RTL
     - passes on both; the rates below
   * - q48-r29
     - the workload with ``NUM_QUEUES`` at 48 in RTL and reference model, in the four-state simulator
     - 1,000 cells at 941 ps and 998 at 888 ps; 976 and 952 with release 2.0's arbiter

The whole-slice unit run (unit-core-r29) measures its own stand-in, which returns reads in issue order at one
beat a cycle, so where requests to all queues load its return port the reads wait there instead:

.. list-table::
   :header-rows: 1

   * - Phase
     - Release 2.0 (in, out)
     - Four-entry queue (in, out)
   * - 64 queues in turn in, 40 queues in turn out, every read within 96 cycles
     - 0.876, 0.999
     - 0.876, 0.999
   * - 16 queues of one residue mod 4
     - 0.842, 0.586
     - 0.840, 0.585
   * - One hot queue in spill mode, all queues requested
     - 0.995, 0.999
     - 0.984, 0.997
   * - One queue, one-byte beats, all queues requested
     - 1.000, 0.927
     - 1.000, 0.878
   * - Random queues and sizes, HBM ready 60%, returns out of order
     - 0.949, 0.862
     - 0.951, 0.885

The one-byte row loses 0.049 cells a cycle: its reads return after up to 120 cycles against 108 before, beyond
L, because reads that the arbiter once held back now wait in the stand-in, where a later miss can no longer
pass them. This is outside the interface note's conditions (every read within L) and no check covers it; it
is listed as open. The release 2.0 column differs from the table that the microarchitecture note had (0.953
in the random row, 12,485 hits against 12,437 here), which was measured on an earlier RTL.

The 48-queue build (q48-r29) set ``NUM_QUEUES`` to 48 in the top and in the reference model. Built with
Verilator, each test tried (workload, tail, miss, apb, random) fails on cells that the reference model never
stored, with either arbiter. The model's per-queue arrays of queues are sized 48, where the testbench sizes
its own to a power of two for a push fault of Verilator 5.046 that it names; that is the likely cause, not
proved. The build was therefore run in the four-state simulator, with the workload at both grades:

.. list-table::
   :header-rows: 1

   * - Phase
     - 941 ps, L = 96
     - 888 ps, L = 102
   * - 40 queues in turn, every read within L
     - 1,000 (976 before)
     - 1,000 (952 before)
   * - 48 queues in turn at offset 16
     - 1,000
     - 1,000
   * - 48 queues in turn, 1 to 32 bytes
     - 1,000
     - 998, reads back within 140 cycles
   * - One hot queue, all queues requested
     - 1,000
     - 998

At 888 ps a queue's read has 3 x 48 = 144 cycles, and the loaded return port of the testbench's model
stretches reads to 140, so the build of 48 queues falls 2 cells short there. The plan's Size section gives
these figures.

Layouts
-------

The change needs a new layout of every level. Each run used 4 threads, and the grade's settings were not
changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and settings
     - Flow's final setup slack at SS
     - Own target check
     - Last global route
   * - route-16a
     - base, synthesis at the default effort (74,931 cells)
     - +30.4 ps, no route violation
     - utilization 54.50%, over the 54.5% bound
     - 3 gcell edges over the adjusted capacity
   * - eco1-m4
     - the metal-only guard ECO of release 2.0 on route-16a
     - -49.3 ps, TNS -8.5 ns over 446 endpoints
     - -
     - -
   * - eco1-4a
     - ECO level from synthesis of the patched sources, default effort
     - +33.7 ps, no route violation
     - utilization 54.66%, over the bound
     - none over
   * - fast-3a
     - grade
     - stopped in placement: no spare flop on clock region pclk
     - -
     - -
   * - fast-3
     - grade, after the spare-flop fix
     - +23.7 ps at 888 ps, no route violation
     - utilization 54.38%, SLVT 18.3%
     - none over
   * - route-16
     - base at high synthesis effort (70,843 cells)
     - +34.0 ps, no route violation
     - utilization 54.02%, SLVT 10.1%
     - none over
   * - eco1-4
     - ECO level at high synthesis effort (71,304 cells)
     - +29.2 ps, no route violation
     - utilization 53.94%, SLVT 12.0%
     - 4 gcell edges over the adjusted capacity

eco1-m4 shows why the ECO level is no longer a metal-only change. Every failing endpoint starts at a
``u_queue_state.in_hbm`` flop. The guard reads all 64 of them, and its taps run from their QN nets to the spare
clusters, so an ``in_hbm`` flop drove 12.8 fF with a 205 ps slew on the worst path, which runs through the
refill and drain head-slot decision to ``head_res``. route-16a had those paths at +30 ps, and a metal-only
change may not resize or buffer the flops. Since the base's masks are new anyway, the ECO level is now laid
out from the patched sources with the base's flow (``flow/eco1.mk``), and the metal-only steps stay in
``flow/eco1_metal.mk``, which no makefile includes.

fast-3a's placement put the grade's few pclk flops where pclk leads no grid square, so no cluster's spare flop
went to it and the check that every region has one stopped the stage. Such a region now takes over the last
flop of the cluster nearest to the centre of its flops (fast-3: spare_4_5_flop_1, 15.8 um away). route-16a's
placement came out byte for byte as before the change.

route-16a and eco1-4a failed the utilization target, which the sign-off command does not measure, so the base's
sign-off on route-16a (signoff-14a) was stopped after 65 minutes, with every check that had finished passing.
route-16a's standard cells take 12,493 um2 against 12,395 um2 in release 2.0's ECO level. The grade already synthesized at high effort, and at 941 ps that effort maps 5.5% fewer cells, so it is now the
flow's default for every level (route-16, eco1-4). The grade's layout is unchanged by this, and the base's last
global route now leaves no edge over capacity. The ECO level's leaves four, each one track over the adjusted
capacity, as route-15's did in the released chain before.

A clean clone of the commit before the effort change rebuilt route-16a, eco1-4a and fast-3 byte for byte
(synthesis, DEF, GDS and netlist of each, run cc-21a).

Sign-off
--------

``make signoff`` on a clean clone of 324458a with an empty build folder (run rel-21, 4 threads a layout, the
three layouts side by side) rebuilt route-16, eco1-4 and fast-3 byte for byte as in the working build
(synthesis, DEF, GDS and netlist of each). Its base sign-off, signoff-14, passed 28 checks and failed the
record alone: synthesis at high effort had moved the recorded cell count (70,843 against 75,658) and wire length
(1.056e6 um against 1.107e6 um) beyond 2%. Setup was +48.1 ps at SS, hold +4.7 ps at FF, power 74.1 mW and the
drop 0.88%, and the base's own checks (targets, clock report at SS and FF, scan shift, four-state) passed.
The run was stopped in the ECO level's sign-off, whose recorded wire length had moved by 2.4%.

record-4 renewed the cell count and wire length of the three levels with ``--record --only size,routing``
(commit 087a67a). No whole run of the base followed, so the base
is not signed off at this commit, though every other check of signoff-14 passed.

The ECO level's whole sign-off at the release bars then ran in the working build of 087a67a, on eco1-4 (run
eco1-s7, 50 minutes): SIGNOFF PASS with 29 checks passed, setup +37.2 ps at SS, hold +5.2 ps at FF, 74.7 mW,
drops of 0.97% (``VDD``) and 0.85% (``VSS``), the workload at 845 beats, 1,000 cells and hits in 4 cycles, and
26 of 30 and 18 of 20 mutants caught. Its own checks pass (53.94%, SLVT 12.0%, insertion 266.9 ps at SS,
skew 15.5 ps, taps matched within 3.8 ps, scan shift over 24 chains of 492 or 493 flops, four-state), and its
routed netlist is proved equal to the patched RTL. After it, ``make handoff`` (run handoff-8) built the
released views with both model checks passing; the LEF abstract is release 2.0's file byte for byte (1,272
pins) and the other 18 checksums are new. ``make netlist-bench`` passed the reset runs on the base's and
the ECO level's netlists and ``test=hbm_base`` on the ECO level's, at 1 ps and at a forced 10 ps, and ``make
port-latency-eco1`` wrote ``doc/port_latency.rst`` from eco1-s7's parasitics.

The grade's whole sign-off at the release bars ran next in the working build, on fast-3 (run signoff-fast-5):
SIGNOFF PASS with 29 checks passed, setup +35.9 ps at SS, hold +5.2 ps at FF, 78.5 mW, drops of 0.90% and
0.87%, the workload at 102 HBM cycles at 845 beats, 1,000 cells and hits in 4 cycles, and 26 of 30 and 18 of
20 mutants caught. Its record check passed on the renewed figures. Its proof against the patched RTL (eq-fast-3) and the netlist runs of the main bench on its netlist (nb-fast-3)
pass, and ``make handoff-fast`` (run handoff-fast-3) built its views with both model checks passing. Its LEF
abstract is the released file byte for byte, which ``make lef-compare`` confirms (1,272 pins, 1,306
obstruction rectangles), and ``make port-latency-fast`` wrote ``doc/port_latency_fast.rst`` against eco1-4: the
grade's port registers are clocked up to 18.9 ps later at SS (``hbm_rd_data``) and up to 15.9 ps later at FF
(``scan_out``).

The grade's clock report (own-fast-3, on the flow's extraction) fails one item. The four trunk taps must
match within 5 ps (the plan's skew split), and the grade's reach the gates 5.9 ps apart at SS and 6.1 ps at FF,
against 3.5 to 4.3 ps at the other levels. With eco1-s7's extraction the ECO level's read 4.6 ps and 5.4 ps,
over the bound at FF too.
The trunk script matched them to 1.4 ps at the clock tree, as at every level, with placement estimates. After
routing, the branch to the ``gclk_out`` gate carries 8.6 um of M7 that the other levels do not have, a jog
round a busy stretch of its M6 row, and arrives about 1.5 ps later than theirs. The skew across ``clk_core``
(17.6 ps at SS, 16.3 ps at FF) and the gate latencies stay within the specification's bounds. Matching the taps
again after routing would need a resize of a fixed trunk buffer and a new route of its nets; it is not done,
and the item is listed as a miss.
