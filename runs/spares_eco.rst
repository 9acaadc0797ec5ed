Spare cells and the first ECO
=============================

Release 1.2 puts spare cells into the base layout and then makes the ``HBM_BASE`` write guard as a
metal-only ECO on them. All runs here used the RTL of release 1.1 for the base and the patch in ``eco/`` for
the ECO, on one build folder at 8 threads for the base flow and 4 for the ECO.

Base with spare cells (route-15, signoff-10)
--------------------------------------------

``flow/spares.tcl`` first stopped the placement stage twice: once on a grid square with no scan flop in it
(the corner square at the south-west), which now takes the nearest flop's region, and once because the tie
nets were made dont_touch before the spare flops' data pins were connected to them. The third call placed 42
clusters of 18 cells (95.5 um2), and the flow went on to GDS in 3.5 minutes. The floorplan check counted the
clusters by kind and region and failed, as it must, on a copy without the first cluster (``missing cluster at
grid points: {0 0}``).

signoff-10 ran ``make signoff`` of the base alone (4 threads, 3,102 s): SIGNOFF PASS, 29 passed and 5 N/A,
and the own checks passed. Against signoff-9 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-10
   * - Setup slack, worst mode and corner (ps)
     - +40.2
     - +35.7
   * - Hold slack (ps)
     - +4.3
     - +5.3
   * - Cell area (um2)
     - 12,102
     - 12,258
   * - Utilization (own check)
     - 53.95%
     - 54.29%
   * - Power (mW)
     - 74.6
     - 74.8
   * - Timed endpoints
     - 52,143
     - 52,311
   * - Insertion at SS, skew (own clock report)
     - 273.6, 17.7 ps
     - see the excerpt
   * - Scan chains
     - 24 of 485 to 486 flops (11,661)
     - 24 of 489 to 490 flops (84 spare flops among 11,745)

The sign-off's equivalence and RTL checks passed with the spares present, and the project's own proof of
the placed netlist against the RTL (``make equivalence-ci``) gave EQUIVALENT in 16 s, so the spares change
no function. The record check passed without a new record, since every figure stayed within 2%.

The ECO (eco1-1 to eco1-3)
--------------------------

The change ORs the 64 ``in_hbm`` flags of the queue state into the hold and error terms of the APB
registers. ``flow/eco_guard.tcl`` finds the base's terms from the ``HBM_BASE`` flops' data pins and builds
the OR from AND gates on the flags' QN outputs.

- **Combinational guard.** The first build put the tree straight into the hold term. At placement estimate
  with ideal clocks the path from ``u_queue_state.in_hbm[4]`` to ``u_apb_regs.hbm_base[4]`` missed by
  146 ps: five levels of x1 spare gates spread over 90 um took 670 ps. The RTL now registers the held state
  on ``clk_free`` a cycle before use, on a spare flop; the tree's path into it then had +204 ps and the
  register's path into ``HBM_BASE`` +477 ps at the same estimate. The interface note gives the later edges.
- **eco1-1, router holds nothing.** Global route in incremental mode, the touched nets' wires destroyed, then
  detailed route: 0 violations, but 243 nets had other wires than in the base, 106 of them not touched by the
  change. The router moves neighbours to make way, as the sign-off's closing notes warn.
- **eco1-2, all other nets special.** From the edited DEF every net that kept its wires became special
  wiring with the same shapes, so that only the 137 touched nets were routed. The router stopped at once:
  ``No access point for spare_5_0_ao22x1_0/Y``, an open spare output under the held metal of others.
  Releasing every net with M1 to M3 metal within 0.1 um of a touched pin routed clean but released 1,929 nets,
  and M1 and M2 on the pins alone still 244.
- **eco1-3, release at the faults only.** The route step now stops at each shut-in pin or at violations it
  cannot clear, and make adds that pin, or a box of 0.2 um around each violation, to the list of places whose
  held nets are routed again. Three calls: the shut-in pin released 4 nets, and 7 violations at one cluster's
  pin corner (x 193.6 um, y 13.9 um, M2) released 8 more. 149 nets were routed, with 0 violations.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Untouched nets routed
     - Violations
   * - eco1-1
     - 243
     - 106
     - 0
   * - eco1-2
     - 137
     - 0
     - stopped, shut-in pin
   * - eco1-3
     - 149
     - 12
     - 0

The 12 untouched nets of eco1-3 are ``_034844_``, ``net10673``, ``net12982`` and ``net15177`` over the shut-in
pin, and ``_066380_``, ``clknet_leaf_23__013720_``, ``net13035``, ``net14912``, ``net2619``, ``net5520``,
``net13861`` and ``net2545`` at the violations. One is a leaf net of the ``gclk_in`` tree, whose cells and
sinks stay. The change routes on M1 to M7, so no signal layer is left unchanged. The ECO used 45 spare gates
and one spare flop in 13 clusters and no other cell.

The ECO's sign-off checks before the whole run (eco1_frozen, eco1_lt) gave: frozen 7 of 7 (ports,
placement, base layers, pins, pin order, outline and clock tree unchanged; 0 cells added, removed, resized
or moved; 146 nets rerouted), and structure, crossings, equivalence, RTL, electrical and slack passed.

