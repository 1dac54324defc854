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

This document is the plan of release 4.0 as it is built and signed off (runs
34 and 35), and of release 5.0, which keeps its outline, regions, macros,
pins, clock trunk and power grid and changes the cells and the stages'
settings. Figures are release 4.0's unless they name a run of release 5.0
(runs 38 to 42), and the last section gives release 5.0's plan and results.
Every figure names the run that made it. Runs 32, 34 and 35 built the same
layout, and their final DEF files are equal byte for byte. What
earlier releases changed, and the plans that no longer describe the layout,
are in the release history and in the run records that it names.

.. figure:: images/routed.png

   Release 5.0 routed, drawn by ``flow/picture.tcl`` from run 41's final DEF.
   Release 4.0's layout has the same macros, regions and trunk.

You build the layout with ``make detail`` (up to the legal placement) and
``make eco gds`` (up to the final layout and its GDS). Each stage reads the
database of the stage before it and writes ``build/piedmont/STAGE.odb`` and
``STAGE.def``, with its log in ``build/piedmont/logs``. The stages and their
settings are described in Stages and margins.

Outline
-------

The die is frozen at the size that it was given at the RTL freeze, and its
area is one of the specification's limits (at most 20,186 um2). The floorplan
stage therefore fixes the outline and does not derive it from the netlist. A
later netlist must fit this die, and utilization follows from the netlist.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 179.712 x 112.320 um, 1.600 to 1
   * - Core
     - 175.392 x 108.000 um (18,942.3 um2), 2.16 um in from every die edge
   * - Rows
     - 400 rows of 0.27 um, each of 3,248 sites of 0.054 um
   * - Centre line
     - y 56.16 um, the boundary between rows 200 and 201

At the RTL freeze the core height was solved from the frozen design's area at
54% utilization and the 1.6:1 outline, and rounded down to a multiple of eight
rows. The width then followed from the outline, rounded to whole sites. Eight
rows are 2.16 um, or 45 pitches of the M4 tracks (0.048 um). The SRAMs that
lie against the north core edge therefore have their M4 pins on the tracks,
and the centre line falls on a row boundary. A core of 402 rows had put those
SRAMs 12 nm off the track grid, and the router found no access point to their
pins (run 03). The same 2.16 um is the margin from the core to the die.

Utilization
~~~~~~~~~~~

The floorplan stage counts each flop at the area of its scan twin, because the
scan swap comes after it. Release 4.0's figures at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Counted
     - Utilization
     - Run
   * - floorplan
     - 7,489.1 um2 of synthesized cells and 3,451.0 um2 of SRAMs
     - 57.8%
     - 36
   * - legal placement
     - the detailed placement stage's own report
     - about 59%
     - 34
   * - routed
     - 8,035.1 um2 of standard cells, 84.5 um2 of taps and the SRAMs
     - 61.1%
     - 34

The specification's starting utilization is 54%, and release 4.0 starts 3.8
points over it. The target is not met. The netlist has grown since the die was
frozen (the level loop change, ``LEVEL_SAT``, synthesis at high effort for
678.1 ps and the banked LUTs), and the die cannot grow, because its area is a
limit too. The floorplan check bounds the legal placement at 60%, which leaves
about ten points below 70% for the clock tree and hold buffers.

Regions
-------

The east part starts at the LUT column of lanes 0 and 2 (x 43.740 um) and
takes the east 76.3% of the core width. Release 1.0 set this split by area, so
that both parts have the same cell density, and releases 2.0 to 4.0 keep it
with the macro places. By release 4.0's own area the split would lie at 76.7%,
with a density of 0.500 over the core less the macro keep-outs (run 34).

