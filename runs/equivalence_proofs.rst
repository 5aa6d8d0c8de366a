Equivalence of the netlists with the RTL
========================================

The routed 1.0 netlist (``build/flow/results/asap7/pec/base/6_final.v``, from the database that
``make`` rebuilds at 491841d, ``6_final.def`` sha256 ``9a59d71a9cfe``) carries what the
synthesized netlist lacks: the 16 scan chains stitched through 8,239 flops, the hold buffers and
the clock tree. We proved it equal to the RTL with the equivalence tool in the same setting as
the placed netlist in CI. ``scan_en`` is held at 0, the scan outputs are removed from both sides,
and clk_core, clk_dfe and scan_clk are listed as clocks. Every run used 4 threads.

Proofs of the 1.0 netlists
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 28 16 10 16

   * - Comparison
     - Command
     - Points
     - Time
     - Outcome
   * - Synthesized netlist against the RTL
     - ``make equivalence``
     - 439
     - 28 s
     - full proof
   * - Placed netlist against the RTL
     - as ``make ci-equivalence``
     - 439
     - 27 s
     - full proof
   * - Routed netlist against the RTL
     - ``make equivalence-final``
     - 439
     - 29 s
     - full proof
   * - Routed against synthesized netlist, register by register
     - ``make equivalence-pairs``
     - 16,917
     - 1 s
     - every register equal
   * - Routed netlist with one gate changed, against the RTL
     - ``make equivalence-final FINAL_NETLIST=...``
     - 439
     - 66 s
     - not equivalent (exit 1)
   * - The same netlist against the synthesized one
     - ``make equivalence-pairs PAIRS_NETLIST=...``
     - 16,917
     - 2 s
     - 36 points differ

The 439 points of a proof against the RTL are the 76 outputs, the 351 SRAM input pins and 12
more. The registers on each side are free to be matched, so such a proof says nothing about a
single register, only about what reaches the ports and the SRAMs. The whole ``make
equivalence-final`` takes 42 s, because the flow's stamps are checked and the reference is
written from the RTL first. The target exits 0 only when every point was compared and proved.
An undecided point, the one-hour budget running out or any other ending of the tool fails it.

The faulty copy had the XOR2 gate ``_43606_`` of the routed netlist turned into an XNOR2. The
proof against the RTL found the first difference at the SRAM pin
``g_lane[0].u_lane.u_inl_rise.u_table.u_macro.addr_in[0]``, and the register comparison named
the 12 bits of ``g_lane[0].u_lane.u_inl_fall.position_read`` among its 36 points.

The ECO's netlist can be proved the same way once it exists, for example::

    make eco-src
    make equivalence-final DESIGN_JSON=build/eco/src/design.json \
      FINAL_NETLIST=build/eco/layout/6_final.v FINAL_EQUIVALENCE_DIR=build/equivalence_final_eco1 \
      FINAL_EQUIVALENCE_HINTS=build/eco/synth/stages

Registers that release 1.1 changes
----------------------------------

The patched RTL is the copy that ``make eco-src`` writes from ``eco/rtl.patch`` as committed at
cca9eb5 (sha256 ``c31c03ae1417``). It adds the narrow-pulse test in the lanes and in
``pec_output`` and no register, so only the edge word should take a new next state.

We first compared the patched RTL with the 1.0 synthesized netlist directly::

    make equivalence-final DESIGN_JSON=build/eco/src/design.json \
      FINAL_NETLIST=build/synth/pec.v FINAL_EQUIVALENCE_DIR=build/equivalence_eco_direct

It ends as not equivalent (exit 1) at ``edge_code[48]`` after 67 s. The tool then paired the
registers and sorted their next states. Of these, 75 differ, every bit of
``u_output.edge_code`` and ``u_output.edge_suppress``, but 43 stayed undecided when its time after
the first difference ran out. All of them are coefficient words of the Farrow stage
(``u_farrow_coef.phase_c1`` 17 bits, ``phase_c2`` 1, ``amplitude_c1`` 15, ``amplitude_c2`` 10).
Two runs on one earlier version of the patch left 28 and 43 undecided, so the count depends on
the time. The
register-by-register mode refuses the RTL as its reference: 255 RTL registers that nothing
reads were removed by synthesis and have no partner. This run therefore cannot show that the
list is complete.

``make equivalence-eco`` takes the nearest way. It synthesizes the patched copy with the 1.0
script and settings into ``build/equivalence_eco/synth``, proves that netlist equal to the
patched RTL, and compares it with the 1.0 synthesized netlist register by register. It fails
unless the registers that differ are exactly the edge word.

