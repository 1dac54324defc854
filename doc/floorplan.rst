Piedmont-RFPWM floorplan
========================

The block is one flat level in ASAP7, placed on a die 1.6 times as wide as it
is high. Samples enter on the west edge and frames leave on the east edge, so
the data flows from west to east. The front end (input register and CORDIC),
the bus logic and the two capture SRAMs fill the west part, and the level
column stands against the lanes. The four slot lanes fill the east part as
four quadrants, each with its LUT as two SRAM banks stacked in a column at the
west side of the quadrant, so that the LUT's pin face looks east into the
lane's multipliers. The ``clk_dp`` trunk runs west from the middle of the east
edge along the die's horizontal centre line, between the north and the south
lanes.

This document is the plan of release 6.0. Release 6.0 places release 5.0's
netlist on a new outline, derived from that netlist at the specification's
starting utilization of 54%. It keeps release 5.0's RTL, function, registers,
address map, latency of 31 cycles, ten macros, clk_dp at 678.1 ps, pin list,
each pin's side and the pins' order along each side. The outline, the macro
and pin places, the taps and the power grid are new, so chip integration
receives a new abstract and places its eight copies anew. The planned figures
come from the trial of run 43, which built the floorplan to the legal
placement. Release 6.0's routed figures will come from the run that routes
it. Where a figure does not depend on the outline, such as the derivation of
the tap budgets, the routed figure of an earlier release is kept with its run.
Where it does, release 5.0's routed figure is given for comparison and named
as release 5.0's (run 41). The outline, places and routed clock of releases
1.0 to 5.0 are kept in the release history, with the run records that it
names.

.. figure:: images/routed.png

   Release 6.0 routed, drawn by ``flow/picture.tcl`` from run 44's final DEF
   with the regions of its floorplan report.

You build the layout with ``make detail`` (up to the legal placement) and
``make eco gds`` (up to the final layout and its GDS). Each stage reads the
database of the stage before it and writes ``build/piedmont/STAGE.odb`` and
``STAGE.def``, with its log in ``build/piedmont/logs``. The stages and their
settings are described in Stages and margins.

Outline
-------

The outline is derived from the netlist that it holds. The floorplan stage
counts release 5.0's netlist, which release 6.0 keeps, as 7,094.8 um2 of
synthesized cells, each flop at its scan twin's area, and 3,451.0 um2 of
SRAMs, 10,545.8 um2 in all (run 38, and the same in run 43). At the
specification's starting utilization of 54% that needs a core of 19,529.3
um2. Three rules fix the shape. The core keeps a margin of 2.16 um to the die
on every side, the die is 1.6 times as wide as it is high, and the core's row
count is a multiple of eight. The core can therefore grow only in steps of
eight rows:

.. list-table::
   :header-rows: 1

   * - Rows
     - Core (um)
     - Core area (um2)
     - Starting utilization
   * - 400
     - 175.392 x 108.000
     - 18,942.3
     - 55.7%, release 5.0's die
   * - 408
     - 178.848 x 110.160
     - 19,701.9
     - 53.5%
   * - 416
     - 182.304 x 112.320
     - 20,476.4
     - 51.5%

Only 408 rows fall between 53.0% and 54.0%, and release 6.0 takes them:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 183.168 x 114.480 um (20,969.1 um2), 1.600 to 1
   * - Core
     - 2.160, 2.160 to 181.008, 112.320 um, 178.848 x 110.160 um
       (19,701.9 um2)
   * - Rows
     - 408 rows of 0.27 um, each of 3,312 sites of 0.054 um
   * - Centre line
     - y 57.240 um, the boundary between rows 204 and 205

Against release 5.0's die of 179.712 x 112.320 um the die grows by 3.456 um in
x and 2.16 um in y, a scale of 53/52 on both axes. The locked limits hold the
die area as a goal of at most 20,970 um2. The floorplan stage fixes this
outline and does not solve it again on each run. A netlist that moves the
starting utilization out of 53.0 to 54.0% needs a new outline.

Eight rows are 2.16 um, or 45 pitches of the M4 tracks (0.048 um). The SRAMs
that lie against the north core edge therefore have their M4 pins on the
tracks, and the centre line falls on a row boundary. A core of 402 rows had
put those SRAMs 12 nm off the track grid, and the router found no access point
to their pins (run 03). The same 2.16 um is the margin from the core to the
die.

Utilization
~~~~~~~~~~~

The floorplan stage counts each flop at the area of its scan twin, because the
scan swap comes after it. It prints the starting utilization against a band
of 53.0 to 54.0%, as MET inside the band and OUT outside it. The band reaches
one point below the specification's 54%, because a step of eight rows moves
the utilization by about one point. Release 6.0's figures at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Counted
     - Utilization
     - Run
   * - floorplan
     - 7,094.8 um2 of synthesized cells and 3,451.0 um2 of SRAMs
     - 53.5%, MET
     - 43
   * - legal placement
     - the detailed placement stage's own report
     - 55.2%
     - 43
   * - legal placement
     - cells and macros without taps, end caps and fill (floorplan check)
     - 54.6%
     - 43
   * - routed
     - standard cells, taps and SRAMs
     - 56.0%
     - 44

The floorplan check holds the layout to the planned outline and the legal
placement between 53% and 60%, which leaves about ten points below 70% for
the clock tree and hold buffers. Release 5.0 started at 55.7% on its frozen
die (run 38).

Regions
-------

The west and east parts hold their cells at the same density over the core
less the macro keep-outs, which are the SRAMs with their halos. The floorplan
stage divides the whole cell area by that free area, gives the east part the
lanes' cell area at this density plus the four LUT keep-outs, and puts the
east part's west edge, where the LUT column of lanes 0 and 2 stands, on the
nearest site (``x_lanes_by_area`` in ``flow/floorplan.tcl``). With release
5.0's netlist the density is 0.451, and the lanes take the east 78.2% of the
core width, from x 41.202 um (run 43). Release 5.0 kept release 1.3's LUT
columns at x 43.740 and 110.646 um, which gave the lanes the east 76.3%,
while its own netlist's area asked for 78.2% at a density of 0.474. Each lane
takes half of the east part, so a quadrant is 69.930 um wide in the west
column and 69.876 um (one site less) in the east column, against 66.906 um in
release 5.0.

