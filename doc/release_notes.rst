======================
pec release notes, 1.0
======================

Release 1.0 is the RF-PWM edge calculator as it is placed four times in the
radio SoC, once in each transmit chain. It is one flat level in ASAP7 with
nine SRAMs, signed off at 1228.8 MHz (SS, 0.63 V, 100 C) in the modes func and
shift. Release v1.0 is commit 3a06047, the commit that the release run built.
Its database is the one that commit 491841d
recorded (6_final.def sha256 9a59d71a9cfe), and ``make`` rebuilds it bit for
bit from the committed files.

Settings
========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - ITERATIONS
     - 3 (the setting nearest the planned size)
   * - Latency, launch to edge word
     - 33 core cycles (even sample), 34 (odd sample)
   * - DRAIN_CYCLES
     - 37 core cycles
   * - Configuration write window at the port
     - written at c0 <= T or c0 >= L + 39 (see *pec interface*, section
       Requests that meet)
   * - Die, core
     - 149.094 x 107.730 um, 144.774 x 103.410 um
   * - Clocks
     - clk_core 813.8 ps, clk_dfe 1627.6 ps, scan_clk 10 ns

Figures
=======

From the sign-off run recorded at commit 491841d and the project's own checks
on the same database. ``signoff run signoff/pec.toml`` gave SIGNOFF PASS with
29 checks, in both modes at SS, TT and FF (``runs/signoff_excerpt.txt``), and
the same figures again when it was rerun with ``--record`` before the 1.1
release. Every own check that ``make signoff`` runs after it passed. The
README's table of targets gives every target with its source, and the
pictures of the routed database and its clock trunk are
``runs/pec_routed.png`` and ``runs/pec_clock_trunk.png`` (``make records``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Throughput
     - 3686.4 Mpulse/s
   * - Setup slack, func SS
     - +8.4 ps (reset port maximum delay), +26.1 ps between registers
   * - Hold slack, every mode and corner
     - +9.7 ps (func and shift FF)
   * - Cells
     - 43,361 synthesized, 45,216 placed
   * - Trunk taps, spread, insertion, skew
     - 107.1 to 116.3 ps, 9.2 ps, 250.3 ps, 15.1 ps (SS)
   * - Flops behind regional gates
     - 94.9%
   * - SLVT share
     - 8.6%
   * - Static IR drop
     - 2.77% VDD, 2.67% VSS
   * - Power at the workload, TT
     - 69.5 mW, of which 43.7 mW in the SRAMs
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

What the release carries
========================

- RTL (``rtl/``) and the testbench (``tb/``) with the reference model and its
  vectors.
- Constraints for each mode (``constraints/pec_func.sdc``,
  ``constraints/pec_shift.sdc``).
- The committed views (``views/``): the LEF abstract, Liberty timing models
  for func and shift at SS, TT and FF, and the pin order of both edges.
- The flow that builds the GDS, the netlist and the SPEF per corner
  (``make views``), which are not committed (see *pec hand-off views*).
- The trunk report, the worst paths and the pictures of the routed layout
  (``runs/``), and the integration notes (*pec integration notes*).

What is open
============

- One mutant of sign-off's draw survives: an inverted test enable on lane 1's
  clock gate, which changes no port. The project's own gate bench (``make
  check-clock-gates``) fails on it.
- Estimates. SRAM timing, power and IR drop rest on typical-only Liberty with a
  10% derate. The SRAMs have no layout in the GDS, and power is signed off at
  TT only.
- To be agreed with the converter array and the DPD alignment: the slot codes
  and the latency of 34 core cycles (see *pec integration notes*).

*pec verification notes* gives these and the other weaknesses of the tests in
full: the seed 2 and 3 survivors, sign-off's incomplete ``rtl`` proof, the
narrow filter's clamp cases (from 1.1) and the flat activity of the project's
own IR check.

Rebuilding
==========

From a fresh clone, with the installed sign-off command and the tools that
``tools/README.rst`` names:

::

   make signoff SIGNOFF_ARGS=--release

This synthesizes the RTL, runs the layout flow to GDS, builds the views, runs
the sign-off command with the release bars and then the project's own checks.

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 3a06047,
with an empty build folder and an empty HOME, beside the locked limits. It
gave SIGNOFF PASS with 30 checks passed (lock included) and frozen, antenna,
levels and faults not applicable, and every one of the project's own checks
passed after it. The rebuilt 6_final.def equals the recorded one (sha256
9a59d71a9cfe), the committed views equal the rebuilt ones, and the run's
figures lie within the recorded ones (check ``record``). The whole run took
21 minutes 9 seconds of wall time on another machine, with synthesis and the
layout flow on eight threads and the sign-off command on twelve. Its excerpt
is in ``runs/release_excerpt.txt``. The same run from a clean clone of
84c4107 on the 15-core machine of the later releases gave the same database
and SIGNOFF PASS in 36 min 31 s.

