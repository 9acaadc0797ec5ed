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

The main bench alone
--------------------

At a release an extra bench does not count. We measured the main bench on its own with a copy of the sign-off
configuration that lacks the ``[[extra_bench]]`` entry, which keeps the draw and the bars. Run mut-2 had the
benches as they stood, mut-3 added the age-rule case (``murphi_age_rule.txt``, in the second ``murphi`` run),
and mut-4 is the committed configuration with both benches:

.. list-table::
   :header-rows: 1

   * - Run
     - Benches
     - All modules (bar 26)
     - Control logic (bar 14)
   * - mut-2
     - main
     - 24 of 30
     - 18 of 20
   * - mut-3
     - main, with the age-rule case
     - 25 of 30
     - 18 of 20
   * - mut-4
     - main and gating
     - 28 of 30
     - 18 of 20

The case catches the waiting-read mutant of the tail cache::

    5,all,caught,"test=murphi,cases=drain_merge,release_forward,boundary_beat,age_rule","rtl/voq_tail_cache.sv:201:
    'read_bank[k][j] == 2'(b)' stuck at 0 in ..., in the logic of u_tail_cache.waiting_read"

The drawn mutant is one of the sixteen unrolled comparisons: bank 2 and the second read of the oldest drain
request. A copy of the RTL with a probe on the rule showed that the workload already reaches the rule three
times, all on bank 0, which is why the mutant stood while a fault that removes the whole rule fails the
workload. The case reaches it 21 times, five of them in the drawn position, and ``make bench-age-selftest``
checks that both faults fail it. Its line 201 branch went from 0 to 184 hits in the second ``murphi`` run.
The branch was never on the uncovered list, because the comparison is also true while no beat of the queue
is in the stage. Coverage stays at 99.2% of lines and branches.

Five mutants of the draw over all modules change no output, so the main bench alone stops at 25 of 30:

- Test enable of ``u_icg_out`` inverted, the out enable flop stuck at 1 and the mem busy summary stuck at 1
  (10, 14, 13). Each keeps a regional gate open, and only the gating bench sees it.
- ``read_burst_match`` stuck at 0 (26). The match only picks the value of ``read_unread``, which is written to
  ``unread`` of the read's queue only when no burst event of that queue lands at the same edge. A burst event
  of the read's own queue sets ``unread`` outright. ``read_select`` and ``read_event_queue`` are loaded at the
  same edge from the same one-hot grant, so the match never names another queue. The coincidence occurs in
  seven of the eleven runs (18 times in the workload) with no output changed.
- ``entry_full[2]`` stuck at 0 in ``capture_entry`` (32). The choice differs only when all three return
  entries are full and none leaves at a capture edge. ``hbm_rd_ready`` is registered high only when an entry
  will be free after the next edge, counting a capture at that edge, and a release counts only when
  ``gclk_mem`` ticks, since ``open_mem`` has the gate enable's inputs. Every capture therefore finds a free or
  leaving entry, and both pick the lowest. Entry 2 takes 24 captures in the workload.

The two survivors of the control draw change no output either:

- ``~entry_pending`` stuck at 1 in ``head_dead`` (104). This needs a head entry that is pending and no longer
  live. A newer merge kills only a complete source, and a write ahead of the head writes only a complete entry.
  A drain read kills the older entries of its word, but it waits while the newest of them is pending, and a
  newer entry of the word is either a merge, which waits on a pending source, or a new cell in the released
  word, which is young. A drain read therefore kills a pending entry only at the edge at which its fill clears
  the pending bit. The probe found no such head in any run.
- ``lookup_resolve`` stuck at 1 in ``release_old`` (106). ``release_old`` is already ANDed with
  ``lookup_resolve``, so the OR term is 1 whenever ``release_old`` can be 1. The logic is equal as it stands,
  and the proof of the sign-off did not finish on a design of this size.

A release therefore cannot pass on this draw with the main bench alone. It needs the gating bench to count, or
the two equivalences of the first draw to be proved by the sign-off.

At the release (run release-1, ``--release`` on the clean clone of signoff-7), the main bench alone caught 25 of
30 over all modules (bar 26) and 18 of 20 in control logic (bar 14), with the five survivors of mut-3. The
release therefore fails on this check alone.

