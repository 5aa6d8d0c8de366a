First placements at ITERATIONS = 2
==================================

Both runs placed the full design with all nine SRAMs in the designed
floorplan, with scan flops swapped in, the four regional gates, 5% OCV and
the 3% setup uncertainty, and were timed at SS with the func constraints
(scan_en held at 0, ideal clocks).

First run
---------

The worst paths ended in lane 1's ``u_edge_compose.empty`` and in
``u_farrow_coef.phase_c1``. WNS was -41.2 ps and TNS -484.6 ps. The lane
and coefficient RTL was still being revised between the two runs, so this run
is kept only as a record and its cause was not analysed further.

Second run
----------

::

   g_lane[1].u_lane.g_step[0].u_phase_step.u_horner.c2_mu_high[1]
     -> ...u_horner.u[16]                                  -18.1 ps
   ...u_horner.u[17]                                       -16.8 ps
   ...u_horner.y[15]                                       -14.7 ps

Twelve endpoints failed, all in the Horner combine stages and the center move.
The worst path has about 22 logic levels, most of them a ripple chain of FAx1
carry cells, on short wires. The cause is the mapping, not the placement.

Fix
---

The full-adder cell was left out of synthesis. At ITERATIONS = 3 the
ideal-clock slack at SS rose from +38 ps to +55 ps, for 12% more cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Placed utilization
   * - first
     - (not recorded)
     - -41.2
     - -484.6
     - (not recorded)
   * - second
     - 28,107
     - -18.1
     - -86.8
     - 57.4%

Not checked in these runs: the clock tree, routing and hold after the tree
(hold at FF before the tree was -9.6 ps, to be repaired after the tree).
