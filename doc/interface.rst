=============
pec interface
=============

``pec`` receives polar samples and configuration beats from the DFE on one
64-bit AXI4-Stream port clocked by clk_dfe, and sends one 75-bit edge word to
the converter array on every clk_core edge. Transmit is switched by tx_on from
the radio timer. This document gives everything that can be seen at the ports
and registers. The arithmetic behind the edge word is given in *pec
specification*, section Arithmetic.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Core clock, 813.8 ps (775.0 ps in the fast grade, 739.8 ps in the
       upper grade, 707.6 ps in the top grade, 678.1 ps in the peak grade).
   * - clk_dfe
     - in
     - 1
     -
     - Stream clock, 1627.6 ps (1550.0 ps in the fast grade, 1479.6 ps in
       the upper grade, 1415.2 ps in the top grade, 1356.2 ps in the peak
       grade). Its rising edges
       coincide with every second rising edge of clk_core.
   * - scan_clk
     - in
     - 1
     -
     - Scan clock, 10 ns, asynchronous to both.
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low.
   * - rst_dfe_n
     - in
     - 1
     - async
     - Stream reset, active low.
   * - test_mode
     - in
     - 1
     - static
     - Selects scan_clk for both clocks and bypasses the reset synchronizers.
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan shift. Holds every regional clock gate open.
   * - scan_in
     - in
     - 16
     - scan_clk
     - Scan chain inputs. Unread in the RTL, connected when the chains are
       stitched after placement.
   * - scan_out
     - out
     - 16
     - scan_clk
     - Scan chain outputs. Tied to 0 in the RTL.
   * - s_axis_tdata
     - in
     - 64
     - clk_dfe
     - Beat data.
   * - s_axis_tvalid
     - in
     - 1
     - clk_dfe
     - Beat valid.
   * - s_axis_tuser
     - in
     - 1
     - clk_dfe
     - 1 marks a configuration beat, 0 a sample beat.
   * - s_axis_tready
     - out
     - 1
     - clk_dfe
     - Ready. A register ANDed with both reset ports (see Resets).
   * - tx_on
     - in
     - 1
     - clk_core
     - Transmit on, registered at the port.
   * - edge_code
     - out
     - 72
     - clk_core
     - Six edge codes, driven by a register.
   * - edge_suppress
     - out
     - 3
     - clk_core
     - Pulse suppress per lane, driven by a register.

The parameter ITERATIONS (default 3, legal 1 to 3) sets the number of
center-move iterations and with it the latency.


Stream beats
============

A beat is transferred at a rising clk_dfe edge at which s_axis_tvalid and
s_axis_tready are both high.

Sample beat
-----------

A sample beat (TUSER = 0) carries two consecutive samples.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [31:0]
     - Sample 2m, the earlier one.
   * - [63:32]
     - Sample 2m+1.

Each sample word holds the amplitude A in bits [15:0] (unsigned, 0xFFFF is
about full scale) and the phase p in bits [31:16] (unsigned modular, 0x10000
is 2 pi).

Configuration beat
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:60]
     - Target. 0 register, 1 width-map table (all three lane copies at once),
       2 to 7 INL table of converter 0 to 5 (converter = target - 2), 8 to 15
       no effect.
   * - [59:40]
     - Reserved, ignored.
   * - [39:32]
     - Address. Register number, width-map index 0 to 255, or INL index 0 to
       63 in bits [37:32] (bits [39:38] are ignored for INL).
   * - [31:0]
     - Data.

Lane k drives converter 2k with its rising edge and converter 2k+1 with its
falling edge.

.. list-table:: Registers (target 0)
   :header-rows: 1
   :widths: 12 20 14 54

   * - Address
     - Name
     - Reset
     - Data
   * - 0x00
     - LANE_ENABLE
     - 3'b111
     - [2:0] enable of lane 2 to 0. [31:3] ignored.

