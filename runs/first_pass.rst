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
