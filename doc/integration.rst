=======================
pec integration notes
=======================

``pec`` is the RF-PWM edge calculator of one transmit chain, a hard block in
ASAP7 with its own clock tree, nine SRAMs and 16 scan chains. The radio SoC
places four copies, one in each transmit chain, each between the chain's DFE
on its west edge and the chain's converter array on its east edge. The ports
and their behaviour are specified in *pec interface*, and the views handed
over are described in *pec hand-off views*. The abstract, the six timing
models and the pin order are committed under ``views/``, and ``make views``
rebuilds the GDS, the netlist and the SPEF from the routed database.

Every measured figure below is of the final routed database, which ``make``
builds at commit 491841d (``6_final.def``, sha256 ``9a59d71a9cfe``). Figures
come from five sources, each named where it is used:

- the specification and the interface document at commit 491841d (latency,
  drain, reset lengths, windows)
- the sign-off run with ``--record`` and the project's own checks that ``make
  signoff`` ran after it at commit 491841d: power, IR drop, scan chains and the
  port arcs of ``make check-models``
- the views committed at 172550e by ``make views-commit``: pin positions,
  supply straps and clock insertion
- the records committed at 57ea17e by ``make records``: the trunk report
- ``make power-corners`` at commit e33853b, on the same database with the
  activity and parasitics of that sign-off run: power at SS, TT and FF


Placement
=========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die
     - 149.094 x 107.730 um, fixed at RTL freeze, long side east-west
   * - Core
     - 144.774 x 103.410 um, 2.160 um inside every die edge
   * - West edge
     - 107 signal pins on M4: stream, clocks, resets, tx_on, test and scan
   * - East edge
     - 75 signal pins on M4: the edge word
   * - North and south edges
     - No pins
   * - Supplies
     - VDD and VSS on M9, 13 vertical straps each
   * - Signal layers
     - M1 to M7 inside the block. M8 and M9 carry its power mesh

Each signal pin is a 0.096 x 0.024 um M4 shape on the die edge, on the M4
track grid. The exact positions are in the LEF and in ``views/pec_pins.csv``,
north to south on each edge (views of 172550e).

**Abutment.** The DFE abuts the west edge and the converter array the east
edge. Their pins must face pec's at the same heights, or the top must leave a
channel on that edge for the router. The stream pins take the outer parts of
the west edge (s_axis_tdata[63:32] from y = 104.604 down to 74.940 um,
s_axis_tdata[31:0] from 32.796 down to 3.132 um), the clock, reset and
control pins its middle (y = 49.1 to 58.7 um), and the scan pins lie between
them. The edge word spans the whole
east edge, one lane to a third of it (see Edge word).

**Keep-outs.** The LEF obstructs every layer from M1 to M9 over the whole
outline. The top places no cell inside the outline and routes no wire over it,
and it meets the block on M9 only at the supply straps. No halo is needed
around the outline for the block's sake, since its cells keep 2.16 um from
every edge.

**Four copies.** Each copy sits in its own transmit chain, with the west edge
toward the DFE. A copy may be placed as drawn (R0) or flipped north to south
(MX). MX reverses the order of the pins along both edges, so the DFE and the
converter array of that chain must follow it, and it leaves the supply straps
at the same x. MY and R180 put the stream on the east edge and cannot be used.
The north and south edges carry no pins, so copies may stand in a column.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Port
     - Frequency
     - Pin (y, west edge)
     - Source
   * - clk_core
     - 1228.8 MHz
     - 53.868 um
     - Clock generator
   * - clk_dfe
     - 614.4 MHz
     - 54.828 um
     - Same generator, edge-aligned with clk_core at the ports
   * - scan_clk
     - 100 MHz
     - 52.908 um
     - Test controller, asynchronous to both

clk_core and clk_dfe must be edge-aligned at pec's ports: every rising edge of
clk_dfe coincides with a rising edge of clk_core. The block does not divide
clk_core, so the phase of clk_dfe is set outside it. Paths between the two
clocks are timed both ways with no exception, so a phase error between them
at the ports is taken straight out of those paths. When test_mode is 1,
scan_clk replaces both clocks at the root muxes (``u_clock_mux_core`` and
``u_clock_mux_dfe``) beside the clock pins.

**Insertion delay for the SoC tree.** The block's tree delivers each clock
from its port to the registers in the times below, taken from the rising
clock-tree arcs of the committed timing models (views of 172550e) at a clock
slew of 20 ps. The models carry no derate on these arcs. With the 5% late
derate the SS maximum of clk_core becomes 249.6 ps, and the trunk report
(records of 57ea17e) gives 250.3 ps for the latest clk_core pin.

.. list-table:: Insertion delay, port to registers (ps, min / max)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core (func)
     - 205.1 / 237.7
     - 157.9 / 181.7
     - 132.7 / 152.2
   * - clk_dfe (func)
     - 225.2 / 235.3
     - 174.2 / 181.6
     - 146.1 / 152.4
   * - scan_clk (shift)
     - 222.9 / 255.2
     - 171.4 / 194.9
     - 143.7 / 163.0

