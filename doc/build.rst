==================
pec build and test
==================

Every release of ``pec`` is built by make from the committed files of this
repository and the installed tools. Release 1.0 is the flat block, release
1.1 is a functional ECO on its routed database, and releases 1.2 to 1.5 are
new implementations of the 1.1 sources in the 1.0 outline.

Tools
=====

The project needs:

- the installed sign-off command ``signoff``, whose SIGNOFF PASS alone signs
  a release off
- OpenROAD-flow-scripts with the ASAP7 platform (``FLOW_HOME``)
- OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3

Synthesis, placement and routing, four-state simulation and equivalence run
on the team's own tools. ``tools/README.rst`` names them, their versions and
the step that each one runs.

Building
========

``build/`` may be a link to a cache folder. Every stage is rebuilt from the
committed files and is redone when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - Release
     - Command
     - Routed database (6_final.def sha256)
     - First recorded at
   * - 1.0
     - ``make``
     - 9a59d71a9cfe
     - 491841d
   * - 1.1
     - ``make eco``
     - 8d4973617370
     - c307a34
   * - 1.2, fast grade
     - ``make fast-gds``
     - 365d7d76a25e
     - 42c7f23
   * - 1.3, upper grade
     - ``make upper-gds``
     - 6f6f7a8488fe
     - 528911b
   * - 1.4, top grade
     - ``make top-gds``
     - 3801f3c3fd6f
     - 0c0c2d3
   * - 1.5, peak grade
     - ``make peak-gds``
     - 5e7bd3ce29c2
     - 8fab0c6

``make`` rebuilds the 1.0 database bit for bit. ``make eco`` builds the 1.1
database on it once it exists (``eco/README.rst``). The speed grades are
built from the patched copy of the sources, in the flow variants ``fast``,
``upper``, ``top`` and ``peak``, with the grade rules of ``scripts/grade.mk``.

The top and peak grades' flow configurations (``top/config.mk``,
``peak/config.mk``) set the hook after detailed routing to the setup ECO
(``flow/eco_setup.tcl``), with its target of 15 ps. The ECO runs on the
routed database before fill and writes the routed DEF from before it as
``5_2_route_pre_eco.def`` beside the flow's results. The other grades have no
such hook.

The peak grade's functional constraints read the grades' common part
(``constraints/pec_grade_func.sdc``) from their own folder. The flow copies
the file that it is given into its results, where that part is not, so
``scripts/sdc_flatten.py`` writes the two into one file,
``build/peak/constraints/pec_func.sdc``, which the flow, the views and the
records read. A grade whose constraints read no other file gets a plain copy
there. Synthesis and layout stages count the common part among their inputs.

The ceiling probe at 1536 MHz (``probe/probe.mk``) is built with the peak
grade's synthesis and flow in the variant ``probe``, from
``constraints/pec_probe_func.sdc``: ``make probe-stage-timing-grt``,
``make probe-gds``, ``make probe-stage-timing-routed`` and ``make
probe-paths``. It is not a grade: it has no sign-off, views, own checks or
CI, and no release target runs it.

``make signoff`` rebuilds every release from a clean checkout to GDS, ECO
included, and runs ``signoff-base``, ``signoff-eco``, ``signoff-fast``,
``signoff-upper``, ``signoff-top`` and ``signoff-peak`` in turn. Each builds its database and
views, runs its sign-off and then the project's own checks, and can be run
alone once the databases that it starts from exist.
``SIGNOFF_ARGS=--record`` writes the figures to ``runs/signoff.csv``, and
``SIGNOFF_ARGS=--release`` applies the release bars. ``make signoff`` runs
outside CI, and its failures are the next work.