Each unit is placed in its own region. A flat netlist names only the registers
and the cells of kept modules by path. The floorplan stage therefore gives
each unnamed cell the unit of the nearest register that it feeds, and a cell
that only feeds others (an output buffer, say) the unit of its driver. Cells
of no unit, such as the clock muxes and reset synchronizers, join the region
nearest to their port. The west regions are sized from their unit's area at
the common density. The regions of run 43, from
``build/piedmont/reports/floorplan.txt`` and the floorplan log:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um, from the die origin)
     - Cells
     - Cell area (um2)
     - Box area (um2)
   * - front
     - ``u_input``, ``u_cordic``
     - 2.160-11.610 x 36.840-77.640 and 11.610-27.432 x 7.830-60.750
     - 3,639
     - 540.5
     - 1,222.9
   * - level
     - ``u_level``, ``u_phase``, ``u_nco``, ``u_gate``
     - 27.432-41.202 x 2.160-112.320
     - 4,543
     - 684.7
     - 1,516.9
   * - ahb
     - ``u_ahb``, ``u_dp_regs``
     - 11.610-27.432 x 60.750-108.810
     - 2,096
     - 342.4
     - 760.4
   * - tx_cap
     - ``u_tx_capture``
     - 11.610-27.432 x 108.810-112.320
     - 153
     - 25.7
     - 55.5
   * - obs_cap
     - ``u_obs_capture``
     - 11.610-27.432 x 2.160-7.830
     - 222
     - 40.1
     - 89.7
   * - lane0
     - ``g_lane[0].u_lane``, ``g_lane[0].u_edge``
     - 41.202-111.132 x 57.240-112.320
     - 9,422
     - 1,404.8
     - 3,851.7
   * - lane1
     - the same for lane 1
     - 111.132-181.008 x 57.240-112.320
     - 9,196
     - 1,366.2
     - 3,848.8
   * - lane2
     - the same for lane 2
     - 41.202-111.132 x 2.160-57.240
     - 8,985
     - 1,350.3
     - 3,851.7
   * - lane3
     - the same for lane 3
     - 111.132-181.008 x 2.160-57.240
     - 8,770
     - 1,328.9
     - 3,848.8

A lane's box includes its LUT column. The remaining 11.4 um2 of cells belong
to no unit and join the regions as described above.

Note that the placer closes every region that holds cells to all other cells.
The regions therefore guide only the first pass of global placement. They are
then removed, so that the timing-driven pass, repair and the clock tree can
put buffers anywhere, and cells stay near the places that the regions gave
them.

Macros
------

The block holds ten macros: each lane's LUT as two ``fakeram7_128x64`` banks
(``g_lane[k].u_lane.u_lut.u_ram_low`` and ``u_ram_high``), and the transmit
and observation captures as one ``fakeregfile_128x64`` each. Every macro has
its signal pins on its west face on M4, and each is placed in orientation FN
(``MY``), which turns that face east, toward its logic.

A lane's LUT read feeds its word register and then the interpolation
multipliers, which fill the rest of the quadrant. Each lane's two banks
therefore stand in a column at the west side of its quadrant, with the pin
face toward the lane's logic, and the quadrant's tap and tree lie east of
them. The north lanes hold their LUT against the north core edge and the
south lanes against the south edge, so that the middle of the die stays free
for the trunk and for the wires between the north and south lanes. The outer
bank lies against the core edge, and the inner one 23.76 um (a bank and two
halos) further in, which leaves a channel of two halos (2.16 um, eight rows)
between them. The high bank is the outer one in the north lanes and the low
bank in the south lanes. The places of run 43:

.. list-table::
   :header-rows: 1

   * - Lane
     - Low bank, lower left (um)
     - High bank, lower left (um)
     - Outer bank
   * - lane 0
     - 41.202, 66.960
     - 41.202, 90.720
     - high, against the north edge
   * - lane 1
     - 111.132, 66.960
     - 111.132, 90.720
     - high, against the north edge
   * - lane 2
     - 41.202, 2.160
     - 41.202, 25.920
     - low, against the south edge
   * - lane 3
     - 111.132, 2.160
     - 111.132, 25.920
     - low, against the south edge

The capture SRAMs take the west corners, beside their own regions. The
observation capture (``u_obs_capture.u_ram.u_ram``) has its lower left at
2.160, 2.160 um in the south-west corner, beside the observation port. The
transmit capture (``u_tx_capture.u_ram.u_ram``) has its lower left at 2.160,
78.720 um in the north-west corner, beside the AHB region, whose bus reads
both. The I/Q pins enter between them, straight into the front region.

A bank is 16.72 x 21.6 um and a capture SRAM 8.36 x 33.6 um. The floorplan
stage computes every place from the core edges and the LUT column, and
``scripts/macro_places.py`` wrote them from release 6.0's floorplan stage to
``tests/reference/release_6.0_macros.txt``. The floorplan check's
``macro_places`` rule holds every SRAM at its place and orientation in that
table, so a change of the netlist or the script that moves a macro fails the
check. The inner banks end 9.72 um from the centre line on either side, which
leaves the trunk and the lanes' crossing wires a corridor of 19.44 um between
the inner banks of one column (17.28 um in release 5.0).

Each bank has 138 signal pins at a pitch of 0.144 um, three M4 tracks. The
read mux of a lane (64 ``AO22`` cells, since the kit has no two-input mux) and
its select register join the two faces, which lie 23.76 um apart, and the
placer puts them in the lane's region beside the faces. On release 4.0's
layout, with the faces at the same distance, global routing had no overflow
and the router left no violation at the pin faces (run 32, design review
AA10).

Halos
~~~~~

Every macro has a halo of 1.08 um (four rows, twenty sites) on every side. The
rows are cut back by the same amount and a placement blockage covers the halo,
so that no cell blocks the M4 pins. Global placement still lets some cells
into the halos, and detailed placement moves them out. The outer banks and the
capture SRAMs lie flush with the core edges, and the banks of one column are
two halos apart. No short row is left against an edge or between two banks.
The pins' hold buffers and a lane's read mux are placed in the region beside
the pin face, and no wider channel is needed.

Pins
----

The block has 298 pins. The floorplan stage places the 296 signal pins from
release 6.0's pin table (``tests/reference/release_6.0_pins.txt``), and the
grid stage lays VDD and VSS on M8 and M9 (Power grid). ``scripts/scale_pins.py``
writes the table from release 1.3's (``tests/reference/release_1.3_pins.txt``,
written from release 1.3's views of run 20), whose places releases 1.3 to 5.0
keep. It moves each signal pin along its side by the outline's scale of 53/52
and puts it on the nearest track of its layer, the M4 tracks at y 0.012 + k x
0.048 um on the west and east edges and the M5 tracks at x 0.012 + k x 0.048
um on the north and south edges. Every pin keeps its side, layer, depth and
order along its side. The supply pins follow the grid's rule. At a scale of
one the script gives release 1.3's table exactly.

Release 1.0 placed the pins by interface and side, from the data flow. Their
places in release 6.0 (pin centres):

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place (um)
   * - ``iq_i``, ``iq_q``, ``iq_valid``, ``iq_tx_on``
     - west, M4
     - y 71.63 to 76.91, between the capture SRAMs
   * - ``obs_i``, ``obs_q``, ``obs_valid``, ``clk_obs``, ``rst_obs_n``
     - south, M5
     - x 11.87 to 20.75, under the observation capture region
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north, M5
     - x 11.87 to 44.56, over the AHB and level regions and the west end of
       lane 0's high bank
   * - ``scan_out``
     - north, M5
     - x 44.65 to 46.09, over lane 0's high bank
   * - ``scan_mode``
     - north, M5
     - x 122.60
   * - ``scan_in``, ``scan_clk``, ``scan_en``
     - north, M5
     - x 177.52 to 180.92, at the east end
   * - lane 0 frame bits and ``dtc_level``
     - east, M4
     - y 89.82 to 99.52
   * - lane 1 frame bits
     - east, M4
     - y 63.71 to 84.73
   * - ``clk_dp``
     - east, M4
     - y 57.264 to 57.288 (the pin), at the centre line, where the trunk
       starts
   * - ``rst_dp_n``
     - east, M4
     - y 56.17
   * - lane 3 frame bits
     - east, M4
     - y 35.92 to 51.28
   * - lane 2 frame bits
     - east, M4
     - y 19.40 to 29.68

