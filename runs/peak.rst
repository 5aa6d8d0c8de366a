Release 1.5: the peak grade at 1474.56 MHz
==========================================

The peak grade is a new implementation of the 1.1 sources (the 1.0 RTL with
the narrow-pulse patch, ITERATIONS = 3) with clk_core constrained at 678.1 ps
(the generator's 678.168 ps rounded down, 4424.13 Mpulse/s on the bench) and
clk_dfe at 1356.2 ps, in the 1.0 outline with the 1.0 pins and abstract. No
RTL, model, bench or vector file changes. ``make peak-gds`` builds it into
the flow variant ``peak`` (``peak/peak.mk``, ``peak/config.mk``, the grade
rules of ``scripts/grade.mk``), and ``signoff/pec_peak.toml`` signs it off.
Its functional constraints (``constraints/pec_peak_func.sdc``) set the clocks
and read the grades' common part (``constraints/pec_grade_func.sdc``), and
its synthesis reads the grades' common synthesis constraints at high effort.

Setup ECO replay
----------------

Before the grade's first run, the setup ECO (``flow/eco_setup.tcl``, 15 ps
target) was run on the top grade's routed database before fill (the database
of ``6_final.def`` sha256 ``3801f3c3fd6f``, rebuilt identical at this
commit's parent) under the peak grade's constraints (``make
peak-eco-replay``). Sign-off's slack check extracted the top grade's
``6_final.def`` and the replay's DEF, and the stage table read those
parasitics with the peak grade's constraints
(``runs/peak/replay_stage_timing_before.txt`` and ``..._after.txt``). This is
a calibration, not a release: it is the first time that the ECO met negative
paths.

In the flow's extraction the ECO found 537 endpoints under its target, the
worst at -13.7 ps. It sized or swapped 953 cells (138 up, 219 down, 596 Vt
swaps), of which 590 kept their footprint and 357 were resized or added, and
it added 5 hold buffers of its own where its changes left hold under the
flow's margin. 1,077 routed nets were routed again, with no routing
violation left. Its last pass read +6.8 ps against the target and it stopped
with "unable to repair all setup violations" against the 15 ps target; the
flow's extraction then read +13.1 ps on the worst endpoint and hold +8.0 ps.
Sign-off's slack check read -7.8 ps setup and +9.1 ps hold before, and
+17.7 ps setup and +7.6 ps hold after.

.. list-table:: Replay, worst slack into each stage at 678.1 ps, SS, sign-off's parasitics (ps)
   :header-rows: 1

   * - Stage
     - Before the ECO
     - After the ECO
     - Gain
   * - coefficients
     - +4.0
     - +20.0
     - 16.0
   * - phase C2 x mu
     - -5.3
     - +18.9
     - 24.2
   * - phase u
     - +9.0
     - +19.5
     - 10.5
   * - phase u x mu
     - -7.8
     - +17.9
     - 25.7
   * - phase sum
     - +18.8
     - +20.6
     - 1.8
   * - center move
     - -6.9
     - +17.7
     - 24.6
   * - amplitude
     - -5.9
     - +18.0
     - 23.9
   * - width address
     - +161.3
     - +161.1
     - -0.2
   * - width read
     - +367.4
     - +367.4
     - 0
   * - width product
     - -0.7
     - +19.1
     - 19.8
   * - width
     - +30.3
     - +31.6
     - 1.3
   * - INL address
     - +2.3
     - +19.7
     - 17.4
   * - INL position
     - +15.1
     - +23.2
     - 8.1
   * - INL read
     - +365.9
     - +365.9
     - 0
   * - INL product
     - +96.7
     - +96.7
     - 0
   * - edge word with the narrow filter
     - -1.1
     - +18.8
     - 19.9

The ECO brought every stage under 18 ps of slack up to its target, whether
negative or not, and left the others. Each stage ended 2.7 to 5.6 ps above
the 15 ps target with sign-off's parasitics, the same side of the target as
the gap between the flow's extraction (+13.1 ps) and sign-off's (+17.7 ps).
So the ECO's reach on this database is at least 25.7 ps, and its expected
gain on a routed stage is what that stage lacks of about +18 ps, up to at
least 25 ps.