The trunk report (``runs/trunk_report.txt``, records of 57ea17e) gives the
delay to each regional gate and the skew of each region at SS, TT and FF. The
port registers (tx_on, stream, edge word and the chain ends) lie close to the
mean. They arrive at 245.4 to 247.5 ps (input region) and 238.6 to 240.3 ps
(output region) at SS, and at 152.0 to 156.8 ps at FF, all within 6.8 ps of
the mean.

The port budgets of the block's SDC are taken against the mean clock arrival
at its port registers, not against the clock at its port. The SoC tree must
therefore deliver clk_core and clk_dfe to pec's pins earlier than to the DFE's
launching registers and the converter array's capturing registers, by the
block's insertion at the port registers. The models express the same thing
against the pin. Timed against the clock at pec's pin, the stream needs up to
117.9 ps of hold at SS and 92.8 ps at FF, and the edge word leaves at most
426.7 ps after the edge at SS (``make check-models`` at commit 491841d).

.. list-table:: Port budgets in func (against the mean arrival at the port registers)
   :header-rows: 1
   :widths: 36 16 48

   * - Ports
     - Clock
     - External delay
   * - s_axis_tdata, s_axis_tvalid, s_axis_tuser
     - clk_dfe
     - input 40 ps min, 650 ps max
   * - s_axis_tready
     - clk_dfe
     - output 650 ps
   * - tx_on
     - clk_core
     - input 450 ps max, 0 ps min
   * - edge_code, edge_suppress
     - clk_core
     - output 370 ps
   * - Other ports
     - clk_core
     - 407 ps, half a core cycle

In ``shift`` every port has 40% of the scan period against scan_clk.

.. list-table:: Port arcs of the timing models at SS and FF, func (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Arc, worst over the ports
     - SS
     - FF
   * - Stream setup / hold
     - 18.0 / 117.9
     - -23.6 / 92.8
   * - tx_on setup / hold
     - -30.1 / 113.4
     - -39.3 / 88.8
   * - Edge word clock-to-output, latest / earliest
     - 426.7 / 331.6
     - 239.4 / 193.8
   * - s_axis_tready clock-to-output, latest / earliest
     - 502.0 / 426.2
     - 272.0 / 235.4

These are the model side of ``make check-models`` at commit 491841d, timed
with the top's 5% derate on the model, a clock slew of 20 ps, a data slew of
40 ps and a load of 5 fF. The models agree with the flat block within 0.49 ps
on every port path. They leave out the block's internal register paths, which
sign-off times on the block, and their figures near the SRAMs rest on the
SRAMs' typical-only views with a 10% derate.


Resets
======

rst_core_n and rst_dfe_n are asynchronous and active low. Each is synchronized
by two flops in its own domain, and they may be asserted and released
independently, overlapping in any way.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Minimum length of each reset
     - 4 clk_dfe cycles (8 core cycles, 6.51 ns), with both clocks running
   * - s_axis_tready during a reset
     - Low while either reset port is low or either domain is in reset
   * - s_axis_tready falls
     - As soon as either reset port falls, through one gate and not at a
       clock edge
   * - s_axis_tready rises
     - At the first clk_dfe edge after both domains have released their
       functional resets
   * - After a core reset
     - Transmit state OFF, LANE_ENABLE = 3'b111, edge_code = 0,
       edge_suppress = 3'b111
   * - Not reset
     - The width-map and INL tables

From release 1.6 on, s_axis_tready is the block's clk_dfe TREADY register ANDed
with rst_core_n and rst_dfe_n. The register can hold any value until a reset
request has passed its synchronizer (at power-up, for example), and the ports
hold TREADY low meanwhile. The register is low from the third clk_dfe edge
after a port falls at the latest, well within the minimum reset length, so
TREADY does not rise at the release. The paths from each reset port through
the gate to s_axis_tready and to the stream register are bounded by
maximum-delay constraints.

The DFE may keep offering beats during a reset, because none is accepted while
TREADY is low. pec's stream register takes a beat exactly when TVALID and the
gated TREADY are both high, and a beat taken at the last clk_dfe edge before a
port falls is handled as any other beat. The reset ports are asynchronous. At
the one clk_dfe edge whose setup or hold window a port's fall meets, TREADY
is changing, and the DFE and pec may resolve that edge differently. A beat
may then be taken by pec and offered again by the DFE, or counted as sent by
the DFE and not taken. In a DFE-only reset a beat that pec takes there is
handled as any other beat. For a core reset a sample beat at that edge is lost, and
a configuration beat there leaves its table entry with either its old or its
new word, with LANE_ENABLE at 3'b111 after the reset. The tables must be
written after power-up, with tx_on low, before the first burst. In
test_mode the synchronizers are bypassed and the reset ports act directly.
These figures are those of *pec specification*, section Resets, and *pec
interface*, sections Resets and Requests that meet.


Transmit window
===============

tx_on comes from the radio timer on clk_core and is registered at the port.
The transmit state follows it at the second core edge after tx_on changes at
the port.

- The radio timer raises tx_on 16 core cycles before the DFE offers the first
  sample beat.
- A sustained burst needs a sample beat with TVALID high in every clk_dfe
  cycle. A missing beat suppresses the five intervals whose window holds it.
- When tx_on falls the block drains for DRAIN_CYCLES = 22 + 5 * ITERATIONS
  core cycles (37 at the shipped ITERATIONS = 3), sends the words of the last
  samples and then suppressed words, and goes to OFF. In OFF the edge word is
  edge_code = 0 and edge_suppress = 3'b111, and the output clock gate is
  closed.
- tx_on rising during the drain returns to transmit without a flush.

Configuration beats are written only in OFF. At the ports this gives the
window below, where T is the first clk_core edge that samples tx_on high and
L the last one that samples it high before it falls. c0 is the clk_dfe edge
at which the beat is accepted.

.. list-table:: Configuration write window at ITERATIONS = 3
   :header-rows: 1
   :widths: 24 38 38

   * - tx_on at the port
     - Written
     - Discarded
   * - rises at T
     - c0 <= T
     - c0 >= T + 1
   * - falls after L
     - c0 >= L + 39
     - c0 <= L + 38

In general the window reopens at L + DRAIN_CYCLES + 2. A discarded beat
changes no table and no register. The figures come from *pec interface*,
sections Transmit behaviour and Requests that meet, at commit 491841d. The
testbench's transmit run checks both edges of the window (L + 38 discarded,
L + 39 written), and it passed on the final netlist of the routed database in
the sign-off run at 491841d (check ``gatesim``).


