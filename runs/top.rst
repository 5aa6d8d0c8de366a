Release 1.4: the top grade at 1413.12 MHz
=========================================

The top grade is a new implementation of the 1.1 sources (the 1.0 RTL with
the narrow-pulse patch, ITERATIONS = 3) with clk_core constrained at 707.6 ps
(the generator's 707.654 ps rounded down) and clk_dfe at 1415.2 ps, in the 1.0
outline with the 1.0 pins and abstract. No RTL, model, bench or vector file
changes. ``make top-gds`` builds it into the flow variant ``top``
(``top/top.mk``, ``top/config.mk``, the grade rules of ``scripts/grade.mk``),
and ``signoff/pec_top.toml`` signs it off.

Budget
------

The period falls by 32.2 ps and the setup uncertainty by 0.97 ps, so every
stage loses 31.2 ps against the upper grade. The budget is 1.3's routed stage
table (sign-off's parasitics, database ``6f6f7a8488fe``) less 31.2 ps. Eleven
stages start short, by 76.9 ps in all.

The levers and expected gains below were written down and committed before
run A (commit 58fce69). Each attempt is judged on its routed stage table
after the setup ECO, and the last column was filled in from run A's table.

.. list-table:: Budget and levers (ps, SS)
   :header-rows: 1

   * - Stage
     - 1.3 routed
     - Budget at 707.6 ps
     - Lever
     - Expected gain
     - Run A routed
   * - coefficients
     - +18.1
     - -13.1
     - mapping at 707.6 ps, setup ECO sizing of the unpack history fan-out
     - 10 to 20
     - +32.6
   * - phase sum
     - +20.0
     - -11.2
     - mapping, setup ECO on the u x mu to y adder
     - 12 to 22
     - +47.5
   * - amplitude
     - +21.2
     - -10.0
     - mapping, SLVT on the amplitude Horner step
     - 15 to 25
     - +22.7
   * - width product
     - +22.0
     - -9.2
     - mapping, setup ECO; useful skew from the width stage (+37.5) held in reserve
     - 12 to 20
     - +28.0
   * - center move
     - +22.2
     - -9.0
     - mapping, sizing of the y to mu_out adder
     - 15 to 25
     - +21.7
   * - phase u
     - +24.8
     - -6.4
     - mapping
     - 10 to 20
     - +37.6
   * - phase u x mu
     - +25.0
     - -6.2
     - mapping, SLVT
     - 10 to 20
     - +20.8
   * - phase C2 x mu
     - +27.5
     - -3.7
     - mapping
     - 10 to 20
     - +23.3
   * - INL address
     - +27.9
     - -3.3
     - setup ECO sizing of the mu_delay drivers into the table pins
     - 3 to 10
     - +30.9
   * - INL product
     - +28.5
     - -2.7
     - mapping
     - 5 to 15
     - +125.3
   * - edge word with the filter
     - +29.1
     - -2.1
     - the filter's own 40 ps synthesis margin at the new period
     - 5 to 15
     - +27.5
   * - width
     - +68.7
     - +37.5
     - none needed
     - 0
     - +58.9
   * - INL position
     - +47.2
     - +16.0
     - none needed
     - 0
     - +43.7

The reasons for these figures:

- Mapping at the new period moved 1.3 most. There each short stage ended 25
  to 42 ps above its budget with a synthesis target 34 ps tighter than 1.2's
  and 0.7% more area. Run A maps 31 ps tighter again (707.6 ps less 21.2 ps
  uncertainty less the 80 ps margin), so we expect smaller gains, because the
  multiplier trees are already mapped for delay and synthesis missed 1.3's
  target by 2 ps at its own estimate.
- Coefficients gained least from mapping in 1.3 (18.1 ps) and least from
  global routing to routing (5.2 ps). Its worst path in 1.3 ran from the
  unpack history registers to amplitude_c1, so the drivers of the history
  registers' fan-out are the setup ECO's first target there.
- The setup ECO (sizing and a Vt swap within the 35% cap on the routed
  database, with the changed nets routed again) is new in this grade. We
  expect 3 to 10 ps on a stage whose worst paths are few, and little on the
  multiply stages, whose failing endpoints are many.
- INL address is a register to SRAM pin path with little logic, so mapping
  does not move it. Only sizing and placement do.
- SLVT stood at 11.3% in 1.3 against the 35% cap, so Vt has room.
- Area binds the synthesis margin. The floorplan check reads the synthesized
  netlist, and 1.3 planned 0.564 of the 1.0 core against its bound of 0.57,
  about 90 um2 of room (1.2% of the netlist). If the 80 ps margin takes the
  netlist past the bound, the margin is lowered before placement and the
  setup ECO, whose area the check does not read, carries more.
- The SRAM read stages' spare time (about 395 ps, an estimate on the
  typical-only SRAM view) only reaches the stages right after a read, width
  product and INL product, because the SRAMs register their address inside.

Every short stage ended 27 to 59 ps above its budget, and INL product 128 ps
above it, so each gain was larger than expected, by two to four times. The
expectation underrated mapping. The levers named mapping at the new period,
but not the synthesis effort. At the default effort synthesis missed 707.6 ps
by 20 ps at its own layout estimate, with 7,816 um2. At high effort it met the
estimate with 7,704 um2, less area than 1.3's netlist, and we chose it before
placement from those two figures (``tools/tools.mk``). The setup ECO gained
6.9 ps on C2 x mu and 4.1 ps on u x mu, inside its expected range. INL
product's worst path moved from position data to product low, where the
placed table had it at +29.3 ps.

Trial: run A
------------

Synthesis maps the patched sources at 707.6 ps with the 80 ps margin on
clk_core and the narrow filter's cone 40 ps tighter (``tools/synth_top.tcl``),
at high effort. The synthesis report gives 43,420 cells and 7,704 um2, the
nine SRAMs included (1.3: 43,734 and 7,753 um2), and sign-off counts 43,411
cells without the SRAMs. The netlist plans 0.561 of the 1.0 core against the
floorplan check's bound of 0.57 (1.3: 0.564). It was placed in the 1.0
floorplan with the fast grade's grid and clock spacing.

After the tree and the global routes (``make top-stage-timing-grt``) every
stage was positive, worst +10.1 ps on C2 x mu, against the routing limit of
-35.4 ps. Global routing left no overflow, and its tightest area is at 90%
of what detailed routing can fill, at (91.2, 36.5) um. Run A was therefore
routed. The setup ECO then ran on the routed database, and the routed stage
table was read with sign-off's parasitics before it (``make
top-stage-timing-pre-eco``, on the DEF the ECO keeps) and after it (``make
top-stage-timing-routed``). Every stage was positive after the ECO, so run A
closed, and no second or third attempt was made.