An earlier release run of the same commit, in a clone with no locked limits
beside it, also passed (29 checks, lock not applicable) in 19 minutes 21
seconds.


======================
pec release notes, 1.1
======================

Release v1.1 is commit 5db64f5, the commit that the release run built
(``runs/release11_excerpt.txt``). Release 1.1 suppresses narrow and crossed
pulses. A lane's pulse is also
suppressed when its corrected fall code minus its corrected rise code, both as
12-bit positions, is below 16 fine codes (about 4.2 ps). Such a pulse is sent
with both codes 0 and its suppress bit at 1. Release 1.0 sends it as it is.
Ports, pins, outline, latency, throughput and configuration are unchanged.

The change is a functional ECO on the routed 1.0 database (``eco/README.rst``).
The 1.0 RTL, flow and views stay as they are, so ``make`` still rebuilds the
1.0 database bit for bit, and the RTL and test changes are patches in
``eco/`` that ``make eco-src`` applies to a copy.

What changed
============

- Each lane decides narrowness from the terms of its two INL sums, in
  parallel with the correction, and the edge word register clears a narrow
  lane. A compare of the clamped codes after the correction missed setup by
  168 ps on the placed database.
- The bench has a twelfth run, ``+test=narrow``, with vectors at the rule's
  edge on every lane. It fails on the 1.0 RTL and passes on 1.1
  (``make eco-vectors-check``). The model, the vector generator and the
  vectors whose expected words change are patched too.
- The six 1.1 timing models are in ``eco/views/``, and the sign-off
  configuration is ``signoff/pec_eco1.toml``. The LEF abstract and the pin
  order are those of ``views/``, and sign-off holds the 1.1 LEF and pin table
  equal to them.

Figures
=======

From the sign-off run of ``signoff/pec_eco1.toml`` recorded at commit c307a34
(ECO database 6_final.def sha256 8d4973617370) and the project's own checks
on the same database. It gave SIGNOFF PASS with 30 checks
(``runs/eco1_signoff_excerpt.txt``). ``runs/eco1.rst`` has the ECO's record,
and ``runs/pec_eco1_routed.png`` and ``runs/pec_eco1_marked.png`` show the
ECO database with its 1,448 patch cells.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 1,448, 0, 0, 0 (sign-off ``frozen``: ports, pins, pin order, outline,
       clock tree and placement of 1.0 unchanged)
   * - Nets rerouted
     - 1,854
   * - Setup slack, func SS
     - +7.6 ps (reset port maximum delay), +20.7 ps through the patch
   * - Hold slack, every mode and corner
     - +9.7 ps (func and shift FF), +54.6 ps through the patch
   * - Static IR drop
     - 2.77% (sign-off), 2.97% VDD and 2.72% VSS (own check)
   * - Trunk taps, spread, insertion, skew
     - 107.1 to 116.3 ps, 9.2 ps, 250.3 ps, 15.1 ps (SS)
   * - Power at the workload, TT
     - 69.8 mW, of which 43.7 mW in the SRAMs
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

What is open
============

- The output region's clock insertion is 1.1 ps later at SS than in 1.0,
  where a frozen tree should move less than 1 ps (``signoff/pending``). No
  clock wire moved. The new wires beside the output clock leaves add
  coupling, and eight placements and routings of the patch did not bring it
  below 1 ps (``runs/eco1.rst``). Every other own check of ``make
  eco-checks`` passes on the ECO database (latency, four-state reset, clock
  gates, scan shift, IR, layers, Vt mix, floorplan, trunk report, views,
  models). By the project's own definition 1.1 is therefore not fully signed
  off, although every target of the specification is met.
- Everything that is open in 1.0 stays open: the surviving mutant at lane 1's
  clock gate, the SRAM estimates, and the slot codes and latency to be agreed
  with the converter array and the DPD alignment. The size below the first
  estimate of 50,000 cells is no longer a miss, since the planned size is now
  about 43,400 cells.

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 5db64f5, with an
empty build folder and the lock beside it, took 42 min 51 s on a 15-core
machine (flow on eight threads, sign-off on twelve). It rebuilt the 1.0
database (6_final.def sha256 9a59d71a9cfe) and the 1.1 database
(8d4973617370) identical to the recorded ones. Both sign-offs gave SIGNOFF
PASS, 30 checks for 1.0 and 31 for 1.1, and every own check passed but the
1.1 trunk comparison, which found the output region's insertion 1.1 ps later
at SS. That miss made the run end with exit status 2.

Rebuilding both releases
========================

