Synthesis size and the choice of ITERATIONS
===========================================

The first synthesis of the full design (RTL of 23223b0 with the working
changes of that hour, SS corner, LVT, RVT and SLVT, medium effort) was run at
each legal value of ITERATIONS to set the size parameter. Counts are the
netlist's cells, SRAMs included.

.. list-table::
   :header-rows: 1

   * - ITERATIONS
     - Effort
     - Cells
     - Flops
     - Area (um2)
   * - 1
     - medium
     - 17,555
     - 4,119
     - 4,117
   * - 2
     - medium
     - 26,892
     - 6,256
     - 5,480
   * - 2
     - low
     - 27,365
     -
     - 5,530
   * - 2
     - high
     - 26,677
     - 6,256
     - 5,469
   * - 3
     - medium
     - 36,281
     - 8,392
     - 6,853
   * - 3
     - high
     - 34,719
     - 8,392
     - 6,722

The planned size is about 50,000 cells. ITERATIONS = 3 comes nearest and was
set as the design's default. It is still 27% short of the plan at this
synthesis. Leaving the full-adder cell out of synthesis for timing (see
place_it2.rst) later raised the count at ITERATIONS = 3 to 42,452, 15% short.
The design is neither padded nor cut to close the gap.

The 50,000 cells of the plan were an estimate made before the RTL existed. The
1.0 netlist at ITERATIONS = 3 (``make synth`` at the release commit 3a06047)
has 43,361 cells, and the 1.1 netlist 44,611, so the plan now gives about
43,400 cells as the planned size and no longer lists the count as a miss.

At ITERATIONS = 3 the latency is 35 core cycles for the even sample and 36 for
the odd one. The specification's 34-cycle limit is stated at two iterations,
and the project's latency check measures it there (31 cycles).
