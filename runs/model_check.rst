Timing models against the flat block
====================================

We held the six Liberty models to the block's own port timing, to show that an
integrator who times the top with them sees what the flat block gives. The
figures are those of the final routed database, which ``make`` builds at
commit 491841d (``6_final.def``, sha256 ``9a59d71a9cfe``). ``make signoff``
built the views from it into ``build/views`` ahead of the sign-off run with
``--record``, and we then ran

::

   make check-models

at 491841d on those views. They equal the views committed at 172550e byte for
byte (sign-off ``rebuilt``, 8 of 8). OpenSTA ran with three threads.

Method
------

Each side is timed in OpenSTA with the mode's SDC less its driving cells and
port budgets, every port against the clock at the port, a clock slew of 20 ps,
a data slew of 40 ps and the SDC's 5 fF load. The flat side reads the netlist
and the SPEF of the views, the model side one instance of the model. The
figures are setup and hold at the stream inputs and tx_on, and the latest and
earliest clock-to-output at the edge word and s_axis_tready, at SS and FF in
func and shift. The tolerance is 2 ps.

The model instance takes the SDC's 5% derate like any cell of a top, because
the models' clock-to-output arcs are written without the derate while their
setup and hold arcs carry it.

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
     - -0.21 / -0.29
     - -0.03 / -0.08
     - +0.26 / -0.39
     - +0.16 / -0.13
   * - func FF
     - -0.19 / -0.19
     - -0.02 / -0.07
     - +0.16 / -0.33
     - +0.05 / -0.17
   * - shift SS
     - +0.16 / -0.49
     - +0.02 / -0.11
     - +0.29 / -0.40
     - -0.13 / -0.17
   * - shift FF
     - +0.09 / -0.31
     - +0.01 / -0.10
     - +0.16 / -0.21
     - +0.20 / -0.10

::

   func SS      tx_on          setup                tx_on             fall  -30.07   -30.10    -0.03
   func SS      edge word out  clock_to_output_max  edge_code[71]     rise  426.40   426.66    +0.26
   shift SS     stream in      hold                 s_axis_tdata[47]  fall  109.85   109.36    -0.49
   largest difference 0.49 ps, tolerance 2.0 ps
   model_check: PASS (0 faults)

The check inside ``make views-commit`` at 4609d11, which made the views
committed at 172550e, and the one inside ``make signoff`` gave the same table.

``make check-models-fault`` adds 20 ps to tx_on's setup arc in a copy of the
func SS model. On the final views it was caught:

::

   FAIL: func SS: tx_on setup fall: model -10.10 ps, flat -30.07 ps, difference +19.97 ps beyond 2.0 ps
   FAIL: func SS: tx_on setup rise: model -15.31 ps, flat -35.29 ps, difference +19.98 ps beyond 2.0 ps

Before the final database
-------------------------

The check was first run on views of the earlier database of commit a95f505
(RTL 9f0deb9, 8,392 flops) with the scripts of commit 3da0398. There the
missing derate was found: with the model instance exempted, every output
differed by 18 to 21 ps, a factor of 1.050, and the tolerance was then set
from 5 ps to 2 ps. That run also caught the planted fault, and a clean clone
rebuilt its views byte for byte.

.. list-table::
   :header-rows: 1

   * - Database
     - Largest difference
     - Where
   * - a95f505
     - 0.63 ps
     - shift SS, edge word earliest
   * - 9a59d71a9cfe (491841d)
     - 0.49 ps
     - shift SS, stream hold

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
- The rebuild of the final views from a clean clone was not repeated.
