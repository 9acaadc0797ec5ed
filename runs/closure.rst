Closure at the specification's outline
=======================================

These runs move the frozen design (RTL 8ba8ac1) from the first pass's core of 264.65 x 176.31 um to the
outline that the plan now derives from its routed area, and close it again. Every run is at 8 threads unless
it says otherwise.

Outline (route-11)
------------------

Route-10 was signed off at 52.9% in a die of 48,975 um2, over the specification's goal of 48,300 um2. The
floorplan script had taken a growth of 1.15 from the scan netlist to the routed cells, where the frozen design
grew by 1.103. With the measured growth the script gives a core of 261.95 x 174.69 um and a die of 268.43 x
179.01 um (48,052 um2). The trunk channel keeps its 40 um, so each cache's column channel narrows from 45.8 to
44.5 um and the southern strip from 82.3 to 80.7 um. Nothing else in the flow changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10 (signoff-5)
     - route-11
   * - Core, die (um)
     - 264.65 x 176.31, 271.13 x 180.63
     - 261.95 x 174.69, 268.43 x 179.01
   * - Die area (um2)
     - 48,975
     - 48,052
   * - Utilization (target check)
     - 52.9%
     - 54.06%
   * - Final global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - Setup at SS (flow's final report)
     - not kept
     - +40.3 ps
   * - Insertion at SS and FF (clock report, flow's parasitics)
     - 279.4, 184.9 ps
     - 283.0, 186.8 ps
   * - Skew at SS and FF
     - 26.6, 22.1 ps
     - 15.7, 17.9 ps
   * - Gate latencies against the plan
     - all within 20 ps
     - all within 20 ps

The global router's tightest area is at the head block's west column mouth (124% of what detailed routing can
fill at (183.5, 155) um) and 7.3% of the die is above 100%, which detailed routing closed with no violation.
A clean clone of commit b7deabe built the same final DEF and netlist, byte for byte, as this run.

The first whole sign-off on route-11 (signoff-6) ended without a verdict: the machine's memory ran out while
the power check built its simulation beside other runs, and the process was killed. It is not counted.

Electrical (s7-layout)
----------------------

The layout checks of the sign-off alone (``--only``, without the function checks, run s7-layout) passed
everything but electrical::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 30 pins over; worst rebuffer1687/A 0.3623 ns (at most 0.32), rebuffer1709/A 0.361 ns
        fail slew/shift/SS: 30 pins over; worst rebuffer1687/A 0.3623 ns (at most 0.32), rebuffer1709/A 0.361 ns
        fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_pwdata[0], apb_pwdata[1]

Slew. Every pin over the limit lies on the ``scan_en`` tree: the scan-enable pins of flops and the inverters that
timing-driven placement's rebuffering built there. One INVx1 drove seven inverters over 62 um (21 fF) at 362 ps.
Both modes hold ``scan_en`` constant, so the layout tool's timer gives that tree no slew (it read 0 ps at the
INVx1's output), and no repair of the flow ever reached it. The sign-off limits slew there as on any net. The
tree's step now lifts the case analysis on ``scan_en`` for one round of design repair, which found 7 nets and
added 10 buffers, and then sets it again before the constraints are written for the later stages.

Port buffers. Timing-driven placement had rebuilt the port buffers of ``apb_pwdata[0]`` and ``[1]`` as
inverters, and the setup repair of the tree's step then merged each inverter into the AO22 behind it. The
step keeps every buffer on a port net, but matched buffers only. It now keeps inverters on port nets too. Three
``hbm_rd_data`` inputs also meet an inverter, which the sign-off accepts.

.. list-table::
   :header-rows: 1

   * - Figure
     - s7-layout (route-11)
     - s8-elec (route-12 trial build)
   * - Slew over 320 ps, func and shift at SS
     - 30 pins, worst 362.3 ps
     - none
   * - Ports meeting logic
     - 2
     - 0
   * - Setup, hold (worst of every mode and corner)
     - met
     - +45.8 ps, +4.9 ps
   * - Utilization
     - 54.06%
     - 54.18%

In s7-layout the checks placement, size, structure, grid, macros, crossings, equiv, lvs, rtl, parasitics,
slack, corners, power, ir, routing and drc passed.
