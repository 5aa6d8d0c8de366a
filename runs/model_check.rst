Timing models against the flat block
====================================

We held the six Liberty models to the block's own port timing, to show that an
integrator who times the top with them sees what the flat block gives. The
layout under build/flow was being rebuilt from new RTL at the time, so the
views were made from a copy of the signed-off database of commit a95f505 (RTL
9f0deb9, 45,268 cells, 8,392 flops), which has the same outline.

::

   make views-commit VIEWS_SOURCE=<copy of the a95f505 database> VIEWS_DIR=build/views_dev
   make check-models-fault VIEWS_SOURCE=<same> VIEWS_DIR=build/views_dev

with the scripts of commit 3da0398, which commit 17e01a5 left unchanged when it
added views-commit. views-commit runs make views, check-views and check-models
before it copies the small views into views/. OpenSTA ran with three threads.

Method
------

Each side is timed in OpenSTA with the mode's SDC less its driving cells and
port budgets, every port against the clock at the port, a clock slew of 20 ps,
a data slew of 40 ps and the SDC's 5 fF load. The flat side reads the netlist
and the SPEF of the views, the model side one instance of the model. The
figures are setup and hold at the stream inputs and tx_on, and the latest and
earliest clock-to-output at the edge word and s_axis_tready, at SS and FF in
func and shift. The tolerance is 2 ps.

First result
------------

In the first comparison the model instance was exempted from the SDC's 5%
derate, on the assumption that the models carry the block's derates. The
inputs agreed within 0.3 ps, but every output differed by 18 to 21 ps, the
latest clock-to-output being low and the earliest high:

::

   FAIL: func SS: edge_code[7] clock_to_output_max rise: model 385.02 ps, flat 404.34 ps, difference -19.32 ps beyond 5.0 ps
   FAIL: func SS: s_axis_tready clock_to_output_min rise: model 400.56 ps, flat 380.62 ps, difference +19.94 ps beyond 5.0 ps

404.34 / 385.02 is 1.050, so the models' clock-to-output arcs are written
without the derate, while their setup and hold arcs carry it. With the top's
derate applied to the model instance, as any top applies it, the outputs
agreed as well. The integration notes say so. The tolerance was then set from
5 ps to 2 ps.

Result
------

.. list-table:: Largest difference, model less flat, in ps
   :header-rows: 1

   * - Mode, corner
     - Stream setup / hold
     - tx_on setup / hold
     - Edge word latest / earliest
     - s_axis_tready latest / earliest
   * - func SS
     - -0.18 / -0.28
     - -0.02 / -0.06
     - +0.28 / -0.45
     - +0.12 / -0.15
   * - func FF
     - -0.14 / -0.17
     - +0.01 / -0.06
     - +0.15 / -0.35
     - +0.03 / -0.13
   * - shift SS
     - -0.10 / -0.40
     - +0.01 / -0.08
     - +0.34 / -0.63
     - -0.10 / -0.36
   * - shift FF
     - +0.05 / -0.27
     - +0.03 / -0.08
     - +0.32 / -0.21
     - +0.12 / -0.06

::

   func SS      tx_on          setup                tx_on             fall  -27.57   -27.59    -0.02
   func SS      edge word out  clock_to_output_max  edge_code[67]     fall  406.32   406.60    +0.28
   shift SS     edge word out  clock_to_output_min  edge_code[15]     rise  392.40   391.77    -0.63
   largest difference 0.63 ps, tolerance 2.0 ps
   model_check: PASS (0 faults)

The planted fault (20 ps added to tx_on's setup arc in the func SS model) was
caught:

::

   FAIL: func SS: tx_on setup fall: model -7.59 ps, flat -27.57 ps, difference +19.98 ps beyond 2.0 ps
   FAIL: func SS: tx_on setup rise: model -16.61 ps, flat -36.59 ps, difference +19.98 ps beyond 2.0 ps

The committed views were also compared with the views just built by
``signoff run signoff/pec.toml --only rebuilt -D views=build/views_dev``: 8 of
8 passed. Against the older build in build/views, whose LEF and pin table
still had the previous first line and columns, the LEF and the pin table
failed, as expected.

Rebuild from a clean checkout
-----------------------------

In a fresh clone of commit 3d24c34, the same ``make views-commit`` on the same
copy of the database took 2 min 33 s and gave eight files equal to the
committed ones, byte for byte (``git status`` clean), with check-views passing
and the same largest difference of 0.63 ps.

What the models leave out
-------------------------

- Paths between registers inside the block. They are timed by sign-off on
  the block and do not reach the ports.
- The SRAMs' own timing is typical-only and read at every corner with a 10%
  derate, so the models' figures for paths near the tables are estimates. No
  port path in the table above passes through an SRAM.
- On-chip variation beyond the 5% derate of the SDC, and the top's own clock
  tree. The models give each clock pin a clock-tree arc (insertion) for the
  top's tree builder.
- TT was not compared, and the models were compared at one slew and one load
  only. The scan ports, the resets, test_mode and scan_en were not compared.
- The views stand for the a95f505 database. The final database must be put
  through ``make views-commit`` again, which reruns this check.