A write to any other register address has no effect. A disabled lane sends
codes 0 with its suppress bit at 1, and its clock gate stays closed in
transmit. The registers cannot be read back. The tables are verified through
the edge words.

.. list-table:: Table entries
   :header-rows: 1
   :widths: 24 20 56

   * - Table
     - Bits
     - Field
   * - Width map (256 x 32)
     - [15:0]
     - Value V, unsigned, width in fine codes with 6 fractional bits (U10.6).
   * -
     - [31:16]
     - Slope S, signed 16-bit, same units, increment across the whole
       segment.
   * - INL (64 x 28)
     - [15:0]
     - Value Vi, signed 16-bit, correction in fine codes with 6 fractional
       bits (S9.6).
   * -
     - [27:16]
     - Slope Si, signed 12-bit, same units, increment across the whole
       segment.
   * -
     - [31:28]
     - Ignored.

The tables have no reset value. They must be written before the first burst
after power-up.


Edge word
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - edge_code[24k+11:24k]
     - Corrected rising edge of lane k (converter 2k).
   * - edge_code[24k+23:24k+12]
     - Corrected falling edge of lane k (converter 2k+1).
   * - edge_suppress[k]
     - 1 when lane k's pulse is suppressed.

Each edge code is a natural 12-bit position P = slot*1024 + fine, where the
carrier period is 1024 fine codes and slot counts carrier slots from the slot
before the lane's own.

.. list-table:: Slot codes
   :header-rows: 1
   :widths: 14 14 18 54

   * - Slot
     - Bits [11:10]
     - Codes
     - Meaning
   * - 0
     - 2'b00
     - 0x000 to 0x3FF
     - Previous carrier slot.
   * - 1
     - 2'b01
     - 0x400 to 0x7FF
     - Own carrier slot. Fine 100 is 0x464.
   * - 2
     - 2'b10
     - 0x800 to 0xBFF
     - Next carrier slot. A center of exactly 1.0 on lane 2 is 0x800.
   * - 3
     - 2'b11
     - 0xC00 to 0xFFF
     - Never produced.

Corrected codes saturate at 0x000 and 0xBFF. A suppressed lane sends 0x000 for
both codes with its suppress bit at 1. Corrected codes of a valid pulse may
cross (fall not later than rise), because the two converters have different
INL tables.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Corrected fall - rise
     - Edge word of a valid pulse
   * - 16 codes or more
     - Both releases send the corrected codes, suppress bit 0.
   * - Below 16 codes, crossed included
     - Release 1.1 sends 0x000 for both codes with the suppress bit at 1.
       Release 1.0 sends the corrected codes, suppress bit 0.

The difference is taken on the 12-bit positions, slot bits included, so a
rise at 0x3F8 and a fall at 0x408 are 16 codes apart. The other suppression
causes are decided before the correction, as in release 1.0.


Stream protocol
===============

* s_axis_tready is low while either reset port is low or either clock domain
  is in reset (see Resets), and high otherwise. It does not depend on TVALID,
  TUSER, the transmit state or the beat type, so the stream is never stalled
  outside reset.
* The history takes two entries in every clk_dfe cycle. A sample of a sample
  beat enters as valid when the transmit state is ON in the core cycle before
  the edge at which it enters the history (c1 and c2 in *pec specification*,
  section Pipeline and latency). A cycle with TVALID low, a configuration
  beat, or a sample beat outside ON gives two invalid entries.
* A sustained burst therefore needs a sample beat with TVALID high in every
  clk_dfe cycle.
* A configuration beat is decoded one core cycle after acceptance and written
  only if the transmit state is OFF at that moment. Otherwise it is discarded
  without effect.


Transmit behaviour
==================

