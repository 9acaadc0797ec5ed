Releases
========

We name a release by its commit, and nothing depends on a tag. A release is judged at the release bars,
where nothing may be open and the mutant check counts the main bench alone, on a clean clone of its commit
with an empty build folder, and its hand-off views are built on that clone.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Released layout
     - Sign-off at the release bars
     - Hand-off views
   * - 1.0
     - e43ae80
     - route-12
     - not signed off as a release: release-1, on the clone of signoff-7, failed the mutant check alone
       (main bench 25 of 30)
     - handoff-1
   * - 1.1
     - 61560ee
     - route-14
     - signoff-9 and release-2, SIGNOFF PASS
     - handoff-2, handoff-3
   * - 1.2
     - cd5789b
     - ECO level eco1: eco1-3 on the base route-15
     - signoff-11 (base) and eco1-r1 (ECO), SIGNOFF PASS
     - handoff-4
   * - 1.3
     - 4733d0c
     - as release 1.2
     - signoff-12 (base) and eco1-s4 (ECO), SIGNOFF PASS, both in one ``make signoff`` that exits 0
     - handoff-5
   * - 2.0
     - c624263
     - as release 1.2, and the grade ``wasat_voq_fast``: fast-2
     - signoff-13 (base), eco1-s6 (ECO) and signoff-fast-4 (grade), SIGNOFF PASS, all three in one ``make
       signoff`` that exits 0 (rel-20)
     - the released level: handoff-7 (checksums equal handoff-5); the grade: handoff-fast-2 (checksums
       equal handoff-fast-1)

Trunk match after routing, commit 235447f (not released)
---------------------------------------------------------

Commit 235447f adds a last step to the route stage that matches the four clock-trunk taps again on the
extracted routes, by threshold flavour of the branch buffers (runs/refill_rate.rst, Trunk match after
routing). It is not named a release, since its ``make signoff`` ran in the working build and not on a clean
clone.

- rel-22: ``make signoff`` in the working build of 235447f. Synthesis was unchanged and every later stage was
  redone; the three layouts (route-17, eco1-5, fast-4) equal those of tap-2, a build of the same flow in an
  empty folder of its own, byte for byte (DEF, GDS and netlist). signoff-15 (base), eco1-s8 (ECO level) and
  signoff-fast-6 (grade) pass at the release bars with 29 checks each, and every own check, the two proofs,
  the netlist runs at 1 and 10 ps, handoff-9 (LEF as release 2.0's) and handoff-fast-4 with ``make
  lef-compare`` pass. ``make signoff`` exits 0, after 171 minutes.

- ci-6: ``bash .ci/run`` on a fresh clone of d63a2bf with HOME an empty folder, 18 of 18 steps in 15 minutes.

The lines of the sign-offs are in runs/excerpts/ (signoff-15.txt, eco1-s8.txt and signoff-fast-6.txt), and the
own checks, netlist runs and hand-off in own-checks-r22.txt.

Refill mend, commit 324458a (not released)
-------------------------------------------

Commit 324458a lets the refill arbiter issue a read every cycle (runs/refill_rate.rst), lays every level out
anew from its own synthesis at high effort, and makes the ECO level its patched sources laid out by the base's
flow. It is not named a release: the base has no whole passing sign-off after the record was renewed, and the
grade misses the trunk-tap match of its clock report.

- rel-21: ``make signoff`` on a clean clone of 324458a with an empty build folder, 4 threads a layout, the
  three layouts side by side. They equal the working build's byte for byte (synthesis, DEF, GDS and netlist of
  route-16, eco1-4 and fast-3). The base's sign-off (signoff-14) passed 28 checks and failed the record alone,
  since synthesis at high effort had moved the recorded cell count and wire length; the base's own checks
  passed. The run was stopped in the ECO level's sign-off, whose recorded wire length had moved by 2.4%.
