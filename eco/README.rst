Release 1.1 ECO
===============

Release 1.1 suppresses narrow and crossed pulses. A lane's pulse is also suppressed when its
corrected fall code minus its corrected rise code, both as 12-bit positions {slot, fine}, is below
16 fine codes (about 4.2 ps at 3686.4 Mpulse/s). Such a pulse is sent as any suppressed pulse, with
both codes 0 and its suppress bit set. Release 1.0 sends it as it is. Ports, pins, latency,
throughput and configuration do not change.

The change is made as a functional ECO on the routed 1.0 database. The 1.0 sources and flow stay
as they are, so that ``make`` keeps rebuilding the 1.0 database bit for bit.

Patches
-------

``make eco-src`` copies ``rtl/``, ``model/``, ``tb/``, ``tests/`` and ``design.json`` to
``build/eco/src`` and applies these patches in name order. The copy's ``design.json`` names the
copied files.

==================  ==========================================================================
Patch               Change
==================  ==========================================================================
``bench.patch``     testbench model with the rule, the ``+test=narrow`` run, vectors read from
                    the copy
``model.patch``     reference model with the rule, and its self-tests
``rtl.patch``       narrow filter in the lanes and the edge word register
``vectors.patch``   vector generator with the ``narrow`` case, and the vectors it changes
==================  ==========================================================================

The RTL patch has two parts:

- Each lane decides narrowness from the terms of its two INL sums, in parallel with the
  correction. Between the clamps, floor(F / 1024) - floor(R / 1024) equals floor((F - R) / 1024),
  plus one when the fall sum's fraction is below the rise sum's, so the pulse is narrow when
  F - R < 16384, or < 15360 when the fraction borrows. Each clamp case then fixes one code.
  A compare of the clamped codes after the correction missed setup by 168 ps at placement.
- The edge word register takes the 1.0 next word, reset included, cleared where the lane is narrow.
  That 1.0 word stays a named net (``code_wide``, ``suppress_wide``), so that the ECO can cut the
  changed cones there.

Layout ECO
----------

``make eco`` runs these stages. Each writes a database of its own under the flow variant ``eco1``
(``build/flow/results/asap7/pec/eco1``).

#. The patched RTL is synthesized with the 1.0 script and settings, but a setup margin of 200 ps,
   because only the filter's cone is taken from it.
#. ``scripts/eco_patch.py`` compares the new netlist with the routed 1.0 DEF by simulating both from
   equal random register, SRAM and port values. Registers whose next state differs are the 75 edge
   word registers. Their fan-in cones are copied from the new netlist, cut at registers, SRAMs,
   ports and the kept 1.0 next word, and a constant input gets a tie cell.
#. ``eco/eco_functional.tcl`` adds the cells and nets to the 1.0 database, seeds each cell at the
   mean of its placed neighbours, and legalizes with every start cell locked. Global routing runs
   incrementally, and the detailed router reroutes the new and reconnected nets.
#. ``eco/eco_fill.tcl`` refills the gaps. The flow's final report and GDS steps follow.

Nothing was repaired after routing, because sign-off's parasitics showed no setup or hold miss.
``signoff/pec_eco1.toml`` signs the result off with the 1.0 database as its frozen start. The run
record is ``runs/eco1.rst``.
