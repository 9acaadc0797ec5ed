Placement of the trial netlist
==============================

These runs take the full-size slice (64 queues, eight SRAMs) from synthesis to detailed placement on the
scripted floorplan, and time it at SS with ideal clocks (``make place-report``).

Channel mouths (place-1, place-2)
---------------------------------

The first placements filled the 30 to 45 um channels between the SRAM columns with logic right up to their
mouths, where the bank buses leave the channels for the southern strip. The trial global route overflowed
there and the worst paths ran through detours around the mouths, with a WNS of -17.8 ps. We put soft
placement blockages 10 um deep over each channel mouth. The overflow at the mouths went away and the WNS
became +24.3 ps on the same RTL, so the blockages stay in ``flow/macros.tcl``.

Finished core units (place-3, place-4)
--------------------------------------

With the drain, refill, head cache and dequeue finished, synthesis gives 72,349 cells with 11,317
registers, 21,918 um2 with the SRAMs, against the plan's 50,000 cells. The floorplan script sizes the core
from that area for 54% (262.3 x 175.0 um, die 268.8 x 179.3 um).

Figures of place-4, commit 3940216::

    Placed: setup WNS -24.4 ps, TNS -243.2 ps
    Placed: hold WNS 28.4 ps with ideal clocks
    Placed: 84313 cells and 4727 taps, cell area 11522.4 um2, SRAMs 12448.8 um2
    Placed: utilization 52.2% of 45897.6 um2
    Placed: flavours R 68.5%, SL 8.9%, L 22.6%
    Placed: 11317 flops, 96.5% behind a regional gate (pclk_root 99, clk_free 298, gclk_out 992, gclk_mem 5798, gclk_in 4130)

Worst paths::

    slack  stages cells_ps wires_ps startpoint -> endpoint
    -24.4  20     775.8    57.2     u_ingress.stage_queue[5]/QN -> u_ingress.stage_queue[2]/D
    -21.5  14     350.2    62.1     hbm_wr_ready -> u_spill.offer_toggle[2]/D
    -18.6  11     323.4    81.0     hbm_wr_ready -> u_spill.hbm_wr_data[117]/D
    -13.7  25     809.4    49.4     u_refill.read_event_queue[2]/QN -> u_queue_state.in_hbm[29]/D
     -4.4  23     808.3    3.2      u_dequeue.entry_queue[6]/QN -> u_dequeue.deq_req_ready/D

The WNS is 2.6% of the period, inside the 5% that the trial netlist allows. Two kinds of path remain:

- ``hbm_wr_ready`` reaches the spill's output registers through 11 to 14 stages, since the ready input
  selects the next beat of the held output. The spill registers are placed in the trunk channel, 100 um from
  their south-west pins. The input has 470 ps of external budget. Registering the ready input at the port
  and placing the burst buffer under the tail block, as the plan has it, are the fixes for the first full
  pass.
- Logic depth in the ingress fill-offset stage and the per-queue state updates of refill and dequeue (20 to
  25 stages, under 60 ps of wire). These are RTL work.

place-3 ran a trial global route for analysis only: 272 overflowed edges, almost all on M6 over the inner
SRAM columns, where the bank read buses cross the macros on their way to the spill and refill logic. Moving
the burst buffer under the tail block should relieve them. No detailed routing was run.

The trial netlist does not check hold repair, the clock tree, the FF corner or routing. Those come with the
first full pass.
