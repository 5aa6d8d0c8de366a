==================
pec design review
==================

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits and mode changes, and
the budgets. Each finding below has its failing case, the fix now in the
specification or the reason for none, and the test or run that covers it.

Tests are named as they are run: ``+test=NAME`` is a run of the testbench
``tb/pec_tb.sv``, the model self-test is ``model/test_model.py``, the
four-state reset check is the short reset simulation in ``scripts/``, and
sign-off checks are given by their names. The status column gives the result of the sign-off run recorded in
``runs/signoff.csv`` and of the project's own checks on the same database
(commit given in the README).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - R1
     - With tx_on low the gate enables reset to 0, so the gates close during
       reset. The output word and the lane valid bits miss their synchronous
       reset, the outputs stay unknown, and stale valid bits send garbage
       pulses at the next tx_on.
     - high
     - Enable registers reset to 1 and the synchronized core reset is ORed
       into every enable. The synchronizers also synchronize assertion, and
       the minimum reset length covers the enable register, the gate and two
       reset edges.
     - the four-state reset check, ``+test=reset_core``,
       ``+test=reset_both``
     - passes (``reset_both``, four-state reset check)
   * - R2
     - The amplitude parabola overshoots at a clipped peak (66,558 at mu =
       1/2 for 0xF000, 0xFFFF, 0xFFFF, 0xF000) and undershoots at a null, and
       the width-map index wraps.
     - high
     - Amplitude carries a sign and a guard bit and saturates to 0 to 0xFFFF
       before the index.
     - ``+test=extreme``, model self-test
     - passes (``extreme``)
   * - R3
     - Phase crossing +/- pi inside the window (+175, +178.5, -178, -174.5
       degrees) interpolates to +0.25 degrees instead of -179.75, so lane 1's
       pulse lands half a carrier period early.
     - high
     - Wrapped phase differences and a wrapping phase sum. The second review
       (C1) narrowed this to adjacent differences.
     - ``+test=wrap``, model self-test
     - passes (``wrap``)
   * - R4
     - Without TREADY every TVALID beat is a transfer, so beats offered
       during a core-only reset or just after rst_dfe_n releases are taken
       and lost.
     - medium
     - s_axis_tready added as a clk_dfe register, low while either domain
       is in reset. Its output delay is 650 ps.
     - ``+test=reset_core``, ``+test=reset_dfe``, ``+test=reset_both``,
       sign-off ``sdc``
     - passes (``reset_core``, ``reset_dfe``)
   * - R5
     - An INL correction of +6 at fine 1020 wraps to fine 2, and opposing
       corrections at zero width put the fall before the rise.
     - medium
     - The correction is added to the whole 12-bit position with carry,
       borrow and saturation. Suppression was later moved to the uncorrected
       positions (C2).
     - ``+test=inl``
     - passes (``inl``)
   * - R6
     - Lane 2 at phase 0x8000 gives mu = 1.0, which a fractional mu wraps to
       0, two slots early.
     - low
     - mu carries an integer bit. A center of 1.0 is slot next, fine 0
       (0x800).
     - ``+test=extreme``, model self-test
     - passes (``extreme``)
   * - R7
     - The kit's fakeram7_256x32 model ORs a write into the old word, so a
       rewrite reads back the OR and a first write leaves X bits.
     - medium
     - Plain models of both SRAMs behind the wrappers, with pins checked
       against the kit's LEF and Liberty.
     - ``+test=config``, sign-off ``macros``
     - passes (``config``)
   * - R8
     - The odd sample of a beat leaves one cycle after the even one, so the
       worst latency is 31, not 30.
     - low
     - The latency table gives the even and the odd sample. After the third
       review (L1) they are 33 and 34 at the shipped three iterations.
     - ``+test=workload`` (latency figure, even and odd),
       ``make check-latency`` (every setting against 34)
     - passes: 24, 29 and 34 cycles at one, two and three iterations, limit
       34
   * - R9
     - Centered on 35.7 um bands, the 42 um width-map SRAMs of lanes 0 and 2
       reach 3.2 um past the core edges.
     - medium
     - Lane 0's and lane 2's stand flush with the north and south core
       edges, and lane 1's is offset east. Lane regions are shaped around
       them.
     - ``scripts/check_floorplan.py``, sign-off ``macros``
     - passes (floorplan check, ``macros``)
   * - R10
     - With the input region at 250 ps and the output region at 310 ps the
       skew meets 80 ps, but the tx_on register is 59 ps from the mean
       arrival, beyond what sign-off allows at port registers (5% of the
       period or 30 ps).
     - medium
     - Port registers and chain ends are kept within 30 ps of their clock's
       mean arrival at every corner.
     - sign-off ``clocks`` in both modes, the trunk report at SS and FF
     - passes: worst port register 8.2 ps from the mean at SS
   * - R11
     - Eight multiplies lie in series at ITERATIONS = 2, so a third stage on
       each gives 38 cycles against 34.
     - low
     - Two stages per multiply are fixed. A multiply that misses is narrowed
       or restructured.
     - sign-off ``slack`` at SS, ``+test=workload`` (latency figure), run
       records in ``runs/``
     - passes: routed setup +34.1 ps at SS
   * - R12
     - The locked ceiling of 100,000 cells with sign-off's factor of 1.5
       lets a netlist three times the planned size pass.
     - high
     - No change. The ceiling guards against runaway synthesis settings. The
       planned size, first estimated at 50,000 and now about 43,400 cells
       from the 1.0 netlist, is held by the cell count of every synthesis
       and by the choice of ITERATIONS.
     - sign-off ``size``, cell counts in the run table in ``runs/``
     - passes (43,361 synthesized cells in 1.0, which set the planned size)