tx_on is registered at the port, and the transmit state follows it one core
edge later, so the state changes at the second core edge after tx_on changes
at the port.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - Entered
     - Output
   * - OFF
     - After reset, and at the end of DRAIN, unless the registered tx_on is
       1 then, which takes it to ON.
     - edge_code = 0, edge_suppress = 3'b111. The output gate is closed.
   * - ON
     - From OFF or DRAIN when the registered tx_on is 1 and the core is out
       of reset.
     - One edge word per core cycle.
   * - DRAIN
     - From ON when the registered tx_on is 0. Lasts DRAIN_CYCLES = 22 +
       5*ITERATIONS core cycles (37 at ITERATIONS = 3).
     - The words of samples that entered in ON, then suppressed words.

* Samples enter the history as valid only in ON. In DRAIN the pipeline empties
  and the last words written before OFF are suppressed, so the output in OFF
  shows code 0 and suppress 111 without a step.
* tx_on rising during DRAIN returns the state to ON without a flush.
* The radio timer raises tx_on 16 core cycles before the first sample beat is
  offered.
* LANE_ENABLE and the tables are static while the state is not OFF, because
  configuration beats are only written in OFF.


Validity of intervals
=====================

The history advances by one entry every core cycle, and each entry carries a
valid bit. Interval n (samples n-1 to n+2) is valid only when all four entries
are valid, and they are then consecutive samples. Every other interval is
suppressed on all lanes.

* In a burst of B back-to-back sample beats (samples 0 to 2B-1), intervals 1
  to 2B-3 are valid. Interval 0 and the last two intervals are suppressed.
* A missing beat (samples 2m and 2m+1) suppresses the five intervals 2m-2 to
  2m+2, whose windows hold a missing sample.
* Latency does not change across gaps, burst ends or suppressed intervals.


Latency and output timing
=========================

Let c0 be the clk_dfe edge at which the beat holding sample n is accepted.
The edge word of interval n is loaded at the clk_core edge

* c0 + 16 + 5*ITERATIONS for even n (c0 + 31 at ITERATIONS = 3),
* c0 + 17 + 5*ITERATIONS for odd n (c0 + 32 at ITERATIONS = 3).

Counted from the clk_dfe edge at which the DFE launches the beat (two core
cycles before c0), the latency at the shipped setting of three iterations is
33 core cycles for even and 34 for odd samples (28 and 29 at two iterations).
That is 26.9 and 27.7 ns at 1228.8 MHz, 25.6 and 26.4 ns in the fast grade
at 1290.24 MHz, 24.4 and 25.2 ns in the upper grade at 1351.68 MHz, 23.4
and 24.1 ns in the top grade at 1413.12 MHz, and 22.4 and 23.1 ns in the peak
grade at 1474.56 MHz. Words of consecutive intervals leave on consecutive
core cycles, so the block sends 3686.4 Mpulse/s, 3870.72 Mpulse/s in the fast
grade, 4055.04 Mpulse/s in the upper grade, 4239.36 Mpulse/s in the top grade
and 4423.68 Mpulse/s in the peak grade. The top grade's constraints use
707.6 ps and the peak grade's 678.1 ps, the generator's 707.654 and
678.168 ps rounded down to 0.1 ps. The edge word changes
only at clk_core edges and holds for the whole cycle.


Requests that meet
==================

Configuration against tx_on
---------------------------

A configuration beat is written when the transmit state is OFF in the core
cycle before its decode edge (c1). At the port this gives the window below.
T is the first clk_core edge that samples tx_on high, and L is the last
clk_core edge that samples it high before it falls. The figures in the table
are for the shipped setting of ITERATIONS = 3 (DRAIN_CYCLES = 37). The
transmit run of the testbench places beats on both sides of each edge of the
window to check both outcomes.

.. list-table:: Configuration write window
   :header-rows: 1
   :widths: 20 34 46

   * - tx_on at the port
     - Acceptance edge c0 of the beat
     - Outcome
   * - rises at T
     - c0 <= T: written; c0 >= T + 1: discarded
     - A beat accepted at T is written at T + 3 with the state already ON.
       This is harmless, because no valid sample reaches a table read
       before T + 16.
   * - falls after L
     - c0 <= L + 38: discarded; c0 >= L + 39: written
     - The state is DRAIN after L + 2 and OFF after L + 39. A discarded
       beat changes no table and no register.

