Release 1.1 ECO: narrow and crossed pulses
==========================================

Release 1.1 suppresses a pulse whose corrected fall lies less than 16 codes after its corrected rise
(``eco/README.rst``). We made the change as a functional ECO on the routed 1.0 database (6_final.def
sha256 9a59d71a9cfe), with the RTL and test changes as patches in ``eco/``. The database that was
signed off is ``build/flow/results/asap7/pec/eco1/6_final.def`` (sha256 8d4973617370), built by
``make eco`` at commit c307a34. Its sign-off run with ``--record`` is in
``runs/eco1_signoff_excerpt.txt``.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1 ECO
     - Source
   * - Cells added, removed, resized, moved
     - 
     - 1,448, 0, 0, 0
     - sign-off ``frozen``
   * - Nets rerouted
     - 
     - 1,854
     - sign-off ``frozen``
   * - Frozen items (ports, pins, pin order, outline, clock tree, placement)
     - 
     - 6 of 6 unchanged
     - sign-off ``frozen``
   * - Cell area
     - 6,993.8 um2
     - 7,154.4 um2
     - sign-off ``placement``
   * - Utilization
     - 57.8%
     - 58.9%
     - sign-off ``placement``
   * - Worst setup, func SS
     - +8.4 ps
     - +7.6 ps
     - reset port maximum delay, both
   * - Worst setup through the patch, func SS
     - 
     - +20.7 ps
     - ``eco/eco_timing.tcl``
   * - Worst hold, func and shift FF
     - +9.7 ps
     - +9.7 ps
     - the same scan path in ``u_unpack``
   * - Worst hold through the patch, func FF
     - 
     - +54.6 ps
     - ``eco/eco_timing.tcl``
   * - Static IR drop, worst rail
     - 2.77%
     - 2.77%
     - sign-off ``ir``
   * - Power at the workload, TT
     - 69.54 mW
     - 69.76 mW
     - sign-off ``power``

The patch holds 1,448 cells (1,045 SLVT, 288 LVT, 115 RVT), mostly XOR2 (207), INV (183), AND2 (159)
and MAJ (140). No
cell of 1.0 was removed or resized, and no repair round was needed after routing, because sign-off's
parasitics showed no setup or hold miss. The timing figures through the patch are from
``eco/eco_timing.tcl`` on sign-off's SS and FF parasitics of the same DEF.

The worst setup path through the patch is the filter's own, from lane 0's fall terms through
the narrow decision and its fanout to ``u_output.edge_code[22]`` (func SS, sign-off's parasitics of
the recorded database)::

   g_lane[0].u_lane.u_inl_fall.value_product[1]$_DFF_P_/QN     128.2   371.4 v
   ... 20 gates of the filter ...
   eco1_cell_920/Y (OR2x6_ASAP7_75t_SL)                           31.0   864.6 v
   eco1_cell_1423/Y (INVx8_ASAP7_75t_SL)                          17.5   882.1 ^
   eco1_cell_1425/Y (BUFx2_ASAP7_75t_R)                           44.8   927.0 ^
   eco1_cell_1424/Y (AND2x2_ASAP7_75t_SL)                         20.4   947.3 ^
   u_output.edge_code[22]$_DFF_P_/D                                       947.4 ^
   data required time                                                     968.0
   slack (MET)                                                             20.7

Trials
------

Each trial was judged at placement from the ECO script's own report (``estimate_parasitics
-placement`` on the routed 1.0 database with the patch placed). Trial E was the first to be signed
off, and trial J (below) is the database of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 8 50 12 15 15

   * - Trial
     - Patch
     - Cells
     - Setup through the patch at placement
     - Outcome
   * - A
     - Compare of the clamped codes ahead of the edge word register (fall < rise + 16)
     - 224
     - -167.8 ps
     - The compare, the select buffer tree (fanout 23) and the AND follow the correction in series.
   * - B
     - Narrow from the sums' terms in parallel, cone cut wherever the database had an equal net
     - 1,202
     - -129.2 ps
     - The cut reused the 1.0 sums, whose adders are slow, so the filter still waited for them.
   * - C
     - As B, cut only at registers, SRAMs, ports and the kept 1.0 next word
     - 1,399
     - -36.9 ps
     - The filter has its own sums, mapped against the 1.0 synthesis margin (80 ps).
   * - D
     - As C, synthesized with a 200 ps margin
     - 1,422
     - +15.4 ps
     - Met. Sign-off ``equiv`` then failed on 10 edge word registers (below).
   * - E
     - As D, with only literal constants tied
     - 1,448
     - +15.4 ps
     - SIGNOFF PASS, +29.7 ps through the patch with extracted parasitics, own IR and trunk
       checks failed (below).

