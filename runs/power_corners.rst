Power at SS, TT and FF
======================

The SoC budgets four copies of pec at its worst corner, but sign-off's
``power`` check gives one figure only, at TT. We added ``make power-corners``
(commit e33853b), which takes the same workload activity at SS, TT and FF,
and ran it at e33853b on the final routed database of 491841d
(``6_final.def``, sha256 ``9a59d71a9cfe``, with ``6_final.v``). The activity,
the parasitics and the port loads are those of the sign-off run with
``--record`` at 491841d, in ``build/signoff/pec``. Three sessions of OpenSTA
ran side by side, one thread each:

::

   make -j3 power-corners

It took 50 s. The report is ``build/power_corners/power_corners.txt``.

Method
------

We first read how the sign-off run had computed its power. Its script reads
the TT libraries of the three Vt flavours, the layout, the TT SPEF, the
ports' drivers and loads of the func SDC and the simulated activity of every
pin. It reads the SRAM views with their clocked read arcs made combinational.
It then adds each SRAM's stated power from ``signoff/pec.limits.toml`` (4 mW
per 256x32, 1.5 mW per 64x28, 21 mW for the nine) to what Liberty gives for
it. That sum explains the split in its record: 48.54 mW of internal,
switching and leakage power plus the 21 mW stated gives the 69.54 mW total,
and 22.68 mW from Liberty plus 21 mW gives the 43.68 mW of the SRAMs.

``scripts/power_corners.tcl`` does the same at each corner, with that
corner's libraries and SPEF. It reads the netlist, and the DEF only for its
hash, which must be among the sign-off run's inputs. The supply and
temperature are the libraries' own (0.63 V and 100 C, 0.70 V and 25 C,
0.77 V and 0 C). The SRAM views are typical only, so at SS and FF their
internal and switching power, the stated part included, is scaled with the
square of the supply over their 0.70 V. Their leakage is left at the typical
figure.

Result
------

::

   corner volts  deg_c part   instances internal_mw switching_mw leakage_mw stated_mw  total_mw
   SS     0.63   100   cells      45216      14.486       6.480     0.450     0.000    21.415
   SS     0.63   100   srams          9      17.419       0.010     1.160    17.010    35.598
   SS     0.63   100   block      45225      31.904       6.489     1.610    17.010    57.013
   TT     0.70   25    cells      45216      17.349       8.449     0.062     0.000    25.860
   TT     0.70   25    srams          9      21.504       0.012     1.160    21.000    43.676
   TT     0.70   25    block      45225      38.854       8.460     1.223    21.000    69.537
   FF     0.77   0     cells      45216      22.839      11.065     0.040     0.000    33.943
   FF     0.77   0     srams          9      26.020       0.015     1.160    25.410    52.605
   FF     0.77   0     block      45225      48.860      11.079     1.200    25.410    86.548
   TT 69.537 mW, sign-off run 69.537 mW, +0.00%

Every pin of every corner had the workload's activity (169,109 of 169,109).
The TT figures equal the sign-off run's in every part, so no difference was
left to explain. With the kit's SRAM views read as they are, the TT total
was 69.522 mW (-0.02%), which is why the script reads the same copy as
sign-off.

.. list-table:: Power at the workload, one copy (mW)
   :header-rows: 1

   * - Corner
     - Before
     - After, cells
     - After, SRAMs (estimate)
     - After, total
   * - SS
     - not run
     - 21.4
     - 35.6
     - 57.0
   * - TT
     - 69.5 (sign-off ``power``)
     - 25.9
     - 43.7
     - 69.5
   * - FF
     - not run
     - 33.9
     - 52.6
     - 86.5

FF is the highest corner, 86.5 mW for one copy and 346.2 mW for four. The
figures went into the integration notes, section Power.

Checks of the script
--------------------

Each of these failed as it should at e33853b:

::

   make power-corner-TT POWER_SPEF_TT=build/power_corners/missing/TT.spef ...
   POWER FAIL: cannot read POWER_SPEF (build/power_corners/missing/TT.spef)

   make power-corner-TT POWER_SPEF_TT=build/power_corners/badspef/TT.spef ...
   Warning 1650: build/power_corners/badspef/TT.spef line 141810, net clk_elsewhere not found.

   make power-corner-TT POWER_DEF=build/flow/results/asap7/pec/base/3_place.odb.def ...
   POWER FAIL: build/signoff/pec/report.json is of another layout than build/flow/results/asap7/pec/base/3_place.odb.def

   make -j3 power-corners POWER_LIMITS=build/power_corners/agreement/limits.toml ...
   TT 71.037 mW, sign-off run 69.537 mW, +2.16%

The second input is the TT SPEF with clk_core renamed, and the last is a copy
of the limits with 4.5 mW per 256x32.

Estimated or not checked
------------------------

- The SRAM parts are estimates at every corner. At SS and FF the scaling with
  the supply is ours, since no SRAM view exists there.
- The SRAM leakage is typical at SS. If it grew like the standard cells'
  (about seven times from TT to SS), the SS total would be about 64 mW, still
  below FF.
- The sign-off run extracted one SPEF for all three corners (one set of RC
  rules), so wire capacitance does not change with the corner.
- Only func was run, at the workload's activity, which sign-off takes from a
  simulation of the final netlist that counts no glitches.
- The netlist and the DEF are not compared with each other. A netlist that
  does not fit the SPEF or the activity fails the checks above.
- The ECO database of release 1.1 was not run, because its layout and its
  sign-off run do not exist yet.
