Reset edges in the netlist runs
===============================

A four-state run of the main bench on the routed netlists (netlist-probe-1) reported ``ready high at edge 2
of core reset`` in ``test=hbm_base`` on the ECO level's netlist and in ``test=resets`` on the base's, while the
RTL passed in Verilator. The bench is meant to keep every reset edge 50 ps away from every clock edge, so that the
edge that first sees it is known. We found the cause in the bench, not in the design, and fixed it there.
The runs below used the routed netlists in the build folder whose sha256 begin with 5269d5a60ddbe2c0 (base)
and 599a8d53f01b4667 (ECO level), and the same hashes were read before and after the last runs.

Cause
-----

The cell models set ``1ns/10ps``, and the bench files, which had no timescale of their own, took it from them
because they follow them in the file list. The clock generator waited 0.470 ns and 0.471 ns, and at 10 ps both
round to 0.47 ns. The reset placement worked from phases of the nominal 941 ps, so it drifted by 1 ps a
cycle against the real clock. The VCD of the failing base run shows it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Time precision of the run
     - 10 ps (VCD timescale)
   * - Rising edges of ``clk_core``
     - 23,002, the first at 0.470 ns and the last at 21,621.410 ns
   * - Interval between rising edges
     - 940 ps, every one of the 23,001
   * - Drift at the last edge against 941 ps
     - 23.0 ns early
   * - ``core_rst_n`` falls on a rising edge
     - 2,490.530 ns and 3,688.090 ns (0 ps), where the placement assumed 174 ps and 782 ps of phase
   * - Other reset edges closer than 50 ps
     - 8,310.050 ns (20 ps before an edge), 9,074.280 ns (10 ps), 15,137.250 ns (40 ps), 16,101.760 ns (30 ps
       after)

At 2,490.530 ns the fall and the edge came in the same time step. The port monitor saw the reset at that edge
and counted it as the first, while the flops had sampled the synchronizer before its set, so the slice took
the reset one edge later and its ready outputs were still high at what the monitor called edge 2
(2,491.470 ns). In Verilator the step is 1 ps, and 0.470 ns plus 0.471 ns is exactly 941 ps, so the RTL
never drifted. The same failure comes on the RTL in Verilator once the clock drifts there too, with the old
generator and a period of 0.9415 ns::

    ERROR  2498.654 ns: reset edge at  2498.654 ns is 0 ps after a clk_core edge, closer than 50 ps
    ERROR  2499.596 ns: ready high at edge 2 of core reset: in_ready 1 deq_req_ready 1 hbm_rd_ready 1

Fix
---

Every clock edge is now placed at its absolute time, rounded to the time step that the bench measures at
the start, so rounding never adds up. A reset edge is placed 50 ps from the last rising edge of ``clk_core``
and the last ``pclk`` edge that the simulator made, and from the next scheduled ones, with one more time step
to the next. Every reset edge is then measured against the actual edges on both sides, and a closer one fails
the run. The bench files also carry ``1ns/1ps`` timescales of their own, but the placement holds without
them, as the runs with every file forced to 10 ps show. ``+clock_drift`` brings back the old generator and
placement, and is the self-test of the check. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Before
     - After
   * - Base netlist, ``test=resets``
     - 10 ps
     - FAIL, ready high at edge 2 (2,491.470 ns)
     - PASS, also with every file forced to 10 ps
   * - Base netlist, ``test=resets``
     - 1 ps (bench timescale)
     - -
     - PASS
   * - ECO netlist, ``test=resets``
     - 10 ps
     - FAIL, ready high at edge 2 (2,491.470 ns)
     - PASS
   * - ECO netlist, ``test=hbm_base``
     - 10 ps
     - FAIL, ready high at edge 2 (45,409.050 ns and 48,257.250 ns)
     - PASS, at 1 ps and at 10 ps
   * - Base netlist, ``test=resets +clock_drift``
     - 10 ps
     - -
     - FAIL as it must, 8 errors (reset edges 0 to 40 ps from an edge, ready high at edge 2)
   * - RTL, ``test=resets +period_ns=0.9415`` in Verilator
     - 1 ps
     - -
     - PASS, and FAIL as it must with ``+clock_drift`` (10 errors)

Reset at a clock edge
---------------------

