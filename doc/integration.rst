Piedmont-RFPWM integration notes
================================

``piedmont`` is the RF-PWM modulator of one transmit chain, handed over as a
hard block. The radio-unit chip places eight copies, one per chain. Each copy
takes baseband samples from its DFE upsampler on the west edge, drives its
frame to the DTC drivers on the east edge, takes its clock from the TX PLL at
the middle of the east edge, and is programmed over AHB-Lite from the north
edge. This page gives what you need, beyond the hand-off views, to place,
supply, clock, constrain and program a copy. The views and how they are built
are described in Piedmont-RFPWM hand-off views.

This page describes release 5.0, commit 905618d on main. Its ``clk_dp`` runs at
1474.56 MHz (678.1 ps), 12 times the NR sample rate of 122.88 MSPS, and the
block takes one sample and delivers four slots in every cycle. Each lane's
LUT of 256 words of 64 bits is held in two ``fakeram7_128x64`` banks, one for
levels 0 to 3 and one for levels 4 to 7, and each bank is clocked through a
clock gate of its own only in the cycles in which it is read or written
(Piedmont-RFPWM specification, Memories). With the two capture memories the
block holds ten SRAM macros. Release 5.0 has release 4.0's function,
registers, address map, latency, clocks, outline, pins and supply pins, with
less standard-cell area (Changes from earlier releases).

``make signoff SIGNOFF_ARGS=--record`` at commit 3872b60 built release 5.0
from synthesis to GDS and ended in SIGNOFF FAIL with 28 checks passed
(run 41). The goals check failed on the cell area alone, 7,465.9 um2 against
the goal of 7,231 um2. Every other goal and limit of the sign-off was met,
and every one of the project's own checks passed. The area goal stays open,
as does the starting utilization at the floorplan stage, 55.7% against the
specification's 54% (runs 40 and 41), so release 5.0 is not signed off. The
hand-off views were written from the layout of run 41, and reading them back
gave 68 checks passed and none failed (Piedmont-RFPWM hand-off views,
Reading the views back). The release run from a clean clone of 905618d ended
in SIGNOFF FAIL under the release bars on the open area goal alone, with the
same final layout (run 42).

Release 4.0 (commit 611d1da) stays the previous database. It is the last
release signed off under the release bars, on the layout of run 32 (runs 34
and 35).

The figures of this page are release 5.0's from run 41, with the layout's
reports under ``build/piedmont/reports/`` and the sign-off's under
``build/signoff/piedmont/``, unless a sentence names another release and
run. The outline, the pin positions and the supply pin shapes were read from
release 1.0's abstract (run 07, commit ce3e701), and run 41 found release
5.0's abstract equal to them. Each table names its source. What changed for
chip integration and firmware at each release is given at the end of this
page (Changes from earlier releases). Release 3.0 stays the database for a
product with ``fakeram_256x64`` LUTs, and release 2.0 for one with
``clk_dp`` at 1228.8 MHz.

Outline and pins
----------------

The outline and pins as routed in run 07, which every later release keeps,
and release 5.0's contents (run 41):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 179.712 x 112.320 um, 3,328 sites wide and 416 rows high
   * - Core
     - 175.392 x 108.000 um, 2.16 um inside the die on every side
   * - Signal pins
     - 296, on M4 on the west and east edges and on M5 on the north and
       south edges, each 0.024 x 0.084 um on a track of its layer
   * - Supply pins
     - ``VDD`` and ``VSS``, straps on M8 and M9 (see Supply)
   * - Contents
     - 52,333 standard cells and ten SRAMs

The outline was frozen with the RTL and is held by the specification's limit
on die area, so later releases keep it. In run 41 ``make check-lef-pins``
found the abstract's outline and all 298 pins equal to release 1.3's table,
which holds release 1.0's pins.

The pins are grouped by interface, each on the edge that faces its partner.
The stretches below are read from the hand-off abstract of run 07, in block
coordinates:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Stretch (um)
     - Why there
   * - ``iq_i``, ``iq_q``, ``iq_valid``, ``iq_tx_on``
     - west
     - M4
     - y 70.284 to 75.468
     - The DFE upsampler lies west, and the input register and CORDIC sit
       in the west part of the block.
   * - ``dtc_level`` and lane 0 frame bits
     - east
     - M4
     - y 88.140 to 97.644
     - The DTC drivers lie east. The north lanes' bits leave above the
       centre line and the south lanes' below it, each near its quadrant.
   * - lane 1 frame bits
     - east
     - M4
     - y 62.508 to 83.148
     - as above
   * - ``clk_dp``
     - east
     - M4
     - y 56.172
     - The TX PLL lies east. The trunk runs west from this pin along the
       centre line, between the north and south lanes.
   * - ``rst_dp_n`` and lane 3 frame bits
     - east
     - M4
     - y 35.244 to 55.116
     - as for the frame, and ``rst_dp_n`` beside its clock
   * - lane 2 frame bits
     - east
     - M4
     - y 19.020 to 29.100
     - as for the frame
   * - ``obs_i``, ``obs_q``, ``obs_valid``, ``clk_obs``, ``rst_obs_n``
     - south
     - M5
     - x 11.628 to 20.364
     - The observation ADC lies south, under the observation capture.
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north
     - M5
     - x 11.628 to 43.692
     - The bus fabric lies north, over the AHB slave.
   * - ``scan_*``
     - north
     - M5
     - x 43.788 to 177.516, ``scan_clk`` at 175.548
     - over the lanes, with ``scan_clk`` next to the clk_dp root