Second review
=============

A second review of the revised plan worked six more cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 18 10

   * - ID
     - Case
     - Outcome in this design
     - Covered by
     - Status
   * - C1
     - Phase differences taken against x[n] alias once phase moves more than
       90 degrees per sample. Samples 0x0000, 0x5000, 0xA000, 0xF000 give
       c2 = -0x8000 instead of 0, and an advance of 0x4800 instead of 0x2800
       at mu = 1/2.
     - Fixed in the specification. Only adjacent differences are wrapped.
       C1, C2 and the inner Horner sum keep full width, and only the final
       phase wraps.
     - ``+test=wrap``, model self-test
     - passes (``wrap``, model self-test)
   * - C2
     - Suppression compared INL-corrected codes. A valid narrow pulse (ideal
       510 and 514 with corrections of +3 and -3) vanished, and an empty one
       (512 and 512 with -3 and +2) was sent.
     - Fixed. Suppression is decided from the uncorrected rise and fall and
       pipelined alongside the correction.
     - ``+test=inl``
     - passes (``inl``)
   * - C3
     - A configuration beat just after tx_on fell was accepted and silently
       dropped, and the ports gave no definition of transmit off.
     - Settled in the interface. An exact write window in core cycles
       relative to tx_on at the port. Outside it a beat is discarded without
       effect.
     - ``+test=transmit``
     - passes (``transmit``)
   * - C4
     - TREADY fell one clk_dfe edge too late, so a beat was accepted while
       the logic behind it was in reset.
     - Fixed. Each synchronized reset request clears TREADY first. The
       functional core reset follows three core cycles later and the dfe
       reset one clk_dfe cycle later, and the minimum reset length includes
       this delay.
     - ``+test=reset_core``, ``+test=reset_dfe``, ``+test=reset_both``
     - passes (``reset_core``, ``reset_dfe``, ``reset_both``)
   * - C5
     - Validity of the four-sample window was undefined at burst ends and
       gaps.
     - Fixed. Interval n is valid only when samples n-1 to n+2 are all valid
       and consecutive, and is suppressed otherwise. The history advances
       every core cycle, so latency stays fixed.
     - ``+test=transmit``, the vectors (first and last intervals of every
       burst suppressed)
     - passes (``transmit``)
   * - C6
     - The 2-bit slot code had no defined values.
     - Settled. 0 previous, 1 own, 2 next, 3 never produced, as a natural
       12-bit position saturating at 0x000 and 0xBFF. To be agreed with the
       converter array (see *pec integration notes*).
     - ``+test=extreme``, ``+test=inl`` (own-slot codes), model self-test
     - passes (``extreme``, ``inl``, model self-test)


