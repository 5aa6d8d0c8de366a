=================
pec specification
=================

``pec`` is the RF-PWM edge calculator of one transmit chain of a 5G small cell.
Every core cycle it takes one polar sample (16-bit amplitude, 16-bit phase) and
produces three edge pairs, one pulse per carrier period, for a sustained
3686.4 Mpulse/s at clk_core = 1228.8 MHz. The carrier runs at three times the
sample rate, and lane k (k = 0, 1, 2) owns carrier slot k of every sample
interval.

The block is one flat level in ASAP7, signed off at SS, 0.63 V, 100 C with
clk_core at 813.8 ps, clk_dfe at 1627.6 ps and scan_clk at 10 ns. The planned
size is about 43,400 cells. At that size a flat run fits the machine, flat
timing needs no abstracts, and the regional clock plan is easier to balance
in one database. The fast grade of release 1.2 runs the same sources at
775.0 ps (see `Fast grade`_), and the upper grade of release 1.3 at 739.8 ps
(see `Upper grade`_).

The ports, the formats of every word at them and the behaviour that a
testbench checks are given in *pec interface*. This document gives the
arithmetic, the pipeline, the clocks and resets, and the physical plan.


Units and data flow
===================

Data flows from the stream port on the west edge to the edge word on the east
edge, and the floorplan follows the same order.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Unit
     - Module
     - Region
     - Function
   * - Stream receive
     - ``pec_stream_rx``
     - input (clk_dfe)
     - Registers every accepted beat and separates configuration beats
       (TUSER = 1) from sample beats.
   * - Unpack
     - ``pec_unpack``
     - input
     - Turns one two-sample beat per clk_dfe cycle into one sample per
       clk_core cycle and keeps the sample history with a valid bit per entry.
   * - Farrow coefficients
     - ``pec_farrow_coef``
     - input
     - Forms the phase and amplitude coefficients once per sample interval,
       shared by the three lanes.
   * - Configuration
     - ``pec_config``
     - input
     - Decodes configuration beats into register and table writes while
       transmit is off.
   * - Transmit control
     - ``pec_tx_control``
     - input
     - Transmit state, drain counter and the four regional gate enables.
   * - Lane (x3)
     - ``pec_lane``
     - lane k
     - ``pec_phase_step`` x ITERATIONS, amplitude evaluation,
       ``pec_width_map``, ``pec_edge_compose`` and two ``pec_inl_correct``.
   * - Output
     - ``pec_output``
     - output
     - The 75-bit edge word register at the east edge.

Every cell that is not plain logic sits behind a wrapper: ``pec_sram_256x32``,
``pec_sram_64x28``, ``pec_clock_gate``, ``pec_clock_mux`` and
``pec_reset_sync``.

ITERATIONS is the size parameter (legal 1 to 3). It was chosen after the first
synthesis to bring the cell count nearest the first estimate of 50,000 cells,
which set it to 3 (the counts are in runs/). The 1.0 netlist at that setting
has 43,361 cells (``make synth`` at the release commit 3a06047), so the
planned size is now about 43,400 cells. Throughput does not depend on
ITERATIONS.


Arithmetic
==========

All values are integers and every right shift is arithmetic (floor). Phase and
amplitude of interval n are interpolated from the window x[n-1], x[n], x[n+1],
x[n+2], and the pulse centers lie in the interval from sample n (mu = 0) to
sample n+1 (mu = 1).

Farrow coefficients
-------------------

We use the parabolic Farrow structure with alpha = 1/2, whose coefficients are
c0 = x[n], c1 = C1/2 and c2 = C2/2. They are formed from adjacent differences
only. For phase each difference is wrapped to 16 bits, so a phase that moves by
more than 90 degrees per sample, or crosses +/- pi inside the window, is
interpolated correctly. C1, C2 and the inner Horner sum are kept at full
width, and only the final phase wraps.

::

   phase:      e0 = wrap16s(p[n]   - p[n-1])     (low 16 bits read as signed)
               e1 = wrap16s(p[n+1] - p[n])
               e2 = wrap16s(p[n+2] - p[n+1])
   amplitude:  e0 = A[n]   - A[n-1]              (17-bit signed, no wrap)
               e1 = A[n+1] - A[n]
               e2 = A[n+2] - A[n+1]

   C2   = e2 - e0                                (18-bit signed)
   C1   = 2*e1 - C2                              (19-bit signed)
   base = x[n]

Horner evaluation
-----------------

A parabola is evaluated at mu in U1.16 (0 to 65536, where 65536 is 1.0). The
factor 1/2 of c1 and c2 is folded into the second shift.

::

   u = ((C2 * mu) >>> 16) + C1                   (20-bit signed)
   v = (u * mu) >>> 17
   y = base + v

   phase:      phi = y mod 2^16, phi_s = phi read as signed 16-bit
   amplitude:  Aint = clamp(y, 0, 65535)

The amplitude saturation matters at clipped peaks and nulls. The window
0xF000, 0xFFFF, 0xFFFF, 0xF000 gives y = 66,558 at mu = 1/2, which would
otherwise wrap to width-map segment 3.

Center move
-----------

Each lane starts at its nominal center mu0[k] = (k + 1/2)/3 and moves the
center by the carrier phase. The step is repeated ITERATIONS times, each step
evaluating phase again at the moved center, and amplitude is evaluated once at
the final center.

::

   mu0      = {10923, 32768, 54613}[k]
   mu_0     = mu0
   phi_s_i  = phase evaluated at mu_(i-1), read as signed    (i = 1 .. ITERATIONS)
   mu_i     = mu0 + ((-phi_s_i * 21846) >>> 16)              (-phi_s_i is 17-bit signed)
   A        = amplitude evaluated at mu_ITERATIONS

21846/65536 stands for 1/3, because a full phase turn moves the pulse by one
carrier period, a third of the sample interval. mu stays in 0 to 65536. Lane 2
at phase 0x8000 reaches 65536 (1.0), which is why mu carries an integer bit.

Width map
---------

The width is duty = arcsin(A)/pi, read from a 256-segment value-and-slope
table and interpolated on the low byte. W is in 1/64 fine code (U10.6).

::

   idx = A[15:8], f = A[7:0]
   {S, V} = width_table[idx]                     (S signed, V unsigned)
   W = clamp(V + ((S * f) >>> 8), 0, 65535)