In general the falling window opens at L + DRAIN_CYCLES + 2.

Other cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Table write against a table read
     - Cannot meet. Writes are decoded only in OFF and complete within a few
       core cycles. Reads matter only for valid intervals, and the first
       valid interval reaches a table read more than 15 core cycles after the
       state becomes ON.
   * - Two writes to one entry or register
     - The later beat wins. Beats arrive at most one per clk_dfe cycle and
       writes take effect in beat order.
   * - One width-map beat
     - All three lane copies are written in the same core cycle with the same
       address and data, so they stay identical.
   * - INL beat
     - Only the addressed converter's table is written.
   * - Beat offered during either reset
     - Not accepted, because TREADY is low while either reset port is low and
       until both functional resets have been released.
   * - Beat accepted at the last clk_dfe edge before a reset port falls
     - Handled as any other beat. In a core reset a sample beat is then lost
       with every sample in the pipeline.
   * - Beat offered at the clk_dfe edge whose setup or hold window a reset
       port's fall meets
     - TREADY is changing at that edge, and the DFE and pec may resolve it
       differently. The beat may be taken by pec and offered again by the
       DFE, or counted as sent by the DFE and not taken. In a DFE-only
       reset a beat that pec takes there is handled as any other beat.
   * - Configuration beat at that edge for a core reset
     - The order is free. The table entry holds either its old or its new
       word. LANE_ENABLE is 3'b111 after the reset in either case.
   * - Sample beat at that edge for a core reset
     - Lost. The core reset clears the history valid bits.
   * - Stream gap during ON
     - Invalid entries. Intervals whose window holds a missing sample are
       suppressed, and the latency of the others is unchanged.
   * - First beat after a reset ends
     - Accepted at the first clk_dfe edge with TREADY high and handled by the
       transmit state at its decode. With tx_on low after a core reset the
       state is OFF. With tx_on held high through a core reset the state is
       ON before the first beat can be accepted.


Resets
======

Both resets are asynchronous and active low, and each is synchronized in its
own domain. The minimum length of each is 4 clk_dfe cycles (8 core cycles).
The two may overlap in any way. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - Kept
   * - Core only
     - State OFF, LANE_ENABLE = 3'b111, edge_code = 0, edge_suppress =
       3'b111, history invalid, TREADY low.
     - Tables. The clk_dfe side keeps running.
   * - DFE only
     - Stream register invalid, TREADY low, no configuration beat
       accepted. The history fills with invalid entries, so the lanes
       suppress once the pipeline has passed them.
     - Transmit state, drain counter, LANE_ENABLE, tables.
   * - Both
     - As core only, and the stream register invalid.
     - Tables.

No port accepts a transfer while the logic behind it is in reset.

* s_axis_tready is a clk_dfe register ANDed in one gate with rst_core_n and
  rst_dfe_n. It falls through the gate as soon as either reset port falls,
  not at a clock edge, and stays low while either port is low.
* The register is low from the third clk_dfe edge after a port falls at the
  latest, well before the port can be released, so TREADY does not rise at
  the release. It rises at the first clk_dfe edge after both domains have
  released their functional resets.
* The stream register takes a beat at a clk_dfe edge exactly when TVALID and
  the gated TREADY are both high there, so pec and the DFE see the same
  handshake. The reset ports are asynchronous, and at the one clk_dfe edge
  whose setup or hold window a port's fall meets, the two may resolve the
  handshake differently (see Requests that meet).
* tx_on has no effect while the core is in reset. After release the state
  goes to ON at the first core edge at which the registered tx_on is 1. The
  reset holds that register at 0, so this is the second core edge after
  release at the earliest.

In test_mode the synchronizers are bypassed and the reset ports act directly.
