Young-flag change and release 1.1
=================================

Release 1.0 (commit e43ae80) left review item T2 open: a tail write-buffer entry's young flag did not record
which drain request it was young against. We settled it with the pipeline model, found it real, changed the
RTL after freeze, and took the layout again from synthesis on the same outline and trunk plan.

The failing case
----------------

The pipeline model let the drain register a request only once the previous one's reads had all issued, while
the RTL's drain writes into a channel of two requests whenever a queue is eligible and the channel has room.
With the channel modelled as the RTL has it, the model gave a counterexample of 15 cycles (the protocol models
note, section Young bit held by any waiting read). A move's read of a tail bank waits behind forced writes,
the queue's next cell takes that bank as a young entry and completes, and the drain registers the queue's next
move while the first read still waits. The entry stays young past the first read, because the second read
of the same word also holds it, so the second read takes the bank and gets the first cell again. The case
``murphi_young_second`` replays it at the ports. On the RTL of release 1.0 the second ``murphi`` run failed::

    ERROR  1857.063 ns: queue 50 cell 54 differs from byte 0: got 803f6e14..., expected 17be3a8a...
    BENCH FAIL: 2 errors

Random traffic had not produced it: the first read must wait for a forced write while the same queue
completes a cell in the same bank and wins the drain again, and the loads of the banks must make that bank
the least loaded. The case lines them up in the 28th round of its beat order.

Commit d344615 keeps one young bit per entry of the request channel. A bit is set for each request whose read
of the word waits when the entry is written, and clears in the cycle after that read issues. A request
registered after the entry is not among them, so it takes the entry. The plan lists the change after freeze
with the case as its reason. ``make bench-age-selftest`` now also builds a copy with the old rule, and the case
fails on it with the same error. Every bench run passes on the new RTL. The pipeline model with the bit per
request passes (444,799 states, 246 s at 4 threads, liveness included), and with ``SEEDED_BUG_pipeline=4``,
the old rule, it fails on the assertion "drain read skips an older write of its word" (both rerun here after
the model was finished). The model holds queue 0 to two cells so that it stays under five minutes, as the
protocol models note says.

Layout (route-13, route-14)
---------------------------

Synthesis gave 75,658 cells against 76,019, with 8 more registers (the second young bit of each entry). The
floorplan derives its core from the netlist, and the smaller netlist gave a core of 261.85 um instead of
261.95 um. Since the outline went to chip integration with release 1.0, commit 89e9155 holds the core at
4,851 sites by 647 rows and prints the derived size beside it. Pins, grid, SRAM places and the trunk plan are
unchanged, and so is the LEF abstract (same checksum).

Route-13 ended global routing with 2 gcell edges over their adjusted capacity (both with free tracks) and
left 74 violations after the detailed router's eight rounds, 43 of them shorts on M6, all at the corner where
the pin edges of tail banks 2 and 3 meet (x 81 to 84 um, y 125 to 134 um). The router reported that its count
no longer fell and that a further call could go on from its wires (its own lines are in
tools/excerpts/route-14-detailed-route.txt). The final report then stopped on the shorts in extraction. A second call of the router on route-13's routed
database closed them in 22 s. Commit 1613aa1 makes that a step of the flow: after the first call the route
step counts the violations in the router's report, calls it once more if there are any, and fails if any
are left. Route-14 is the same flow with it: the second call took the 74 to 0, and the congestion map shows
two gcell edges at capacity and none over.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (release 1.0)
     - route-14
   * - Synthesized cells
     - 76,019
     - 75,658
   * - Setup, func at SS (sign-off)
     - +45.8 ps
     - +40.2 ps
   * - Hold at FF, both modes (sign-off)
     - +4.9 ps
     - +4.3 ps
   * - Hold at SS and TT, both modes
     - +18.1, +10.0 ps
     - +17.1, +10.2 ps
   * - Cell area (sign-off)
     - 12,208 um2
     - 12,102 um2
   * - Utilization (target check)
     - 54.18%
     - 53.95%
   * - Static drop, VDD and VSS
     - 0.87%, 0.84%
     - 0.88%, 0.89%
   * - Power
     - 74.8 mW
     - 74.6 mW
   * - Wire length
     - 1.111 m
     - 1.105 m
   * - Insertion, skew at SS (clock report)
     - 294.2, 26.9 ps
     - 273.6, 17.7 ps
   * - Insertion, skew at FF
     - 199.0, 29.9 ps
     - 180.9, 16.4 ps

Run quick-4 (``--only slack,electrical`` on route-14) passed, and then signoff-8, the whole sign-off on the
same build folder, gave SIGNOFF PASS (29 passed, 5 not applicable) in 3,523 s, with the own checks passing on
the same database. Its mutant check drew a different set: the RTL edit added one mutant that the draw sets
aside by rule, which moved the draw by one place. Survivor 32 of release 1.0 (``entry_full[2]`` stuck at 0) is
no longer drawn, and nothing was done to the design or the draw for that.

.. list-table::
   :header-rows: 1

   * - Run
     - Both benches, all modules (bar 26)
     - Main bench alone, all modules
     - Control logic (bar 14)
     - Survivors
   * - release-1 (RTL of release 1.0)
     - 28 of 30
     - 25 of 30
     - 18 of 20
     - 26, 32 (all); 104, 106 (control); 10, 13, 14 with the main bench alone
   * - signoff-8 (RTL d344615)
     - 29 of 30
     - 26 of 30
     - 18 of 20
     - 27 (all, ``read_burst_match``); 104, 106 (control); 10, 13, 14 with the main bench alone