Each lane reads its own copy of the table, and a configuration write goes to
all three copies in the same cycle. This is the replicated-read scheme of the
multi-ported memories reference (LVT and XOR approaches), section on 1W/nR
replicated BRAMs.

Edge compose
------------

Positions are 12-bit numbers P = slot*1024 + fine, where a carrier period is
1024 fine codes and slot 0, 1, 2 are the previous, own and next carrier slot of
the lane. The center is formed in 1/64 code.

::

   Pc64  = 3*mu + 65536*(1 - k)                  (k = 2 gives 3*mu - 65536, never negative)
   rise  = (2*Pc64 - W + 64) >>> 7
   fall  = (2*Pc64 + W + 64) >>> 7
   empty = (fall <= rise)

The center lies in 1024 to 2048 codes for every lane and W/128 is below 512, so
rise and fall lie in 512 to 2560 before correction.

INL correction
--------------

Each of the six converters has a 64-segment piecewise-linear INL table. Lane k
feeds converter 2k with its rising edge and converter 2k+1 with its falling
edge. The correction is added to the whole 12-bit position, so it carries into
or borrows from the slot bits and saturates at the ends of the slot range.

::

   fine   = e[9:0], idx = fine[9:4], g = fine[3:0]
   {Si, Vi} = inl_table[converter][idx]          (both signed)
   corr64 = Vi + ((Si * g) >>> 4)
   corr   = (corr64 + 32) >>> 6                  (round half up, whole codes)
   corrected = clamp(e + corr, 0, 3071)

Suppression
-----------

A lane's pulse of interval n is suppressed when the interval is not valid, when
the lane is disabled, or when it is empty before correction.

::

   suppress[k] = ~interval_valid | ~LANE_ENABLE[k] | empty

The empty flag is taken from the uncorrected rise and fall and is pipelined
alongside the correction. The two converters of a lane have different INL
tables, so corrected codes are not on a common scale and may cross. A
suppressed lane sends both codes as 0.

Release 1.1 also suppresses a pulse that is narrow after correction. With
rise and fall the corrected 12-bit positions (slot bits included):

::

   NARROW_CODES = 16                              (about 4.2 ps)
   narrow[k]    = (fall - rise) < NARROW_CODES    (signed, crossed codes included)
   suppress[k]  = ~interval_valid | ~LANE_ENABLE[k] | empty | narrow[k]

Release 1.0 has no narrow term, so it sends crossed and narrow corrected
codes of a valid pulse as they are. The lane decides narrow from the two INL
sums in parallel with the correction, which is exact for every clamp case (see
the ECO notes in ``eco/README.rst``). Latency and throughput are the same in
both releases.


Fixed-point formats
===================

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Quantity
     - Format
     - Notes
   * - Amplitude sample A
     - U16
     - 0xFFFF is about full scale.
   * - Phase sample p
     - U16 modular
     - 0x10000 is 2 pi. Read as signed p_s where a signed value is needed.
   * - Phase differences e0, e1, e2
     - S16
     - Wrapped.
   * - Amplitude differences e0, e1, e2
     - S17
     - Not wrapped.
   * - C2, C1
     - S18, S19
     - Full width for phase too.
   * - mu
     - U1.16
     - 0 to 65536.
   * - u
     - S20
     - Inner Horner sum.
   * - phi
     - U16 modular
     - phi_s for the center move.
   * - A at the final center
     - U16
     - Saturated from y.
   * - Width-map value V, slope S
     - U10.6, S9.6
     - Fine codes. S is the increment across the whole segment.
   * - Width W
     - U10.6
     - Saturated to 0 to 65535.
   * - Center Pc64
     - U12.6
     - 1/64 fine code from the start of slot 0.
   * - rise, fall, corrected codes
     - U12
     - {slot[1:0], fine[9:0]}, 0 to 3071.
   * - INL value Vi, slope Si
     - S9.6, S5.6
     - Fine codes. Si is the increment across the whole segment.
   * - corr
     - integer
     - Whole fine codes, rounded half up.

Accuracy
--------

The model's accuracy study (``model/accuracy.py``, run at commit 209eff1)
compares the fixed-point edge positions with a floating-point evaluation of
the same algorithm, and the floating-point algorithm with the true edge times
of the continuous signal. It uses 6,000 samples per signal, bandwidths of 50
and 100 MHz, and amplitudes of 0.30 to 0.95 and 0 to 1 of full scale.

.. list-table:: Fixed point against floating point (fine codes)
   :header-rows: 1
   :widths: 50 16 16 18

   * - Quantity
     - Mean
     - RMS
     - Maximum
   * - Edge position, every ITERATIONS and signal
     - -0.01
     - 0.29
     - 0.56
   * - Part of it from the fixed-point formats (the rest is the rounding to
       whole codes)
     -
     -
     - about 0.06

The maximum is for pulses that both forms place in the same slot. Where the
phase at a center lies within a few codes of +/- pi, the two can place a pulse
a carrier period apart.

.. list-table:: Default width table against asin(A)/pi (fine codes of width)
   :header-rows: 1
   :widths: 60 40

   * - Amplitude range
     - Maximum error
   * - up to 0.95 of full scale
     - 0.023
   * - up to 0.99 of full scale
     - 0.22
   * - full range
     - 7.2 (3.6 per edge), all in the last segment

.. list-table:: Floating-point algorithm against the true edges (fine codes, RMS / maximum)
   :header-rows: 1
   :widths: 30 35 35

   * - ITERATIONS
     - 50 MHz
     - 100 MHz
   * - 1
     - 2.5 / 10.8
     - 3.7 / 18.7
   * - 2
     - 0.30 / 1.5
     - 1.05 / 4.2
   * - 3
     - 0.30 / 1.5
     - 1.05 / 4.2

The last table leaves out pulses whose true center lies within 0.02 turn of
+/- pi (about 4% of pulses). There the true center can switch between two
slots from one sample to the next, and the error reaches 16 codes at
ITERATIONS = 2 and 21 at ITERATIONS = 3. A third iteration therefore buys no
accuracy. It is set because it brings the cell count nearest the plan.


Pipeline and latency
====================

Every multiply is split over two register stages (one operand is split into a
high and a low part, both partial products are registered, and they are added
in the next stage). Every SRAM read is registered before it feeds a multiply.
A multiply that misses timing in two stages is narrowed or restructured, never
given a third stage, because ten multiplies lie in series at ITERATIONS = 3.