From a clean checkout, ``make signoff`` rebuilds 1.0 to GDS, runs its
sign-off and own checks, then builds the ECO on that database (``make eco``),
its views, its sign-off (``signoff/pec_eco1.toml``) and its own checks
(``make eco-checks``). ``make eco`` alone builds the 1.1 database once the
1.0 database exists.


======================
pec release notes, 1.2
======================

Release v1.2 is commit 3fa21ed, the commit that the release run built
(``runs/release12_excerpt.txt``). Release 1.2 is the fast grade of 1.1:
clk_core at 1290.24 MHz (775.0 ps), clk_dfe at 645.12 MHz (1550.0 ps), and
3870.72 Mpulse/s. Function, latency in core cycles, ports, pins, pin order,
outline and abstract are those of 1.1, so the SoC can place either grade.

It is a new implementation of the 1.1 sources, with its own synthesis,
placement, clock tree and routing (``fast/``, ``runs/fast.rst``). Releases
1.0 and 1.1 stay as they are, and ``make`` and ``make eco`` still rebuild
their databases bit for bit.

What changed
============

- The release adds ``fast/`` (flow settings, power grid, clock spacing, make
  include and the six timing models in ``fast/views/``), the constraints
  ``constraints/pec_fast_func.sdc`` and the sign-off configuration
  ``signoff/pec_fast.toml`` with the locked limits of the grade.
- Synthesis maps the patched sources against 775.0 ps, with the 80 ps margin
  of 1.0 and 40 ps more on the narrow filter's cone. The first placement had
  every stage positive at ideal clocks (worst +11.3 ps, the narrow filter
  +95.4 ps), so the grade went on to routing.
- The power grid below M9 is stronger: M8 straps at 7.2 um, a second M7
  riser pair from the INL tables to the east edge, M6 straps over the INL
  tables. M9, whose straps are the abstract's supply pins, is that of 1.0.
- Every clock net is routed with double spacing.
- The reset ports' bound ends one period after the domain's mean clock
  arrival, the arrival that their port budget counts from
  (``constraints/pec_fast_func.sdc``).
- The grade's timing models are in ``fast/views/``. The LEF abstract and the
  pin order are those of ``views/``.
- An extra bench and proofs answer the survivors of the mutant draws with
  seeds 2 and 3 in all releases (``runs/mutants_seeds.rst``).

Figures
=======

From the sign-off run of ``signoff/pec_fast.toml`` recorded at commit 42c7f23
(6_final.def sha256 365d7d76a25e) and the project's own checks on the same
database. Sign-off gave SIGNOFF PASS with 30 checks, in both modes at SS, TT
and FF, at 775.0 ps (``runs/fast/signoff_excerpt.txt``). Its frozen table
holds ports, pins, pin order and outline to the 1.0 database, and its LEF and
pin table equal the 1.0 views. Every own check of ``make fast-checks``
passes on the same database (latency, four-state reset, clock gates, scan
shift, IR, layers, Vt mix, floorplan, trunk report, abstract, views, models,
and the routed netlist proved equal to the patched RTL). The routed database
and its clock trunk are shown in ``runs/fast/pec_fast_routed.png`` and
``runs/fast/pec_fast_clock_trunk.png``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, func SS
     - +13.7 ps (lane 2 amplitude stage), narrow filter +38.6 ps
   * - Hold slack, every mode and corner
     - +9.8 ps (func and shift FF)
   * - Static IR drop
     - 1.53% (sign-off), 2.07% VDD and 1.90% VSS (own check)
   * - Trunk taps, spread, insertion, skew
     - 106.7 to 115.8 ps, 9.2 ps, 266.0 ps, 19.2 ps (SS)
   * - Cells placed, SLVT share
     - 45,600, 10.7%
   * - Power at the workload, TT
     - 72.8 mW, of which 45.8 mW in the SRAMs
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

What is open
============

- The 1.1 trunk comparison (``signoff/pending``) stays open for 1.1. It does
  not apply to the grade, whose tree is new.
- The grade's constraint file reads the loaded corners from the text of a
  message of the clock arrival procedure, which a changed message would
  break. The 1.3 file asks the timer instead, and the released 1.2 file is
  unchanged.
- Only one implementation of the grade was made, because the first was a go.
- The surviving mutant at lane 1's clock gate, the SRAM estimates, and the
  slot codes and latency to be agreed with the converter array and the DPD
  alignment are open as in 1.0.

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of 3fa21ed, with an
empty build folder and the lock beside it, took 61 min 25 s on a 15-core
machine (flow on eight threads, sign-off on twelve). It rebuilt the 1.0
(6_final.def sha256 9a59d71a9cfe), 1.1 (8d4973617370) and 1.2
(365d7d76a25e) databases identical to the recorded ones. The three sign-offs
gave SIGNOFF PASS, with 30, 31 and 31 checks, and ``make fast-checks``
passed. Every own check of 1.0 passed, and of 1.1 every one but the trunk
comparison, which ended the run with exit status 2. ``signoff-base`` and
``signoff-fast`` passed in full.