.. list-table:: Worst slack into each stage, run A, SS (ps)
   :header-rows: 1

   * - Stage
     - Placed, ideal clocks
     - After global routing
     - Routed, before the setup ECO
     - Routed, after the setup ECO
     - 1.3 routed
   * - coefficients
     - +24.6
     - +24.1
     - +32.6
     - +32.6
     - +18.1
   * - phase C2 x mu
     - +14.6
     - +10.1
     - +16.4
     - +23.3
     - +27.5
   * - phase u
     - +41.5
     - +27.7
     - +37.6
     - +37.6
     - +24.8
   * - phase u x mu
     - +21.9
     - +10.5
     - +16.7
     - +20.8
     - +25.0
   * - phase sum
     - +43.2
     - +34.1
     - +47.5
     - +47.5
     - +20.0
   * - center move
     - +24.3
     - +10.8
     - +21.7
     - +21.7
     - +22.2
   * - amplitude
     - +19.7
     - +13.1
     - +22.7
     - +22.7
     - +21.2
   * - width address
     - +183.5
     - +170.1
     - +189.9
     - +189.9
     - +194.7
   * - width read
     - +402.8
     - +394.9
     - +396.0
     - +396.0
     - +426.1
   * - width product
     - +32.2
     - +19.1
     - +28.0
     - +28.0
     - +22.0
   * - width
     - +68.5
     - +51.5
     - +58.9
     - +58.9
     - +68.7
   * - INL address
     - +32.9
     - +15.6
     - +30.9
     - +30.9
     - +27.9
   * - INL position
     - +58.0
     - +25.8
     - +43.7
     - +43.7
     - +47.2
   * - INL read
     - +404.4
     - +395.7
     - +394.5
     - +394.5
     - +426.5
   * - INL product
     - +29.3
     - +122.1
     - +125.3
     - +125.3
     - +28.5
   * - edge word
     - +48.0
     - +13.3
     - +27.5
     - +27.5
     - +29.1
   * - narrow filter (INL products to edge word)
     - +48.0
     - +13.3
     - +27.5
     - +27.5
     - +29.1