Edge word
=========

The edge word is 75 bits wide, registered in the block and driven to the
converter array on every clk_core edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bits
     - Converter
     - East edge, north to south
   * - edge_code[24k+23:24k+12]
     - 2k+1 (falling edge of lane k)
     - first in lane k's third, bit 11 first
   * - edge_code[24k+11:24k]
     - 2k (rising edge of lane k)
     - next, bit 11 first
   * - edge_suppress[k]
     - both of lane k
     - last in lane k's third

Lane 0 takes the north third of the east edge (y = 104.268 down to 72.444 um),
lane 1 the middle (69.756 to 37.932 um) and lane 2 the south (35.292 to 3.468
um), as in the views of 172550e.

Each code is a natural 12-bit position P = slot * 1024 + fine, with 1024 fine
codes in a carrier period.

.. list-table:: Slot codes
   :header-rows: 1
   :widths: 14 22 64

   * - Bits [11:10]
     - Codes
     - Meaning
   * - 2'b00
     - 0x000 to 0x3FF
     - Previous carrier slot
   * - 2'b01
     - 0x400 to 0x7FF
     - Own carrier slot of the lane
   * - 2'b10
     - 0x800 to 0xBFF
     - Next carrier slot
   * - 2'b11
     - 0xC00 to 0xFFF
     - Never produced

Corrected codes saturate at 0x000 and 0xBFF. edge_suppress[k] = 1 means no
pulse on lane k, and both of its codes are then 0x000. The codes of a valid
pulse may cross, because each converter has its own INL table. Release 1.0
sends them as they are. From release 1.1 on, a pulse whose corrected fall -
rise is below 16 codes, crossed included, is suppressed.

**Latency.** Counted from the clk_dfe edge at which the DFE launches a beat
to the clk_core edge that loads the edge word of its sample, the latency at
the shipped ITERATIONS = 3 is 33 core cycles for an even sample and 34 for an
odd one (*pec specification*, section Pipeline and latency, at commit
491841d). The specification's limit is 34 cycles at the shipped setting. Words
of consecutive intervals leave on consecutive core cycles, and the latency
does not change across gaps. ``make check-latency`` in ``make signoff`` at
commit 491841d measured 33 and 34 cycles on the RTL. The testbench's workload
run fails on any other latency, and it passed on the final netlist of the
routed database in the sign-off run at 491841d (check ``gatesim``). The
latency and the slot codes above must still be agreed with the converter
array and with the DPD alignment.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 16, chain i from scan_in[i] to scan_out[i], on the west edge
   * - Lengths
     - 544 or 545 flops on 15 chains, 71 on chain 9 (the clk_dfe registers)
   * - Flops
     - 8,239, all in chains
   * - Shift
     - test_mode = 1, scan_en = 1, scan_clk at up to 100 MHz
   * - Port timing in shift
     - 40% of the scan period at every port, against scan_clk

In shift test_mode selects scan_clk at both root muxes and bypasses the reset
synchronizers, and scan_en holds every regional clock gate open. test_mode is
static in func and must be 0 there, and scan_en must be 0. The clk_dfe
registers form a chain of their own, so no chain crosses between the two
trees. A full load takes 545 cycles, 5.45 us at 10 ns. The chain lengths are
those of the final database at commit 491841d, and the project's scan shift
simulation (``make check-postroute`` in ``make signoff``) passed through all 16
chains on it.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Supplies
     - VDD and VSS, 0.63 V at SS, 0.70 V at TT, 0.77 V at FF
   * - Supply pins
     - 13 straps for each rail on M9, 2 um wide, 10.8 um apart. VDD centres
       at x = 11.16 + 10.8 n um, from y = 2.151 to 105.579 um. VSS centres at
       x = 7.56 + 10.8 n um, from y = 2.151 to 105.760 um (n = 0 to 12)
   * - Static IR drop in the block
     - 2.77% on VDD (19.4 mV), 2.67% on VSS (18.7 mV) at TT, limit 3% per
       rail