Rebuilding the releases
=======================

``make signoff`` runs ``make signoff-base`` (1.0), ``make signoff-eco`` (1.1)
and ``make signoff-fast`` (1.2) in turn. Each builds its database and views,
runs its sign-off and its own checks, and can be run alone once the
databases that it starts from exist. ``make fast-gds`` alone builds the
grade's database from the patched copy of the sources.


======================
pec release notes, 1.3
======================

Release 1.3 is the upper grade of 1.1: clk_core at 1351.68 MHz (739.8 ps),
clk_dfe at 675.84 MHz (1479.6 ps), and 4055.04 Mpulse/s. Function, latency in
core cycles, ports, pins, pin order, outline and abstract are those of 1.1, so
the SoC can place any of the grades.

It is a new implementation of the 1.1 sources, with its own synthesis,
placement, clock tree and routing (``upper/``, ``runs/upper.rst``). Releases
1.0, 1.1 and 1.2 stay as they are.

What changed
============

- The release adds ``upper/`` (flow settings, parameters and the six timing
  models in ``upper/views/``), the constraints
  ``constraints/pec_upper_func.sdc`` and the sign-off configuration
  ``signoff/pec_upper.toml`` with the grade's locked limits. The grade rules
  of both speed grades are now one make include (``scripts/grade.mk``).
- Synthesis maps the patched sources against 739.8 ps, with the 80 ps margin
  of 1.0 and 40 ps more on the narrow filter's cone, as in the fast grade.
- The go or no-go trial runs through the clock tree and the global routes
  and times every stage with propagated clocks and the global routes'
  parasitics (``make upper-stage-timing-grt``). The first attempt had every
  stage positive (worst +9.1 ps, phase u x mu), against the go limit of
  -14.8 ps, so the grade went on to routing. The placed table at ideal clocks
  read -5.5 ps (amplitude) on the same attempt.
- The power grid and the double spacing of the clock nets are those of the
  fast grade. M9 is that of 1.0.
- The reset ports' bound ends one period after the domain's mean clock
  arrival, as in the fast grade. Its constraint file
  (``constraints/pec_upper_func.sdc``) asks the timer for the corners loaded
  in the current mode. The released 1.2 file is unchanged.
- The grade's timing models are in ``upper/views/``. The LEF abstract and the
  pin order are those of ``views/``.

Figures
=======

From the sign-off run of ``signoff/pec_upper.toml`` recorded at commit
528911b (6_final.def sha256 6f6f7a8488fe) and the project's own checks on the
same database (``make upper-checks``, all passing). Sign-off gave SIGNOFF PASS
with 30 checks, in both modes at SS, TT and FF, at 739.8 ps
(``runs/upper/signoff_excerpt.txt``). The grade is held to the 1.0 outline,
pins and abstract as 1.2 is. The routed database and its clock trunk are
shown in ``runs/upper/pec_upper_routed.png`` and
``runs/upper/pec_upper_clock_trunk.png``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Throughput, latency
     - 4055.2 Mpulse/s (at least 4055.04), 34 core cycles (at most 34)
   * - Setup slack, func SS
     - +18.1 ps (coefficients stage), narrow filter +29.1 ps
   * - Hold slack, every mode and corner
     - +9.7 ps (func and shift FF)
   * - Static IR drop
     - 1.59% (sign-off), 2.18% VDD and 1.72% VSS (own check)
   * - Trunk taps, spread, insertion, skew
     - 106.7 to 115.6 ps, 8.9 ps, 244.9 ps, 23.4 ps (SS)
   * - Cells, cell area
     - 43,725 synthesized (sign-off's count, 43,734 in the synthesis report
       with the nine SRAMs), 45,515 placed, 7,096 um2
   * - SLVT share
     - 11.3% (10.7% in 1.2, limit 35%)
   * - Utilization at the floorplan
     - 0.564 against the bound of 0.57 (0.561 in 1.2)
   * - Hold buffers from the flow's repair
     - 530 (536 in 1.2)
   * - Power at the workload, TT
     - 76.8 mW, of which 47.9 mW in the SRAMs
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

The narrow filter's figure is its row of the routed stage table (``make
upper-stage-timing-routed``). The six stages that missed the budget in the
design review lie between +20.0 and +27.5 ps there.

What is open
============

- Only one attempt was made at the trial, because it was a go, so the
  grade's margin is what one implementation gave. The stage budget and its
  levers were written down after that attempt, not before
  (``runs/upper.rst``).
- The utilization at the floorplan leaves 0.006 below its bound, which is
  little room for a later change that adds cells.
