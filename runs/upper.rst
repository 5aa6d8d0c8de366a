Release 1.3: the upper grade at 1351.68 MHz
===========================================

The upper grade is a new implementation of the 1.1 sources (the 1.0 RTL with
the narrow-pulse patch, ITERATIONS = 3) with clk_core at 739.8 ps and clk_dfe
at 1479.6 ps, in the 1.0 outline with the 1.0 pins and abstract. No RTL,
model, bench or vector file changed. ``make upper-gds`` builds it into the
flow variant ``upper`` (``upper/upper.mk``, ``upper/config.mk``, the grade
rules of ``scripts/grade.mk``), and ``signoff/pec_upper.toml`` signs it off.

Every figure below is of the database that ``make upper-gds`` builds at
commit 528911b (``6_final.def`` sha256 ``6f6f7a8488fe``) unless a run is
named. The 1.2 figures are of its released database (``365d7d76a25e``).

Budget
------

The period falls by 35.2 ps and the setup uncertainty by 1.05 ps, so every
stage loses 34.2 ps against the fast grade. The budget is 1.2's routed stage
table less 34.2 ps, because placement did not predict the routed result stage
by stage in 1.2. Six stages start short.

We did not write the levers and their expected gains down before run A. Run A
was a go at the first attempt, so the expected gains below were set down
afterwards, from what the same levers gave in the 1.2 trial, and they stand
beside the gains that run A measured. They were not tested as predictions.

.. list-table:: Budget and levers (ps, SS)
   :header-rows: 1

   * - Stage
     - 1.2 routed
     - Budget at 739.8 ps
     - Lever
     - Expected gain
     - Run A routed
   * - amplitude
     - +13.7
     - -20.5
     - mapping at 739.8 ps, SLVT on the u x mu high part
     - 15 to 25
     - +21.2
   * - center move
     - +19.0
     - -15.2
     - mapping, sizing of the y to mu_out adder
     - 15 to 20
     - +22.2
   * - width product
     - +23.9
     - -10.3
     - mapping, placement along its lane's band
     - 10 to 20
     - +22.0
   * - phase C2 x mu
     - +27.0
     - -7.2
     - mapping, useful skew from the coefficient registers
     - 10 to 20
     - +27.5
   * - phase u x mu
     - +28.7
     - -5.5
     - mapping, SLVT
     - 10 to 20
     - +25.0
   * - phase sum
     - +28.8
     - -5.4
     - mapping, sizing after global routing
     - 10 to 20
     - +20.0
   * - coefficients
     - +34.2
     - 0.0
     - none needed
     - 0
     - +18.1
   * - edge word with the filter
     - +38.6
     - +4.4
     - the filter's own 40 ps synthesis margin
     - 0
     - +29.1

Mapping at the new period is the lever that moved 1.2 most: there the phase
stages went from 1.0's placed -8.0 ps to +11.3 ps with 0.7% more area. SLVT
had room under the 35% cap (10.7% in 1.2). Useful skew between neighbouring
stages was kept in hand and was not needed.

Trial: run A
------------

Synthesis maps the patched sources at 739.8 ps with the 80 ps margin on
clk_core, and the narrow filter's cone gets 40 ps more of its own
(``tools/synth_upper.tcl``), as in 1.2. The netlist has 43,734 cells and
7,753 um2 in the synthesis report of run A, the nine SRAMs included (1.2:
43,664 and 7,697 um2, +0.7%), and by the synthesis tool's layout estimate it
misses 739.8 ps by 2 ps (1.2 met 775.0 ps with 2 ps). Sign-off counts 43,725
cells in the grade's synthesized netlist at 528911b (``synth_cells`` in
``runs/upper/signoff_excerpt.txt``), nine fewer, because its count leaves the
SRAMs out, and its ``size`` check counts 43,702 without buffers and ties. It
was placed in the 1.0 floorplan with the fast grade's grid and clock spacing.