From global routing to routing, with the ECO, the logic stages gained 3.2 ps
(INL product) to 17.9 ps (INL position), and the SRAM read stages moved by
about 1 ps. The tables are in ``runs/top/stage_timing_*.txt``.

Setup ECO
---------

``flow/eco_setup.tcl`` runs in the top grade's hook after detailed routing,
before fill. It extracts the routed database with the platform's rules,
repairs setup against a 15 ps target by sizing, Vt swap and buffering, keeps
every cell that did not change locked, routes again only the nets whose pins
changed or moved, and extracts once more. The hold ECO of 1.0 then runs
after fill as before. In run A the flow's extraction read 12.0 ps on the
worst endpoint before the ECO, with three endpoints under the target:

::

  ECO setup before: setup worst 12.0 ps, total 0.0 ps; hold worst 9.6 ps
  [INFO RSZ-0094] Found 3 endpoints with setup violations.
  [INFO RSZ-0051] Resized 5 instances: 1 up, 0 up match, 2 down, 2 VT
  ECO setup: 2 cells swapped within their footprint, 3 cells resized or added
  ECO setup: 10 routed nets routed again
  ECO setup after: setup worst 15.0 ps, total 0.0 ps; hold worst 9.6 ps

The worst path before the ECO, lane 2's step 1 mu_out into step 2's C2 x mu
product, reached the target. With sign-off's parasitics the ECO moved the
grade's worst setup slack from +16.4 ps (sign-off's slack check on the DEF
before the ECO) to +20.8 ps, and hold stayed at +9.1 ps. No path was negative
before the ECO, so in run A it changed paths that failed its target only.

Grid and IR
-----------

The grid is the fast grade's (``fast/pdn.tcl``), unchanged. On the globally
routed database, before detailed routing, the own check read 2.02% on VDD
and 1.80% on VSS (``make top-check-ir-grt``). After routing it read 1.96% on
VDD at (93.7, 105.6) um, a cell row under the core's top edge, and 1.75% on
VSS, and sign-off's ``ir`` read 1.67% on the worst rail (1.3: 2.18%, 1.72%
and 1.59%). The worst SRAM pin is lane 0's INL rise table at 9.88 mV. Both
rails stayed under 3% at both readings, so nothing below M9 was strengthened.

Sign-off and own checks
-----------------------

