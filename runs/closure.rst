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

Sign-off (signoff-7)
--------------------

``make signoff NUM_CORES=8`` on a clean clone of commit 700b5ae, with an empty build folder, rebuilt the
design from the RTL and gave SIGNOFF PASS (28 checks passed, 6 not applicable; runs/excerpts/signoff-7.txt),
and the own checks passed (runs/excerpts/own-checks-signoff-7.txt). Its final DEF, netlist and GDS equal those
of route-12 byte for byte. The GDS did so only after commit 700b5ae, which sets the dates that the merge writes
into the library and each structure to zero: before it, two builds differed in those bytes alone. The record
check passed against the figures of signoff-5 (all within 2%).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-10)
     - signoff-7 (route-12)
   * - Setup, func at SS
     - +47.7 ps
     - +45.8 ps
   * - Hold at FF, func and shift
     - +5.3 ps
     - +4.9 ps
   * - Hold at SS and TT, both modes
     - not kept
     - +18.1 ps, +10.0 ps
   * - Static drop, VDD and VSS
     - passed
     - 0.87%, 0.84%
   * - Power
     - 74.7 mW
     - 74.8 mW
   * - Cell area (sign-off)
     - 12,110 um2
     - 12,208 um2
   * - Die area
     - 48,975 um2
     - 48,052 um2
   * - Wire length
     - 1.093 m
     - 1.111 m
   * - Insertion, skew at SS (clock report)
     - 279.4, 26.6 ps
     - 294.2, 26.9 ps
   * - Insertion, skew at FF
     - 184.9, 22.1 ps
     - 199.0, 29.9 ps

The insertion grew by 11 ps at SS from route-11, in the ``gclk_mem`` region, whose deepest flop is at 294.2 ps
against a region mean of 274.4 ps. Every clock target still passes, and each gate's latency is within 20 ps
of the trunk plan. The full clock reports of this database at SS and FF are runs/excerpts/clock-report-SS.txt
and clock-report-FF.txt, from the flow's own parasitics, which is how ``make signoff`` runs them.

The figures of runs/signoff.csv were then renewed from the same clone (run record-1, ``--record`` with the
checks bench, size, placement, routing, slack and power). The sign-off refuses ``--record`` together with
``--release``, and the other recorded figures (exceptions, excepted and timed endpoints, the bound on the
resets) are those of signoff-7 and of signoff-5 alike. Every value in the file now equals signoff-7's.

Hand-off (handoff-1)
--------------------

``make handoff`` then built every view on the same clone in 72 s. Its model check timed a wrapper of each
mode's model at SS and FF with the SDC views and agreed with the sign-off's worst port slacks within 3.5 ps at
every interface (the APB inputs' hold in shift mode at SS, where the model lumps the long north-edge input wire
into one capacitance). runs/excerpts/handoff-signoff-7.txt holds the tables and the checksum list.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 digits)
   * - wasat_voq.gds
     - 152,458,582
     - 895d03f6b7bc6b26
   * - wasat_voq.lef
     - 258,279
     - 75203d26b820a214
   * - wasat_voq.v
     - 17,300,025
     - 6dd519ae2176a8d9
   * - wasat_voq.pg.v
     - 23,091,813
     - 0728a8ccbe614055
   * - wasat_voq_ss.spef, _tt.spef, _ff.spef (equal)
     - 207,984,275
     - 33faca23ea072e50
   * - wasat_voq_func_ss.lib, _tt.lib, _ff.lib
     - 3,142,547, 3,104,650, 3,093,442
     - 9fbcabc0e8a06cfd, 5b7a2d1c907309cf, fb93ea983bb2c53f
   * - wasat_voq_shift_ss.lib, _tt.lib, _ff.lib
     - 3,234,111, 3,289,648, 3,252,167
     - aa7059552ae40dd8, ea76eb8c214534a5, 8a05a0a882146d11
   * - wasat_voq_func_ss.sdc, _tt.sdc, _ff.sdc
     - 389,790, 389,732, 389,814
     - f648d484937097dd, 98b10782c39259dd, 2847b7a369be70cb
   * - wasat_voq_shift_ss.sdc, _tt.sdc, _ff.sdc
     - 390,588, 391,857, 391,857
     - 156386a56e60ea02, 392f595c129e56b0, 9bf4373cb43e6999

The views were built once, on that clone. That they repeat is shown for the layout views only: the DEF,
netlist and GDS that they are written from equal route-12's byte for byte.

Release (release-1)
-------------------

``signoff run signoff/wasat_voq.toml --release`` on the same clone, after the record, applied the release
bars (runs/excerpts/release-1.txt). A release counts no extra bench, so the mutant check ran the main bench
alone::

    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
        note: survivor 10 (all): rtl/voq_icg.sv:10: u_clock_ctrl.u_icg_in.test_enable inverted at pin SE of u_clock_ctrl.u_icg_out.u_cell
        note: survivor 13 (all): rtl/wasat_voq.sv:276: 'drain_busy | spill_busy' stuck at 1 in 'drain_busy | spill_busy | refill_busy', in the logic of u_queue_state.busy_mem
        note: survivor 14 (all): rtl/voq_clock_ctrl.sv:57: u_clock_ctrl.enable_out_q stuck at 1
        note: survivor 26 (all): rtl/voq_queue_state.sv:186: u_queue_state.read_burst_match stuck at 0
        note: survivor 32 (all): rtl/voq_refill.sv:205: u_refill.entry_full[2] stuck at 0 in '!entry_full[e]', in the logic of u_refill.capture_entry

These are the survivors of mut-3, with the same causes (runs/mutants.rst). Release 1.0 is therefore not signed
off. The design, the draw and the benches' other runs were left as they are.