Patience for the undecided proofs
---------------------------------

The sign-off replaces a survivor once its proof shows that the mutant changes no output, and keeps one whose
proof is undecided. In release-1 the proofs of survivors 26 and 32 (and of 104 and 106 in the control draw)
ended with empty logs at their CPU limits, 20 s for the induction proof and 34 s for the property-directed
proof, so they were undecided rather than refuted. The sign-off's ``patience`` setting multiplies its tools'
time-outs. We reckoned what a whole run can afford: the undecided steps of the release draw (four proofs and
seven set-aside analyses, 318 s of CPU at patience 1) would take at most 2,230 s at patience 7, which still
ends inside the 3,380 to 3,670 s that the constraint checks take beside the mutant check in a whole run. CI's
sign-off of the sources would grow by at most 32 minutes, well within its 180. The configuration sets 7 with
that reckoning beside it.

Run mut-5 is ``signoff run --only mutants`` on a clone of 0631601, the commit that sets it, run once
(runs/excerpts/mut-5.txt):

.. list-table::
   :header-rows: 1

   * - Run
     - Patience
     - All modules, main bench alone (bar 26)
     - Control logic, main bench alone (bar 14)
     - Check time
   * - release-1
     - 1
     - 25 of 30
     - 18 of 20
     - 1,164 s (beside every other check)
   * - mut-5
     - 7
     - 25 of 30
     - 18 of 20
     - 303 s (alone)

Every proof command of mut-5 carries the same CPU limits as in release-1 (``prlimit --cpu=20`` for the
induction proof and ``--cpu=34`` for the property-directed one), and the logs of survivors 26, 32, 104 and 106
are empty again. The setting did not reach the proofs, so no proof was given more time, none was decided,
and no mutant was replaced or redrawn. The check's own limits cannot be set from the configuration, and the
command is not changed here. With the gating bench the check passes as before (28 of 30 and 18 of 20).

Each survivor was given, in both runs, 34 s of CPU for the property-directed proof and 20 s for the
induction proof:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Draw
     - Proofs in mut-5
   * - 26, ``read_burst_match`` stuck at 0
     - all modules
     - both undecided at 34 s and 20 s
   * - 32, ``entry_full[2]`` stuck at 0
     - all modules
     - both undecided at 34 s and 20 s
   * - 104, ``~entry_pending`` stuck at 1 in ``head_dead``
     - control logic
     - both undecided at 34 s and 20 s
   * - 106, ``lookup_resolve`` stuck at 1
     - control logic
     - both undecided at 34 s and 20 s
   * - 10, 13, 14, a regional gate held open
     - all modules
     - caught by the gating bench; with the main bench alone the combinational step finds a difference
       at once (release-1)

This is the fourth attempt on the release bar, after the directed cases, the probes of each survivor and the
gating bench. The release bar stays unmet: the main bench alone catches 25 of 30 against 26. ``patience``
stays at 7 as reckoned. It lengthens every other time-out of the sign-off seven times, so a real hang
elsewhere would be found later. The whole sign-off's run time before and
after is in the run table.

After the young-flag change
---------------------------

The RTL change for review item T2 (commit d344615, runs/young_flag.rst) added one more mutant that the draw
sets aside by rule (25 against 24), so the draw over all modules moved by one place. The first draw of
signoff-8, signoff-9 and release-2 (the release bars, on the clean clone of release 1.1) is the same:

.. list-table::
   :header-rows: 1

   * - Run
     - Benches
     - All modules (bar 26)
     - Control logic (bar 14)
     - Survivors
   * - signoff-8, signoff-9
     - main and gating
     - 29 of 30
     - 18 of 20
     - 27; 104, 106
   * - release-2
     - main
     - 26 of 30
     - 18 of 20
     - 10, 13, 14, 27; 104, 106

Survivor 27 is ``read_burst_match`` stuck at 0, survivor 26 of the old draw, with the reason given above.
Survivor 32 of the old draw (``entry_full[2]`` stuck at 0 in the refill) is no longer drawn. It is not caught:
the main bench still does not reach it, for the reason given above. The release bar is therefore met because
the draw moved, not because a test improved, and nothing was done to the design, the draw or its seed for
it. The proofs of 27, 104 and 106 again ended undecided at 34 s and 20 s.