Lane ``k``'s frame bits are ``dtc_rise_code[10k+9:10k]``,
``dtc_fall_code[10k+9:10k]``, ``dtc_rise_valid[k]`` and ``dtc_fall_valid[k]``.
The north lanes' bits leave in the upper half of the east edge and the south
lanes' in the lower half, with the east lanes nearer the centre line.
``scan_clk`` enters at the east end of the scan stretch, near the clk_dp mux.
With it at the west end, its way to that mux was about 195 um, and hold failed
by up to 130 ps in shift mode (run 03).

The scale moves the bus pins east while the density rule moves the LUT column
west. In release 6.0, 30 of the ``ahb_hwdata`` pins (x 41.68 to 44.56) and
the 16 scan outputs lie over lane 0's high bank (x 41.202 to 57.922), where
in release 5.0 only the scan outputs did. The bank blocks M1 to M4 only, so
their nets can pass over it on M5 and above. Release 5.0's scan
outputs already lay there, and its route, ECO and final stages, which stop on
any router violation, completed (run 41). Release 6.0's routes past the bank
completed too, and the router left no violation (run 44).

``make check-floorplan`` holds every signal pin on its planned side and
``clk_dp`` within 1 um of the middle of the east edge, and it passed on
run 43's legal placement with 296 signal pins on their sides. ``make
check-lef-pins`` compares the hand-off abstract's 298 pins and its size with
release 6.0's table. It runs on the views of a routed layout, and it passed
on run 44's views.

Clock trunk plan
----------------

Trunk
~~~~~