Edges are counted in core cycles from c0, the clk_dfe edge (which is also a
clk_core edge) at which TVALID and TREADY are sampled high. The DFE launches
the beat at c-2.

.. list-table:: Stages at ITERATIONS = 3, the shipped setting
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Region
     - Registered
   * - c-2
     - DFE
     - Beat launched at the port.
   * - c0
     - input
     - Stream register on clk_dfe (data, TUSER, beat valid) and the clk_dfe
       phase toggle.
   * - c1
     - input
     - History head takes sample 0 of the beat straight from the clk_dfe
       register. The half is found by comparing the clk_dfe toggle with its
       core-sampled copy. Configuration decode register.
   * - c2
     - input
     - History head takes sample 1.
   * - c3
     - input
     - x[n+2] of an even interval n is at the head (look-ahead).
   * - c4
     - input
     - Phase and amplitude coefficients, interval valid.
   * - c5 to c9
     - lane
     - Phase step 1: C2*mu partial products, u, u*mu partial products,
       phi = base + v, center move to mu_1.
   * - c10 to c14
     - lane
     - Phase step 2, the same five stages.
   * - c15 to c19
     - lane
     - Phase step 3, the same five stages.
   * - c20 to c23
     - lane
     - Amplitude evaluation in four stages. The saturated A registered at c23
       drives the width-map address.
   * - c24
     - lane
     - Width-map SRAM samples its address.
   * - c25
     - lane
     - Read data registered.
   * - c26
     - lane
     - S*f partial products.
   * - c27
     - lane
     - W.
   * - c28
     - lane
     - INL SRAMs sample their addresses. The edge compose (rise, fall,
       empty) is not registered: it drives the addresses straight from W and
       mu, and the rise, fall and empty registers beside the tables take the
       same values.
   * - c29
     - lane
     - Read data registered.
   * - c30
     - lane
     - Si*g partial products.
   * - c31
     - output
     - Edge word register. It takes the corrected, clamped rise and fall
       and the suppress flag straight from the lanes' last sums.

With I iterations the phase steps occupy c5 to c(4+5I), and every later stage
moves by 5(I-3). The edge word of an even interval is then loaded at
c(16+5I).

Latency is counted from the clk_dfe edge at which the DFE launches the beat
that carries sample n to the clk_core edge that loads the edge word of interval
n. An odd interval needs its x[n+2] from the second half of the next beat, one
core cycle after the even interval's, so it leaves one cycle later.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Edges (I = 3)
     - Core cycles
   * - Stream register and unpack
     - c-2 to c1
     - 3
   * - Look-ahead of the four-sample window
     - c1 to c3
     - 2
   * - Coefficients
     - c4
     - 1
   * - Phase steps, five per iteration
     - c5 to c19
     - 5I
   * - Amplitude evaluation
     - c20 to c23
     - 4
   * - Width map (address, read, interpolation)
     - c24 to c27
     - 4
   * - INL correction (address from the edge compose, read, partial products)
     - c28 to c30
     - 3
   * - Edge word register (corrected sum)
     - c31
     - 1
   * - Total, even sample
     -
     - 18 + 5I
   * - Total, odd sample
     -
     - 19 + 5I

.. list-table:: Latency for each accepted setting, in core cycles
   :header-rows: 1
   :widths: 25 25 25 25

   * - ITERATIONS
     - Even sample
     - Odd sample
     - DRAIN_CYCLES
   * - 1
     - 23
     - 24
     - 27
   * - 2
     - 28
     - 29
     - 32
   * - 3 (shipped)
     - 33
     - 34
     - 37

The specification's limit is 34 core cycles at the setting that ships, because
the DPD observation path is aligned to it. The odd sample meets it exactly at
three iterations. Two stages were removed after RTL freeze to reach it (at
freeze the latency was 35 and 36). The edge compose register went, so that the
INL tables sample addresses computed from W and mu, and the corrected-edge
register went, so that the edge word register takes the clamped sum. The
project's latency check measures every accepted setting against the limit.


Transmit states and gate enables
================================

The transmit state (OFF, ON, DRAIN) follows tx_on, which is registered at the
port (tx_on_q). OFF and DRAIN go to ON when tx_on_q is 1. ON goes to DRAIN when
tx_on_q is 0, and DRAIN goes to OFF after DRAIN_CYCLES = 22 + 5*ITERATIONS core
cycles (37 at ITERATIONS = 3) unless tx_on_q is 1 then. A sample enters the
history as valid only while the state is ON. The last valid entry reaches the
edge word 13 + 5*ITERATIONS cycles after it enters the history head, so DRAIN
outlasts the pipeline by nine cycles and the words written at the end of DRAIN
are suppressed. The behaviour at the ports is given in *pec interface*, section
Transmit behaviour.

The four regional gate enables are registered in the input region beside the
trunk root.

::

   en_lane[k] = reset | ((state != OFF) & LANE_ENABLE[k]) | table_write_pending[k]
   en_out     = reset | (state != OFF)

Every enable register resets to 1, and the synchronized core reset is also
ORed into each enable at the gate input, so all regions are clocked through a
reset. A disabled lane keeps its gate closed in transmit and its pulses
suppressed. A width-map write opens all three lane gates, and an INL write
opens the gate of the lane that owns the converter. The write itself is
registered one core cycle after the enable opens the gate, so the SRAM
samples it at the next gated edge. The test enable of every gate is scan_en,
which holds the gates open in scan shift.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Period
     - Source
     - Reaches
   * - clk_core
     - 813.8 ps
     - clock generator
     - Datapath, configuration, control, output.
   * - clk_dfe
     - 1627.6 ps
     - same generator, edge-aligned with clk_core at the ports
     - Stream receive registers and TREADY.
   * - scan_clk
     - 10 ns
     - test controller, asynchronous to both
     - Replaces clk_core and clk_dfe in test through the root muxes.

clk_dfe and clk_core are synchronous 1:2, and paths between them are timed
both ways with no exception. Beat data launched by a clk_dfe register is
captured at the next clk_core edge, half a clk_dfe period later. The core
reset requests reach the TREADY register through timed paths in the same way.