Budget and levers
-----------------

The period falls by 29.5 ps and the setup uncertainty by 0.88 ps, so every
stage loses 28.6 ps against the top grade. The budget is 1.4's routed stage
table after its setup ECO less 28.6 ps. Six stages start short, by 27.6 ps in
all; INL address and coefficients are next.

The levers and expected gains below were written down and committed before
the placement of run A. The synthesis of run A had run before (at the commit
that set the grade up), and its report was read: 43,536 cells and 7,743 um2
(1.4: 43,420 and 7,704 um2), worst slack at ideal clocks and fan-out wires
-157.1 ps (1.4: -145.8 ps at 707.6 ps), and its layout estimate "missed by
0 ps" (1.4: "met with 0 ps to spare"). The last column is filled in from
run A's routed table after the ECO.

.. list-table:: Budget and levers (ps, SS)
   :header-rows: 1

   * - Stage
     - 1.4 routed
     - Budget at 678.1 ps
     - Lever
     - Expected gain
     - Run A routed
   * - phase u x mu
     - +20.8
     - -7.8
     - mapping at 678.1 ps; setup ECO (Vt swap of the LVT and RVT cells on
       1.4's worst path)
     - mapping 5 to 15, ECO to about +18
     - (run A)
   * - center move
     - +21.7
     - -6.9
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - (run A)
   * - amplitude
     - +22.7
     - -5.9
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - (run A)
   * - phase C2 x mu
     - +23.3
     - -5.3
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - (run A)
   * - edge word with the filter
     - +27.5
     - -1.1
     - the filter's 40 ps synthesis margin at the new period; setup ECO
     - mapping 5 to 15, ECO to about +18
     - (run A)
   * - width product
     - +28.0
     - -0.6
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - (run A)
   * - INL address
     - +30.9
     - +2.3
     - setup ECO sizing of the width drivers into the table pins
     - mapping 0, ECO to about +18
     - (run A)
   * - coefficients
     - +32.6
     - +4.0
     - setup ECO sizing of the unpack history fan-out
     - mapping 0 to 10, ECO to about +18
     - (run A)

The reasons for these figures:

- Synthesis is no lever left: it maps at high effort as 1.4 does
  (``tools/synth_grade.tcl`` in ``SYNTH_HIGH_EFFORT``). Mapping at 678.1 ps
  at that effort is the lever. By synthesis' own figure at ideal clocks the
  mapping took back 18.2 ps of the 29.5 ps step in the period (worst slack
  -145.8 ps at 707.6 ps, -157.1 ps at 678.1 ps), with 0.5% more area. Wires
  and the tree take part of that back once placed, so 5 to 15 ps is expected
  on the multiply stages, and nothing on INL address, a register to SRAM pin
  path with little logic.
- The setup ECO's expected gain is the replay's: it took each of the six
  short stages from -7.8 to -0.7 ps to +17.7 to +19.1 ps with sign-off's
  parasitics, gains of 19.8 to 25.7 ps, by sizing and Vt swap (596 of 953
  changes were Vt swaps). The target stays at 15 ps. In run A it is expected
  to take every stage that the routed table before it reads within about
  25 ps of zero to about +18 ps with sign-off's parasitics.
- 1.4's worst path (lane 1, mu delay into u x mu high) has seven LVT or RVT
  cells among its fourteen logic cells, so the Vt swap has room there. SLVT
  stood at 12.9% in 1.4 against the 35% cap.
- No placement or clock lever is taken in run A. 1.4's worst path lost about
  9 ps to skew between two leaves of lane 1's tree after the common path's
  pessimism was removed; the tree's useful skew is held for a second attempt
  if the routed table before the ECO reads more than about 25 ps short.
- Area: the netlist's 7,743 um2 plans about 0.564 of the 1.0 core against the
  floorplan check's bound of 0.57 (1.4: 0.561). The ECO's area is not read by
  that check.
