Mutants on the trial netlist
============================

``signoff run --only bench,mutants`` on commit 3940216 stopped before drawing any mutant::

    ERROR mutants      0 of 1 items passed, 64 s
        error run: with no mutant on, run test=workload of wasat_voq_tb does not pass on the RTL as Yosys
        reads it: BENCH FAIL: 20 errors, after: ERROR   697.751 ns: HBM write to 0xa61c000 carries no cell
        of queue 7 at or after cell 5

The same bench passes every run on the RTL in the sign-off's own bench check. We looked for the cause in
the design first:

- An out-of-range read in the drain (the bank of the next slot, computed in 32 bits so that slot 3 read
  past the end of its field) was found by the synthesis warnings and fixed. The failure stayed.
- Each unit in turn, as Yosys reads it, put in place of its RTL: every run passes.
- The whole design read by Yosys with the sign-off's own script and written back by Yosys's writer, also
  with every undefined bit set to zero: the workload run passes.
- The sign-off's own ``rtl.json``, written back by Yosys's writer: the workload run passes.
- An extra two inverters in the ``clk_free`` branch of the clock, to look for a simulation race between
  branches: the workload run passes.
- Keeping ``voq_clock_ctrl`` out of the mutation, so that no select lands in the clock network: the
  instrumented netlist still fails.

Only the instrumented netlist fails, and it fails with no mutant on, so the fault lies in how that netlist is
written or run. The check stands in ``signoff/pending`` with a 'tool:' reason. The seeded faults of the unit
benches stand in for it meanwhile: 22 broken copies of the clock control and APB RTL, and the drain-ordering
and release-forwarding mutants of the core unit bench, each caught.
