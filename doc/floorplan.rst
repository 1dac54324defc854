Piedmont-RFPWM floorplan
========================

The block is one flat level in ASAP7, placed on a die 1.6 times as wide as
it is high. Samples enter on the west edge and frames leave on the east edge,
so the data flows from west to east: the front end (input register and
CORDIC) and the bus logic fill the west part, the level column stands against
the lanes, and the four slot lanes with their LUT SRAMs fill the east part as
four quadrants. The ``clk_dp`` trunk runs along the die's horizontal centre
line from the east edge, between the north and the south lanes.

The layout scripts are in ``flow/``, one per stage. Each stage reads the
database of the stage before it and writes ``build/piedmont/STAGE.odb`` and
``STAGE.def``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Contents
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - outline, regions, SRAMs, taps, pins, regional clock gates
   * - ``pdn``
     - ``flow/pdn.tcl``
     - power grid
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - every flop with a scan twin becomes a scan flop
   * - ``global_place``
     - ``flow/global_place.tcl``
     - global placement, first within the regions, then timing-driven
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - 16 chains, stitched by location
   * - ``detail_place``
     - ``flow/detail_place.tcl``
     - port buffers, repair of slew and load, legal placement
   * - (report)
     - ``flow/report_placed.tcl``
     - timing at SS with the planned latencies, density map

The figures below are those of run 07 (commit ce3e701), whose netlist was
synthesized from the RTL with ``DPD_DEPTH`` = 3. The outline is fixed, but the
floorplan script derives the regions, SRAM positions, pin stretches and taps
from the netlist in hand and writes them with the outline to
``build/piedmont/reports/floorplan.txt``, so they move with the RTL.

Outline
-------

The die is frozen at the size it was given at the RTL freeze and is one of
the specification's limits, so the floorplan script no longer sizes it from
the netlist. Utilization follows from the netlist instead. Each flop is
counted at the area of its scan twin, since the swap comes after the
floorplan. The figures of run 07 (commit ce3e701), from
``build/piedmont/logs/floorplan.log``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, scan flops counted
     - 7,273.9 um2
   * - SRAMs (4 x 16.72 x 42.0, 2 x 8.36 x 33.6)
     - 3,370.8 um2
   * - Core area
     - 18,942.3 um2
   * - Core
     - 175.392 x 108.000 um (400 rows of 0.27 um)
   * - Margin from core to die
     - 2.16 um on each side
   * - Die
     - 179.712 x 112.320 um, 1.600 to 1
   * - Utilization of the floorplan
     - 56.2%

At the RTL freeze the height was solved from the area at 54% utilization and
the 1.6:1 outline of the die, rounded down to a multiple of eight rows, and
the width was then set from the outline and rounded to whole sites
(0.054 um). Eight rows are 2.16 um, or 45 pitches of the M4 tracks, so the
centre line falls on a row boundary and the SRAMs against the north edge have
their M4 pins on the tracks, where the router can reach them. A later netlist
must fit this die, and the floorplan check holds its utilization between 54%
and 60%.

The east part is as wide as the lanes need at the same cell density as the
west part. The cell density over the core less the SRAM keep-outs is 0.478,
so the lanes' 5,440.1 um2 of cells need 11,383 um2, and with the four LUT
keep-outs (3,067 um2) they take the east 76.3% of the core width. The level
unit grew from 837 to 3,153 cells with the level loop change, which moves the
split back toward 70%, but it stays east of it.

Regions
-------

Each unit is placed in its own region. A flat netlist names only the
registers and the cells of kept modules by path, so the script also gives
each unnamed cell the unit of the nearest register that it feeds, and a cell
that only feeds others (an output buffer, say) the unit of its driver. Cells
of no unit, such as the clock muxes and reset synchronizers, join the region
nearest to their port. Regions are sized from their unit's area at the
common density. The regions of run 07 (commit ce3e701), from
``build/piedmont/reports/floorplan.txt``:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um, from the die origin)
     - Cells (um2)
   * - front
     - ``u_input``, ``u_cordic``
     - 2.16-11.61 x 36.84-75.48 and 11.61-29.86 x 6.75-69.39
     - 709.4
   * - level
     - ``u_level``, ``u_phase``, ``u_nco``, ``u_gate``
     - 29.86-43.74 x 2.16-110.16
     - 717.2
   * - ahb
     - ``u_ahb``, ``u_dp_regs``
     - 11.61-29.86 x 69.39-107.19
     - 329.1
   * - tx_cap
     - ``u_tx_capture``
     - 11.61-29.86 x 107.19-110.16
     - 26.2
   * - obs_cap
     - ``u_obs_capture``
     - 11.61-29.86 x 2.16-6.75
     - 40.5
   * - lane0, lane1
     - ``g_lane[k].u_lane``, ``g_lane[k].u_edge``
     - north quadrants, 43.74-110.65 and 110.65-177.55 x 56.16-110.16
     - 1,391.2 and 1,363.0
   * - lane2, lane3
     - as above
     - south quadrants, same columns, 2.16-56.16
     - 1,352.5 and 1,333.4

Note that the placer closes every region that holds cells to all other cells.
The regions therefore guide only the first pass of global placement. They are
then removed, so that the timing-driven pass, repair and the clock tree can
put buffers anywhere, and cells stay near the places that the regions gave
them.

SRAMs
-----

Every SRAM has all its signal pins on its west face on M4. Each is placed in
orientation FN (``MY``), which turns that face east, toward its logic. The
positions of run 07 (commit ce3e701), from
``build/piedmont/logs/floorplan.log``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Lower left (um)
   * - ``g_lane[0].u_lane.u_lut.u_ram``
     - west side of lane 0, against the north core edge
     - 43.740, 68.160
   * - ``g_lane[1].u_lane.u_lut.u_ram``
     - west side of lane 1, against the north core edge
     - 110.646, 68.160
   * - ``g_lane[2].u_lane.u_lut.u_ram``
     - west side of lane 2, against the south core edge
     - 43.740, 2.160
   * - ``g_lane[3].u_lane.u_lut.u_ram``
     - west side of lane 3, against the south core edge
     - 110.646, 2.160
   * - ``u_tx_capture.u_ram.u_ram``
     - north-west corner
     - 2.160, 76.560
   * - ``u_obs_capture.u_ram.u_ram``
     - south-west corner
     - 2.160, 2.160

Each SRAM has a halo of 1.08 um (four rows, twenty sites) on every side. The
rows are cut back by the same amount and a placement blockage covers the
halo, so no cell blocks the M4 pins. Global placement still lets some cells
into the halos, and detailed placement moves them out. The
SRAM pins need about five hold buffers an input. A LUT has 74 inputs besides
its clock, so it needs about 370 ``BUFx2`` cells (27 um2), which fill about a
fifth of a 3 um strip along its 42 um pin face. The lane's own region holds
that strip, so no wider channel is needed. The SRAMs lie flush with the core
edges, so no row beside them is shorter than the 14 um that a tap needs. The
north and south LUTs of one column leave a gap of 24 um around the centre
line for the trunk and the lanes' crossing wires.

Pins
----

The stretches of run 07 (commit ce3e701), from the pin constraints in
``build/piedmont/logs/floorplan.log``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``iq_*``
     - west
     - 36.84-75.48, between the capture SRAMs
   * - ``obs_*``, ``clk_obs``, ``rst_obs_n``
     - south
     - 11.61-29.86, under the observation capture
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north
     - 11.61-43.74, over the AHB region
   * - ``scan_*``
     - north
     - 43.74-177.55, over the lanes
   * - lane 0 frame bits and ``dtc_level``
     - east
     - upper quarter of the core
   * - lane 1 frame bits
     - east
     - second quarter, above the centre line
   * - ``clk_dp``
     - east
     - at the centre line, 56.16
   * - lane 3 frame bits and ``rst_dp_n``
     - east
     - third quarter, below the centre line
   * - lane 2 frame bits
     - east
     - lower quarter

Lane ``k``'s frame bits are ``dtc_rise_code[10k+9:10k]``,
``dtc_fall_code[10k+9:10k]``, ``dtc_rise_valid[k]`` and ``dtc_fall_valid[k]``.
Horizontal pins are on M4 and vertical pins on M5.

Clock trunk plan
----------------

The ``clk_dp`` port, its clock mux and the root buffer sit at the middle of
the east edge. From there the trunk runs west along the centre line on M6,
which is horizontal in this kit, 0.16 um wide with a spacing of 0.144 um. A
wire that wide needs 0.072 um by M6's spacing table, so this is double
spacing. M7 carries only the short vertical drops and jogs of the trunk. The
power grid leaves the trunk a channel of 4.73 um between two M6 strap pairs,
from y 53.80 to 58.52, centred on the centre line. The strap offset allows
for the grid placing the centre of a strap, not its edge, at the offset.

Each region has one regional gate (``u_gate.u_gate_*``, an ``ICGx2`` cell)
that the floorplan fixes at its tap, on the row just above or just below the
centre line. The register bank's gate (``u_dp_regs.u_gate_bank``) stands in
the AHB region and has a tap of its own at the west end of the trunk, because
as a leaf of the always-on tree its registers would come a gate and a tree
later than every other leaf. The other always-on leaves (input register,
gating controller, handshake receivers, reset synchronizers) hang on an
ungated tap buffer at the west end. The tap positions of run 07
(commit ce3e701) and the latency budgets at SS are:

.. list-table::
   :header-rows: 1

   * - Tap
     - Clock pin of the tap
     - Position x, y (um)
     - Port to tap (ps)
     - Port to leaf (ps)
   * - lane1
     - ``u_gate.u_gate_lane1``
     - 152.98, 56.16
     - 120
     - 260
   * - lane3
     - ``u_gate.u_gate_lane3``
     - 152.98, 55.89
     - 120
     - 260
   * - lane0
     - ``u_gate.u_gate_lane0``
     - 86.08, 56.16
     - 120
     - 260
   * - lane2
     - ``u_gate.u_gate_lane2``
     - 86.08, 55.89
     - 120
     - 260
   * - level
     - ``u_gate.u_gate_level``
     - 36.77, 55.89
     - 120
     - 260
   * - front
     - ``u_gate.u_gate_front``
     - 20.74, 56.16
     - 120
     - 260
   * - capture
     - ``u_gate.u_gate_capture``
     - 12.64, 56.16
     - 120
     - 260
   * - bank
     - ``u_dp_regs.u_gate_bank``
     - tap buffer on the trunk at 18.79, gate at 19.17, 99.09
     - 120
     - 260
   * - always-on
     - output of the tap buffer ``clk_dp_tap_always_on``
     - 6.89, 56.16
     - 120
     - 260

