Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates, 30 ps of setup
uncertainty and ideal clocks until the clock tree is built. Area is the standard-cell area without taps; the
SRAMs add 12,449 um2. A dash is a figure that the stage does not produce yet.

The layout tools run at ``NUM_CORES`` threads, 4 by default. Routes route-11 to route-14, the flow of
signoff-7 and handoff-2 ran at 8, and repeat-1, handoff-1r and the release runs signoff-9 and handoff-3 at the
default 4. Route-15 ran at 8, and the ECO's runs and the release 1.2 runs signoff-11, eco1-s3, handoff-4 and
eco1-r1 at 4, as did the release 1.3 runs rel-13 and handoff-5, and the release 2.0 run rel-20 (4 threads for
each of its two layouts side by side), and route-16 to rel-21 (4 threads for each of three layouts side by
side). The thread counts of the runs before route-11 and of handoff-1 were not
recorded. Repeat-1 rebuilt signoff-7's layout at 4 threads byte for byte, so that layout does not depend on the
count; the grade's does (`Speed grade at 888 ps`_). The sign-off command chooses its own parallelism.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - core units before the final arbiter changes
     - placement
     - -17.8
     - -
     - -
     - mouths of the column channels
     - -
     - -
     - `Placement`_
   * - place-2
     - as place-1, channel-mouth blockages
     - placement
     - +24.3
     - 0
     - +28.2
     - -
     - -
     - 11,450
     - `Placement`_
   * - place-3
     - snapshot of the finished core units
     - placement, trial global route
     - -3.4
     - -3.4
     - +28.6
     - 272 edges, M6 over the inner SRAM columns
     - -
     - 11,470
     - `Placement`_
   * - place-4
     - commit 3940216 (the RTL of this trial netlist)
     - placement
     - -24.4
     - -243.2
     - +28.4
     - not run
     - -
     - 11,522
     - `Placement`_
   * - mutants-1
     - commit 3940216
     - sign-off of the sources
     - -
     - -
     - -
     - -
     - -
     - -
     - `Mutants`_

.. _Placement: placement.rst
.. _Mutants: mutants.rst

First full pass (RTL 2cbc43e):

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - route-1
     - global route stopped: no access to 4,168 SRAM pins off the M4 tracks
     - -
     - -
     - -
     - -
     - -
   * - route-2 to route-4
     - detailed route; pin-edge strips, M6 reserve, scan stitched
     - +28.8 (flow)
     - -
     - 323, 198, 5 to 1 edges
     - 0
     - -
   * - signoff-1
     - full sign-off of the first GDS
     - +44.5 func
     - -79 shift
     - 1 edge
     - 0
     - 12,076
   * - route-5, signoff-2
     - GDS, full sign-off in both modes
     - +56.7 func
     - -42 shift, func met
     - 2 edges
     - 0
     - 12,010

Closing the first pass (RTL 2cbc43e, then 8ba8ac1):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow and RTL
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - route-6, quick-1
     - shift hold repaired in both modes after the tree (0c76a38), RTL 2cbc43e
     - GDS, sign-off slack
     - -
     - shift met; only the stale pending row failed
     - 1 edge
     - 0
     - -
   * - route-7, signoff-3
     - M5 reserve of 15% at global route (b330002), RTL 2cbc43e
     - GDS, full sign-off
     - +41.0
     - +4.3
     - 0
     - 0
     - 12,073
   * - mut-1
     - RTL 8ba8ac1 (bank fields by constant index)
     - sign-off of the sources
     - -
     - -
     - -
     - -
     - -
   * - route-8, signoff-4
     - RTL 8ba8ac1, flow b330002
     - GDS, full sign-off stopped after slack and electrical
     - -
     - -0.7 shift FF
     - 0
     - 0
     - -
   * - route-9, quick-2
     - port buffers kept, slew margin, shift hold margin 8 ps
     - GDS, sign-off slack and electrical
     - -
     - -25 to -27 shift (scan_in[8])
     - 0
     - 0
     - -
   * - gating-1
     - clock-gating bench (440867b)
     - sign-off of the sources
     - -
     - -
     - -
     - -
     - -
   * - route-10, quick-3, signoff-5
     - shift-hold cells kept (bbfb77b), RTL 8ba8ac1
     - GDS, full sign-off
     - +47.7 func
     - +5.3 (FF, both modes)
     - 0
     - 0
     - 12,110

