=====================
pec hand-off views
=====================

``pec`` is handed to chip integration as a hard block with an abstract, a
netlist, parasitics, timing models, constraints and the layout. We make all of
them from the routed database of the flow with ``make views``, into
``build/views/``, and check them with ``make check-views``. The recipes are in
``scripts/views.mk``. The layout tool is the flow's own (``OPENROAD_EXE``).


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - How it is made
   * - Abstract
     - ``pec.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``.
       Signal pins are on M4 and the supply pins VDD and VSS on M9. Every
       layer in use is obstructed over the block.
   * - Netlist
     - ``pec.v``
     - ``write_verilog`` on ``6_final.odb``, with the fill, decap and tap
       cells left out (masters of class CORE SPACER and CORE WELLTAP).
   * - Parasitics
     - ``pec_SS.spef``, ``pec_TT.spef``, ``pec_FF.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``, one
       session per corner.
   * - Timing models
     - ``pec_<mode>_<corner>.lib``
     - ``write_timing_model``, one session per mode and corner, for the modes
       ``func`` and ``shift`` and the corners SS, TT and FF.
   * - Constraints
     - ``pec_func.sdc``, ``pec_shift.sdc``
     - Copies of ``constraints/``, in ps and fF. They source
       ``/opt/signoff/sdc.tcl`` for the port budgets.
   * - Layout
     - ``pec.gds``
     - Copy of ``6_final.gds``.
   * - Pin order
     - ``pec_pins.csv``
     - ``scripts/pin_order.py`` from ``6_final.def``.

The flow can be rerun while views are made, so its final ODB, DEF and GDS are
first copied to ``build/views/work/layout/`` and compared with the originals.
A copy taken during a rerun stops the make, and it must be run again. Every
view is then made from that copy.


Corners and modes
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Corner
     - Conditions
     - Libraries
   * - SS
     - 0.63 V, 100 C
     - LVT, RVT and SLVT cells at SS, SRAM views
   * - TT
     - 0.70 V, 25 C
     - LVT, RVT and SLVT cells at TT, SRAM views
   * - FF
     - 0.77 V, 0 C
     - LVT, RVT and SLVT cells at FF, SRAM views

The SRAM Liberty is typical-only and is read at every corner. The SDC derates
it by 10%, so SRAM figures in the models are estimates.

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
wiring and the corners differ only in their cells. Repeated extractions differ
in the last digit of a few values.

In ``func`` the clocks are clk_core and clk_dfe, test_mode and scan_en are held
at 0. In ``shift`` the only clock is scan_clk, and test_mode and scan_en are
held at 1. The flow leaves scan_en free (``SCAN_EN_FREE``), so that variable
is removed from the environment of every view session and the models see the
sign-off case analysis.


Timing models
=============

Each model session reads the libraries of one corner, that corner's SPEF and a
run-time copy of the mode's SDC, with clocks propagated. Some details matter:

- Only one corner is loaded in a session. With several corners loaded, the
  fast model gets the slow corner's clock-to-output, which hides hold misses at
  the top.
- The SDC copy (``build/views/work/pec_<mode>_model.sdc``) has no
  ``set_driving_cell`` lines. ``write_timing_model`` can count a port's driver
  into every arc, and the top adds its own driver again. A func FF model
  written from the full SDC had the same clock-to-output and insertion tables
  with the current tool, but the lines stay removed.
- The ICG cells' clock arcs carry the condition ``ENA or SE``. With scan_en at 1
  in ``shift``, OpenSTA would pass no clock edge through the regional gates
  and drop their registers from the model. The SEQ libraries are read from
  run-time copies in ``build/views/work/lib/`` with that condition removed from
  the combinational arcs, as sign-off does.

Each model session also logs the worst setup and hold path of every clock, in
``build/views/work/model_<mode>_<corner>.log``.


Checks
======

``scripts/check_views.py`` takes the ports from the DEF copy and fails on any
of the following:

- a missing or empty view file
- a port that is not a PIN of the LEF, a PIN without a shape on the port's DEF
  layer, a PIN that is not a port, a SIZE other than the die, or no OBS
- a port missing from the netlist, or a fill, decap or tap instance in it
- a port missing from the pin table
- a Liberty file that OpenSTA reads with an error or warning, a port missing
  from its cell, or an SDC clock of the mode that is not a clock pin
- a mode whose worst clock-to-output or clock insertion is not ordered
  FF < TT < SS
- a SPEF file without nets or without a port, or corners with different net
  counts
- an SDC copy that differs from ``constraints/``, or a GDS without a GDSII
  header

``make check-views-fault`` removes the PIN tx_on from a copy of the LEF and
expects the check to fail with that port named.

On the current flow results the check passed with these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (worst over the tables)
     - SS
     - TT
     - FF
   * - func clock-to-output
     - 748.3 ps
     - 505.4 ps
     - 372.5 ps
   * - func clock insertion
     - 245.4 ps
     - 186.9 ps
     - 155.4 ps
   * - shift clock-to-output
     - 819.4 ps
     - 556.5 ps
     - 407.0 ps
   * - shift clock insertion
     - 316.3 ps
     - 238.1 ps
     - 189.8 ps

Not checked here:

- the models against flat timing of the block at a top
- the LEF pins against the GDS, and the GDS against the design rules
- the netlist against the RTL, which is the equivalence step's job
- a model written with several corners loaded, so the hazard above was not
  reproduced on this block
