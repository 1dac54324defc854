Run 15: power recovery, attempt 2, swaps by power and the clock trees
=====================================================================

Attempt 1 (run 14) spent the paths' slack on whatever cells had the most of
it. Attempt 2 takes the swaps in order of the power that each saves (release
1.1's internal power of the cell from the sign-off's power check, times the
share of energy that an R cell saves), and slows the clock trees below the
gates from SL to L. ``make power POWER_MEASURES="threshold power_order
clock_leaves"`` ran with the scripts of commit 8d08a56, and was judged as
run 14::

   clock trees: 285 buffers from SL to L
   leaves lane1: 256.5 ps before, 278.6 ps after the swap, 278.6 ps after trimming 0 pads, budget 260.0 ps
   leaves lane0: 267.4 ps before, 286.3 ps after the swap, 280.9 ps after trimming 1 pads, budget 260.0 ps
   leaves capture: 274.2 ps before, 283.1 ps after the swap, 257.7 ps after trimming 2 pads, budget 260.0 ps
   power ECO: setup 15.0 ps at SS, hold 9.8 ps at FF, on release 1.1's extraction

The data swaps changed 11,270 cells and 1,382 flops, the clock step 285 tree
buffers and 8 leaf pads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Attempt 1 (run 14)
     - Attempt 2
   * - Full-load standard-cell power, own check
     - 30.110 mW
     - 28.710 mW
     - 28.170 mW (-6.4%)
   * - ``power_mw - macro_power_mw``
     - 29.786 mW
     - 28.386 mW
     - 27.807 mW (-6.6%)
   * - sequential, combinational, clock (sign-off)
     - 11.342, 14.300, 4.144 mW
     - 11.231, 13.015, 4.141 mW
     - 11.083, 13.215, 3.509 mW
   * - Idle and its share (own check)
     - 1.566 mW, 5.2%
     - 1.196 mW, 4.2%
     - 1.094 mW, 3.9%
   * - SLVT share
     - 13.7%
     - 7.3%
     - 7.3%
   * - Setup at SS, hold at FF (sign-off, both modes)
     - +41.7 ps, +9.7 ps
     - +15.0 ps, +10.3 ps
     - +15.0 ps, +9.8 ps
   * - IR drop, VDD and VSS
     - 0.82%, 0.78%
     - 0.81%, 0.77%
     - 0.77%, 0.73%
   * - Leaves from 260 ps at most, SS (clock check)
     - 13.3 ps (capture)
     - 13.3 ps
     - 26.4 ps (lane 3)
   * - Insertion, SS, func and shift
     - 273.3 ps, 317.2 ps
     - 273.3 ps, 334.3 ps
     - 286.4 ps, 330.3 ps
   * - Skew, SS and FF
     - 21.3 ps, 17.1 ps
     - 21.3 ps, 17.1 ps
     - 44.3 ps, 26.9 ps
   * - Port registers from their mean, SS and FF (limit 15 ps)
     - 4.6 ps, 6.1 ps
     - 4.6 ps, 6.0 ps
     - **21.9 ps**, 11.7 ps
   * - Frozen: resized, moved, rerouted
     -
     - 17,447, 0, 0
     - 12,945, 0, 0

The clock trees saved 0.63 mW. The order by power swapped 825 more flops
but 6,177 fewer data cells than attempt 1, and combinational power came out
0.20 mW higher, so that order gained nothing on the data cells.

Two checks failed. The clock check's port registers lay within 21.9 ps of
their mean at SS, against 15 ps: the leaves of lanes 1 and 3, which have no
faster pad, rose by about 22 ps, lane 0 by 13 ps and the front by 10 ps,
while the pads of the capture, bank and always-on regions took those
regions 15 ps under their old latency. The trim aimed every region at the
plan's 260 ps, as the ECO measured it, and the ECO's session (both corners,
the sign-off's extraction) read the capture region's leaves 14 ps later
than the clock check does. The hand-off read-back also failed once: the
shift-mode model at SS gave ``scan_out[0]`` 1.12 ps from the netlist,
against the 1 ps allowed. The frozen check's ``clock_tree`` failure (293
changes) is what this attempt does on purpose, and its keep list would not
hold ``clock_tree``.