The gate positions follow the netlist in hand and stand in
``build/piedmont/reports/floorplan.txt``. The bank's tap buffer is placed by
the clock tree stage and its gate by placement, so their positions come from
``build/piedmont/logs/cts.log`` and ``build/piedmont/final.def``. The budgets
and the limits below are kept in ``flow/clock_plan.txt``, which both the clock
tree stage and the clock check read. A latency is the late arrival of the
rising edge at SS, with the 5% timing derate.

A lane's tap lies at the middle of the lane's logic, east of its LUT. The
front and level taps lie in their regions and the capture tap at the west end
of the trunk. The SRAM clock pins are leaves of their lane's or capture's
gated tree (read clocks of the capture SRAMs on hclk), at 260 ps like the
flops.

At SS an RVT buffer level takes about 55 ps, and with RVT cells the port, mux,
root buffer and tap buffer alone came to about 160 ps at a far tap. The mux,
the root buffer (``BUFx16f``), the tap buffers (``BUFx4``), the regional gates
and the tree buffers are therefore SLVT (285 of the 307 clock cells). As
routed, the port and mux take 27 ps and the root buffer with the trunk wire
another 27 ps, at the near taps and the far ones alike, because the wide M6
trunk adds almost no delay. A delay pad of about 40 ps and the tap buffer
(24 ps) then bring every tap to its budget. From a tap to its leaves, the gate
takes 14 ps, one or two delay pads 25 to 40 ps, and a regional tree of two or
three levels 85 to 100 ps.

The requirement accepts a routed tap within 30 ps of its budget, but tap and
leaf errors add. The plan therefore holds every tap within 10 ps of 120 ps
and builds each region's tree to the leaf budget of 260 ps, not to a fixed
depth below its gate, so the region's tree absorbs its tap's error. Every
leaf must lie within 30 ps of 260 ps, which keeps the skew across all regions
under 60 ps against the limit of 80 ps, and the port registers (the input
register and the four frame registers) within 15 ps of their mean, against
the sign-off bound of 5% of the period (40.7 ps). The insertion delay of
260 ps leaves 90 ps under the limit of 350 ps.

The gate enables launch from ordinary leaf flops at 260 ps into gates clocked
at 120 ps, so each enable path gives up 140 ps of its period. The placed
timing report holds the gates' clock pins at 120 ps and every other clock pin
of ``clk_dp`` at 260 ps, so that the gating checks see this loss before the
tree is built.

Clock tree and routing stages
-----------------------------

Five stages follow the legal placement, each in its own script in ``flow/``,
and ``make eco`` runs them all:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Contents
   * - ``cts``
     - ``flow/cts.tcl``
     - trunk, tap buffers, regional trees, SRAM clock buffers, delay pads,
       repair at SS and FF
   * - ``shift_clock``
     - ``flow/shift_clock.tcl``
     - scan_clk port buffer, delay into the hclk and clk_obs muxes, hold
       repair in shift mode
   * - ``route``
     - ``flow/route.tcl``
     - global route, repair on the global routes, fill, detailed route
   * - ``eco``
     - ``flow/eco.tcl``
     - trim of taps and leaves, repair on the extracted parasitics, reroute of
       the touched nets
   * - ``final``
     - ``flow/eco_shift.tcl``
     - hold repair in shift mode on the extracted parasitics, reroute

The clock tree stage moves the mux to the port, places the root buffer, one
tap buffer beside each gate and the always-on tap buffer, and gives the trunk
net its rule. The tree builder then builds one tree below each tap net, and
the trees of clk_obs and hclk. The SRAM clock pins are held off the tree
while it is built, because the tree builder would give them a macro tree of
their own. Each then gets a buffer beside it on the level above the leaf
buffers, since an SRAM clock pin loads 25 fF, as much as 40 flops. Delay pads
before the tap buffers bring each tap to its budget, and pads after each gate
bring each region's mean leaf to its budget. The ungated registers of clk_obs
and hclk are padded to the level of their gated ones.

In shift mode scan_clk reaches all three trees through the root muxes. Its
pin is at the east end of the scan stretch, near the clk_dp mux, and the
longer way west makes the hclk and clk_obs registers about 60 ps later than
those of clk_dp. Hold in shift mode, on the scan paths and between the
clocks, is repaired in the shift clock stage and again after routing. Note
that the timer passes no edge through a clock gate whose test enable is held
at 1, so every shift mode timing here leaves scan_mode free and disables the
functional side of each root mux instead.

The ECO stages change only threshold flavours on the clock, which keeps every
outline and pin, and reroute only the nets of new, resized or moved cells.
Run them with:

.. code-block:: sh

   make eco gds          # build/piedmont/final.def and piedmont.gds
   make check-clocks     # build/piedmont/reports/clocks.txt

Routed clock
------------

The clock check (``scripts/check_clocks.tcl``) extracts the final layout and
times it once for each mode and corner. It fails on a tap more than 30 ps from
its budget, a leaf more than 30 ps from its region's budget, insertion over
350 ps, skew over 80 ps, or port registers more than 15 ps from their mean,
and on any session that gives no table. ``make check-clocks-selftest`` runs it
against a plan with the lane1 tap detuned to 60 ps, which must fail on that
tap, and against a plan with an unreadable limit, which must be refused.

The final layout of run 07 (commit ce3e701) at SS in the functional mode,
from the clock check's table in ``build/piedmont/reports/clocks.txt``:

.. list-table::
   :header-rows: 1

   * - Tap
     - Plan (ps)
     - Routed tap (ps)
     - Error (ps)
     - Leaves
     - Leaf mean (ps)
     - Leaf range (ps)
   * - lane1
     - 120
     - 120.5
     - +0.5
     - 1,183
     - 258.6
     - 255.8 to 260.8
   * - lane3
     - 120
     - 120.5
     - +0.5
     - 1,151
     - 259.3
     - 255.4 to 265.7
   * - lane0
     - 120
     - 116.8
     - -3.2
     - 1,241
     - 256.6
     - 254.3 to 265.9
   * - lane2
     - 120
     - 116.9
     - -3.1
     - 1,167
     - 260.4
     - 256.9 to 266.9
   * - level
     - 120
     - 118.4
     - -1.6
     - 852
     - 258.6
     - 257.0 to 260.2
   * - front
     - 120
     - 118.6
     - -1.4
     - 538
     - 256.4
     - 253.0 to 258.4
   * - capture
     - 120
     - 119.0
     - -1.0
     - 42
     - 257.2
     - 256.3 to 270.7
   * - bank
     - 120
     - 115.9
     - -4.1
     - 348
     - 251.0
     - 249.4 to 252.2
   * - always-on
     - 120
     - 116.9
     - -3.1
     - 133
     - 254.1
     - 251.8 to 255.6

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Insertion (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
   * - functional, SS
     - 270.7
     - 21.3
     - 4.9
   * - functional, FF
     - 163.5
     - 18.0
     - 6.5
   * - shift, SS
     - 313.9
     - 21.3
     - not judged
   * - shift, FF
     - 187.2
     - 18.0
     - not judged

The latest leaf is the write clock pin of the transmit capture SRAM at SS
and the clock pin of the lane 0 LUT at FF. In shift mode the latencies count
from the scan_clk port, about 43 ps more than from clk_dp at SS.

Timing at each stage of the build before run 05 (commit b9abd04), with estimated parasitics up to routing and extracted
ones after it (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Shift hold WNS (ps)
     - Notes
   * - ``cts``
     - +19.2
     - +5.3
     -
     - placement estimate
   * - ``shift_clock``
     -
     -
     - +5.9
     - -57.5 on 198 ends before repair
   * - ``route``, global routes
     - +13.9
     - +9.3
     -
     - no overflow; tightest place 82% of capacity
   * - ``route``, extracted
     - +19.8
     - +10.0
     -
     - 0 router violations
   * - ``final``, extracted
     - +18.1
     - +10.0
     - +10.0
     - 0 router violations after each ECO

TNS is 0 at every stage after repair. The whole run from the legal placement
to the GDS takes about two minutes on six threads. Every figure that times
the SRAMs rests on their typical-only views with a 10% derate, so it is an
estimate.

Power grid
----------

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
     - 5.4
     - joins the rails; over the SRAMs 2.7, to their M4 pins
   * - M6
     - horizontal straps
     - 0.288
     - 5.4, offset 2.508
     - joins M5; keeps the trunk channel free
   * - M7
     - vertical straps under each M9 strap
     - 0.544
     - 21.6
     - joins M6 to M8, which both run horizontally
   * - M8
     - horizontal straps
     - 1.6
     - 21.6
     - block supply pins
   * - M9
     - vertical straps
     - 1.6
     - 21.6
     - block supply pins, where the supply is fed

Release 1.1 adds one M7 and one M8 strap per net in every 21.6 um, by the
supply ECO below. The vias between M6 and M7 are cut at a pitch of 0.078 um
and those from M7 to M9 at 0.114 um, because the default arrays break the via spacing rules
there. The platform's layer values give M8 and M9 no resistance, so the flow
gives them the extraction rules' values (8.4e-3 and 8.9e-3) for its own
analysis.

The limit is 2.5% of 0.63 V, or 15.8 mV, on each rail. The drop is estimated
layer by layer for about 30 mW of cells, with the densest bins at 1.35 times
the mean density (3.4 uA per um2), and the SRAMs at their stated 3.0 mW and
1.2 mW:

.. list-table::
   :header-rows: 1

   * - Path
     - Drop (mV)
   * - M1 and M2 rail between two M5 straps
     - 0.1
   * - M5 strap between two M6 straps
     - 0.3
   * - M6 strap between two M7 straps
     - 1.4
   * - M7 strap between two M8 straps
     - 3.2
   * - M6 strap carrying a LUT's 4.8 mA to the nearest M7 straps
     - about 6
   * - Worst path, LUT corner
     - about 10 (1.6%)

These are estimates that rest on the SRAMs' stated power. The sign-off IR
check, fed at the M9 straps, gives the figure that counts.

Supply ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 drops 2.31% (14.6 mV) on ``VDD`` and 1.70% (10.7 mV) on ``VSS``
in the sign-off IR check (run 08), which leaves the chip's grid almost nothing
of the 2.5% per rail. The block's share is 1.25% per rail (see
Piedmont-RFPWM specification, Supply). Release 1.1 reaches it with an ECO on
release 1.0's routed database that adds supply metal only, on M7 and M8.

Where the drop arises
^^^^^^^^^^^^^^^^^^^^^

``make report-ir-layers`` (``scripts/report_ir_layers.py``) follows the
current of each rail from a pin back to the M9 straps through the check's own
files, ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, with the check's
layer resistances, the strap widths and the via cut counts, and splits the
drop by layer. Its drops agree with the check's voltage files to within 0.2 mV
on average and 3.1 mV at worst (release 1.0). For the sign-off of run 08:

.. list-table::
   :header-rows: 1

   * - Point (um)
     - Rail
     - Drop (mV)
     - M6
     - M7
     - Rest
   * - observation capture SRAM (6.34, 18.72)
     - ``VDD``
     - 14.0
     - 11.7
     - 0.8
     - 1.5 (V5, V6, M4, M5)
   * - bottom row (13.80, 3.51)
     - ``VDD``
     - 9.0
     - 0.2
     - 7.0
     - 1.8 (M5 and the rail vias)
   * - lane 1 LUT (119.01, 71.28)
     - ``VSS``
     - 9.3
     - 4.8
     - 1.2
     - 3.3 (V5, M4, M5, V6)
   * - top row (128.93, 110.16)
     - ``VSS``
     - 10.1
     - 2.6
     - 0.8
     - 6.7 (M1 and M2 rails, M5, rail vias)
   * - median of the cells' pins
     - both
     - about 4
     - 0.6 to 0.7
     - 1.9 to 2.1
     - about 1

Two layers hold most of it:

* M7. Each net has one M7 strap every 21.6 um, so each strap collects the
  current of a band 21.6 um wide and carries it up to 10.8 um to the next M8
  strap of its net. At the core's bottom edge the first ``VDD`` M8 strap
  (y 16.96) is 12 um above the lowest rows, where the M7 run alone gives
  7.0 mV (bottom row in the table). At the top edge the last ``VSS`` M8 strap
  (y 92.56) is 15 um below the highest rows.
* M6. An SRAM's current rises through its M5 straps to the M6 straps over it
  and then runs along M6 to the nearest M7 strap of its net, up to 15 um away
  for the observation capture SRAM, whose nearest ``VDD`` M7 strap is at
  x 17.96.

The rails, M5 and the SRAMs' own pins add about 1 mV at most pins and up to
6.7 mV in the top row, where a large clock buffer sits 2.7 um from the
nearest M5 strap. That part is left as it is, because more M5 straps would
displace M5 signal wires all over the core.

Planned straps
^^^^^^^^^^^^^^

The ECO adds to each net one M7 strap in every 21.6 um and one M8 strap in
every 21.6 um, each beside a strap of the other net, so that every net has an
M7 strap about every 10.8 um and an M8 strap about every 10.8 um. The M7 and
M8 straps of release 1.0 keep their shapes:

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Width (um)
     - Pitch (um)
     - Centres (um)
     - Extent (um)
   * - M7
     - ``VDD``
     - 0.544
     - 21.6
     - x 6.52 to 157.72, 0.64 west of each ``VSS`` M7 strap
     - y 2.76 to 107.796
   * - M7
     - ``VSS``
     - 0.544
     - 21.6
     - x 17.32 to 168.52, 0.64 west of each ``VDD`` M7 strap
     - y 4.524 to 107.412
   * - M7
     - ``VDD``
     - 0.544
     - 21.6
     - release 1.0's ``VDD`` M7 straps (x 17.96 to 169.16), lengthened
     - y 2.76 to 4.908, down to the new bottom M8 strap
   * - M8
     - ``VDD``
     - 1.6
     - 21.6
     - y 3.56 to 89.96, 2.6 below each ``VSS`` M8 strap
     - x 2.16 to 177.552
   * - M8
     - ``VSS``
     - 1.6
     - 21.6
     - y 19.56 to 105.96, 2.6 above each ``VDD`` M8 strap
     - x 2.16 to 177.552

Vias join each new M7 strap to every M6 strap of its net (V6, 4 x 7 cuts),
every M7 strap to every M8 strap of its net where release 1.0 has no via
(V7, 14 x 5 cuts), and each new M8 strap to the M9 straps of its net (V8,
14 x 14 cuts), with the via arrays of release 1.0's grid. A new strap stands
0.096 um from its neighbour on M7 and 1.0 um on M8, the layers' spacing for
wide metal. The new M8 straps are not pins. The abstract obstructs M8 over the
whole block already, so the chip sees no change.

M8 and M9 carry no signals. Each new M7 strap takes 0.64 um, or ten of the
0.064 um M7 tracks, over 103 to 105 um of height, and the lengthened straps
take 2.1 um at the bottom edge: 160 of the 2,740 M7 tracks across the core,
5.8%. Release 1.0 uses about 17,200 um of M7 for signals, 6% of that layer's
tracks, so the ECO reroutes only the signal nets with an M7 wire or via within
0.08 um of the new metal (spacing and end-of-line keep-out).

The new M7 straps halve the current that each M7 strap carries and the M6 run
to it, and the new M8 straps shorten the M7 run to M8. The gaps between the
M8 straps of one net alternate between 13.4 and 8.2 um, so the longest M7 run
becomes 6.7 um. The observation capture SRAM gets a ``VDD`` M7 strap at
x 6.52, over its centre. That strap lies under a ``VSS`` M9 strap, so its
current runs up to 11 um along M8 to a ``VDD`` M9 strap, which adds a new M8
part of about 2 mV there (design review V4).

Result
^^^^^^

``make grid`` runs the ECO (``eco/grid.tcl``) on ``build/piedmont/final.odb``
and writes ``build/piedmont_grid``. It added the 16 straps, the 8 lengthened
ends and the 10 M8 straps with 320 V6, 240 V7 and 80 V8 arrays, found 127
signal nets with M7 metal within 0.08 um of the new metal, and rerouted them
with 0 router violations. The sign-off of the ECO's configuration
(``signoff/piedmont_grid.toml``, run 09, commit 70ecb37) passed every check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 08)
     - Release 1.1 (run 09)
   * - IR drop ``VDD``, estimate
     - 2.31% (14.6 mV), observation capture SRAM
     - 0.82% (5.15 mV), lane 1 LUT clock buffer in the top row
   * - IR drop ``VSS``, estimate
     - 1.70% (10.7 mV), lane 1 LUT clock buffer in the top row
     - 0.78% (4.93 mV), a regional clock buffer at 108.86, 33.48
   * - setup at SS, hold at FF
     - +41.8 ps, +9.7 ps
     - +41.7 ps, +9.7 ps
   * - signal wire, of it on M7
     - 261,792 um, 17,163 um
     - 261,843 um, 16,529 um
   * - nets rerouted, cells added, removed, resized, moved
     -
     - 141, 0, 0, 0, 0
   * - largest tap error, ``clk_dp`` insertion at SS
     - 4.1 ps, 270.7 ps
     - 3.0 ps, 273.3 ps