- record-4 (commit 087a67a): ``--record --only size,routing`` at each level renewed those two figures.
- eco1-s7: the ECO level's whole sign-off at the release bars in the working build, SIGNOFF PASS, with its own
  checks and proof passing; handoff-8 built the released views (LEF as release 2.0's), and the netlist runs
  passed on the base's and the ECO level's netlists.
- signoff-fast-5: the grade's whole sign-off at the release bars in the working build, SIGNOFF PASS; its own
  clock report fails the trunk-tap match (5.9 and 6.1 ps against 5 ps, own-fast-3), and its proof (eq-fast-3),
  netlist runs (nb-fast-3) and hand-off (handoff-fast-3) pass.
- ci-5: ``bash .ci/run`` on a fresh clone of 5ee2958 with HOME an empty folder, 18 of 18 steps in 27 minutes.

The lines of the sign-offs are in runs/excerpts/ (signoff-14.txt, eco1-s7.txt and signoff-fast-5.txt), and the own
checks, netlist runs and hand-off in own-checks-r21.txt.

Release 2.0
-----------

Release 2.0 is commit c624263. It adds the 1.125 GHz grade ``wasat_voq_fast``, the released function laid out
anew at 888 ps on the released outline (runs/speed_grade.rst). The released levels are unchanged: their
constraints take the period from the environment and read the same at 941 ps, and their layouts are release
1.3's byte for byte.

Reproduction on a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cloned c624263 with an empty build folder and ran ``make signoff`` with no options (4 threads a layout,
the released chain and the grade side by side), in 158 minutes with exit status 0 (run rel-20). The three
layouts were written within 6 minutes; the three sign-offs then ran one at a time.

- The rebuilt layouts equal the working build byte for byte: the base's and the ECO level's synthesis, DEF,
  GDS and netlist equal release 1.3's (rel-13), and the grade's equal fast-2's.
- The base gives SIGNOFF PASS at the release bars (run signoff-13), 29 checks passed and 5 not applicable,
  with setup +35.7 ps and hold +5.3 ps: the figures of signoff-12, now under the constraints that take the
  period from the environment.
- The ECO level gives SIGNOFF PASS at the release bars (run eco1-s6), 30 checks passed, with every figure as
  eco1-s4 and eco1-s5 (setup +34.9 ps, hold +5.3 ps, 74.8 mW).
- The grade gives SIGNOFF PASS at the release bars (run signoff-fast-4), 29 checks passed, with every figure
  as signoff-fast-2 and -3 (setup +37.8 ps, hold +4.4 ps, 77.8 mW, 845 beats, 1,000 cells, hits in 4 cycles).
- The own checks pass at all three levels: targets, the clock report at SS and FF, the scan shift and the
  four-state runs; the ECO level's three equivalence proofs and the grade's proof are EQUIVALENT.
- ``make netlist-bench`` passes the reset runs on both released netlists and ``test=hbm_base`` on the ECO's,
  at 1 ps and at a forced 10 ps, and ``make netlist-bench-fast`` passes the same runs on the grade's.
- ``make handoff`` (run handoff-7) repeats all 19 of release 1.3's checksums (handoff-5), and its model
  checks pass. The grade's hand-off (run handoff-fast-2) gives the same 19 checksums as handoff-fast-1, its
  model checks pass, and ``make lef-compare`` finds its LEF abstract equal to the released one (1,272 pins,
  1,306 obstruction rectangles).

``make signoff`` does not make the per-port clock latency tables. On the same clone after rel-20, ``make
port-latency-fast LATENCY_RUN=signoff-fast-3`` (run port-latency-rel20, 51 s) made the released level's
reports first and then wrote ``doc/port_latency_fast.rst`` byte for byte as committed.

The lines of the three sign-offs are in runs/excerpts/ (signoff-13.txt, eco1-s6.txt and signoff-fast-4.txt),
and the own checks, proofs, netlist runs and hand-offs, with the comparisons made after the run, in
own-checks-rel-20.txt.

Runs on the way
~~~~~~~~~~~~~~~

- cc-1: ``make layouts`` on a clean clone of 56f4534 at 4 threads. The base's and the ECO level's synthesis,
  DEF, GDS and netlist equal release 1.3's (rel-13) byte for byte, and the grade's equal fast-2's. The first
  call on that clone stopped at once, because the ECO's stamp needs the base's final database, which nothing
  had built yet; commit 56f4534 builds the base first, and the second call passed.
- signoff-fast-2 (``--record``) and signoff-fast-3 (``--release``) on fast-2 in the working checkout.
- The grade's own checks, equivalence, netlist runs and early sign-off (own-fast-2, eq-fast-2, nb-fast-2,
  early-fast-2), and its hand-off (handoff-fast-1).
- ci-3: ``bash .ci/run`` on a fresh clone of 33d69d1 with an empty HOME, 15 of 15 steps in 13 minutes.

- eco1-slack-r20 and handoff-r20: the ECO level's slack alone with the new constraints (setup +34.9 ps, hold
  +5.3 ps, release 1.3's figures), then ``make handoff-views`` of the released level as a trial on it. All 19
  checksums equal release 1.3's handoff-5.