The ``clk_dp`` port, its root mux and the root buffer (``BUFx16f``) sit at the
middle of the east edge, and the trunk starts where it enters the core, at
181.008, 57.240 um. From there it runs west along the centre line on M6, which
is horizontal in this kit, 0.16 um wide with a spacing of 0.144 um. A wire
that wide needs 0.072 um by M6's spacing table, and this is double spacing. M7
carries only the short vertical drops and jogs of the trunk. The power grid
leaves the trunk a channel of 4.73 um between two M6 strap pairs, from y 54.88
to 59.60 um, centred on the centre line (run 43's grid stage).

Each region has one regional gate (``u_gate.u_gate_*``, an ``ICGx2`` cell)
that the floorplan stage fixes at its tap, on the row just above or just below
the centre line. The clock tree stage puts a tap buffer (``BUFx4``) beside
each gate and a delay pad before it. A lane's tap lies at the middle of the
lane's logic, east of its LUT. The front and level taps lie in the middle of
their regions and the capture tap at the west end of the trunk.

The register bank's gate (``u_dp_regs.u_gate_bank``) stands in the AHB region
and has a tap buffer of its own on the trunk. As a leaf of the always-on tree
its registers would come a gate and a tree later than every other leaf. The
other always-on leaves (input register, gating controller, handshake
receivers, reset synchronizers) hang on an ungated tap buffer at the west end
of the trunk.

Taps and budgets
~~~~~~~~~~~~~~~~

The budgets are kept in ``flow/clock_plan.txt``, which the clock tree stage,
the ECO stage and the clock check read. A latency is the late arrival of the
rising edge at SS from the ``clk_dp`` port, with the 5% timing derate. The
budgets hold in the functional mode at SS. The tap points are run 43's
floorplan report (``build/piedmont/reports/floorplan.txt``), and the distance
is taken along the trunk from the root at 181.008, 57.240 um:

.. list-table::
   :header-rows: 1

   * - Tap
     - Clock pin of the tap
     - Tap at x, y (um)
     - From the root (um)
     - Tap budget (ps)
     - Leaf budget (ps)
   * - lane1
     - ``u_gate.u_gate_lane1``
     - 154.980, 57.240
     - 26.0
     - 120
     - 280
   * - lane3
     - ``u_gate.u_gate_lane3``
     - 154.980, 56.970
     - 26.0
     - 120
     - 280
   * - lane0
     - ``u_gate.u_gate_lane0``
     - 85.050, 57.240
     - 96.0
     - 120
     - 280
   * - lane2
     - ``u_gate.u_gate_lane2``
     - 85.050, 56.970
     - 96.0
     - 120
     - 280
   * - level
     - ``u_gate.u_gate_level``
     - 34.290, 56.970
     - 146.7
     - 120
     - 280
   * - front
     - ``u_gate.u_gate_front``
     - 19.548, 57.240
     - 161.5
     - 120
     - 280
   * - capture
     - ``u_gate.u_gate_capture``
     - 12.636, 57.240
     - 168.4
     - 120
     - 280
   * - bank
     - ``u_dp_regs.u_gate_bank``
     - tap buffer placed by the clock tree stage, gate by placement in the
       AHB region
     - follows from the clock tree stage
     - 120
     - 280
   * - always-on
     - output of ``clk_dp_tap_always_on``
     - 6.885, 57.240, planned
     - 174.1
     - 120
     - 280

The tap budget of 120 ps is the trunk's own delay to the farthest tap, with
room for a pad. On release 1.0's first routed trunk the port and mux took 27
ps, the root buffer with the trunk wire another 27 ps at the near and far taps
alike, since the wide M6 trunk adds almost no delay, a pad about 40 ps and the
tap buffer 24 ps (run 03). With RVT cells the port, mux, root buffer and tap
buffer alone came to about 160 ps at a far tap. The mux, the root buffer, the
tap buffers and the regional gates are SLVT.

Release 6.0's trunk runs 168.4 um from the root to the capture tap, 3.5 um
(3.456 um) more than release 5.0's 164.9 um. Because the root buffer and
trunk wire took the same 27 ps at the near and the far taps of run 03, the
length of the wide trunk barely enters a tap's delay, and 3.5 um more of it
is lost in the aim of 10 ps. The budgets of 120 ps a tap and 280 ps a leaf
therefore stay.

The leaf budget adds the gate, one or two pads and a regional tree of two or
three levels to the tap. On release 1.0's first routed layout the gate took 14
ps, the pads 25 to 40 ps and an SLVT tree 85 to 100 ps, which set a leaf
budget of 260 ps (run 03). The trees are now LVT ``BUFx8`` and ``BUFx12``,
which add about 20 ps from gate to leaf at SS (20.4 ps on lanes 1 and 3, run
16) and save about 0.6 mW (0.63 mW, run 15), so the leaf budget is 280 ps. An
RVT tree takes about 55 ps a level, and three levels below a lane gate would
pass 330 ps (run 03).

The specification accepts a routed tap within 30 ps of its budget, but tap and
leaf errors add. The plan therefore aims every tap within 10 ps of 120 ps and
builds each region's tree to the leaf budget, not to a fixed depth below its
gate, so that the region's tree absorbs its tap's error. The clock tree stage
pads each tap to its budget on its own estimate, and then aligns every
region's mean leaf on the leaf budget, or on the latest region where that is
later, so that no region is left early. The ECO stage trims the pads and tap
buffers by flavour on the extracted layout, which keeps their outlines and
pins. The stage's estimate put the taps 17 to 66 ps over their budgets, while
the routed taps came within 5.3 ps (runs 30 and 31), so only the extracted
layout judges the tree. The limits that the clock check holds, with release
5.0's routed figures for comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Reason
     - Release 5.0 (run 41)
   * - tap from its budget
     - 30 ps, aim 10 ps
     - the specification's limit
     - 4.1 ps at most
   * - leaf from its region's budget
     - 30 ps
     - leaves at 250 to 310 ps keep the skew under 60 ps
     - 12.4 ps at most (lanes 0 and 3)
   * - skew over all regions, SRAM clock pins included
     - 80 ps
     - the specification's limit
     - 24.3 ps
   * - port registers from their mean (input register and the four frame
       registers, functional mode)
     - 15 ps
     - well inside the sign-off's bound of 5% of the period (33.9 ps)
     - 3.0 ps (SS)
   * - insertion, both modes and corners
     - 340 ps
     - 10 ps under the specification's 350 ps, from release 4.0 on
     - 316.0 ps (shift mode, SS)

A leaf at the top of its band (310 ps) in shift mode, some 24 ps later (Shift
mode), stays under 340 ps. On release 6.0's first layout the taps came within
4.9 ps of their budgets, the leaves within 23.4 ps of the leaf aim (lane 0, whose
mean lies 8.6 ps over it), insertion was 303.4 ps in functional mode and
328.8 ps in shift mode at SS, skew 38.5 ps and the port registers within 7.6
ps of their mean (run 44, clock check).

Gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~

The gate enables launch from ordinary leaf flops at 280 ps into gates clocked
at 120 ps, so each enable path gives up 160 ps of its period. The placed
timing report (``make report-units``) holds the gates' clock pins at their tap
budget and every other clock pin of ``clk_dp`` at the leaf budget, so that the
gating checks see this loss before the tree is built. No exception covers an
enable. In release 4.0 the least enable slack is +62.9 ps of setup at SS (lane
3's high bank gate) and +44.9 ps of hold at FF (the clk_obs gate in shift
mode), and the path report times every gate enable and finds it met (runs 32
and 35). Release 5.0 kept +51.5 ps of setup (lane 1's high bank gate) and
+45.4 ps of hold (the clk_obs gate) (run 41).

Bank gates
~~~~~~~~~~

Each LUT bank is clocked through its own bank gate
(``g_lane[k].u_lane.u_lut.u_gate_low`` and ``u_gate_high``), below its lane
gate. The clock tree stage hangs each bank gate on the level above the lane's
leaf buffers, in place of a leaf buffer, and puts it beside its bank's clock
pin, which it drives alone. The gate is an ``ICGx8DC`` in SLVT, which takes
about 30 ps into the 25 fF pin. An ``ICGx4`` in LVT took 59 ps there and put
the bank pins up to 30.9 ps after the leaf budget (run 31). In release 4.0 the
eight bank pins arrive at 266.3 to 273.9 ps at SS, among the flops of their
lanes (run 32).

Because a bank gate is clocked a leaf buffer earlier than the flops, its
enable has less time than a flop's data. The enables are the banks' chip
enables, and each starts at a register of its own lane (the stage-4 valid and
address, the registered write request and write address). In release 4.0
they keep +62.9 to +211.4 ps of setup at SS and +88.5 to +125.9 ps of hold at
FF (run 32). With the register bank's LUT write request driving them
directly, about 100 um west of the lanes, they had read -18.8 ps at placement
even with the gates at the leaf budget (run 29). That is why each lane
registers the write request and address one cycle before use (specification,
Memories). Buffering the long wires and clocking the gates at the leaf level
were dropped (design review, AA1 and AA2). The bank gates sit below the lane
gates, which are closed while idle, so they add no idle clock power.

SRAM clock pins
~~~~~~~~~~~~~~~

An SRAM clock pin loads 25 fF, as much as 40 flops, and slows the leaf net
that it joins by up to 30 ps. Hung on the nearest leaf net of their tree,
release 1.0's LUT clock pins came 19 to 29 ps after their lane's mean (run
03). The clock tree stage therefore holds every SRAM clock pin off the tree
while it is built, since the tree builder would give it a macro tree of its
own. Each capture SRAM clock pin (``wclk`` and ``rclk``) then gets a leaf
buffer of its own beside it (``clkbuf_sram_*``), on the level above the
register tree's leaf buffers, and each bank pin gets its bank gate there. The
capture SRAMs' read clocks are on hclk and the observation capture writes on
clk_obs. Nine SRAM clock pins are therefore leaves of ``clk_dp``. In release
5.0 the latest of them is lane 1's high bank at 278.7 ps at SS (run 41).

Shift mode
~~~~~~~~~~

In shift mode ``scan_clk`` reaches all three trees through the root muxes. The
clock tree stage places the scan_clk port buffer at its pin, driving the
clk_dp mux alone, and gives the west branch to the hclk and clk_obs muxes a
buffer of its own beside it. Every clk_dp tap and leaf of release 4.0 is then
24.1 to 24.2 ps later in shift mode than in the functional mode at SS (run
34). In release 3.0 the placer had put the port buffer 7 um from its pin, with
both branches on its net, and the shift offset of the clk_dp leaves had grown
from 39.7 ps (release 2.0, run 23's layout) to 54.2 ps (run 27's layout),
which left the shift-mode insertion 1.1 ps under the limit of 350 ps (run 27).

The clock tree stage also builds the clk_obs and hclk trees. The tree builder
leaves their gated branches a gate and a level later than their ungated
registers, and shift-mode hold could not take that skew, so the stage pads the
ungated registers to the level of the gated ones (run 03). The shift clock
stage pads scan_clk into the hclk and clk_obs muxes wherever their registers
would be clocked before those of clk_dp, to bring them to the clk_dp mean. In
run 34 they came later on the stage's estimate, and no pad was needed. Hold in
shift mode, on the scan paths and between the clocks, is repaired in the shift
clock stage and again after routing.

Note that the timer passes no edge through a clock gate whose test enable is
held at 1. Every shift-mode timing of the flow and the clock check therefore
leaves ``scan_mode`` free and disables the functional side of each root mux
instead. In shift mode the latencies count from the scan_clk port.

Routed clock
~~~~~~~~~~~~

You run the clock check (``scripts/check_clocks.tcl``) with ``make
check-clocks``. It extracts the final layout and times it once for each mode
and corner. It walks through the bank gates to the bank pins and counts them
as leaves of their lane. It fails on any limit of the table above, and on any
session that gives no table. The tap and leaf limits are judged in the
functional mode at SS, where the budgets hold, and the port registers in the
functional mode. ``make check-clocks-selftest`` runs the check against a plan
with the lane1 tap detuned to 60 ps, which must fail on that tap, and against
a plan with an unreadable line, which must be refused. It passed on run 32's
layout (run 33).

Release 6.0's sessions follow from the run that routes it. Release 5.0's
routed taps (run 41) and release 4.0's sessions (run 34) are kept in the
release history. Every figure that times an SRAM rests on the SRAMs'
typical-only views with a 10% derate and is an estimate.

Power grid
----------

The grid is built by the grid stage (``flow/pdn.tcl``). It lays the core grid,
the straps over the macros, the second M7 and M8 strap of each net that
release 1.1 added, and the M5 pairs at the macro halos that release 3.0 added:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54 (one pair)
     - cell supply
   * - M5
     - vertical straps, VDD and VSS
     - 0.12
     - 5.4, offset 0.3
     - joins the rails to M6
   * - M5 over the macros
     - vertical straps
     - 0.12
     - 2.7, offset 0.6
     - meets each macro's M4 supply pins
   * - M5 beside the macro halos
     - one VDD and one VSS strap, 0.36 and 0.552 um outside the halo
     - 0.12
     - one pair a halo side
     - feeds the rail ends at the halo
   * - M6
     - horizontal straps
     - 0.288
     - 5.4, offset 3.588
     - joins M5, keeps the trunk channel free
   * - M7
     - vertical straps, one under each M9 strap and a second one 0.64 um
       west of each strap of the other net
     - 0.544
     - 21.6 for each set, about 10.8 for each net
     - joins M6 to M8, which both run horizontally
   * - M8
     - horizontal straps, which are the block's pins, and a second one
       2.6 um from each strap of the other net
     - 1.6
     - 21.6 for each set, about 10.8 for each net
     - supply pins
   * - M9
     - vertical straps
     - 1.6
     - 21.6, offset 4.6
     - supply pins, where the chip feeds the block

The M6 offset puts the centre line in the middle of the gap between two strap
pairs. The grid stage computes it from the core's half height, 3.588 um for
release 6.0's core against 2.508 um in release 5.0 (run 43's grid stage). The
grid places the centre of a strap, not its edge, at the offset, so the offset
allows half a strap width. With it set as an edge, the channel had stood 0.144
um below the centre line (run 05). The vias between M6 and M7 are cut at a
pitch of 0.078 um and those from M7 to M9 at 0.114 um, because the default
arrays break the via spacing rules there. The platform's layer values give M8
and M9 no resistance, and the flow gives them the extraction rules' values
(8.4e-3 and 8.9e-3) for its own analysis.

Every other pitch and offset is release 5.0's, so the straps on M5, M7, M8
and M9 keep their places from the core's lower left corner, and only their
number and length follow the new core. The M9 straps stand at x 6.76 +
21.6k um for VSS and 17.56 + 21.6k um for VDD (strap centres). Release 6.0's
core reaches x 181.008 um, so it holds nine VSS straps, the new one at x
179.56 um, and eight VDD straps, where release 5.0 held eight of each. The M8
pins are five VDD straps at y 16.96 + 21.6k um and five VSS straps at y 6.16 +
21.6k um, as in release 5.0, each 3.456 um longer.

Second M7 and M8 straps
~~~~~~~~~~~~~~~~~~~~~~~

With one M7 strap per net in every 21.6 um, each strap collected the current
of a band 21.6 um wide and carried it up to 10.8 um to the next M8 strap of
its net. M7 and M6 then held most of release 1.0's drop of 2.31% on VDD, and
at the bottom rows the M7 run alone gave 7.0 mV (runs 08 and 09). Each net
therefore has a second M7 strap beside each M7 strap of the other net, and a
second M8 strap beside each M8 strap of the other net, so that every net has
an M7 and an M8 strap about every 10.8 um. The gaps between one net's M8
straps alternate between 13.4 and 8.2 um, which makes the longest M7 run 6.7
um. Every M7 strap runs from the lowest to the highest M6 or M8 strap edge of
its net, so that it reaches the added M8 straps at the core edges.

A new strap stands 0.096 um from its neighbour on M7 and 1.0 um on M8, the
layers' spacing for wide metal. Vias join each added M7 strap to every M6
strap of its net (4 x 7 cuts), every M7 strap to every M8 strap of its net (14
x 5 cuts), and each added M8 strap to the M9 straps of its net (14 x 14 cuts).
Run 43's grid stage laid 25 M7 straps and extensions, 10 M8 straps and 340,
255 and 85 of these via arrays, against 24, 10 and 320, 240 and 80 on release
4.0's core (run 34), because the wider core holds one more M9 strap. The added
M8 straps are not pins, and the abstract already obstructs M8 over the whole
block. M8 and M9 carry no signals. Each added M7 strap takes ten of the 0.064
um M7 tracks, about 6% of the M7 tracks across the core.

Rail ends at the halos
~~~~~~~~~~~~~~~~~~~~~~

The rows end at each macro's halo, where their M1 and M2 rails are fed from
one side only, up to 4.3 um from the nearest M5 strap. On release 3.0's first
layout the drop through vias read 1.255% at lane 1's SRAM clock buffer, where
the rows start east of the LUT halo (run 26). The grid stage therefore lays a
VDD and a VSS strap on M5 beside each halo side that rows abut, unless a grid
strap already runs within 1.2 um or the side lies within 1 um of the core
edge. Each strap gets a via stack to every M2 rail of its net and a via to
every M6 strap of its net. One M3 rectangle covers both via pads of a stack,
as the grid's own stacks have, since M3 takes rectangles only. The two pads as
a cross had left 2,436 router violations (run 26). Run 43's grid stage laid 36
such straps for the ten macros, where run 34 laid 28 on release 4.0's places.
More M5 straps over the whole core would displace M5 signal wires everywhere,
so the grid adds them only at the rail ends (run 09).

The grid stage of run 43 warns four times about a stretch of VSS rail on M2,
longer than two strap pitches, that no via joins to the straps above. Each is
the rail along the halo edge of an inner bank that faces the centre line, at y
65.88 um beside the low banks of lanes 0 and 1 and at y 48.60 um beside the
high banks of lanes 2 and 3. The rails run from x 34.92 to 61.80 um in the
west column and from 105.12 to 132.00 um in the east column. Release 5.0's
floorplan and grid stages, built again for this comparison, give the same four
warnings. They have not been judged against the drop, and they stay a listed
weakness until release 6.0's drop has been measured.

Supply pins and checks
~~~~~~~~~~~~~~~~~~~~~~

The supply pins on M8 and M9 are those of release 6.0's pin table, laid by
the grid's rule. ``make check-grid`` (in CI) and ``make check-supply-metal``
compare the supply metal on every layer and via with release 6.0's table
(``tests/reference/release_6.0_supply.txt``), which ``scripts/compare_supply.py
--table`` wrote from the grid stage of run 43. ``make check-grid`` passes
against it on run 43's grid stage. ``make check-supply-metal`` reads the final
layout, and it passed on run 44's final layout.

Static drop
~~~~~~~~~~~

The block's share of the specification's static drop is 1.25% per rail
(specification, Supply). The sign-off measures it with the chip's feed ideal
along every M9 strap. ``make ir-top-vias`` measures it again fed through one
V9 via on each M9 strap where a top strap over each M8 strap of the same net
crosses it, as a top grid would feed it. On release 6.0's core these are 40
feed points on VDD and 45 on VSS (``signoff/piedmont_grid_vias.toml``),
against 40 on each rail in release 5.0.

Release 6.0 read 0.793% (4.99 mV) on VDD and 0.730% (4.60 mV) on VSS with the
ideal feed, and 0.909% (5.73 mV) on VDD at lane 2's low bank and 0.894% (5.63
mV) on VSS at lane 1's high bank through vias (run 44). Release 5.0 read 0.835%
(5.26 mV) on VDD with the ideal feed, at lane 1's low bank, and 0.953% (6.00
mV) on VDD through vias, at lane 2's low bank (run 41). Its worst spots lay on
M4 at the banks' pin side, and M6 and M7 carried most of each VDD drop (``make
report-ir-layers`` and the drop maps). The figures rest on the SRAMs' stated
power (1.2 mW for each 128x64 macro) and are estimates.

