Release 1.2: the fast grade at 1290.24 MHz
==========================================

The fast grade is a new implementation of the 1.1 sources (the 1.0 RTL with
the narrow-pulse patch, ITERATIONS = 3) with clk_core at 775.0 ps and clk_dfe
at 1550.0 ps, in the 1.0 outline with the 1.0 pins and abstract. No RTL,
model, bench or vector file changed, so the speed had to come from synthesis,
placement, the clock tree and repair. ``make fast-gds`` builds it into the
flow variant ``fast`` (``fast/fast.mk``, ``fast/config.mk``), and
``signoff/pec_fast.toml`` signs it off.

Every figure below is of the database that ``make fast-gds`` builds at commit
42c7f23 (``6_final.def`` sha256 ``365d7d76a25e``) unless a run is named.

Trial: mapping and placement at 775.0 ps
----------------------------------------

Synthesis maps the patched sources with the 1.0 script, the grade's own
constraints (``constraints/pec_fast_func.sdc``) and a margin of 80 ps on
clk_core, as 1.0 did. The synthesis tool has no path groups (``group_path``
changes no timing there), so the narrow filter's cone, from the INL products
through the correction and the narrow decision to the edge word registers,
gets a path margin of 40 ps of its own (``tools/synth_fast.tcl``). The
netlist met the 775.0 ps clock by the tool's own layout estimate with 2 ps
to spare, against 14 ps for 1.0 at 813.8 ps, with 43,664 cells (43,370 for
1.0 and 44,620 for 1.1's resynthesis).

``make fast-stage-timing`` times every stage of the placed database at SS
with ideal clocks, scan flops, clock gates, the 5% derates and the setup
uncertainty. The first placement was a go: every stage is positive, where the
go limit is -38.8 ps. One attempt was enough, so no second or third was run.

.. list-table:: Worst slack into each stage at placement, SS, ideal clocks (ps)
   :header-rows: 1

   * - Stage
     - 1.0 at 813.8 ps
     - Fast grade at 775.0 ps, first placement
     - Fast grade, final placement
   * - coefficients
     - +13.5
     - +15.2
     - +12.5
   * - phase C2 x mu
     - -8.0
     - +11.3
     - +11.8
   * - phase u
     - +81.1
     - +31.7
     - +32.4
   * - phase u x mu
     - +23.6
     - +12.0
     - +8.5
   * - phase sum
     - +72.7
     - +73.2
     - +73.2
   * - center move
     - +25.9
     - +18.4
     - +18.2
   * - amplitude
     - +13.3
     - +15.2
     - +18.0
   * - width product
     - +35.7
     - +32.3
     - +32.3
   * - width
     - +120.0
     - +93.7
     - +92.9
   * - INL address
     - +70.6
     - +42.6
     - +36.8
   * - INL position
     - +79.9
     - +49.3
     - +27.5
   * - INL product
     - +109.5
     - +111.9
     - +112.9
   * - edge word
     - +125.7
     - +95.4
     - +94.4
   * - narrow filter (INL products to edge word)
     - (no filter)
     - +95.4
     - +94.4

The SRAM stages (width address and read, INL read) keep 180 ps or more and
are left out of the table. The full tables are in ``stage_timing_placed.txt``
(final placement) and ``stage_timing_routed.txt`` (routed, below).

The gain came from mapping at the new period. The plan's budget expected the
stages to start 2 to 46 ps short, taken from 1.0's placed -8.0 ps and its 88 ps
of placement loss. Mapped against 775.0 ps, the tool chose faster structures
for the phase step (the stage that limited 1.0) for 0.7% more area, and the
flow's repair at placement and after the tree did the rest.

Layout runs
-----------

Each run is the whole flow from synthesis, 1 min 40 s to 1 min 50 s on 8
threads. Runs A to C' were judged by sign-off's ``slack`` and ``clocks``
checks (and ``ir`` for B) and by the own IR check, D and D' by the whole
sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold FF
     - Own IR, VDD / VSS
     - Result
   * - A
     - 1.0 grid and clock routing
     - +12.7 ps
     - +9.9 ps
     - 2.81% / 2.69%
     - IR within 3% but near it, grid to be strengthened
   * - B
     - M8 straps at 7.2 um, a second M7 riser pair over the INL tables and
       the east strip, M6 straps over the INL tables, clock nets at double
       spacing
     - +22.7 ps
     - +9.5 ps
     - 1.89% / 1.65%
     - sign-off IR 1.52%, but the top VDD M8 strap left the core and
       lengthened the VDD M9 pins, so the LEF differed from 1.0's
   * - C
     - B with 13 M8 pairs
     - +21.1 ps
     - +8.7 ps
     - 1.89% / 1.77%
     - the VSS M9 pins now ended 0.18 um short of 1.0's, LEF differed
   * - C'
     - C without the clock spacing
     - +21.9 ps
     - +8.7 ps
     -
     - for the cost of the spacing only
   * - D
     - M8 straps from 1.8 um, so that the outermost M8 straps of each net
       are those of 1.0
     - +13.7 ps
     - +9.8 ps
     - 2.07% / 1.90%
     - LEF and pin table equal to 1.0's. Whole sign-off failed
       ``exceptions``: the reset bound's procedure stood between the
       comment and its exceptions
   * - D'
     - D with the procedure moved above the comment (same database)
     - +13.7 ps
     - +9.8 ps
     - 2.07% / 1.90%
     - SIGNOFF PASS (below)

The setup figures of B, C and D move by 9 ps between databases that differ
only in the grid, so the grid's few displaced cells, not the grid itself,
set them. The placement trials of the grid (same netlist, own IR check on the
placed DEF with placement power) read 1.54% for the 1.0 grid, 1.45% with the
M8 change, 1.26% with the M7 risers as well and 1.15% with the M6 straps too.

Grid
----

M9 is the 1.0 grid, because its straps are the abstract's supply pins. Below
it (``fast/pdn.tcl``):

- M8 straps at 7.2 um instead of 10.8 um (2 um wide, 1.6 um apart). M8 has
  no signals, so this costs no routing track. The M9 pins reach as far as
  the outermost M8 strap of their net, so the straps start 1.8 um into the
  core and end as 1.0's do.
- A second M7 pair midway between the 1.0 risers from half a pitch west of
  the INL tables to the east edge: 3 pairs at x = 118.3, 129.1 and 139.9 um.
  Each pair takes 1.632 um of M7, about 26 of the layer's 0.064 um tracks, so
  about 78 of 2,262 vertical M7 tracks, all in the east 30 um.
- M6 straps every 1.35 um over the six INL tables and their halos, joined to
  M5 and M7. The tables' M1 to M4 block signals there anyway, and the router
  crosses them on M5 to M7.

Against 1.0, global routing's capacity fell by 3.2% on M7 (257,530 to 249,344
of its units) and by 1.2% on M6 (250,810 to 247,688), with the M7 to M8 via
arrays of the denser M8 included. No global routing overflow was left, and
the busiest layer (M3) is at 22% of its capacity.