- The surviving mutant at lane 1's clock gate, the SRAM estimates, and the
  slot codes and latency to be agreed with the converter array and the DPD
  alignment are open as in 1.0.

Release run
===========

Release v1.3 is commit 35c93ad. ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of it, with an empty build folder and the lock beside it, took
109 min 3 s on 15 cores (flow on eight threads, sign-off on twelve). The 1.0,
1.1, 1.2 and 1.3 databases came out identical to the recorded ones
(9a59d71a9cfe, 8d4973617370, 365d7d76a25e, 6f6f7a8488fe). The four sign-offs
gave SIGNOFF PASS (30, 31, 31 and 31 checks), and every own check passed but
the 1.1 trunk comparison listed in ``signoff/pending``, so the run ended with
exit status 2 (``runs/release13_excerpt.txt``). ``signoff-base``,
``signoff-fast`` and ``signoff-upper`` passed in full. The figures above come
from the sign-off run with ``--record`` at 528911b, and the release run gave
the same figures.

Rebuilding the releases
=======================

``make signoff`` now runs ``make signoff-upper`` (1.3) after the three earlier
releases. ``make upper-gds`` alone builds the grade's database from the
patched copy of the sources, and ``make upper-views`` its views.


======================
pec release notes, 1.4
======================

Release 1.4 is the top grade of 1.1: clk_core at 1413.12 MHz, constrained at
707.6 ps (the generator's 707.654 ps rounded down), clk_dfe at 706.56 MHz,
constrained at 1415.2 ps, and at least 4239.36 Mpulse/s. Function, latency in
core cycles, ports, pins, pin order, outline and abstract are those of 1.1, so
the SoC can place any of the grades.

It is a new implementation of the 1.1 sources, with its own synthesis,
placement, clock tree and routing and a setup ECO on the routed database
(``top/``, ``runs/top.rst``). Releases 1.0 to 1.3 stay as they are.

What changed
============

- The release adds ``top/`` (flow settings, parameters and the six timing
  models in ``top/views/``), the constraints
  ``constraints/pec_top_func.sdc`` and the sign-off configuration
  ``signoff/pec_top.toml`` with the grade's locked limits. Its make targets
  are the ``top-`` twins of the other grades' from ``scripts/grade.mk``
  (``make top-gds``, ``make top-checks``, ``make signoff-top`` and so on).
- Synthesis maps the patched sources against 707.6 ps, with the 80 ps margin
  of 1.0 and 40 ps more on the narrow filter's cone, at high effort. At the
  default effort it missed the period by 20 ps at its own layout estimate.
- A setup ECO stage (``flow/eco_setup.tcl``) runs on the routed database in
  the grade's hook after detailed routing, before fill. It repairs setup
  against a target of 15 ps by sizing, Vt swap and buffering, routes again
  only the nets that it changed, and keeps the routed DEF from before it.
  ``make GRADE-stage-timing-pre-eco`` reads the stage table of that DEF with
  sign-off's parasitics.
- An attempt is routed when global routing leaves no overflow and every stage
  is within 5% of the period (-35.4 ps), and it is judged on the routed stage
  table after the setup ECO. Run A had no overflow and every stage positive
  after global routing (worst +10.1 ps, phase C2 x mu), and every routed stage
  was positive after the ECO (worst +20.8 ps, phase u x mu), so it closed at
  the first attempt.
- ``make GRADE-check-ir-grt`` runs the own IR check on the globally routed
  database. For run A it read 2.02% on VDD and 1.80% on VSS.
- The records of a grade (``make GRADE-records``) end with the worst setup
  paths of the edge word outputs and of the reset ports.
- ``make ci`` runs the three grades' steps side by side, each on 4 threads.
- The power grid and the double spacing of the clock nets are those of the
  fast grade. M9 is that of 1.0.
- The grade's timing models are in ``top/views/``. The LEF abstract and the
  pin order are those of ``views/``.

Figures
=======

From the sign-off run of ``signoff/pec_top.toml`` recorded at commit 0c0c2d3
(6_final.def sha256 3801f3c3fd6f) and the project's own checks on the same
database (``make top-checks``, all passing). Sign-off gave SIGNOFF PASS with
30 checks, in both modes at SS, TT and FF, at 707.6 ps
(``runs/top/signoff_excerpt.txt``). The grade is held to the 1.0 outline,
pins and abstract as 1.2 and 1.3 are. The routed database and its clock trunk
are shown in ``runs/top/pec_top_routed.png`` and
``runs/top/pec_top_clock_trunk.png``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Throughput, latency
     - 4239.68 Mpulse/s (at least 4239.36), 34 core cycles (at most 34)
   * - Setup slack, func SS
     - +20.8 ps (phase u x mu), narrow filter +27.5 ps
   * - Hold slack, every mode and corner
     - +9.1 ps (func and shift FF)
   * - Worst port paths, func SS
     - edge word +134.1 ps, reset ports +155.7 ps
   * - Static IR drop
     - 1.67% (sign-off), 1.96% VDD and 1.75% VSS (own check)
   * - Trunk taps, spread, insertion, skew
     - 106.5 to 115.9 ps, 9.4 ps, 238.5 ps, 15.8 ps (SS)
   * - Cells, cell area
     - 43,411 synthesized (sign-off's count, 43,420 in the synthesis report
       with the nine SRAMs), 45,239 placed, 7,055 um2
   * - SLVT share
     - 12.9% (11.3% in 1.3, limit 35%)
   * - Utilization at the floorplan
     - 0.561 against the bound of 0.57 (0.564 in 1.3)
   * - Hold buffers from the flow's repair
     - 511 (530 in 1.3)
   * - Power at the workload, TT
     - 80.3 mW, of which 50.1 mW in the SRAMs
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

The narrow filter's figure is its row of the routed stage table (``make
top-stage-timing-routed``). The eleven stages that start short in the budget
lie between +20.8 and +125.3 ps there.