The record of these runs is `First full pass`_, and of mut-1 and gating-1 also `Mutants`_.

Closure at the specification's outline (RTL 8ba8ac1):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - route-11, signoff-6
     - core for 54% from the measured growth (315274a)
     - GDS; the whole sign-off was killed when memory ran out
     - +40.3 (flow)
     - -
     - 0
     - 0
     - 12,150
   * - s7-layout
     - route-11, layout and timing checks alone
     - sign-off without the function checks
     - +51.2
     - +6.0 (FF)
     - 0
     - 0
     - 12,150
   * - mut-2, mut-3, mut-4
     - main bench alone before and after the age-rule case, then with the gating bench
     - sign-off mutants
     - -
     - -
     - -
     - -
     - -
   * - route-12, s8-elec
     - scan enable tree repaired, port inverters kept (5646473)
     - GDS, sign-off slack and electrical
     - +45.8
     - +4.9 (FF)
     - 0
     - 0
     - -
   * - s9-func
     - route-12, bench, coverage and netlist simulation
     - sign-off function checks
     - -
     - -
     - -
     - -
     - -
   * - signoff-7, handoff-1, record-1
     - clean clone of 700b5ae, empty build folder; route-12 rebuilt byte for byte
     - GDS, ``make signoff`` (SIGNOFF PASS), ``make handoff``, figures recorded
     - +45.8
     - +4.9 (FF)
     - 0
     - 0
     - 12,208

   * - release-1
     - ``--release`` on the clone of signoff-7
     - full sign-off at the release bars: fails mutants alone (main bench 25 of 30)
     - +45.8
     - +4.9 (FF)
     - 0
     - 0
     - 12,208

The record of these runs is `Closure at the specification's outline`_, and of mut-2 to mut-4 also `Mutants`_.