The supply straps are those of the LEF in the views of 172550e. The IR drop
comes from the sign-off run with ``--record`` at commit 491841d (check
``ir``). It was taken with the workload's power at TT and ideal supplies at
the 13 M9 straps of each rail, and its worst nodes lie at INL tables of lane 0
(VDD) and lane 2 (VSS).

The 3% is the block's share only. The drop of the SoC's grid down to pec's
M9 straps adds to it and must be budgeted at chip level, for each of the four
copies. The top's M9 straps must land on pec's straps, at their pitch and x
positions, or the top must feed them from above.

**Power at the workload.** The figures below are the testbench's sustained
workload in func, with clk_core at 1228.8 MHz and the same activity at every
corner. We ran ``make power-corners`` at commit e33853b on the final database
of 491841d, with the activity, parasitics and port loads of the sign-off run
with ``--record`` at 491841d. At TT it gives 69.54 mW, exactly the figure of
that run's ``power`` check.

.. list-table:: Power at the workload (mW)
   :header-rows: 1
   :widths: 24 14 20 22 20

   * - Corner
     - Copies
     - Standard cells
     - SRAMs (estimate)
     - Total
   * - SS, 0.63 V, 100 C
     - 1
     - 21.4
     - 35.6
     - 57.0
   * - SS, 0.63 V, 100 C
     - 4
     - 85.7
     - 142.4
     - 228.1
   * - TT, 0.70 V, 25 C
     - 1
     - 25.9
     - 43.7
     - 69.5
   * - TT, 0.70 V, 25 C
     - 4
     - 103.4
     - 174.7
     - 278.1
   * - FF, 0.77 V, 0 C
     - 1
     - 33.9
     - 52.6
     - 86.5
   * - FF, 0.77 V, 0 C
     - 4
     - 135.8
     - 210.4
     - 346.2

FF draws the most, because nearly all of the power is dynamic and grows with
the square of the supply. Leakage is small at every corner, 1.6 mW at SS and
1.2 mW at TT and FF. For four copies the highest figure is 346.2 mW, at FF.

The SRAM figures are estimates at every corner, and so are the totals that
hold them. Each SRAM counts with its typical-only Liberty view plus the
specification's power (4 mW per 256x32, 1.5 mW per 64x28), as in sign-off.
No SRAM view exists at SS or FF, so there the SRAMs' internal and switching
power is scaled with the square of the supply (0.81 at SS, 1.21 at FF). Their
leakage stays at the typical 1.16 mW, which understates it at 100 C. The IR
drop rests on the same SRAM power, and the timing near the tables on the same
views with a 10% derate, so both are estimates as well.


Release 1.1
===========

Release 1.1 suppresses narrow and crossed pulses (*pec interface*, section Edge
word). It is a functional ECO on the routed 1.0 database, so nothing changes
at the pins:

- The abstract and the pin order are those of 1.0. Sign-off rebuilds the
  ECO's LEF and pin table and holds them equal to the committed
  ``views/pec.lef`` and ``views/pec_pins.csv``.
- Ports, pin shapes, outline, supply straps, clock tree and the placement of
  every 1.0 cell are unchanged (sign-off ``frozen``, 6 of 6 items).
- Latency (33 and 34 core cycles) and throughput (3686.4 Mpulse/s) are
  unchanged.
- The six timing models of 1.1 are committed under ``eco/views/``. Their port
  arcs stay within 0.49 ps of the flat ECO database at SS and FF
  (``make eco-views-commit``, which runs the model check first). They replace
  the 1.0 models in ``views/``.
- The edge word differs only for a valid pulse whose corrected fall lies less
  than 16 codes after its corrected rise. 1.1 sends it with both codes 0 and
  its suppress bit at 1, where 1.0 sends the codes.

``make eco`` rebuilds the 1.1 database from the 1.0 one (see
``eco/README.rst``), and ``make eco-views`` its GDS, netlist, SPEF and
models. The figures of 1.1 below are from its sign-off run with ``--record``
at commit c307a34 (``runs/eco1_signoff_excerpt.txt``) and from ``make
power-corners`` on the same database and run.

.. list-table:: Release 1.1 against 1.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - Worst setup at SS (reset port maximum delay)
     - +8.4 ps
     - +7.6 ps
   * - Worst hold (func and shift, FF)
     - +9.7 ps
     - +9.7 ps
   * - Static IR drop, worst rail
     - 2.77%
     - 2.77%
   * - Cells placed
     - 45,216
     - 46,664
   * - Power at the workload, SS, one copy (estimate)
     - 57.0 mW
     - 57.3 mW
   * - Power at the workload, TT, one copy (estimate)
     - 69.5 mW
     - 69.8 mW
   * - Power at the workload, FF, one copy (estimate)
     - 86.5 mW
     - 86.8 mW
   * - Power at the workload, FF, four copies (estimate)
     - 346.2 mW
     - 347.3 mW

The 1.1 power figures hold the SRAMs in the same way as the 1.0 figures, so
they are estimates too. The standard cells of the patch add 0.2 to 0.4 mW a
copy.

Release 1.2, the fast grade
===========================

