=====================
pec hand-off views
=====================

``pec`` is handed to chip integration as a hard block with an abstract, a
netlist, parasitics, timing models, constraints and the layout. We make all of
them from the routed database of the flow with ``make views``, into
``build/views/``, and check them with ``make check-views`` and ``make
check-models``. The recipes are in ``scripts/views.mk``. The views are written
by the flow's layout tool (``OPENROAD_EXE``) with OpenROAD's commands, one
session for each view.

The abstract, the six timing models and the pin order are also committed under
``views/``, so that an integrator can take them without running the flow. The
constraints are those of ``constraints/``.

Releases 1.1 to 1.6 keep the 1.0 abstract and pin order, and sign-off holds
the LEF and pin table built from their databases equal to the files in
``views/``. Only their timing models differ. They are committed under
``eco/views/`` (``make eco-views``), ``fast/views/`` (``make fast-views``),
``upper/views/`` (``make upper-views``), ``top/views/`` (``make
top-views``), ``peak/views/`` (``make peak-views``) and, for 1.6,
``eco/ready/views/NAME/`` (``make NAME-views``). The fast grade's
views carry its own
constraints under the 1.0 file names (``pec_func.sdc`` is a copy of
``constraints/pec_fast_func.sdc``), so its Liberty models are timed at
775.0 ps.

The upper grade's views are made in the same way from its routed database,
into ``build/upper/views/``, with ``constraints/pec_upper_func.sdc`` as
``pec_func.sdc``, so its Liberty models are timed at 739.8 ps. ``make
upper-views-commit`` first compares the built LEF and pin table with
``views/``, then runs ``check-views`` and ``check-models`` on the grade's
views, and copies the six models (``pec_func_SS.lib`` to ``pec_shift_FF.lib``)
into ``upper/views/`` only when all of them pass. A ``[[rebuilt]]`` entry in
``signoff/pec_upper.toml`` holds each of the two 1.0 files and the six models
to the one just built. In the sign-off run of 528911b all eight agreed
(``rebuilt``, 8 of 8), and the model check of ``make upper-checks`` on the
same database found the models within 0.49 ps of the flat block.

The top grade's views are made in the same way from its routed database, the
one after the setup ECO, into ``build/top/views/``, with
``constraints/pec_top_func.sdc`` as ``pec_func.sdc``, so its Liberty models
are timed at 707.6 ps. ``make top-views-commit`` copies the six models into
``top/views/``, and ``signoff/pec_top.toml`` holds the two 1.0 files and the
six models to the ones just built. In the sign-off run of 0c0c2d3 all eight
agreed (``rebuilt``, 8 of 8), and the model check of ``make top-checks`` on
the same database found the models within 0.63 ps of the flat block.

The peak grade's views are made in the same way into ``build/peak/views/``.
Its functional constraints read the grades' common part from their folder, so
its ``pec_func.sdc`` is ``constraints/pec_peak_func.sdc`` with
``constraints/pec_grade_func.sdc`` written into it (``scripts/sdc_flatten.py``),
and its Liberty models are timed at 678.1 ps. ``make peak-views-commit``
copied the six models into ``peak/views/`` from run A's database
(5e7bd3ce29c2), and in the sign-off run of 8fab0c6 the two 1.0 files and the
six models agreed with the ones just built (``rebuilt``, 8 of 8). The model
check of ``make peak-checks`` on the same database found the models within
0.46 ps of the flat block.

Release 1.6's views are made in the same way from each of its five databases
into ``build/NAME/views/`` (``make ready-views``, ``make GRADE_ready-views``).
Each ``pec_func.sdc`` is its start's functional constraints with
``constraints/pec_ready_func.sdc`` after them. ``make NAME-views-commit``
copies the six models into ``eco/ready/views/NAME/``. In the sign-off runs of
03cb369 the two 1.0 files and the six models of every database agreed with
the ones just built (``rebuilt``, 8 of 8), and the model checks found the
models within 0.49, 0.53, 0.50, 0.63 and 0.46 ps of the flat blocks (base,
fast, upper, top, peak). The models carry combinational arcs from both reset
ports to s_axis_tready, which the model check does not compare.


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
       Signal pins are on M4 and the supply pins VDD and VSS on M9 (13
       straps of 2 um each, 10.8 um apart). Every layer in use is
       obstructed over the block.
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
     - ``scripts/pin_order.py`` from ``6_final.def``. One row for each
       signal pin, north to south on each edge, with its layer, position,
       group and bit. The groups of the east edge are each lane's falling
       code, rising code and suppress bit, lane 0 at the north. Those of the
       west edge are stream, scan, clock, reset, control and test.