The project's own proof of the ECO's routed netlist against the patched RTL, with the base's settings and
the base's synthesis stages as hints, ended INCONCLUSIVE after 344 s: the checker found no partner for the
new register (``base_open``) among the candidate's registers, whose name is the spare flop's.

The ECO's whole sign-off (eco1-s1, eco1-s2)
-------------------------------------------

eco1-s1 was killed by the kernel when memory ran out, six minutes in, because two partial sign-off runs, an
early run and the equivalence proof ran beside it. The equivalence retry with the patched synthesis as
hints was stopped then as well. eco1-s2 ran alone with ``--record`` (3,453 s): SIGNOFF PASS, 29 passed and
5 not applicable. Setup +34.9 ps at SS (the base's +35.7), hold +5.3 ps at FF, IR drop 0.86%, power 74.8 mW,
timed endpoints 52,313. The mutant draw on the patched RTL caught 29 of 30 and 18 of 20, and the main bench
alone 26 of 30; its survivors are release 1.1's (27, 104, 106), and no drawn mutant fell on the guard. The
ECO's own checks (targets, clock report at SS and FF, scan shift through 24 chains, four-state) passed.

Towards the release (handoff-eco-1, record-3, eqtry to eqdiag2, eqbase, netlist-probe-1)
------------------------------------------------------------------------------------------

``make handoff`` now builds the views from the ECO's routed database and checks the ECO's own stamps besides
the base's stages, and ``make handoff-base`` builds the base's. The trial on eco1-3 with eco1-s2's sign-off
(handoff-eco-1, 71 s) built every view, and the model check agreed with the sign-off's port slacks in both
modes. The LEF is byte for byte release 1.1's (75203d26b820a214), so the outline, pins and supply pins did
not move. ``make port-latency-eco1`` rebuilt the latency table of the integration notes from eco1-3 with
eco1-s2's parasitics, and the notes now give eco1-3's and eco1-s2's figures throughout.

record-3 (``--only bench,size,placement,routing,slack,power --record`` on route-15) renewed the base's rows
of runs/signoff.csv, which still held release 1.1's. Its figures equal signoff-10's (setup +35.7 ps, hold
+5.3 ps, cell area 12,258 um2, power 74.8 mW).

The project's own proof of the ECO's routed netlist was tried four more times with the base's settings, each
for 8 to 12 minutes at 4 threads, and twice more with one setting relaxed, to learn what stops it:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Hints
     - Result
   * - eqtry
     - guard flop renamed to the register's synthesis name
     - base synthesis
     - no answer, the APB bridge's read data left unrelated
   * - eqtry2
     - renamed
     - patched synthesis
     - no answer, the same 15 read-data bits
   * - eqtry3
     - renamed
     - both syntheses
     - no answer
   * - eqtry4
     - renamed
     - patched synthesis and the base's kept proof
     - no answer
   * - eqdiag
     - renamed, mode ``reset`` in place of ``twoway`` (a diagnosis, weaker)
     - patched synthesis
     - no answer after 21 minutes; the checker's note suggests unset registers chosen after the reset
   * - eqdiag2
     - renamed, unset registers chosen after the reset (a diagnosis, weaker)
     - patched synthesis
     - no answer
   * - eqbase
     - base's routed netlist of route-15, no ECO
     - base synthesis
     - EQUIVALENT in 27 s

The rename made the checker pair the guard register, which it had listed as without partner before, so
``make equivalence-eco1`` keeps it (on a copy of the netlist, checked to differ in that one line). The
points that stay open are bits of ``apb_prdata``'s data inputs. We have not found why. The patch does not
change the read path, and the sign-off's RTL check proves all 11,731 next-state functions of the same
netlist equal to the patched RTL. Since the base's routed netlist proves in 27 s, the routed netlist
itself is not what stops the checker. The proof stays open, and ``make signoff`` fails on it.

netlist-probe-1 ran the patched bench's ``test=hbm_base`` on the ECO's routed netlist in the simulator, in
four states with the kit's cell models and no timing. Every guard case gave the expected outcome (refused
while held, accepted after the last read, both allocation and last-read sweeps as the interface note gives
them, and the reset cases). The run still ended with two errors, ``ready high at edge 2 of core reset``,
which the base's netlist also gives in ``test=resets`` and the RTL does not. In that run the core reset
falls in the same 10 ps step as a ``clk_core`` edge (2,490.53 ns), although the bench's edge clearance
should keep it 50 ps away, and the netlist's reset path then takes effect one edge after the port
monitor's count. The sign-off's gate-level runs (two-state, four starts each) pass every bench run on the
ECO's final netlist, ``test=hbm_base`` included (eco1-s2, gatesim). The clearance failure is not explained
and is listed open.

Release 1.2 on a clean clone (signoff-11, eco1-s3, handoff-4, eco1-r1)
----------------------------------------------------------------------

We cloned commit cd5789b into a fresh folder beside the locked limits, with an empty build folder, and ran
``make signoff`` and then ``make handoff`` with no options (4 threads). The base's flow rebuilt route-15 and
the ECO rebuilt eco1-3 byte for byte (DEF, netlist and GDS of both levels), with the same three route
attempts of the ECO's retry loop.

