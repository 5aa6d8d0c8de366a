Release 1.4: the top grade at 1413.12 MHz
=========================================

The top grade is a new implementation of the 1.1 sources (the 1.0 RTL with
the narrow-pulse patch, ITERATIONS = 3) with clk_core constrained at 707.6 ps
(the generator's 707.654 ps rounded down) and clk_dfe at 1415.2 ps, in the 1.0
outline with the 1.0 pins and abstract. No RTL, model, bench or vector file
changes. ``make top-gds`` builds it into the flow variant ``top``
(``top/top.mk``, ``top/config.mk``, the grade rules of ``scripts/grade.mk``),
and ``signoff/pec_top.toml`` signs it off.

Budget
------

The period falls by 32.2 ps and the setup uncertainty by 0.97 ps, so every
stage loses 31.2 ps against the upper grade. The budget is 1.3's routed stage
table (sign-off's parasitics, database ``6f6f7a8488fe``) less 31.2 ps. Eleven
stages start short, by 76.9 ps in all.

The levers and expected gains below were written down and committed before
run A. Each attempt is judged on its routed stage table after the setup ECO,
and the last column is filled in from that table.

.. list-table:: Budget and levers (ps, SS)
   :header-rows: 1

   * - Stage
     - 1.3 routed
     - Budget at 707.6 ps
     - Lever
     - Expected gain
     - Run A routed
   * - coefficients
     - +18.1
     - -13.1
     - mapping at 707.6 ps, setup ECO sizing of the unpack history fan-out
     - 10 to 20
     - open
   * - phase sum
     - +20.0
     - -11.2
     - mapping, setup ECO on the u x mu to y adder
     - 12 to 22
     - open
   * - amplitude
     - +21.2
     - -10.0
     - mapping, SLVT on the amplitude Horner step
     - 15 to 25
     - open
   * - width product
     - +22.0
     - -9.2
     - mapping, setup ECO; useful skew from the width stage (+37.5) held in reserve
     - 12 to 20
     - open
   * - center move
     - +22.2
     - -9.0
     - mapping, sizing of the y to mu_out adder
     - 15 to 25
     - open
   * - phase u
     - +24.8
     - -6.4
     - mapping
     - 10 to 20
     - open
   * - phase u x mu
     - +25.0
     - -6.2
     - mapping, SLVT
     - 10 to 20
     - open
   * - phase C2 x mu
     - +27.5
     - -3.7
     - mapping
     - 10 to 20
     - open
   * - INL address
     - +27.9
     - -3.3
     - setup ECO sizing of the mu_delay drivers into the table pins
     - 3 to 10
     - open
   * - INL product
     - +28.5
     - -2.7
     - mapping
     - 5 to 15
     - open
   * - edge word with the filter
     - +29.1
     - -2.1
     - the filter's own 40 ps synthesis margin at the new period
     - 5 to 15
     - open
   * - width
     - +68.7
     - +37.5
     - none needed
     - 0
     - open
   * - INL position
     - +47.2
     - +16.0
     - none needed
     - 0
     - open

The reasons for these figures:

- Mapping at the new period moved 1.3 most. There each short stage ended 25
  to 42 ps above its budget with a synthesis target 34 ps tighter than 1.2's
  and 0.7% more area. Run A maps 31 ps tighter again (707.6 ps less 21.2 ps
  uncertainty less the 80 ps margin), so we expect smaller gains, because the
  multiplier trees are already mapped for delay and synthesis missed 1.3's
  target by 2 ps at its own estimate.
- Coefficients gained least from mapping in 1.3 (18.1 ps) and least from
  global routing to routing (5.2 ps). Its worst path in 1.3 ran from the
  unpack history registers to amplitude_c1, so the drivers of the history
  registers' fan-out are the setup ECO's first target there.
- The setup ECO (sizing and a Vt swap within the 35% cap on the routed
  database, with the changed nets routed again) is new in this grade. We
  expect 3 to 10 ps on a stage whose worst paths are few, and little on the
  multiply stages, whose failing endpoints are many.
- INL address is a register to SRAM pin path with little logic, so mapping
  does not move it. Only sizing and placement do.
- SLVT stood at 11.3% in 1.3 against the 35% cap, so Vt has room.
- Area binds the synthesis margin. The floorplan check reads the synthesized
  netlist, and 1.3 planned 0.564 of the 1.0 core against its bound of 0.57,
  about 90 um2 of room (1.2% of the netlist). If the 80 ps margin takes the
  netlist past the bound, the margin is lowered before placement and the
  setup ECO, whose area the check does not read, carries more.
- The SRAM read stages' spare time (about 395 ps, an estimate on the
  typical-only SRAM view) only reaches the stages right after a read, width
  product and INL product, because the SRAMs register their address inside.