The worst own-check drop after routing moved from the INL tables (2.81% at
lane 2's rise table in run A) to a filler row in lane 0's band at
(48.2, 85.6) um, 2.07% of VDD. The worst SRAM pin is now 8.97 mV (1.42%) at
lane 0's rise table. Sign-off's ``ir`` check reads 1.53% on the worst rail
against 2.77% for 1.0. The own check feeds the grid at the M9 pins with a
vectorless 10% activity, sign-off uses the workload's activity, which is why
the two differ.

Clock routing
-------------

Every clock net, trunk and leaves, takes the tree's double-spacing rule
before global routing (``fast/clock_spacing.tcl``). Runs C and C' differ
only in this rule. It cost 266 um of wire (0.1%), 6% more overflow on the
first global routes (3,797 against 3,573 tracks, none left at the end), and
0.8 ps of setup, and left hold, skew and latency within 0.2 ps. It was kept.

Reset ports
-----------

The 1.0 bound on each reset port was one period with ``-ignore_clock_latency``,
while the input delay counts from the domain's mean clock arrival, so the
tree's latency (about 240 ps at SS) was charged to the port path twice. At
775.0 ps that left the rst_core_n path about 11 ps short. The grade's bound
ends one period after the same mean arrival (``reset_bound`` in the SDC), and
the port budget of 387.5 ps is unchanged. At SS the path now has +168 ps.
The first synchronizer stage stays on the regional tree, and the port
registers are 5.3 ps (SS) to 6.5 ps (FF) from their clock's mean.

A weakness of this release's constraint file: with several corners loaded,
``reset_bound`` finds them in the text of the arrival helper's refusal. A
changed message would break the constraint. The released file stays as it
is, and the upper grade's file (release 1.3) asks the timer for the current
mode's corners instead (``runs/upper.rst``).

Sign-off and own checks
-----------------------

``signoff run signoff/pec_fast.toml --record`` at commit 42c7f23 gave SIGNOFF
PASS with 30 checks in 7 min 2 s on 15 cores (``signoff_excerpt.txt``). Its
run of commit f94e0be failed ``exceptions`` and is the earlier record of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - Fast grade
   * - Worst setup at SS
     - +7.6 ps (reset port), +20.7 ps through the patch
     - +13.7 ps (lane 2 amplitude, u x mu high part)
   * - Narrow filter at SS, routed
     - +20.7 ps at 813.8 ps
     - +38.6 ps at 775.0 ps
   * - Worst hold (FF)
     - +9.7 ps
     - +9.8 ps
   * - Cells placed
     - 46,664
     - 45,600
   * - Cell area (sign-off)
     - 7,154 um2
     - 7,045 um2
   * - Vt mix, LVT / RVT / SLVT
     - 21.0% / 68.4% / 10.5%
     - 28.0% / 61.3% / 10.7%
   * - Static IR, sign-off, worst rail
     - 2.77%
     - 1.53%
   * - Power, workload, SS / TT / FF, one copy (estimate)
     - 57.3 / 69.8 / 86.8 mW
     - 59.8 / 72.8 / 90.6 mW

The worst setup path (``timing_func_SS_setup.txt``) runs from a mu delay
register to the high part of lane 2's amplitude u x mu product, through ten
cells. The worst hold paths are in ``timing_func_FF_hold.txt`` and
``timing_shift_FF_hold.txt``. The power rise is the clock's 5% and the
scaled SRAM figures (``make fast-power-corners``; the SRAMs are estimates as
in 1.0).

The trunk report (``trunk_report.txt``) against 1.1's at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 1.1
     - Fast grade
     - Target
   * - Taps, port to tap pin
     - 107.1 to 116.3 ps
     - 106.7 to 115.8 ps
     - at most 130 ps, within 20 ps
   * - Latest insertion, clk_core
     - 250.4 ps
     - 266.0 ps
     - at most 350 ps
   * - clk_core skew across regions
     - 15.1 ps
     - 19.2 ps
     - at most 80 ps
   * - clk_dfe against clk_core at the unpack registers
     - -0.7 ps
     - +1.6 ps
     - within 40 ps
   * - Port registers from their mean
     - 6.8 ps
     - 5.3 ps
     - within 30 ps
   * - Flops behind regional gates
     - 94.9%
     - 94.9%
     - at least 85%
   * - Gate enable setup slack, worst
     - 392.5 ps
     - 233.9 ps (from the reset register)
     - not negative

The own checks of ``make fast-checks`` passed on the same database: latency
(24, 29, 34 core cycles at ITERATIONS = 1, 2, 3), four-state reset, clock
gates, scan shift through all 16 chains, IR, routing layers, Vt mix,
floorplan, trunk report, abstract and pin table equal to 1.0's, views and
models (within 0.52 ps of the flat database), and the routed netlist proved
equal to the patched RTL.

What was not run or not checked
-------------------------------

- Only one placement attempt was made, because it was a go. The grade's
  margin at SS is therefore what one implementation gave, not a best of
  several.
- The SRAM timing, power and IR figures rest on typical-only views, as in
  1.0.
- Hold was repaired with the flow's 10 ps margin and no further hold ECO was
  needed. The reset hold ECO of 1.0 (``flow/eco_hold.tcl``) ran and found
  35.2 ps in the flow's timing against its 20 ps target, so it added nothing.
- Power at SS and FF is the project's own estimate. Sign-off judges it at TT.