Release 2.0's worst drop sat in the M1 rail under one ``BUFx16f`` of lane 1's
tree, where the rows end at the LUT halo and the rail is fed from one side
(design review, Z7). The rail-end pairs mend the place, and the regional trees
and every repair leave ``BUFx16f`` out, which lowers the current. The root
buffer stays a ``BUFx16f`` in SLVT at the east edge.

Threshold voltage and power
---------------------------

The kit's R, L and SL cells of one function share their outline and pins, and
a cell's flavour can change without moving a cell or a wire. L and SL cells
cost more internal energy than the R cell of the same function and size.
Averaged over the kit's SS tables, an SL inverter takes 3.8 times an R
inverter's, an SL full adder 2.8 times and an SL ``BUFx12`` 2.0 times, and the
L cells 1.2 to 1.7 times. Leakage is small beside that, so the flow takes
every cell to R where its paths allow, and saves internal energy rather than
leakage. The flavours by group:

.. list-table::
   :header-rows: 1

   * - Cells
     - Flavour
     - Reason
   * - clk_dp root mux, root buffer, tap buffers, regional gates
     - SL, then the pads and tap buffers trimmed by flavour
     - the tap budget (Taps and budgets)
   * - regional trees below the gates
     - L
     - the leaf budget holds their 20 ps, and they save about 0.6 mW
   * - clk_obs and hclk trees
     - SL
     - with either in L the shift-mode model's arcs to ``ahb_hresp`` or
       ``scan_out[0]`` lay 1.01 or 1.12 ps from the netlist, over the
       read-back's 1 ps (runs 15 and 21)
   * - LUT bank gates
     - ``ICGx8DC`` in SL
     - Bank gates
   * - buffers and inverters from each chain's last flop to its scan output
     - L
     - in R, at slews of up to 78 ps, three shift-model arcs lay 1.10 to
       1.25 ps from the netlist (run 27)
   * - slew and load repair at detailed placement
     - L buffers only
     - an R slew buffer on a lane's gain register took 60 ps of a multiplier
       path at 678.1 ps (run 25)
   * - data cells and flops
     - R where every path through them keeps 18 ps of setup, else L or SL
     - internal energy

