Latency pass: two stages out, and the closure that followed
===========================================================

At the shipped three iterations the edge word left 35 (even) and 36 (odd)
core cycles after the DFE launched the beat, against the specification's 34.
Two stages were taken out of the lane after RTL freeze (commit 6d7c55e):

- The edge compose register. The INL tables' own input registers now sample
  their addresses straight from the compose sum of W and mu at c28.
- The corrected-edge register. The edge word register in the output region
  takes the clamped corrected sum and the suppress flag at c31.

The bench's workload run reads 33 and 34 cycles (``FIGURE latency_cycles
34``), and the synthesized netlist (43,370 cells) is equivalent to the RTL.
DRAIN_CYCLES became 22 + 5*ITERATIONS so that it still outlasts the pipeline
by nine cycles.

Placed timing of the stages
---------------------------

``make stage-timing`` reads the placed DEF at SS with the functional
constraints (scan flops, clock gates, OCV, uncertainty and the SRAM derate in,
clocks ideal). Run on commit 4609d11:

::

   stage              slack ps
   coefficients           13.5
   phase_c2_mu            -8.0   coefficient register to lane 0, met after the tree
   phase_u_mu             23.6
   center_move            25.9
   amplitude              13.3
   width_product          35.7
   inl_address            70.6   merged: compose sum into the INL table address
   inl_position           79.9
   inl_product           109.5
   edge_word             125.7   merged: corrected sum into the edge word

Both merged stages have more slack than the Horner stages that set the
clock. The other candidates were not taken: the coefficient register (its
stage has 13.5 ps and the first phase step's multiply 23.6 ps, too little to
share a cycle) and the center move (the constant multiply alone uses most of a
cycle, 25.9 ps left).

Closure
-------

Each pass is a whole rebuild from the netlist, judged by ``signoff run --only
slack`` (and ``power,ir`` where the grid changed).

.. list-table::
   :header-rows: 1

   * - Pass
     - Change
     - Setup (func SS)
     - Worst hold
     - IR VDD / VSS
   * - A
     - new netlist, flow as signed off
     - +20.7 ps
     - +1.6 ps (shift FF, rst_core_n)
     - not run
   * - B
     - flow hold margin 16 ps
     - +20.8 ps
     - +1.9 ps (same path)
     - not run
   * - C
     - margin 16, hold ECO on the reset path
     - +16.1 ps
     - +8.2 ps
     - 2.8157% / 2.7107%
   * - D
     - margin back to 10, ECO kept
     - +17.2 ps
     - +8.0 ps
     - 2.8157% / 2.7100%
   * - E
     - M8 and M9 straps 2 um wide
     - +8.4 ps (reset maximum delay)
     - +9.7 ps (func and shift FF)
     - 2.7687% / 2.6659%
   * - F
     - ECO only where the flow reads under 16 ps (not applied)
     - +23.3 ps
     - +5.6 ps (shift FF, rst_core_n)
     - as E
   * - G
     - ECO threshold 20 ps (applied)
     - +8.4 ps (reset maximum delay)
     - +9.7 ps (func and shift FF)
     - as E

The hold miss of pass A sat on the reset port's path into the core reset
synchronizer in shift mode. The port is timed against the mean arrival of the
port registers, so the path has a window of about 30 ps between its maximum
delay (SS) and hold (FF). The flow read the path's hold 6 to 12 ps better than
sign-off's extracted timing (17.8 ps against 5.6 ps in pass F) and stopped
repairing it at the setup it saw. A larger flow margin (pass B) added about 400
hold buffers and did not reach this path. The fix is an ECO on the routed
database (``flow/eco_hold.tcl``): it measures the flow's own hold slack there
and, under 20 ps, puts one SLVT buffer ahead of the first stage and routes it.

The static drop rose by 0.003 points over the signed-off layout (2.8129% VDD),
at the same node beside lane 0's INL table. Neither hold margin changed it.
The M8 and M9 straps, which carry no signals, were widened from 1.6 um to the
layers' limit of 2 um, and the drop fell to 2.77% on VDD and 2.67% on VSS.

Not run on passes A to G: DRC and LVS (run on E, clean), the bench on the
netlist, and the trunk report. They are in the whole sign-off run of the final
database.
