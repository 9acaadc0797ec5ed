Wasat-VOQ design review
=======================

The plan was reviewed before design work by readers who had no part in it and had only the requirements and
the plan. Each finding below names its failing case, its severity, the fix that the plan now carries, and the
test or run that covers it. A second reading of the plan added S1 to S4. The plan changed after them (tail
bank choice, drain ordering, release forwarding, the HBM base and the dequeue slot rule), and a review of
the changed plan, by a reader who had only the requirements and the plan, added C1 to C9. Bench runs are
named as in the testbench note.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 32-byte beats of queues 0 to 63 in turn, all at offset 16 and the same slot, put every partial cell in
       one tail bank and hold the port to 0.33 to 0.5 beats a cycle. The head cache has the same fault.
     - serious
     - Slot s of queue q in bank (s + q) mod 4 in the head cache. The tail goes further, see S3.
     - ``test=workload`` (queues in turn and of one residue mod 4)
   * - R2
     - One queue in spill mode gets 0.67 beats a cycle, because a slot is freed only after the drain has
       picked, registered and read the pair.
     - serious
     - The drain decides from the state of the cycle before and releases the slots when its request is
       registered. Forwarding follows age, and drain reads go first on a bank.
     - ``test=workload`` (hot queue), scoreboard on every byte
   * - R3
     - Three full cells held with ``hbm_wr_ready`` low, then a beat ending exactly on a cell boundary, leaves
       four full cells that 2-bit pointers read as empty.
     - serious
     - Pointers carry a wrap bit. A beat that completes a cell waits unless the next slot is free.
     - ``test=tail`` (32 bytes at offset 0 and 1 byte at offset 31 with three full cells held)
   * - R4
     - With the region full, a read of burst b advances ``ext_rd`` and a spill rewrites b before the read is
       served.
     - serious
     - The region counts as full at 2^14 - 2 bursts.
     - ``test=region_full``, and the HBM model's check that no burst is rewritten while its read is out
   * - R5
     - A queue with region, head and tail full stalls the one ingress port, and a miss of another queue then
       waits forever behind it.
     - serious
     - Such a beat is dropped, counted and flagged. A miss waits for its own queue only. The admission limit is
       specified.
     - ``test=region_full`` (other queues keep flowing, drops counted)
   * - R6
     - Four head slots cap one queue's refill rate, and an in-order miss stopped every queue for a round trip.
     - serious
     - Responses are in order within a queue only. The HBM latency and the least number of queues in turn are
       specified.
     - ``test=workload``, ``test=miss``
   * - R7
     - A lone request on an idle head region took 7 cycles against 5 in traffic.
     - serious
     - The request port register is on ``clk_free`` and the ``gclk_out`` enable is taken from its input. A hit
       takes 4 cycles in both cases.
     - ``test=workload`` (``hit_latency_cycles`` includes a lone request after an idle gap)
   * - R8
     - 16 chains of 500 cannot hold 9,000 to 10,500 flops.
     - serious
     - 24 chains of at most 500, balanced within 10%, crossing gated branches with hold buffers.
     - Flop count of the first synthesis, scan-target check in CI
   * - R9
     - The core sized from the synthesized area lands at 58 to 63% once routed.
     - serious
     - Utilization is defined on the routed design and the core is sized for 54% there.
     - Floorplan check in CI
   * - R10
     - A drain flop in ``gclk_mem`` driving a tail-bank pin in ``gclk_in`` sees 94 ps of skew.
     - serious
     - Taps matched within 5 ps, leaf trees within 30 ps, SRAM pins at most 15 ps ahead, skew measured with
       the SRAM pins.
     - Clock report at SS and FF (after the clock tree is built)
   * - R11
     - The fill-offset loop runs about 1,040 ps at SS across the strip.
     - minor
     - The ingress-written state and the fill-offset stage sit beside the skid, state is read a cycle early, and
       the previous beat's update is forwarded.
     - Placed timing at SS, back-to-back beats of one queue in ``test=tail``
   * - R12
     - A core reset alone can give the APB side mixed read data.
     - minor
     - An acknowledged access completes with its held data, which no reset clears, and an unacknowledged one
       with PSLVERR.
     - ``test=resets`` (core reset in each phase of an APB access)
   * - R13
     - A core reset shorter than the enable flops' lag releases before the gates open.
     - minor
     - The minimum core reset is 40 ns, which spans the lag and three ``pclk`` cycles.
     - ``test=resets`` (minimum length)
   * - R14
     - One-byte beats to one queue would halve the rate if a forwarded read still used a bank cycle.
     - minor
     - A forwarded read uses no bank cycle.
     - ``test=tail`` (back-to-back one-byte beats)
   * - S1
     - A beat that completes its cell advances ``tail_wr`` before it merges. The drain sees the full cell, and
       its read, which goes first on the bank, overtakes the waiting merge and sends the old partial word.
     - serious
     - A drain read waits until every older beat of its word has merged and takes that data. The protocol
       model holds the rule.
     - Pipeline model, ``test=workload`` and ``test=tail``
   * - S2
     - After a core reset alone the core's copy of ``HBM_BASE`` returned to 0 and the slice spilled into
       another slice's region.
     - serious
     - ``HBM_BASE`` lives in core flops that only the power-up reset clears, and the APB side reads that copy.
     - ``test=resets`` (absolute HBM addresses after each reset alone)
   * - S3
     - Queues of one residue mod 4, all at the same slot and offset, load one tail bank with a whole round of
       merges, and buffers of a useful size do not absorb it.
     - serious
     - A new tail cell takes the least-loaded free bank of its queue, recorded per slot. Write buffers are
       sized by simulation.
     - ``test=workload`` (residue phase at four beats in five cycles)
   * - S4
     - One hot queue in spill mode reached 2 beats in 3 cycles, because the space check did not see the
       drain's release of the cycle before.
     - serious
     - The drain's registered release is forwarded into the space check on a queue match, outside the
       fill-offset loop.
     - ``test=workload`` (hot queue)
   * - C1
     - 32 queues in turn do not give one cell a cycle: a read needs two free head slots, so the read of cells
       2j and 2j + 1 waits for cell 2j - 3 to leave, and must return within 3N = 96 cycles against 111.
       Sixteen queues of one residue miss on every request and get at most 500, not 580.
     - serious
     - The plan derives 3N >= L + 15, N >= 37, and specifies 40 queues in turn. The residue figure is 500.
     - ``test=workload`` (64 queues in turn)
   * - C2
     - With the bank choice, a hot queue's new cell can be forced onto a word whose drain read is still
       pending. If the write buffer fills, the younger write reaches the bank first and the burst carries the
       wrong cell.
     - serious
     - A write never goes to the bank, or is forwarded, ahead of an older drain read of its word. A full buffer
       stalls the beats behind it. Drain reads go before every merge read.
     - Pipeline model, ``test=workload`` (hot queue with other queues on the same bank)
   * - C3
     - The admission limit of 32,768 cells still allowed a drop with the head empty.
     - serious
     - The limit is 32,767 cells including the beat, which a drop always exceeds.
     - ``test=region_full``
   * - C4
     - An APB read acknowledged just before a core reset returned cleared data with no error, if the reset
       cleared the held read data.
     - serious
     - The held read data and error have no reset. An access is acknowledged once the first synchronizer stage
       has sampled the acknowledge.
     - ``test=resets`` (core reset in each phase of an APB access)
   * - C5
     - With ``gclk_in`` closed and ``in_ready`` high, a beat taken at the first edge is lost. A ``gclk_out``
       enable from the port register's output would add a cycle to a lone hit.
     - serious
     - ``in_ready`` is high only when the next edge reaches the ingress region, so after idle the first beat
       is taken a cycle later. The ``gclk_out`` enable is loaded from the request pins, inside the 420 ps
       budget.
     - ``test=workload`` (lone request), every run's scoreboard after idle gaps
   * - C6
     - A transfer can happen at the edge where the core reset falls, since the ready flops are still high.
     - minor
     - The specification states that such a transfer is discarded on both sides, which are reset together.
     - ``test=resets``
   * - C7
     - The overlap of the two resets, the PSLVERR window after a core reset, and the time at which a new
       ``HBM_BASE`` applies were not defined.
     - minor
     - Both resets count as together when low together for 40 ns. PSLVERR for up to four ``pclk`` cycles after
       the release. Bursts during the write may carry either base.
     - ``test=resets``, ``test=apb``
   * - C8
     - The APB chain holds 230 to 310 flops against about 420 in the others, and crosses from the ``pclk``
       tree to the ``clk_core`` tree, whose skew is not bounded.
     - minor
     - The APB chain is filled with ``clk_free`` flops, with a lockup latch at the crossing.
     - Scan stitching and the scan shift simulation
   * - C9
     - The rail drop was underestimated about five times, since one rail feeds two rows.
     - minor
     - The plan gives 0.43 mV a span, 1 mV in dense channels, against the 10.5 mV block budget.
     - Static drop in the sign-off run
   * - T1
     - Found by the bench from a random start: ``hbm_wr_valid``, ``hbm_rd_req_valid`` and ``deq_cell_valid``
       were still high at the second edge of a core reset, because their regions' gates open only at the
       first edge.
     - minor
     - The specification states that these valid outputs are low from the third edge. The other side is in
       reset at the second and ignores them. Ready outputs, on ``clk_free``, are low from the second.
     - ``test=resets`` from a random start
   * - T2
     - Found by reading the tail cache while writing the age-rule case: an entry's young flag did not record
       which drain read it was young against. The pipeline model, once it had the drain's two-entry request
       channel, gave a counterexample of 15 cycles: a move's read of a bank waits behind a forced write, the
       queue's next cell takes that bank as a young entry and completes, and the drain registers the queue's
       next move before the first read issues. The entry stayed young past the first read, so the second read
       took the bank and delivered the first cell again. The case ``murphi_young_second`` repeats it at the
       ports and failed on the RTL of release 1.0.
     - serious
     - An entry keeps one young bit for each entry of the request channel, set for the requests whose read of
       its word waits when it is written, and each clears when that read issues. A request registered after
       the entry takes it. This is a change after RTL freeze, listed in the plan with the case as its reason.
     - ``test=murphi`` with ``murphi_young_second``, ``make bench-age-selftest`` (the old rule fails the
       case), ``make model-pipeline``