The fast grade runs clk_core at 1290.24 MHz (775.0 ps) and clk_dfe at
645.12 MHz (1550.0 ps), for 3870.72 Mpulse/s. It is a new layout of the 1.1
function in the 1.0 outline, so nothing changes at the pins:

- The abstract and the pin order are those of 1.0. Sign-off rebuilds the
  grade's LEF and pin table and holds them equal to the committed
  ``views/pec.lef`` and ``views/pec_pins.csv``, and its ``frozen`` check
  holds ports, pins, pin order and outline to the 1.0 database. Cells,
  wiring and the grid below M9 are new.
- The six timing models of the grade are committed under ``fast/views/``.
  Their port arcs stay within 0.52 ps of the flat database at SS and FF
  (``make fast-views-commit``). ``make fast-views`` rebuilds the GDS, netlist,
  SPEF and the grade's constraints under the 1.0 file names.
- Latency is 33 and 34 core cycles, as in 1.1, which is 25.6 and 26.4 ns.

The SoC supplies both clocks edge-aligned as before. The DFE, radio timer and
converter array keep their budgets in picoseconds (650, 450 and 370 ps). The
test ports and the resets get half the new core cycle, 387.5 ps. The port
registers arrive at 257.9 to 262.1 ps at SS and 160.0 to 169.1 ps at FF, all
within 6.5 ps of the mean (``runs/fast/trunk_report.txt``), so the SoC tree
must deliver the clocks to the grade's pins about 15 ps earlier at SS than to
the 1.0 pins.

.. list-table:: Port arcs of the fast grade's timing models, func (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Arc, worst over the ports
     - SS
     - FF
   * - Stream setup / hold
     - -28.9 / 103.9
     - -46.4 / 86.0
   * - tx_on setup / hold
     - -22.2 / 102.3
     - -35.1 / 84.5
   * - Edge word clock-to-output, latest / earliest
     - 431.7 / 378.7
     - 243.6 / 206.9
   * - s_axis_tready clock-to-output, latest / earliest
     - 445.2 / 378.5
     - 251.8 / 219.6

The figures of the grade below are from its sign-off run with ``--record`` at
commit 42c7f23 (``runs/fast/signoff_excerpt.txt``) and from ``make
fast-power-corners`` on the same database and run. The SRAM powers are the
specification's, scaled with the clock (4.2 and 1.575 mW), so the power
figures are estimates as in 1.0.

.. list-table:: Fast grade against 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.2 fast grade
   * - Worst setup at SS
     - +7.6 ps
     - +13.7 ps
   * - Worst hold (func and shift, FF)
     - +9.7 ps
     - +9.8 ps
   * - Static IR drop, worst rail
     - 2.77%
     - 1.53%
   * - Cells placed
     - 46,664
     - 45,600
   * - Power at the workload, SS, one copy (estimate)
     - 57.3 mW
     - 59.8 mW
   * - Power at the workload, TT, one copy (estimate)
     - 69.8 mW
     - 72.8 mW
   * - Power at the workload, FF, one copy (estimate)
     - 86.8 mW
     - 90.6 mW
   * - Power at the workload, FF, four copies (estimate)
     - 347.3 mW
     - 362.3 mW

Release 1.3, the upper grade
============================

The upper grade runs clk_core at 1351.68 MHz (739.8 ps) and clk_dfe at
675.84 MHz (1479.6 ps), for 4055.04 Mpulse/s. Like the fast grade it is a new
layout of the 1.1 function in the 1.0 outline, so nothing changes at the pins:

- The abstract and the pin order are those of 1.0. Sign-off rebuilds the
  grade's LEF and pin table and holds them equal to the committed
  ``views/pec.lef`` and ``views/pec_pins.csv``, and its ``frozen`` check
  holds ports, pins, pin order and outline to the 1.0 database. Cells and
  wiring are new, and the grid below M9 is that of the fast grade.
- The six timing models of the grade are committed under ``upper/views/``.
  Their port arcs stay within 0.49 ps of the flat database at SS and FF (the
  model check of ``make upper-checks``). ``make upper-views`` rebuilds the
  GDS, netlist, SPEF and the grade's constraints under the 1.0 file names.
- Latency is 33 and 34 core cycles, as in 1.1, which is 24.4 and 25.2 ns.

The SoC supplies both clocks edge-aligned as before, at the grade's
frequencies. The DFE, radio timer and converter array keep their budgets in
picoseconds (650, 450 and 370 ps), and the test ports and the resets get half
the new core cycle, 369.9 ps. Every functional budget counts from the
domain's mean clock arrival at the port registers, and the reset ports' bound
ends one period after that arrival (``constraints/pec_upper_func.sdc``). Shift
keeps ``constraints/pec_shift.sdc``.

In the sign-off run of 528911b (check ``clocks``) that mean arrival is
212.2 ps for clk_core and 229.6 ps for clk_dfe at SS. In their own sign-off
runs the 1.0 block has 220.2 and 230.1 ps, and the fast grade 235.0 and 245.3 ps. The
SoC tree must therefore deliver clk_core to the grade's pins about 8 ps later
at SS than to the 1.0 pins and about 23 ps later than to the fast grade's.
clk_dfe arrives within 1 ps of its 1.0 timing. In the trunk report
(``runs/upper/trunk_report.txt``) the input and output regions, which hold the
stream, tx_on and edge word registers, arrive at 242.1 to 244.9 ps and 237.7
to 239.2 ps at SS, and at 146.9 to 149.6 ps and 153.0 to 155.4 ps at FF. With
the chain ends included, every port register lies within 12.2 ps of the mean
at SS and 6.9 ps at FF.

