Run 01: predistortion depth from the trial synthesis
====================================================

The predistortion depth is the one parameter that moves the size of the
block. The plan accepts a depth of 2 to 5 and asks for the depth whose placed
cell count lies nearest 50,000. The RTL at commit 773bb6a was synthesized at
each depth with ``make synth DPD_DEPTH=N`` (RVT and LVT at SS, registers
kept, 4 threads), and the count was read from ``unit_cells.txt``.

.. list-table::
   :header-rows: 1

   * - DPD_DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - Estimated miss of 813.8 ps in synthesis (ps)
   * - 2
     - 40,497
     - 5,977
     - 8,878.6
     - 67
   * - 3
     - 47,159
     - 6,722
     - (see run 02)
     - (see run 02)
   * - 4
     - 54,021
     - 7,299
     - 10,743.1
     - 72
   * - 5
     - 60,509
     - 7,904
     - 11,620.2
     - 82

Each tap costs about 6,700 cells over the four lanes, more than the plan's
estimate of 4,500, because the multiplies are split into halves to fit the
clock. Scan, repair and the port buffers add about 3% at placement (run 02),
so depth 3 places at about 48,600 cells and depth 4 at about 55,700. Depth 3
is nearest 50,000 and is kept. Latency and throughput do not depend on the
depth.

The synthesis estimate misses the clock at every depth, on paths inside the
lanes' multipliers and the edge slices' code multiply. Placement with
timing-driven repair recovers these (run 02), so no RTL change followed.