Third review
============

The block as signed off at RTL freeze was read against the requirements
again, with the latency limit now held at the setting that ships. Its findings
and their outcome follow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 18 10

   * - ID
     - Case
     - Outcome in this design
     - Covered by
     - Status
   * - L1
     - At ITERATIONS = 3 the odd sample left 36 core cycles after launch,
       against the limit of 34 that the DPD alignment fixes for the block
       that ships.
     - Fixed after RTL freeze. The edge compose register and the corrected
       edge register were removed. The INL tables sample addresses straight
       from the compose sum, and the edge word register takes the clamped
       corrected sum. Both merged stages keep at least 70 ps of placed slack
       at SS (``runs/latency_pass.rst``).
     - ``+test=workload``, ``make check-latency``, sign-off ``goals``
     - passes: 33 and 34 cycles at three iterations
   * - T1
     - An inverted test enable at lane 1's clock gate changed no port, so no
       run of the bench caught it.
     - A bench of its own watches each regional gated clock against its
       enable and scan_en in every cycle. The sign-off mutant count still
       lists it, because that bench cannot be built against the mutated
       netlist.
     - ``make check-clock-gates``
     - passes, and fails on that mutant; survives in sign-off ``mutants``
   * - T2
     - A stuck low partial-product bit in lane 2's second phase step was
       mostly hidden by the third center step.
     - Vectors from the model in which that bit moves an edge at the ports.
       The model test proves that every targeted interval changes with the
       bit held at 0.
     - ``+test=step_products``, model self-test
     - passes, and the mutant is caught
   * - T3
     - The four-state reset check passed with the output register's reset
       removed, because the suppressed lanes load known values anyway.
     - The check holds the word at 0 with suppress 111 from the first reset
       edge through release and 64 idle cycles, and adds a core reset in
       traffic.
     - ``make check-reset-x``
     - passes, and fails with the reset removed
   * - H1
     - The flow read the reset port's hold into its synchronizer 6 to 12 ps
       better than sign-off's extracted timing, and left 1.6 ps.
     - A hold ECO on the routed database measures the flow's own slack there
       and adds one buffer below 20 ps (``flow/eco_hold.tcl``).
     - sign-off ``slack``
     - passes: worst hold +9.7 ps (func and shift, FF)
   * - P1
     - An integrator needs the routed layout, the clock tree with its taps,
       the worst paths and the gate enable slacks without running the flow.
     - ``make records`` writes them from the routed database into ``runs/``.
     - ``make records``, ``make trunk_report``
     - passes: enables at least 379.8 ps of setup slack at SS

Release 1.1 review
==================