The interface note, section Resets, now counts the core port rules from edge R, the first edge at which every
register sees the reset, and gives each port's state at edges R - 1 and R. ``test=reset_edge`` drops
``core_rst_n`` one, two and three time steps before and after a ``clk_core`` edge, six times in traffic. The
sign-off takes at most twelve bench runs, and the ECO level's ``test=hbm_base`` is already the twelfth, so
``+test`` now takes a list and the first resets run is ``+test=resets,reset_edge``, each test from its own
power-up. In a zero-delay run edge R is the first edge after the fall, and the bench judges the ready outputs
from R + 1 and the valid outputs from R + 2 until the release. Each fall comes where an HBM request waits or a
hit is due, and every ready and valid output was high at edge R in at least one of the six.

.. list-table::
   :header-rows: 1

   * - Design
     - Simulation
     - Step
     - Result
   * - Base RTL
     - Verilator
     - 1 ps
     - PASS, 252 edges in reset judged, 3,811 cycles, 0.05 s alone and 0.55 s after ``test=resets``
   * - ECO RTL
     - Verilator
     - 1 ps
     - PASS, 252 edges judged
   * - Base netlist
     - four states, no timing
     - 1 ps and 10 ps
     - PASS, 252 edges judged
   * - ECO netlist, patched bench
     - four states, no timing
     - 1 ps and 10 ps
     - PASS, 252 edges judged

No port accepted a transfer while the logic was in reset. With ``+ready_low_from=1``, which judges the ready
outputs at edge R as well, every run fails on ``port ready at edge 1``, as the self-test requires.

Refused HBM_BASE write read back
--------------------------------

The ECO's ``test=hbm_base`` now makes a second refused write after its first refused case and reads every
register, QUEUE_STATUS of five queues among them, comparing every bit of ``apb_prdata`` and
``apb_pslverr`` with the model, the write's own response included (26 accesses). It passes on the patched RTL
in Verilator and on the ECO's netlist. On the base RTL, which accepts the write, it fails::

    ERROR  1056.457 ns: case refused write read back: write of 0x004 (QUEUE_SELECT 5) completed 1 prdata 0x00000000 pslverr 0, expected prdata 0x00000000 pslverr 1

and so does the patched bench on the base's netlist. The patch was written again with ``make eco1-patch``
and applies to this branch without offsets.

Netlist runs
------------

``make netlist-bench`` runs ``test=resets`` and ``test=reset_edge`` on the base's netlist and those two and
``test=hbm_base`` on the ECO's. On two threads one run of the target took 22.7 s (5.9 s, 2.4 s, 6.2 s, 3.1 s
and 4.5 s), and over every run of the target made for this record, some at a forced 10 ps step, a single run
took between 2.3 s and 9.4 s. That is short enough for ``make signoff``, which now runs it at 1 ps and at a forced 10 ps after both levels' sign-offs. It failed as it must on a
missing netlist and with ``+ready_low_from=1``, and with ``+clock_drift`` at a forced 10 ps step.

The sign-off's build of the bench
--------------------------------

The first sign-off of the sources with this bench (both levels, run src-13a) failed in its bench and mutant
checks before any run, in the C++ compile of the Verilated bench::

    Vbench___024root__1.cpp:4932:79: error: '__Vfork_2__sync' was not declared in this scope

Sign-off builds the bench with ``--output-split-cfuncs 1000``, and Verilator then put the declaration of a
fork's join counter and its use into two split functions of the test process. Which fork it hits depends on
where the split falls: after the two clocks' fork was taken out it hit the older fork of the core reset
access. The bench now has no ``fork ... join``: the clocks run in two ``initial`` processes, and each step with
two sides forks the reset side with ``join_none``, runs the access in the calling process and then waits for a
flag (``side_done``). The ECO's patch makes the same change to its fork in ``test=hbm_base``. The sign-off's
own build command then compiled both levels' benches, and the sources' sign-off of both levels (run src-13b)
passed bench, mutants and coverage: 16 of 16 bench items, the main bench alone catching 26 of 30 mutants and
18 of 20 in control logic, line and branch coverage 99.5%. ``make netlist-bench`` at 1 ps and 10 ps and its
two self-tests (``+clock_drift`` at 10 ps, ``+ready_low_from=1``) gave the same results as before.

Open points
-----------

- Every netlist run is zero-delay, so edge R - 1, where a fall within one period of an edge may reset only
  some registers, is never exercised. That part of the note rests on the reset path's 941 ps bound in the
  constraints, and no run with delays checks it.
- A fall at the same instant as an edge is not tried, since the simulator may order the two either way.
- The release of a core reset near an edge, and ``presetn`` near a ``pclk`` edge, are not tried.
- The clock-gating testbench keeps the old generator of two rounded half periods. It runs only in Verilator
  at 1 ps, where the half periods add up exactly.
- The sign-off bench check, its mutant runs and coverage have not been run with ``test=reset_edge``, so its
  time there and the mutants that it kills are not known.