Trial D's layout passed ``frozen``, ``slack`` and ``electrical``, but its whole sign-off run failed
``equiv``: 10 of 8,242 registers' next states differed from the resynthesized netlist
(``u_output.edge_code[12:15]``, ``[60:63]``, ``edge_suppress[0]`` and ``[2]``). The ECO script had
tied three nets of the new netlist to constants, because they were constant on all 4,096 simulated
patterns, although they are not constant. The script now ties only the new netlist's literal constants, and ``make eco-equivalence``
proves the ECO netlist equal to the resynthesized one register by register (16,917 points) before
sign-off reads it.

Placement for the supply and the clock
--------------------------------------

Trial E passed sign-off, but two of the project's own checks failed on it. The IR check (vectorless,
10% input activity, SS) read 3.93% on VDD and 3.62% on VSS, against 2.76% and 2.55% in 1.0, at
the patch's cells on the east edge (146.5, 22.4 um). The free sites of the output region lie in the
strip east of the last M9 straps (VDD at 140.76 um, VSS at 137.16 um), which is fed only
sideways, and the legalizer had filled it. The trunk comparison found the output region's
insertion 1.5 ps later at SS than in 1.0. No clock wire had moved, but new wires beside the output
clock leaves raised their extracted capacitance by 8 to 36%.

.. list-table::
   :header-rows: 1
   :widths: 8 46 14 14 18

   * - Trial
     - Placement of the patch
     - Setup at placement
     - Own IR check (VDD, VSS)
     - Output insertion against 1.0 (SS)
   * - E
     - seeds at the mean of the placed neighbours
     - +15.4 ps
     - 3.93%, 3.62%
     - +1.5 ps
   * - F
     - filter seeded west of 137 um
     - -66.6 ps
     - 2.79%, 2.58%
     - not run
   * - G
     - filter seeded west of 142 um
     - +14.2 ps
     - 3.26%, 3.61%
     - not run
   * - H
     - as G, no new cell east of 145.5 um
     - +15.9 ps
     - 2.82%, 2.79%
     - +1.3 ps
   * - I
     - as H, new nets east of 142.5 um at double spacing
     - +15.9 ps
     - 2.82%, 2.79%
     - +3.5 ps (FF)
   * - J
     - as H, each gate that drives an edge word register seeded on it
     - -3.9 ps
     - 2.97%, 2.72%
     - +1.1 ps
   * - K
     - as J, filter seeded west of 140 um
     - +1.7 ps
     - 3.13%, 3.27%
     - +1.0 ps
   * - L
     - as J, the five new nets of 8 pins or more, mostly the lanes' narrow fanout, at double spacing
     - -3.9 ps
     - 2.97%, 2.72%
     - +1.2 ps

Trial F met the supply but had no free sites near its seeds, so the legalizer moved cells by up to
17.5 um. Trial I made the router reroute 14 clock nets of the output region to keep the new spacing,
which moved the output tap by 1.5 ps. Trial L spaced only the three lanes' narrow fanout nets, which
coupled most to the clock leaves in trial J (0.22 fF each at most), but the router then rerouted one
output clock leaf and the insertion moved 1.2 ps. We kept trial J. Its setup at placement is an estimate on the
routed database; sign-off's parasitics give the figures above. The output insertion still moves by
1.1 ps at SS (0.7 ps at TT, 0.6 ps at FF), above the 1 ps that a frozen tree should hold, and the
trunk comparison fails on it (``runs/eco1_trunk_compare.txt`` lists every figure). Every clock wire is routed as in 1.0, and every target of the trunk
report still passes (the output region's insertion is 241.3 ps at SS, against 350 ps).

Other faults on the way:

- The first patch held constants, which the database has no net for. The script now gives each such
  pin a tie cell, as the flow's tie repair does. None is left in trial E.
- The legalizer moved 88 of the new cells over 12 rows or more from their seed places (at most
  5.6 um in trial E), since the output region is full near the east edge. The setup figures above
  include that.

Not checked
-----------

- The ECO script's matching by simulation is a heuristic. Its result rests on the proofs that follow
  it (``make eco-equivalence``, sign-off ``equiv`` and ``rtl``), not on the matching itself.
- The clamp cases of the narrow filter are not reached by any legal input, so the bench cannot test
  them. They are covered by the proof of the lane's expression against the plain rule
  (``make check-narrow-proof`` on the decision's lines in 76 s, and ``make check-narrow-lane-proof`` on
  each whole patched lane, codes included, in 40 s).
