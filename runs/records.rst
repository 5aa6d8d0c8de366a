Records of the routed layout: pictures, worst paths and gate enables
====================================================================

``make records`` reads the routed DEF and writes the two layout pictures, the
worst setup and hold paths and the clock trunk report into ``runs/``. The
files committed at 57ea17e were made by ``make records`` with no overrides,
from the final routed database that ``make`` builds at 4609d11 and again at
491841d (``6_final.def``, sha256 ``9a59d71a9cfe``). No sign-off run of that
DEF existed yet, so the layout was extracted afresh and the excerpts were
written without a comparison.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``pec_routed.png``
     - Signal routing on M5 to M7 with the SRAMs (248 kB). Standard cells,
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
via resistances of the platform's ``setRC.tcl``, as it was for the committed
files.

The flow's ODB was written with a newer schema (revision 0.139) than the
installed OpenROAD reads (0.129), so the DEF is read throughout.

Against sign-off
----------------

Each excerpt compares its worst slack with the worst one in sign-off's own
``setup.rpt`` or ``hold.rpt`` for that mode and corner, and fails when they
differ by more than 0.1 ps or the report can't be read. The committed
excerpts predate the sign-off run of their DEF, so after the run with
``--record`` at commit 491841d we ran ``make records-timing`` again into a
folder under ``build/``, with ``RECORDS_OUT`` and ``RECORDS_WORK`` set there.
It read sign-off's SPEF and passed all three comparisons:

::

   Sign-off's worst slack is 8.4 ps at u_reset_sync_core.stage1$_DFF_P_, the same to 0.1 ps (build/signoff/pec/timing/func/SS/setup.rpt).
   Sign-off's worst slack is 9.7 ps at u_unpack.history[22]$_DFF_P_, the same to 0.1 ps (build/signoff/pec/timing/func/FF/hold.rpt).
   Sign-off's worst slack is 9.7 ps at u_unpack.history[22]$_DFF_P_, the same to 0.1 ps (build/signoff/pec/timing/shift/FF/hold.rpt).

Apart from the parasitics line and that last line, the three excerpts are the
committed ones line for line, so the fresh extraction and sign-off's SPEF give
the same paths. The next endpoints that sign-off's reports list (five for
setup, four for each hold) carry the same slacks as the excerpts.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 36

   * - Check
     - Here (ps)
     - Sign-off (ps)
     - Worst endpoint
   * - func SS setup
     - 8.36
     - 8.4
     - u_reset_sync_core.stage1 (rst_core_n bound)
   * - func FF hold
     - 9.72
     - 9.7
     - u_unpack.history[22] (SI)
   * - shift FF hold
     - 9.72
     - 9.7
     - u_unpack.history[22] (SI)

The worst func setup path is the port bound on rst_core_n. The worst path
between registers is the third phase step of lane 1 (``mu_out[13]`` from the
Horner output) at 26.1 ps. Both hold paths are the same scan path between two
history registers of the unpack stage.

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
     - 392.5
     - 508.6
     - 572.6
     - 424.4
     - 107.6 / 246.4
   * - lane1
     - 396.3
     - 511.0
     - 573.1
     - 436.9
     - 116.3 / 246.3
   * - lane2
     - 379.8
     - 496.7
     - 561.3
     - 413.1
     - 107.1 / 246.1
   * - output
     - 384.4
     - 499.8
     - 562.1
     - 416.8
     - 112.6 / 246.5

The enable registers sit 130 to 139 ps later in the tree than the gates,
within the 160 ps that the enable budget assumed. All twelve slacks equal the
ENA endpoint slacks in sign-off's list of endpoint slacks
(``timing/func/CORNER/sta.tsv``) of the run at 491841d to 0.1 ps. That
comparison was made by hand and is not part of the report. ``make signoff``
at 491841d wrote the trunk report again from sign-off's SPEF (commit 1bc8095).
Only its three parasitics lines changed, and every figure stayed the same.

Failures on bad input
---------------------

* A copy of the func SS ``setup.rpt`` of the run at 491841d with the worst
  slack changed from 0.0084 to 0.0184 ns made ``make
  records-timing-func_SS_setup`` fail:

  ::

     ERROR sign-off's worst slack is 18.4 ps at u_reset_sync_core.stage1$_DFF_P_,
     here 8.4 ps at u_reset_sync_core.stage1$_DFF_P_/D

* A DEF with the lane 2 gate's ENA pin taken off its net made the trunk
  report fail instead of printing the section without lane 2:

  ::

     ERROR no setup path to u_gate_lane2.u_icg/ENA
     trunk_report: the SS session failed (exit 1)

  The report also fails when a session's output lacks any of the enable
  figures or names.

Not checked
-----------

* Paths through the SRAMs rest on their typical-only Liberty with a 10%
  derate and are estimates.
* The pictures were checked by eye only.