Make targets
============

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Target
     - What it does
   * - ``make synth``
     - synthesis into ``build/synth/pec.v``
   * - ``make floorplan place cts route finish gds``
     - the layout stages, each saved as a database
   * - ``make global-route``
     - the layout through the global routes only, for a trial's reading
   * - ``make signoff``
     - the offered release 1.6 in its five grades, ``signoff-ready``,
       ``signoff-fast_ready``, ``signoff-upper_ready``,
       ``signoff-top_ready`` and ``signoff-peak_ready`` in turn, each with
       the start database that it needs (``SIGNOFF_ARGS=--record`` or
       ``--release``)
   * - ``make signoff-base signoff-eco signoff-fast signoff-upper
       signoff-top signoff-peak``
     - one superseded release each (1.0 to 1.5): its database, views,
       sign-off and own checks
   * - ``make ready-src``
     - the 1.6 copy of the sources under ``build/ready/src``: the 1.1 copy
       with ``eco/ready/*.patch``
   * - ``make ready``, ``make fast_ready`` (``upper_``, ``top_``,
       ``peak_ready``)
     - the 1.6 ECO on the routed 1.1 database or a grade's, to GDS
       (``eco/ready/README.rst``)
   * - ``make NAME-views NAME-views-commit NAME-checks NAME-records``
     - for NAME = ``ready`` or ``GRADE_ready``: views, timing models copied
       into ``eco/ready/views/NAME``, own checks, and pictures and paths in
       ``runs/NAME``
   * - ``make ready-check-powerup ready-check-reset-x ready-check-extra-bench
       ready-bench``
     - the 1.6 copy's own tests, each with a ``-before`` twin that must fail
       with the 1.1 RTL
   * - ``make views check-views``
     - hand-off views (LEF, netlist, SPEF, Liberty per mode and corner, SDC,
       GDS, pin order)
   * - ``make check-models``
     - the timing models against the flat block's port timing at SS and FF
   * - ``make views-commit``
     - views and both checks, then the LEF, the models and the pin order
       copied into ``views/``
   * - ``make trunk_report``
     - the clock trunk report at SS, TT and FF
   * - ``make records``
     - routed and clock trunk pictures, worst setup and hold paths and the
       trunk report in ``runs/`` (``runs/records.rst``)
   * - ``make check-latency check-reset-x check-clock-gates``
     - latency at every accepted setting, four-state reset check, regional
       gate bench
   * - ``make stage-timing``
     - placed setup slack into each pipeline stage at SS
   * - ``make check-postroute``
     - scan shift through every chain, IR drop per rail, routed layers and
       pin sides
   * - ``make equivalence``
     - equivalence of the synthesized netlist with the RTL
   * - ``make equivalence-final equivalence-pairs``
     - the routed netlist against the RTL, and against the synthesized
       netlist register by register
   * - ``make power-corners``
     - workload power at SS, TT and FF from a sign-off run's activity and
       parasitics
   * - ``make eco-src eco-synth``
     - the 1.1 patched copy of the sources under ``build/eco/src``, and its
       synthesis
   * - ``make eco``
     - the 1.1 ECO on the routed 1.0 database, to GDS (``eco/README.rst``)
   * - ``make eco-equivalence``
     - the ECO netlist against the resynthesized one, register by register
   * - ``make eco-views eco-views-commit``
     - the 1.1 views, and its timing models copied into ``eco/views/``
   * - ``make eco-checks``
     - the project's own checks on the ECO database and patched sources
   * - ``make eco-vectors-check eco-workload-check``
     - narrow vectors failing on 1.0 and passing on 1.1, workload figures
       equal
   * - ``make fast-synth fast-place fast-gds``, ``make upper-...``,
       ``make top-...``, ``make peak-...``
     - a speed grade's synthesis and layout stages, in the flow variant
       ``fast``, ``upper``, ``top`` or ``peak`` (every ``fast-`` target below
       has its ``upper-``, ``top-`` and ``peak-`` twins, from
       ``scripts/grade.mk``)
   * - ``make fast-global-route``
     - the grade's layout through the global routes only, for a trial's
       reading
   * - ``make fast-stage-timing fast-stage-timing-grt
       fast-stage-timing-routed``
     - the grade's stage table at placement (ideal clocks), after global
       routing (propagated clocks) and after routing, with the narrow
       filter's row
   * - ``make top-stage-timing-pre-eco``
     - the routed stage table on the DEF from before the setup ECO, with
       the parasitics of sign-off's slack check on that DEF (only for a
       grade whose flow runs the setup ECO: the top and peak grades)
   * - ``make fast-check-ir-grt``
     - the own IR check on the globally routed database, written out as DEF
   * - ``make fast-views fast-views-commit fast-checks``
     - the grade's views, its timing models copied into ``fast/views/``, and
       its own checks
   * - ``make fast-records fast-power-corners``
     - the grade's pictures, worst paths, worst port paths (edge word
       outputs, reset ports) and trunk report in ``runs/fast/``, and its
       power at SS, TT and FF
   * - ``make fast-ci``
     - the grade's part of ``make ci``
   * - ``make peak-eco-replay``
     - the setup ECO at 15 ps replayed on the top grade's routed database
       under the peak grade's constraints, with the stage tables before and
       after it (a calibration, ``runs/peak.rst``)
   * - ``make probe-stage-timing probe-stage-timing-grt probe-gds
       probe-stage-timing-routed probe-paths``
     - the ceiling probe at 651.0 ps: its stage tables placed, after global
       routing and routed before and after the setup ECO, and its worst
       setup and hold paths in ``runs/probe/``
   * - ``make check-parallel-src``
     - the patched copy built by makes side by side against a serial make's
       (and its ``-fault`` target)
   * - ``make check-survivor-tests check-survivor-proofs``
     - the extra bench and the proofs for the seed 2 and 3 mutant survivors
       (and their ``-fault`` targets)
   * - ``make check-narrow-proof check-narrow-lane-proof``
     - proofs of the lanes' narrow decision against the rule on the clamped
       codes: the decision's lines alone, and each whole patched lane with
       its codes

Continuous integration
======================

The test command, which CI runs through ``.ci/run``, is ``make ci``. It runs
the function checks of sign-off (lock, design, bench, coverage, mutants),
synthesis and the flow through placement, and the placed-database checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections), each seen to fail on a planted input in every run. It
then proves the placed netlist equal to the RTL, runs ``signoff run
--early`` on the placed DEF and checks the floorplan.

For release 1.1 it runs the same function checks on the patched copy and
requires the narrow-pulse vectors to fail on the 1.0 RTL and pass on the
patched RTL. It runs the extra bench and the survivor proofs, each with its
fault target (``ci-survivors``), and the parallel-make check of the patched
copy with its fault target (``ci-parallel-src``). For each speed grade it runs
sign-off's lock, design and bench checks at the grade's period (775.0 ps,
739.8 ps, 707.6 ps, 678.1 ps), synthesis and the flow through placement, the
placed-database checks, the equivalence of the placed netlist with the
patched RTL and ``signoff run --early`` on the placed DEF (``fast-ci``,
``upper-ci``, ``top-ci``, ``peak-ci``). The setup ECO runs after routing, so CI does not
reach it.

Two makes that both need the 1.1 patched copy can run side by side. ``make
check-parallel-src`` shows that two invocations and a ``make -j 2`` give the
serial make's copy (``runs/parallel_src.txt``).

For release 1.6 it runs the same function checks on the 1.6 copy, reads
every grade's 1.6 configuration, and runs the copy's TREADY tests, each with
its twin that must fail with the 1.1 RTL (``ci-ready-function``). The copy's
latency and gate checks run in ``make signoff`` only.

The grades' steps run side by side (``grades-ci``), and each grade's own
steps stay in order. With the four grades, each flow, synthesis, sign-off and
equivalence run has 3 threads, so that together they take 12 of the 15
cores. A whole ``make ci`` in a fresh clone with an empty HOME at commit
704f54a took 777 s on a 15-core machine, and 13 min 0 s with the installs of
``.ci/run``, within the 20 minutes that CI allows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of ``make ci``
     - Time at 704f54a
   * - 1.0 function checks
     - 56 s
   * - 1.1 function checks
     - 149 s
   * - 1.6 function checks and TREADY tests
     - 72 s
   * - survivors
     - 18 s
   * - parallel-make check
     - 7 s
   * - 1.0 placement, placed checks, faults, equivalence, early sign-off,
       floorplan
     - 178 s
   * - four speed grades, side by side
     - 297 s
   * - whole run
     - 777 s

At 7a333c7, with the 1.6 copy's latency and gate checks in CI, the 1.6 step
took 374 s and the whole run 1,093 s (18 min 16 s with the installs). At
b0f60f4, before 1.6, the whole run took 1,029 s.
With three grades on 4 threads each the whole run took 831 s at 1604d7c
(grades 321 s), and before the top grade, with two grades on 6 flow threads
each, 781 s at 35c93ad. Nothing was moved from ``make ci`` to ``make
signoff``: every landing still runs each grade's function checks, placement,
placed checks, equivalence and early sign-off.

Release run
===========

A release is the commit that the release run built. The release run is
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty build
folder and the locked limits beside it, with the flow on eight threads and
sign-off on twelve. From 1.6 on it rebuilds the five 1.6 databases and the
1.1 and grade databases that they start from, compares each with the recorded
one, and runs every sign-off and own check of 1.6. The runs of 1.1 to 1.5
also signed off every earlier release, and ended with exit status 2 because
the 1.1 trunk comparison, an own check listed in ``signoff/pending``, failed
in each. The run of v1.6 took 107 min 36 s on 15 cores and ended with exit
status 0 (v1.5: 136 min 9 s, v1.4: 112 min 43 s), and *pec release notes*
gives the run of each release in its section Release run.

Repository
==========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog, one module per file. ``rtl/models/`` holds plain models
       of both SRAMs.
   * - ``tb/``
     - the self-checking top-level testbench
   * - ``model/``
     - the bit-exact reference model, its self-test, the vector generator
       and the accuracy study
   * - ``tests/``
     - vectors from the model (``tests/cases/``), the own benches, the extra
       bench and proofs, and cell models of the project's checks
   * - ``constraints/``
     - one SDC per mode, the functional SDC of each speed grade, the grades'
       common part and the probe's SDC
   * - ``flow/``
     - flow settings and layout scripts: floorplan, macros, pins, power
       grid, scan, clock trunk, repair
   * - ``scripts/``
     - the project's own checks and make includes
   * - ``signoff/``
     - sign-off configurations of 1.0 to 1.5, the specification's limits
       and the pending list
   * - ``eco/``
     - the 1.1 ECO: patches, layout scripts, make includes and the 1.1
       timing models
   * - ``fast/``
     - the 1.2 fast grade: flow settings, power grid, clock spacing,
       parameters and timing models
   * - ``upper/``
     - the 1.3 upper grade: flow settings, parameters and timing models (grid
       and clock spacing are the fast grade's)
   * - ``top/``
     - the 1.4 top grade: flow settings with the setup ECO hook, parameters
       and timing models (grid and clock spacing are the fast grade's)
   * - ``peak/``
     - the 1.5 peak grade: flow settings (the top grade's, with the
       constraints written into one file), parameters, the setup ECO replay
       and timing models
   * - ``probe/``
     - the ceiling probe at 1536 MHz: parameters and its stage table and
       path targets (no configuration, not released)
   * - ``doc/``
     - specification, interface, design review, integration notes, hand-off
       views, release notes, verification notes, this page
   * - ``runs/``
     - the run table and the record of each run that decided something
   * - ``views/``
     - the committed abstract, timing models and pin order, generated by
       ``make views-commit``
   * - ``tools/``
     - everything that names the team's tools
