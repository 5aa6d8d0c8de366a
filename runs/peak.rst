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
violation left. Its own estimate ended at +6.8 ps on the worst endpoint,
short of the 15 ps target, and the repair reported that it could not reach
the target everywhere; the flow's extraction after rerouting then read
+13.1 ps on the worst endpoint and hold +8.0 ps.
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
run A's routed table with sign-off's parasitics; the ECO changed nothing in
run A.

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
     - +22.4
   * - center move
     - +21.7
     - -6.9
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - +19.9
   * - amplitude
     - +22.7
     - -5.9
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - +27.0
   * - phase C2 x mu
     - +23.3
     - -5.3
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - +19.8
   * - edge word with the filter
     - +27.5
     - -1.1
     - the filter's 40 ps synthesis margin at the new period; setup ECO
     - mapping 5 to 15, ECO to about +18
     - +35.7 (filter +37.9)
   * - width product
     - +28.0
     - -0.6
     - mapping; setup ECO
     - mapping 5 to 15, ECO to about +18
     - +30.3
   * - INL address
     - +30.9
     - +2.3
     - setup ECO sizing of the width drivers into the table pins
     - mapping 0, ECO to about +18
     - +41.9
   * - coefficients
     - +32.6
     - +4.0
     - setup ECO sizing of the unpack history fan-out
     - mapping 0 to 10, ECO to about +18
     - +24.7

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

Every short stage ended 19.8 to 35.7 ps above zero, 25.1 to 36.8 ps above
its budget. Mapping gave more than expected, and the ECO nothing. By the
table after global routing, before any ECO, the six short stages already
read +11.9 to +25.4 ps, 0.6 to 12.1 ps better than 1.4's at 707.6 ps, so
mapping at 678.1 ps and this placement recovered 29.2 to 40.7 ps against
1.4's table after global routing less 28.6 ps, where 5 to 15 ps had been
expected. The ECO's expected gain was
not needed: the flow's extraction read +15.4 ps on the worst endpoint, above
its 15 ps target, so it changed no cell. Its reach on negative paths rests
on the replay alone.

Trial: run A
------------

Synthesis maps the patched sources at 678.1 ps with the 80 ps margin on
clk_core and the narrow filter's cone 40 ps tighter, at high effort, from
the grades' common synthesis constraints (``tools/synth_grade.tcl``). The
report gives 43,536 cells and 7,743 um2 with the nine SRAMs (1.4: 43,420 and
7,704 um2), and sign-off counts 43,527 cells without them. The floorplan
check reads 0.564 of the 1.0 core against its bound of 0.57 (1.4: 0.561). It
was placed in the 1.0 floorplan with the fast grade's grid and clock spacing,
on 8 threads.

After the tree and the global routes (``make peak-stage-timing-grt``) every
stage was positive, worst +11.9 ps on center move, against the routing limit
of -33.9 ps. Global routing left no overflow, and its tightest area is at 90%
of what detailed routing can fill, at (91.2, 35.3) um. Run A was therefore
routed. Detailed routing ended with no violation. The setup ECO then read
+15.4 ps on the worst endpoint in the flow's extraction and changed nothing:

::

  ECO setup before: setup worst 15.4 ps, total 0.0 ps; hold worst 8.7 ps
  ECO setup: 0 cells swapped within their footprint, 0 cells resized or added
  ECO setup: 0 routed nets routed again
  ECO setup after: setup worst 15.4 ps, total 0.0 ps; hold worst 8.7 ps

The routed stage table was read with sign-off's parasitics before the ECO
(``make peak-stage-timing-pre-eco``, on the DEF the ECO keeps) and after it
(``make peak-stage-timing-routed``), and the two are the same. Every stage
was positive, so run A closed, and no second or third attempt was made.