What is open
============

- Only one attempt was made, because run A closed, so the grade's margin is
  what one implementation gave, and no attempt tested the locked RTL's limit.
  The levers were written down before run A, but the synthesis effort, which
  gave most of the gain, was chosen after them and was not among them
  (``runs/top.rst``).
- No path was negative before the setup ECO, in run A or in a trial with a
  40 ps target, so the ECO was seen to repair only paths below its target
  and above zero.
- The utilization at the floorplan leaves 0.009 below its bound.
- The surviving mutant at lane 1's clock gate, the SRAM estimates, and the
  slot codes and latency to be agreed with the converter array and the DPD
  alignment are open as in 1.0.

Release run
===========

Release v1.4 is commit bde16fb. ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of it, with an empty build folder and the lock beside it, took
112 min 43 s on 15 cores (flow on eight threads, sign-off on twelve). The 1.0,
1.1, 1.2, 1.3 and 1.4 databases came out identical to the recorded ones
(9a59d71a9cfe, 8d4973617370, 365d7d76a25e, 6f6f7a8488fe, 3801f3c3fd6f). The
five sign-offs gave SIGNOFF PASS (30, 31, 31, 31 and 31 checks), and every own
check passed but the 1.1 trunk comparison listed in ``signoff/pending``, so the
run ended with exit status 2 (``runs/release14_excerpt.txt``). ``signoff-top``
passed in full. The figures above come from the sign-off run with
``--record`` at 0c0c2d3, and the release run gave the same database.

Rebuilding the releases
=======================

``make signoff`` now runs ``make signoff-top`` (1.4) after the four earlier
releases. ``make top-gds`` alone builds the grade's database from the patched
copy of the sources, setup ECO included, and ``make top-views`` its views.

======================
pec release notes, 1.5
======================

Release 1.5 is the peak grade of 1.1: clk_core at 1474.56 MHz, constrained at
678.1 ps (the generator's 678.168 ps rounded down), clk_dfe at 737.28 MHz,
constrained at 1356.2 ps, and at least 4423.68 Mpulse/s, which reaches the
low channels of band n79. Function, latency in core cycles, ports, pins, pin
order, outline and abstract are those of 1.1, so the SoC can place any of the
grades.

It is a new implementation of the 1.1 sources, with its own synthesis,
placement, clock tree and routing (``peak/``, ``runs/peak.rst``). Releases
1.0 to 1.4 stay as they are. A probe at the next step, 1536 MHz, was made
once and is not released.

What changed
============

- The release adds ``peak/`` (flow settings, parameters, the setup ECO
  replay and the six timing models in ``peak/views/``), the constraints
  ``constraints/pec_peak_func.sdc`` and the sign-off configuration
  ``signoff/pec_peak.toml`` with the grade's locked limits. Its make targets
  are the ``peak-`` twins of the other grades' (``make peak-gds``, ``make
  peak-checks``, ``make signoff-peak`` and so on).
- The grades' functional constraints and synthesis constraints have one
  common part from this grade on: ``constraints/pec_grade_func.sdc``, which
  the grade's short file reads with its clocks set, and
  ``tools/synth_grade.tcl``, which takes the grade's setup uncertainty. The
  flow reads the two constraint files written into one
  (``scripts/sdc_flatten.py``). The released grades keep their own files.
- Synthesis maps the patched sources against 678.1 ps at high effort, as the
  top grade does, with the 80 ps margin and 40 ps more on the narrow filter's
  cone. The released grades keep their efforts.
- ``make peak-eco-replay`` replays the setup ECO on the top grade's routed
  database under the peak grade's constraints, a calibration made before run
  A.