Two modes are signed off. In ``func`` test_mode and scan_en are 0. In
``shift`` test_mode and scan_en are 1 and only scan_clk runs. Setup
uncertainty is 3% of each period (24.4 ps on clk_core) and hold uncertainty is
8 ps.

Clock trunk
-----------

clk_core enters at the middle of the west edge, and ``pec_clock_mux``
(``u_clock_mux_core``) selects scan_clk when test_mode is 1. The trunk carries
the ungated clock to five taps: the gates of lane 0, lane 1, lane 2 and the
output at the clock entry of each region, and the ungated branch of the input
region, which has a matching delay cell in place of a gate. Below the taps the
tree builder makes one subtree per region.

.. list-table:: Clock budget at every corner
   :header-rows: 1
   :widths: 46 16 38

   * - Item
     - Budget
     - Derivation
   * - clk_core port to each gate clock pin
     - 130 ps
     - specification's trunk limit
   * - Spread of the five taps
     - 20 ps
     - specification's limit
   * - Insertion to any flop or SRAM clock pin
     - 350 ps
     - specification's limit
   * - Subtree below a tap
     - 220 ps
     - 350 - 130
   * - clk_core skew across all regions
     - 80 ps
     - specification's limit, SRAM clock pins included
   * - Spread left for the subtrees
     - 60 ps
     - 80 - 20
   * - Port registers and chain ends from the mean arrival
     - 30 ps
     - sign-off allows 5% of the period (40.7 ps) or 30 ps
   * - clk_dfe against clk_core at the unpack registers
     - 40 ps
     - specification's limit

The port registers are the tx_on register, the stream registers, the edge
word register and the first and last flop of each scan chain. clk_dfe has its
own root mux (``u_clock_mux_dfe``) beside clk_core's and a small tree to the
stream registers. Its root carries deliberate delay so that its insertion
matches clk_core's at the unpack registers. At least 85% of all flops sit
behind a regional gate.

Enable budget
-------------

An enable register is clocked on the ungated branch with about 280 ps of
insertion, and its gate samples the enable at a tap with about 120 ps, one
period later. At SS the path therefore has

  813.8 - (280 - 120) - 24.4 = 629 ps, less the ICG setup.

We budget roughly 550 ps for the clock-to-output of the enable register and
the wire to the farthest gate, which is about 140 um from the root. The enable
registers stay beside the root and the trunk stays short to keep this margin.


Resets
======

Each domain has its own asynchronous active-low reset (rst_core_n, rst_dfe_n).
``pec_reset_sync`` synchronizes both assertion and release with two flops in
its own domain. In test_mode it is bypassed and the port drives the reset
directly, so that the reset is controllable in test.

* Core: core_request is the synchronizer output. The functional core reset is
  core_request delayed by three more core flops and is used synchronously by
  every reset flop on clk_core.
* DFE: dfe_request is the synchronizer output. The functional dfe reset is
  dfe_request delayed by one clk_dfe flop.
* TREADY is a clk_dfe register (ready), cleared by the functional dfe reset,
  and ANDed in one gate with both reset ports.

  ::

     ready         <= ~(dfe_request | dfe_reset | core_request | core_delay[1..3] | core_reset)
     s_axis_tready  = ready & rst_core_n & rst_dfe_n

  The register can hold any value until a request has passed its
  synchronizer (at power-up, for example), and the ports hold TREADY low
  meanwhile. TREADY falls through the gate as soon as either port falls and
  stays low while either port is low. The register is low from the third
  clk_dfe edge after a port falls at the latest, well before the port can be
  released, and TREADY rises at the first clk_dfe edge after both functional
  resets have been released.

  The stream register takes a beat at a clk_dfe edge exactly when TVALID and
  the gated TREADY are both high there, which gives pec and the DFE the same
  handshake. A beat taken at the last clk_dfe edge before a port falls is
  handled as any other beat. The ports are asynchronous, and at the one
  clk_dfe edge whose setup or hold window a port's fall meets, the two sides
  may resolve the handshake differently. The outcomes are given in *pec
  interface*, section Requests that meet.

Only control state is reset: valid bits, the transmit state, the drain
counter, the registered tx_on (to 0), LANE_ENABLE, the gate enables (to 1),
the TREADY register, the stream valid bit and the output word (codes 0,
suppress 111). Datapath registers and SRAM contents are not reset. Every
output bit is still defined in every cycle, because a suppressed lane's codes
are cleared. Both clocks must run during a reset.

Minimum reset length
--------------------

We take the minimum length as the time from the port's assertion to the last
clocked reset edge that the reset needs, so a reset has completed in every
region before its release enters the synchronizer. The assertion is
asynchronous and can just miss a sampling edge, which costs up to one cycle
before edge 1. In the core we do not count on the reset ORed at the gate
input.

.. list-table:: Core reset, in clk_core edges after the assertion
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1, 2
     - Synchronizer. core_request is high after edge 2.
   * - 3, 4, 5
     - Three delay flops. The TREADY register loads 0 at edge 3 or 4,
       whichever is a clk_dfe edge. The functional core reset is high after
       edge 5.
   * - 6
     - The enable registers load 1. First reset edge in the input region.
   * - 7
     - The gates pass the clock. First reset edge in the gated regions.
   * - 8
     - Second reset edge in the gated regions.

Edge 8 comes at most 8 core cycles after the assertion. Because the reset is
also ORed at the gate inputs, the gated regions in fact see their first reset
edge at edge 6, and the output word is 0 with suppress 111 from edge 6 on
(the four-state reset check holds it there). The minimum length does not count
on this.

.. list-table:: DFE reset, in clk_dfe edges after the assertion
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1, 2
     - Synchronizer. dfe_request is high after edge 2.
   * - 3
     - The TREADY register loads 0. The delay flop raises the functional dfe
       reset.
   * - 4
     - The functional dfe reset clears the beat valid bit and the phase toggle.

The clk_dfe domain has no gate and its reset flops load constants, so edge 4
completes it, at most 4 clk_dfe cycles after the assertion.

The minimum length of each reset is therefore 4 clk_dfe cycles (8 core cycles,
6.51 ns). The two resets may overlap in any way.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 8 10 18

   * - Instance
     - Macro
     - Size (um)
     - Count
     - Region
     - Written by
   * - ``g_lane[k].u_lane.u_width_map.u_table.u_macro``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 3
     - lane k
     - one beat writes all three
   * - ``g_lane[k].u_lane.u_inl_rise.u_table.u_macro``,
       ``g_lane[k].u_lane.u_inl_fall.u_table.u_macro``
     - fakeram7_64x28
     - 14.63 x 6.0
     - 6
     - lane k
     - one beat writes one converter's table

