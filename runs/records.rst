Records of the routed layout: pictures, worst paths and gate enables
===================================================================

``make records`` reads the routed DEF and writes the two layout pictures, the
worst setup and hold paths and the clock trunk report into ``runs/``. The
files committed here were made from a copy of the signed-off routed layout
(``6_final.def``, sha256 ``b822bdec4c30``), which is the database of commit
a95f505 with the RTL frozen at 9f0deb9. They were made with the scripts of
commit 5045d6d. The flow's own results were being rebuilt from newer RTL at
the time, so the copy was linked into ``build/records_ref`` and the run was:

::

   make records RECORDS_DEF=build/records_ref/6_final.def \
     RECORDS_PARASITICS=build/records_ref RECORDS_SIGNOFF=build/signoff_snap2

``build/signoff_snap2`` holds a sign-off run whose record lists the same DEF
hash. Without the overrides the target reads the flow's results and
``build/signoff/pec``, and all of these files will be made again on the final
database.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``pec_routed.png``
     - Signal routing on M5 to M7 with the SRAMs (223 kB). Standard cells,
       M1 to M4 and the supply mesh are left out to keep the file small.
   * - ``pec_clock_trunk.png``
     - The trunk from both root muxes to the taps in red, the subtrees below
       the taps in blue, each tap labelled (input, lane0, lane1, lane2,
       output, clk_dfe).
   * - ``timing_func_SS_setup.txt``
     - Worst setup path, func at SS, and the next five endpoints.
   * - ``timing_func_FF_hold.txt``
     - Worst hold path, func at FF.
   * - ``timing_shift_FF_hold.txt``
     - Worst hold path, shift at FF.
   * - ``trunk_report.txt``
     - Trunk report at SS, TT and FF with the gate enable section.

How the layout is read
----------------------

Every timing session loads one corner and one mode the way sign-off does: the
corner's RVT, LVT and SLVT libraries and the typical SRAM views, the DEF with
the kit's LEF, the corner's SPEF, the mode's SDC, the SPEF again and
clocks propagated with on-chip variation. The 5% derate and the SRAMs' 10%
come from the SDC. The kit's clock gate cells carry a condition on their
falling clock arc that sign-off removes from its copy of the sequential
libraries, and the scripts read the same mended copy.

Sign-off's SPEF is read only when its run lists the DEF's hash among its
inputs. Otherwise the layout is extracted with ``rcx_patterns.rules`` and the
via resistances of the platform's ``setRC.tcl``. An extraction of the same
layout gave the same worst slack as sign-off's SPEF (34.09 ps, func SS).

The flow's ODB was written with a newer schema (revision 0.139) than the
installed OpenROAD reads (0.129), so the DEF is read throughout.

Against sign-off
----------------

Each excerpt compares its worst slack with the worst one in sign-off's own
``setup.rpt`` or ``hold.rpt`` for that mode and corner, and fails when they
differ by more than 0.1 ps or the report can't be read.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 36

   * - Check
     - Here (ps)
     - Sign-off (ps)
     - Worst endpoint
   * - func SS setup
     - 34.09
     - 34.1
     - u_reset_sync_core.stage1 (rst_core_n bound)
   * - func FF hold
     - 8.96
     - 9.0
     - g_lane[0].u_lane.mu_delay[0][4] (SI)
   * - shift FF hold
     - 5.48
     - 5.5
     - u_reset_sync_core.stage1 (rst_core_n)

The worst func setup path is the port bound on rst_core_n. The worst path
between registers is the Horner stage of lane 0 at 48.7 ps.

Gate enables
------------

The core reset is ORed into every enable at the gate input, so the worst
setup path to each ENA pin starts at ``u_tx_control.reset``, not at the
gate's own enable register (``u_tx_control.lane_gate_q[k]`` or
``output_gate_q``).

.. list-table:: Setup slack at the ENA pin of each regional gate, func (ps)
   :header-rows: 1
   :widths: 16 14 14 14 21 21

   * - Gate
     - SS
     - TT
     - FF
     - From enable register, SS
     - Clock at gate / register, SS
   * - lane0
     - 339.1
     - 464.5
     - 535.6
     - 396.6
     - 106.7 / 256.2
   * - lane1
     - 369.3
     - 486.0
     - 552.3
     - 420.8
     - 117.0 / 256.6
   * - lane2
     - 314.4
     - 446.3
     - 518.7
     - 365.4
     - 106.9 / 256.7
   * - output
     - 323.3
     - 458.4
     - 531.2
     - 367.8
     - 112.5 / 256.6

The enable registers sit about 150 ps later in the tree than the gates, close
to the 160 ps that the enable budget assumed. All twelve slacks equal the
ENA endpoint slacks in sign-off's list of endpoint slacks
(``timing/func/CORNER/sta.tsv``) of the same run to 0.1 ps. That comparison
was made once by hand and is not part of the report. The tap, insertion, skew
and port figures of the report did not change with the new loading.

Failures on bad input
---------------------

* A copy of sign-off's func SS ``setup.rpt`` with the worst slack changed from
  0.0341 to 0.0441 ns made ``make records-timing-func_SS_setup`` fail:

  ::

     ERROR sign-off's worst slack is 44.1 ps at u_reset_sync_core.stage1$_DFF_P_,
     here 34.1 ps at u_reset_sync_core.stage1$_DFF_P_/D

* A DEF with the lane 2 gate's ENA pin taken off its net made the trunk
  report fail instead of printing the section without lane 2:

  ::

     ERROR no setup path to u_gate_lane2.u_icg/ENA
     trunk_report: the SS session failed (exit 1)

  The report also fails when a session's output lacks any of the enable
  figures or names.

Not checked
-----------

* The records have not been made on the database rebuilt from the new RTL.
* Paths through the SRAMs rest on their typical-only Liberty with a 10%
  derate and are estimates.
* The pictures were checked by eye only.
