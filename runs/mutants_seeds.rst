Mutant draws with seeds 2 and 3
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. The
default draw is caught 29 of 30 and 20 of 20 in both releases. We drew again with ``--seed 2``
and ``--seed 3`` on the 1.0 sources and on the 1.1 patched copy, answered each survivor with a
run of a new bench or with a proof, and drew again.

Commands
--------

Each run got its own output folder, 4 threads, and at most two ran at once::

    signoff run signoff/pec.toml --only mutants --seed 2 -j 4 --out build/mutants_work/seed2_before
    signoff run signoff/pec.toml --only mutants --seed 3 -j 4 --out build/mutants_work/seed3_before
    signoff run signoff/pec_eco1.toml --only mutants --seed 2 -j 4 --out build/mutants_work/eco1_seed2_before
    signoff run signoff/pec_eco1.toml --only mutants --seed 3 -j 4 --out build/mutants_work/eco1_seed3_before

The "after" runs are the same commands into ``*_after`` folders, with the ``[[extra_bench]]``
entry in both configurations. The 1.1 "before" runs used ``signoff/pec_eco1.toml`` as committed,
without that entry. A draw takes 90 to 106 s.

The new tests are:

* ``tests/pec_extra_tb.sv``, a bench of the top ``pec`` that includes the testbench's model
  (``tb/pec_tb_model.svh``) and runs (``tb/pec_tb_runs.svh``). Sign-off runs it as an extra
  bench, and ``make check-survivor-tests`` runs it in the simulator (four runs in about 1 s).
* ``tests/cases/amplitude_products_*.hex``, generated with their expected words from the model
  by ``tests/extra_cases.py``.
* ``make check-survivor-proofs`` (3 s) and ``make check-survivor-proofs-eco1`` (10 s), for the
  survivors that change no output.

Before and after
----------------

.. list-table:: Mutants caught, all modules (of 30) and control logic (of 20)
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - 1.0, seed 2
     - 27
     - 19
     - 29
     - 20
   * - 1.0, seed 3
     - 27
     - 19
     - 29
     - 19
   * - 1.1, seed 2
     - 27
     - 19
     - 28
     - 20
   * - 1.1, seed 3
     - 27
     - 19
     - 29
     - 19

Sign-off adds to the "after" notes that the design's own bench alone catches 90% and 95%, and
that only this figure binds at a release, because an extra bench does not count there.

Survivors and their answers
---------------------------

The numbers are those of ``mutants/mutants.csv`` in each run. The seed 3 draw leaves the same
four survivors in both releases (the valid reset is number 99 in 1.0 and 100 in 1.1). The seed 2
draw differs in one survivor: 1.0 has number 28 in the amplitude evaluation, and 1.1 has number
27 in the narrow-pulse logic that 1.0 lacks.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Draw, number
     - Place and change
     - Answer
     - After
   * - seed 2, 15
     - ``pec_reset_sync.sv:37``, ``u_reset_sync_core.test_mode_n`` stuck at 1 at pin B2 of
       ``u_bypass``
     - run ``test_mode``: TREADY must rise 4 scan_clk edges after the core reset port is
       released in test mode; the mutant takes 6
     - caught in both releases (``pec_extra_tb.test=test_mode``)
   * - seed 3, 11
     - ``pec_reset_sync.sv:37``, ``u_reset_sync_core.port_reset`` stuck at 1 at pin A1 of
       ``u_bypass``
     - run ``test_mode``: the core never leaves reset in test mode
     - caught in both releases (``test_mode``)
   * - seed 3, 16
     - ``pec_clock_mux.sv:17``, select stuck at 1 at pin B2 of ``u_clock_mux_dfe.u_mux``
     - run ``scan_clock``: a whole case and a core reset with scan_clk running and test_mode
       at 0; the mutant ORs scan_clk into the clk_dfe root
     - caught in both releases (``scan_clock``)
   * - seed 2, 94
     - ``pec_tx_control.sv:65``, bit 0 of a constant inverted in the logic of
       ``drain_count``: the counter compares the state with OFF in place of ON, so it loads in
       OFF and holds in ON
     - run ``drain_return``: after tx_on returns during DRAIN, the next DRAIN must last 37
       cycles; LANE_ENABLE beats at L + 13, 25 and 37 must be discarded
     - caught in both releases (``drain_return``)
   * - seed 2, 28 (1.0 only)
     - ``pec_horner.sv:18``, ``g_lane[1].u_lane.u_amplitude.u_horner.c2_mu_low[8]`` stuck at 0
     - run ``amplitude_products``: four windows per lane in which that bit carries into u, with
       a width map steep enough that one step of amplitude moves both edges
     - caught in 1.0 (``amplitude_products``)
   * - seed 3, 18
     - ``pec_horner.sv:52``, ``y_sum[28]`` inverted in ``y_sum >= 37'sh2_0000_0000``, lane 0's
       amplitude
     - proof: the compare with 2^33 reads only bits 33 to 36, so the stage is equivalent to its
       own (219 points)
     - survives, proved equivalent
   * - seed 2, 18
     - ``pec_inl_correct.sv:65`` (1.1: line 76), ``position_sum >= 3072 * 1024`` stuck at 0 in
       lane 1's ``u_inl_rise``
     - proof: from a start of zeros lane 1 never sends a rise code of 3071
     - survives, proved to change no output
   * - seed 3, 99 (1.1: 100)
     - ``pec_phase_step.sv:25``, reset stuck at 0 for ``valid_delay`` of lane 1's first phase
       step
     - proof: with every core reset held for 7 lane edges or more, lane 1's valid path is the
       same
     - survives, proved equivalent under that reset length
   * - seed 2, 27 (1.1 only)
     - ``pec_lane.sv:194``, ``rise_sum[1]`` inverted in ``rise_sum >= SUM_LIMIT``, lane 1's
       narrow test
     - proof: the limit is 3 * 2^20, so no bit below 20 decides the compare; the patched lane is
       equivalent to its own (6,723 points)
     - survives, proved equivalent