Both macros are single-port with ce held at 1. When a write is presented the
lane switches the address input from its read address to the write address.
Reads and writes cannot meet on a port, because tables are written only while
transmit is off.

The kit has no simulation model for fakeram7_64x28, and its fakeram7_256x32
model ORs each write into the old word. We use plain models of our own for
both (``rtl/models``), in which a write replaces the word and a read returns
the stored word. Their pin names are checked against the kit's LEF and
Liberty.

The SRAM Liberty is typical-only. SRAM timing therefore carries a 10% derate,
and every figure that rests on it (SRAM setup, hold and clock-to-output, and
the slack of the paths through them) is an estimate. The fakeram inputs need
about 50 ps of hold at every corner, which costs hold buffers on the 342 SRAM
inputs (3 x 42 plus 6 x 36).


Floorplan
=========

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - Scan flops at 0.36 um2
     - 9,000
     - 3,240
   * - Other cells at about 0.1 um2
     - 41,000
     - 4,100
   * - fakeram7_256x32
     - 3
     - 1,053
   * - fakeram7_64x28
     - 6
     - 527
   * - Total
     -
     - 8,920

At the starting utilization of 56% this planned area gives a core of 15,930
um2. With the specification's aspect ratio of 1.4:1, long side east-west, the
core is about 150 x 107 um.

The outline was recomputed from the synthesized netlist of the RTL freeze
(43,069 cells: 6,192 um2 of logic, 612 um2 of scan overhead on 8,392 flops and
1,580 um2 of SRAM) at 56% and 1.4:1, by ``flow/floorplan_size.py``, and is now
fixed:

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Width x height (um)
     - Lower left to upper right (um)
   * - Die
     - 149.094 x 107.730
     - (0, 0) to (149.094, 107.730)
   * - Core
     - 144.774 x 103.410
     - (2.160, 2.160) to (146.934, 105.570)

RTL freeze
----------

The RTL is frozen at commit 9f0deb9, with ITERATIONS = 3. The outline above
belongs to that freeze. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it gives that
reason.

Regions
-------

Regions follow the data flow from west to east.

* The input region is a strip along the west edge, with the clock roots and
  the enable registers at its middle.
* The lanes are horizontal bands of 34.5 um (a third of the core): lane 0 north, lane 1 in
  the middle, lane 2 south. Placement regions hold each lane in its band, with
  channels left open for tree and repair buffers.
* The output region is a strip along the east edge and holds only the edge
  word register and its buffers.

A 256x32 SRAM is 42 um tall, taller than a band, and all its pins are on one
edge on M4. Near mid-die lane 0's stands flush with the north core edge (y = 65
to 107 um) and lane 2's flush with the south edge (y = 0 to 42 um), each
reaching 6.3 um into lane 1's band. Lane 1's is centered on its band and offset
east of the other two so that none overlap. The lane regions are shaped around
them, and lane signals cross them on M5 to M7, which the SRAM obstructions
leave free.

The six 64x28 SRAMs stand two per band near the east end of each lane, a few
microns in from the output strip, with a routing channel on every side so that
the 75-bit bus reaches the east edge. Macros are placed by a script that finds
them by instance name, on the manufacturing grid and with halos.

Pins
----

Pins are on M4 and face the logic they serve.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Order
     - Count
   * - West
     - Clocks in the middle, then the stream, the control ports and the scan
       ports.
     - 107
   * - East
     - edge_code and edge_suppress in lane order, lane 0 at the north.
     - 75

The west edge carries 3 clocks, 2 resets, test_mode, scan_en, 32 scan pins,
67 stream pins and tx_on, which is about one pin per micron of edge.

Power grid
----------

* M1 and M2 rails along the rows.
* Straps on M5 and M6 over the core, and across the SRAM pins, which are on
  M4.
* The main mesh on M8 and M9, with the block's supply pins on M9.
* Signals stay on M1 to M7.

The static IR drop is limited to 3% per rail (18.9 mV at the SS supply of
0.63 V). The analysis adds 4 mW per 256x32 and 1.5 mW per 64x28 to the logic's
power from the workload run, so the SRAMs add 21 mW (12 mW and 9 mW). The 3%
is the block's share, and the chip's own drop down to the M9 pins adds to it.


Test
====

Every functional flop becomes a scan flop after the floorplan, about 9,000 in
all. Sixteen chains are stitched by location after global placement. The
clk_dfe chain holds only the stream registers (about 70 flops), so the other
fifteen hold about 600 flops each and a full load takes about 6 us at 10 ns.

* The clk_dfe registers form a chain of their own, so that no chain crosses
  between the two trees.
* No chain ends on a reset synchronizer flop.
* test_mode bypasses the reset synchronizers, so both resets come from the
  ports in test.
* scan_en is the test enable of every regional gate, so the gates are open in
  shift.
* test_mode selects scan_clk at both root muxes.

A scan shift simulation runs through every chain, and the four-state reset
check simulates a reset from unknown state and requires every control output
to be known after it.

Fast grade
==========

Release 1.2 is a speed grade of the same block for carriers higher in the
band. It is a new implementation of the 1.1 sources, with new synthesis,
placement, clock tree and routing, in the 1.0 outline and with the 1.0 pins
and abstract, so that the SoC can place either grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 and 1.1
     - Fast grade (1.2)
   * - clk_core
     - 1228.8 MHz (813.8 ps)
     - 1290.24 MHz (775.0 ps), 10.5 x 122.88 MHz
   * - clk_dfe
     - 614.4 MHz (1627.6 ps)
     - 645.12 MHz (1550.0 ps)
   * - Setup uncertainty, clk_core and clk_dfe
     - 24.4 ps and 48.8 ps
     - 23.25 ps and 46.5 ps
   * - Throughput
     - 3686.4 Mpulse/s
     - 3870.72 Mpulse/s
   * - Latency, even and odd sample
     - 33 and 34 core cycles, 26.9 and 27.7 ns
     - 33 and 34 core cycles, 25.6 and 26.4 ns
   * - Functional port budget (test ports, resets)
     - 407 ps
     - 387.5 ps
   * - SRAM power, 256x32 and 64x28
     - 4.0 and 1.5 mW
     - 4.2 and 1.575 mW

