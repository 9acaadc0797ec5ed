First full pass
===============

These runs take RTL 2cbc43e through scan stitching, the clock trunk and trees, routing and GDS, and run the
whole sign-off on the result.

Routing (route-1 to route-5)
----------------------------

The first global route stopped on DRT-0073: 4,168 SRAM pins had no access point, because the banks were placed
with ``-exact`` off the M4 track grid. ``flow/macros.tcl`` now lowers each bank onto the grid. The next route
overflowed 323 gcell edges, 299 of them on M6 over the SRAM pin edges at x = 81 um and x = 188 um. Partial
blockages beside each pin edge (6 um at 40%, then 30%) took it to 198, no global-route reserve on M6 to 5,
and 100 router rounds to 1 to 3 edges, which differ from run to run. A 20% reserve on the other layers left
71 shorts after detailed routing, so it was put back to 25%. Every other run ended detailed routing with no
violations. Two edges remain over capacity (signoff/pending).

Clock tree
----------

The first routed tree (signoff-1) had 297.7 ps of insertion and 63 ps of skew at SS. Four tail SRAM buffers
hung on one tree net made part of ``gclk_in`` late, and one head SRAM was 47 ps ahead of its region. Each
region's SRAMs now have their own branch from the gate, delayed to 3 ps ahead of the registers. Route-5::

    PASS insertion at most 350 ps ...: 271.0 ps            (FF 174.9 ps)
    PASS skew across clk_core with the SRAM pins at most 80 ps: 20.6 ps   (FF 14.9 ps)
    PASS taps matched within 5 ps: 3.1 ps
    PASS SRAM clock pins at most 15 ps ahead of their region's flops: 12.3 ps at worst
    PASS at least 90% of flops behind a regional gate: 96.6%

Sign-off (signoff-1, signoff-2)
-------------------------------

Signoff-1 met setup and hold in functional mode at every corner but missed hold in shift mode by 79 ps: the
APB tree clocked its flops 160 ps before the ``clk_core`` trees, which shift on the same ``scan_clk``. A repair
removed the port buffer of ``scan_in[9]``, and 696 crossings were unlisted. The APB tree is now padded to the
depth of the others, the scan port cells are kept, and the crossings are listed. Signoff-2 (excerpts in
runs/excerpts/) fails only on shift-mode hold (-42 ps at SS, from ``scan_in[9]``) and on the missing reset bound
in the shift SDC, with mutants open as a tool row. The ECO stage that is meant to mend the hold misses has not
been run.

Closing the pass (route-6 to route-10, signoff-3 to signoff-5)
--------------------------------------------------------------

Shift-mode hold. In shift every flop runs on ``scan_clk``, and the port budgets count from the mean arrival of
all registers, while the APB tree is padded to the deepest region. The APB chain's scan input and the APB
inputs therefore reached the APB flops early, and the flow had repaired hold in func alone. The tree's step now
loads the shift constraints as a second mode with a scene at each corner and repairs hold over both modes, with
20 ps taken off the shift mode's early input delays for the wires to come. The first attempt put 20 ps on the
clock's hold uncertainty instead, which reached every chain link and took 7,627 buffers, so it was dropped.
The shift SDC also got the functional SDC's 941 ps bound on the resets, which closed ``constrained:port_hold``.
Its first form left the resets at the 4 ns port budget, which the bound then missed by 3.7 ns; the resets
now have a zero input delay in shift as in func.

Global route. Every edge left over capacity after 100 rounds was vertical at an SRAM edge, where M5 is the
first free vertical layer above the SRAMs' obstructions. A lower reserve inside the pin-edge strips could not
raise capacity (region adjustments only cut it further, read off the router's resource table), and a zero
reserve over the SRAMs kept one edge over. A 15% reserve on M5 alone, set before global routing only, ended
with no overflow, and detailed routing stayed at 0 violations.

The mutant check. It ran for the first time after the RTL change of 8ba8ac1 (runs/mutants.rst), with 24 of 30
caught over all modules. A clock-gating bench brought it to 27 of 30, and 18 of 20 in control logic.

The new RTL's first layout (signoff-4) showed three faults that the old one had not: four ports meeting logic
directly, since setup repair had rebuilt their buffers into the logic; one ``scan_en`` branch at 333 ps against
the 320 ps slew limit; and 0.7 ps of shift hold at FF between the core and APB trees. The next layout
(quick-2) lost the shift-hold buffers of the APB chain's scan input to the later func-only repairs. The tree's
step now keeps every buffer on a port net and every cell that the two-mode repair adds, repairs that hold to
8 ps, and slew is repaired to 10% under the limit. Quick-3 then passed slack and electrical, and signoff-5 is
the whole run on that layout::

    PASS  exceptions   3 of 3 items passed, 3006 s
    PASS  clocks       13 of 13 items passed, 3006 s
    PASS  constrained  19 of 19 items passed, 3006 s
    PASS  sdc          22 of 22 items passed, 3008 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS wasat_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on that database (``make check-targets clock-report scan-shift four-state
gating-bench``) all pass; their lines are in runs/excerpts/own-checks-signoff-5.txt.

The ECO stage (``make eco``) was run once on route-7's database with estimated parasitics. It found no miss,
padded 70 endpoints that met hold narrowly, and rerouted them with 0 violations. No layout that sign-off read
went through it.