Repeat of release 1.0 at 4 threads (repeat-1)
---------------------------------------------

Before the change, ``make signoff`` with no options (4 threads, the make files' default) on a clean clone of
commit 5d85c29, the RTL and flow of release 1.0 with patience 7, rebuilt the design and gave SIGNOFF PASS
(29 passed, the lock check included, since the locked limits stood beside the clone) in 4,210 s from the
first synthesis step to the last own check. Its synthesized netlist, DEF, netlist and GDS equal those of
signoff-7, which was built at 8 threads, byte for byte, so the layout does not depend on the thread count.
``make handoff`` on that clone (handoff-1r) then gave every checksum of handoff-1, built on another clone
at 8 threads, except the SPEF's. The SPEF now leaves with an empty header date (commit 02e028b), and the copy
of handoff-1's SPEF with its date cleared the same way has the new checksum (578278e5488459f1).

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Patience
     - Sign-off command (s)
     - Mutant check (s)
   * - signoff-7
     - 8
     - 1
     - 3,381 (longest check)
     - 922
   * - release-1
     - 8 (flow), sign-off alone
     - 1
     - about 3,660
     - 1,165
   * - repeat-1
     - 4
     - 7
     - 3,781 (longest check)
     - 1,034
   * - signoff-8
     - 8 (flow), sign-off alone
     - 7
     - 3,523
     - 868
   * - signoff-9
     - 4
     - 7
     - 3,035 (of 3,333 for the whole ``make signoff``)
     - 754

The whole sign-off's time is set by the constraint checks, which run single-threaded for 50 to 63 minutes
whatever the patience. The proofs of the mutant check kept their CPU limits at patience 7 (runs/mutants.rst,
run mut-5), so patience changed no run time that we could see.

Release 1.1 (signoff-9, handoff-3, release-2)
---------------------------------------------

Release 1.1 is commit 61560ee. ``make signoff`` with no options (4 threads) on a clean clone of it, with an
empty build folder and the locked limits beside it, rebuilt the design from the RTL and gave SIGNOFF PASS
(29 passed, the lock check included, 5 not applicable) in 3,333 s from the first synthesis step to the last
own check (runs/excerpts/signoff-9.txt). The own checks passed (runs/excerpts/own-checks-signoff-9.txt, and
the clock reports clock-report-SS.txt and clock-report-FF.txt). Its synthesized netlist, DEF, netlist and GDS
equal route-14's, built at 8 threads, byte for byte, and every figure of the sign-off equals signoff-8's. The
record check passed against the figures of signoff-7 (all within 2%).

``make handoff`` on the same clone (handoff-3, 4 threads, 63 s) gave every view, and all nineteen checksums
equal those of handoff-2, built from route-14 and signoff-8 at 8 threads. The model check agreed with the
sign-off's worst port slacks within 3.8 ps at every interface (the APB inputs' hold in shift mode at SS), and
the LEF abstract is the one of release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 digits)
   * - wasat_voq.gds
     - 151,852,438
     - d6674d1d4ab7b763
   * - wasat_voq.lef
     - 258,279
     - 75203d26b820a214
   * - wasat_voq.v
     - 17,133,392
     - 0dba77ea6b7ae3fe
   * - wasat_voq.pg.v
     - 22,856,288
     - 04cbdf1c62efff44
   * - wasat_voq_ss.spef, _tt.spef, _ff.spef (equal)
     - 206,121,895
     - b2e3998e66679c04
   * - wasat_voq_func_ss.lib, _tt.lib, _ff.lib
     - 3,150,148, 3,084,378, 3,107,095
     - f19a349b4e88cf5f, 9cae8f89812307da, b0d9aeebff78b20f
   * - wasat_voq_shift_ss.lib, _tt.lib, _ff.lib
     - 3,231,655, 3,289,845, 3,239,826
     - 0eb985433423be44, 6cdc7d48d654d8f5, 92f61505dbc9f4f0
   * - wasat_voq_func_ss.sdc, _tt.sdc, _ff.sdc
     - 389,814, 389,814, 388,631
     - 824d40242d3e6c57, 708abd8d2c3be553, e551a9553d888cfd
   * - wasat_voq_shift_ss.sdc, _tt.sdc, _ff.sdc
     - 391,857, 391,857, 391,857
     - 027679af76453271, 55e0e5603b1c6ee5, 2c095c0a6b485d1e

CI (``bash .ci/run`` with an empty HOME) passed all seven steps on a fresh clone of 61560ee in 528 s.

``signoff run signoff/wasat_voq.toml --release`` on the same clone, after the hand-off (release-2, 2,941 s),
gave SIGNOFF PASS at the release bars: 29 passed and 5 not applicable (runs/excerpts/release-2.txt). The
mutant check, with the main bench alone, caught 26 of 30 over all modules and 18 of 20 in control logic,
with the survivors listed in runs/mutants.rst. Every other check and figure equals signoff-9's.

The figures of runs/signoff.csv were then renewed on the same clone (record-2, ``--record`` with the checks
bench, size, placement, routing, slack and power, since the sign-off refuses ``--record`` with
``--release``). Those checks' figures now equal signoff-9's. The figures of the constraint checks were not
renewed: ``timed_endpoints`` stays at signoff-7's 52,111 against the 52,143 of signoff-9 (the eight new
registers), within the record's 2%, and the exceptions and excepted endpoints are unchanged.