Lane ``k``'s frame bits are ``dtc_rise_code[10k+9:10k]``,
``dtc_fall_code[10k+9:10k]``, ``dtc_rise_valid[k]`` and ``dtc_fall_valid[k]``.

Orientation
~~~~~~~~~~~

A copy must keep the data flowing from west to east and its pins on the tracks
of their layers. Signal pins lie on the platform's M4 and M5 tracks (pitch
0.048 um, offset 0.012 um from the origin), and the outline is a whole number
of sites (0.054 um) and rows (0.27 um). The table gives the grid that the
lower-left corner of the placed outline must lie on, counted from the origin
of the top's tracks and rows:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pin sides
     - Lower-left corner
     - Use
   * - ``N`` (R0)
     - as signed off
     - x a multiple of 0.432 um, y a multiple of 2.16 um
     - allowed
   * - ``FS`` (MX)
     - west and east kept, ``clk_dp`` stays on the centre line. The AHB and
       scan pins face south and the observation pins north.
     - x a multiple of 0.432 um, y 1.08 um plus a multiple of 2.16 um
     - allowed where the bus fabric lies south of the copy and the
       observation ADC north of it
   * - ``FN`` (MY), ``S`` (R180)
     - I/Q enters on the east edge and the frame leaves on the west edge
     -
     - not allowed
   * - ``E``, ``W``, ``FE``, ``FW``
     - M4 pins land on the north and south edges, across their layer's
       direction, and the 179.712 um side is not a whole number of rows
     -
     - not allowed

The grid of ``N`` is the least common multiple of the site width and the M5
pitch in x, and of two rows and the M4 pitch in y. ``FS`` mirrors the M4 pins
about the middle of the block, which puts them half a track off unless the
copy moves by 1.08 um (four rows). The flip changes no timing, and the
hand-off views serve both orientations. No run has placed a copy in ``FS``.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 and the threshold-voltage layers over the
whole outline, so the top can neither route nor place cells across the block.
Only the Pad layer above M9 is free. Inside, the block routes signals on M2 to
M7, within the specification's limit of M1 to M7, and its grid uses M1, M2
and M5 to M9. The top reaches the west and east pins on M4 and the north and
south pins on M5, from outside the outline.


Supply
------

The supply pins are the block's top straps. The grid script places them at
offsets from the core's lower-left corner (4.0 um on M8 and 4.6 um on M9),
with 9.2 um between a ``VSS`` strap and the next ``VDD`` strap. In block
coordinates (run 07 abstract, which release 5.0's abstract equals by run 41's
check of the pins):

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Net
     - Width (um)
     - Pitch (um)
     - Strap centres (um)
     - Extent (um)
   * - M9
     - vertical
     - ``VSS``
     - 1.6
     - 21.6
     - x 6.76 to 157.96, eight straps
     - y 2.151 to 110.169
   * - M9
     - vertical
     - ``VDD``
     - 1.6
     - 21.6
     - x 17.56 to 168.76, eight straps
     - y 2.151 to 110.169
   * - M8
     - horizontal
     - ``VSS``
     - 1.6
     - 21.6
     - y 6.16 to 92.56, five straps
     - x 2.16 to 177.552
   * - M8
     - horizontal
     - ``VDD``
     - 1.6
     - 21.6
     - y 16.96 to 103.36, five straps
     - x 2.16 to 177.552

The straps stop at the core edge, and the abstract obstructs M8 and M9 around
them, so the top cannot reach them from the side. Connect them from above,
with Pad-layer straps across the block and V9 vias onto the M9 straps, at the
pitch given at the end of this section. The M8 straps are joined to the M9
straps inside the block and need no connection of their own.

Inside, the grid also holds one M8 strap per net in every 21.6 um (``VDD``
at y 3.56 to 89.96, ``VSS`` at y 19.56 to 105.96) and one M7 strap per net in
every 21.6 um, M5 straps over every LUT bank, and an M5 supply pair beside
each SRAM halo side that cuts the rails. These are not pins, and the inner M8
straps lie under the abstract's obstruction of M8 and M9, so the top sees
none of them. In run 41 ``make check-supply-metal`` found release 5.0's
supply metal equal to release 4.0's table on all 40 layers and vias, and the
straps from M6 up and their vias equal to release 1.3's. Piedmont-RFPWM
floorplan, Power grid, describes the rest of the grid.