.. list-table::
   :header-rows: 1
   :widths: 50 16 12 22

   * - Step
     - Points
     - Time
     - Outcome
   * - Synthesis of the patched copy
     - 
     - 11 s
     - 
   * - Patched netlist against the patched RTL
     - 439
     - 66 s
     - full proof
   * - Patched against 1.0 netlist, register by register
     - 16,917
     - 4 s
     - 75 differ, all others equal
   * - Whole target
     - 
     - 75 s
     - pass

The 75 registers that differ:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Register
     - Bits
     - Content
   * - ``u_output.edge_code[0:71]``
     - 72
     - six 12-bit codes, rise and fall of each lane
   * - ``u_output.edge_suppress[0:2]``
     - 3
     - pulse suppress of each lane

With one gate of a copy of the 1.0 synthesized netlist changed (the same ``_43606_``), the
comparison found 111 points, the edge word and 36 more in lane 0, and the target failed.

Note that the list is exact for the two netlists, and the patched netlist is held to the
patched RTL only at the ports and SRAM pins. A change in a register of the patched RTL that no
port or SRAM pin shows would not appear in the list.

Which comparisons are full proofs
---------------------------------

The project's own comparisons of a netlist with the RTL are full proofs. ``make equivalence``
(synthesized), ``make ci-equivalence`` (placed, in every CI run) and ``make equivalence-final``
(routed) each prove the 76 outputs and 351 SRAM inputs equal to the RTL, with ``scan_en`` at 0,
the SRAMs compared at their pins and no check of glitches on clocks and resets. Sign-off's
``equiv`` check proves the routed netlist equal to the synthesized one register by register
(8,242 of 8,242 next states at 491841d), and ``make equivalence-pairs`` repeats that.

Sign-off's ``rtl`` check, which compares the routed netlist with the RTL register by register,
is not a full proof. At 491841d it proved the outputs, clocks, resets and SRAM inputs, but 1,243
of its 25,147 compare points rested on 64 random runs of 20,000 cycles::

    note: not a full proof: 1243 of 25147 compare points rest on 20000 random cycles

All of them are next states of registers in the multiplying stages, listed in
``build/signoff/pec/rtl/points.txt``:

.. list-table::
   :header-rows: 1
   :widths: 64 12

   * - Registers (all three lanes)
     - Bits
   * - Horner stages of the phase steps (``g_step[*].u_phase_step.u_horner``: ``c2_mu_high``,
       ``c2_mu_low``, ``u_mu_high``, ``u_mu_low``, ``u``, ``y``)
     - 641
   * - Horner stages of the amplitude evaluation (``u_amplitude.u_horner``, the same words)
     - 269
   * - Phase step outputs (``g_step[*].u_phase_step.mu_out``)
     - 138
   * - Width map products (``u_width_map.product_high``, ``product_low``)
     - 90
   * - Edge word (``u_output.edge_code``)
     - 72
   * - Farrow coefficients (``u_farrow_coef.amplitude_c1``, ``amplitude_c2``)
     - 33
   * - Total
     - 1,243

The same file lists 48 RTL register bits without a partner, because synthesis removed them
(low bits of ``product_low`` in the width map and the INL correction, and of ``u_mu_low`` in the
amplitude evaluation). The project's proof of the routed netlist covers what all these registers
feed, because it proves every output and SRAM input, so the function of the routed netlist rests
on no random cycles. What stays unproved is the one-to-one match of those 1,243 registers with
the RTL's.

What failed or went unchecked
-----------------------------

- The ECO's first routed netlist (DEF ``6856e341f3f0``) was not proved. Against the patched RTL the
  proof ended without an answer (exit 2) after 13 and 14 minutes, and register by register it
  differed from the synthesized patched netlists in 10 next states (``u_output.edge_code[12:15]``,
  ``[60:63]``, ``edge_suppress[0]`` and ``[2]``). The cause was in the ECO script, which had tied
  three nets to constants that were constant only on its simulated patterns (``runs/eco1.rst``,
  trial D). With that fixed, the released ECO netlist (DEF ``8d4973617370``) is proved in two
  steps. ``make eco-equivalence`` proves it equal to ``build/eco/synth/pec.v`` register by register
  (16,917 points in 4 s), and ``make equivalence-final FINAL_NETLIST=build/eco/synth/pec.v
  DESIGN_JSON=build/eco/src/design.json FINAL_EQUIVALENCE_HINTS=build/eco/synth/stages`` proves
  that netlist equal to the patched RTL at its 76 outputs and 351 SRAM inputs (439 points in
  73 s, exit 0). Sign-off's ``rtl`` check on the ECO netlist rests 1,249 of 25,147 points on
  random cycles, as it does for 1.0.
- ``make ci-equivalence`` itself was not run. The placed netlist in the table was written from
  the current placed DEF by the CI check script with the functional constraints, into
  ``build/equivalence_final_placed``, and proved with ``FINAL_NETLIST`` pointing at it. The older
  ``build/ci/placed.v`` on this machine predates the current placement and is not equivalent.