Each unit is placed in its own region. A flat netlist names only the registers
and the cells of kept modules by path. The floorplan stage therefore gives
each unnamed cell the unit of the nearest register that it feeds, and a cell
that only feeds others (an output buffer, say) the unit of its driver. Cells
of no unit, such as the clock muxes and reset synchronizers, join the region
nearest to their port. The west regions are sized from their unit's area at
the common density. The regions of run 34, from
``build/piedmont/reports/floorplan.txt`` and the floorplan log:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um, from the die origin)
     - Cells
     - Cell area (um2)
   * - front
     - ``u_input``, ``u_cordic``
     - 2.16-11.61 x 36.84-75.48 and 11.61-29.70 x 6.48-69.66
     - 5,103
     - 706.3
   * - level
     - ``u_level``, ``u_phase``, ``u_nco``, ``u_gate``
     - 29.70-43.74 x 2.16-110.16
     - 5,023
     - 757.8
   * - ahb
     - ``u_ahb``, ``u_dp_regs``
     - 11.61-29.70 x 69.66-107.46
     - 2,080
     - 342.7
   * - tx_cap
     - ``u_tx_capture``
     - 11.61-29.70 x 107.46-110.16
     - 151
     - 25.6
   * - obs_cap
     - ``u_obs_capture``
     - 11.61-29.70 x 2.16-6.48
     - 221
     - 40.1
   * - lane0
     - ``g_lane[0].u_lane``, ``g_lane[0].u_edge``
     - 43.740-110.646 x 56.16-110.16
     - 9,424
     - 1,437.4
   * - lane1
     - the same for lane 1
     - 110.646-177.552 x 56.16-110.16
     - 9,194
     - 1,397.2
   * - lane2
     - the same for lane 2
     - 43.740-110.646 x 2.16-56.16
     - 9,206
     - 1,394.4
   * - lane3
     - the same for lane 3
     - 110.646-177.552 x 2.16-56.16
     - 9,084
     - 1,376.3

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

.. list-table::
   :header-rows: 1

   * - Lane
     - Low bank, lower left (um)
     - High bank, lower left (um)
     - Outer bank
   * - lane 0
     - 43.740, 64.800
     - 43.740, 88.560
     - high, against the north edge
   * - lane 1
     - 110.646, 64.800
     - 110.646, 88.560
     - high, against the north edge
   * - lane 2
     - 43.740, 2.160
     - 43.740, 25.920
     - low, against the south edge
   * - lane 3
     - 110.646, 2.160
     - 110.646, 25.920
     - low, against the south edge

The transmit capture (``u_tx_capture.u_ram.u_ram``) has its lower left at
2.160, 76.560 um in the north-west corner, and the observation capture
(``u_obs_capture.u_ram.u_ram``) at 2.160, 2.160 um in the south-west corner.

A lane's LUT read feeds its word register and then the interpolation
multipliers, which fill the rest of the quadrant. Each lane's two banks
therefore stand at the west side of its quadrant, with the pin face toward the
lane's logic, and the quadrant's tap and tree lie east of them. The north
lanes hold their LUT against the north core edge and the south lanes against
the south edge, so that the middle of the die stays free for the trunk and for
the wires between the north and south lanes.

A bank is 16.72 x 21.6 um. The floorplan stage takes each LUT's place from
release 1.3's table (``tests/reference/release_1.3_macros.txt``), where one
256x64 macro of 16.72 x 42.0 um stood, and stacks the two banks in its column.
The outer bank lies against the core edge, and the inner one 23.76 um (a bank
and two halos) further in, which leaves a channel of two halos (2.16 um, eight
rows) between them. The high bank is the outer one in the north lanes and the
low bank in the south lanes. The inner banks end 8.64 um from the centre line
on either side, which leaves the trunk and the lanes' crossing wires a
corridor of 17.28 um between the inner banks of one column.

Each bank has 138 signal pins at a pitch of 0.144 um, three M4 tracks. The
read mux of a lane (64 ``AO22`` cells, since the kit has no two-input mux) and
its select register join the two faces, which lie 23.76 um apart, and the
placer puts them in the lane's region beside the faces. Global routing had no
overflow and the router left no violation at the pin faces (run 32, design
review AA10).

The capture SRAMs take the west corners, beside their own regions. The
observation capture sits at the south-west beside the observation port, and
the transmit capture at the north-west beside the AHB region, whose bus reads
both. The I/Q pins enter between them, straight into the front region.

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