The specification shares the static drop of 2.5% per rail between the block
and the chip's grid, 1.25% (7.9 mV) each, because their drops add
(Piedmont-RFPWM specification, Supply). The sign-off's IR check feeds each
rail as an ideal source along the whole length of its eight M9 straps.
``make ir-top-vias`` feeds it instead through one via on each M9 strap where
a top strap of the same net crosses it, with the top's straps over the
block's own M8 supply straps (21.6 um apart for each net, 40 points a rail,
``signoff/piedmont_grid_vias.toml``). The block's drop at full load (run 41,
``build/signoff/piedmont/report.json`` and
``build/signoff/piedmont-grid-vias/report.json``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed
     - Block's drop
     - Worst point (um)
     - Margin under the share
   * - ``VDD``
     - ideal
     - 0.835% (5.26 mV), estimate
     - lane 1's low LUT bank, 119.01, 75.60
     - 0.41% (2.6 mV)
   * - ``VSS``
     - ideal
     - 0.803% (5.06 mV), estimate
     - a buffer of lane 3's clock tree (``clkbuf_2_0__f__0129_``), 120.31,
       48.60
     - 0.45% (2.8 mV)
   * - ``VDD``
     - through vias
     - 0.953% (6.00 mV), estimate
     - lane 2's low LUT bank, 52.10, 12.96
     - 0.30% (1.9 mV)
   * - ``VSS``
     - through vias
     - 0.910% (5.73 mV), estimate
     - lane 1's high LUT bank, 119.01, 98.98
     - 0.34% (2.1 mV)

The worst points lie on M4 at the banks' pin side, except the worst ``VSS``
point with the ideal feed, which lies on the M1 rail under the clock buffer.
M6 and M7 carry most of each ``VDD`` drop. ``doc/images/ir_4.0_VDD.png``,
``ir_4.0_VSS.png`` and ``ir_4.0_vias_VDD.png`` map release 4.0's drop
(``make ir-maps``, run 34), whose worst ``VSS`` point lay at the ``clk_dp``
root mux by the east edge. ``ir_5.0_VDD.png``, ``ir_5.0_VSS.png`` and
``ir_5.0_vias_VDD.png`` map release 5.0's (``make ir-maps``, run 41).

The drop is static, at SS (0.63 V), with the standard cells at the activity
of the sustained workload and each SRAM at its Liberty power plus the stated
1.2 mW of a 128x64 macro. It rests on the SRAMs' typical-only views and
stated power, so it is an estimate, and it exists for SS only.

Every release has been judged with the same feed points, so that the
releases compare. The chip's 1.25% must therefore cover its own grid down to
the block's M9 straps, including the run along each strap between the top's
vias. An M9 strap is 1.6 um wide, and the sign-off's M9 resistance of 0.401
ohm per square gives 0.25 ohm/um along it. At full load each ``VDD`` strap
carries about 13 mA (67.832 mW at 0.63 V over eight straps). The difference
between the two feeds grows with the square of the via pitch along the
straps. Cross each copy with the top's straps at most 21.6 um apart, and
place a V9 via onto every M9 strap of the net at each crossing.

Clocks
------

The pin positions are those of the run 07 abstract:

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
     - Mode
   * - ``clk_dp``
     - TX PLL
     - 1474.56 MHz (678.1 ps)
     - east edge, y 56.172, M4
     - functional
   * - ``clk_obs``
     - observation ADC
     - 491.52 MHz (2034.5 ps)
     - south edge, x 20.364, M5
     - functional
   * - ``hclk``
     - bus fabric
     - 400 MHz (2500 ps)
     - north edge, x 20.844, M5
     - functional
   * - ``scan_clk``
     - tester
     - 100 MHz (10 ns)
     - north edge, x 175.548, M5
     - scan shift

The three functional clocks are asynchronous to one another, and every
crossing between them is synchronized inside the block, so the top needs no
relation between them. While ``scan_mode`` is 1, a mux at the root of each
functional clock selects ``scan_clk``. Keep ``clk_dp`` running while the
transmitter is off. The idle figures assume it, and every clk_dp register
access and LUT commit waits for a handshake with clk_dp. Stopping it has not
been verified.

Insertion delay and arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are counted from the block's clock pin, as the late arrival of the
rising edge with the 5% timing derate, on the extracted final layout. The
latest leaf includes the SRAM clock pins. The port registers are the
registers on the clock's own interface: the I/Q inputs and the frame for
``clk_dp``, the observation inputs for ``clk_obs``, the AHB-Lite ports for
``hclk``, and in shift mode the first and last flops of the 16 chains. The
budget reference is the point from which the SDC counts every port budget: the
mean arrival over all registers of the clock, midway between early and late.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Latest leaf (ps)
     - Port registers
     - Mean at the port registers (ps)
     - Range at the port registers (ps)
     - Budget reference (ps)
   * - ``clk_dp``
     - functional
     - SS
     - 291.9
     - 132
     - 275.2
     - 272.5 to 278.2
     - 264.4
   * - ``clk_dp``
     - functional
     - FF
     - 174.3
     - 132
     - 163.7
     - 160.7 to 167.0
     - 163.1
   * - ``clk_obs``
     - functional
     - SS
     - 293.6
     - 33
     - 278.3
     - 200.2 to 280.9
     - 243.2
   * - ``clk_obs``
     - functional
     - FF
     - 164.8
     - 33
     - 155.8
     - 109.8 to 157.4
     - 136.2
   * - ``hclk``
     - functional
     - SS
     - 297.8
     - 123
     - 258.1
     - 213.9 to 297.8
     - 235.2
   * - ``hclk``
     - functional
     - FF
     - 166.2
     - 123
     - 142.3
     - 115.5 to 166.2
     - 129.7
   * - ``scan_clk``
     - shift
     - SS
     - 469.1
     - 32
     - 319.9
     - 297.6 to 461.0
     - 289.6
   * - ``scan_clk``
     - shift
     - FF
     - 268.6
     - 32
     - 189.0
     - 176.0 to 262.0
     - 177.5