.. list-table:: Port arcs of the upper grade's timing models, func (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Arc, worst over the ports
     - SS
     - FF
   * - Stream setup / hold
     - -26.9 / 104.8
     - -42.2 / 83.0
   * - tx_on setup / hold
     - -29.4 / 110.6
     - -36.0 / 85.0
   * - Edge word clock-to-output, latest / earliest
     - 403.0 / 348.6
     - 229.0 / 197.9
   * - s_axis_tready clock-to-output, latest / earliest
     - 480.1 / 416.3
     - 263.8 / 229.9

These are the model side of the model check of ``make upper-checks``, timed as
described for 1.0 above.

The figures of the grade below are from its sign-off run with ``--record`` at
commit 528911b (``runs/upper/signoff_excerpt.txt``) and from ``make
upper-power-corners`` on the same database, with the activity and parasitics
of that run. At TT it gives 76.8 mW, the figure of the run's ``power`` check.
The SRAM powers are the specification's, scaled with the clock (4.4 and
1.65 mW), so the power figures are estimates as in 1.0.

.. list-table:: Upper grade against the fast grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 fast grade
     - 1.3 upper grade
   * - Worst setup at SS
     - +13.7 ps
     - +18.1 ps
   * - Worst hold (func and shift, FF)
     - +9.8 ps
     - +9.7 ps
   * - Static IR drop, worst rail
     - 1.53%
     - 1.59%
   * - Cells placed
     - 45,600
     - 45,515
   * - Power at the workload, SS, one copy (estimate)
     - 59.8 mW
     - 63.2 mW
   * - Power at the workload, TT, one copy (estimate)
     - 72.8 mW
     - 76.8 mW
   * - Power at the workload, FF, one copy (estimate)
     - 90.6 mW
     - 95.7 mW
   * - Power at the workload, FF, four copies (estimate)
     - 362.3 mW
     - 382.7 mW

Four copies of the upper grade draw 252.7 mW at SS, 307.2 mW at TT and
382.7 mW at FF, of which the SRAMs take 156.2, 191.7 and 231.0 mW. The IR drop
of 1.59% is the block's share, as in 1.0, and the SoC's drop down to the M9
straps adds to it for each copy.

Release 1.4, the top grade
==========================

The top grade runs clk_core at 1413.12 MHz and clk_dfe at 706.56 MHz, for
4239.36 Mpulse/s. Both clocks are constrained slightly fast, at 707.6 ps and
1415.2 ps, the generator's 707.654 ps rounded down to 0.1 ps. Like the other
speed grades it is a new layout of the 1.1 function in the 1.0 outline, so
nothing changes at the pins:

- The abstract and the pin order are those of 1.0. Sign-off rebuilds the
  grade's LEF and pin table and holds them equal to the committed
  ``views/pec.lef`` and ``views/pec_pins.csv``, and its ``frozen`` check
  holds ports, pins, pin order and outline to the 1.0 database. Cells and
  wiring are new, and the grid below M9 is that of the fast grade.
- The six timing models of the grade are committed under ``top/views/``.
  Their port arcs stay within 0.63 ps of the flat database at SS and FF (the
  model check of ``make top-checks`` at 0c0c2d3). ``make top-views`` rebuilds
  the GDS, netlist, SPEF and the grade's constraints under the 1.0 file
  names.
- Latency is 33 and 34 core cycles, as in 1.1, which is 23.4 and 24.1 ns.

The SoC supplies both clocks edge-aligned as before, at the grade's
frequencies. The DFE, radio timer and converter array keep their budgets in
picoseconds (650, 450 and 370 ps), and the test ports and the resets get half
the constrained core cycle, 353.8 ps. Every functional budget counts from the
domain's mean clock arrival at the port registers, and the reset ports' bound
ends one period after that arrival (``constraints/pec_top_func.sdc``). Shift
keeps ``constraints/pec_shift.sdc``.