The floorplan stage places all 296 signal pins where release 1.3's abstract
has them (``tests/reference/release_1.3_pins.txt``, written from release 1.3's
views of run 20), so that the block drops in where releases 1.3 to 3.0 sit.
Release 1.0 placed them by interface and side, from the data flow:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place (um)
   * - ``iq_i``, ``iq_q``, ``iq_valid``, ``iq_tx_on``
     - west, M4
     - y 70.28 to 75.47, between the capture SRAMs
   * - ``obs_i``, ``obs_q``, ``obs_valid``, ``clk_obs``, ``rst_obs_n``
     - south, M5
     - x 11.63 to 20.36, under the observation capture region
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north, M5
     - x 11.63 to 43.69, over the AHB and level regions
   * - ``scan_out``
     - north, M5
     - x 43.79 to 45.23
   * - ``scan_mode``
     - north, M5
     - x 120.30
   * - ``scan_in``, ``scan_clk``, ``scan_en``
     - north, M5
     - x 174.16 to 177.52, at the east end
   * - lane 0 frame bits and ``dtc_level``
     - east, M4
     - y 88.14 to 97.64
   * - lane 1 frame bits
     - east, M4
     - y 62.51 to 83.15
   * - ``clk_dp``
     - east, M4
     - y 56.16, at the centre line, where the trunk starts
   * - ``rst_dp_n``
     - east, M4
     - y 55.12
   * - lane 3 frame bits
     - east, M4
     - y 35.24 to 50.32
   * - lane 2 frame bits
     - east, M4
     - y 19.02 to 29.10

Lane ``k``'s frame bits are ``dtc_rise_code[10k+9:10k]``,
``dtc_fall_code[10k+9:10k]``, ``dtc_rise_valid[k]`` and ``dtc_fall_valid[k]``.
The north lanes' bits leave in the upper half of the east edge and the south
lanes' in the lower half, with the east lanes nearer the centre line.
``scan_clk`` enters at the east end of the scan stretch, near the clk_dp mux.
With it at the west end, its way to that mux was about 195 um, and hold failed
by up to 130 ps in shift mode (run 03).

The supply pins are on M8 and M9 (Power grid). ``make check-lef-pins``
compares the hand-off abstract's 298 pins and its size with release 1.3's
table, and they were equal in run 35.

Clock trunk plan
----------------

Trunk
~~~~~

The ``clk_dp`` port, its root mux and the root buffer (``BUFx16f``) sit at the
middle of the east edge. From there the trunk runs west along the centre line
on M6, which is horizontal in this kit, 0.16 um wide with a spacing of 0.144
um. A wire that wide needs 0.072 um by M6's spacing table, and this is double
spacing. M7 carries only the short vertical drops and jogs of the trunk. The
power grid leaves the trunk a channel of 4.73 um between two M6 strap pairs,
from y 53.80 to 58.52, centred on the centre line.

Each region has one regional gate (``u_gate.u_gate_*``, an ``ICGx2`` cell)
that the floorplan stage fixes at its tap, on the row just above or just below
the centre line. The clock tree stage puts a tap buffer (``BUFx4``) beside
each gate and a delay pad before it. A lane's tap lies at the middle of the
lane's logic, east of its LUT. The front and level taps lie in their regions
and the capture tap at the west end of the trunk.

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
budgets hold in the functional mode at SS. The routed figures are run 34's
clock check on the final layout's extraction
(``build/piedmont/reports/clocks.txt``):