The latest-leaf and port-register figures are those of the integration
report (``scripts/report_integration.tcl``) on release 5.0's final layout and
its extraction in run 41, ``build/piedmont/reports/integration_clocks.txt``.
Its ``clk_dp`` figures in the functional mode agree with those of the clock
check (``build/piedmont/reports/clocks.txt``). The budget references are
copied from run 41's sign-off report (``build/signoff/piedmont/report.json``,
figures ``clock_arrival_<clock>_<mode>_<corner>_ns``), and no script of the
project computes them. The specification's insertion limit of 350 ps binds
``clk_dp`` alone, and the project's clock check holds it to 340 ps. In shift
mode ``scan_clk`` reaches the ``clk_dp`` leaves by 316.0 ps at SS (clock
check), and its latest leaf, the write clock pin of the observation capture
SRAM in the clk_obs tree, 153.1 ps later. The buffer of the west branch adds
a level to the hclk and clk_obs trees in shift mode only (run 31).

To meet the budgets of the next section as they stand, clock the DFE's output
registers and the DTC drivers' input registers at the mean port-register
arrival of ``clk_dp``, counted from the copy's ``clk_dp`` pin: 275.2 ps later
at SS and 163.7 ps at FF. A top tree that is early or late moves that
difference from one side of each budget to the other. The block's trunk is
built of SLVT cells and its regional trees of LVT cells, and the tree is 1.68
times as slow at SS as at FF, so a top tree of other cells matches it at one
corner only. Time both corners with the hand-off models, which carry the
block's own arrivals. The same applies to ``clk_obs`` against the observation
ADC and to ``hclk`` against the bus fabric, where the budgets are wide.

Port timing
-----------

Each budget is judged by the sign-off against the mean clock arrival of the
previous section, at every corner, with the committed SDC of each mode
(``constraints/piedmont_func.sdc``, ``constraints/piedmont_shift.sdc``) and the
limits of ``signoff/piedmont.limits.toml``:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - I/Q from the DFE
     - ``iq_*``
     - ``clk_dp``
     - 330, 0
     -
   * - Frame to the DTC drivers
     - ``dtc_*``
     - ``clk_dp``
     -
     - 410, 0
   * - Observation ADC
     - ``obs_*``
     - ``clk_obs``
     - 810, 0
     -
   * - AHB-Lite
     - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 1100, 0
     - 1100, 0
   * - Resets
     - ``rst_dp_n``, ``rst_obs_n``, ``hresetn``
     - none
     - asynchronous, see below
     -
   * - Scan, functional mode
     - ``scan_mode``, ``scan_en``, ``scan_in*``
     -
     - held at 0
     -
   * - Scan, functional mode
     - ``scan_out*``
     -
     -
     - carries nothing, bounded to 678.1 ps inside the block
   * - Every port, shift mode
     - all but ``scan_clk`` and ``scan_mode``
     - ``scan_clk``
     - 3000, 0
     - 3000, 0

Every input was driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF, in both modes. Sign-off timed every corner, and setup is tightest at
SS (0.63 V, 100 C) and hold at FF. The setup uncertainty is 25.0 ps on
``clk_dp``, the specification's figure, which release 5.0 keeps at its
shorter period, 3% of the period on ``clk_obs`` (61.1 ps) and ``hclk``
(75.0 ps), and 300 ps on ``scan_clk``. The hold uncertainty is 8 ps on every
clock. Cells and wires carry 5% on-chip variation and the SRAMs 10%. The
hand-off Liberty models leave out the driving cell and take the top's own
slew and load (Piedmont-RFPWM hand-off views, Timing models).

By the sign-off of run 41, every port budget is met. The worst setup slack
inside the block is +20.2 ps at SS in functional mode and +5,708 ps in shift
mode. The worst hold slack at FF is +8.6 ps in functional mode and +3.3 ps
in shift mode, from ``scan_in[6]`` into the first flop of chain 6.

The block's figures and its timing models follow the layout tool, which times
the inputs of a gate that carry one signal as switching together and takes an
output delay's reference pin in its own way. If you time the block's netlist
in OpenSTA with the hand-off SDC, the ``clk_dp`` outputs and the AHB ports
read more slack than the block's figures. Time a copy with the hand-off
models, or add the margins that Piedmont-RFPWM hand-off views gives under
Joined inputs and What is not checked.

The resets need no timing relation to any clock. Each reset pin reaches only
the clear pins of its reset synchronizers, whose spread inside the block is
bounded to one ``clk_dp`` period, and its release is taken on each clock by
the synchronizers. A reset must still be free of glitches, because any low
pulse clears the synchronizers.

Functional mode takes ``scan_mode``, ``scan_en`` and ``scan_in`` as 0. Tie
them low at the top, or have the test controller hold them low outside test.

Resets
------

