=======================
pec integration notes
=======================

``pec`` is a hard block in ASAP7, placed once in each of the four transmit
chains of the radio SoC. It abuts the DFE on its west edge and the converter
array on its east edge. The outline is 149.094 x 107.730 um and was fixed at
RTL freeze. The ports and their behaviour are given in *pec interface*.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Merged layout of the block with the kit cells and the SRAM macros.
   * - LEF
     - Abstract with signal pins on M4 and supply pins on M9.
   * - Liberty
     - One timing model per mode (``func``, ``shift``) and corner (SS, TT,
       FF). Figures through the SRAMs rest on their typical-only Liberty and
       are estimates.
   * - Netlist
     - Final Verilog netlist with scan inserted.
   * - SPEF
     - Parasitics extracted from the routed database, per corner.
   * - SDC
     - ``constraints/pec_func.sdc`` and ``constraints/pec_shift.sdc``, in ps
       and fF.

All views are rebuilt from a clean checkout by the Makefile (``make views``). How each one is made and checked is given in *pec hand-off views*.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Order
   * - West
     - Clocks (clk_core, clk_dfe, scan_clk) in the middle. Then the stream
       (s_axis_*), the control ports (rst_core_n, rst_dfe_n, tx_on,
       test_mode) and the scan ports (scan_en, scan_in, scan_out) toward the
       corners.
   * - East
     - edge_code and edge_suppress in lane order, lane 0 at the north, lane 2
       at the south, each lane's pins beside its band.

Exact pin positions are in the LEF. Every port is timed with a BUFx4_ASAP7_75t_R
driver (BUFx8_ASAP7_75t_R for the clocks) and a 5 fF load.


Clocks
======

* clk_core (1228.8 MHz) and clk_dfe (614.4 MHz) come from the same generator
  and must be edge-aligned at the ports, every rising edge of clk_dfe
  coinciding with a rising edge of clk_core. The block does not divide
  clk_core, so the phase of clk_dfe is set outside it.
* Paths between clk_dfe and clk_core are timed both ways. A phase error
  between the two at the ports comes straight out of those paths.
* scan_clk (100 MHz) is asynchronous to both and replaces them through the
  root muxes when test_mode is 1.

.. list-table:: Port budgets in func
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
     - half a core cycle

In ``shift`` every port has 40% of the scan period.


Resets
======

* rst_core_n and rst_dfe_n are asynchronous and active low. They may be
  asserted and released independently and at any time.
* Each must be held for at least 4 clk_dfe cycles (8 clk_core cycles,
  6.51 ns), with both clocks running.
* While either is in reset, s_axis_tready is low, so the DFE need not stop
  offering beats.
* The width-map and INL tables are not reset. They must be written after
  power-up, with tx_on low, before the first burst.
* In test_mode the synchronizers are bypassed and the reset ports act
  directly.


Converter array
===============

Each lane drives two converters, lane k's rising edge to converter 2k and its
falling edge to converter 2k+1. Each code is a natural 12-bit position with
the slot in bits [11:10] (0 previous, 1 own, 2 next, 3 never produced) and the
fine code in bits [9:0], 1024 per carrier period. Codes saturate at 0x000 and
0xBFF.

* edge_suppress[k] = 1 means no pulse on lane k, and both of its codes are
  0x000.
* In a valid pulse the corrected codes of the two converters may cross, and
  they are sent as they are.
* This coding must be agreed with the converter array before RTL freeze.


Power
=====

The static IR drop within the block is limited to 3% per rail, taken with
4 mW per fakeram7_256x32 and 1.5 mW per fakeram7_64x28. That is the block's
share only. The drop of the chip's grid down to the block's M9 supply pins
adds to it and must be budgeted at chip level. M8 and M9 over the block carry
its power mesh, and signals stay on M1 to M7.


Clock trunk report
==================

The figures come from the routed database of the signed-off run, measured by
``scripts/trunk_report.py`` with extracted parasitics, one corner per session.
The full report is ``runs/trunk_report.txt`` and is rebuilt by
``make trunk_report``. Delays are the latest rising arrivals with the late
derate.

.. list-table:: Trunk report
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - Target
     - SS
     - TT
     - FF
   * - clk_core port to lane 0 gate
     - 130 ps
     - 106.7
     - 81.3
     - 68.3
   * - clk_core port to lane 1 gate
     - 130 ps
     - 117.0
     - 88.7
     - 74.0
   * - clk_core port to lane 2 gate
     - 130 ps
     - 106.9
     - 81.6
     - 68.5
   * - clk_core port to output gate
     - 130 ps
     - 112.5
     - 86.4
     - 73.0
   * - clk_core port to the ungated branch
     - 130 ps
     - 112.9
     - 84.8
     - 70.0
   * - Tap spread
     - 20 ps
     - 10.3
     - 7.4
     - 5.7
   * - Largest insertion
     - 350 ps
     - 273.1
     - 204.9
     - 168.0
   * - clk_core skew across regions
     - 80 ps
     - 31.1
     - 21.0
     - 14.6
   * - clk_dfe against clk_core at the unpack registers
     - 40 ps
     - -2.8
     - -5.0
     - -6.9
   * - Port registers from the mean arrival
     - 30 ps
     - 8.2
     - 4.9
     - 4.0

Of the 8,392 flops, 7,968 (94.9%) are behind a regional gate.


Status
======

The block is signed off: ``signoff run`` gives SIGNOFF PASS on the routed
database of commit a95f505 (RTL frozen at 9f0deb9). The outline is fixed at
die 149.094 x 107.730 um and core 144.774 x 103.410 um. Two points need the
integrator's attention:

* At the chosen ITERATIONS = 3 the latency is 35 and 36 core cycles. The
  specification states its limit of 34 at two iterations, where the block
  measures 31.
* The slot code values (0 previous, 1 own, 2 next) must be agreed with the
  converter array.
