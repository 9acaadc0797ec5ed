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

Trunk match after routing
-------------------------

Two trials ran in a build folder of their own, from the same synthesis, placement, tree and routes as
route-16, eco1-4 and fast-3 (the flow is deterministic at 4 threads, and each trial's layouts up to its new
step were those runs'). Both turn branch buffers of the trunk to a slower threshold flavour of the same size,
which keeps footprint, pins and routes; a change of size would move a fixed cell under its routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Match
     - Taps in the own clock report, SS / FF (ps)
   * - tap-1
     - after global routing, on the global routes' parasitics at the slow corner alone
     - base 2.2 / 3.4, ECO level 2.0 / 3.0, grade 2.6 / 5.3 (over)
   * - tap-2
     - after detailed routing, on parasitics extracted from the routes, worst spread over both corners of
       the flow
     - base 1.6 / 3.1, ECO level 1.4 / 2.6, grade 2.5 / 3.8

tap-1 matched the grade at SS, where an LVT buffer is about 3.7 ps slower than its SLVT twin, but at FF the
step is about 1.2 ps and wire is the larger part of a branch's delay, so the ``gclk_out`` branch's detour came
back there. tap-2 times every mix of SL, L and R over the four branch buffers (81 mixes) in both corners and
keeps the one with the smallest worst spread: two buffers to L at the base and the ECO level (``mem`` and
``free``), all four at the grade (``in``, ``mem`` and ``free`` to R, ``out`` to L). The fill step then gives the
fill and decap cells beside them their flavour (2 at the base, 16 at the ECO level, 17 at the grade). Steps
of about 1.2 ps at FF against 3.7 ps at SS leave the best mix over TRUNK_MATCH (2 ps) at every level: 3.1,
2.6 and 3.8 ps at its worst corner.

With the sign-off's extraction (``signoff run ... --only parasitics``, then ``make eco1-clock-report`` and
``make fast-clock-report`` on its SPEF files), tap-2's ECO level reads 1.5 ps at SS and 4.1 ps at FF and the
grade 2.0 and 4.6 ps, within the 5 ps. The flow's final setup slack is +34.0 ps (base), +32.5 ps (ECO level)
and +28.6 ps (grade, 888 ps), against +34.0, +29.2 and +23.7 ps before, and its hold slack +5.5, +5.3 and
+5.3 ps, as before. The skew across ``clk_core`` rises with the later ``mem`` and ``free`` taps, to 23.2 ps at
SS at the base and 22.4 ps at the grade (80 ps bound).

The match became flow/trunk_match.tcl, the last step of the route stage (commit 235447f). The layouts of
that commit are route-17, eco1-5 and fast-4. A build of the commit before it (df33e05) in the trials' folder
gave route-16, eco1-4 and fast-3 again byte for byte (DEF), and against them route-17, eco1-5 and fast-4
differ in the masters of the turned buffers and of the fill and decap cells beside them alone: the same
places, the same nets and the same wires.

``make signoff`` in the working build of 235447f (run rel-22, 171 minutes, exit 0) redid every stage after
synthesis, whose inputs had not changed, and its three layouts equal tap-2's byte for byte. Every sign-off ran
at the release bars with 29 checks passed, and the record check passed on record-4's figures at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup, hold (worst over modes and corners)
     - Power, drop VDD / VSS
     - Own clock report: insertion, skew, taps at SS / FF
   * - base, route-17
     - signoff-15
     - +48.1 ps, +5.4 ps
     - 74.1 mW, 0.88% / 0.85%
     - 279.5 / 181.4 ps, 23.2 / 23.4 ps, 1.6 / 3.1 ps
   * - ECO level, eco1-5
     - eco1-s8
     - +40.5 ps, +5.2 ps
     - 74.6 mW, 0.97% / 0.85%
     - 267.6 / 174.9 ps, 16.3 / 15.6 ps, 1.4 / 2.6 ps
   * - grade, fast-4
     - signoff-fast-6
     - +33.4 ps, +5.2 ps
     - 78.5 mW, 0.90% / 0.87%
     - 288.5 / 185.5 ps, 22.4 / 18.5 ps, 2.5 / 3.8 ps

Against their sign-offs on route-16, eco1-4 and fast-3 (signoff-14, eco1-s7, signoff-fast-5) the setup slack
moved by 0.0, +3.3 and -2.5 ps, and the worst hold by +0.7 ps at the base (+4.7 to +5.4 ps) and not at all at
the other two. Every own check passed at every level (targets, clock report at SS and FF, scan shift,
four-state), the ECO level's and the grade's routed netlists were proved equal to the patched RTL, the
netlist runs passed at 1 and 10 ps, handoff-9 built the released views with the LEF abstract of release
2.0 byte for byte, and handoff-fast-4 and ``make lef-compare`` passed for the grade. With the sign-off's
extraction the taps read 1.5 and 4.1 ps (ECO level) and 2.0 and 4.6 ps (grade) at SS and FF.

``make port-latency-eco1`` and ``make port-latency-fast`` then wrote ``doc/port_latency.rst`` (eco1-s8) and
``doc/port_latency_fast.rst`` (signoff-fast-6 against eco1-s8). The released rows moved by at most 3.8 ps.
The grade's port registers are now clocked up to 25.3 ps later at SS (``hbm_rd_data``) and 18.2 ps at FF
(``scan_out``) than the released ones, against 18.9 and 15.9 ps for fast-3, since its trunk match turned
three branch buffers to RVT.