The DFE, radio timer and converter array keep their budgets in picoseconds
(650, 450 and 370 ps). Function, pipeline, latency in cycles, memories, scan
and the clock structure are those of 1.1.

Three things differ from 1.0 in the implementation:

* Synthesis maps against 775.0 ps with the 80 ps margin of 1.0, and the
  narrow filter's cone (INL products through the correction and the narrow
  decision to the edge word registers) gets 40 ps more, because the
  synthesis tool has no path groups.
* The power grid below M9 is stronger: M8 straps at 7.2 um instead of
  10.8 um, a second M7 riser pair from the INL tables to the east edge, and
  M6 straps over the INL tables. M9 is that of 1.0, since its straps are the
  abstract's supply pins.
* Every clock net is routed with double spacing.

The reset ports' bound ends one period after the domain's mean clock arrival,
the same arrival that their input delay counts from. The 1.0 bound ended one
period after the clock's source and so charged the tree's latency to the port
path twice, which the faster clock no longer leaves room for.

Upper grade
===========

Release 1.3 is the next step of the clock generator above the fast grade, for
carriers up to about 4.06 GHz. Like 1.2 it is a new implementation of the 1.1
sources in the 1.0 outline, with the 1.0 pins and abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade (1.2)
     - Upper grade (1.3)
   * - clk_core
     - 1290.24 MHz (775.0 ps)
     - 1351.68 MHz (739.8 ps), 11 x 122.88 MHz
   * - clk_dfe
     - 645.12 MHz (1550.0 ps)
     - 675.84 MHz (1479.6 ps)
   * - Setup uncertainty, clk_core and clk_dfe
     - 23.25 ps and 46.5 ps
     - 22.2 ps and 44.4 ps
   * - Throughput, at least
     - 3870.72 Mpulse/s
     - 4055.04 Mpulse/s
   * - Latency, even and odd sample
     - 33 and 34 core cycles, 25.6 and 26.4 ns
     - 33 and 34 core cycles, 24.4 and 25.2 ns
   * - Functional port budget (test ports, resets)
     - 387.5 ps
     - 369.9 ps
   * - SRAM power, 256x32 and 64x28
     - 4.2 and 1.575 mW
     - 4.4 and 1.65 mW

The latency limit stays 34 core cycles, at most 34 x 739.8 ps = 25.2 ns. It
leaves no room for another stage, so the speed has to come from mapping,
placement, the clock tree and repair. The DFE, radio timer and converter array
keep their budgets in picoseconds (650, 450 and 370 ps). Function, pipeline,
memories, scan and the clock structure are those of 1.1.

The grade's limits are in ``signoff/pec_upper.limits.toml``. It is built in
the flow variant ``upper`` and signed off with ``signoff/pec_upper.toml``,
which holds outline, pins and abstract to 1.0 as the fast grade's
configuration does.

Against the fast grade the period falls by 35.2 ps and the setup uncertainty
by 1.05 ps, so every stage loses 34.2 ps. We take the budget from the fast
grade's routed stage table less 34.2 ps, because placement did not predict the
routed slack stage by stage in 1.2. Six stages miss by that count, about 64 ps
in all (*pec design review*, section Release 1.3 review).

The implementation is the fast grade's at the new period:

* Synthesis maps against 739.8 ps with the 80 ps margin of 1.0, and the
  narrow filter's cone gets 40 ps more.
* The power grid below M9 and the double spacing of the clock nets are those
  of the fast grade. M9 is that of 1.0.
* The trial that decides go or no-go runs through the clock tree and the
  global routes. Every stage is timed at SS with propagated clocks and the
  global routes' parasitics, and the grade goes on to detailed routing when
  each is within 2% of the period (-14.8 ps). The placed stage table at ideal
  clocks is kept beside it.

The reset ports' bound ends one period after the domain's mean clock arrival,
as in the fast grade. The grade's constraint file asks the timer for the
corners loaded in the current mode and keeps the earliest mean arrival among
them, which gives the tighter bound. The released fast grade file still reads
those corners from the message that ``mean_clock_arrival`` gives when more
than one corner is loaded.

Top grade
=========

Release 1.4 runs the block at the clock generator's next half step,
11.5 x 122.88 MHz, for carriers up to about 4.24 GHz, which covers band n77 up
to its top at 4.2 GHz. Like 1.2 and 1.3 it is a new implementation of the 1.1
sources in the 1.0 outline, with the 1.0 pins and abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Upper grade (1.3)
     - Top grade (1.4)
   * - clk_core
     - 1351.68 MHz (739.8 ps)
     - 1413.12 MHz (707.654 ps), constrained at 707.6 ps
   * - clk_dfe
     - 675.84 MHz (1479.6 ps)
     - 706.56 MHz, constrained at 1415.2 ps
   * - Setup uncertainty, clk_core and clk_dfe
     - 22.2 ps and 44.4 ps
     - 21.23 ps and 42.46 ps
   * - Throughput, at least
     - 4055.04 Mpulse/s
     - 4239.36 Mpulse/s
   * - Latency, even and odd sample
     - 33 and 34 core cycles, 24.4 and 25.2 ns
     - 33 and 34 core cycles, 23.4 and 24.1 ns
   * - Functional port budget (test ports, resets)
     - 369.9 ps
     - 353.8 ps
   * - SRAM power, 256x32 and 64x28
     - 4.4 and 1.65 mW
     - 4.6 and 1.725 mW

The generator's period is 707.654 ps. The constraints, the limits and the
grade's design description use 707.6 ps, the period rounded down to 0.1 ps,
so the block is timed slightly faster than it runs. Rounded up to 707.7 ps,
three pulses a cycle would give 4239.08 Mpulse/s, below the floor of
4239.36 Mpulse/s that the bench's figure is held to. At 707.6 ps the bench
measured 4239.68 Mpulse/s in the sign-off run of 0c0c2d3.

The latency limit stays 34 core cycles, at most 34 x 707.6 ps = 24.1 ns. No
stage can be added within it, and fewer iterations would cut the
interpolation, so the speed has to come from mapping, placement, the clock
tree and repair. The DFE, radio timer and converter array keep their budgets
in picoseconds (650, 450 and 370 ps). Function, pipeline, memories, scan and
the clock structure are those of 1.1.