All three resets are active low, asserted asynchronously and released through
a synchronizer and two delay flops in every domain that they enter
(Piedmont-RFPWM specification, Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Enters
     - Alone, it resets
     - AHB-Lite during and after it
   * - ``rst_dp_n``
     - 16 clk_dp cycles (10.85 ns)
     - clk_dp, hclk
     - the whole clk_dp domain (pipeline, frame to 0, level loop, NCO,
       configuration registers, transmit capture). The LUT contents are
       kept.
     - A clk_dp register access, a ``LUT_HI`` commit or a transmit arm ends
       with ERROR while ``STATUS.DP_RESET`` is 1, which lasts until four
       hclk edges after release. hclk registers answer throughout.
   * - ``rst_obs_n``
     - 16 clk_obs cycles (32.6 ns)
     - clk_obs, hclk
     - the observation input and capture
     - An observation arm ends with ERROR while ``STATUS.OBS_RESET`` is 1,
       until four hclk edges after release.
   * - ``hresetn``
     - 16 hclk cycles (40 ns)
     - hclk, clk_dp, clk_obs
     - the AHB-Lite slave and the hclk registers. The handshake receivers
       return to idle and a running capture stops. The clk_dp registers,
       the LUT and the pipeline are not affected.
     - Every transfer in the first four hclk edges after release ends with
       ERROR.

A domain leaves reset four of its own rising edges after its reset pin rises.
While a domain is in reset its port takes nothing: samples on ``iq_*`` or
``obs_*`` are dropped and the frame is 0. A reset of one domain never
disturbs the datapath of another.

After ``rst_dp_n``, wait until ``DP_RESET`` reads 0, then rewrite every clk_dp
register and any LUT word whose commit the reset may have cut
(Piedmont-RFPWM interface, AHB-Lite slave).

Scan
----

``scan_mode`` is static. Hold it at 1 through the whole test and at 0 in
functional operation. While it is 1, every root mux selects ``scan_clk``,
every clock gate is open and the synchronized resets are held inactive.
``scan_en`` at 1 shifts and at 0 captures. Shift mode leaves ``scan_en`` free,
so shift and capture were both timed at 100 MHz. Hold ``rst_dp_n``,
``rst_obs_n`` and ``hresetn`` high through the test, because the 14 reset
synchronizer flops clear straight from the pins and lie in no chain.

The 6,687 scan flops form 16 chains, each in one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. The integration report traced them on
release 5.0's final layout in run 41
(``build/piedmont/reports/integration_scan.txt``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - ``scan_out``
   * - 0 to 6, 10 to 14
     - clk_dp
     - 461
     - inverted
   * - 8, 15
     - clk_dp
     - 460
     - true
   * - 7
     - hclk
     - 142
     - true
   * - 9
     - clk_obs
     - 93
     - inverted

The chains are stitched again at every release, by location up to release
4.0 and by clock leaf after the clock tree from release 5.0 on, so their
lengths, polarities and the place of the hclk chain differ between releases.
Take a chip-level test program's chains from the table of the release that
you place. The kit's scan flops have only an inverting output, so a chain of
odd length delivers the complement of its input. Shifting a whole pattern
takes 461 cycles, 4.61 us at 100 MHz. The RTL ties ``scan_out`` to 0
(Piedmont-RFPWM interface, Ports), so a chip-level scan simulation must use
the hand-off netlist.

The SRAMs lie in no chain. In scan mode the eight LUT bank gates are open,
and each bank is clocked at every ``scan_clk`` edge with its chip enable low,
so that it neither reads nor writes.

The scan shift simulation of run 41, on the netlist of the final layout,
shifted a pattern through every chain and found each length and polarity as
stitched. No test patterns were generated, and capture was timed but not
simulated.

Firmware sequences
------------------

The register map and the outcome of every access are in Piedmont-RFPWM
interface. The sequences below matter at the chip level, because they set the
block's idle power and decide which accesses succeed.

Start and end of transmit
~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gating follows ``iq_tx_on`` alone, and firmware has no gating register.
When the DFE raises ``iq_tx_on``, every transmit gate opens for the next
``clk_dp`` edge, the one at which the CORDIC takes the first sample. A sample
is taken only while ``iq_tx_on`` and ``iq_valid`` are both 1. Its frame
leaves 31 cycles after the sample is presented, whatever the data, registers
or gating.

When the DFE lowers ``iq_tx_on``, the block drains for 64 cycles (43.4 ns).
The last frames leave, and ``dtc_level`` returns to 0 at most 15 cycles
(10.2 ns) after the last valid sample's frame. The gates then close, and
``STATUS.TX_ACTIVE`` falls a few hclk cycles later. The DFE must hold
``iq_tx_on`` low through the uplink slots, because a high ``iq_tx_on`` keeps
every gate open even without valid samples, and the idle power of the Power
section no longer holds.

LUT writes
~~~~~~~~~~

Write the clk_dp registers and the LUT only between transmit slots, while
``STATUS.TX_ACTIVE`` is 0. A clk_dp register write or a ``LUT_HI`` commit
made while clk_dp is transmitting or draining ends with ERROR and changes
nothing. For each word ``m``, write ``LUT_LO`` and then ``LUT_HI``, which
commits the word to all four lane LUTs in one clk_dp cycle after a handshake
of about ten hclk cycles. The lanes register the commit at one edge and write
the bank that holds the word at the next (Piedmont-RFPWM specification,
Memories). A full table of 256 words takes roughly 3,000 hclk cycles (about
8 us), an estimate from those wait states. A commit whose handshake meets the
rise of ``iq_tx_on`` is judged when it reaches clk_dp. If transmitting has
begun there, it ends with ERROR and writes nothing, and otherwise the word is
written ahead of the burst's first LUT read (Piedmont-RFPWM interface,
Concurrent requests). Finish the table before the DFE's next transmit slot,
and repeat every commit that ended with ERROR. The lane gates and the gate of
the word's bank open only for the commit.

Captures
~~~~~~~~

Write ``CAPTURE_ARM`` with bit 0 for the transmit capture, bit 1 for the
observation capture, or both. The write ends with ERROR, and arms nothing,
while a named capture is still pending or its domain is in reset. The
capture then takes the next 256 valid samples of its own domain, which an
unbroken transmit stream delivers in 173.6 ns. Poll ``STATUS.TX_DONE`` or
``STATUS.OBS_DONE``, then read ``TX_CAPTURE[m]`` (``0x2000 + 4m``) or
``OBS_CAPTURE[m]`` (``0x3000 + 4m``), each ``{Q, I}``. A read while its
capture runs returns the entry's old or new sample. An armed capture keeps
its clock gate open until it has its 256 samples, so arm it just before the
slot that you want to capture.

Carrier and dwell
~~~~~~~~~~~~~~~~~

The carrier words and the dwell are counted in slots and ``clk_dp`` cycles,
so their values in frequency and time follow the ``clk_dp`` frequency. Take
the words for 1474.56 MHz from Piedmont-RFPWM interface, Carrier and dwell
settings. Firmware that must also run on release 2.0 must take the speed
grade from the chip's configuration, because the same words give another
carrier and dwell there (Changes from earlier releases).

Several copies
~~~~~~~~~~~~~~

Each copy decodes ``ahb_haddr[15:0]`` and answers ERROR outside its map, so
give each copy its own ``ahb_hsel`` and a 64 KiB window. ``ID`` reads
``0x50494544`` in every copy, so firmware must tell the copies apart by
address.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell
     - Use
   * - ``g_lane[0..3].u_lane.u_lut.u_ram_low``
     - ``fakeram7_128x64``
     - each lane's LUT words of levels 0 to 3
   * - ``g_lane[0..3].u_lane.u_lut.u_ram_high``
     - ``fakeram7_128x64``
     - each lane's LUT words of levels 4 to 7
   * - ``u_tx_capture.u_ram.u_ram``, ``u_obs_capture.u_ram.u_ram``
     - ``fakeregfile_128x64``
     - transmit and observation captures

The kit provides no layout for these memories, and the block's GDS holds both
cells empty (the read-back of run 41 found them as its only black boxes). You
must merge the memories' own GDS at the top under these cell names before
DRC, LVS or tape-out. Their Liberty views are typical only, and the SDC
derates them by 10% each way at both corners.

Each bank's gate passes an edge only in a cycle in which its lane reads or
writes that bank. On the workload the low banks are clocked in 54.5% of the
cycles and the high banks in 44.9% (run 41, project's power check), so one
bank of each lane is clocked in nearly every cycle of a stream. A bank draws
the same Liberty energy at each clock edge as the ``fakeram_256x64`` that it
replaces, so the LUTs' clock power falls only by the cycles in which a bank
is not clocked.

Every figure that rests on these views or on the stated macro power is an
estimate: the IR drop of the Supply section, the power figures that include
the SRAMs, the paths inside the block that start or end at an SRAM, and the
``ahb_haddr`` arcs of the hand-off models (Piedmont-RFPWM hand-off views,
Estimates).

Clock trunk plan and routed latencies
-------------------------------------

``clk_dp`` is built as a planned trunk with one regional gate per region
(Piedmont-RFPWM floorplan, Clock trunk plan). The plan budgets each tap and
each region's leaves at SS in the functional mode, and the specification
accepts a routed tap within 30 ps of its budget. Every tap is budgeted at
120 ps and every region's leaves at 280 ps, the trees below the regional
gates being LVT cells. Each LUT bank gate hangs on the level above its lane's
leaf buffers and drives its bank's clock pin alone, and the clock check
counts the bank pins as leaves of their lane. Run 41, clock check
(``build/piedmont/reports/clocks.txt``), SS, functional mode:

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap budget (ps)
     - Routed tap (ps)
     - Error (ps)
     - Leaf budget (ps)
     - Routed leaf mean (ps)
   * - lane1
     - 120
     - 122.8
     - +2.8
     - 280
     - 279.9
   * - lane3
     - 120
     - 122.9
     - +2.9
     - 280
     - 278.1
   * - lane0
     - 120
     - 118.0
     - -2.0
     - 280
     - 279.6
   * - lane2
     - 120
     - 118.1
     - -1.9
     - 280
     - 276.5
   * - level
     - 120
     - 115.9
     - -4.1
     - 280
     - 276.8
   * - front
     - 120
     - 116.8
     - -3.2
     - 280
     - 275.2
   * - capture
     - 120
     - 117.0
     - -3.0
     - 280
     - 272.9
   * - bank
     - 120
     - 118.8
     - -1.2
     - 280
     - 283.0
   * - always-on
     - 120
     - 120.9
     - +0.9
     - 280
     - 275.1

Every tap lies within 4.1 ps of its budget, and every region's leaves within
12.4 ps of 280 ps (lane0 and lane3, down to 267.6 ps). The latest of the nine
SRAM clock pins on ``clk_dp`` is lane 1's high bank at 278.7 ps, and the
check does not report the earliest. The skew is 24.3 ps at SS and 18.7 ps at
FF, against the specification's 80 ps. The budgets exist for SS in the
functional mode only. The same report gives the leaf ranges, the FF corner
and shift mode, and Piedmont-RFPWM floorplan, Routed clock, describes the
check.

Power
-----

Power was computed at SS only, on the final layout with its extraction, with
activity from a gate-level simulation of the testbench. Idle is the
testbench's idle window, with the transmitter off, the bus idle and every
clock running. Full load is its sustained stream of one sample a cycle. The
sign-off and the project's power check each compute their own figure, and
the project's check reads 0.58 mW more standard-cell power on this layout,
so compare releases on one figure only. The limits are those of the
specification (Piedmont-RFPWM specification, Power) and of the sign-off
configuration's goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 5.0 (run 41)
     - Limit
     - Source
   * - Standard cells, full load (``power_mw - macro_power_mw``)
     - 36.484 mW
     - 37.33 mW
     - sign-off
   * - Whole block, full load, SRAMs at their Liberty power plus the
       stated 1.2 mW each
     - 67.832 mW, of which 31.348 mW in the SRAMs (12.0 mW stated),
       estimate
     - 68.68 mW
     - sign-off
   * - Each LUT bank at full load, by Liberty
     - low banks 2.319 to 2.330 mW, high banks 1.905 to 1.914 mW, estimate
     -
     - sign-off's power report
   * - Each capture SRAM at full load, by Liberty
     - 1.205 mW, estimate
     -
     - sign-off's power report
   * - Standard cells, full load
     - 37.059 mW
     - 37.97 mW
     - power check
   * - Whole block, full load
     - 68.364 mW, of which 19.305 mW by the SRAMs' Liberty views and
       12.000 mW stated, estimate
     - 70.76 mW
     - power check
   * - Standard cells, idle
     - 2.078 mW
     -
     - power check
   * - Idle over full load, standard cells
     - 5.6%
     - 15%
     - power check
   * - SRAMs, idle, from their Liberty views alone
     - 3.44 mW, estimate
     -
     - power check, idle report
   * - Standard cells at full load with ``clk_dp`` at 1228.8 MHz
     - 30.901 mW, idle 6.5%
     -
     - ``make report-power-1228``

A saturated sample clocks the register bank once more (Piedmont-RFPWM
specification, Saturation count), so a stream that saturates often draws a
little more. That was measured on release 2.0 only (run 24).

Not covered
-----------

* Release 5.0 is not signed off. Its standard cells take 7,465.9 um2 against
  the goal of 7,231 um2 (run 41), and that goal stays open.
* The ``FS`` orientation and the top's connection to the supply straps are
  derived from the views. No top-level run has tried them.
* The IR drop, the SRAM power and every SRAM path are estimates, for the
  reasons given under SRAMs. The IR drop and power exist for SS only.
* The feed through the top's vias was judged for one strap pattern only
  (top straps over the block's M8 supply straps, run 41). A sparser pattern
  drops more.
* The SRAMs' layouts are not part of the hand-off and must come from the
  memory provider.
* Both SPEF files hold the same extraction, and the Liberty models leave out
  the path exceptions given with ``-to`` (Piedmont-RFPWM hand-off views).
* An OpenSTA top that times the block's netlist reads the ``clk_dp`` outputs,
  the AHB ports and the paths through gates with joined inputs differently
  from the block's figures (Port timing).
* The clock check judges the port registers in the functional mode only. The
  shift-mode figures of the Clocks section are reported but have no limit.
* No scan test patterns exist. Sign-off's DRC ran on 44 of the die's 216
  windows in each run. Three further draws passed on release 4.0's GDS
  (run 32), and none was made on release 5.0's. The draws may overlap, so
  the die is not covered whole.

Changes from earlier releases
-----------------------------

Every release keeps release 1.0's outline, its 296 signal pins and its
supply pins, so a copy of any release fits where another sits, in the same
orientations. Each release wrote its views from the layout of its own
commit, and that commit holds the integration notes of its time, with the
tables of the release as they then stood. Its run records give its sign-off
figures.

Release 5.0 (commit 905618d, runs 37 to 42)
recovers standard-cell area, from 8,035.1 to 7,465.9 um2 (run 34 against
run 41), through three RTL changes inside the datapath, scan chains stitched
again by clock leaf, downsizing and the kit's hold buffers (Piedmont-RFPWM
floorplan, Area recovery of release 5.0). The pins, outline, supply pins,
supply metal and the ten macros are release 4.0's. The timing models, SDC,
netlist, SPEF, GDS and power are new. The mean ``clk_dp`` arrival at the port
registers moved from 274.6 to 275.2 ps at SS and from 164.6 to 163.7 ps at
FF (run 34 against run 41), so a top tree balanced for release 4.0 must be
lengthened by 0.6 ps at SS and shortened by 0.9 ps at FF. Insertion at SS
rose from 288.0 to 291.9 ps in functional mode and from 312.1 to 316.0 ps in
shift mode. By the sign-off the standard cells fell from 37.322 to
36.484 mW and the whole block from 68.671 to 67.832 mW. The chains hold
6,687 flops instead of 6,970, the hclk chain moved from chain 6 to chain 7,
and a pattern shifts in 461 cycles instead of 482. For firmware nothing
changes, because the register map, address map, sequences and latency of 31
cycles are release 4.0's. Release 5.0 misses its area goal of 7,231 um2 and
is not signed off.

Release 4.0 (commit 611d1da, runs 32, 34 and 35) replaces each lane's
``fakeram_256x64`` by two ``fakeram7_128x64`` banks behind bank gates. The
function, registers, address map, latency, clocks and frame are release
3.0's. The timing models, SDC, netlist, SPEF, GDS and power are new, and the
grid adds an M5 pair beside each of the ten SRAM halos inside the block. The
mean ``clk_dp`` arrival at the port registers fell from 281.8 to 274.6 ps at
SS and from 174.1 to 164.6 ps at FF (run 27 against run 34), so a top tree
balanced for release 3.0 must be shortened by 7.2 ps at SS and 9.5 ps at FF.
Insertion at SS fell from 294.7 to 288.0 ps in functional mode and from
348.9 to 312.1 ps in shift mode. By the sign-off the standard cells rose
from 37.009 to 37.322 mW and the whole block fell from 70.232 to 68.671 mW.
For firmware nothing changes. A ``LUT_HI`` commit writes the banks one
``clk_dp`` cycle later, which no bus access can see. A commit met by a rising ``iq_tx_on`` still leaves at least
13 cycles from the edge that judges it to the burst's first valid sample at
the lanes, which is now 10 cycles after the bank write instead of 11.

Release 3.0 (commit a58042a, runs 27 and 28) is the faster speed grade,
with ``clk_dp`` at 1474.56 MHz (678.1 ps) instead of 1228.8 MHz (813.8 ps)
on release 2.0's sources. The TX PLL must deliver the new clock and the DFE
one sample in each of its cycles. A slot lasts 169.5 ps instead of 203.5 ps,
so one step of an edge code is 0.1656 ps instead of 0.1987 ps. The models,
SDC, netlist, SPEF, GDS and power were new, and the grid added an M5 supply
pair beside each SRAM halo, which the abstract does not show. Its layout
draws 31.317 mW at 1228.8 MHz by the power check, 2.55 mW more than release
2.0 for its faster cells (run 27), so release 2.0 stays the database for
that clock. For firmware the registers, the outcomes and ``ID`` are release
2.0's, but a carrier word of release 2.0 puts the carrier 1.2 times as high
(its 3.5 GHz word ``0xB64AAAAB`` gives 4.2 GHz), and every time counted in
``clk_dp`` cycles shrinks to 5/6. To keep release 2.0's shortest hold of a
level, write release 2.0's ``DWELL`` times 1.2, rounded up. Values up to 12
have such an equivalent (12 becomes 15), and 13 to 15 have none. A longer
dwell costs in-band error: on the workload the level loop gives -66.5 dB at
a dwell of 2 and -51.9 dB at 3 on release 3.0, against -61.2 dB at release
2.0's reset dwell (Level loop shaping analysis, Results at both clk_dp
rates).

Release 2.0 (commit c37bd87, runs 23 and 24) is the block implemented anew
from synthesis of the sources that hold ``LEVEL_SAT``, with power planned
into synthesis, the clock tree and placement. Its outline, pins and supply
metal are release 1.3's (run 23). The trees below the regional gates became
LVT cells with a leaf budget of 280 ps instead of 260 ps, so the ``clk_dp``
insertion at SS rose from 273.3 to 296.0 ps and the mean arrival at the port
registers from 258.0 to 276.2 ps at SS and from 156.6 to 162.7 ps at FF. A
top tree balanced for release 1.3 had to be lengthened by 18.2 ps at SS and
6.1 ps at FF. The scan chains were stitched again (6,929 flops, with the
hclk chain moved from chain 5 to chain 4). Full-load standard-cell power
fell from 28.856 to 28.768 mW by the power check and from 28.570 to
28.382 mW by the sign-off, and idle from 1.213 to 1.137 mW. Nothing changed
for firmware.

Release 1.3 (commit dd3e5cd, runs 19 and 20) is release 1.2 with
``LEVEL_SAT`` at ``0x001C`` added as a functional ECO (Piedmont-RFPWM
interface, Address map). The netlist, models and power changed, while the
abstract, pins and supply metal are release 1.2's. Scan chains 3 and 8 grew
to 505 and 492 flops (run 19). For firmware the address ends OKAY from
release 1.3 on and with ERROR in releases 1.0 to 1.2, so firmware that must
run on every release can tell them apart by that response. Read it after ``TX_ACTIVE`` has fallen to get a burst's count, and
write it (any value) while the transmitter is off to clear it.

Release 1.2 (commit 765ac13, runs 17 and 18) is release 1.1 with a power
recovery ECO that moved 17,446 cells to a slower threshold voltage in place.
Only the timing models and the power changed for chip integration.
Full-load standard-cell power fell from 30.110 to 28.710 mW by the power
check, 4.6% less, which misses the specification's limit of 10% less.
Release 2.0 misses it too.

Release 1.1 (commit 70cbaba, runs 09 and 10) is release 1.0 with a supply
ECO that added the inner M7 and M8 straps and rerouted 141 signal nets around
them. Release 1.0 (commit 2d4cc2e, runs 07 and 08) dropped 2.31% on
``VDD``, which left the chip's grid 0.19% of the specification's 2.5%.
Release 1.1 dropped 0.82% and 0.78% (run 09), and 0.90% and 1.02% fed
through the top's vias (run 11), within the block's share of 1.25% a rail,
which every later release meets.