Lines from the draws, 1.0 with seed 3 before and after::

    11,all,survived,,rtl/pec_reset_sync.sv:37: u_reset_sync_core.port_reset stuck at 1 at pin A1 of u_reset_sync_core.u_bypass
    16,all,survived,,rtl/pec_clock_mux.sv:17: u_clock_mux_core.select stuck at 1 at pin B2 of u_clock_mux_dfe.u_mux

    11,all,caught,pec_extra_tb.test=test_mode,rtl/pec_reset_sync.sv:37: u_reset_sync_core.port_reset stuck at 1 at pin A1 of u_reset_sync_core.u_bypass
    16,all,caught,pec_extra_tb.test=scan_clock,rtl/pec_clock_mux.sv:17: u_clock_mux_core.select stuck at 1 at pin B2 of u_clock_mux_dfe.u_mux

Proofs
------

The proofs use the open formal tools. Each takes under 5 s and has a fault that must fail.

* Amplitude compare. The Horner stage with ``SATURATE = 1`` is compared with a copy that
  inverts bit 28 at the compare, register by register. Every point is proved. With bit 33
  inverted, 16 points stay unproven.
* INL rise clamp (``tests/inl_clamp_proof.sv``). Lane 1 is proved with its Horner stages and
  table memories cut out, so phase, amplitude and every table word are free in every cycle.
  The lane's center stays within 21845 to 43691, so its rise position is at most 2048, and the
  correction adds at most 542 codes. The property is that a sent pulse (suppress low) never has
  a rise code of 3071, the only code that the clamp gives. The fault asks the same of the fall
  code, and the solver finds a sent fall of 3071 at step 26.
* Valid reset (``tests/valid_reset_proof.sv``). Lane 1's three phase steps and amplitude stage
  are compared with a copy whose first step has no valid reset, from a start of zeros. The
  proof assumes that a reset lasts at least 7 lane edges and that the coefficient valid is low
  after a reset edge. A reset at the minimum length of *pec interface*, section Resets (8 core
  cycles), is sampled by at least 7 edges, and the lane gate is open throughout the reset. With
  5 edges allowed the solver finds a difference at step 19. A shorter reset than the
  specification allows would therefore show the mutant, and no test may use one.
* Narrow compare (1.1). The patched lane 1 is compared with a copy that inverts bit 1 of the
  rise sum at the compare with ``SUM_LIMIT``. Every point is proved. With bit 20 inverted, the
  narrow output stays unproven.

``make check-survivor-proofs DESIGN_JSON=build/eco/src/design.json`` runs the first three on
the patched copy, with the same results.

Faults of the bench
-------------------

``make check-survivor-tests-fault`` writes each of the five mutants that the bench catches into
a copy of the RTL, with a parameter that limits it to the instance that the draw names, and
requires its run to fail::

    bypass_release: +test=test_mode fails: BENCH FAIL test mode: core reset released, edge 4 of 4, TREADY 0 after scan_clk edge 16, expected 1
    bypass_port: +test=test_mode fails: BENCH FAIL test mode: core reset released, edge 4 of 4, TREADY 0 after scan_clk edge 16, expected 1
    dfe_mux_select: +test=scan_clock fails: BENCH FAIL R4: TREADY low at cycle 24 with no reset request active, the stream must not stall
    drain_load: +test=drain_return fails: BENCH FAIL drain after a return to ON: edge word of basic interval 129 is wrong at cycle 1678: expected 07d56cf7db6d47e06d8, seen 7000000000000000000 (LANE_ENABLE 111)
    amplitude_product: +test=amplitude_products fails: BENCH FAIL amplitude products: edge word of amplitude_products interval 17 is wrong at cycle 1396: expected 058e36a55d45d684424, seen 058e36a65c35e684424 (LANE_ENABLE 111)

Other function checks
----------------------

``signoff run signoff/pec.toml --only design,bench,coverage --out build/mutants_work/check``
passed design, bench (16 items) and coverage (100% of lines and branches), and the same run of
``signoff/pec_eco1.toml`` passed with 17 bench items. The bench check runs the design's bench
alone and still notes that no run toggles scan_clk. The extra bench counts in the coverage and
mutant checks, where its four runs take about 0.1 s together.

Notes
-----

* The test-mode delays (TREADY low 1 scan_clk edge after either port falls, high 4 edges after
  the core port and 2 after the dfe port rise) follow *pec specification*, section Resets: the
  bypassed request, the three core delay flops and the TREADY register. The model gives no
  timing for test mode.
* The extra bench also passed in the simulator on the 1.1 copy and at the fast grade's period
  (0.775 ns), run by hand.
* Three survivors of each release remain, each with a proof and not a test. The valid-reset
  proof holds only for resets of the specified length.
* The first 1.1 "after" draws overlapped a rebuild of the patched copy under ``build/eco/src``,
  which a make target started when ``tests/tests.mk`` changed. We discarded them and repeated
  both draws with the copy unchanged; the table gives the repeated runs.
* Not run: draws with other seeds, the gate-level runs, and ``make ci`` with the new targets,
  which ``make ci`` does not call yet.