.. list-table:: Worst slack into each stage, run A, SS (ps)
   :header-rows: 1

   * - Stage
     - Placed, ideal clocks
     - After global routing
     - Routed, before the setup ECO
     - Routed, after the setup ECO
     - 1.4 routed
   * - coefficients
     - +8.2
     - +12.2
     - +24.7
     - +24.7
     - +32.6
   * - phase C2 x mu
     - +7.1
     - +12.8
     - +19.8
     - +19.8
     - +23.3
   * - phase u
     - +54.4
     - +28.9
     - +34.6
     - +34.6
     - +37.6
   * - phase u x mu
     - +10.4
     - +13.2
     - +22.4
     - +22.4
     - +20.8
   * - phase sum
     - +59.0
     - +33.1
     - +41.9
     - +41.9
     - +47.5
   * - center move
     - +11.2
     - +11.9
     - +19.9
     - +19.9
     - +21.7
   * - amplitude
     - +8.8
     - +19.7
     - +27.0
     - +27.0
     - +22.7
   * - width address
     - +116.2
     - +111.7
     - +109.6
     - +109.6
     - +189.9
   * - width read
     - +374.5
     - +364.9
     - +365.1
     - +365.1
     - +396.0
   * - width product
     - +7.6
     - +19.7
     - +30.3
     - +30.3
     - +28.0
   * - width
     - +96.9
     - +44.7
     - +53.1
     - +53.1
     - +58.9
   * - INL address
     - +21.6
     - +30.3
     - +41.9
     - +41.9
     - +30.9
   * - INL position
     - +35.3
     - +24.0
     - +29.7
     - +29.7
     - +43.7
   * - INL read
     - +376.1
     - +364.5
     - +366.2
     - +366.2
     - +394.5
   * - INL product
     - +109.5
     - +113.9
     - +118.4
     - +118.4
     - +125.3
   * - edge word
     - +69.3
     - +25.4
     - +35.7
     - +35.7
     - +27.5
   * - narrow filter (INL products to edge word)
     - +75.9
     - +25.4
     - +37.9
     - +37.9
     - +27.5

From global routing to routing the logic stages gained 4.5 ps (INL product)
to 12.5 ps (coefficients), width address lost 2.1 ps and the SRAM read
stages moved by up to 1.7 ps. The placed table at ideal clocks reads lower
than the one after global routing for eight stages, which the tree later
helps. The tables are in
``runs/peak/stage_timing_*.txt``.

Worst paths
-----------

The worst setup path at SS (``runs/peak/timing_func_SS_setup.txt``, +19.8 ps)
runs from the phase C2 coefficient register into lane 2's first phase step,
the high half of C2 x mu. The worst hold path at FF (+8.6 ps, func and
shift, ``timing_func_FF_hold.txt`` and ``timing_shift_FF_hold.txt``) runs in
lane 2's first phase step from y into mu_out. Hold was repaired with the
flow's 10 ps margin; the reset hold ECO found 20.7 ps in the flow's timing
against its 20 ps target, so it added nothing.

Grid and IR
-----------

The grid is the fast grade's (``fast/pdn.tcl``), unchanged. On the globally
routed database the own check read 2.24% on VDD at (91.6, 5.7) um and 2.00%
on VSS (``make peak-check-ir-grt``). After routing it read 2.28% on VDD at
(92.3, 105.6) um, a cell row under the core's top edge, and 1.96% on VSS
(``make peak-check-ir``), and sign-off's ``ir`` read 1.74% on VDD and 1.66%
on VSS, worst at lane 0's INL rise table (1.4: 1.67%). The own check's worst
SRAM pin is the same table at 10.26 mV. 1.4 read 2.02% and 1.80% after
global routing and 1.96% and 1.75% routed in the own check. Both rails
stayed under 3% at both readings, so nothing below M9 was strengthened.

Sign-off and own checks
-----------------------