Of the 141 rerouted nets, 127 are the displaced ones and the rest are
neighbours that the router moved while it repaired them. Nine are clock nets
of the regional trees and of hclk (``clknet_2_2__f__0129_`` and eight more,
listed in run 09's record), which keep their routing rules. The new metal
lies above the M6 trunk and beside these nets, so every tap and leaf arrives
0.1 to 3.3 ps later than in release 1.0's routed clock table, and the clock
check on the ECO's layout passes with the largest tap error 3.0 ps.

By layer (``make report-ir-layers`` on run 09's files), the observation
capture SRAM now drops 4.6 mV on ``VDD``, of which 0.7 mV on M6, 0.5 mV on
M7 and 2.1 mV on M8, and the median pin 0.4 mV on M6 and 0.2 to 0.3 mV on M7.
The worst ``VDD`` pin is now the lane 1 LUT's clock buffer in the top row,
where the rails to the nearest M5 strap (about 3 mV on M1, M2 and their vias)
are most of the drop, and the worst ``VSS`` pin is a regional clock buffer
whose largest part is the vias from its M1 rail to M2.

Power recovery of release 1.2
-----------------------------

Release 1.2 must draw at most 27.09 mW of standard-cell power at full load
by the project's power check, and 26.80 mW by the sign-off's figure, at
least 10% below release 1.1 (Piedmont-RFPWM specification, Power). Closure
raised the full-load figure from 27.67 mW (run 05) to 30.10 mW (run 07),
and release 1.1 signs off with 41.7 ps of setup slack at SS, so part of the
power that closure spent can be given back. Release 1.2 does that with an
ECO on release 1.1's routed database, which changes cells and leaves the
function, the registers, the scan chains, the supply metal, the pins and the
outline as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown comes from the sign-off's power check on release 1.1 (run 13,
``power/instances.tsv``), joined with each cell's class, floorplan region
and worst setup slack by ``make report-power-breakdown``
(``scripts/report_power_classes.tcl`` and
``scripts/report_power_breakdown.py``). The standard cells draw 29.786 mW, of
which 18.59 mW is internal, 10.56 mW switching and 0.64 mW leakage (the
sign-off's groups: 11.342 mW sequential, 14.300 mW combinational, 4.144 mW
clock).

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - flops
     - 6,895
     - 9.744
     - 1.540
     - 0.058
     - 11.342
     - 38.1%
   * - clock network: muxes, trunk, gates and trees
     - 333
     - 1.866
     - 2.212
     - 0.066
     - 4.144
     - 13.9%
   * - hold buffers
     - 2,167
     - 0.189
     - 0.058
     - 0.005
     - 0.251
     - 0.8%
   * - repair and port buffers
     - 2,395
     - 0.176
     - 0.578
     - 0.029
     - 0.783
     - 2.6%
   * - arithmetic (full and half adders, majority, XOR)
     - 10,107
     - 2.613
     - 1.914
     - 0.151
     - 4.678
     - 15.7%
   * - other logic
     - 30,054
     - 4.003
     - 4.257
     - 0.328
     - 8.588
     - 28.8%

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Cells
     - Internal (mW)
     - Total (mW)
     - Of it, flops and clock cells
   * - R
     - 24,523
     - 9.002
     - 11.895
     - 8.311 mW (5,410 cells)
   * - L
     - 20,333
     - 6.137
     - 10.172
     - 3.073 mW (1,513 cells)
   * - SL
     - 7,095
     - 3.452
     - 7.718
     - 4.102 mW (305 clock cells)

By region the four lanes draw 18.7 to 19.3% each, the front end 11.5%, the
level loop 9.1%, the bus 3.2% and the captures 0.2%. Each lane's share is
spread over its CORDIC-fed multipliers, LUT interpolation and edge unit, so
no single region holds the recovery.

The kit's L and SL cells cost more internal energy than the R cell of the
same function and size: averaged over the SS tables, an SL inverter takes
3.8 times an R inverter's, an SL full adder 2.8 times and an SL ``BUFx12``
2.0 times, and the L cells 1.2 to 1.7 times. Leakage is only 0.64 mW, so a
threshold swap pays back through internal energy, not leakage. Of the 14,492
endpoints at SS, 4 have under 50 ps of setup slack, 290 have 50 to 75 ps,
and 12,475 have 150 ps or more.

What each measure can recover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock class holds every cell between a clock port and the clock pins of
registers and SRAMs (333 cells, the root muxes and the trunk's buffers and
pads included). The bounds assume that every candidate takes the cheapest
cell, with the wires unchanged, and each counts what the measures above it
leave. Cells on one path share its slack, so a real ECO takes a part.

.. list-table::
   :header-rows: 1

   * - Measure
     - Candidates
     - Bound
   * - data cells (logic, arithmetic, repair buffers) from L or SL to R,
       with at least 40 ps of setup slack
     - 25,599
     - 1.894 mW
   * - flops from L to R, at least 40 ps
     - 1,503
     - 0.425 mW
   * - data cells one size down after the swap, fanout at most two
     - 2,322
     - 0.164 mW
   * - repair buffers removed after the swap, at least 65 ps (their
       internal power and leakage; the switching power of the load stays)
     - 516
     - 0.041 mW
   * - clock leaf buffers from SL to L
     - 245
     - 0.537 mW
   * - clock tree buffers above the leaves from SL to L
     - 40
     - 0.128 mW
   * - all of the above
     - 30,225
     - 3.189 mW

The target needs 2.99 mW by the sign-off's figure and 3.02 mW by the
project's check, so it is reached only if almost every candidate is taken,
and a miss is likely. The threshold swaps are the largest part and move no
cell and no wire, because the kit's R, L and SL cells of one function share
their outline and pins. Downsizing and buffer removal reach little and need
legalization and routing. The flops' own power is mostly the clock pin's,
which no cell change can remove.

Margins
~~~~~~~

The ECO times the design itself, so its margins come from the difference
between its own timing and the sign-off's on release 1.1, endpoint by
endpoint (``make report-power-breakdown`` against the sign-off's
``timing/func/*/sta.tsv`` of run 13):

.. list-table::
   :header-rows: 1

   * - Own timing
     - Setup at SS, own minus sign-off
     - Hold at FF, own minus sign-off
   * - with the sign-off's extraction of release 1.1
     - -40.0 to +9.3 ps over 14,492 endpoints, at most +0.1 ps where the
       sign-off has under 100 ps
     - -23.9 to +9.1 ps over 14,453 endpoints
   * - with the flow's own extraction
     - up to +26.0 ps (``g_lane[1].u_lane.width_coefficient[1][3]``)
     - up to +17.7 ps

The ECO therefore times with the sign-off's extraction of release 1.1, which
stays valid on every net whose wires do not change. It keeps:

.. list-table::
   :header-rows: 1

   * - Check
     - Kept by the ECO
     - Reason
   * - setup at SS, both modes
     - 15 ps
     - 9.3 ps, the most that own timing read above the sign-off's, plus
       5.7 ps
   * - hold at FF, both modes
     - no changed cell on a path with under 10 ps, no hold buffer removed,
       and the worst hold no lower than release 1.1's
     - own hold read up to 9.1 ps above the sign-off's. A slower data cell
       only adds hold slack, but a swapped flop changes its clock pin load
       by up to 0.020 fF at FF and so its leaf's latency.
   * - every gate enable, SS and FF, both modes
     - as setup and hold
     - no exception covers them, so they are timed as other paths
   * - slew, capacitance and fanout at SS and FF
     - no new violation
     - an R cell drives less current than the L or SL cell that it replaces

An attempt that reroutes nets is judged only by the sign-off's timing on
the new layout, because the flow's own extraction reads up to 26 ps too
well.

Plan
~~~~

Three attempts are planned, each on release 1.1's final database
(``eco/power.tcl``, ``make power POWER_MEASURES=...``). Each is judged with
the ECO's own timing and the project's power check, then with the sign-off's
``timing``, ``power``, ``ir`` and ``frozen`` checks, the clock check and the
SLVT share. The attempt that is released then gets the whole sign-off and
every own check.

1. Threshold swaps (``threshold``). Data cells and flops in L or SL with at
   least 17 ps of setup slack are taken one at a time, the most slack first.
   Each is swapped to R (an SL cell to L where R fails) and kept only if
   every path through it keeps 15 ps. The swap is the project's own, not
   the resizer's power recovery, which changed no cell on release 1.1, and
   which the flow's ``dont_use`` of the scan flops would bar from the flops.
   The clock network, the hold buffers, SRAMs, tap, fill and decap cells
   are ``dont_touch``. The script then undoes every change on a cell that
   drives a pin over a slew, load or fanout limit, and on every path under
   the setup or hold margin, and reports the swaps by class and flavour. No
   wire moves. Frozen keep list: ``ports``, ``logic``, ``clock_tree``,
   ``placement``, ``pins``, ``pin_order``, ``outline``, and no net rerouted.
   Expected: about 1.2 to 1.8 mW.
2. The same, with the clock tree's leaf buffers and the tree buffers above
   them from SL to L (``threshold clock_leaves``), each region's leaf pads
   trimmed again toward the leaf budget of 260 ps where a faster pad
   exists. Lane 1 has no leaf pad and lane 3's only pad is already SL, so
   their leaves move from 259.8 and 260.6 ps to about 265 and 266 ps at SS
   (5.3 to 5.6 ps a level at SS, 2.2 to 2.4 ps at FF), within 30 ps of
   the budget. The trunk, its tap buffers and pads and the gates stay. The
   clock check must pass again: every tap within 30 ps of its budget,
   insertion at most 350 ps, skew at most 80 ps and the port registers
   within 5% of the period. ``clock_tree`` leaves the keep list. Expected:
   up to 0.6 mW more.
3. The same, with downsizing of data cells and removal of repair buffers
   (``threshold clock_leaves size``), each removal only where the buffer's
   hold slack at FF exceeds its own delay by 10 ps. Changed cells are
   legalized with the unchanged ones locked, the fill is rebuilt, the nets
   of resized, moved and removed cells are rerouted, and the layout is
   judged by the sign-off's timing. ``placement`` leaves the keep list and
   the count of rerouted nets becomes a goal. Expected: up to 0.2 mW more.

If none of the three reaches the target, the miss is listed with the best
figure and its cause, and release 1.2 is the best attempt that passes every
other check.

Result
~~~~~~

The three attempts ran as planned, with the changes that each result asked
for (runs 14 to 16):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Sign-off standard-cell power
     - Own check, full load
     - What failed
   * - 1, threshold swaps, most slack first
     - 28.386 mW (-4.7%)
     - 28.710 mW
     - only the target
   * - 2, swaps by the power that each saves, clock trees SL to L, each
       region trimmed to 260 ps
     - 27.807 mW (-6.6%)
     - 28.170 mW
     - the target; port registers 21.9 ps from their mean at SS (limit
       15 ps); the shift-mode model's read-back at ``scan_out[0]``
       (1.12 ps, 1 ps allowed)
   * - 3, attempt 1's swaps, clock trees SL to L, every region moved by the
       same 20.4 ps
     - 27.760 mW (-6.8%)
     - 28.170 mW
     - the target; the same read-back (1.11 ps)

The downsizing and buffer removal of the plan's third attempt were not run,
because their bound on the swapped layout (0.14 mW) lies far below the
remaining gap of 1.0 mW. The order by power swapped more flops but fewer
data cells and gained nothing over the order by slack. The clock trees gave
0.63 mW, and held together they keep the port registers within 9.2 ps.

Release 1.2 is attempt 1, the best attempt that passes every check other
than the target: its model read-back passes, and it leaves the clock tree
as release 1.1 built it. Attempts 2 and 3 change the clock trees, and with
them the shift-mode model of ``scan_out[0]`` moves 1.11 ps from the
netlist, which the hand-off's read-back does not allow. The target is
listed as missed in ``signoff/pending``. The recovery is limited by the
paths' slack at the 15 ps margin, and most of the power that is left lies
in the flops' clock pins and the clock network's wires, which a change of
cells cannot reach.

Functional ECO of release 1.3
-----------------------------

Release 1.3 adds ``LEVEL_SAT``, the count of saturated level-loop samples
(Piedmont-RFPWM specification, Level selector, Saturation count), to release
1.2's routed layout. Release 1.0's RTL, testbench, model, constraints and
layout scripts stay as they are. The RTL, model and testbench changes are
patches in ``eco/`` that ``make sat-src`` applies to a copy in
``build/piedmont_sat/src``, and ``make sat`` synthesizes that copy with the
unchanged synthesis script and edits release 1.2's final database
(``eco/sat.tcl``).

The patch
~~~~~~~~~

``eco/sat_patch.py`` compares the patched synthesis with release 1.2's
netlist register by register and writes the edits as layout commands:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Cells
   * - ``level_selector``
     - 30 new registers (slot 0 top bits and flag, the low 15 bits of ``v``
       and its carry, the high bits of both operands, ``saturated``), with
       their cones copied from the patched synthesis, and one buffer behind
       each of the 20 ``slot_loop[0]`` bits that the cones read
     - 30 registers, 177 logic
   * - ``dp_register_bank``
     - 18 new registers (``level_sat[15:0]``, ``saturated_seen``,
       ``write_select[16]``) with copied cones. The read data and the bank
       gate's enable are edited by hand: ``read_data[15:0]`` take
       ``old D | (select & count)``, decoded from ``req_addr`` and
       ``read_go`` in four gates, and ``enable_bank`` takes
       ``old D | saturated``
     - 18 registers, 122 logic (38 of them the hand edits)
   * - ``ahb_slave``
     - the decode's five gates that read ``haddr[2]`` take it through a new
       AND gate that holds it at 0 at index 7, so that ``0x001C`` is
       decoded as ``0x0018``, a clk_dp register like it. The request
       address and ``capture_high`` keep the port's bit. Index 7 is found in
       five gates from ``haddr[15:3]``
     - 6 logic, 5 pins moved
   * - reset and gating controls, input register, top
     - copies of the small gates that the new cones share with them
       (synchronized reset, ``tx_active``)
     - 7 logic

That is 366 cells added and none removed. The read data's cone holds the
whole register read mux and the address decode, and the slave's changed
registers share their decode with the rest of the slave, so both are edited
by hand rather than copied, and the project's equivalence run and the
sign-off's ``equiv`` and ``rtl`` prove the result. A copy of the slave's
cones was tried first: it removed 43 gates with seven hold buffers, and the
hand-off model of ``ahb_hwdata[0]`` then read 1.4 to 2.5 ps away from the
netlist in shift mode, over the read-back's 1 ps, because the copied path
from that port differs from release 1.2's.

Placement
~~~~~~~~~

Every start cell is locked. A unit with fewer than eight new cells (the
copied reset and gating gates) places each beside the register that drives
it. Each other unit's new cells are seeded at the median of the start cells
that they connect to, the level selector's cells are then
moved 30 times to the mean of their neighbours so that its two carry chains
line up between the registers that they join, the buffers behind
``slot_loop[0]`` and the gates on input ports go beside their drivers, and
the legalizer places them in the nearest free sites. The start cells fill
52% to 68% of the boxes that the new cells take, so the new cells land in
the gaps between them. No start cell moves.

Clock, scan and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Scan chain
   * - 30 in ``level_selector``
     - a new leaf buffer, a copy of the nearest leaf buffer of the level
       gate's tree, driven from the same tree net
     - chain 3, 475 to 505 flops
   * - 16 of ``level_sat``
     - a new leaf buffer, a copy of the bank gate's leaf buffer, from the
       same net
     - chain 8, 474 to 492 flops, with the two below
   * - ``saturated_seen``, ``write_select[16]``
     - the nearest leaf of the ungated trunk tap, one flop each
     - chain 8

The new leaf buffers keep the start leaves' loads, so the start registers'
latency moves only by the one buffer input that each parent net gains.
Chain 3's flops are stitched behind the flop nearest to them and chain 8's
likewise. Both chains stay under the flow's limit of 600 flops, and the scan
shift simulation flushes every chain from the new chain report. The new
cells keep the threshold voltage that synthesis chose (R and L), and the new
registers are scan flops of the same flavour. The bank gate opens only for a
saturated sample, a write or a reset, and the level gate only while
transmitting, so the new registers add no clock power while idle, apart from
``saturated_seen`` and ``write_select[16]`` on the ungated trunk.

Routing
~~~~~~~

The nets of new and changed cells are rerouted incrementally. Filler cells are removed before
the edit and placed again after it. The router may move neighbouring wires
to make room.

Margins and repair
~~~~~~~~~~~~~~~~~~

The stage times release 1.2 with the sign-off's extraction of it, which the
own timing matches within 0.3 ps. New nets have no such extraction, so the
routed ECO is extracted by the flow's own extraction, which read up to
26.0 ps better than the sign-off at setup and 17.7 ps at hold on release 1.1
(Power recovery of release 1.2, Margins). ``eco/sat_timing.tcl`` then
repairs, on that extraction, every endpoint that the ECO touched (its new and
changed registers and every register of the level selector): each must keep
release 1.2's own slack, read the same way, or 15 ps for a new endpoint, and
cells on its worst path are swapped to a faster threshold voltage of the same
outline, one at a time, each kept only if the endpoint gains and hold at FF
stays above 10 ps everywhere. Every endpoint under 15 ps of setup joins the
touched ones, so that a path across a start net that gained a load is
repaired too. No cell moves and no wire changes. The flow's shift-mode hold
repair (``flow/eco_shift.tcl``) then runs on the repaired database, because
the new scan hops and the new cones from the ports have had no hold repair.
The targets on the
flow's own extraction do not cover its optimism, so the result is judged only
by the sign-off's timing on the new layout.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - cells added
     - at most 400
     - the 366 of the patch, the two leaf buffers, and the hold buffers of
       the shift-mode repair
   * - cells removed
     - 0
     - the hand edits remove no gate
   * - cells moved
     - 0
     - every start cell is locked
   * - cells resized
     - at most 150
     - threshold swaps on the touched paths; the trial swapped 92 start cells
   * - nets rerouted
     - at most 800
     - the trial with copied slave cones rerouted 634 nets and the sign-off
       counted 744, the router moving neighbours while it repairs them
   * - standard-cell power
     - at most 28.486 mW
     - 0.10 mW above release 1.2's 28.386 mW
   * - static drop per rail
     - at most 1.25%
     - release 1.1's share

Release 2.0
-----------

Release 2.0 is the block implemented again from synthesis, with
``LEVEL_SAT`` in the sources, release 1.1's supply metal laid by the grid
stage, and power planned into synthesis, the clock tree and placement. It
keeps release 1.3's outline, pins and function, so that chip integration
can drop it in where release 1.3 sits.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.3 draws 28.570 mW of standard-cell power at sign-off (run 19).
That is release 1.1's 29.786 mW (run 13, table in Power recovery of release
1.2), less release 1.2's 1.400 mW of threshold swaps, plus 0.184 mW for
``LEVEL_SAT``. Release 1.2 took almost all of its saving from the data cells
(arithmetic 4.678 to 4.357 mW, other logic 8.588 to 7.659 mW), while flops
(11.342 to 11.231 mW) and the clock network (4.144 to 4.142 mW) stayed where
release 1.1 left them. The swaps stopped at the 15 ps margin, with 2.0 mW of
internal power still in L and SL cells on paths under 25 ps (run 14).

Synthesis decides the starting mix. With R and L cells offered, it reached
within 127 ps of the period at its own estimate and gave 21,516 R and 27,202
L cells (48,724 cells). With R cells alone it missed by 322 ps on the slot
error sum (``slot_loop[0]`` to ``slot_term``) and then relaxed the whole
clock, which would leave every other path unsized. Synthesis therefore keeps
both flavours, and release 2.0 sets the threshold voltage after placement,
where the placed timing shows which paths are short.

Measures
~~~~~~~~

Each bound below comes from release 1.1's breakdown (run 13), counts what
the measures above it leave, and assumes the cheapest cell on every
candidate.

.. list-table::
   :header-rows: 1

   * - Measure, in the order applied
     - Bound
     - Cost
   * - b. Clock trees below the regional gates in L (``BUFx8``, ``BUFx12``
       and ``BUFx16f``), built so by the clock tree stage. The root mux,
       root buffer, tap buffers and gates stay SL, so the trunk plan's tap
       budgets stand.
     - 0.665 mW (leaves 0.537, upper levels 0.128); 0.63 mW measured in
       run 15
     - about 20 ps more from gate to leaf at SS, so the leaf budget moves
       from 260 to 280 ps. Area unchanged.
   * - a, d. Threshold voltage by slack. After the tree and its repair,
       every data cell and flop in L or SL goes to R, an SL cell to L where
       R fails, if every path through it keeps 30 ps at SS on the placed
       estimate. Before each repair on routes, the flops at either end of
       every path under 30 ps go back to a faster flavour by the flow's own
       loop, since the resizer may not touch scan flops, and the repair
       gives data cells L or SL where the routes show a path short.
     - 2.32 mW (data cells 1.894, flops 0.425); release 1.2 took 1.40 mW
       at a 15 ps margin on routed slack
     - setup slack down to the flow's margin of 30 ps, then repair. No area
       or placement change, since the flavours share outline and pins.
   * - c. Hold and repair buffers. Hold repair runs after the threshold
       measure, so it sees the slower R cells and needs fewer buffers. No
       margin changes (hold 5 ps, setup 30 ps).
     - 0.251 mW hold, 0.783 mW repair buffers
     - none
   * - d. Flop size. 94% of the flops are already ``SDFHx1``, the smallest
       scan flop, and every flop's clock pin toggles each cycle behind its
       regional gate.
     - not applied
     - flops whose data stays still under the workload could be gated, but
       that changes the RTL, and no report yet shows such a group
   * - e. Placement of the busiest nets (LUT read data, CORDIC stages)
     - not applied
     - the placer is timing-driven and has no activity-driven mode
   * - f. ``LEVEL_SAT``'s mark, kept in release 1.3's form. Its cells take
       part in the threshold measure like every other data cell.
     - 0.184 mW in release 1.3, of which 92 faster cells on the touched
       paths
     - none; a cheaper form would change the RTL for a small gain

Expected: 29.786 + 0.184 - 0.63 - 1.40 mW, about 27.9 mW or more by the
sign-off, since release 1.2 took 1.40 mW at a 15 ps margin and a 30 ps
margin takes less. That is under the goal of 28.386 mW (release 1.2, now
with ``LEVEL_SAT``) only if the route repair gives back less than 0.45 mW,
which the first run records. The specification's target of 26.80 mW is
likely missed.

Clock plan with slower trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk cells keep their flavour, so the tap budgets of 120 ps stand. The
regional trees in L take about 20 ps more at SS (run 16: the leaves moved
from 258 to 261 ps to 277 to 283 ps). Every region's leaf budget becomes
280 ps, so the regions stay aligned and the port registers keep their
spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 19)
     - Release 2.0, planned
     - Limit
   * - tap latency
     - within 3.0 ps of 120 ps
     - the same
     - 30 ps from the plan
   * - leaf budget
     - 260 ps
     - 280 ps
     - 30 ps from the plan
   * - insertion at SS, func and shift
     - 273.3 and 317.2 ps
     - about 293 and 337 ps
     - 350 ps
   * - skew at SS and FF
     - 23.8 and 17.1 ps
     - under 40 ps
     - 80 ps
   * - port registers from their mean, SS and FF
     - 4.5 and 6.0 ps
     - under 10 ps, every region aligned at 280 ps
     - 40.7 ps (5% of the period)
   * - gate enables, least setup at SS and hold at FF
     - +372.4 and +45.1 ps
     - about +325 and +53 to +57 ps, since enables launch from leaves
       20 ps later at SS (8 to 12 ps at FF) into gates that stay at 120 ps,
       from flops in R
     - 0 ps

Shift mode adds the scan clock's port and mux ahead of the same trees, so
it keeps 13 ps under the limit. If the clock check finds shift insertion
over 345 ps, the upper tree levels go back to SL and only the leaf level
stays in L (0.537 mW of the bound).

Release 1.2's attempts with L trees failed the hand-off read-back in shift
mode (``scan_out[0]`` 1.12 and 1.11 ps from the netlist, 1 ps allowed). The
views are therefore written and read back on the first routed layout before
its power is judged. Where a port reads more than 1 ps from the netlist, the
clock path from its regional gate to the flop that drives the port goes back
to SL, and the 1 ps stays.

Implementation
~~~~~~~~~~~~~~

The stages are those of release 1.0, with these changes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - synthesis
     - the merged sources, R and L cells as before
   * - floorplan
     - the outline, the six SRAM places and all 296 signal pins (name,
       layer, shape and place) taken from tables written from release
       1.3's layout; only the regions and taps come from the netlist, and
       the lanes start at the lane 0 LUT
   * - grid
     - release 1.1's M7 and M8 straps and their vias laid with the grid,
       so the supply metal equals release 1.3's
   * - clock tree
     - trees in L, leaf budget 280 ps, setup repair, then the threshold
       measure, then hold repair
   * - route and ECO
     - flops at the ends of paths under 30 ps back to a faster flavour, then
       repair at 30 ps setup and 5 ps hold margin as before

The floorplan stage places every pin and SRAM from release 1.3's tables,
and the abstract's pins are then compared with the same pin table, and the
supply metal with a digest of release 1.3's, each written by its generator
and committed under ``tests/reference``.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - standard-cell power at sign-off
     - at most 28.386 mW (goal)
     - release 1.2's figure, now with ``LEVEL_SAT``
   * - standard-cell power, own check
     - at most 28.710 mW
     - release 1.2's figure
   * - the specification's power target
     - 26.80 mW sign-off, 27.09 mW own check
     - reported against, likely missed
   * - static drop per rail, ideal and through vias
     - at most 1.25%
     - the block's share since release 1.1
   * - every other limit
     - as in release 1.3
     - the specification's limits are unchanged

A goal that the first layout misses gets up to three attempts, each with
its cause and figures in a run record.

Result
~~~~~~

The first layouts and the power attempts are runs 21 and 22, and the whole
sign-off of the released flow is run 23.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off standard-cell power
     - What changed or failed
   * - run 21, layout 1
     - 29.601 mW
     - the global-route repair sized every cell together and took 19,248
       cells back to L or SL; shift-mode read-back 1.01 ps
   * - run 21, layout 2
     - 28.756 mW
     - repair of failing paths only (``-few_cells``), bus trees in SL
   * - attempt 1
     - 28.516 mW
     - the threshold measure again on the global routes
   * - attempt 2
     - 28.403 mW
     - 20 ps instead of 30 after the tree
   * - attempt 3
     - 28.556 mW
     - 10 ps at the clock tree stage: more repair on the global routes
   * - attempt 4
     - 28.392 mW
     - clk_obs tree in L: read-back failed at ``scan_out[0]`` (1.12 ps)
   * - attempt 5, released (run 23)
     - 28.382 mW
     - 18 ps after the tree, flops faster only after repair

The plan's expectation of 27.9 mW or more was met in its direction: the
trees in L gave 0.34 mW (clock network 4.144 mW in release 1.1, 3.807 mW in
run 23) rather than 0.63 mW, because the clk_obs and hclk trees had to stay
SL, and the threshold measure left 40,509 standard cells in R, against
40,750 in release 1.2, on a netlist with ``LEVEL_SAT`` inside. The planned slower
trees cost what the plan gave: insertion 296.0 and 335.7 ps, skew 27.3 ps,
port registers within 8.5 ps. The project's power check reads 28.768 mW,
over release 1.2's 28.710 mW.

Release 3.0
-----------

Release 3.0 is the 1474.56 MHz speed grade of the block: clk_dp at 678.1 ps,
12 times the NR rate, on release 2.0's outline, pins and function. Every
limit of the specification holds at the new clock. Setup uncertainty stays
25 ps and hold uncertainty 8 ps, and the port budgets stay in ps as the
specification gives them, because they describe the circuits outside the
block. Release 2.0 stays the 1228.8 MHz database.

Period budget
~~~~~~~~~~~~~

The table splits one period at SS for a path between two registers in
different regions, with figures of the placed trial below and of release
2.0's sign-off (run 23).

.. list-table::
   :header-rows: 1

   * - Term
     - 678.1 ps
     - Source
   * - setup uncertainty
     - 25 ps
     - the specification's limit, unchanged
   * - clock to QN of an ``SDFHx1`` in L, and its setup
     - about 72 and 42 ps
     - the trial's worst paths
   * - clock term within a region
     - up to 20 ps
     - skew of one regional tree (release 2.0: 27.3 ps over the whole block)
   * - clock term between regions
     - up to 30 ps
     - two trees below the common trunk, with 5% derates on 160 ps each
       that reconvergence credit does not cover; the clock tree stage keeps
       this as its repair margin
   * - OCV on the data
     - 5% of the data delay, about 25 ps
     - the constraints' derates
   * - logic and wires
     - about 485 ps
     - what is left (release 2.0: about 620 ps)

A path of release 2.0 that used its whole budget is therefore about 135 ps,
a fifth, too long.

Trial at 678.1 ps
~~~~~~~~~~~~~~~~~

The trial synthesized and placed release 2.0's sources at 678.1 ps on the
frozen outline (run 25). With the synthesis settings of release 2.0, 1,123
of 13,895 clk_dp endpoints failed at placement and 281 lay more than 5% of
the period (33.9 ps) short. Every datapath unit missed by 43 to 58 ps, with
no unit far behind the others:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst placed slack, release 2.0's synthesis
     - High-effort synthesis
     - Worst path (high effort)
   * - ``u_level``
     - -58.3 ps
     - +5.5 ps
     - ``slot_loop`` to ``slot_term``
   * - lanes (``g_lane[*].u_lane``)
     - -49.8 to -52.2 ps
     - -35.4 to -2.7 ps
     - gain register ``scale_2`` into the scaling multiplier
   * - edge slices (``g_lane[*].u_edge``)
     - -43.4 to -55.3 ps
     - -15.6 to +0.5 ps
     - ``reciprocal`` into the edge-time multipliers
   * - ``u_cordic``
     - -48.5 ps
     - -5.8 ps
     - one rotation stage
   * - ``u_phase``, ``u_nco``
     - -32.4, -25.4 ps
     - +9.7, +16.3 ps
     - slot phase and slot start sums

The paths of release 2.0's synthesis were short chains of slow full adders
(``FAx1``, about 40 ps each) after a high-fanout operand, and synthesis at
its default effort had estimated the layout 302 ps short and stopped sizing
for it. Synthesis at high effort, which also builds at the default effort
and keeps the better, placed within 5.2% of the period, with 72 failing
endpoints. The decision loop meets at placement (``slot_term`` +5.5 ps,
``slot_sum_1`` +21.1 ps, ``error_1`` +12.8 ps), so it needs no change in
its one-cycle form. Effort ``max`` and four tries estimated better and placed
14 to 15 ps worse, and SLVT offered to synthesis placed 94 ps short with 45%
of the cells in SLVT (tools' notes).

A slew buffer in R that the placement's repair put on lane 3's gain register
took 60 ps of the worst path. The placement's slew and load repair now uses
L buffers only, and the threshold measure after the tree takes every buffer
that keeps its margin back to R.

No RTL change was needed. Two endpoints of lane 3's scaling multiplier stay
short of the 5% by up to 1.5 ps, at the same gain register, which is an
``SDFHx1`` driving 13 fF of spread loads at a slew of 170 ps. The repair
after the tree sizes exactly such drivers, and the clock tree stage then met
setup at SS with 17.7 ps and hold at FF with 6.5 ps (run 25).

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis keeps R and L. After the tree the repair may use L and SL, and the
threshold measure of release 2.0 takes every data cell and flop whose paths
keep 18 ps back to R, after the tree and again on the global routes. In the
trial's clock tree stage the repair changed 35,555 cells' flavour and the
measure took 19,305 back, which left 37,481 R, 8,190 L and 10,932 SL cells
(19.3% SLVT). The global-route repair adds SL cells where routes show a path
short, and the global-route measure takes others back. The SLVT share is
expected between 15 and 22%, under the specification's 28%. If it passes 25%
on a layout, the clock tree stage's setup repair first runs with SL cells
excluded, and SL is allowed only for the endpoints that still fail after that
pass. The 30 ps repair margin stays, because it covers the clock term between
regions.

The port budgets stay in ps, so the period cut comes out of the port paths
whole (243.1 ps from the reference register to a frame port). On the trial's
clock tree database, timed afresh, a frame register taken to R read -13.2 ps
at SS and a level-to-lane path with both flops in R read -24.0 ps (design
review, Z2 and Z3). The route stage repairs such paths and gives their flops
a faster flavour. If the first layout's sign-off still reads them under 0 ps,
the port registers and the end flops of paths between regions leave the
threshold measure.

Clock plan
~~~~~~~~~~

The trunk, the taps and the regional trees stay those of release 2.0, since
none of their terms follows the period: the tap budget stays 120 ps and the
leaf budget 280 ps. The trial's clock tree stage brought the taps to 114.1 to
125.7 ps and the regions' mean leaves to 276.4 to 287.3 ps before routing.
No path between regions is planned with useful skew. The worst of them at
placement keep 7.9 ps (``u_level`` to lane 2) or more. The port budgets take
as reference the register nearest the mean clock arrival, chosen when the
constraints are read, so the clock tree, route, ECO and final stages read them
once their parasitics exist, as the sign-off does. The trees lose
``BUFx16f`` (see Supply drop), which adds at most one ``BUFx12`` level where
a ``BUFx16f`` drove.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 23)
     - Release 3.0, planned
     - Limit
   * - tap latency
     - within 5.5 ps of 120 ps
     - the same
     - 30 ps from the plan
   * - leaf budget
     - 280 ps
     - 280 ps
     - 30 ps from the plan
   * - insertion at SS, func and shift
     - 296.0 and 335.7 ps
     - about 296 and 336 ps, up to 10 ps more with ``BUFx12`` in place of
       ``BUFx16f``
     - 350 ps
   * - skew at SS and FF
     - 27.3 and 18.5 ps
     - under 40 ps
     - 80 ps
   * - port registers from their mean, SS and FF
     - 8.5 and 7.2 ps
     - under 15 ps
     - 33.9 ps (5% of 678.1 ps)
   * - gate enables, least setup at SS
     - +377.8 ps
     - about +240 ps (135.7 ps less), placed +263.3 ps
     - 0 ps
   * - gate enables, least hold at FF
     - +40.8 ps (clk_obs gate)
     - the same, since hold does not follow the period
     - 0 ps

Shift mode runs at the scan clock's 10 ns and keeps its trees, so its
insertion moves with the functional trees only.

Crossings and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds on the reset ports, the crossings between clk_dp and hclk and the
scan outputs follow clk_dp's period from one variable in the functional
constraints, and are now 678.1 ps. At placement the tightest of them, the
register bank's read data from hclk, keeps 64 ps. The handshakes count
synchronizer cycles of the receiving clock, so they stay correct at any
ratio of the clocks.

A two-flop synchronizer in clk_dp gives its first flop one period less its
clock to output, setup, uncertainty and skew. On the trial's clock tree
database that is 507.7 ps at the least (``u_dp_regs.u_req_sync``), about
135 ps less than at 1228.8 MHz. The
mean time between failures falls by the exponential of 135 ps over the
flop's resolution time constant, for which the kit gives no figure. The
second stage remains a full flop, as in release 2.0.

Supply drop
~~~~~~~~~~~

Release 2.0's worst drop, 1.01% on VSS fed ideally and 1.14% through vias,
sat in the M1 rail and V1 vias under one ``BUFx16f`` of lane 1's clock tree
(2.3 mV of 7.21 mV), with M7 and V5 above. Every other point stayed under
0.85%. The block's current rises with the clock by about a fifth, and by a
few percent more for the faster cells, so a drop of that form would read about
1.37% through vias, over the block's 1.25%.

The spot's cause is its place, not the buffer alone. It sits at x 108.86 um,
where the rows end at lane 1's LUT halo, so the M1 rail is fed from one side
only. Two ``BUFx16f`` of the same tree that draw more (26.15 and 25.44 uW
against 24.75 uW) read 2.8 and 2.6 mV in the middle of their rows, and the
worst point elsewhere is the same row end beside lane 3's LUT (4.74 mV). A
``BUFx12`` at the spot would still read about 1.31% through vias at the new
current (design review, Z7). The regional trees are built of ``BUFx8`` and
``BUFx12``, and no repair uses ``BUFx16f``. The root buffer stays a
``BUFx16f`` in SL, which reads 0.71% at the east edge in release 2.0 and
about 0.89% at the new current. If the first layout reads over 1.2% through
vias, the grid stage feeds the rail ends at each LUT halo from a supply pair
beside the halo, below the top straps, so the abstract's supply pins stay
release 2.0's.

Power
~~~~~

Release 2.0 draws 28.382 mW at 1228.8 MHz by the sign-off, 23.10 pJ per
cycle, of which 17.445 mW internal, 10.565 mW switching and 0.372 mW leakage
(run 23's instance report). The dynamic part scales with the clock, so the
same cells at 1474.56 MHz draw about 34.0 mW. The extra L and SL cells, upsizing and repair buffers add
about 4 to 5% of the data and flop power (release 1.2's threshold swaps took
5% of the total out), so release 3.0 is expected at 35 to 36.5 mW by the
sign-off, against the goal of 37.46 mW, and at 29 to 30.5 mW when the same
layout runs at 1228.8 MHz. The idle share stays about 4% of full load.

Implementation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Change from release 2.0
   * - synthesis
     - high effort
   * - floorplan and grid
     - outline, SRAM places and pins from the same tables; from layout 2
       on, an M5 supply pair beside each SRAM halo side that rows abut
   * - detailed placement
     - slew and load repair with L buffers
   * - every stage
     - no repair uses ``BUFx16f``
   * - clock tree
     - regional trees of ``BUFx8`` and ``BUFx12`` in L, constraints read
       once the tree's wires are estimated
   * - shift clock
     - shift-mode constraints read again on the padded tree's wires before
       hold repair (from layout 4 on)
   * - route, ECO and final
     - constraints read again once the stage's parasitics exist; the stage
       stops on any router violation; the ECO stage gives the scan outputs'
       buffers and inverters the L flavour (run 27)
   * - route and ECO
     - as in release 2.0 (repair of failing paths at 18 ps, threshold
       measure on the global routes, flops faster only after repair)

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - clk_dp period
     - at most 678.1 ps (goal ``period_ns``)
     - 1474.56 MHz
   * - standard-cell power at sign-off
     - at most 37.46 mW (goal)
     - 10% more energy per cycle than release 2.0
   * - standard-cell power, own check
     - at most 37.97 mW
     - 10% more energy per cycle than release 2.0's 28.768 mW
   * - static drop per rail, ideal and through vias
     - at most 1.25%
     - the block's share since release 1.1
   * - every other limit
     - the specification's, at the new clock
     - unchanged

A goal that the first layout misses gets three attempts, each with its
cause and figures in a run record. If the period is missed, the block is
released at the fastest period that the attempts reach.

Result
~~~~~~

Four layouts were built (run 26) and the fourth, with the scan outputs'
cells in L, was signed off in run 27. Every goal was met at the first
attempt that routed clean, so the period target of 678.1 ps stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Run 27
   * - setup at SS, hold at FF (sign-off)
     - at least 0 ps
     - +12.7 ps, +9.8 ps
   * - standard-cell power at sign-off
     - 35 to 36.5 mW, at most 37.46 mW
     - 37.009 mW
   * - own power check at 678.1 ps and at 813.8 ps
     - at most 37.97 mW; 29 to 30.5 mW
     - 37.583 mW; 31.317 mW
   * - SLVT share
     - 15 to 22%
     - 17.5%
   * - drop, ideal feed and through vias
     - about 1.0% and under 1.1%
     - 0.87% and 0.97%
   * - insertion at SS, func and shift
     - about 296 and 336 ps
     - 294.7 and 348.9 ps
   * - skew, port registers at SS
     - under 40 ps, under 15 ps
     - 16.8 ps, 4.7 ps
   * - gate enables, least setup at SS
     - about +240 ps
     - +281.1 ps

The power came out 0.5 to 2 mW over the estimate, because the repair after
the tree left more faster cells than planned: leakage with the SRAMs is
1.513 mW against 0.372 mW, and repair buffers draw 1.769 mW against
0.801 mW. The same layout at 1228.8 MHz reads 31.317 mW by the project's
check, 2.55 mW over release 2.0. The shift insertion ends 1.1 ps under the
limit of 350 ps, at lane 3's SRAM clock pin. The supply metal added beside
the SRAM halos (Supply drop) was needed, because layout 1 read 1.255% through
vias at lane 1's SRAM clock buffer, where the rows start east of the halo.

Release 4.0
-----------

Release 4.0 keeps release 3.0's outline, pins, clock period (678.1 ps) and
every unit except the LUT's memory wrapper. Each lane's LUT is built from two
``fakeram7_128x64`` banks, each clocked through its own bank gate only at its
accesses (Piedmont-RFPWM specification, Memories). The block then holds ten
macros.

Macro places
~~~~~~~~~~~~

A bank is 16.72 x 21.6 um, with its 138 signal pins on the west face on M4 at
a pitch of 0.144 um (every M4 track), against 0.288 um on the 256x64 macro.
Each lane's two banks stand in the column of its old LUT, mirrored so that the
pin faces look east into the lane, where the word register and the
interpolation multipliers are. The outer bank lies against the die edge, and
the inner one 23.76 um further in, which leaves a channel of two halos
(2.16 um, eight rows) between them. In the north lanes the high bank is the
outer one, and in the south lanes the low bank.

.. list-table::
   :header-rows: 1

   * - Lane
     - Low bank (x, y in um)
     - High bank
     - Release 3.0's LUT
   * - 0
     - 43.740, 64.800
     - 43.740, 88.560
     - 43.740, 68.160
   * - 1
     - 110.646, 64.800
     - 110.646, 88.560
     - 110.646, 68.160
   * - 2
     - 43.740, 2.160
     - 43.740, 25.920
     - 43.740, 2.160
   * - 3
     - 110.646, 2.160
     - 110.646, 25.920
     - 110.646, 2.160

The floorplan stage derives these places from the table of release 1.3's
layout, so the capture SRAMs, the regions and the pins stay where they were.
The inner banks reach 3.36 um nearer the centre line than the old LUTs did,
and stay 8.6 um clear of it, so the trunk's channel is kept. The read mux of
a lane joins pins 23.76 um apart in y, and its 64 cells and the select
register are placed by the placer in the lane's region beside the pin faces.
All M4 tracks of a pin face carry a pin, so the pins leave on M4 eastward and
turn onto M5 in the first microns, as on the capture SRAMs.

Bank gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank gates are ``ICGx2`` cells behind the ``clock_gate`` wrapper
(``g_lane[k].u_lane.u_lut.u_gate_low`` and ``u_gate_high``). Their enables
are the banks' chip enables, formed from the lane's stage-4 registers (valid
and address bit 7) and from the register bank's LUT write request and
address, through the address mux and an AND.

The placed trial (run 29) timed these enables at -18.8 to +62.9 ps with the
gates clocked at the leaf budget of 280 ps. The worst start in every lane is
the register bank's ``lut_write[k]`` or ``lut_addr[7]``, about 100 um west of
the lanes, and the lane's own stage-4 registers are not near critical. Hung
one level above the leaves, the gates are clocked some 40 ps earlier, so
these paths need that much more. Three remedies are open, in this order:

1. Buffer the long wires from the register bank. The repair at the clock
   tree stage takes the paths with their real clock, and a buffered 100 um
   wire on M4 and M5 takes about 40 ps against the 80 to 100 ps of the
   unbuffered estimate.
2. Clock the bank gates later, at the leaf level, which the enables then
   meet by about 20 ps, and take the extra 40 ps of the bank pins'
   insertion from the shift offset of the scan_clk path (next section).
3. Register the LUT write request and address in each lane, one cycle
   before use. The commit's handshake hides the extra cycle from the bus, and
   the register bank already holds both for several cycles, but the write
   then reaches the bank a cycle later, which the specification's Memories
   section and the reset cases of the interface must say.

The design review (AA1, AA2) showed that buffering leaves the enables some
5 to 25 ps short of the repair margin, and that clocking the gates at the
leaf level puts the bank pins near 370 ps in shift mode. Remedy 3 is therefore
the plan, and remedy 2 is struck.

Remedy 3 is in the RTL. Each lane registers ``lut_write[k]`` and ``lut_addr``
in ``write_request`` and ``write_address``, and the gating controller holds
the lane gates open for a second edge after ``lut_open``. Every bank gate
enable now starts at a flop of its own lane. The placed layout of that RTL
timed them at +16.0 to +117.2 ps at SS with the gates at the leaf budget
(run 31), and the whole placed block at -17.2 ps, with no endpoint beyond 5%
of the period.

Clock plan
~~~~~~~~~~

The trunk, taps, tap budgets (120 ps) and leaf budget (280 ps) are release
3.0's. Release 3.0 hung each SRAM clock pin on a leaf buffer of its own
(``clkbuf_sram_*``) on the level above the register tree's leaf buffers.
Release 4.0 hangs each bank gate's clock pin there in its place, and the gate
drives the bank's clock pin alone from beside it. The plan made each bank
gate an ``ICGx4`` in L, as strong as a leaf buffer, and expected its delay
into the 25 fF pin to stay under the leaf buffer's. On the first routed
layout it took 59 ps at SS, 20 ps more than the leaf buffers beside it, and
the bank pins came up to 30.9 ps after the 280 ps leaf aim (lane 1's high
bank, run 31). The stage now makes each gate an ``ICGx8DC`` in SL, which
takes about 30 ps and put the bank pins at 266.3 to 273.9 ps at SS, among
the flops of their lanes (run 31).

Release 3.0 ended at 348.9 ps of insertion in shift mode, 13 ps over its plan.
The cause is on the scan_clk side only. In the shift-mode session at SS on
the sign-off's parasitics, the scan_clk port to the output of the clk_dp
root mux took 69.7 ps in release 3.0 against 56.4 ps in release 2.0:

.. list-table::
   :header-rows: 1

   * - Arc (capture path, ps)
     - Release 2.0
     - Release 3.0
   * - port wire and driver into the port buffer
     - 4.9
     - 11.7
   * - port buffer (``BUFx6f`` SL)
     - 25.0
     - 28.5
   * - clk_dp root mux
     - 26.5
     - 29.4

The placer put the port buffer 7 um further from the pin (x 154.4 um against
161.5 um), and its net also carries the west branch to the hclk and clk_obs
muxes, whose first buffer it moved from x 97.4 to 81.5 um. The shift
offset of every clk_dp leaf thus grew from 39.7 to 54.2 ps, and the latest
leaf, lane 3's SRAM clock pin at 294.7 ps in functional mode, came to
348.9 ps. The functional side was on plan.

Release 4.0 must keep insertion at SS at 340 ps or less in both modes. The
clock tree stage therefore places the scan_clk port buffer at the pin, and
puts the west branch behind a buffer of its own beside it, so that the port
buffer drives only the clk_dp mux. The aim is a shift offset of at most
42 ps, so the latest leaf at about 295 ps in functional mode reaches at most
337 ps in shift mode. The project's clock check walks through the bank gates
to the bank pins, counts them as leaves of their lane, and holds insertion
to 340 ps.

Supply
~~~~~~

The grid stage lays release 3.0's grid, with M5 straps over every bank and a
supply pair on M5 beside each halo side that cuts the rails. The supply pins
of the abstract stay release 1.3's (``make check-lef-pins``). The rails and
the macro straps change with the new halos, so release 4.0 gets a supply
metal table of its own, written by ``scripts/compare_supply.py --table`` from
its grid stage, and the straps and vias from M6 up stay release 1.3's.

The LUTs' stated power falls from 12.0 to 9.6 mW, and each bank draws its
current through its own M4 pins and straps, so the static drop should stay at
or below release 3.0's 0.87% (ideal feed) and 0.97% (through vias).

Power
~~~~~

The sign-off's power is the standard cells' Liberty power, plus the macros'
Liberty power and their stated power. A bank's Liberty view charges 1.345 pJ
at each clock edge, rising and falling, as the 256x64 macro does, and leaks
129 uW.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 3.0, run 27
     - Release 4.0, estimate
   * - standard cells
     - 37.01
     - 37.2 to 37.4 (bank gates, read muxes, select registers)
   * - LUT macros, Liberty
     - 16.41 (four macros clocked every cycle)
     - 16.9 (one bank a lane clocked a cycle, eight leaking)
   * - capture SRAMs, Liberty
     - 2.41
     - 2.41
   * - stated macro power
     - 14.40
     - 12.00
   * - total
     - 70.23
     - about 68.6

The standard-cell goal of 37.46 mW leaves 0.45 mW for the 256 mux cells, 8
bank gates and 4 select registers, and the mux is the largest part, since
its selected inputs change with the data every cycle.

Scan
----

After the power grid, every flop that has a scan twin is swapped in place for
it (``DFFHQNx1`` to ``SDFHx1`` and so on), keeping its name, region, data,
clock and output. The reset synchronizers' flops have an asynchronous reset
and no scan twin, so they stay as they are (14 flops). Each scan flop's SE
pin joins ``scan_en``, and its SI pin is held on its own output until the
chains are stitched.

After global placement the flops are stitched by location into 16 chains.
The script traces each flop's clock pin back through gates and muxes to one
of ``clk_dp``, ``clk_obs`` and ``hclk``, and keeps every chain in one domain.
Each domain gets as many chains as it needs for 600 flops at most, and the
rest go to the domain with the longest chains. Within a domain the flops are
cut into vertical strips of equal count, and each chain runs through its
strip as a snake from north to south in bands of 5.4 um. The chains are
matched to ``scan_in[i]`` and ``scan_out[i]`` from west to east. The chains
of run 07 (commit ce3e701), from ``build/piedmont/logs/scan_stitch.log``:

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops per chain
   * - ``clk_dp``
     - 6,646
     - 14
     - 474 or 475
   * - ``hclk``
     - 142
     - 1
     - 142
   * - ``clk_obs``
     - 93
     - 1
     - 93

A chain never ends on a synchronizer's first stage: a flop whose data come
from a flop of another domain, or from a reset synchronizer, is moved off the
end of its chain. A scan flop has only QN and shifts in the complement of SI,
so every flop of a chain inverts, and a chain of odd length delivers the
complement of its input at ``scan_out``. The stitch writes each chain in
order, with its domain, length and polarity, to
``build/piedmont/reports/scan_chains.txt`` for the scan shift simulation. In
the detailed placement stage, ``scan_en`` gets its buffer tree from repair,
which must be told to buffer a port under case analysis.

Placement
---------

Global placement runs twice. The first pass holds each unit in its region at
a target density of 0.55. The regions are then removed, and a timing-driven
pass goes on from those places, which sizes and buffers the high-fanout nets
of the multipliers. Detailed placement then buffers the ports, repairs slew,
load and fanout, legalizes and improves the placement.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the DEF of the legal placement
(``detail_place``) and fails unless all of the following hold:

.. list-table::
   :header-rows: 1

   * - Rule
     - Target
   * - outline
     - die aspect 1.6 to within 0.02
   * - utilization
     - cells and SRAMs over the core between 54% and 60%, which leaves ten
       points below 70% for the clock tree and hold buffers
   * - keepouts
     - every SRAM inside the core with a halo of at least 1.08 um on every
       side, no cell in a halo, no SRAMs overlapping
   * - macro_orientation
     - every SRAM in FN, the LUTs of lanes 0 and 1 on the north edge and of
       lanes 2 and 3 on the south edge, the capture SRAMs in the west corners
   * - pin_sides
     - every signal port on its side as in the pin table, ``clk_dp`` at the
       middle of the east edge
   * - clock_gates
     - the seven regional gates fixed within one row of the centre line
   * - trunk_channel
     - no M6 supply shape within 0.5 um of the centre line
   * - scan_chains
     - 16 chains traced from ``scan_in`` to ``scan_out``, each in one domain,
       at most 600 flops, not ending on a synchronizer's first stage, every
       scan flop in one chain, no plain flop but the reset synchronizers, and
       every SE pin on ``scan_en``
   * - routing_layers
     - every ``set_routing_layers`` in ``flow/`` within M1 to M7

Run it with the DEF in ``DEF`` (and the folder of flow scripts in
``FLOW_DIR``, default ``flow``):

.. code-block:: sh

   DEF=build/piedmont/detail_place.def openroad -exit -no_init scripts/check_floorplan.tcl

``tests/cases/floorplan_bad.def`` breaks six of the rules, and
``tests/cases/floorplan_bad_layers.tcl`` sets a routing layer above M7. Run
against them, the check must exit 1 and report each line of
``tests/cases/floorplan_bad.expect``.