The narrow-pulse rule of release 1.1 was worked through the routed 1.0
database before the ECO was run. Each hazard below has the case that shows it,
the answer in the ECO and the check that covers it. The status gives the
result of the ECO's sign-off run recorded in ``runs/signoff.csv`` under
``pec_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 35 18 10

   * - ID
     - Case
     - Outcome in this design
     - Covered by
     - Status
   * - E1
     - A compare of the clamped codes follows the correction's adders and
       clamp in series. Placed on the 1.0 database it missed setup at SS by
       167.8 ps, and by 129.2 ps when it reused the database's own sums.
     - The lane decides narrow from the sums' terms in parallel with the
       correction. The cone is cut only at registers, SRAMs, ports and the
       kept 1.0 next word, and the filter is synthesized with a 200 ps
       margin.
     - sign-off ``slack``, ``eco/eco_timing.tcl``
     - passes: +20.7 ps through the patch at SS
   * - E2
     - The parallel form must equal the rule in every clamp case and at
       every fraction borrow. Legal inputs never reach the clamp cases,
       because a narrow pulse's edges lie far from both ends of the range.
     - The tight vectors put the sums within 1/1024 code of the decision,
       with and without a borrow. The clamp cases are covered by a proof
       over every value of the terms.
     - ``+test=narrow``, ``make check-narrow-proof``,
       ``make check-narrow-lane-proof``
     - passes
   * - E3
     - The edge word register's reset moves into the next-word logic, so a
       lost reset term would leave the word unknown after reset.
     - The 1.0 next word, reset included, is kept as a net and cleared by
       the filter. Reset sets every suppress bit and clears the codes as in
       1.0.
     - ``make eco-checks`` (four-state reset check), reset runs of the bench
     - passes
   * - E4
     - The patch must not disturb the signed-off layout: pins, outline,
       clock tree and placement of every 1.0 cell.
     - New cells are legalized with every start cell locked, and only new
       and reconnected nets are rerouted.
     - sign-off ``frozen`` and ``goals``
     - passes: 1,448 cells added, none removed, moved or resized
   * - E5
     - The ECO script matches nets by simulation, so a false match would
       change the function.
     - The final netlist is proved against the resynthesized netlist and
       compared with the patched RTL.
     - sign-off ``equiv`` and ``rtl``, ``make eco-equivalence``
     - passes. A first database failed ``equiv`` on 10 registers, from
       three nets tied as constants that were constant only on the
       simulated patterns
   * - E6
     - An integrator's abstract must not change.
     - The ECO's LEF and pin table are rebuilt and held equal to the 1.0
       views. Only the timing models change (``eco/views``).
     - sign-off ``rebuilt``
     - passes: 8 of 8
   * - E7
     - The patch adds about 1,450 cells to a full output region. Its free
       sites lie east of the last M9 straps, and its new wires run beside
       the output clock leaves.
     - The filter is seeded west of x = 142 um, no new cell goes east of
       145.5 um, and each gate that drives an edge word register starts
       on it. Eight placements and routings were tried (``runs/eco1.rst``).
     - ``make eco-checks`` (IR, trunk comparison), sign-off ``ir``
     - IR passes (2.97% VDD in the own check, 2.77% in sign-off). The
       output region's insertion moves 1.1 ps at SS against 1.0, above
       the 1 ps expected of a frozen tree, and stays open

Release 1.2 review
==================