.. list-table::
   :header-rows: 1

   * - Tap
     - Clock pin of the tap
     - Tap at x, y (um)
     - Tap budget (ps)
     - Routed tap (ps)
     - Leaf budget (ps)
     - Leaves
     - Leaf mean (ps)
     - Leaf range (ps)
   * - lane1
     - ``u_gate.u_gate_lane1``
     - 152.982, 56.160
     - 120
     - 123.6
     - 280
     - 1,194
     - 277.5
     - 271.0 to 286.6
   * - lane3
     - ``u_gate.u_gate_lane3``
     - 152.982, 55.890
     - 120
     - 123.6
     - 280
     - 1,162
     - 279.1
     - 266.3 to 284.1
   * - lane0
     - ``u_gate.u_gate_lane0``
     - 86.076, 56.160
     - 120
     - 121.6
     - 280
     - 1,252
     - 280.4
     - 273.7 to 287.6
   * - lane2
     - ``u_gate.u_gate_lane2``
     - 86.076, 55.890
     - 120
     - 121.7
     - 280
     - 1,178
     - 278.9
     - 272.7 to 284.0
   * - level
     - ``u_gate.u_gate_level``
     - 36.720, 55.890
     - 120
     - 117.1
     - 280
     - 882
     - 275.4
     - 273.4 to 276.6
   * - front
     - ``u_gate.u_gate_front``
     - 20.682, 56.160
     - 120
     - 117.7
     - 280
     - 538
     - 274.1
     - 272.7 to 275.5
   * - capture
     - ``u_gate.u_gate_capture``
     - 12.636, 56.160
     - 120
     - 117.9
     - 280
     - 42
     - 274.7
     - 273.5 to 275.3
   * - bank
     - ``u_dp_regs.u_gate_bank``
     - tap buffer at 19.926, 56.160, gate at 20.898, 83.970
     - 120
     - 119.0
     - 280
     - 364
     - 284.0
     - 281.8 to 288.0
   * - always-on
     - output of ``clk_dp_tap_always_on``
     - 6.912, 56.160
     - 120
     - 115.6
     - 280
     - 136
     - 269.5
     - 267.8 to 270.9

The regional gate positions are the floorplan stage's (run 34's floorplan
report). The bank gate is placed by placement and the bank and always-on tap
buffers by the clock tree stage, and their positions come from run 34's final
layout.

The tap budget of 120 ps is the trunk's own delay to the farthest tap, with
room for a pad. On release 1.0's first routed trunk the port and mux took 27
ps, the root buffer with the trunk wire another 27 ps at the near and far taps
alike, since the wide M6 trunk adds almost no delay, a pad about 40 ps and the
tap buffer 24 ps (run 03). With RVT cells the port, mux, root buffer and tap
buffer alone came to about 160 ps at a far tap. The mux, the root buffer, the
tap buffers and the regional gates are SLVT.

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
layout judges the tree. The limits that the clock check holds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Reason
     - Run 34
   * - tap from its budget
     - 30 ps, aim 10 ps
     - the specification's limit
     - 4.4 ps at most (always-on)
   * - leaf from its region's budget
     - 30 ps
     - leaves at 250 to 310 ps keep the skew under 60 ps
     - 13.7 ps at most (lane 3)
   * - skew over all regions, SRAM clock pins included
     - 80 ps
     - the specification's limit
     - 21.7 ps
   * - port registers from their mean (input register and the four frame
       registers, functional mode)
     - 15 ps
     - well inside the sign-off's bound of 5% of the period (33.9 ps)
     - 6.3 ps
   * - insertion, both modes and corners
     - 340 ps
     - 10 ps under the specification's 350 ps, from release 4.0 on
     - 312.1 ps (shift mode, SS)

A leaf at the top of its band (310 ps) in shift mode, some 24 ps later (Shift
mode), stays under 340 ps.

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
and 35).

Bank gates
~~~~~~~~~~

Each LUT bank is clocked through its own bank gate
(``g_lane[k].u_lane.u_lut.u_gate_low`` and ``u_gate_high``), below its lane
gate. The clock tree stage hangs each bank gate on the level above the lane's
leaf buffers, in place of a leaf buffer, and puts it beside its bank's clock
pin, which it drives alone. The gate is an ``ICGx8DC`` in SLVT, which takes
about 30 ps into the 25 fF pin. An ``ICGx4`` in LVT took 59 ps there and put
the bank pins up to 30.9 ps after the leaf budget (run 31). The eight bank
pins arrive at 266.3 to 273.9 ps at SS, among the flops of their lanes (run
32).

