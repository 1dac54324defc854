Run 03: clock trunk, trees, routing and ECO
===========================================

These runs took the legal placement (``DPD_DEPTH`` = 3, 54.9% utilization)
through the clock tree, routing and ECO stages to the GDS, on six threads.
Each was judged by the stage reports and by the clock check on the extracted
layout. Latencies are late arrivals at SS with the 5% derate.

RVT clock tree
--------------

The first tree used RVT buffers. Each level took about 55 ps at SS, and three levels below a lane gate put the lane
leaves at 336 to 348 ps by the placement estimate, against a leaf budget of
260 ps and an insertion limit of 350 ps::

   PROBE lane1      tap  139.7 leaves  1181 mean  347.6 min  346.3 max  376.8
   PROBE level      tap  158.7 leaves   595 mean  324.2 min  323.2 max  324.9

The tree, the trunk cells and the regional gates became SLVT. With delay pads
at the taps and after the gates, every region's mean then came within 7 ps of
260 ps.

SRAM clock pins
---------------

Hung on the nearest leaf net of their tree, the LUT clock pins came 19 to
29 ps after their lane's mean, because each loads 25 fF. Each now has a leaf
buffer of its own on the level above the flops' leaf buffers. On the final
layout the latest leaf is still the lane 1 LUT clock pin, at 266.9 ps.

SRAM pins off the tracks
------------------------

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for u_tx_capture.u_ram.u_ram/rdata_out[0]
   (fakeregfile_128x64). 488 pins have none

A core of 402 rows put the SRAMs against the north edge 12 nm off the M4 track
grid. The floorplan now rounds the core down to a multiple of eight rows,
which is 45 M4 pitches, and sets the width from the outline. Utilization rose
from 54.0% to 54.9%, and the route then finished with no violation.

Timing without wires after extraction
-------------------------------------

The first extracted report showed setup +50.8 ps and hold -31.3 ps on 277
endpoints at FF. The timer had seen none of the extraction, since it reads
parasitics only from a SPEF, so this was the layout without wires. The ECO
stage, which reads the SPEF, timed the same layout at setup +10.6 ps and hold
+7.3 ps. The extraction step now reads its SPEF back before it reports.

Shift mode
----------

With scan_clk entering at the west end of the scan stretch, its way to the
clk_dp mux at the east edge was about 195 um, and in shift mode the hclk registers
were clocked 190 ps before those of clk_dp at FF. 454 endpoints missed hold,
worst -130.5 ps from ``u_ahb.tx_arm_toggle`` into the transmit capture's arm
synchronizer. The flow repaired hold in the functional mode only, so neither
these paths nor the scan paths from QN to SI were mended.

The fixes were:

* scan_clk enters at the east end of the stretch, 60 um from the clk_dp mux;
* its port buffer is an SLVT ``BUFx6f`` in place of repair's RVT ``BUFx3``;
* the ungated registers of hclk and clk_obs are padded to the level of their
  gated ones, which the tree builder had left a gate and a tree level earlier;
* hold is repaired in shift mode before routing (437 buffers, +0.3% area) and
  again after it.

.. list-table::
   :header-rows: 1

   * - Shift mode, FF
     - Before
     - After
   * - endpoints failing hold
     - 454
     - 0
   * - worst hold slack (ps)
     - -130.5
     - +10.6
   * - clk_dp insertion at SS (ps)
     - 460.6
     - 302.1

The port buffer, with the ECO's trim of the leaf pads, took the shift
insertion at SS from 364.0 to 311.5 ps.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts``, placement estimate
     - Final, extracted
   * - taps from 120 ps (ps)
     - -3.8 to +5.0
     - -6.3 to +0.9
   * - region means (ps)
     - 257.7 to 267.1
     - 255.0 to 263.3
   * - setup WNS at SS (ps)
     - +16.2
     - +14.6
   * - hold WNS at FF (ps)
     - +5.2
     - +10.6

On the final layout the skew at SS is 14.3 ps and the insertion 266.9 ps.
Sign-off's own timing of the final layout (slack, clocks, electrical,
routing, placement, grid and macros) passed, with setup +22.2 ps and hold
+10.5 ps, clk_dp port registers within 9.5 ps of their mean, and a mean
clk_dp arrival of 246.7 ps at SS, which it gives without the derate.

The placement estimate prices the trunk by the clock layers at their minimum
width, so it puts the far taps up to 60 ps later than the routed trunk does.
The delay pads are sized on that estimate, and the functional ECO trims them
on the extracted layout by their threshold flavour alone.

Global routing had no overflow (7,420 tracks short in the first routes, none
at the end; the tightest place at 98% of capacity), and the router left no
violation in the route or in either ECO. The stages from the legal placement
to the GDS took about two minutes.

Sign-off's drc (on 44 of the die's 216 windows, stock markers not judged) and
lvs passed on the GDS, with the SRAMs as black boxes. IR drop and power were
not run here. ASAP7 has no antenna rules, so no antenna repair ran.
