Release 1.1 ECO: narrow and crossed pulses
==========================================

Release 1.1 suppresses a pulse whose corrected fall lies less than 16 codes after its corrected rise
(``eco/README.rst``). We made the change as a functional ECO on the routed 1.0 database (6_final.def
sha256 9a59d71a9cfe), with the RTL and test changes as patches in ``eco/``. The database that was
signed off is ``build/flow/results/asap7/pec/eco1/6_final.def`` (sha256 087d465185a3), built by
``make eco`` at commit a55334d. Its sign-off run is in ``runs/eco1_signoff_excerpt.txt``.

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
     - 1,850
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
     - +7.7 ps
     - reset port maximum delay, both
   * - Worst setup through the patch, func SS
     - 
     - +29.7 ps
     - ``eco/eco_timing.tcl``
   * - Worst hold, func and shift FF
     - +9.7 ps
     - +9.7 ps
     - the same scan path in ``u_unpack``
   * - Worst hold through the patch, func FF
     - 
     - +56.6 ps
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

The worst setup path through the patch ends at ``u_output.edge_code[51]``. It is the 1.0
correction of lane 2's rise edge (arriving at 915.2 ps) followed by one AND2 of the patch, so the
filter itself is off the critical path (func SS, sign-off's parasitics of the recorded database)::

   remap1224/Y (OA21x2_ASAP7_75t_R)              43.8   915.2 ^
   eco1_cell_1394/Y (AND2x2_ASAP7_75t_SL)        22.7   937.9 ^
   u_output.edge_code[51]$_DFF_P_/D                     938.4 ^
   data required time                                   968.1
   slack (MET)                                           29.7

Trials
------

Each trial was judged at placement from the ECO script's own report (``estimate_parasitics
-placement`` on the routed 1.0 database with the patch placed), and only the last was signed off.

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
     - SIGNOFF PASS, +29.7 ps through the patch with extracted parasitics.

Trial D's layout passed ``frozen``, ``slack`` and ``electrical``, but its whole sign-off run failed
``equiv``: 10 of 8,242 registers' next states differed from the resynthesized netlist
(``u_output.edge_code[12:15]``, ``[60:63]``, ``edge_suppress[0]`` and ``[2]``). The ECO script had
tied three nets of the new netlist to constants, because they were constant on all 4,096 simulated
patterns, although they are not constant. The script now ties only the new netlist's literal constants, and ``make eco-equivalence``
proves the ECO netlist equal to the resynthesized one register by register (16,917 points) before
sign-off reads it.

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
  (``make check-narrow-proof``).