- eco1-s5: the ECO level's whole sign-off at the release bars with the new constraints, SIGNOFF PASS with 30
  checks passed and every figure as in release 1.3 (setup +34.9 ps, hold +5.3 ps, 74.8 mW). handoff-6: ``make
  handoff`` after it, all 19 checksums equal handoff-5.

- rel-20a: ``make signoff`` on a clean clone of bd4f17d, stopped after 30 minutes. Its first part,
  ``make layouts``, failed: the base's floorplan stage stopped at once, since the synthesis database that it
  reads did not exist yet. The flow's stage targets name their steps as goals of one make, and under
  the ``-j 2`` with which ``make layouts`` builds the released chain and the grade side by side, the inherited
  job slots let the floorplan step start before the step that writes that database. cc-1 had passed the same
  logic by the order in which the slots fell. c624263 calls the flow with ``-j1``, so that each stage's
  steps run in order, and changes no stage's input. A make of two goals under an inherited ``-j 3`` showed
  the second goal running before the first without ``-j1`` and after it with.

The base's whole sign-off, which had not run again before rel-20, runs in it (signoff-13).

Release 1.3
-----------

Release 1.3 is commit 4733d0c. It changes no RTL, constraint or layout step, so the released layout is
release 1.2's (eco1-3 on the base route-15). It closes the two items that kept ``make signoff`` from ending
clean in release 1.2: the ECO level's own equivalence proof, which had no verdict, and the four-state
netlist runs' ``ready high at edge 2 of core reset``. The runs are recorded in `Equivalence of the ECO level
<eco_equivalence.rst>`_ and `Reset edges in the netlist runs <reset_edges.rst>`_.

Reproduction on a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cloned 4733d0c with an empty build folder and ran ``make signoff`` with no options (4 threads), in
134 minutes with exit status 0 (run rel-13). It rebuilt both levels byte for byte equal to the
working build of the same commit: the base's DEF, GDS and netlist (route-15) and the ECO's (eco1-3).

- The base gives SIGNOFF PASS at the release bars (run signoff-12): 29 checks passed and 5 not applicable,
  in 3,439 s. The main bench alone catches 26 of 30 mutants and 18 of 20 in control logic.
- The ECO level gives SIGNOFF PASS at the release bars (run eco1-s4): 30 checks passed, the frozen check among them with
  no cell added, removed, moved or resized, and 4 not applicable, in 3,581 s. Setup is +34.9 ps at SS and
  hold +5.3 ps at FF, as in release 1.2, and the main bench alone again catches 26 of 30 and 18 of 20.
- The own checks pass at both levels: targets, the clock report at SS and FF, the scan shift and the
  four-state simulation, and at the ECO level the three equivalence proofs (all EQUIVALENT).
- ``make netlist-bench`` passes the reset runs on both routed netlists and ``test=hbm_base`` on the ECO's,
  at 1 ps and at a forced 10 ps.

``make handoff`` on the same clone (run handoff-5) built every view from the ECO level's signed-off database
in 87 s. All 19 checksums equal release 1.2's (handoff-4), and the model checks of both modes pass.

CI (``bash .ci/run`` with an empty HOME) passed all 9 steps on a fresh clone of 4733d0c in 19 minutes (run
ci-13). The lines of the two sign-offs, the own checks and the hand-off are in runs/excerpts/ (signoff-12.txt,
own-checks-signoff-12.txt, eco1-s4.txt, own-checks-eco1-s4.txt and handoff-5.txt).

Closed
~~~~~~

- The ECO level's equivalence. A directed bench case reads every register after a refused ``HBM_BASE``
  write and compares every bit with the model, on the patched RTL and the ECO's netlist. The checker's own
  account of the release 1.2 proof proves all 49,604 goals under its lemmas, and names the spare flops and
  the lockup latch, which feed scan data pins, as storage outside every relation. With every scan data pin
  joined to a free input in proof copies, the routed netlist is EQUIVALENT to the patched synthesis
  register by register, that synthesis to the patched RTL, and the routed netlist directly to the patched
  RTL. ``make equivalence-eco1`` runs all three, and its self-test fails a copy with one gate changed.
- The netlist runs' reset failure was the bench's. At the cell models' 10 ps step, which the bench files
  inherited, its clock ran at 940 ps and drifted 1 ps a cycle from the nominal phase that placed the
  resets, so a core reset fell on a clock edge. Clock edges are now placed at absolute times, resets are
  kept 50 ps from the actual edges, and each reset edge is measured against them. The interface note gives
  each core port for a reset that falls at a clock edge, counted from edge R, the first edge at which every
  register sees it, and ``test=reset_edge`` checks it on the RTL and both routed netlists. No design fault
  was found, and no RTL changed.
- The bench has no ``fork ... join`` any more. The sign-off's split build of the bench had put a fork's join
  counter and its use into two functions (run src-13a).
- The README is short, the histories are in this record, and the congestion map is drawn on the released
  layout (run map-eco1).

Open
~~~~

- Route-15's last global route leaves four gcell edges one track over the router's adjusted capacity, none
  short of free tracks. Detailed routing has no violations, and the sign-off's routing checks pass.
- Every netlist run is zero-delay, so edge R - 1 of the interface note, where a reset that falls within one
  period of an edge may reach only some registers, rests on the reset path's 941 ps bound and is not
  simulated. A reset release near a clock edge and ``presetn`` near a ``pclk`` edge are not tried. The
  clock-gating bench keeps the old clock generator, and runs only in Verilator at 1 ps.
- ``test=reset_edge`` shares a bench run with ``test=resets``, because the ECO level's bench already has the
  twelve runs that the sign-off allows.
- Why the equivalence checker's relation search fails when scan data pins rest on the ECO netlist's spare
  flops, and not on the base's, which are wired the same way, is not known.
- From earlier releases: the ECO's route touched 12 nets beyond those of the change, the mutant survivors
  27, 104 and 106, and the design is over the planned 50,000 cells.

Process slips
~~~~~~~~~~~~~

- The first sign-off of the sources with the new bench (src-13a) failed to build it, which a run of the
  project's own bench target had not shown, since that target does not split functions.


Release 1.2
-----------

Release 1.2 adds 42 clusters of spare cells to the base layout and makes the ``HBM_BASE`` write guard on
them as a metal-only ECO, the level ``wasat_voq_eco1``. The plan (section Spare cells) derives the spares,
and the interface note (section HBM base writes) specifies the guard. The released layout is the ECO
level's. Commits after cd5789b change documents and run records, and two build files: 7a14e7c passes the
release option to the ECO's sign-off, and a later commit adds the make target of the ECO level's
congestion map. The runs are recorded in `Spare cells and the first ECO <spares_eco.rst>`_.

Reproduction on a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cloned cd5789b with an empty build folder and ran ``make signoff`` with no options (4 threads). It
rebuilt the base byte for byte equal to route-15 and the ECO equal to eco1-3, and judged both levels:

- The base gives SIGNOFF PASS at the release bars (``signoff run ... --release``, run signoff-11), with 29
  checks passed and 5 not applicable.
- The ECO level's call in that commit missed the release option, so ``make signoff`` judged it at the
  working bars only: SIGNOFF PASS (run eco1-s3), 30 passed with the frozen check among them and 4 not
  applicable.
- The ECO level's release run was then made by hand on the same clone (run eco1-r1): SIGNOFF PASS at the
  release bars, 30 passed and 4 not applicable, in 3,279 s. Commit 7a14e7c passes the option to the ECO's
  call as well, and was not run again on a clean clone.
- The own checks pass at both levels, apart from the project's own equivalence proof of the ECO's netlist,
  which ends without a verdict. ``make signoff`` therefore exits with an error, after 133 minutes in all.

``make handoff`` on the same clone (run handoff-4) built every view from the ECO's signed-off database,
and every checksum equals that of the trial build (handoff-eco-1). The figures of the release are the ECO
level's (runs eco1-s3 and eco1-r1), with the base's (run signoff-11) where they differ.

Closed
~~~~~~

- Spare cells in the base (``flow/spares.tcl``): 42 clusters, counted by kind and region in the floorplan
  check, which fails on a missing cluster (``make check-floorplan-selftest``). The base was laid out again
  from the same synthesis on the same outline and trunk plan (route-15). The sign-off's equivalence and RTL
  checks, and the project's own proof of the placed netlist (EQUIVALENT), show that the spares change no
  function. The same proof job on the base's routed netlist (run eqbase) gives EQUIVALENT too.
- The guard as a change of the specification, reviewed like the plan: eight findings, G1 to G8, in the
  design review. The RTL, reference model and bench changes are one patch, ``eco/hbm_base_guard.patch``,
  which ``make eco1-sources`` applies to a copy. The new bench run ``test=hbm_base`` passes on the patched
  RTL and fails on the base RTL (four of its cases), and the sign-off's gate-level runs pass it on the ECO's
  routed netlist from four start states.
- The ECO (``make eco1``): 45 spare gates and one spare flop, no other cell. The frozen check passes (ports,
  placement, base layers, pins, pin order, outline, clock tree), with no cell added, removed, moved or
  resized.
- Both levels pass the sign-off at the release bars on a clean clone of the release commit (signoff-11,
  eco1-r1), and the clone rebuilt route-15 and eco1-3 byte for byte. From 7a14e7c ``make signoff`` runs
  both levels at those bars.
- ``make handoff`` builds the views from the ECO's signed-off database (handoff-4 on the clone, checksums
  equal to handoff-eco-1). The integration notes, the port latency table and runs/signoff.csv give the
  released layout's figures.
- ``patience`` is 1 at both levels, the value that a whole run needs, with the reason in the configuration.

Open
~~~~

- The project's own equivalence proof of the ECO's routed netlist (``make equivalence-eco1``) ends without
  a verdict, so ``make signoff`` exits with an error although both sign-offs pass. The proof pairs the
  guard's spare flop by its register name on a copy of the netlist, and still leaves 15 bits of the APB
  bridge's read data unrelated, with either synthesis or both as hints (six attempts). The same job proves
  the base's routed netlist in 27 s. The sign-off's own RTL check proves every next-state function of the
  ECO netlist equal to the patched RTL.
- A four-state netlist simulation of the main bench (no timing) reports ``ready high at edge 2 of core
  reset`` on both levels' netlists, in ``test=resets`` and ``test=hbm_base``, and not on the RTL. In that
  run the core reset falls within 10 ps of a ``clk_core`` edge, although the bench's edge clearance should
  keep it 50 ps away. The guard's cases themselves pass there. The cause in the bench is not found.
- The ECO's route touched 12 nets beyond those of the change, so "only the touched nets" holds with that
  exception. Every signal layer M1 to M7 carries some of the new wiring.
- The ECO's own global route wrote no congestion report, so the congestion map of the released layout
  (run map-eco1) is route-15's last global route drawn on the ECO's DEF. It shows four gcell edges one
  track over the router's adjusted capacity, none short of free tracks.
- From release 1.1: the mutant proofs, and the design over the planned 50,000 cells (below).

Process slips
~~~~~~~~~~~~~

- eco1-s1 was killed when memory ran out, because partial runs and an equivalence proof ran beside it.
  eco1-s2 repeated it alone and passed.
- The release commit's ``make signoff`` did not pass the release option to the ECO's sign-off. The
  by-hand run eco1-r1 and commit 7a14e7c make up for it.
- A dry run of make (``make -n signoff-eco1``) still ran the ECO's sign-off in the working checkout,
  because make runs recipes that call make. It was stopped after 37 minutes and nothing of it was used.

Release 1.1
-----------

Release 1.1 is commit 61560ee. It replaces release 1.0 (commit e43ae80), which was not signed off as a
release. At the release bars the main bench alone catches 26 of the 30 mutants drawn over all modules (bar
26) and 18 of 20 in control logic (bar 14). Release 1.0 missed that bar at 25. The bar is met here because
the RTL change for T2 moved the draw by one place, so that one of release 1.0's survivors is no longer
drawn, and not because a test improved (`Mutants on the trial netlist <mutants.rst>`_). The records of
signoff-9, handoff-3 and release-2 are in `Young-flag change and release 1.1 <young_flag.rst>`_ and in
runs/excerpts/.

Release 1.1's hand-off views were built from its signed-off routed design into ``build/wasat_voq/handoff``
(integration notes, section Views). ``make handoff-base`` builds the base's views now. They are the merged
GDS, the LEF abstract, a Liberty timing model of each mode at SS, TT and FF, the SDC of each mode and
corner, the netlist with and without supply pins, the SPEF of each corner and a checksum list. None of them
is committed. Every view, the SPEF included, is written so that a rebuild gives the same bytes. The views
were built twice from the release's layout, on the working build at 8 threads (run handoff-2) and on the
clean clone of signoff-9 at 4 threads (run handoff-3), and all nineteen checksums agree. The model check
agrees with the sign-off's port slacks within 3.8 ps at every interface at SS and FF in both modes
(runs/excerpts/handoff-signoff-9.txt).

Closed
~~~~~~

- The specification (plan), the interface note, the integration notes (then at route-14) and the design
  review's table.
- Review item T2. The pipeline model, given the drain's two-entry request channel as the RTL has it, gave
  a 15-cycle counterexample in which a second drain request of one queue and bank skipped the young entry
  that held its cell. Its replay at the ports (``murphi_young_second``) delivered a cell twice on the RTL of
  release 1.0. Commit d344615 keeps a young bit for each request of the channel, and the case now passes.
- Both protocol models pass under ``make model`` (message model 1,341,486 states in 39 s, pipeline model
  444,799 states in 246 s at 4 threads), and each of eight seeded faults gives a counterexample.
- All eleven bench runs pass in the sign-off's bench check, including the replay of the protocol-model
  counterexamples and the directed cases of the tail age rule, whose three faulted copies the bench catches
  (``make bench-age-selftest``). A second bench watches the regional clock gates (testbench note, section
  Clock-gating testbench).
- Coverage of the RTL is 99.2% of lines and 99.2% of branches by the main bench alone, and CI runs that
  check.
- The outline is the one handed off with release 1.0: core 261.95 x 174.69 um, die 268.43 x 179.01 um. The
  floorplan holds it and prints the core that the netlist would derive (261.85 um wide for this netlist).
  The target check holds utilization to 53.5% to 54.5% and fails on a core 1.4% larger each way
  (``make check-targets-selftest``).
- The placed netlist is proved equal to the RTL with no undefined value or power-up state let off (mode
  twoway from both resets, x of the RTL free, unset registers fixed). Registers are compared free rather
  than paired, because the scan lockup latch has no partner in the RTL, and ``scan_en`` is held low
  (Tools note, section Notes).
- 24 scan chains of 485 or 486 flops, stitched by location. The scan shift simulation of the routed
  netlist passes and fails on a cut chain.
- Clock trunk, SRAM branches and leaf trees: every clock report target passes at SS and FF. The full
  reports of the release's database are in runs/excerpts/.
- The four-state simulation, the target checks, the clock report, the placement check and the floorplan
  check pass, and each fails on its broken input (``make four-state-selftest``, ``check-targets-selftest``,
  ``clock-report-selftest``, ``ci-place-selftest``, ``check-floorplan-selftest``).
- The layout does not depend on the thread count: release 1.0 rebuilt at 4 threads (run repeat-1) equals
  its build at 8 byte for byte, and so does route-14 (8 threads) against signoff-9 (4 threads).
- ``make eco`` repairs setup and hold of both modes on the routed database. It was tried once (run table),
  and the signed-off layout did not need it.

Open
~~~~

- The mutant proofs. Survivors with both benches are ``read_burst_match`` stuck at 0 (all modules), and
  the head entry's pending flag in the tail cache and the lookup release of a waiting count (control
  logic). With the main bench alone, three mutants that keep a regional clock gate open survive as well.
  None of them changes an output under legal inputs, and the sign-off's proofs of the first three end
  undecided at their CPU limits of 20 s and 34 s. Release 1.1's configuration set ``patience = 7``,
  reckoned so that these proofs would get seven times their limits within a whole run's time, but in run
  mut-5 the proof commands kept the same limits, so release 1.2 sets it back to 1. That is the command's
  behaviour as seen here, and it is not worked round. No 'tool:' row stands in signoff/pending for it,
  because the mutant check passes in every run and the command wants no row under a passing check.
- The release's mutant bar is met on a draw that the RTL change moved. The change for T2 added a mutant
  that the draw sets aside by rule, and the draw shifted by one place: survivor 32 of release 1.0
  (``entry_full[2]`` stuck at 0 in the refill) is no longer drawn, and the main bench still does not reach
  it. Nothing was done to the design, the draw or its seed to remove a mutant.
- The pipeline model reaches five minutes only with queue 0 held to two cells (protocol models note).
  Without that limit it passes in 1,049 s, outside the project's five-minute rule.
- The design is well over the planned 50,000 cells. A synthesis with ``NUM_QUEUES`` at 48 gives 65,363
  cells against 72,349 at 64, but at 48 the workload returns 995 cells per 1,000 cycles: a queue's read
  then has 3 x 48 = 144 cycles, and the loaded HBM return port stretches reads to 122. The requirement
  keeps the throughput unchanged across the accepted range, so the build stays at 64 and the planned size
  is corrected to the measured one in the plan.