Synthesis offers R and L. With R alone it missed release 2.0's period by 322
ps on the slot error sum and then relaxed the whole clock, which would leave
every other path unsized. SLVT offered to synthesis placed 94 ps short with
45% of the cells in SLVT (run 25). After the clock tree the setup repair may
use L and SL, and the threshold measure then takes every data cell and flop
back to R, or an SL cell to L, where every path through it keeps 18 ps. It
runs after the tree, before hold repair, so that hold repair sees the slower
cells, and again on the global routes. The repairs that follow change only the
cells of failing paths. Sized all together, the global-route repair had taken
19,248 cells of paths that met back to L or SL (run 21). The flops at the ends
of paths that the repair leaves under its margin get a faster flavour by the
flow's own loop, because the resizer may not touch scan flops. Design review
Z6 planned a first pass of the clock tree stage's setup repair without SL once
the SLVT share passed 25%. The flow never received that pass, and the bound is
the SLVT check on the final layout (``make check-slvt``) against the
specification's 28% (design review, CC13).

Release 4.0 holds 36,008 R, 9,182 L and 10,355 SL cells (run 34), an SLVT
share of 18.6% against the specification's 28% (run 35). Release 5.0's share
rose to 26.2% (run 41), because its downsizing spends slack that the
threshold measure used before.

Power
~~~~~

The sign-off's power is the standard cells' Liberty power at full load, plus
the macros' Liberty power and their stated power. Release 6.0's goals are
release 5.0's, at most 37.33 mW of standard cells and 68.68 mW in all at SS,
so that the new outline buys no power. The project's power check keeps its
own limits. Release 6.0 drew 36.275 mW of standard cells and 67.624 mW in
all by the sign-off, and 36.869 mW and 68.174 mW by the project's check (run
44). On the
workload's sustained stream:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 6.0 goal or limit
     - Release 5.0 (run 41)
     - Release 4.0 (run 34)
   * - standard cells, sign-off
     - 37.33 mW
     - 36.484 mW
     - 37.322 mW
   * - total with the SRAMs, sign-off
     - 68.68 mW
     - 67.832 mW, of which 31.348 mW SRAMs (12.0 mW stated)
     - 68.671 mW, of which 31.349 mW SRAMs (12.0 mW stated)
   * - standard cells, project's power check
     - 37.97 mW
     - 37.059 mW
     - 37.932 mW
   * - total with the SRAMs, project's power check
     - 70.76 mW
     - 68.364 mW
     - 69.237 mW
   * - idle, project's power check
     - 15% of full load
     - 2.078 mW, 5.6%
     - 1.907 mW, 5.0%
   * - flops, clock network, hold buffers, repair buffers, arithmetic,
       other logic (sign-off)
     -
     - 13.080, 4.200, 0.080, 2.168, 6.404, 10.552 mW
     - 13.504, 4.451, 0.372, 2.122, 6.420, 10.454 mW
   * - R, L and SL cells (sign-off)
     -
     - not recorded
     - 18.763, 10.801, 7.759 mW
   * - each LUT bank by Liberty
     -
     - low banks 2.319 to 2.330 mW, high banks 1.905 to 1.914 mW, plus
       1.2 mW stated each
     - low banks 2.320 to 2.332 mW, high banks 1.905 to 1.912 mW, plus
       1.2 mW stated each
   * - each capture SRAM by Liberty
     -
     - 1.205 mW, plus 1.2 mW stated each
     - 1.205 mW, plus 1.2 mW stated each

Each lane's low bank is clocked in 54.5% of the workload's cycles and its
high bank in 44.9%. One bank of each lane is thus clocked in nearly every
cycle of the stream (runs 34 and 41). A bank's Liberty view charges 1.345 pJ
at each clock edge, rising and falling, as the 256x64 macro's did, and leaks
129 uW. The split therefore saves no energy for each access, and only the
stated power falls, from 3.0 mW for each 256x64 macro to 1.2 mW for each
bank. The SRAM figures rest on the SRAMs' views and stated power and are
estimates.

Stages and margins
------------------

Stages
~~~~~~

Each stage has its own script in ``flow/``. ``make detail`` runs synthesis and
the stages up to the legal placement, and ``make eco gds`` the rest:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - outline, regions, macros and halos, taps and end caps, pins,
       regional gates at their taps
   * - ``pdn``
     - ``flow/pdn.tcl``
     - power grid, with the second M7 and M8 straps and the rail-end pairs
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - every flop with a scan twin becomes a scan flop
   * - ``global_place``
     - ``flow/global_place.tcl``
     - synthesis's unplaced buffers removed, global placement within the
       regions at a density of 0.55, then timing-driven with the regions
       removed
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - 16 chains, stitched by location
   * - ``detail_place``
     - ``flow/detail_place.tcl``
     - port buffers, repair of slew, load and fanout with L buffers, legal
       placement
   * - ``cts``
     - ``flow/cts.tcl``
     - trunk, tap buffers, regional trees, SRAM clock buffers and bank gates,
       delay pads, chains stitched again by clock leaf, setup repair,
       downsizing and threshold measure at 18 ps, hold repair
   * - ``shift_clock``
     - ``flow/shift_clock.tcl``
     - scan_clk port buffer, pads into the hclk and clk_obs muxes, hold
       repair in shift mode
   * - ``route``
     - ``flow/route.tcl``
     - global route, repair on the global routes at 18 ps, downsizing, slew
       and load repair with 10% in hand, threshold measure, fill, detailed
       route
   * - ``eco``
     - ``flow/eco.tcl``
     - trim of taps and leaves by flavour, scan output cells in L, repair on
       the extracted parasitics, reroute of the touched nets
   * - ``final``
     - ``flow/eco_shift.tcl``
     - hold repair in shift mode on the extracted parasitics, reroute