- ``probe/`` and ``constraints/pec_probe_func.sdc`` hold the ceiling probe at
  651.0 ps (``make probe-gds`` and its stage table targets). It is outside
  the grade list, ``make ci`` and ``make signoff``.
- The records print tx_on's worst setup path beside the edge word's and the
  reset ports'.
- ``make ci`` runs the four grades' steps side by side, each on 3 threads.
- The power grid and the double spacing of the clock nets are those of the
  fast grade, and the setup ECO hook at 15 ps that of the top grade. M9 is
  that of 1.0.

Figures
=======

From the sign-off run of ``signoff/pec_peak.toml`` recorded at commit 8fab0c6
(6_final.def sha256 5e7bd3ce29c2) and the project's own checks on the same
database (``make peak-checks``, all passing). Sign-off gave SIGNOFF PASS with
30 checks, in both modes at SS, TT and FF, at 678.1 ps
(``runs/peak/signoff_excerpt.txt``). The grade is held to the 1.0 outline,
pins and abstract as 1.2 to 1.4 are. The routed database and its clock trunk
are shown in ``runs/peak/pec_peak_routed.png`` and
``runs/peak/pec_peak_clock_trunk.png``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Throughput, latency
     - 4424.1 Mpulse/s (at least 4423.68), 34 core cycles (at most 34)
   * - Setup slack, func SS
     - +19.8 ps (phase C2 x mu), narrow filter +37.9 ps
   * - Hold slack, every mode and corner
     - +8.6 ps (func and shift FF)
   * - Worst port paths, func SS
     - edge word +118.8 ps, tx_on +30.1 ps, reset ports +135.2 ps
   * - Static IR drop
     - 1.74% (sign-off), 2.28% VDD and 1.96% VSS (own check)
   * - Trunk taps, spread, insertion, skew
     - 106.5 to 115.7 ps, 9.2 ps, 249.3 ps, 16.2 ps (SS)
   * - Cells, cell area
     - 43,527 synthesized (sign-off's count, 43,536 in the synthesis report
       with the nine SRAMs), 45,620 placed, 7,135 um2
   * - SLVT share
     - 15.7% (12.9% in 1.4, limit 35%)
   * - Utilization at the floorplan
     - 0.564 against the bound of 0.57 (0.561 in 1.4)
   * - Hold buffers from the flow's repair
     - 599 (511 in 1.4)
   * - Power at the workload, TT
     - 84.3 mW, of which 52.2 mW in the SRAMs
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20

Run A closed at the first attempt: no overflow and every stage positive
after global routing (worst +11.9 ps), and every routed stage positive
(worst +19.8 ps). The setup ECO found nothing under its 15 ps target and
changed nothing. The six stages that start short in the budget lie between
+19.8 and +35.7 ps in the routed table.

The probe at 651.0 ps (1536 MHz), one attempt, routed with every stage
positive after the ECO (+19.3 ps or more) and its worst path tx_on at
+14.9 ps with the probe's constraints on sign-off's parasitics. It was not
signed off, and its figures are one attempt's, not a ceiling.

What is open
============

- Only one attempt was made, because run A closed, so the grade's margin is
  what one implementation gave.
- The setup ECO met negative paths only in the replay on the top grade's
  database; in run A it had nothing to repair.
- The expected gains were written before placement but after synthesis had
  run, and they fell two to eight times short of what mapping and placement
  gave.
- The peak grade's flow configuration repeats the top grade's settings, and
  the fast, upper and top grades keep their own constraint and synthesis
  files, so that released inputs do not change.
- The surviving mutant at lane 1's clock gate, the SRAM estimates, and the
  slot codes and latency to be agreed with the converter array and the DPD
  alignment are open as in 1.0.

Release run
===========

Release v1.5 is commit 0e0576e. ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of it, with an empty build folder and the lock beside it, took
136 min 9 s on 15 cores (flow on eight threads, sign-off on twelve). The 1.0,
1.1, 1.2, 1.3, 1.4 and 1.5 databases came out identical to the recorded ones
(9a59d71a9cfe, 8d4973617370, 365d7d76a25e, 6f6f7a8488fe, 3801f3c3fd6f,
5e7bd3ce29c2). The six sign-offs gave SIGNOFF PASS (30 checks for 1.0, 31 for
each other release), and every own check passed but the 1.1 trunk comparison
listed in ``signoff/pending``, so the run ended with exit status 2
(``runs/release15_excerpt.txt``). ``signoff-peak`` passed in full. The figures
above come from the sign-off run with ``--record`` at 8fab0c6, and the release
run gave the same database.

Rebuilding the releases
=======================

