Equivalence of the ECO level
============================

The project's own proof of the ECO level's routed netlist (eco1-3) against the patched RTL ended without a
verdict in release 1.2. With the guard's spare flop named as synthesis names the new register, and with the
base's or the patched synthesis stages or both as hints, the checker left 15 points unrelated, the data
inputs of ``apb_prdata`` bits 1, 2, 3, 5, 11, 12 and nine more. The same job proves the base's routed netlist
of route-15 in 27 s. We settled the question in three ways, which ran side by side and are recorded below,
and found no difference. The cause of the missing verdict is the scan wiring of the spare flops, not the
change. The log lines of each run are in tools/excerpts/eco1-equivalence.txt.

While the proof failed, signoff/pending held the row ``equivalence_eco1`` with the figure and cause above. It
was removed in the commit that made ``make equivalence-eco1`` pass.

Directed bench case
-------------------

A refused write changes only ``apb_pslverr`` and the guard's own register, so the first question was whether
any register's read data differs after one. The ECO's ``test=hbm_base`` now makes a second refused
``HBM_BASE`` write after its first refused case and then reads every register (ID, ``HBM_BASE``, STATUS, the
four counters, QUEUE_SELECT, and QUEUE_STATUS of five queues), comparing every bit of ``apb_prdata`` and
``apb_pslverr`` with the reference model, the write's own response included (26 accesses). It passes on the
patched RTL in Verilator and, four-state, on the ECO's routed netlist (run bench-edges-1, and again in
``make netlist-bench``), and it fails on the base RTL, which accepts the write (runs/reset_edges.rst, section
"Refused HBM_BASE write read back"). So no bit of the read data that the bench reaches differs. A bench shows
this for its own sequence only, which is why the proofs below were still needed.

The checker's own account of the direct proof
---------------------------------------------

We reran the release's direct job (run eq-open, the same inputs as the clean clone's, 4 threads) with the
checker's command that writes what stays open, with the default budget of an hour. It ran for 11 minutes and
reported that all 49,604 goals are proved once the lemmas it had guessed are taken as true, so that nothing
is open among the compare points. Its lines are in tools/excerpts/eco1-equivalence.txt.

So the 15 points are not a difference that the checker found, and what it could not do is prove its own
relation between the two designs' registers. The registers that it names as outside every relation are the
scan lockup latch and the spare flops, which are on the scan chains and drive the scan data pins of their
neighbours. The checker has no key that narrows a proof to chosen compare points, so this account stands
for a narrowed run. A larger budget was not tried, since the account ended within its hour with nothing
open among the points.

The chain of ECO flows
----------------------

ECO flows prove a metal-only change in two steps, gate to gate and then synthesis to RTL.

1. The routed netlist against the synthesis of the patched RTL (build/eco1/synth.v, with ``scan_out``
   taken off as in the routed copy), registers paired by name, mode strict, ``scan_en`` held low. The first
   try (run eq-gates-1) ended without a verdict in 15 s: 58 points rest on registers without partner, the
   scan data pins fed by spare flops and by the lockup latch.
2. The same with every scan data pin joined to one new input, ``scan_free``, added to both copies (run
   eq-gates-2): EQUIVALENT in 9 s, register by register. Joining the pins to a free input is stronger than
   tying them: a scan flop whose scan enable were not held low by ``scan_en`` would then differ.
3. The patched synthesis against the patched RTL at the base's setting (mode twoway, ``golden_x: free``,
   ``unset_registers: fixed``, both resets for eight ticks; run eq-synth-1): EQUIVALENT in 17 s.

Steps 2 and 3 together prove the routed netlist equal to the patched RTL after the reset. As a third check,
the direct job on the ``scan_free`` copies (the reference gets the input too) gives EQUIVALENT in 4.6 to 5.6
minutes (runs eq-direct-free and eq-direct-2). This confirms the cause: the same direct job that had no
verdict proves the design once the scan data pins no longer rest on registers without partner.

.. list-table::
   :header-rows: 1

   * - Run
     - Proof
     - Verdict
     - Wall time
   * - eqtry to eqdiag2 (release 1.2)
     - routed netlist against patched RTL, six settings
     - no answer, 15 points of ``apb_prdata`` unrelated
     - 8 to 12 min
   * - eq-open
     - the same, the checker's account of what stays open
     - all 49,604 goals proved under its lemmas
     - 11 min
   * - eq-gates-1
     - routed netlist against patched synthesis, paired, strict
     - no answer, 58 points on registers without partner
     - 15 s
   * - eq-gates-2
     - the same with ``scan_free``
     - EQUIVALENT
     - 9 s
   * - eq-synth-1
     - patched synthesis against patched RTL
     - EQUIVALENT
     - 17 s
   * - eq-direct-free, eq-direct-2
     - routed netlist against patched RTL, ``scan_free`` in both
     - EQUIVALENT
     - 4.6 min, 5.6 min
   * - eq-broken
     - step 2 with one AND2 of the routed copy made an OR2
     - NOT-EQUIVALENT, the changed gate named
     - 18 s

``make equivalence-eco1`` now runs steps 2 and 3 and the direct job on the ``scan_free`` copies, and passes
only if all three do (runs eq-gates-2, eq-synth-1 and eq-direct-2 were made by it, 8.6 minutes with the
ECO's own rebuild). ``make equivalence-eco1-selftest`` makes the broken copy and passes only if step 2
fails it with a difference (run eq-broken). ``flow/proof_copy.py`` writes the copies and stops if the
number of joined pins differs from the number of scan flops, if a ``scan_out`` bit keeps a driver, or if an
instance is lost. It was seen to stop on a copy of the routed netlist with one scan flop's SI pin taken off
("11744 scan data pins joined, but the netlist has 11745 scan flops") and on a synthesis netlist with one
``scan_out`` tie moved to another net ("tie cells 23").

What the proof leaves out
-------------------------

- The proof is of functional mode, with ``scan_en`` held low. Scan shift is covered by the scan shift
  simulation of every chain and by the sign-off.
- Glitches on clocks and resets are not looked for (``control_rule: off``), as in the base's proof.
- Why the checker's relation search fails when the scan data pins rest on the spare flops of the ECO's
  netlist, and not on those of the base's routed netlist, which are wired the same way, was not found.
