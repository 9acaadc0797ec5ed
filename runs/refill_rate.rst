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
stored, with either arbiter: the model's per-queue arrays of queues are sized 48, and Verilator 5.046 drops pushes onto such
arrays unless they are sized to a power of two, which the testbench itself works around and the model does
not. The build was therefore run in the four-state simulator, with the workload at both grades:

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
