Second pass: synthesis margin, power grid and the first whole sign-off
======================================================================

The netlist was synthesized against a clock 80 ps tighter than sign-off's
(commit 21c2e0d, 43,069 cells) and taken to GDS with the grid and trunk
changes of commit bbd08b3. The same database was rebuilt bit for bit at
commit 1543d95, where the outline is fixed, and that rebuild is the one signed
off.

Placed timing
-------------

The 17-deep ripple carry in lane 1's first phase step is gone. Placed timing
at SS (func constraints, scan_en at 0, ideal clocks) now meets:

::

   g_lane[1].u_lane.u_amplitude.u_horner.c2_mu_high[26]    +10.1 ps
   g_lane[0].u_lane.g_step[0]...u_horner.c2_mu_low[24]     +10.8 ps
   g_lane[1].u_lane.g_step[1]...u_horner.c2_mu_high[26]    +11.2 ps

Static IR drop
--------------

The project's IR check (vectorless, 10% activity at 1228.8 MHz, 21 mW of SRAM
power) gave 4.61% on VDD on the first grid. A hand calculation from the grid's
own resistances put most of it in the M7 straps between M8 crossings (about 9
mV) and the M6 straps between M7 risers (about 4 mV); rails, the M2 to M5 via
stacks and M5 added 0.5 to 1.5 mV each. Halving the pitch of the M7, M8 and M9
straps to 10.8 um took about 10 mV off each rail. A denser M6 over the SRAMs
was also tried and rejected: it left the rails beside four tables without vias
and one table at 132.8 mV.

Scan enable
-----------

The flow had timed scan_en as free, so the first repair after the tree spent
itself on scan-enable paths at -153 ps. With scan_en held at 0, as sign-off
holds it, and shift hold repaired with both modes loaded, the repair starts
from -23 ps on real Horner paths. Shift hold at FF ends at +5.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1
     - Pass 2
   * - Placed WNS at SS (ps)
     - -121.0
     - +10.1
   * - Routed setup WNS at SS (ps)
     - +22.9
     - +34.1
   * - Worst hold (ps, FF)
     - +8.8
     - +5.5 (shift)
   * - IR drop VDD / VSS, own check
     - 4.61% / 4.11%
     - 2.76% / 2.55%
   * - IR drop, sign-off (workload activity)
     - not run
     - 2.81%
   * - Cells placed
     - 44,980
     - 45,268
   * - SLVT share
     - 12.0%
     - 18.9%

Whole sign-off
--------------

The first whole run on this database failed only crossings, on a shift-mode
reset entry that sign-off never searches (it was removed), and record, which
needs a recorded run. The recorded run is in ``runs/signoff.csv`` and its
excerpt in ``runs/signoff_excerpt.txt``.
