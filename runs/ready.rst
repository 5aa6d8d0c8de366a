Release 1.6: TREADY held low by the reset ports
===============================================

Release 1.6 gates the TREADY register with both reset ports (``eco/ready/README.rst``). It was made as an
ECO on the routed databases of 1.1 and of the fast, upper, top and peak grades, which were rebuilt first
and came out identical to their release databases (8d4973617370, 365d7d76a25e, 6f6f7a8488fe, 3801f3c3fd6f,
5e7bd3ce29c2).

Cause
-----

In 1.0 to 1.5, s_axis_tready is a clk_dfe register loaded from the synchronized reset requests. Both
synchronizers take the assertion through two flops, so after power-up nothing defines TREADY until a
request has reached it, at the third clk_dfe edge after the ports fall. A configuration beat held from
power-up (LANE_ENABLE = 3'b001) was taken at the first clk_dfe edge with both ports low in 4 of 8 random
start states, and lost. The four-state reset check had left TREADY out for the first four core edges of
a reset, and the design bench did not check TREADY in the first cycles of the first reset.

The new tests show it on the 1.1 RTL (``make ready-check-powerup-before``): from the all-ones start and
seeds 2, 5, 6 and 8 in each of the three port arrangements, and seed 7 with rst_dfe_n alone, 16 of 27
runs fail. TREADY is 1 at clk_dfe edge 1, the beat is taken there, and lanes 1 and 2 then send 125 pulses
each in the burst. The four-state check finds TREADY unknown after edges 1 and 2 from the unknown start
and 1 after edges 1 and 2 of the core reset in traffic. The design bench's three reset runs fail on
TREADY, and the extra bench's test-mode run fails right after a port falls.

Fix
---

One ``AND3x1`` drives the TREADY net from the register's driver and both reset ports, and the stream
register takes its beat on that net, as the DFE does. The ECO script finds the nets by query and checks
that the driver is fed by the TREADY register alone. The new paths from the reset ports into the clk_dfe
side are bounded by one clk_dfe period (``constraints/pec_ready_func.sdc``).

Three runs on 1.1 decided the final form. Each was judged with sign-off's slack check:

=======================================================  =================================================
Run                                                      Worst setup, func SS
=======================================================  =================================================
gate at the mean of its neighbours, rst_core_n's bound   -104.1 ps, rst_core_n through the gate to the
of one core period on the new path                       stream register
the new paths bounded by one clk_dfe period              +0.007 ps, rst_core_n into its synchronizer: the
                                                         gate's pin and a 5.4 um wire load the port's
                                                         input buffer on that bounded path
gate read on the port net itself                         +3.7 ps, and the electrical check fails: the
                                                         ports meet logic without a buffer
gate beside the core port's input buffer (released)      +4.9 ps, rst_core_n into its synchronizer
=======================================================  =================================================

On the peak grade the port path from rst_dfe_n through the gate then missed the bound by 9.4 ps, because
the grade's input delays start at the mean clock arrival (250 ps) while the bound started at the clock's
source. The bound now counts as each set of constraints counts its own reset bounds: from the mean
arrival in the grades, which define ``reset_bound``, and from the source in 1.0's constraints. The
peak grade then met +19.8 ps, as 1.5.

Results
-------

Sign-off runs with ``--record`` at commit 03cb369, all SIGNOFF PASS with 30 checks; ``make NAME-checks``
passed on each database. The ECO added one cell and rerouted four nets in each, with no router violation
and no start cell moved (sign-off's ``frozen`` check: ports, pins, outline, clock tree, placement).

=================  ===============  =============  ===========  =========================  ==============
Database           6_final.def      Setup, SS      Hold, FF     Reset ports, TREADY port   Power TT
=================  ===============  =============  ===========  =========================  ==============
1.6 base (ready)   191db7b16e48     +4.9 (+7.6)    +9.7 (+9.7)  +4.9, +170.0               69.8 (69.8)
1.6 fast           1715bff2f9b6     +13.7 (+13.7)  +9.8 (+9.8)  +164.7, +337.5             72.8 (72.8)
1.6 upper          c5860f759e67     +18.1 (+18.1)  +6.0 (+9.7)  +177.5, +300.7             76.8 (76.8)
1.6 top            a17e32916e0e     +20.8 (+20.8)  +9.1 (+9.1)  +151.6, +238.2             80.3 (80.3)
1.6 peak           a13ec3e81c0d     +19.8 (+19.8)  +8.6 (+8.6)  +133.7, +224.5             84.3 (84.3)
=================  ===============  =============  ===========  =========================  ==============

Slacks in ps, power in mW, the start release's figure in parentheses. The port columns are the worst setup
path from the reset ports and to s_axis_tready (``runs/NAME/timing_func_SS_setup.txt``); the latter
starts at rst_dfe_n in every database.

- The base grade's worst path is rst_core_n into its synchronizer, 2.7 ps slower than in 1.1 because its
  input buffer drives the gate's pin beside it.
- In the upper grade the worst hold is now the shift mode's path from rst_core_n through the gate to the
  stream register, +6.0 ps at FF. Shift mode keeps hold on the reset ports, which the tester drives on
  scan_clk.
- The own trunk comparison against each grade's start passes, with no tap or insertion moved by more than
  0.1 ps. The base grade's tree is 1.1's: against 1.0 its output region's insertion is still +1.1 ps, as
  in 1.1 (``scripts/compare_trunk.py`` run by hand; ``make signoff`` does not run it for 1.6).
- Timing models agree with the flat blocks within 0.49, 0.53, 0.50, 0.63 and 0.46 ps. They carry the new
  combinational arcs from rst_core_n and rst_dfe_n to s_axis_tready.
- The routed netlists were proved equal to the copy's RTL, with the start's synthesis stages as hints.
  With the copy's own synthesis stages the base grade's proof had not ended after 3 minutes, when it was
  stopped.

Not run
-------

- No test drives a reset port's fall within a clk_dfe edge's setup or hold window, where *pec interface*
  leaves the handshake to either side.
- The power-up run with rst_core_n alone low passes from two-state starts only. In a four-state probe,
  lane 0 sent no pulse, because the clk_dfe side that no reset touched stayed unknown.
- ``make signoff`` does not run the trunk comparison of the base grade against 1.0.