``signoff run signoff/pec_peak.toml --record`` at commit 8fab0c6 on this
database (``6_final.def`` sha256 ``5e7bd3ce29c2``) gave SIGNOFF PASS with 30
checks, in both modes at SS, TT and FF (``runs/peak/signoff_excerpt.txt``).
Its own checks (``make peak-checks``) passed on the same database: latency,
four-state reset, clock gates, scan shift through all 16 chains, IR, layers,
Vt mix, floorplan, trunk report, abstract equal to 1.0, views and models
(within 0.46 ps), and the routed netlist proved equal to the patched RTL
(439 points in 81 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - Peak grade
   * - Worst setup at SS
     - +20.8 ps (lane 1 step 1, mu delay into u x mu)
     - +19.8 ps (phase C2 coefficient into lane 2 step 0 C2 x mu)
   * - Narrow filter at SS, routed
     - +27.5 ps at 707.6 ps
     - +37.9 ps at 678.1 ps
   * - Worst hold (FF)
     - +9.1 ps
     - +8.6 ps (lane 2 step 0, y to mu_out)
   * - Hold buffers (after the tree, at global routing, twice)
     - 511 (318, 169, 24)
     - 599 (406, 141, 52)
   * - Synthesized netlist (synthesis report, SRAMs included)
     - 43,420 cells, 7,704 um2
     - 43,536 cells, 7,743 um2
   * - Utilization at the floorplan, routed
     - 0.561, 0.582
     - 0.564, 0.587
   * - Cells placed
     - 45,239
     - 45,620
   * - Cell area (sign-off)
     - 7,055 um2
     - 7,135 um2
   * - Vt mix, LVT / RVT / SLVT
     - 30.7% / 56.4% / 12.9%
     - 33.9% / 50.3% / 15.7%
   * - Static IR, own check routed, VDD / VSS
     - 1.96% / 1.75%
     - 2.28% / 1.96%
   * - Static IR, sign-off, worst rail
     - 1.67%
     - 1.74%
   * - Power, workload, SS / TT / FF, one copy (estimate)
     - 66.2 / 80.3 / 100.0 mW
     - 69.8 / 84.3 / 105.1 mW

Power rises with the clock's 4.3% and the SRAM figures scaled by 1.2
(``make peak-power-corners``); the TT figure equals sign-off's. The plan
expected about 84 mW at TT and 105 mW at FF. Hold buffers grew by 88, all
of them in the repair after the tree, as SLVT grew by 2.8 points.

The trunk report (``runs/peak/trunk_report.txt``) against 1.4's at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 1.4
     - Peak grade
     - Target
   * - Taps, port to tap pin
     - 106.5 to 115.9 ps
     - 106.5 to 115.7 ps
     - at most 130 ps, within 20 ps
   * - Tap spread
     - 9.4 ps
     - 9.2 ps
     - at most 20 ps
   * - Latest insertion, clk_core
     - 238.5 ps
     - 249.3 ps
     - at most 350 ps
   * - clk_core skew across regions
     - 15.8 ps
     - 16.2 ps
     - at most 80 ps
   * - clk_dfe against clk_core at the unpack registers
     - -6.1 ps
     - +1.7 ps
     - within 40 ps
   * - Port registers from their mean
     - 7.0 ps
     - 8.9 ps
     - within 30 ps
   * - Flops behind regional gates
     - 94.9%
     - 94.9%
     - at least 85%
   * - Gate enable setup slack, worst
     - 188.8 ps
     - 265.3 ps (lane 2, from the reset register)
     - not negative

The gate enables kept more than the plan's 160 ps. Clock nets keep their
double spacing (the fast grade's ``clock_spacing.tcl``).

Ports and exceptions
--------------------

``constraints/pec_peak_func.sdc`` sets 678.1 ps and 1356.2 ps with 20.35 ps
and 40.69 ps of setup uncertainty and reads the grades' common part, which is
the top grade's file with the clocks as variables: the DFE, radio timer and
converter budgets in picoseconds (650, 450 and 370 ps), the other functional
ports at half the core cycle (339.05 ps), and the reset bound asked of the
timer per mode. The exceptions are 1.4's, and each reason still holds at
678.1 ps: the reset bound of one period after the domain's mean clock arrival
replaces the setup check of an asynchronous port, and hold from the reset
ports is not checked because the second synchronizer stage absorbs an early
or late change. Sign-off's ``exceptions`` and ``sdc`` checks passed (8
exceptions on 8 endpoints).

.. list-table:: Port paths, period less budget less uncertainty, and sign-off's worst slack at SS (ps)
   :header-rows: 1

   * - Port
     - Inside the block
     - Planned slack
     - Worst slack
   * - edge word outputs
     - 287.75
     - about 105
     - +118.8 (``edge_code[45]``)
   * - tx_on input
     - 207.75
     - (not planned)
     - +30.1 (into ``tx_on_q``)
   * - reset ports (bound)
     - one period after the mean arrival
     - about 142
     - +135.2 (``rst_core_n`` into its first synchronizer stage)

The lines are at the end of ``runs/peak/timing_func_SS_setup.txt``. The reset
bound's slack is the half-cycle input budget (339.05 ps) less the path from
the port into the first synchronizer stage. The plan took 1.4's 155.7 ps
less the budget's 14.75 ps step, 141.0 ps, and the path came out 5.8 ps
longer than 1.4's, so 135.2 ps remain.

Ceiling probe at 1536 MHz
-------------------------

After the grade closed, one attempt was made at 651.0 ps (``probe/probe.mk``,
flow variant ``probe``, 6 threads): the 1.1 sources, the grades' common
constraints with 651.0 ps, 1302.0 ps, 19.53 ps and 39.06 ps
(``constraints/pec_probe_func.sdc``), synthesis at high effort with the
80 ps margin, and the peak grade's flow configuration with the setup ECO at
15 ps, in the 1.0 outline. Synthesis gave 44,203 cells and 7,821 um2, which
plans 0.569 of the 1.0 core (the floorplan check's figure; its bound does not
bind the probe), 0.592 routed; its own
estimate missed 651 ps by 41 ps, on the edge word's output ports. Global
routing left no overflow, so it was routed. The ECO found 16 endpoints under
its target in the flow's extraction, worst 9.8 ps, sized or swapped 31 cells
(21 Vt swaps) and routed 39 nets again, which took the worst to 15.1 ps.

The routed tables read the probe's constraints on sign-off's parasitics
(``make probe-stage-timing-routed``). Sign-off's slack check ran under the
peak grade's configuration only to extract each DEF; its verdict is not the
probe's. The placed table at ideal clocks and the table after global routing
are ``make probe-stage-timing`` and ``make probe-stage-timing-grt``
(``runs/probe/``).

.. list-table:: Probe at 651.0 ps, worst slack into each stage, SS (ps)
   :header-rows: 1

   * - Stage
     - Placed, ideal clocks
     - After global routing
     - Routed, before the setup ECO
     - Routed, after the setup ECO
   * - coefficients
     - +11.7
     - +20.5
     - +26.5
     - +26.5
   * - phase C2 x mu
     - +12.7
     - +9.8
     - +19.0
     - +19.3
   * - phase u
     - +55.1
     - +8.0
     - +14.3
     - +19.7
   * - phase u x mu
     - +6.4
     - +10.2
     - +22.2
     - +22.2
   * - phase sum
     - +58.7
     - +9.2
     - +21.6
     - +36.9
   * - center move
     - +11.1
     - +8.4
     - +20.6
     - +20.6
   * - amplitude
     - +7.3
     - +8.2
     - +15.7
     - +19.7
   * - width address
     - +84.0
     - +133.7
     - +145.3
     - +145.3
   * - width read
     - +348.1
     - +337.1
     - +333.6
     - +333.6
   * - width product
     - +17.1
     - +8.7
     - +12.9
     - +19.7
   * - width
     - +83.3
     - +24.1
     - +34.5
     - +34.5
   * - INL address
     - +4.7
     - +11.9
     - +22.5
     - +22.5
   * - INL position
     - +32.6
     - +23.0
     - +34.4
     - +34.4
   * - INL read
     - +349.7
     - +347.5
     - +346.8
     - +346.8
   * - INL product
     - +92.2
     - +75.9
     - +80.8
     - +80.8
   * - edge word with the narrow filter
     - +41.2
     - +9.4
     - +27.8
     - +27.8

No stage was short in this attempt, so no stage has a shortfall to record and
no RTL change was needed to close one within 34 cycles. With the probe's
constraints the worst path at SS was the radio timer's tx_on into its first
register (+14.9 ps), the edge word ports kept +88.8 ps and the reset bound
+135.0 ps, and hold in the functional mode at FF read +9.1 ps
(``make probe-paths``, ``runs/probe/timing_func_SS_setup.txt`` and
``timing_func_FF_hold.txt``). SLVT was 16.9% of 46,151 cells. These are one
attempt's figures and not the ceiling: the probe's shift mode, TT corner,
IR, power and every other sign-off check were not run.

The first figure that a faster step would take is tx_on's: its 450 ps budget
is fixed in picoseconds, so the time inside the block (181.5 ps at
651.0 ps) falls one for one with the period, and only the input path into
its first register is the block's. The stages' RTL needed no change at this
step.

What was not run or not checked
-------------------------------

- Only one attempt was made, because run A closed. The grade's margin is what
  one implementation gave.
- The setup ECO met negative paths only in the replay on 1.4's database (537
  endpoints, worst -13.7 ps in the flow's extraction, all repaired). In run A
  it changed nothing, and in the probe it repaired paths above zero only.
- The expected gains were written before run A's placement but after its
  synthesis, and mapping and placement gave 29 to 41 ps where 5 to 15 ps
  had been expected.
- The replay's ECO ended short of its own target in its own estimate
  (+6.8 ps) and the flow's extraction (+13.1 ps), although every stage ended
  above 15 ps in sign-off's extraction.
- The peak grade's flow configuration (``peak/config.mk``) repeats the top
  grade's settings, because the file that it would include sets the
  constraints when it is read; a scan for duplicated code lists the pair.
- The probe was not signed off, and its sign-off extraction ran under the
  peak grade's configuration.
- The SRAM timing, power and IR figures rest on typical-only views, as in
  1.0. Power at SS and FF is the project's own estimate, and sign-off judges
  it at TT.