``make report-units`` times the legal placement at SS with the plan's
latencies, unit by unit, and ``flow/report_placed.tcl``, which no make target
runs, writes the same timing with a placed density map. ``flow/extract.tcl``
extracts each routed stage and times it on its SPEF, and ``flow/gds.py``
streams the final layout with the SRAMs as black boxes. The route, ECO and
final stages stop on any router violation. Global routing stops on any
overflow, so detailed routing never starts on a congested placement. The ECO
stages change cells and their flavours, and reroute only the nets of new,
resized or moved cells.

Every hold repair may use the kit's hold buffers (``HB1xp67`` to ``HB4xp67``
in R), which the platform keeps out of every other repair. They give more
delay for their area than the ``BUFx2`` and ``BUFx4`` that release 4.0's hold
repair used (run 37, trial B). The downsizing step gives every data cell and
flop with 20 ps of setup slack or more the smallest drive of its function and
flavour that keeps 18 ps on its paths, most slack first, and undoes any
change on a path under 18 ps or on a pin over a slew, load or fanout limit. A
smaller drive keeps the cell's origin, so the placement stays legal. It
leaves out the clock network, hold buffers, the scan enable tree and the
cells from each chain's last flop to its scan output, which only shift mode
times (design review, BB3).

The clock tree, route, ECO and final stages read the constraints again once
their parasitics exist. The port budgets take as reference the register
nearest the mean clock arrival, chosen when the constraints are read, and
chosen without wires it can differ from the sign-off's. The shift clock stage
likewise reads them again on the padded tree's wires before its hold repair.
Chosen before the wires, the reference had made that stage put seven hold
buffers on ``iq_tx_on`` that functional setup then lost (run 26).

Global placement and the later stages route signals on M2 to M7, within the
specification's M1 to M7. The clock tree stage sends the upper clock nets to
M6 and M7, where the trunk runs, and estimates clock wires on M5, where most
of the tree is routed.

Period budget
~~~~~~~~~~~~~

clk_dp runs at 678.1 ps. The table splits one period at SS for a path between
two registers in different regions:

.. list-table::
   :header-rows: 1

   * - Term
     - 678.1 ps
     - Source
   * - setup uncertainty
     - 25 ps
     - the specification's limit
   * - clock to QN of an ``SDFHx1`` in L, and its setup
     - about 72 and 42 ps
     - run 25's worst paths
   * - clock term within a region
     - up to 20 ps
     - skew of one regional tree, the tree builder's aim
   * - clock term between regions
     - up to 30 ps
     - two trees of 160 ps below the common trunk, whose 5% derates
       reconvergence credit does not cover. The worst path between two
       units lost 29.9 ps (run 06).
   * - OCV on the data
     - 5% of the data delay, about 25 ps
     - the constraints' derates
   * - logic and wires
     - about 485 ps
     - what is left

No path between regions is planned with useful skew. The port budgets stay in
ps as the specification gives them, because they describe the circuits outside
the block. The port paths therefore lost the whole cut from 813.8 to 678.1 ps.
From the reference register to a frame port 243.1 ps remain (design review,
Z3). Release 4.0 meets setup at SS with +12.5 ps by the sign-off, and the I/Q
inputs and frame outputs keep +29.3 and +38.3 ps (run 32). Release 5.0 meets
it with +20.2 ps (run 41).

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Derivation
   * - setup margin of every repair from the clock tree stage on, of the
       downsizing and of the threshold measure
     - 18 ps
     - own timing read at most 14.3 ps better than the sign-off's on release
       2.0's layouts (run 22). On release 4.0 it reads +17.7 ps against the
       sign-off's +12.5 ps (runs 32 and 34). Up to release 4.0 the clock
       tree stage kept 30 ps for the clock term between regions, which the
       propagated tree already holds, and on a placement the repair aims a
       further 1 to 1.5% of the period for the wires to come. At 18 ps
       release 5.0's layout came out 65.7 um2 smaller with the same final
       setup (run 40).
   * - threshold measure at the clock tree stage
     - 18 ps on the placement estimate
     - the estimate reads the remaining L and SL paths 20 to 40 ps worse
       than the routes (run 22), and the measure on the global routes takes
       the rest
   * - hold margin of every repair
     - 5 ps
     - on top of the constraints' hold uncertainty of 8 ps
   * - skew aim of the tree builder
     - 20 ps
     - the clock term within a region
   * - tap and leaf trim in the ECO stage
     - within 5 ps of the budget
     - half the plan's tap aim of 10 ps
   * - scan chains
     - 16, at most 600 flops each
     - the 16 scan ports

Trial of release 6.0
~~~~~~~~~~~~~~~~~~~~

Run 43 built release 6.0 from the floorplan to the legal placement and timed
it with ``make report-units``. Global placement ended at an overflow of 0.099
at its target density of 0.55. No endpoint lies beyond 5% of the period (33.9
ps). Placed setup at SS by unit, against release 5.0's trial on its frozen
outline:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 5.0 trial (run 38, ps)
     - Release 6.0 trial (run 43, ps)
   * - ``g_lane[3].u_lane``
     - -9.9
     - -17.4
   * - ``g_lane[1].u_lane``
     - -10.7
     - -14.7
   * - ``g_lane[2].u_lane``
     - -8.3
     - -14.6
   * - ``g_lane[0].u_lane``
     - -6.2
     - -5.4
   * - ``u_cordic``
     - -8.6
     - -13.1
   * - ``u_level``
     - -9.6
     - -7.3
   * - edge slices
     - -2.2 to +4.2
     - -9.5 (lane 3) to +3.3 (lane 1)
   * - ``u_phase``
     - +0.3
     - +0.1

Into the decision loop run 43 reads -7.3 ps into ``slot_term``, +7.8 ps into
``slot_sum_1``, +84.1 ps into ``level_now``, +1.4 ps into ``error_1`` and
-6.8 ps into ``partial`` (run 38: -8.1, +0.2 and +83.2 ps on the first
three). The lanes' stage-9 phase paths read +10.9, +0.9, -6.4 and -17.4 ps in
lanes 0 to 3 (run 38: +4.3, +0.1, +12.0 and +12.0 ps). In lane 3 that path,
from ``u_nco.slot_start[49]`` in the level region to
``g_lane[3].u_lane.phase_9[15]`` in the far lane, is now the lane's worst,
where run 38 found every lane's stage-9 path above the lane's own worst. It
stays a listed weakness until a routed run times it.