The plan for the fast grade at 1290.24 MHz was worked through against the 1.0
and 1.1 databases before any layout of the grade. The status gives the result
of the grade's sign-off run recorded in ``runs/signoff.csv`` under
``pec_fast`` (commit 42c7f23) and of ``make fast-checks`` on the same
database. The runs are described in ``runs/fast.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - F1
     - 1.0 was mapped with an 80 ps margin and placed at -8.0 ps with ideal
       clocks. At a faster clock the near-critical stages start short, and
       useful skew adds only a few picoseconds a stage along a lane.
     - high
     - The grade runs at 775.0 ps. A trial maps and places the 1.1 sources at
       that period before any routing, and the grade goes on only if every
       stage is within -38.8 ps at ideal clocks.
     - ``make fast-stage-timing`` on the first placement, ``runs/fast.rst``
     - passes: every stage positive at the first attempt (worst +11.3 ps)
   * - F2
     - The narrow filter met timing in the 1.1 ECO only with a 200 ps
       synthesis margin, and its routed +20.7 ps at 813.8 ps is about
       -17 ps at 775.0 ps.
     - high
     - The filter's cone gets a synthesis margin of its own, since the
       synthesis tool has no path groups, and its own row in the stage
       table.
     - ``make fast-stage-timing`` (placed), ``make
       fast-stage-timing-routed`` and sign-off ``slack`` (routed, SS)
     - passes: +95.4 ps placed, +38.6 ps routed at SS
   * - F3
     - The rst_core_n bound is one period from the clock's source while the
       port budget counts from the mean clock arrival, so the tree's latency
       is charged twice. At 775.0 ps the path is about 11 ps short, and
       faster cells would worsen its hold.
     - high
     - The bound ends one period after the domain's mean clock arrival, the
       arrival that the budget counts from. The budget of 387.5 ps stays.
     - sign-off ``slack`` (func at SS and FF), ``clocks`` (port registers),
       ``exceptions``
     - passes: +168 ps at SS, port registers within 6.5 ps of the mean
   * - F4
     - Power rises with the clock while the M9 straps, the abstract's supply
       pins, cannot change. 2.77% would become about 3.04%.
     - high
     - M9 stays as in 1.0. M8 straps at 7.2 um, M7 risers doubled over the
       INL tables and the east strip, M6 straps over the INL tables. IR is
       judged at placement and after routing.
     - sign-off ``ir`` and ``rebuilt``, ``make fast-check-ir``
     - passes: 1.53% in sign-off, 2.07% in the own check, LEF equal to 1.0's
   * - F5
     - A die area goal alone passes a different outline or reordered pins,
       and a throughput floor below three pulses per core cycle passes a
       slower design.
     - medium
     - The configuration keeps ports, pins, pin order and outline of the 1.0
       routed DEF and holds its LEF and pin table to the committed 1.0
       views. The throughput floor is 3870.72 Mpulse/s.
     - sign-off ``frozen``, ``rebuilt`` and ``goals``
     - passes: frozen 4 of 4, rebuilt 8 of 8, 3871 Mpulse/s

Release 1.3 review
==================

The plan for the upper grade at 1351.68 MHz (739.8 ps) was worked through
against its limits and the fast grade's records before any layout of the
grade. The limits' periods, uncertainties, port budgets, SRAM power and
throughput floor recomputed correctly, and the two findings below changed the
plan. The status gives the result of the grade's sign-off run recorded in
``runs/signoff.csv`` under ``pec_upper`` (commit 528911b) and of ``make
upper-checks`` on the same database. The runs are described in
``runs/upper.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - U1
     - The go limit at placement could never give a no-go. The fast grade's
       final placement less 34.2 ps puts the worst stage at -25.7 ps, inside
       a limit of -37.0 ps (5% of the period), so a trial that gains nothing
       from mapping is a go. The 5% came from 1.0, where routing gained about
       34 ps, but in 1.2 phase sum lost 44.4 ps from placement to routing,
       width 35.5 ps and the edge word with the filter 55.8 ps.
     - high
     - The trial goes through the clock tree and global routing. It is a go
       when every stage, timed with propagated clocks and the global routes'
       parasitics, is within 2% of the period (-14.8 ps). The placed table at
       ideal clocks is kept beside it.
     - ``make upper-stage-timing-grt``, run A in ``runs/upper.rst``
     - passes: every stage positive at the first attempt (worst +9.1 ps,
       phase u x mu), placed worst -5.5 ps (amplitude)
   * - U2
     - The routed budget named one endpoint where six stages miss. The fast
       grade's routed stage table less 34.2 ps gives amplitude -20.5 ps,
       center move -15.2, width product -10.3, C2 x mu -7.2, u x mu -5.5 and
       phase sum -5.4, about 64 ps over six stages, with coefficients at 0.0.
       Width product and phase sum were not among the risks.
     - medium
     - The budget is taken from the fast grade's routed stage table less
       34.2 ps. The record gives every missing stage its lever and expected
       gain, and width product, phase sum and the center move join the
       risks.
     - the routed stage table at 739.8 ps (``make
       upper-stage-timing-routed``) in ``runs/upper.rst``
     - passes: every stage positive at SS (worst +18.1 ps, coefficients),
       the six stages +20.0 to +27.5 ps