The flow can be rerun while views are made, so its final ODB, DEF and GDS are
first copied to ``build/views/work/layout/`` and compared with the originals.
A copy taken during a rerun stops the make, and it must be run again. Every
view is then made from that copy. ``VIEWS_SOURCE`` names another folder of
final files and ``VIEWS_DIR`` another output folder, for views of a copy of a
database.

The layout tool writes its own name and version on the first line of every
file. In the LEF and the Liberty files the recipe replaces that line by the
command that made the view, for example ``generated-by: make views
(write_timing_model for func at SS)``. The tool and its version are given in
the tool notes.


Committed views
===============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``views/``
     - Generator
   * - ``pec.lef``
     - ``write_abstract_lef``, through ``make views``
   * - ``pec_func_SS.lib`` to ``pec_shift_FF.lib`` (six)
     - ``write_timing_model``, one session for each mode and corner, through
       ``make views``
   * - ``pec_pins.csv``
     - ``scripts/pin_order.py``, through ``make views``

These files are generated and are never edited by hand.
``make views-commit`` runs ``make views``, ``check-views`` and
``check-models``, and copies the eight files into ``views/`` only when all of
them pass. After a new routed database, that one command refreshes them, and
the changed files are committed with the database's commit named in the
message.

Sign-off holds each committed file to the one just built: a ``[[rebuilt]]``
entry for each in ``signoff/pec.toml`` compares ``views/`` with
``build/views/`` (``-D views=FOLDER`` points it at another build). The LEF and
the pin order must be equal, and the Liberty figures must agree within 1% or
0.5 ps. ``make views`` must therefore run ahead of sign-off, as ``make
signoff`` does.

The GDS, the SPEF files and the netlist are never committed. They are rebuilt
by ``make views``, which needs the routed database, and the layout stages
rebuild that database from the committed RTL, constraints and flow scripts
(``make gds``).

The committed views were made by ``make views-commit`` at 4609d11 and
committed at 172550e, from the final routed database that ``make`` builds at
commit 491841d (``6_final.def``, sha256 ``9a59d71a9cfe``). ``make signoff``
at 491841d rebuilt the views first, and all eight committed files equal the
rebuilt ones byte for byte (sign-off ``rebuilt``, 8 of 8).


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
- a port missing from the pin table, or an east edge out of the order above
- a supply PIN with a shape off M9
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

On the views of the final database, built by ``make signoff`` at commit
491841d and equal to the committed ones, the check passed with these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (worst over the tables)
     - SS
     - TT
     - FF
   * - func clock-to-output
     - 775.1 ps
     - 524.4 ps
     - 386.2 ps
   * - func clock insertion
     - 251.8 ps
     - 190.3 ps
     - 158.2 ps
   * - shift clock-to-output
     - 794.4 ps
     - 538.6 ps
     - 397.3 ps
   * - shift clock insertion
     - 269.6 ps
     - 203.7 ps
     - 168.6 ps

The worst figures lie at the largest slew and load of each table.


Models against the flat block
=============================

``make check-models`` times the port paths of the block in OpenSTA twice for
each mode at SS and FF: flat, from the netlist and the SPEF of the views, and
through the Liberty model, as the only instance of a top. Both sides read the
mode's SDC without driving cells and port budgets. Every port is timed against
the clock at the port with no external delay, at a clock slew of 20 ps, a data
slew of 40 ps and the SDC's 5 fF load. The figures are the ones that
``write_timing_model`` puts in its arcs:

- setup and hold of each stream input and of tx_on, that is the data arrival
  less the capture clock's latency plus the register's setup or hold time,
  the worst over every register that the port reaches
- the latest and the earliest clock-to-output of each edge word bit and of
  s_axis_tready

``scripts/model_ports.tcl`` writes one table for each side and
``scripts/model_check.py`` compares them. The check fails when a figure
differs by more than 2 ps (a quarter of the hold uncertainty), when an arc is
found on one side only, or when a table is missing. ``make
check-models-fault`` adds 20 ps to tx_on's setup arc in a copy of the func SS
model and expects the check to name that port. On the views above, at commit
491841d, the largest difference was 0.49 ps and the planted fault was caught.
The run record of the model check keeps the table.

The models' clock-to-output arcs carry no derate. A top applies
its own 5% to them as to any cell, which is how the check reads them. Their
setup and hold arcs already carry the block's derates and the top does not
derate constraints.


Not checked
===========

- the models at other slews and loads than the ones above, and the scan
  ports, the resets, test_mode and scan_en
- the LEF pins against the GDS, and the GDS against the design rules
- the netlist against the RTL, which is the equivalence step's job
- a model written with several corners loaded, so the hazard above was not
  reproduced on this block