Review of the HBM base write guard
----------------------------------

The guard of release 1.2 changes the architecture, so it had the same review. The reader had only the
requirements, the plan and the change (the interface note's section on ``HBM_BASE`` writes as first written,
with a combinational guard, and the RTL terms), and stopped at four serious faults. The RTL then took the
held state from a register on ``clk_free``, a cycle later, because the ECO's timing needed it, and the note
was written again with the fixes below. Bench cases are those of ``test=hbm_base`` in the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Slice A issues the read of its last held burst at edge E, software moves A to another region at
       E + 1, and slice B is given A's old region 65 cycles later and spills to it while A's read of the same
       address is still open (96 to 122 cycles). The same after a core reset of 40 ns.
     - serious
     - No change to the block: the guard is about the slice's own base. The note now says that the old
       region may be given to another slice only once the last read data has returned on ``hbm_rd_*``, or,
       after a core reset, once the controller's longest read latency has passed. The integration notes
       repeat it.
     - Not testable within one slice; stated for integration
   * - G2
     - Taken as if the per-queue held flags had to be built on spare cells: a 64-way select of 15-bit
       pointers and 64 flags on spare flops, far from the queue state.
     - none
     - No fault: the base already keeps ``in_hbm`` per queue (set at allocation, cleared by the read of the
       last burst) for the drain's move rule. The ECO only ORs the 64 flags, on 47 spare gates beside them,
       into one spare flop on ``clk_free``.
     - Run eco1-1 (the ECO's log lists each spare used), equivalence in the ECO's sign-off
   * - G3
     - Software stops ingress and egress to move a slice. A queue with a full head cache and bursts in HBM
       is never refilled, so its bursts stay held and every write is refused.
     - serious
     - The note's procedure keeps the egress serving every queue until ``QUEUE_STATUS`` bits 15:0 read zero,
       names a core reset alone as the way to drop the data, and tells software to bound its retries.
     - ``test=hbm_base`` case accepted after the last read (egress serving)
   * - G4
     - Allocation and the read of the queue's last burst at the same edge: if the read's update came last,
       the flag would clear while the new burst is held.
     - serious as posed
     - No fault in the RTL: the allocation's set has priority over the read's update in the queue state, and
       the read's comparison takes a spill of the same queue into account. The note's table gives the edges.
     - ``test=hbm_base`` first-allocation and last-read sweeps
   * - G5
     - With ``hbm_wr_ready`` low a burst is allocated but never appears at the ports, so the note's edge
       outcomes cannot be told from the port history.
     - minor
     - The note gives the two cases that the ports decide and leaves the rest free, with every burst written
       and read at one base in either outcome.
     - ``test=hbm_base`` case held before its write (refused with ``hbm_wr_ready`` low)
   * - G6
     - A driver that rewrites its whole configuration during traffic now gets PSLVERR on ``HBM_BASE``.
     - minor
     - Kept: the guard does not compare values, so that it stays a few gates. The note says so and tells
       software to leave ``HBM_BASE`` out of such a rewrite.
     - ``test=hbm_base`` case refused, value already there
   * - G7
     - Traffic that arrives before ``HBM_BASE`` is written spills into region zero, and under load the late
       write is refused for good.
     - minor
     - The note requires ``HBM_BASE`` to be written before any traffic.
     - Stated; the bench writes it first in every run
   * - G8
     - The core takes a write, then an APB reset abandons the access. "Nothing changes" in the note's APB
       reset row was wrong.
     - minor
     - The row now says that a write already taken stays done, accepted or refused, and that software reads
       ``HBM_BASE`` back.
     - ``test=hbm_base`` case after an APB reset alone

The patched bench also reported two weaknesses of the note, which stand as written: a read issued while an
earlier request waits on a stalled ``hbm_rd_req_*`` port carries the old base although its request appears
after an accepted write (no run writes ``HBM_BASE`` with that port stalled), and a write in the first four
``pclk`` cycles after a core reset fails with PSLVERR for the reset, which software cannot tell from a refusal.

Review of the 1.125 GHz speed grade
-----------------------------------

The speed grade ``wasat_voq_fast`` (``clk_core`` at 888 ps) changes the plan's budgets, so it had the same
review. The reader had only the requirements and the plan with its speed-grade section, and reported five
serious and six minor faults. Two of them were not faults once checked against the released figures, and
stand with the reason. The rows keep the review's own numbers, so S1 to S4 here are not those of the first
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grade builds new leaf trees and may use useful skew, so its port clock latencies move. If the HBM
       write registers moved from about 270 to 290 ps at SS and the top level kept the released latencies,
       the HBM controller would get 452 ps instead of 470.
     - serious
     - Port registers take no useful skew, and their latencies are reported against the released per-port
       table at SS and FF. The LEF abstract is written again and must equal the released one. The whole
       hand-off set is built from the grade's database.
     - ``make handoff-fast``, ``make port-latency-fast`` against the released table, ``make lef-compare``
       (own script, seen failing on a moved pin by ``make lef-compare-selftest``): run handoff-fast-4, with
       the LEF equal to the released file and port registers up to 25.3 ps later at SS (``hbm_rd_data``)
   * - S2
     - 96 cycles at 941 ps are 90.3 ns, which is 102 cycles at 888 ps. A workload run at 96 cycles tests an
       HBM about 5 ns faster than the plan assumes and cannot show a throughput loss.
     - serious
     - The interface note gives the read latency in nanoseconds and in cycles at each grade, with the least
       number of queues in turn derived again (39 at 888 ps, 40 specified). The grade's workload run gets
       the bench's latency argument at 102 cycles, and the bench is not edited.
     - ``test=workload`` at 102 HBM cycles in the grade's sign-off (bench figures): 845 beats and 1,000 cells per 1,000 cycles (its 40-queue phase included), hits in 4 cycles
       (signoff-fast-6)
   * - S3
     - A register moved into the worst path (``head_rd`` to ``head_res`` in the queue state) makes the drain's
       pick use state one cycle older. Without a new bypass, a queue picked in two consecutive cycles moves
       the same cell twice, and no locked test is certain to reach it.
     - serious
     - An RTL rewrite for the grade adds, removes and moves no register, and the equivalence checker proves
       the grade's netlist equal to the released function. A target that needs a change of cycle behaviour
       stays listed as a miss.
     - ``make equivalence-fast`` (the grade's routed netlist against the patched RTL, EQUIVALENT in rel-22),
       the locked bench in the grade's sign-off (signoff-fast-6). No RTL was rewritten for the grade.
   * - S4
     - The released outline holds 54.29% with the spares. Synthesis at the shorter period, upsizing and hold
       buffers add area, and 2% more standard-cell area gives about 54.8%, past the 54.5% bound.
     - serious
     - The grade's area budget is (0.545 - 0.5429) x 45,761 = 96 um2. Vt swaps are preferred to upsizing,
       non-critical logic is downsized, and utilization is measured after synthesis and after hold repair.
       If the outline and 54% cannot both hold after three well-founded attempts, the outline stays and the
       utilization is listed as a miss.
     - The target check (utilization) on the grade's routed design: 54.38% (rel-22)
   * - S5
     - A released drop near 3% would pass 3% with the 6% more current of the shorter period (941 / 888 =
       1.06).
     - none (raised as serious)
     - No fault: the released drop is 0.86% (VDD) and 0.835% (VSS), which scales to about 0.92%, far inside
       the limit, so the released grid is kept. The plan now quotes these figures as estimates.
     - The grade's sign-off power-grid and IR check: 0.90% and 0.87% (signoff-fast-6)
   * - S6
     - Wording and minor faults:

       - every path within 53 ps of the worst was said to fail at 888 ps
       - useful skew was stated backwards for the endpoints' successors
       - the grade's testbench was not named, so the ``HBM_BASE`` guard might go untested
       - the spare grid was not checked against 888 ps
       - the gate latencies could have been set from the grade's own clock tree
       - the minimum core reset was feared to be given in core cycles
     - minor
     - In the same order:

       - the paths that fail are those with less than 53 ps of slack in the release
       - a capture clock is delayed only where the paths that it launches keep their slack, and a launch
         clock is advanced only where the paths into it have slack
       - the grade runs the ECO level's bench, the locked bench with the released patch
       - the 30 um grid costs about 90 ps at SS, a tenth of 888 ps
       - the released trunk plan is kept and fixed before the grade's first clock tree run
       - no fault: it is 40 ns, which covers both periods
     - Wording, ``test=hbm_base`` and ``test=resets`` in the grade's sign-off, and the clock report of the
       grade's sign-off against the trunk plan