The bank reads keep +288.2 to +324.4 ps, and the bank gate enables +17.0 ps
(lane 2's high bank) to +120.2 ps (run 38: +305.9 to +329.1 ps, and +1.9 ps
at the least). The I/Q inputs keep +89.5 ps (``iq_tx_on`` into
``u_gate.enable_lane[1]``) and the frame outputs +82.4 ps
(``g_lane[2].u_edge.rise_code[1]`` to ``dtc_rise_code[21]``). ``u_input``
keeps +175.9 ps, ``u_dp_regs`` +86.9 ps and ``u_tx_capture`` +70.6 ps. The
figures of the later stages follow in the run records.

Timing by stage
~~~~~~~~~~~~~~~

Release 4.0's stage reports (run 34), with the placement estimate up to the
global routes and the flow's extraction after routing (setup at SS, hold at
FF), show how the stages close a layout. Release 6.0's follow from the run
that routes it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Shift hold (ps)
   * - ``cts``, before and after repair
     - -31.3 on 455 ends, then +4.2
     - -52.3 on 249 ends, then +6.0
     -
   * - ``shift_clock``, before and after repair
     -
     -
     - -81.2 on 232 ends, then +8.5
   * - ``route``, global routes, before and after repair
     - -26.5 on 45 ends, then +18.2
     - +8.0, then +10.3
     -
   * - ``route``, after the threshold measure
     - +18.0
     - +10.3
     -
   * - ``route``, extracted
     - +14.6
     - +8.9
     -
   * - ``eco``, extracted
     - +17.7
     - +11.7
     -
   * - ``final``, extracted, before and after repair
     - +17.7
     - +11.7
     - -15.5 on 7 ends, then +11.7

The sign-off reads +12.5 ps of setup at SS and +11.6 ps of hold at FF on the
same layout (run 34). Global routing had no overflow, the router left no
violation in the route, ECO and final stages, and the ECO and final stages
rerouted 198 and 222 nets (run 34).

Scan chains
~~~~~~~~~~~

After the power grid, every flop that has a scan twin is swapped in place for
it (``DFFHQNx1`` to ``SDFHx1`` and so on), keeping its name, region, data,
clock and output. The reset synchronizers' flops have an asynchronous reset
and no scan twin, and they stay as they are (14 flops in run 34). Each scan
flop's SE pin joins ``scan_en``, and its SI pin is held on its own output
until the chains are stitched.

After global placement the flops are stitched by location. The stage traces
each flop's clock pin back through gates and muxes to one of ``clk_dp``,
``clk_obs`` and ``hclk``, and keeps every chain in one domain. Each domain
gets as many chains as it needs for 600 flops at most, and the rest go to the
domain with the longest chains. Within a domain the flops are cut into
vertical strips of equal count, and each chain runs through its strip as a
snake from north to south in bands of 5.4 um. The chains are matched to
``scan_in[i]`` and ``scan_out[i]`` from west to east. Run 43's legal
placement:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops per chain
   * - ``clk_dp``
     - 6,452
     - 14
     - 460 or 461
   * - ``hclk``
     - 142
     - 1
     - 142
   * - ``clk_obs``
     - 93
     - 1
     - 93

To keep a chain from ending on a synchronizer's first stage, a flop whose data
come from a flop of another domain, or from a reset synchronizer, is moved off
the end of its chain. A scan flop has only QN and shifts in the complement of
SI, so every flop of a chain inverts, and a chain of odd length delivers the
complement of its input at ``scan_out``. The stitch writes each chain in
order, with its domain, length and polarity, to
``build/piedmont/reports/scan_chains.txt`` for the scan shift simulation. In
the detailed placement stage ``scan_en`` gets its buffer tree from repair,
which must be told to buffer a port under case analysis.

Once the clock tree is built, the clock tree stage stitches each chain again.
A shift path between flops on two leaf nets carries the skew between them,
and in release 4.0 every one of the 589 scan inputs that needed hold buffers
was fed from another leaf (run 37). The stage traces each chain from its
``scan_in`` through buffers, stops if the count differs from the stitch's
report, and orders the chain's flops so that those of one leaf net follow each
other, the leaves in the order of their flops' mean place in the chain. Each
chain keeps its flops, its length and its last flop, so its domain, its
balance and its end away from a synchronizer stay. Buffers that fed a scan
input alone are removed. The stage writes the new order to the same report,
and ``make check-chains`` runs the floorplan check's chain rule on the clock
tree stage's and the final layout. In run 38's trial the restitch cut the
shift paths between leaves from 2,080 to 426.

Crossings and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds on the reset ports, the crossings between clk_dp and hclk and the
scan outputs follow clk_dp's period from one variable in the functional
constraints. The handshakes count synchronizer cycles of the receiving clock,
so they stay correct at any ratio of the clocks. A two-flop synchronizer in
clk_dp gives its first flop one period less its clock to output, setup,
uncertainty and skew, 507.7 ps at the least (``u_dp_regs.u_req_sync``) on
release 3.0's trial (design review, Z9). No mean time between failures is
stated, because the kit gives no resolution time constant.

Floorplan check
---------------

You run the floorplan check (``scripts/check_floorplan.tcl``) with ``make
check-floorplan``. It reads the DEF of the legal placement and fails unless
every rule holds. A rule that cannot run is a failure.

.. list-table::
   :header-rows: 1

   * - Rule
     - Holds when
   * - ``outline``
     - the die aspect is 1.6 to within 0.02
   * - ``outline_size``
     - the die is 183.168 x 114.480 um and the core 2.160, 2.160 to
       181.008, 112.320 um
   * - ``placement``
     - every instance is placed
   * - ``utilization``
     - cells and macros, without taps, end caps and fill, cover between 53%
       and 60% of the core
   * - ``macro_count``
     - eight LUT banks and two capture SRAMs
   * - ``keepouts``
     - every macro lies inside the core with a halo of at least 1.08 um on
       every side, no cell lies in a macro or its halo, and no two macros
       overlap
   * - ``macro_orientation``
     - every macro is in FN, each lane's outer bank lies against its edge
       (north for lanes 0 and 1) and the inner one 23.76 um further in, lane
       0 lies west of lane 1 and lane 2 west of lane 3, and the capture SRAMs
       lie in the west corners
   * - ``macro_places``
     - every SRAM stands at its place and orientation in
       ``tests/reference/release_6.0_macros.txt``
   * - ``pin_sides``
     - every signal port is on its side as in the Pins table, and ``clk_dp``
       within 1 um of the middle of the east edge
   * - ``clock_gates``
     - the seven regional gates are fixed within 0.3 um of the centre line
   * - ``trunk_channel``
     - no M6 supply shape lies within 0.5 um of the centre line
   * - ``scan_chains``
     - 16 chains trace from ``scan_in`` to ``scan_out``, each in one domain,
       at most 600 flops, not ending on a synchronizer's first stage, every
       scan flop in exactly one chain, no plain flop but the reset
       synchronizers, and every SE pin on ``scan_en`` through buffers only
   * - ``routing_layers``
     - every ``set_routing_layers`` in ``flow/`` stays within M1 to M7

CI runs the check on every landing. On run 43's legal placement every rule
passed, with 54.6% of the core covered.

``make check-floorplan-bad`` runs the check against
``tests/cases/floorplan_bad.def`` with the flow folder set to
``tests/cases``, where ``floorplan_bad_layers.tcl`` sets a routing layer above
M7. The check must exit 1 and report the failure of each of the eight rules
that ``tests/cases/floorplan_bad.expect`` lists, ``outline_size`` and
``macro_places`` among them.