The grade's limits are in ``signoff/pec_top.limits.toml``. It is built in the
flow variant ``top`` (``top/top.mk``, ``top/config.mk``) and signed off with
``signoff/pec_top.toml``, which holds outline, pins and abstract to 1.0 as the
upper grade's configuration does.

Budget
------

Against the upper grade the period falls by 32.2 ps and the setup uncertainty
by 0.97 ps, so every stage loses 31.2 ps. The budget is the upper grade's
routed stage table, timed with sign-off's parasitics, less 31.2 ps. Eleven
stages start short, by 76.9 ps in all (*pec design review*, section Release
1.4 review). The last column is run A's routed table after the setup ECO.

.. list-table:: Stage budget at 707.6 ps (worst slack into the stage, SS, ps)
   :header-rows: 1

   * - Stage
     - 1.3 routed
     - Budget
     - Run A routed
   * - coefficients
     - +18.1
     - -13.1
     - +32.6
   * - phase sum
     - +20.0
     - -11.2
     - +47.5
   * - amplitude
     - +21.2
     - -10.0
     - +22.7
   * - width product
     - +22.0
     - -9.2
     - +28.0
   * - center move
     - +22.2
     - -9.0
     - +21.7
   * - phase u
     - +24.8
     - -6.4
     - +37.6
   * - phase u x mu
     - +25.0
     - -6.2
     - +20.8
   * - phase C2 x mu
     - +27.5
     - -3.7
     - +23.3
   * - INL address
     - +27.9
     - -3.3
     - +30.9
   * - INL product
     - +28.5
     - -2.7
     - +125.3
   * - edge word with the narrow filter
     - +29.1
     - -2.1
     - +27.5
   * - width
     - +68.7
     - +37.5
     - +58.9
   * - INL position
     - +47.2
     - +16.0
     - +43.7

The two SRAM read stages keep about 395 ps, an estimate on the typical-only
SRAM view. Each short stage was given its lever and expected gain before the
first attempt (``runs/top.rst``):

* mapping at the new period, for every short stage
* SLVT on the amplitude Horner step and on u x mu
* sizing of the adder from y to mu_out in the center move
* the setup ECO on the unpack history fan-out into the coefficients, on
  phase sum, on width product and on the mu_delay drivers into the INL
  table pins
* the narrow filter's own 40 ps synthesis margin at the new period

Useful skew from the width stage was held in reserve for width product.

Mapping at 707.6 ps must keep the synthesized netlist within the floorplan
check's bound of 0.57 of the 1.0 core. The upper grade planned 0.564, which
leaves about 90 um2 (1.2% of the netlist). The check reads the synthesized
netlist, so only area recovered in synthesis counts there.

The implementation is the upper grade's at the new period, with a setup ECO
added:

* Synthesis maps against 707.6 ps with the 80 ps margin of 1.0, and the
  narrow filter's cone gets 40 ps more. It runs at high effort, because at
  the default effort it missed 707.6 ps by 20 ps at its own layout estimate
  (7,816 um2), and at high effort it met that estimate with 7,704 um2.
* The power grid below M9 and the double spacing of the clock nets are those
  of the fast grade. M9 is that of 1.0.
* The reset ports' bound ends one period after the domain's mean clock
  arrival, and the constraint file asks the timer for the corners of the
  current mode, as in the upper grade.

Counted as period less budget less uncertainty, the edge word keeps
707.6 - 370 - 21.2 = 316.4 ps inside the block for clock-to-output and the
wire to the east pins. The reset bound, counted in the same way, was expected
to leave about 135 ps of slack.

Setup ECO
---------

The flow of the earlier releases repairs hold on the routed database but not
setup. The top grade adds a setup ECO stage (``flow/eco_setup.tcl``), which
runs in the grade's hook after detailed routing and before fill:

* The routed database is extracted with the platform's rules.
* Setup is repaired against a target of 15 ps by sizing, Vt swap and
  buffering. Cells that grew or are new are legalized with every other cell
  locked.
* Only the nets whose pins changed or moved are routed again, and the
  database is extracted once more.

The hold ECO of 1.0 then runs after fill as before. The 15 ps target covers
the difference between the flow's extraction and sign-off's at SS. The routed
DEF from before the ECO is kept, so that the stage table can be read with
sign-off's parasitics on both sides of it.

Routing rule
------------

In 1.2 and 1.3 every stage read about 5 to 25 ps worse after global routing
than routed, so a table after global routing can neither pass nor fail a
stage within that range. An attempt is therefore routed when global routing
leaves no overflow and every stage, timed at SS with propagated clocks and
the global routes' parasitics, is within 5% of the period (-35.4 ps). It is
judged on the routed stage table with sign-off's parasitics after the setup
ECO, and it closes when every stage is positive there. The placed table at
ideal clocks and the table after global routing are kept beside it.

Three well-founded attempts, each from a cause read in the paths, decide a
no-go. A no-go still signs off the best routed attempt, lists the miss in
``signoff/pending`` with sign-off's worst slack and the stages that limit it,
and builds the views from that database. It also names the RTL change that
would close those stages within 34 cycles. The SRAM read stages' spare time
reaches only the stages right after a read (width product and INL product,
11.9 ps of the 76.9 ps), because the SRAMs register their address inside. The
rest needs a change in the coefficient and Horner stages themselves, such as
carrying a product in carry-save form across its stage boundary.

Run A closed at the first attempt. Global routing left no overflow and every
stage positive (worst +10.1 ps, phase C2 x mu), and after routing and the
setup ECO every stage was positive (worst +20.8 ps, phase u x mu), so no
second attempt was made. Sign-off of that database gave SIGNOFF PASS in the
sign-off run of 0c0c2d3.

Peak grade
==========