.. list-table:: Mean clock arrival at the port registers, func (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core (106 port registers)
     - 211.2
     - 161.8
     - 136.0
   * - clk_dfe (67 port registers)
     - 214.9
     - 159.7
     - 129.3

These are the means of the sign-off run of 0c0c2d3 (check ``clocks``). At
SS the upper grade has 212.2 and 229.6 ps and the 1.0 block 220.2 and
230.1 ps in their own sign-off runs. The SoC tree must therefore deliver
clk_core to the grade's pins about 1 ps later at SS than to the upper grade's
pins and about 9 ps later than to the 1.0 pins, and clk_dfe about 15 ps later
than to either. In the same run every clk_core port register lies within
8.3 ps of the mean at SS and 6.0 ps at FF, and every clk_dfe port register
within 2.0 ps. In the trunk report (``runs/top/trunk_report.txt``) the input
and output regions arrive at 235.2 to 238.5 ps and 234.6 to 236.3 ps at SS,
and at 146.8 to 149.6 ps and 150.8 to 153.2 ps at FF, with the 5% late
derate.

.. list-table:: Port arcs of the top grade's timing models, func (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Arc, worst over the ports
     - SS
     - FF
   * - Stream setup / hold
     - -52.2 / 118.8
     - -48.9 / 80.8
   * - tx_on setup / hold
     - -31.1 / 108.6
     - -39.0 / 80.5
   * - Edge word clock-to-output, latest / earliest
     - 387.2 / 342.8
     - 232.7 / 194.8
   * - s_axis_tready clock-to-output, latest / earliest
     - 416.6 / 350.6
     - 222.2 / 192.3

These are the model side of the model check of ``make top-checks`` at
0c0c2d3, timed as described for 1.0 above. Inside the block the edge word
keeps 316.4 ps at SS for clock-to-output and the wire to the east pins
(707.6 ps less the 370 ps budget and 21.2 ps of uncertainty). Its worst port
path (``edge_code[47]``) leaves 134.1 ps of that as slack, and the reset
ports' worst path has 155.7 ps, in the sign-off timing of 0c0c2d3
(``runs/top/timing_func_SS_setup.txt``).

The figures of the grade below are from its sign-off run with ``--record`` at
commit 0c0c2d3 (``runs/top/signoff_excerpt.txt``, database 3801f3c3fd6f)
and from ``make top-power-corners`` on the same database, with the activity
and parasitics of that run. At TT it gives 80.3 mW, the figure of the run's
``power`` check. The SRAM powers are the specification's, scaled with the
clock (4.6 and 1.725 mW), so the power figures are estimates as in 1.0.

.. list-table:: Top grade against the upper grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3 upper grade
     - 1.4 top grade
   * - Worst setup at SS
     - +18.1 ps
     - +20.8 ps
   * - Worst hold (func and shift, FF)
     - +9.7 ps
     - +9.1 ps
   * - Static IR drop, worst rail
     - 1.59%
     - 1.67%
   * - Cells placed
     - 45,515
     - 45,239
   * - Power at the workload, SS, one copy (estimate)
     - 63.2 mW
     - 66.2 mW
   * - Power at the workload, TT, one copy (estimate)
     - 76.8 mW
     - 80.3 mW
   * - Power at the workload, FF, one copy (estimate)
     - 95.7 mW
     - 100.0 mW
   * - Power at the workload, FF, four copies (estimate)
     - 382.7 mW
     - 400.1 mW

Four copies of the top grade draw 264.7 mW at SS, 321.2 mW at TT and
400.1 mW at FF, of which the SRAMs take 163.1, 200.2 and 241.3 mW. These are
four times the unrounded figures of one copy (66.18, 80.30 and 100.03 mW).
The IR drop of 1.67% is the block's share, as in 1.0, and the SoC's drop down
to the M9 straps adds to it for each copy.

Release 1.5, the peak grade
===========================

The peak grade runs clk_core at 1474.56 MHz and clk_dfe at 737.28 MHz, for
4423.68 Mpulse/s. Both clocks are constrained slightly fast, at 678.1 ps and
1356.2 ps, the generator's 678.168 ps rounded down to 0.1 ps. Like the other
speed grades it is a new layout of the 1.1 function in the 1.0 outline, so
nothing changes at the pins:

- The abstract and the pin order are those of 1.0. Sign-off rebuilds the
  grade's LEF and pin table and holds them equal to the committed
  ``views/pec.lef`` and ``views/pec_pins.csv``, and its ``frozen`` check
  holds ports, pins, pin order and outline to the 1.0 database. Cells and
  wiring are new, and the grid below M9 is that of the fast grade.
- The six timing models of the grade are committed under ``peak/views/``.
  Their port arcs stay within 0.46 ps of the flat database at SS and FF (the
  model check of ``make peak-checks`` on database 5e7bd3ce29c2). ``make
  peak-views`` rebuilds the GDS, netlist, SPEF and the grade's constraints
  under the 1.0 file names; its ``pec_func.sdc`` is the grade's file with
  the grades' common part written in.
- Latency is 33 and 34 core cycles, as in 1.1, which is 22.4 and 23.1 ns.

The SoC supplies both clocks edge-aligned as before, at the grade's
frequencies. The DFE, radio timer and converter array keep their budgets in
picoseconds (650, 450 and 370 ps), and the test ports and the resets get half
the constrained core cycle, 339.05 ps. Every functional budget counts from the
domain's mean clock arrival at the port registers, and the reset ports' bound
ends one period after that arrival (``constraints/pec_peak_func.sdc`` with
``constraints/pec_grade_func.sdc``). Shift keeps ``constraints/pec_shift.sdc``.

.. list-table:: Mean clock arrival at the port registers, func (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core (106 port registers)
     - 219.6
     - 168.1
     - 141.2
   * - clk_dfe (67 port registers)
     - 234.0
     - 180.0
     - 150.9

These are the means of the sign-off run of 8fab0c6 (check ``clocks``). At SS
the top grade has 211.2 and 214.9 ps in its own sign-off run. The SoC tree
must therefore deliver clk_core to the grade's pins about 8 ps later at SS
than to the top grade's pins, and clk_dfe about 19 ps later. In the same run
every clk_core port register lies within 10.4 ps of the mean at SS and 5.9 ps
at FF, and every clk_dfe port register within 1.6 ps.

.. list-table:: Port arcs of the peak grade's timing models, func (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Arc, worst over the ports
     - SS
     - FF
   * - Stream setup / hold
     - -18.6 / 112.0
     - -53.9 / 81.6
   * - tx_on setup / hold
     - -60.4 / 133.7
     - -56.3 / 98.0
   * - Edge word clock-to-output, latest / earliest
     - 402.4 / 339.3
     - 233.2 / 197.5
   * - s_axis_tready clock-to-output, latest / earliest
     - 492.1 / 436.9
     - 273.1 / 239.0

These are the model side of the model check of ``make peak-checks``, timed as
described for 1.0 above. Inside the block the edge word keeps 287.75 ps at SS
for clock-to-output and the wire to the east pins (678.1 ps less the 370 ps
budget and 20.35 ps of uncertainty). Its worst port path (``edge_code[45]``)
leaves 118.8 ps of that as slack, tx_on keeps 30.1 ps of its 207.75 ps, and
the reset ports' worst path has 135.2 ps, in the sign-off timing of 8fab0c6
(``runs/peak/timing_func_SS_setup.txt``).

The figures of the grade below are from its sign-off run with ``--record`` at
commit 8fab0c6 (``runs/peak/signoff_excerpt.txt``, database 5e7bd3ce29c2)
and from ``make peak-power-corners`` on the same database, with the activity
and parasitics of that run. At TT it gives 84.3 mW, the figure of the run's
``power`` check. The SRAM powers are the specification's, scaled with the
clock (4.8 and 1.8 mW), so the power figures are estimates as in 1.0.

.. list-table:: Peak grade against the top grade
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4 top grade
     - 1.5 peak grade
   * - Worst setup at SS
     - +20.8 ps
     - +19.8 ps
   * - Worst hold (func and shift, FF)
     - +9.1 ps
     - +8.6 ps
   * - Static IR drop, worst rail (sign-off)
     - 1.67%
     - 1.74%
   * - Cells placed
     - 45,239
     - 45,620
   * - Power at the workload, SS, one copy (estimate)
     - 66.2 mW
     - 69.8 mW
   * - Power at the workload, TT, one copy (estimate)
     - 80.3 mW
     - 84.3 mW
   * - Power at the workload, FF, one copy (estimate)
     - 100.0 mW
     - 105.1 mW
   * - Power at the workload, FF, four copies (estimate)
     - 400.1 mW
     - 420.5 mW

Four copies of the peak grade draw 279.3 mW at SS, 337.4 mW at TT and
420.5 mW at FF, of which the SRAMs take 170.0, 208.7 and 251.6 mW. These are
four times the unrounded figures of one copy (69.81, 84.35 and 105.13 mW).
The IR drop of 1.74% is the block's share, as in 1.0, and the SoC's drop
down to the M9 straps adds to it for each copy.


Release 1.6
===========

Release 1.6 holds s_axis_tready low while either reset port is low (see
Resets above). It is an ECO of one gate on the 1.1 database and on each
speed grade's, so the SoC places the 1.6 database of the grade it runs.
Pins, pin order, outline and abstract are those of 1.0, and the clock trees,
placement and budgets are those of each start.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Grade
     - Timing models
     - s_axis_tready clock-to-output, SS, latest / earliest (ps)
     - s_axis_tready clock-to-output, FF, latest / earliest (ps)
   * - base
     - ``eco/ready/views/ready``
     - 563.8 / 461.5
     - 300.3 / 252.0
   * - fast
     - ``eco/ready/views/fast_ready``
     - 523.8 / 427.4
     - 278.6 / 242.8
   * - upper
     - ``eco/ready/views/upper_ready``
     - 526.7 / 443.1
     - 286.7 / 241.3
   * - top
     - ``eco/ready/views/top_ready``
     - 480.8 / 388.4
     - 251.8 / 209.6
   * - peak
     - ``eco/ready/views/peak_ready``
     - 559.0 / 487.7
     - 303.0 / 257.2

The clock-to-output figures are the model side of each database's model
check (``make NAME-check-models``, records of commit 03cb369), under the same
conditions as for 1.0. The arc now passes the gate, which adds about 60 ps at
SS in the base grade against 1.0's 502.0 ps. The models also carry
combinational arcs from rst_core_n and rst_dfe_n to s_axis_tready. The model
check compares the clocked port arcs only, so these two are not compared with
the flat database.

The paths from either reset port through the gate to s_axis_tready and to the
stream register are bounded by one clk_dfe period, with the ports' input and
output delays inside it (``constraints/pec_ready_func.sdc``). In the grades
the period counts from clk_dfe's mean arrival, as their reset bounds do. At
SS the port path keeps +170.0, +337.5, +300.7, +238.2 and +224.5 ps in the
base, fast, upper, top and peak grades. The SoC's timing of the reset ports
does not change: they stay asynchronous, and the DFE must not count on the
handshake at the one clk_dfe edge that a port's fall meets within its setup
or hold window.