Release 1.4 review
==================

The plan for the top grade at 1413.12 MHz (constrained at 707.6 ps) was
worked through against its limits and the records of the fast and upper
grades before run A. The budget (eleven stages short by 76.9 ps in all
against the upper grade's routed table less 31.2 ps), the period,
uncertainty and throughput arithmetic, the port budgets, the area headroom,
IR, power and the clock targets recomputed without a failing case, and the
limits were not changed. The four findings below changed the plan. The status
gives the result of the grade's sign-off run recorded in ``runs/signoff.csv``
under ``pec_top`` (commit 0c0c2d3) and of ``make top-checks`` on the same
database. The runs are described in ``runs/top.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - T1
     - A go limit after global routing cannot judge stages this close. From
       global routing to routing the upper grade's stages gained 5.2 ps
       (coefficients) to 15.9 ps (u x mu), and the fast grade's 4.8 to
       25.1 ps. A trial that would route to exactly 0 ps reads -15.9 ps on
       u x mu after global routing, a no-go at 2% of the period (-14.2 ps),
       and a stage at -14.2 ps there may route to -9 ps with no setup ECO in
       the flow to recover it. The upper grade's globally routed table less
       31.2 ps puts ten stages past -14.2 ps.
     - high
     - An attempt is routed when global routing leaves no overflow and every
       stage is within 5% of the period (-35.4 ps). It is judged on the
       routed stage table with sign-off's parasitics after a scripted setup
       ECO stage on the routed database, and closes when every stage is
       positive. The placed and globally routed tables are kept beside it.
     - run A's stage tables in ``runs/top.rst``: placed (``make
       top-stage-timing``), after global routing (``make
       top-stage-timing-grt``), routed before and after the setup ECO
       (``make top-stage-timing-pre-eco``, ``make top-stage-timing-routed``)
     - passes: no overflow and worst +10.1 ps (phase C2 x mu) after global
       routing, every routed stage positive after the ECO (worst +20.8 ps,
       phase u x mu)
   * - T2
     - A no-go left no routed database to sign off. Three attempts stopped
       after global routing would leave no sign-off figure, no pending row
       and no views, while the hand-off and the release go on from the best
       routed database.
     - medium
     - A no-go signs off the best routed attempt, lists the miss in
       ``signoff/pending`` with sign-off's worst slack, and builds the views
       from it. The README then says that the grade is not signed off.
     - sign-off's record of the grade's final database
       (``runs/top/signoff_excerpt.txt``)
     - passes: SIGNOFF PASS with 30 checks on database 3801f3c3fd6f. The
       no-go path was not taken
   * - T3
     - The port margins were counted two ways. The edge word's 338 ps left
       out the uncertainty (707.6 - 370 - 21.2 = 316.4 ps), and the reset
       bound's 118 ps took the period step but not the half-cycle port
       budget's own step.
     - low
     - Both are counted as period less budget less uncertainty, about
       316 ps for the edge word and about 135 ps of slack on the reset
       bound.
     - the worst port paths in the grade's sign-off timing (lines at the end
       of ``runs/top/timing_func_SS_setup.txt``, ``make top-records``)
     - passes: the edge word keeps 134.1 ps of its 316.4 ps as slack, the
       reset bound 155.7 ps against about 135 ps planned
   * - T4
     - The no-go's example change could not reach most short stages. The
       SRAMs register their address inside, so the read stages' spare time
       only helps width product and INL product (11.9 of 76.9 ps), and that
       spare time rests on the typical-only SRAM view.
     - low
     - The plan names changes in the coefficient and Horner stages
       themselves and marks the SRAM figure as an estimate.
     - the RTL change named in the run record if the trial is a no-go
     - not needed: the trial closed at run A, so no RTL change was named.
       The read stages' spare time remains an estimate on the
       typical-only SRAM view

Release 1.5 review
==================

