Release 1.6 ECO
===============

Release 1.6 holds s_axis_tready low while either reset port is low. In 1.0 to 1.5 TREADY is a plain
clk_dfe register, loaded from the synchronized reset requests, so after power-up it holds whatever the
flop came up with until a request has passed its synchronizer, the third clk_dfe edge after the ports
fall. A beat offered from power-up could be taken at the first clk_dfe edge with both resets asserted and
was then lost. In 1.6 the port is the register ANDed with both reset ports, and the stream register takes
its beat on that gated TREADY, so pec and the DFE see the same handshake. *pec interface*, sections
Resets and Requests that meet, gives the rule. Nothing else changes: ports, pins, latency, throughput and
configuration are those of 1.1.

The change is made as an ECO on the routed database of 1.1 and of each speed grade, so that 1.6 exists
in the base grade and in the fast, upper, top and peak grades. The 1.0 sources, the 1.1 patches and the
flows stay as they are, and ``make`` still rebuilds every earlier database bit for bit.

Patches
-------

``make ready-src`` copies the 1.1 copy (``make eco-src``) to ``build/ready/src`` and applies these patches
in name order. The copy's ``design.json`` names the copied files, and ``design_GRADE.json`` gives each
grade's clocks.

=======================  ===================================================================================
Patch                    Change
=======================  ===================================================================================
``bench.patch``          design bench: TREADY must be low at every sampling instant at which a reset port
                         is low
``extra_bench.patch``    extra bench: in test mode TREADY is read right after each reset port falls, and
                         the register once the ports are high again with scan_clk stopped
``rtl.patch``            the gate in ``pec_stream_rx``, and the reset ports wired to it in ``pec``
``tests.patch``          the power-up test (``tests/powerup_ready_tb.sv``) and the four-state reset check,
                         which holds TREADY low from the first clk_dfe edge of each reset
=======================  ===================================================================================

Layout ECO
----------

``make ready`` works on the routed 1.1 database, ``make GRADE_ready`` on a grade's. Each stage writes a
database of its own under the flow variant of that name.

#. The copy is synthesized with the start's script and settings (``make NAME-synth``). Sign-off proves the
   ECO's netlist equal to this one.
#. ``eco/ready/eco_ready.tcl`` finds the net that feeds TREADY's port buffer, checks that its driver is fed
   by the TREADY register alone, and finds the output of each reset port's input buffer. It inserts one
   ``AND3x1`` between the driver and the net, places it at the mean of its neighbours with every start
   cell locked, reroutes the four nets it touches incrementally, and refills the gaps.
#. The flow's final report and GDS steps follow.

The functional constraints of each database are its start's with ``constraints/pec_ready_func.sdc``
after them, which bounds the paths from the reset ports into the clk_dfe side, to the port and to the
stream register, by one clk_dfe period.

Each ``signoff/pec_NAME.toml`` signs a result off with its start database frozen (ports, pins, outline,
clock tree and placement), one cell added and at most eight nets rerouted. ``make NAME-checks`` runs the
project's own checks, and ``make signoff`` signs off all five. The run record is ``runs/ready.rst``.

Tests
-----

``eco/ready/tests.mk`` runs the copy's tests, and runs each of them with the 1.1 RTL, where it must fail
on TREADY: ``ready-check-powerup`` (from all-ones and eight random start states, with both reset ports,
the core port alone or the dfe port alone low from power-up), ``ready-check-reset-x``,
``ready-check-extra-bench`` and ``ready-bench``, each with its ``-before`` target.
