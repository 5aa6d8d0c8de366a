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
on the same database. The README's table of targets gives every target with
its source.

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

- Size. 43,361 cells, 13% below the planned 50,000. The design is not padded.
- One mutant of sign-off's draw survives: an inverted test enable on lane 1's
  clock gate, which changes no port. The project's own gate bench (``make
  check-clock-gates``) fails on it.
- Estimates. SRAM timing, power and IR drop rest on typical-only Liberty with a
  10% derate. The SRAMs have no layout in the GDS, and power is signed off at
  TT only.
- To be agreed with the converter array and the DPD alignment: the slot codes
  and the latency of 34 core cycles (see *pec integration notes*).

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
21 minutes 9 seconds of wall time, with synthesis and the layout flow on
eight threads and the sign-off command on twelve. Its excerpt is in
``runs/release_excerpt.txt``.

An earlier release run of the same commit, in a clone with no locked limits
beside it, also passed (29 checks, lock not applicable) in 19 minutes 21
seconds.