- signoff-11, the base at the release bars: SIGNOFF PASS, 29 passed and 5 not applicable, 3,542 s. The
  main bench alone caught 26 of 30 mutants (bar 26) and 18 of 20 in control logic (bar 14), and the record
  check passed against record-3. The own checks passed (runs/excerpts/signoff-11.txt,
  own-checks-signoff-11.txt).
- eco1-s3, the ECO level: the ECO's call in ``flow/eco1.mk`` did not take ``SIGNOFF_OPTIONS``, so the
  level was judged at the working bars. SIGNOFF PASS, 30 passed, frozen 7 of 7 with no cell added, removed,
  resized or moved and 146 nets rerouted, setup +34.9 ps, hold +5.3 ps, power 74.8 mW, mutants 29 of 30 and
  18 of 20 with both benches. Its own checks passed (targets, clock report at SS and FF, scan shift,
  four-state), and its equivalence proof ended without a verdict, as in eqtry2, so ``make signoff`` ended
  with an error after 133 minutes (runs/excerpts/eco1-s3.txt, own-checks-eco1-s3.txt).
- handoff-4: every view in 115 s, the model check passing in both modes, and all nineteen checksums equal to
  handoff-eco-1's (runs/excerpts/handoff-4.txt).
- eco1-r1, the ECO level at the release bars by hand on the same clone
  (``signoff run signoff/wasat_voq_eco1.toml --release --out build/signoff/eco1-release``): SIGNOFF PASS, 30 passed and 4 not
  applicable, 3,279 s. The main bench alone caught 26 of 30 mutants and 18 of 20 in control logic, with the
  survivors of release 1.1, the frozen check passed 7 of 7, and the record check passed against eco1-s2's
  figures (runs/excerpts/eco1-r1.txt).

Commit 7a14e7c passes the option to the ECO's call. It also changes an input of the ECO's stamp, so the
ECO is redone once at that commit, and the change was not run again on a clean clone.

A dry run of make (``make -n signoff-eco1``) in the working checkout ran the ECO's sign-off for real,
because make runs a recipe that calls make even under ``-n``. It was stopped after 37 minutes, before the
release run on the clone started, and nothing of it was used.

Congestion map of the released layout (map-eco1)
------------------------------------------------

The congestion map in ``doc/images`` was still route-14's. The released layout is eco1-3, which is
route-15's global and detailed route with 149 nets routed again by the ECO. The ECO's route step calls the
global router without a report file, and none of its three route logs mentions congestion, so the ECO has
no congestion report of its own. ``make congestion-map-eco1`` therefore draws route-15's last report,
written by the incremental global route after the repair of timing and power, on eco1-3's DEF. It stops
if the ECO's route log ever names congestion, since that report would then be the one to draw. The ECO
moves no cell, so the die and SRAMs that the map takes from the DEF are the base's.

The report lists four gcell edges over capacity and none at it, each one track over:

.. list-table::
   :header-rows: 1

   * - Gcell edge (um)
     - Direction
     - Capacity
     - Usage
   * - (81.51, 124.26) to (82.08, 124.83)
     - vertical
     - 14
     - 15
   * - (78.09, 129.39) to (78.66, 129.96)
     - vertical
     - 28
     - 29
   * - (78.09, 131.10) to (78.66, 131.67)
     - vertical
     - 28
     - 29
   * - (186.96, 130.53) to (187.53, 131.10)
     - vertical
     - 12
     - 13

Three of them lie at the west edge of tail banks 2 and 3, where the two banks meet and near the corner where
route-13 left its shorts, and the two at x 78 um draw as one patch. The fourth lies at the east edge of head
banks 0 and 1, where those two meet. The capacity in the report is the adjusted one, with the reserves of
``flow/fastroute.tcl`` taken off, and the router found no edge short of free tracks (its lines are in
tools/excerpts/route-15-global-route.txt). The detailed route closed with 0 violations, and the sign-off's
routing check passed on both levels. The table of targets gave this as no global route overflow, which is true
of the free tracks and not of the adjusted capacity. It now gives the four edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14 (release 1.1)
     - map-eco1 (release 1.2)
   * - Last global route drawn
     - route-14's
     - route-15's, on eco1-3's DEF
   * - Gcell edges over capacity
     - 0
     - 4
   * - Gcell edges at capacity
     - 2
     - 0

The map was made from the working build's files by the new target, in a checkout whose build folder held
links to them, with make told to take eco1-3's DEF as it stands (``-o``), so no flow step ran. The check
on the ECO's route log failed, as it must, on a copy with a final congestion report line added (``route.log
reports congestion of the ECO's own route``) and on a folder without a route log. The PNG has 128 colours
at most, as the layout picture, and names its generator in a comment. Three runs gave the same bytes, the
last after the ECO step had been redone in the working build.

The map does not show the ECO's own global route of its 149 nets, for which the router wrote no report.
Their routing is covered only by the ECO's detailed route (0 violations) and the sign-off's routing check.