Release 1.5 runs the block at the clock generator's next half step,
12 x 122.88 MHz = 1474.56 MHz, for carriers up to about 4.42 GHz, which
reaches the low channels of band n79 (4.4 to 5.0 GHz). Like 1.2 to 1.4 it is
a new implementation of the 1.1 sources in the 1.0 outline, with the 1.0 pins
and abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top grade (1.4)
     - Peak grade (1.5)
   * - clk_core
     - 1413.12 MHz, constrained at 707.6 ps
     - 1474.56 MHz (678.168 ps), constrained at 678.1 ps
   * - clk_dfe
     - 706.56 MHz, constrained at 1415.2 ps
     - 737.28 MHz, constrained at 1356.2 ps
   * - Setup uncertainty, clk_core and clk_dfe
     - 21.23 ps and 42.46 ps
     - 20.35 ps and 40.69 ps
   * - Throughput, at least
     - 4239.36 Mpulse/s
     - 4423.68 Mpulse/s
   * - Latency, even and odd sample
     - 33 and 34 core cycles, 23.4 and 24.1 ns
     - 33 and 34 core cycles, 22.4 and 23.1 ns
   * - Functional port budget (test ports, resets)
     - 353.8 ps
     - 339.05 ps
   * - SRAM power, 256x32 and 64x28
     - 4.6 and 1.725 mW
     - 4.8 and 1.8 mW

The generator's period is 678.168 ps. The constraints, the limits and the
grade's design description use 678.1 ps, the period rounded down to 0.1 ps.
At 678.2 ps the bench's figure would be 4423.47 Mpulse/s, below the floor of
4423.68 Mpulse/s; at 678.1 ps it measured 4424.1 Mpulse/s in the sign-off
run of 8fab0c6. Setup uncertainty is 3% of each period rounded up.

The latency limit stays 34 core cycles, at most 34 x 678.1 ps = 23.1 ns. No
stage can be added within it, so the speed has to come from mapping,
placement, the clock tree and the setup and hold repairs. The DFE, radio
timer and converter array keep their budgets in picoseconds (650, 450 and
370 ps). Function, pipeline, memories, scan and the clock structure are those
of 1.1.

The grade's limits are in ``signoff/pec_peak.limits.toml``. It is built in
the flow variant ``peak`` (``peak/peak.mk``, ``peak/config.mk``) and signed
off with ``signoff/pec_peak.toml``, which holds outline, pins and abstract to
1.0 as the top grade's configuration does.

Constraints and synthesis in one place
--------------------------------------

The fast, upper and top grades each carry a whole functional constraint file
and a synthesis constraint file of their own, which differ only in their
numbers. From the peak grade on, the common part stands once:

* ``constraints/pec_grade_func.sdc`` holds the functional constraints of a
  grade with its clocks as variables. ``constraints/pec_peak_func.sdc`` sets
  the grade's periods and uncertainties and reads it from its own folder.
  Sign-off and synthesis read the grade's file as it is. The layout flow
  copies the file that it is given into its results, so it, the views and
  the records read one file with the common part written in
  (``scripts/sdc_flatten.py``, ``build/peak/constraints/pec_func.sdc``).
* ``tools/synth_grade.tcl`` holds the synthesis constraints of a grade: the
  grade's setup uncertainty on clk_core (``peak.uncertainty_ps``) with the
  synthesis margin on top, and the narrow filter's own 40 ps margin.

The released grades keep their files, so that their inputs do not change.

Budget
------

Against the top grade the period falls by 29.5 ps and the setup uncertainty
by 0.88 ps, so every stage loses 28.6 ps. The budget is the top grade's
routed stage table after its setup ECO, timed with sign-off's parasitics,
less 28.6 ps. Six stages start short, by 27.6 ps in all (*pec design
review*, section Release 1.5 review). The last column is run A's routed
table.

.. list-table:: Stage budget at 678.1 ps (worst slack into the stage, SS, ps)
   :header-rows: 1

   * - Stage
     - 1.4 routed
     - Budget
     - Run A routed
   * - phase u x mu
     - +20.8
     - -7.8
     - +22.4
   * - center move
     - +21.7
     - -6.9
     - +19.9
   * - amplitude
     - +22.7
     - -5.9
     - +27.0
   * - phase C2 x mu
     - +23.3
     - -5.3
     - +19.8
   * - edge word with the narrow filter
     - +27.5
     - -1.1
     - +35.7
   * - width product
     - +28.0
     - -0.6
     - +30.3
   * - INL address
     - +30.9
     - +2.3
     - +41.9
   * - coefficients
     - +32.6
     - +4.0
     - +24.7

Synthesis already ran at high effort for the top grade, so the effort is no
lever left. The peak grade maps at high effort too, and the released grades
keep theirs. The levers were mapping at 678.1 ps and the setup ECO at its
15 ps target, whose expected gain came from a replay on the top grade's
routed database under the peak grade's constraints (``runs/peak.rst``). The
setup ECO keeps its 15 ps target: at 678.1 ps it equals 43.6 ps at 707.6 ps,
beyond the 40 ps trial on the top grade.

Counted as period less budget less uncertainty, the edge word keeps
678.1 - 370 - 20.35 = 287.75 ps inside the block, tx_on 678.1 - 450 - 20.35 =
207.75 ps for its first register, and the reset bound was expected to leave
about 142 ps of slack.

Run A closed at the first attempt. Global routing left no overflow and every
stage positive (worst +11.9 ps, center move), and after routing every stage
was positive (worst +19.8 ps, phase C2 x mu) with sign-off's parasitics. The
flow's extraction read +15.4 ps on the worst endpoint, above the ECO's
target, so the setup ECO changed nothing. Sign-off of that database gave
SIGNOFF PASS in the sign-off run of 8fab0c6.

Ceiling probe at 1536 MHz
-------------------------

After the grade closed, one attempt was made at the step beyond,
12.5 x 122.88 MHz = 1536 MHz, constrained at 651.0 ps (the generator's
651.042 ps rounded down, 4608.29 Mpulse/s on the bench). Its constraints
(``constraints/pec_probe_func.sdc``) and synthesis are derived as the peak
grade's, and it runs the peak grade's flow in the variant ``probe``
(``probe/probe.mk``). It has no configuration or limits file, is not signed
off or released, and is in no grade list, ``make ci`` or ``make signoff``.

In that one attempt every stage was positive after global routing (worst
+8.0 ps), routed before the setup ECO (+12.9 ps) and after it (+19.7 ps),
timed with the probe's constraints on sign-off's parasitics, and the worst
path at SS was tx_on into its first register (+14.9 ps); hold at FF in the
functional mode read +9.1 ps. The locked RTL therefore did not show its limit
at 1536 MHz either. These are one attempt's figures, not a ceiling, and the
probe was not held to sign-off's other checks (``runs/peak.rst``).