Young-flag change and release 1.1 (RTL d344615, outline held at release 1.0's):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow and RTL
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - mut-5
     - patience 7 (0631601), RTL of release 1.0
     - sign-off mutants: proofs kept their CPU limits
     - -
     - -
     - -
     - -
     - -
   * - repeat-1, handoff-1r
     - clean clone of 5d85c29 at 4 threads, RTL of release 1.0
     - GDS, ``make signoff`` (SIGNOFF PASS), ``make handoff``; equal to signoff-7 and handoff-1
     - +45.8
     - +4.9 (FF)
     - 0
     - 0
     - 12,208
   * - route-13
     - RTL d344615, core held (89e9155)
     - detailed route left 74 violations; final report stopped
     - -
     - -
     - 2 edges at adjusted capacity
     - 74
     - -
   * - route-14, quick-4, signoff-8, handoff-2
     - second router call (1613aa1)
     - GDS, sign-off slack and electrical, then the whole sign-off (SIGNOFF PASS), ``make handoff``
     - +40.2
     - +4.3 (FF)
     - 0 (2 edges at capacity)
     - 0
     - 12,102

   * - signoff-9, handoff-3, release-2, record-2
     - clean clone of release 1.1 (61560ee) at 4 threads; route-14 rebuilt byte for byte
     - GDS, ``make signoff`` (SIGNOFF PASS), ``make handoff``, ``--release`` (SIGNOFF PASS), figures recorded
     - +40.2
     - +4.3 (FF)
     - 0 (2 edges at capacity)
     - 0
     - 12,102

   * - route-15, signoff-10
     - release 1.1's RTL, spare cells (da45b11)
     - GDS, ``make signoff`` of the base (SIGNOFF PASS)
     - +35.7
     - +5.3 (FF)
     - 0 (4 edges one track over adjusted capacity)
     - 0
     - 12,258
   * - eco1-1, eco1-2, eco1-3
     - patch in ``eco/``, registered guard
     - ECO route: neighbours moved (243 nets); stopped at a shut-in pin; 149 nets, 0 violations
     - -
     - -
     - -
     - 0
     - 12,258
   * - eco1_frozen, eco1_lt, eco1-s1, eco1-s2
     - ECO of eco1-3
     - frozen 7 of 7, logic and timing pass; eco1-s1 killed when memory ran out; eco1-s2 whole sign-off
     - (see the record)
     - -
     - -
     - -
     - 12,258
   * - handoff-eco-1, record-3, eqtry to eqtry4, eqdiag, eqdiag2, eqbase, netlist-probe-1
     - eco1-3 with eco1-s2's sign-off, and route-15
     - views of the ECO; base figures recorded; ECO proof without a verdict six times, base's routed proof
       EQUIVALENT; four-state netlist run of test=hbm_base
     - +35.7 (record-3)
     - +5.3 (FF)
     - 0
     - 0
     - 12,258
   * - signoff-11, eco1-s3, handoff-4, eco1-r1
     - clean clone of release 1.2 (cd5789b) at 4 threads; route-15 and eco1-3 rebuilt byte for byte
     - ``make signoff`` (base at the release bars SIGNOFF PASS, ECO at the working bars SIGNOFF PASS, ECO proof
       without a verdict), ``make handoff`` (checksums equal to handoff-eco-1), ECO ``--release`` (SIGNOFF PASS)
     - +34.9 (ECO), +35.7 (base)
     - +5.3 (FF)
     - 0
     - 0
     - 12,258
   * - map-eco1
     - route-15's last global route drawn on eco1-3's DEF
     - congestion map (``make congestion-map-eco1``)
     - -
     - -
     - 4 edges one track over the adjusted capacity, none short of tracks
     - -
     - -
   * - release 1.1, release 1.2
     - commits 61560ee and cd5789b
     - released layouts: route-14 (signoff-9, release-2), then eco1-3 on route-15 (signoff-11, eco1-r1)
     - +40.2, then +34.9
     - +4.3, then +5.3 (FF)
     - 0 (2 edges at capacity), then 0 (4 edges one track over adjusted capacity)
     - 0
     - 12,102, then 12,258
   * - src-13a, src-13b
     - sources of both levels with the new bench, before and after the forks were taken out
     - sign-off of the sources: the bench would not build in the sign-off's split build (src-13a); then
       bench, mutants (26 of 30, 18 of 20) and coverage (99.5%) pass at both levels (src-13b)
     - -
     - -
     - -
     - -
     - -
   * - ci-13
     - fresh clone of release 1.3 (4733d0c), empty HOME
     - ``bash .ci/run``: 9 of 9 steps pass, 19 min
     - -
     - -
     - -
     - -
     - -
   * - rel-13 (signoff-12, eco1-s4), handoff-5
     - clean clone of release 1.3 (4733d0c) at 4 threads; route-15 and eco1-3 rebuilt byte for byte
     - ``make signoff`` exits 0 in 134 min: both levels SIGNOFF PASS at the release bars, every own check
       passes, the ECO's three proofs EQUIVALENT, the netlist bench passes at 1 ps and 10 ps; ``make handoff``
       (all 19 checksums equal to handoff-4)
     - +34.9 (ECO), +35.7 (base)
     - +5.3 (FF)
     - 0
     - 0
     - 12,258
   * - eq-open, eq-gates-1 and -2, eq-synth-1, eq-direct-free, eq-direct-2, eq-broken
     - patched RTL of release 1.2's sources, netlist of eco1-3
     - the ECO level's equivalence (the checker's account, the gate-to-gate and synthesis steps, the direct
       proof on copies with free scan data pins, the self-test): no answer at first, then EQUIVALENT in all
       three proofs
     - -
     - -
     - -
     - -
     - -
   * - bench-edges-1
     - bench with clock edges at absolute times and ``test=reset_edge``, routed netlists of both levels
     - ``make bench`` on both levels, ``make netlist-bench`` at 1 ps and 10 ps: every run BENCH PASS
     - -
     - -
     - -
     - -
     - -

