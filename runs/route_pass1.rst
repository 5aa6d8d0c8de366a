First pass to GDS at ITERATIONS = 3
===================================

The netlist of 42,452 cells (synthesis without FAx1, no synthesis margin) was
taken through the planned clock trunk, routing and GDS. The layout scripts are
those of commit 73e2235; the RTL is that of commit 9f0deb9.

Placement
---------

Placed timing at SS missed the target of -41 ps:

::

   g_lane[1].u_lane.g_step[0].u_phase_step.u_horner.y[15]   -121.0 ps
   ...u_horner.y[14]                                          -97.3 ps
   ...u_horner.u[17]                                          -55.8 ps

Nine of the worst ten endpoints lie in lane 1's first phase step. Its center
is the constant 0x8000, so synthesis reduced the multiplies and, judging the
stage easy, built its sums as 17-deep ripple chains of MAJx2 cells. The same
RTL in lanes 0 and 2 had +53 and +58 ps. An earlier placement of the same
netlist gave -61.9 ps; moving the SRAMs onto the M4 track grid (needed for pin
access in routing) changed the placement and put more LVT cells in the chain.
Repair after the tree closed these paths, but the cause is in synthesis, which
now maps against a clock 80 ps tighter (commit 21c2e0d).

Clock trunk
-----------

The first trunk, three BUFx12f deep behind the RVT root mux, gave taps of 149
to 155 ps against 130 ps; the mux alone took 54 to 68 ps. The SLVT AO22x2 and
two-deep BUFx16f branches brought the taps to 104 to 118 ps, and small pad
buffers in front of the early taps evened them. Trimming branch buffers to
even the taps did not converge, because each change moved the mux load.

Repair and routing
------------------

* With only the func mode repaired after the tree, shift hold at the stream
  inputs was -30.9 ps. Repairing shift hold alone then broke func setup on
  the reset bound (-0.45 ps). Both modes are now loaded for the repairs after
  the tree and at global route.
* A hold margin of 15 ps in shift added 6,355 buffers (+5.5% area) and was
  reverted.
* Routing first stopped at pin access (DRT-0073, 550 SRAM pins with none):
  the SRAMs sat off the M4 track grid. They are now moved by less than a
  track pitch onto it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func (ps)
     - +22.9
     - +127.5
     - +179.5
   * - Hold WNS, func and shift (ps)
     - +25.9
     - +15.3
     - +8.8
   * - Trunk taps (ps, limit 130)
     - 106 to 116
     - 79 to 88
     - 68 to 74
   * - Tap spread (ps, limit 20)
     - 9.9
     - 7.1
     - 5.4
   * - Latest insertion (ps, limit 350)
     - 240.7
     - 180.1
     - 152.0
   * - Skew across regions (ps, limit 80)
     - 18.0
     - 10.5
     - 11.1

Global route overflow was 0 after two extra iterations, the router left no
DRC marker, 94.9% of the flops are behind a regional gate, and SLVT is 12.0%
of the cells.

Sign-off on this database
-------------------------

A run of the logic, timing, layout and deck groups on a copy of this database
passed slack (setup +22.5 ps, hold +8.8 ps), clocks, electrical, sdc,
constrained, exceptions, placement, grid, macros, routing, DRC and LVS. It
failed parasitics on two clock nets whose pad buffer abuts its load
(``clock_trunk_input_pad_0``, ``clock_trunk_lane1_pad_0``), and every check
that reads the final netlist stopped because those two buffers had the same
names as nets. The project's own IR check gave 4.61% on VDD and 4.11% on VSS
against 3%, with the INL SRAMs at the east end the worst. These three faults
are the work of the next pass.