The plan for the peak grade at 1474.56 MHz (constrained at 678.1 ps) and the
ceiling probe at 1536 MHz was worked through against its limits and the 1.4
record before run A. The periods, uncertainties, throughput at the rounded
period, the 28.6 ps step and the six short stages (27.6 ps in all), the
routing limit, port margins, SRAM power, power and IR scaling recomputed
without a failing case, and the limits were not changed. The three findings
below changed the plan. The status gives the result of the grade's sign-off
run recorded in ``runs/signoff.csv`` under ``pec_peak`` (commit 8fab0c6), of
``make peak-checks`` on the same database, and of the runs described in
``runs/peak.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - P1
     - The synthesis effort was counted as a lever, and the grade would map
       at medium. 1.4 already maps at high effort, which gave most of its
       gain, and only the top grade's synthesis file was given high effort.
       At medium effort 1.4's netlist took 7,816 um2 (0.5685 of the core),
       and medium grew 0.7 to 0.8% per grade step, so about 7,880 um2
       (0.573) at 678.1 ps would fail the floorplan check's bound of 0.57
       before placement.
     - medium
     - The peak grade's synthesis maps at high effort, in a tools commit of
       its own (``tools/synth_grade.tcl`` in ``SYNTH_HIGH_EFFORT``), with the
       released grades' efforts unchanged. The effort is dropped from the
       levers, and mapping at 678.1 ps gets its expected gain at that
       effort.
     - the synthesis report's area and the floorplan utilization of run A
       against 1.4's (``runs/peak.rst``)
     - passes: 7,743 um2 against 1.4's 7,704 um2, utilization 0.564 at the
       floorplan against 0.561 and the bound of 0.57; the top grade
       rebuilt to the same database after the change
   * - P2
     - The 40 ps ECO trial does not support a larger ECO target. Every slack
       falls 28.6 ps, so the trial's 40 ps target on 1.4 equals 11.4 ps at
       678.1 ps, and the 15 ps target in use already equals 43.6 ps at
       707.6 ps. A 40 ps target would need 56.6 ps of repair, twice what the
       trial reached, and only sign-off's slack check read the trial.
     - medium
     - The ECO target stays at 15 ps. Before run A the setup ECO is replayed
       on 1.4's routed database under the peak grade's constraints, where six
       stages are negative, and its gain per stage is the ECO's expected
       gain.
     - the replay's stage tables before and after the ECO with sign-off's
       parasitics (``make peak-eco-replay``, ``runs/peak/replay_*``)
     - passes: 537 endpoints repaired, sign-off's worst setup from -7.8 to
       +17.7 ps and every short stage to +17.7 to +19.1 ps (gains of 19.8 to
       25.7 ps). In run A the ECO had nothing to repair (+15.4 ps in the
       flow's extraction)
   * - P3
     - The 1536 MHz probe would never be routed under the grade's rule. At
       651.0 ps every stage loses 54.9 ps against 1.4, and 1.4's table after
       global routing then puts seven stages past the -32.6 ps routing limit.
       One attempt cannot tell an RTL limit from a poor attempt, and the
       grade rules read the routed table's parasitics only through a
       configuration with a limits file, which the probe has none of.
     - medium
     - The probe is routed when global routing leaves no overflow, whatever
       its stages read, repaired by the setup ECO at 15 ps, and its routed
       table is read with the probe's own constraints on sign-off's
       parasitics. Each stage's shortfall is recorded as one attempt's
       figure, not as the ceiling. The probe stays out of the grade list,
       make ci and make signoff.
     - the probe's stage tables placed, after global routing and routed
       before and after the ECO (``make probe-stage-timing``,
       ``probe-stage-timing-grt``, ``probe-stage-timing-routed``,
       ``runs/probe/``)
     - passes: global routing left no overflow and every stage positive
       (worst +8.0 ps), so the rule for the probe was not needed; routed
       after the ECO every stage read +19.3 ps or more, worst path tx_on
       +14.9 ps. No stage was short, so no RTL change was named