Speed grade at 888 ps (``wasat_voq_fast``, the released function laid out anew; area is the target check's
standard-cell area with taps):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow and RTL
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - base-r20
     - the base at 941 ps after the constraints took the period from the environment, 4 threads
     - synthesis to the clock tree, each byte for byte equal to rel-13; route and finish not redone
     - -
     - -
     - -
     - -
     - -
   * - fast-1, slack-1
     - patched RTL at 888 ps, the base's settings, synthesis at the default effort, 8 threads
     - GDS; sign-off of slack and electrical only
     - +21.8
     - +5.1 (FF)
     - 1 edge one track over
     - 0
     - 12,493 (54.50%, at the bound)
   * - try_a, try_c, try_d, try_e, try_f, try_g, try_h, try_j
     - one or two settings changed from fast-1 (runs/speed_grade.rst), 4 threads
     - GDS; the final report's slack only
     - +1.5 to +18.9 (final report)
     - -
     - 1 to 8 edges
     - 0
     - 12,355 to 12,529
   * - try_i, fast-2
     - the grade's settings: synthesis at high effort, density 0.55, setup margin 25 ps, 4 threads
     - GDS; fast-2 byte for byte equal to try_i
     - +28.1 (final report)
     - -
     - 0
     - 0
     - 12,409 (54.32%)
   * - src-fast-1, eq-fast-2, own-fast-2, nb-fast-2
     - fast-2
     - sign-off of the sources, equivalence of the routed netlist, target, clock, scan and four-state checks,
       netlist bench: all pass
     - -
     - -
     - -
     - -
     - -

   * - signoff-fast-2, signoff-fast-3
     - fast-2
     - whole sign-off with ``--record`` (SIGNOFF PASS, 28 passed), then at the release bars (SIGNOFF PASS, 29
       passed)
     - +37.8
     - +4.4 (FF)
     - 0
     - 0
     - 12,272 (sign-off's count)
   * - fast-eco-1
     - fast-2 with signoff-fast-3's parasitics
     - ECO stage: no setup or hold miss; 158 hold pads not used
     - -
     - -
     - -
     - -
     - -
   * - handoff-fast-1
     - fast-2 after signoff-fast-3
     - the grade's views and model check pass, LEF equal to the released one, port latency table
     - -
     - -
     - -
     - -
     - -
   * - ci-3
     - fresh clone of 33d69d1, empty HOME
     - ``bash .ci/run``: 15 of 15 steps pass in 13 min, the three levels side by side (ci-1 and ci-2 were
       stopped: the first to keep memory for signoff-fast-3, the second on a race of two makes over one stamp,
       mended in c8391ea)
     - -
     - -
     - -
     - -
     - -
   * - eco1-slack-r20, handoff-r20
     - the released ECO level (eco1-3) with the constraints that take the period from the environment
     - sign-off of slack alone (PASS), then the released hand-off as a trial: all 19 checksums equal handoff-5
     - +34.9
     - +5.3 (FF)
     - -
     - -
     - -
   * - eco1-s5, handoff-6
     - the released ECO level (eco1-3) with the new constraints
     - whole sign-off at the release bars (SIGNOFF PASS, 30 passed, figures as eco1-s4), then ``make handoff``:
       all 19 checksums equal handoff-5
     - +34.9
     - +5.3 (FF)
     - 0
     - 0
     - 12,258
   * - cc-1
     - clean clone of 56f4534, 4 threads
     - ``make layouts``: base and ECO equal to rel-13, the grade equal to fast-2, byte for byte
     - -
     - -
     - -
     - -
     - -
   * - rel-20a
     - clean clone of bd4f17d, 4 threads
     - ``make signoff``, stopped after 30 min: in ``make layouts`` the base's floorplan step found no
       synthesis database, since the flow's steps ran side by side under the layouts' ``-j 2``; c624263 runs
       them in order
     - -
     - -
     - -
     - -
     - -
   * - rel-20 (signoff-13, eco1-s6, signoff-fast-4), handoff-7, handoff-fast-2
     - clean clone of release 2.0 (c624263) at 4 threads a layout; the three layouts rebuilt byte for byte
     - ``make signoff`` exits 0 in 158 min: all three levels SIGNOFF PASS at the release bars, every own check
       passes, the four proofs EQUIVALENT, the netlist runs pass; ``make handoff`` (19 checksums equal to
       handoff-5) and the grade's hand-off (equal to handoff-fast-1, LEF equal to the released one)
     - +34.9 (ECO), +35.7 (base), +37.8 (grade)
     - +5.3, +5.3, +4.4 (FF)
     - 0
     - 0
     - 12,258 (ECO), 12,272 (grade)
   * - port-latency-rel20
     - the clone of rel-20, after it
     - ``make port-latency-fast``: the released level's reports, then ``doc/port_latency_fast.rst`` byte for
       byte as committed
     - -
     - -
     - -
     - -
     - -
   * - place-fast-2
     - fast-2's placed database
     - ``make fast-place-report`` for the grade's before-and-after table: 571 failing endpoints with ideal
       clocks and a TNS of -16.4 ns, worst on ``u_tail_cache.token_read_pointer``
     - -88.0
     - +24.4 (ideal clocks)
     - -
     - -
     - 11,754
   * - ci-4
     - fresh clone of fa57dac, empty HOME
     - ``bash .ci/run``: 15 of 15 steps pass in 13 min (a first start with the whole environment emptied, not
       only HOME, found no ORFS folder, failed its flow steps and is not counted)
     - -
     - -
     - -
     - -
     - -
   * - bench-r29, unit-core-r29, q48-r29
     - commit of the four-entry refill request queue
     - ``make bench`` and ``make bench-refill-selftest`` (the 40-queue phase at 1,000 cells at both grades, 976
       and 952 with release 2.0's arbiter), the whole-slice unit run, and the workload of a 48-queue build
     - -
     - -
     - -
     - -
     - -
   * - route-16a, eco1-m4, eco1-4a, fast-3a, signoff-14a
     - four-entry refill queue, synthesis at the default effort
     - base and ECO level to GDS, the metal-only guard ECO on the base, the grade to placement, and the base's
       sign-off, stopped: route-16a at 54.50% and eco1-4a at 54.66% utilization, eco1-m4 with 446 failing
       endpoints (TNS -8.5 ns, every one from ``u_queue_state.in_hbm``), fast-3a without a spare flop on pclk
     - +30.4 (route-16a), +33.7 (eco1-4a), -49.3 (eco1-m4)
     - -
     - 3 edges (route-16a), none (eco1-4a)
     - 0
     - 12,493 (route-16a), 12,565 (eco1-4a)
   * - fast-3, cc-21a
     - the same, with the spare-flop fix
     - the grade to GDS at 888 ps (54.38%, SLVT 18.3%); a clean clone rebuilt route-16a, eco1-4a and fast-3
       byte for byte
     - +23.7 (888 ps)
     - -
     - none
     - 0
     - 12,434
   * - route-16, eco1-4
     - synthesis at high effort at every level
     - base and ECO level to GDS: 70,843 and 71,304 synthesized cells, 54.02% and 53.94% utilization
     - +34.0 (base), +29.2 (ECO level)
     - -
     - none (base), 4 edges one track over (ECO level)
     - 0
     - 12,270 (base), 12,233 (ECO level)
   * - ci-5
     - fresh clone of 5ee2958, HOME an empty folder
     - ``bash .ci/run``: 18 of 18 steps pass in 27 min, the ECO level now through placement, its proof and
       early sign-off
     - -
     - -
     - -
     - -
     - -
   * - rel-21 (signoff-14), record-4
     - clean clone of 324458a, then 087a67a
     - ``make signoff``: the three layouts byte for byte as route-16, eco1-4 and fast-3; the base's sign-off
       fails the record alone (cell count and wire length), the run is stopped; ``--record --only
       size,routing`` renews those figures at each level
     - +48.1 (base)
     - +4.7 (base, FF)
     - -
     - 0
     - 12,133 (base, sign-off)
   * - eco1-s7, handoff-8, nb-r21, port-latency-r21
     - working build of 087a67a, on eco1-4
     - the ECO level's whole sign-off at the release bars, SIGNOFF PASS, 29 checks; own checks, proof, hand-off
       (LEF as release 2.0's), netlist runs at 1 and 10 ps, and ``doc/port_latency.rst``
     - +37.2
     - +5.2 (FF)
     - 4 edges one track over
     - 0
     - 12,096 (sign-off)
   * - own-fast-3, eq-fast-3, nb-fast-3, signoff-fast-5, handoff-fast-3
     - working build, on fast-3
     - the grade's own checks (the trunk-tap match fails, 5.9 and 6.1 ps), proof, netlist runs, whole sign-off at the release bars (SIGNOFF PASS), hand-off and LEF comparison
     - +35.9
     - +5.2 (FF)
     - none
     - 0
     - 12,296 (sign-off)
   * - tap-1, tap-2
     - trial flows in an empty build folder of their own; tap-2's is commit 235447f's
     - the trunk's branch buffers matched again by threshold flavour, on the global routes at SS (tap-1) and
       on the extracted routes at both corners (tap-2); tap-2's taps within 3.1, 2.6 and 3.8 ps at FF (own
       clock report), 4.1 and 4.6 ps with the sign-off's extraction (ECO level, grade)
     - +34.0 (base), +32.5 (ECO level), +28.6 (grade, tap-2)
     - +5.5, +5.3, +5.3 (flow)
     - as route-16, eco1-4, fast-3
     - 0
     - -
   * - rel-22 (route-17, eco1-5, fast-4; signoff-15, eco1-s8, signoff-fast-6), handoff-9, handoff-fast-4
     - working build of 235447f
     - ``make signoff``: the three layouts redone from the floorplan on (synthesis unchanged), byte for byte
       as tap-2's; the three whole sign-offs at the release bars (SIGNOFF PASS), every own check, the proofs,
       netlist runs, hand-off and LEF comparison; exit 0 in 171 minutes
     - +48.1 (base), +40.5 (ECO level), +33.4 (grade)
     - +5.4, +5.2, +5.2 (FF)
     - as route-16, eco1-4, fast-3
     - 0
     - 12,133 (base), 12,096 (ECO level), 12,296 (grade, sign-off)
   * - ci-6
     - fresh clone of d63a2bf, HOME an empty folder
     - ``bash .ci/run``: 18 of 18 steps pass in 15 min
     - -
     - -
     - -
     - -
     - -

The record of these runs is `Speed grade at 888 ps`_, and of cc-1, rel-20a and rel-20 `Releases`_.

.. _Speed grade at 888 ps: speed_grade.rst

The record of route-13 to record-2 is `Young-flag change and release 1.1`_, and of mut-5 also `Mutants`_.

.. _Young-flag change and release 1.1: young_flag.rst

.. _Closure at the specification's outline: closure.rst

.. _First full pass: first_pass.rst

The record of route-15 to map-eco1 is `Spare cells and the first ECO`_.

The record of bench-edges-1 and src-13a/b is `Reset edges in the netlist runs`_, of eq-open to eq-broken
`Equivalence of the ECO level`_, and of ci-13, rel-13 and handoff-5 `Releases`_.

.. _Reset edges in the netlist runs: reset_edges.rst

.. _Equivalence of the ECO level: eco_equivalence.rst

.. _Spare cells and the first ECO: spares_eco.rst

The record of bench-r29 to rel-22 is `Refill read rate`_.

.. _Refill read rate: refill_rate.rst

The closed and open items, release notes and clean-clone runs of each release are in `Releases`_.

.. _Releases: releases.rst