Because a bank gate is clocked a leaf buffer earlier than the flops, its
enable has less time than a flop's data. The enables are the banks' chip
enables, and each starts at a register of its own lane (the stage-4 valid and
address, the registered write request and write address). They keep +62.9 to
+211.4 ps of setup at SS and +88.5 to +125.9 ps of hold at FF (run 32). With
the register bank's LUT write request driving them directly, about 100 um west
of the lanes, they had read -18.8 ps at placement even with the gates at the
leaf budget (run 29). That is why each lane registers the write request and
address one cycle before use (specification, Memories). Buffering the long
wires and clocking the gates at the leaf level were dropped (design review,
AA1 and AA2). The bank gates sit below the lane gates, which are closed while
idle, so they add no idle clock power.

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
clk_obs. Nine SRAM clock pins are therefore leaves of ``clk_dp``. The latest
of them is the transmit capture's write clock, at 275.3 ps at SS (run 34).

Shift mode
~~~~~~~~~~

In shift mode ``scan_clk`` reaches all three trees through the root muxes. The
clock tree stage places the scan_clk port buffer at its pin, driving the
clk_dp mux alone, and gives the west branch to the hclk and clk_obs muxes a
buffer of its own beside it. Every clk_dp tap and leaf is then 24.1 to 24.2 ps
later in shift mode than in the functional mode at SS (run 34). In release 3.0
the placer had put the port buffer 7 um from its pin, with both branches on
its net, and the shift offset of the clk_dp leaves had grown from 39.7 ps
(release 2.0, run 23's layout) to 54.2 ps (run 27's layout), which left the
shift-mode insertion 1.1 ps under the limit of 350 ps (run 27).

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
layout (run 33). Run 34's clock check in every session:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Taps (ps)
     - Insertion (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
     - Latest SRAM clock pin (ps)
   * - functional, SS
     - 115.6 to 123.6
     - 288.0
     - 21.7
     - 6.3
     - 275.3, transmit capture write clock
   * - functional, FF
     - 74.8 to 77.5
     - 175.6
     - 18.5
     - 5.4
     - 167.5, lane 0's high bank
   * - shift, SS
     - 139.7 to 147.8
     - 312.1
     - 21.7
     - not judged
     - 299.4, transmit capture write clock
   * - shift, FF
     - 88.9 to 91.6
     - 189.7
     - 18.5
     - not judged
     - 181.6, lane 0's high bank

The latest leaf is a register bank flop (``u_dp_regs.lut_wdata[41]``) at SS
and a lane 0 word register flop at FF. Every figure that times an SRAM rests
on the SRAMs' typical-only views with a 10% derate and is an estimate.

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
     - 5.4, offset 2.508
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
pairs. The grid places the centre of a strap, not its edge, at the offset, so
the offset allows half a strap width. With it set as an edge, the channel had
stood 0.144 um below the centre line (run 05). The vias between M6 and M7 are
cut at a pitch of 0.078 um and those from M7 to M9 at 0.114 um, because the
default arrays break the via spacing rules there. The platform's layer values
give M8 and M9 no resistance, and the flow gives them the extraction rules'
values (8.4e-3 and 8.9e-3) for its own analysis.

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
Run 34's grid stage laid 24 M7 straps and extensions, 10 M8 straps and 320,
240 and 80 of these via arrays. The added M8 straps are not pins, and the
abstract already obstructs M8 over the whole block. The chip sees no change.
M8 and M9 carry no signals. Each added M7 strap takes ten of the 0.064 um M7
tracks, about 6% of the M7 tracks across the core.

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
a cross had left 2,436 router violations (run 26). Run 34's grid stage laid 28
such straps for the ten macros. More M5 straps over the whole core would
displace M5 signal wires everywhere, so the grid adds them only at the rail
ends (run 09).

Supply pins and checks
~~~~~~~~~~~~~~~~~~~~~~

The supply pins on M8 and M9 are release 1.3's. The rails and M5 follow the
halos of the ten macros, and the straps and vias from M6 up stay release
1.3's. ``make check-grid`` (in CI) and ``make check-supply-metal`` compare the
supply metal with release 4.0's table
(``tests/reference/release_4.0_supply.txt``) on every layer and via, and with
release 1.3's table on M6 to M9 and their vias. Both comparisons passed in run
35.

Static drop
~~~~~~~~~~~

The block's share of the specification's static drop is 1.25% per rail
(specification, Supply). The sign-off measures it with the chip's feed ideal
along every M9 strap, and ``make ir-top-vias`` measures it again fed through
one via on each M9 strap every 21.6 um, as a top grid would feed it. Run 34:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - ideal, along every M9 strap
     - 5.29 mV (0.839%), lane 1's low bank
     - 5.13 mV (0.814%), the clk_dp mux
   * - one via on each M9 strap
     - 6.08 mV (0.965%), lane 2's low bank
     - 5.75 mV (0.913%), the clk_dp mux

The worst spots lie on M4 at the banks' pin side, and on the M1 rail at the
clk_dp mux at the east edge for VSS. M6 and M7 carry most of each drop (``make
report-ir-layers`` and the drop maps, run 34). The figures rest on the SRAMs'
stated power (1.2 mW for each 128x64 macro) and are estimates.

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
flow's own loop, because the resizer may not touch scan flops. If the SLVT
share passes 25% on a layout, the clock tree stage's setup repair first runs
with SL excluded, and SL is allowed only for the endpoints still failing after
that pass (design review, Z6).

Release 4.0 holds 36,008 R, 9,182 L and 10,355 SL cells (run 34), an SLVT
share of 18.6% against the specification's 28% (run 35).

Power
~~~~~

The sign-off's power is the standard cells' Liberty power at full load, plus
the macros' Liberty power and their stated power. The standard-cell goals
allow 10% more energy per cycle than release 2.0 (specification, Power), and
the totals with the SRAMs are held to release 3.0's (run 27). Run 34, on the
workload's sustained stream:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Run 34
   * - standard cells, sign-off
     - 37.46 mW
     - 37.322 mW
   * - total with the SRAMs, sign-off
     - 70.23 mW
     - 68.671 mW, of which 31.349 mW SRAMs (12.0 mW stated)
   * - standard cells, project's power check
     - 37.97 mW
     - 37.932 mW
   * - total with the SRAMs, project's power check
     - 70.76 mW
     - 69.237 mW
   * - idle, project's power check
     - 15% of full load
     - 1.907 mW, 5.0%
   * - flops, clock network, hold buffers, repair buffers, arithmetic,
       other logic (sign-off)
     -
     - 13.504, 4.451, 0.372, 2.122, 6.420, 10.454 mW
   * - R, L and SL cells (sign-off)
     -
     - 18.763, 10.801, 7.759 mW
   * - each LUT bank by Liberty
     -
     - low banks 2.320 to 2.332 mW, high banks 1.905 to 1.912 mW, plus
       1.2 mW stated each
   * - each capture SRAM by Liberty
     -
     - 1.205 mW, plus 1.2 mW stated each

Each lane's low bank is clocked in 54.5% of the workload's cycles and its high
bank in 44.9%. One bank of each lane is thus clocked in nearly every cycle of
the stream (run 34). A bank's Liberty view charges 1.345 pJ at each clock
edge, rising and falling, as the 256x64 macro's did, and leaks 129 uW. The
split therefore saves no energy for each access, and only the stated power
falls, from 3.0 mW for each 256x64 macro to 1.2 mW for each bank. The total
with the SRAMs is 1.56 mW under release 3.0's (run 34). The project's power
check reads 0.61 mW above the sign-off on this layout, and its full-load
figure lies only 0.04 mW under its own limit. The SRAM figures rest on the
SRAMs' views and stated power and are estimates.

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
inputs and frame outputs keep +29.3 and +38.3 ps (run 32).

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

Timing by stage
~~~~~~~~~~~~~~~

Run 34's stage reports, with the placement estimate up to the global routes
and the flow's extraction after routing (setup at SS, hold at FF):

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
``scan_in[i]`` and ``scan_out[i]`` from west to east. Run 34:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops per chain
   * - ``clk_dp``
     - 6,735
     - 14
     - 481 or 482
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
tree stage's and the final layout. Release 5.0 has 6,687 scan flops; in run
38's trial the restitch cut the shift paths between leaves from 2,080 to 426.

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
   * - ``frozen``
     - the die is 179.712 x 112.320 um and the core 2.160, 2.160 to
       177.552, 110.160 um
   * - ``placement``
     - every instance is placed
   * - ``utilization``
     - cells and macros, without taps, end caps and fill, cover between 54%
       and 60% of the core (the low bound is taken with 0.5 points of slack)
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

CI runs the check on every landing. It passed in the CI run on commit 611d1da
that preceded release 4.0's release run (run 35). No run record gives the
check's own utilization figure for release 4.0. The detailed placement stage's
report gives about 59% (run 34).

``make check-floorplan-bad`` runs the check against
``tests/cases/floorplan_bad.def``, which breaks six of the rules, with the
flow folder set to ``tests/cases``, where ``floorplan_bad_layers.tcl`` sets a
routing layer above M7. The check must exit 1 and report each line of
``tests/cases/floorplan_bad.expect``.

Area recovery of release 5.0
----------------------------

Release 5.0 recovers standard-cell area in release 4.0's outline, at its clock
of 678.1 ps, with its function, registers, address map, latency of 31 cycles,
ten macros, 298 pins and supply pins, so that chip integration drops it in
where release 4.0 sits. The chip holds eight copies of the block.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 4.0
   * - standard-cell area, routed
     - at most 7,231 um2 (10% under release 4.0)
     - 8,035.11 um2 (run 34)
   * - starting utilization at the floorplan stage
     - at most 54.0% (the specification's figure), so at most 6,777.8 um2
       of synthesized cells with each flop at its scan twin's area
     - 57.8%, 7,489.1 um2 (run 36)
   * - standard-cell power at full load, sign-off
     - at most 37.33 mW
     - 37.322 mW (run 34)
   * - total power at SS with the SRAMs, sign-off
     - at most 68.68 mW
     - 68.671 mW (run 34)
   * - static drop per rail, ideal feed and through vias
     - at most 1.25%
     - 0.839% and 0.965% (run 34)

Every other limit holds as in release 4.0, in both modes at SS and FF, and
the margins of Stages and margins stay as derived.

Where the area lies
~~~~~~~~~~~~~~~~~~~

Synthesis gives 7,489.1 um2, of which 2,558.8 um2 are the 6,984 scan flops,
which the registers and the scan chains fix. The layout adds 546.0 um2:
placement buffers 199.6, timing repair cells 188.5, hold buffers 205.0 and
clock tree buffers 65.2 um2 (run 36). Every register reaches an output port or
an SRAM input. The lanes hold 73.0% of the final area. Each lane's
predistortion taps (12 multipliers of 16 by 8 bits and their partial
products) take about 555 um2, which the specification's depth, coefficient
width and width range fix. The CORDIC carries ``y`` in 20 bits through every
stage, and the phase waits 13 stages in the phase unit while the lane's own
phase waits as a plain delay (run 37, RTL measures).

Measures
~~~~~~~~

Each measure below was tried alone (run 37). Savings are against release
4.0's figures at the same stage.

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving
     - Setup at SS
     - Hold at FF
     - Power
     - Decision
   * - CORDIC ``y`` in the bits that it reaches after each stage
     - CORDIC -159 to -173 um2 at synthesis, 51 flops
     - carries shorter, the CORDIC's own worst path better by the estimate
     - none
     - less
     - taken, first
   * - slot and carrier start phase added in the lane at stage 9
     - 129 flops (about 47 um2), edge slices -58 um2
     - a three-input add after the route from the level region into lane
       stage 9; the edge slice's stage 2 shorter
     - none
     - less
     - taken, second
   * - delay-2 tap widths taken from the source lane's delayed width
     - 96 flops (about 35 um2)
     - a route between lanes ends in a register of the reading lane
     - a path between lanes, which hold repair sees
     - less
     - taken, third
   * - high byte of each tap width multiplied as 7 bits
     - not resolved from the synthesis noise
     - on the lane's critical stage
     - none
     - unknown
     - left out
   * - chains stitched again by clock leaf after the tree
     - -85.8 um2 after the shift clock stage
     - scan inputs move between functional nets of neighbouring flops
     - shift paths between leaves fall from 2,144 to 416
     - fewer hold buffers
     - taken
   * - hold repair with the kit's hold buffers in R
     - -74.7 um2 after the shift clock stage
     - a hold buffer on a path with little setup slack is slower
     - none, the repair keeps its 5 ps
     - fewer buffers
     - taken
   * - downsizing with 18 ps kept, at the clock tree stage
     - with the two above, -265.5 um2 after the shift clock stage
     - each path keeps 18 ps, as the threshold measure does
     - smaller drivers slow the paths through them, which helps hold; their
       smaller inputs speed their drivers a little
     - less
     - taken
   * - setup margin of the clock tree stage at 18 ps
     - -36.6 um2 more
     - 3.5 ps less at the stage, to be won back on the routes
     - none
     - less
     - held back as an attempt, since the margin's derivation stands
   * - synthesis with the area goal
     - -16.3 um2 after the tree
     - -42.7 ps placed, 8 endpoints beyond 5% of the period
     - none
     - more SLVT
     - rejected
   * - timing-driven placement without its resizing
     - not measured
     - -298.2 ps placed
     - none
     - unknown
     - rejected
   * - constant and equal registers left to synthesis
     - +194 um2 in that draw, 84 registers
     - none
     - none
     - none
     - rejected, since equivalence pairs registers one to one
   * - gates with joined inputs remapped
     - adds area (``AO32x1`` 0.117, ``AO22x1`` 0.131 um2)
     - none
     - none
     - none
     - rejected

The measures go in this order: the RTL changes, synthesis, placement as in
release 4.0, then at the clock tree stage the restitched chains, the setup
repair at 30 ps, downsizing, the threshold measure, and hold repair with the
hold buffers. Hold repair uses the hold buffers in every later stage too.

Expected result
~~~~~~~~~~~~~~~

The trial of the three RTL changes with the flow measures (run 38) gave
7,094.8 um2 of synthesized cells, a start of 55.7% of the core, and 7,498.0
um2 after the shift clock stage, against release 4.0's 8,009.7 um2 there.
The routed area should come to about 7,520 um2. Both figures are short of the
goals, 7,231 um2 routed and 54.0% at the start. What stays is the scan flops
(2,444 um2, fixed by the registers), the taps' multipliers, which the
specification fixes, and a netlist that is within about 10 ps of the period
in every lane at placement, so that mapping for area is repaired back (run
37, E). The review's figures from the changed units alone (design review,
BB6) gave 7,232 to 7,246 um2 and 56.4 to 56.5%, and the trial's draw came out
140 um2 better. The first implementation is therefore expected to miss the
area goal and the starting utilization, and the attempts that follow are
chosen from its figures. The candidates held back are the setup margin of the
clock tree stage (run 37, D), the seven-bit high byte, and mapping the phase,
NCO and register bank for area, which have 80 to 200 ps more slack than the
lanes by the synthesis estimate.

Attempts
~~~~~~~~

The first layout came to 7,535.4 um2 with every other goal met, and left 16
drivers over the slew limit (run 39). Three attempts on the area (run 40):
downsizing again on the global routes (-9.5 um2), the clock tree stage's
setup repair at 18 ps (-65.7 um2), and the layout tool's setting that gives
spare slack to area in placement and repair (+38.2 um2, dropped). The first
two together gave 7,460.5 um2, 3.2% over the goal, and the flow keeps both,
with a slew and load repair on the global routes. Three attempts on the
starting utilization, synthesis with the area goal, the best of four draws
and the seven-bit high byte, came to about 55.1%, 55.4% and 55.9%, and none
went into the flow. Both goals stay open in ``tb/pending`` with their best
figures.