The go limit is 2% of the period, -14.8 ps, for every stage after the clock
tree and the global routes. ``make upper-stage-timing-grt`` times each stage
at SS from the flow's globally routed database, with the tree propagated,
global-route parasitics, scan flops, clock gates, the 5% derates and the
setup uncertainty. Every stage was positive, so run A was a go, and no second
or third attempt was made. The placed table at ideal clocks
(``make upper-stage-timing``) stands beside it, and the routed one
(``make upper-stage-timing-routed``, sign-off's parasitics) after it.

.. list-table:: Worst slack into each stage, SS (ps)
   :header-rows: 1

   * - Stage
     - 1.2 after global routing
     - 1.2 routed
     - Run A placed, ideal clocks
     - Run A after global routing
     - Run A routed
   * - coefficients
     - +28.1
     - +34.2
     - +11.0
     - +12.9
     - +18.1
   * - phase C2 x mu
     - +17.6
     - +27.0
     - +17.2
     - +14.1
     - +27.5
   * - phase u
     - +10.3
     - +35.4
     - +48.3
     - +11.0
     - +24.8
   * - phase u x mu
     - +20.8
     - +28.7
     - +20.4
     - +9.1
     - +25.0
   * - phase sum
     - +16.5
     - +28.8
     - +52.9
     - +12.4
     - +20.0
   * - center move
     - +11.8
     - +19.0
     - +19.6
     - +11.3
     - +22.2
   * - amplitude
     - +8.4
     - +13.7
     - -5.5
     - +11.9
     - +21.2
   * - width product
     - +19.1
     - +23.9
     - +33.8
     - +9.4
     - +22.0
   * - width
     - +47.3
     - +57.4
     - +106.6
     - +63.3
     - +68.7
   * - INL address
     - +27.7
     - +41.5
     - +37.6
     - +12.8
     - +27.9
   * - INL position
     - +37.2
     - +50.3
     - +44.1
     - +35.8
     - +47.2
   * - INL product
     - +123.5
     - +129.2
     - +78.5
     - +21.5
     - +28.5
   * - edge word
     - +27.7
     - +38.6
     - +88.3
     - +14.5
     - +29.1
   * - narrow filter (INL products to edge word)
     - +27.7
     - +38.6
     - +92.0
     - +14.5
     - +29.1

The SRAM stages (width address and read, INL read) keep 186 ps or more and
are left out. The full tables are in ``runs/upper/stage_timing_*.txt``.

Every stage the budget called short ended 25 to 42 ps above it. At
placement with ideal clocks the amplitude stage read -5.5 ps, and after the
tree and the flow's repair at global routing, which swaps Vt and sizes cells
with the clock's real latencies, it read +11.9 ps. The same repair recovers
area on paths with slack, and the INL product stage, which had 129.2 ps in
1.2, ended at +28.5 ps. After global routing every stage read 5 to 15 ps
below its routed figure, as in 1.2, so the reading kept its margin to the
go limit.

Global routing left no overflow, and its tightest area is at 90% of what
detailed routing can fill, as in 1.2. The floorplan's utilization is 0.564
against the bound of 0.57 (1.2: 0.561), and 0.585 once placed (1.2: 0.581).

Grid and IR
-----------

The grid is the fast grade's (``fast/pdn.tcl``), unchanged. On the placed
database of run A, with placement power, the own check read 1.27% on VDD and
1.28% on VSS, at the west edge near (5.7, 18.1) um (1.2's final grid read
1.15% on its placement). That reading was taken after run A had been routed,
not before routing it. After routing, sign-off's ``ir`` reads 1.59% on the worst rail
(1.2: 1.53%), and the own check 2.18% on VDD at (91.0, 105.6) um, a cell row
under the core's top edge, and 1.72% on VSS (1.2: 2.07% and 1.90%). The worst
SRAM pin is lane 0's INL rise table at 9.55 mV. The drop stayed under 3%
with a margin at both readings, so nothing below M9 was strengthened.

Sign-off and own checks
-----------------------

``signoff run signoff/pec_upper.toml --record`` on this database gave
SIGNOFF PASS with 30 checks in 7 min 52 s on 15 cores
(``runs/upper/signoff_excerpt.txt``). Its first attempt in the same session
stopped at once, because a rebuild of the patched copy had removed the
grade's design description from the copy's folder. No check ran, nothing was
recorded, and ``make signoff-upper`` builds the description first.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - Upper grade
   * - Worst setup at SS
     - +13.7 ps (lane 2 amplitude, u x mu)
     - +18.1 ps (unpack history to the amplitude C1 coefficient)
   * - Narrow filter at SS, routed
     - +38.6 ps at 775.0 ps
     - +29.1 ps at 739.8 ps
   * - Worst hold (FF)
     - +9.8 ps
     - +9.7 ps (lane 2 phase sum register to its neighbour)
   * - Hold buffers (after the tree, at global routing, twice)
     - 536 (287, 140, 109)
     - 530 (317, 125, 88)
   * - Cells placed
     - 45,600
     - 45,515
   * - Cell area (sign-off)
     - 7,045 um2
     - 7,096 um2
   * - Vt mix, LVT / RVT / SLVT
     - 28.0% / 61.3% / 10.7%
     - 30.8% / 57.9% / 11.3%
   * - Static IR, sign-off, worst rail
     - 1.53%
     - 1.59%
   * - Power, workload, SS / TT / FF, one copy (estimate)
     - 59.8 / 72.8 / 90.6 mW
     - 63.2 / 76.8 / 95.7 mW

The worst setup path (``timing_func_SS_setup.txt``) runs from an unpack
history register through the coefficient adder to ``amplitude_c1``, in the
input region. The hold paths at FF are in ``timing_func_FF_hold.txt`` and
``timing_shift_FF_hold.txt``. Hold was repaired with the flow's 10 ps
margin, and the reset hold ECO (``flow/eco_hold.tcl``) found 25.2 ps in the
flow's timing against its 20 ps target, so it added nothing. The power rises
by the clock's 4.8% and the SRAM figures scaled by 1.1
(``make upper-power-corners``).

The trunk report (``trunk_report.txt``) against 1.2's at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 1.2
     - Upper grade
     - Target
   * - Taps, port to tap pin
     - 106.7 to 115.8 ps
     - 106.7 to 115.6 ps
     - at most 130 ps, within 20 ps
   * - Latest insertion, clk_core
     - 266.0 ps
     - 244.9 ps
     - at most 350 ps
   * - clk_core skew across regions
     - 19.2 ps
     - 23.4 ps
     - at most 80 ps
   * - clk_dfe against clk_core at the unpack registers
     - +1.6 ps
     - +2.2 ps
     - within 40 ps
   * - Port registers from their mean
     - 5.3 ps
     - 12.2 ps
     - within 30 ps
   * - Flops behind regional gates
     - 94.9%
     - 94.9%
     - at least 85%
   * - Gate enable setup slack, worst
     - 233.9 ps
     - 205.1 ps (output gate, from the reset register)
     - not negative

The own checks of ``make upper-checks`` passed on the same database in 10 min
32 s: latency (24, 29, 34 core cycles at ITERATIONS = 1, 2, 3), four-state
reset, clock gates, scan shift through all 16 chains (801 cycles), IR,
routing layers, Vt mix, floorplan, trunk report, abstract and pin table equal
to 1.0's, views and models (within 0.49 ps of the flat database at SS and
FF), and the routed netlist proved equal to the patched RTL (439 points in
65 s).

Reset ports
-----------

The reset bound ends one period after the domain's mean clock arrival, as in
1.2. The grade's constraint file asks the timer for the corners of the
current mode (``get_scenes -modes``) and takes the bound at each, where 1.2's
file reads the corners from the text of the arrival helper's refusal. The
first run of the new procedure stopped the tree stage, because the timer
lists the corners of both modes, and the shift mode's corners have no
functional clock arrival. It now asks for the current mode's corners only.

What was not run or not checked
-------------------------------

- Only one attempt was made, because it was a go. The grade's margin is what
  one implementation gave.
- The levers' expected gains were written after run A (see Budget).
- IR at the first placement was read only after the same database had been
  routed, so it did not decide whether to route.
- The SRAM timing, power and IR figures rest on typical-only views, as in
  1.0. Power at SS and FF is the project's own estimate, and sign-off judges
  it at TT.
