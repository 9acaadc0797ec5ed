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

The cause: a misread part-select
--------------------------------

The search went on in the first full pass with the sign-off's own reading rebuilt step by step. Written back
from ``rtl.json`` and simulated with the bench's options (random initial values), the design failed the
workload exactly as the check did, also with zero initial values, so the fault was in the reading itself.
Yosys's read_slang front end with hierarchy kept let each unit's reading be swapped into the RTL one at a
time: only the queue state and the ingress failed. Both write a tail slot's 2-bit bank field with a
variable part-select into an element of a packed array::

    slot_bank[q][2 * ingress_bank_slot +: 2] <= ingress_bank;
    banks_next[2 * choice_slot +: 2] = chosen_bank;

A 20-line module with the first of these lines, read by read_slang and simulated beside its RTL with random
writes, differed in 196 of 200 cycles (written fields came back as zeros). The simulator, synthesis and the
equivalence checker read the line alike (the gate-level runs and the proofs passed), so the silicon netlist
was never affected. Commit 8ba8ac1 writes both fields through a loop over the four slots with a constant
index, which every tool reads alike; the plan lists it as a change after freeze.

With that change the check ran for the first time (run mut-1):

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Survivors
   * - all modules
     - 24 of 30
     - 26
     - 6
   * - control logic
     - passed
     - 14 of 20
     - 2

Three survivors of the first draw change no output at all: they keep a regional clock gate open (the test
enable of the out gate inverted, the out enable flop stuck at 1, and the mem region's busy summary stuck at
1). The main bench sees only the ports, since it also runs on flat netlists, so a second bench of the same
top watches the gated clocks (see tb/README.rst). With it the check passes (run gating-1, then signoff-5):

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 27 of 30
     - 26
   * - control logic
     - 18 of 20
     - 14

Five mutants survive within that allowance, and no test reaches them yet:

- ``read_bank[k][j] == 2'(b)`` stuck at 0 in the tail cache's waiting reads (rtl/voq_tail_cache.sv, line 201)
- ``read_burst_match`` stuck at 0 in the queue state, the case of a burst event and a read of one queue in
  one cycle
- ``entry_full[2]`` stuck at 0 in the refill's capture, which needs three return entries in use
- ``~entry_pending[b][buffer_head[b]]`` stuck at 1 in the tail cache's ``head_dead``
- ``lookup_resolve`` stuck at 1 in the queue state's ``release_old``