``make signoff`` now runs ``make signoff-peak`` (1.5) after the five earlier
releases. ``make peak-gds`` alone builds the grade's database from the
patched copy of the sources, and ``make peak-views`` its views.


======================
pec release notes, 1.6
======================

Release 1.6 holds s_axis_tready low while either reset port is low. In 1.0
to 1.5 TREADY is a clk_dfe register that nothing defines until a reset
request has passed its synchronizer, so after power-up it could be high at
the first clk_dfe edges with both resets asserted, and a beat offered then
was taken and lost. In 1.6 the port is that register ANDed with both reset
ports, and the stream register takes its beat on the gated TREADY, as the
DFE does (*pec interface*, sections Resets and Requests that meet). Ports,
pins, outline, abstract, latency, throughput and configuration are those of
1.1.

The change is an ECO on the routed databases of 1.1 and of the four speed
grades (``eco/ready/README.rst``, ``runs/ready.rst``), so 1.6 exists in the
base, fast, upper, top and peak grades. It supersedes releases 1.0 to 1.5,
whose databases stay the ECO's starts and still rebuild bit for bit.

What changed
============

- ``eco/ready/`` holds the patches, applied to a copy after the 1.1 ones
  (``make ready-src``): the gate in the RTL, the design bench's TREADY
  check, the extra bench's test-mode run, the four-state reset check from
  the first clk_dfe edge, and a power-up test from all-ones and random
  start states. Each of these must fail with the 1.1 RTL
  (``eco/ready/tests.mk``, ``-before`` targets).
- ``eco/ready/eco_ready.tcl`` adds one ``AND3x1`` beside the core reset
  port's input buffer and reroutes four nets (``make ready``, ``make
  GRADE_ready``). ``constraints/pec_ready_func.sdc`` bounds the reset
  ports' paths into the clk_dfe side by one clk_dfe period.
- ``signoff/pec_ready.toml`` and ``signoff/pec_GRADE_ready.toml`` sign off
  each database with its start frozen, and ``eco/ready/views/NAME`` holds
  its timing models, which carry new combinational arcs from both reset
  ports to s_axis_tready.
- ``make signoff`` signs off the five 1.6 databases and builds their
  starts. ``make ci`` gains the copy's function checks and tests.

Figures
=======

From the sign-off runs of the five configurations recorded at commit 03cb369,
each SIGNOFF PASS with 30 checks, and ``make NAME-checks`` on each database,
all passing. The README's table of targets gives every figure of the five.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Grade
     - 6_final.def
     - Setup, SS
     - Hold
     - TREADY port, SS
     - Power, TT
   * - base
     - 191db7b16e48
     - +4.9 ps (1.1: +7.6)
     - +9.7 ps
     - +170.0 ps
     - 69.8 mW
   * - fast
     - 1715bff2f9b6
     - +13.7 ps
     - +9.8 ps
     - +337.5 ps
     - 72.8 mW
   * - upper
     - c5860f759e67
     - +18.1 ps
     - +6.0 ps (1.3: +9.7)
     - +300.7 ps
     - 76.8 mW
   * - top
     - a17e32916e0e
     - +20.8 ps
     - +9.1 ps
     - +238.2 ps
     - 80.3 mW
   * - peak
     - a13ec3e81c0d
     - +19.8 ps
     - +8.6 ps
     - +224.5 ps
     - 84.3 mW

The pictures of each database, with the gate marked, are
``runs/NAME/pec_NAME_routed.png`` and ``runs/NAME/pec_NAME_marked.png``.

What is open
============

- At the one clk_dfe edge whose setup or hold window a reset port's fall
  meets, pec and the DFE can see the handshake differently. No test drives
  that edge.
- The base grade's worst setup path, rst_core_n into its synchronizer, lost
  2.7 ps to the gate's load on the port's input buffer.
- The base grade keeps 1.1's clock tree, whose output region insertion is
  +1.1 ps against 1.0 (1.1's open item). ``make signoff`` does not compare
  it for 1.6.
- The power-up test with rst_core_n alone low passes from two-state starts
  only; the specification does not say whether power-up needs both resets.
- Everything else open in 1.1 and the grades stays open.

Release run
===========

Release v1.6 is commit 704f54a. ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of it, with an empty build folder and the lock beside it, took
107 min 36 s on 15 cores (flow on eight threads, sign-off on twelve). It
rebuilt the 1.1 and grade databases that the ECOs start from and the five 1.6
databases, all identical to the recorded ones (191db7b16e48, 1715bff2f9b6,
c5860f759e67, a17e32916e0e, a13ec3e81c0d). The five sign-offs gave SIGNOFF
PASS with 31 checks and every own check passed, so the run ended with exit
status 0 (``runs/release16_excerpt.txt``). The figures above come from the
sign-off runs with ``--record`` at 03cb369, and the release run gave the same
databases.