``signoff run signoff/pec_top.toml --record`` at commit 0c0c2d3 on this
database (``6_final.def`` sha256 ``3801f3c3fd6f``) gave SIGNOFF PASS with 30
checks in 7 min 1 s on 15 cores (``runs/top/signoff_excerpt.txt``). The
first whole run, by ``make signoff-top`` at the same commit, failed only its
``record`` check, because ``runs/signoff.csv`` had no row for the grade yet.
Its own checks (``make top-checks``) passed in the same target, which took
24 min 10 s with the sign-off run. The rtl check's proof left 1,253 of
25,147 compare points to 20,000 random cycles (1.3: 1,245).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - Top grade
   * - Worst setup at SS
     - +18.1 ps (unpack history to amplitude C1)
     - +20.8 ps (lane 1 step 1, mu delay into u x mu)
   * - Narrow filter at SS, routed
     - +29.1 ps at 739.8 ps
     - +27.5 ps at 707.6 ps
   * - Worst hold (FF)
     - +9.7 ps
     - +9.1 ps (lane 0 step 0, mu_out to the next phase delay's scan input)
   * - Hold buffers (after the tree, at global routing, twice)
     - 530 (317, 125, 88)
     - 511 (318, 169, 24)
   * - Synthesized netlist (synthesis report, SRAMs included)
     - 43,734 cells, 7,753 um2
     - 43,420 cells, 7,704 um2
   * - Cells placed
     - 45,515
     - 45,239
   * - Cell area (sign-off)
     - 7,096 um2
     - 7,055 um2
   * - Vt mix, LVT / RVT / SLVT
     - 30.8% / 57.9% / 11.3%
     - 30.7% / 56.4% / 12.9%
   * - Static IR, sign-off, worst rail
     - 1.59%
     - 1.67%
   * - Power, workload, SS / TT / FF, one copy (estimate)
     - 63.2 / 76.8 / 95.7 mW
     - 66.2 / 80.3 / 100.0 mW

The worst setup path (``runs/top/timing_func_SS_setup.txt``) runs in lane 1's
second phase step from the mu delay register into the high half of u x mu.
The hold paths at FF are in ``timing_func_FF_hold.txt`` and
``timing_shift_FF_hold.txt``. Hold was repaired with the flow's 10 ps margin,
and the reset hold ECO found 30.3 ps in the flow's timing against its 20 ps
target, so it added nothing. Power rises with the clock's 4.6% and the SRAM
figures scaled by 1.15 (``make top-power-corners``); the TT figure equals
sign-off's.

The trunk report (``runs/top/trunk_report.txt``) against 1.3's at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 1.3
     - Top grade
     - Target
   * - Taps, port to tap pin
     - 106.7 to 115.6 ps
     - 106.5 to 115.9 ps
     - at most 130 ps, within 20 ps
   * - Latest insertion, clk_core
     - 244.9 ps
     - 238.5 ps
     - at most 350 ps
   * - clk_core skew across regions
     - 23.4 ps
     - 15.8 ps
     - at most 80 ps
   * - clk_dfe against clk_core at the unpack registers
     - +2.2 ps
     - -6.1 ps
     - within 40 ps
   * - Port registers from their mean
     - 12.2 ps
     - 7.0 ps
     - within 30 ps
   * - Flops behind regional gates
     - 94.9%
     - 94.9%
     - at least 85%
   * - Gate enable setup slack, worst
     - 205.1 ps
     - 188.8 ps (output gate, from the reset register)
     - not negative

Ports and exceptions
--------------------

``constraints/pec_top_func.sdc`` is 1.3's file at the new periods: 21.23 ps
and 42.46 ps of setup uncertainty, the DFE, radio timer and converter budgets
in picoseconds (650, 450 and 370 ps), the other functional ports at half the
core cycle (353.8 ps), and the reset bound asked of the timer per mode. The
exceptions are 1.3's, and each reason still holds
at 707.6 ps: the reset bound of one period after the domain's mean clock
arrival replaces the setup check of an asynchronous port, and hold from the
reset ports is not checked because the second synchronizer stage absorbs an
early or late change.

Counted as period less budget less uncertainty, the edge word keeps 316.4 ps
inside the block for clock-to-output and the wire to the east pins. In
sign-off's timing at SS its worst port path (``edge_code[47]``) keeps
134.1 ps of that as slack. The plan expected about 135 ps of slack on the
reset bound, and sign-off's timing gives 155.7 ps (``rst_core_n`` into its
first synchronizer stage). Both lines are at the end of
``runs/top/timing_func_SS_setup.txt``.

Setup ECO with a 40 ps target
-----------------------------

Run A's ECO had little to do, so a trial built the same grade with the ECO's
target at 40 ps (``make top-gds top.name=top_eco40
top.flow_args=PEC_SETUP_ECO_MARGIN=40``), to see how far the stage reaches.
In the flow's extraction 447 endpoints were under the target, and the worst
moved from 12.0 ps to 39.8 ps:

::

  ECO setup before: setup worst 12.0 ps, total 0.0 ps; hold worst 9.6 ps
  [INFO RSZ-0094] Found 447 endpoints with setup violations.
  [INFO RSZ-0051] Resized 780 instances: 115 up, 0 up match, 140 down, 525 VT
  [INFO RSZ-0032] Inserted 4 hold buffers.
  ECO setup: 516 cells swapped within their footprint, 252 cells resized or added
  ECO setup: 774 routed nets routed again
  ECO setup after: setup worst 39.8 ps, total 0.0 ps; hold worst 9.6 ps

Sign-off's slack check alone (``--only slack``) read +42.4 ps of setup and
+9.1 ps of hold on that database, with 13.8% SLVT. The trial was not signed
off in full and is not the release. It shows that the routed grade holds
about 20 ps more setup margin than run A's, for 516 Vt swaps.

What was not run or not checked
-------------------------------

- Only one attempt was made, because run A closed. The grade's margin is what
  one implementation gave, and no attempt tested the locked RTL's limit.
- The synthesis effort, which gave most of the gain, was chosen after the
  levers were written, from synthesis's own estimate, and it was not among
  them.
- No path was negative before the setup ECO, in run A or in the 40 ps
  trial, so the ECO was seen to repair paths below its target but above
  zero only.
- The SRAM timing, power and IR figures rest on typical-only views, as in
  1.0. Power at SS and FF is the project's own estimate, and sign-off judges
  it at TT.
