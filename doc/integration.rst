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

This page describes release 6.1, commit b3aade5 on main, a functional ECO on
release 6.0 (commit 2fd1c66) that makes ``hresetn`` hold ``ahb_hreadyout``
high and ``ahb_hresp`` low from its fall. The ECO keeps release 6.0's layout,
so the figures below that name release 6.0's runs hold for release 6.1 too.
The block's ``clk_dp`` runs at 1474.56 MHz (678.1 ps), 12 times the NR sample
rate of 122.88 MSPS, and the block takes one sample and delivers four slots in
every cycle. Each lane's LUT of 256 words of 64 bits is held in two
``fakeram7_128x64`` banks, one for levels 0 to 3 and one for levels 4 to 7,
and each bank is clocked through a clock gate of its own only in the cycles in
which it is read or written (Piedmont-RFPWM specification, Memories). With the
two capture memories the block holds ten SRAM macros. Release 6.0 places
release 5.0's netlist on a new outline, derived at the specification's
starting utilization of 54%. It keeps release 5.0's function, registers,
address map, latency, clocks, macros, pin list, each pin's side and the pins'
order along each side. The outline, the pin places, the supply pins and the
macro places are new, so every copy must be placed anew (Changes from earlier
releases).

Run 44 routed release 6.0's first layout at commit 3512fcc, and ``make signoff
SIGNOFF_ARGS=--record`` judged it. The sign-off ended in SIGNOFF PASS with 29
checks passed and every goal met, the cell area among them (7,491.1 um2
against the goal of 7,500 um2). The hand-off views were written from this
layout, and reading them back gave 68 checks passed and none failed
(Piedmont-RFPWM hand-off views, Reading the views back). Every one of the
project's own checks passed but the read-back's failing case, whose
joined-inputs case no longer fails on this layout. That case was replaced by
a reference moved by 2 ps, and ``make handoff-selftest`` then found every
damage on run 44's views (Piedmont-RFPWM hand-off views, Failing case).
The release run from a clean clone of 2fd1c66 on an empty build folder ended
in SIGNOFF PASS under the release bars, with every own check passing and the
final layout equal to run 44's (run 45), so release 6.0 is signed off.

Release 5.0 (commit 905618d, run 42) is the previous release. It missed its
area goal and is not signed off. Release 4.0 (commit 611d1da) is the last
release signed off under the release bars, on the layout of run 32 (runs 34
and 35).

The figures of this page are release 6.0's from run 44, with the layout's
reports under ``build/piedmont/reports/`` and the sign-off's under
``build/signoff/piedmont/``, unless a sentence names another release and run.
The outline, the pin positions and the supply pin shapes are those of release
6.0's pin table, and run 44 found the abstract equal to it. Each table names
its source. What changed for chip integration and firmware at each release is
given at the end of this page (Changes from earlier releases). Release 3.0
stays the database for a product with ``fakeram_256x64`` LUTs, and release
2.0 for one with ``clk_dp`` at 1228.8 MHz.

Outline and pins
----------------

Release 6.0's outline and pins, as written to its abstract in run 44:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 183.168 x 114.480 um (20,969.1 um2), 3,392 sites wide and 424 rows
       high
   * - Core
     - 178.848 x 110.160 um, 2.16 um inside the die on every side
   * - Signal pins
     - 296, on M4 on the west and east edges and on M5 on the north and
       south edges, each 0.024 x 0.084 um on a track of its layer
   * - Supply pins
     - ``VDD`` and ``VSS``, straps on M8 and M9 (see Supply)
   * - Contents
     - 52,494 standard cells and ten SRAMs (run 44)

The outline is derived from release 5.0's netlist at the specification's
starting utilization of 54%, 1.6 times as wide as it is high, and the core
starts at 53.5% at the floorplan stage (run 43). The die is a whole number of
sites (183.168 / 0.054 = 3,392) and of rows (114.480 / 0.27 = 424). The
floorplan stage fixes this outline, and the locked limits hold the die area
to at most 20,970 um2 (Piedmont-RFPWM floorplan, Outline).

The pins are grouped by interface, each on the edge that faces its partner,
and release 6.0 keeps release 5.0's pin list, each pin's side, layer and
depth, and the order of the pins along each side. Each pin is moved from its
release 5.0 place along its side by the outline's scale of 53/52 and then put
on the nearest track of its layer (M4 at y 0.012 + k x 0.048 um, M5 at x
0.012 + k x 0.048 um). The stretches below are pin centres from release 6.0's
pin table (``tests/reference/release_6.0_pins.txt``), in block coordinates:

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
     - y 71.628 to 76.908
     - The DFE upsampler lies west, and the input register and CORDIC sit
       in the west part of the block.
   * - ``dtc_level`` and lane 0 frame bits
     - east
     - M4
     - y 89.820 to 99.516
     - The DTC drivers lie east. The north lanes' bits leave above the
       centre line and the south lanes' below it, each near its quadrant.
   * - lane 1 frame bits
     - east
     - M4
     - y 63.708 to 84.732
     - as above
   * - ``clk_dp``
     - east
     - M4
     - y 57.276
     - The TX PLL lies east. The trunk runs west from this pin along the
       centre line (y 57.240), between the north and south lanes.
   * - ``rst_dp_n`` and lane 3 frame bits
     - east
     - M4
     - y 35.916 to 56.172
     - as for the frame, and ``rst_dp_n`` beside its clock
   * - lane 2 frame bits
     - east
     - M4
     - y 19.404 to 29.676
     - as for the frame
   * - ``obs_i``, ``obs_q``, ``obs_valid``, ``clk_obs``, ``rst_obs_n``
     - south
     - M5
     - x 11.868 to 20.748
     - The observation ADC lies south, under the observation capture.
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north
     - M5
     - x 11.868 to 44.556
     - The bus fabric lies north, over the AHB slave.
   * - ``scan_*``
     - north
     - M5
     - x 44.652 to 180.924, ``scan_clk`` at 178.908
     - over the lanes, with ``scan_clk`` next to the clk_dp root

Lane ``k``'s frame bits are ``dtc_rise_code[10k+9:10k]``,
``dtc_fall_code[10k+9:10k]``, ``dtc_rise_valid[k]`` and ``dtc_fall_valid[k]``.

In run 44 ``make check-lef-pins`` found the abstract's size and all 298 pins
equal to release 6.0's table.

Orientation
~~~~~~~~~~~

A copy must keep the data flowing from west to east and its pins on the tracks
of their layers. Signal pins lie on the platform's M4 and M5 tracks (pitch
0.048 um, offset 0.012 um from the origin), and the outline is a whole number
of sites (0.054 um) wide and of rows (0.27 um) high. The table gives the grid
that the lower-left corner of the placed outline must lie on, counted from the
origin of the top's tracks and rows:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pin sides
     - Lower-left corner
     - Use
   * - ``N`` (R0)
     - as in the abstract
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
       direction, and the 183.168 um side is not a whole number of rows
       (678.4)
     -
     - not allowed

The grid of ``N`` is the least common multiple of the site width and the M5
pitch in x, and of two rows and the M4 pitch in y, because the rows alternate
between ``VDD`` and ``VSS`` rails. ``FS`` mirrors the M4 pins about the middle
of the block. The die is 2,385 M4 pitches high (114.480 / 0.048), and a pin at
0.012 um above a pitch lands 0.012 um below one once mirrored, half a track
off the top's tracks unless the copy moves by 1.08 um (four rows). The die is
424 rows high, an even number, so the mirrored rows keep their rails on the
top's rails at that shift. These grids are those of releases 1.0 to 5.0,
because the new outline is again a whole number of sites, rows and pitches.
The flip changes no timing, and the hand-off views serve both orientations.
No run has placed a copy in ``FS``.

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
with 9.2 um between a ``VSS`` strap and the next ``VDD`` strap, so they keep
release 5.0's places and only their number and length follow the new core. In
block coordinates, from release 6.0's pin table:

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
     - x 6.76 to 179.56, nine straps
     - y 2.151 to 112.329
   * - M9
     - vertical
     - ``VDD``
     - 1.6
     - 21.6
     - x 17.56 to 168.76, eight straps
     - y 2.151 to 112.329
   * - M8
     - horizontal
     - ``VSS``
     - 1.6
     - 21.6
     - y 6.16 to 92.56, five straps
     - x 2.16 to 181.008
   * - M8
     - horizontal
     - ``VDD``
     - 1.6
     - 21.6
     - y 16.96 to 103.36, five straps
     - x 2.16 to 181.008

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
none of them. In run 44 ``make check-supply-metal`` found the final layout's
supply metal equal to release 6.0's table, written from the grid stage of run
43, on all 40 layers and vias of both nets. Piedmont-RFPWM floorplan, Power
grid, describes the rest of the grid.

The specification shares the static drop of 2.5% per rail between the block
and the chip's grid, 1.25% (7.9 mV) each, because their drops add
(Piedmont-RFPWM specification, Supply). The sign-off's IR check feeds each
rail as an ideal source along the whole length of its M9 straps, eight for
``VDD`` and nine for ``VSS``. ``make ir-top-vias`` feeds it instead through one
via on each M9 strap where a top strap of the same net crosses it, with the
top's straps over the block's own M8 supply straps, 21.6 um apart for each
net. That gives 40 feed points on ``VDD`` and 45 on ``VSS``
(``signoff/piedmont_grid_vias.toml``). The block's drop at full load (run 44,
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
     - 0.793% (4.99 mV), estimate
     - lane 1's low LUT bank, 119.49, 77.76
     - 0.46% (2.9 mV)
   * - ``VSS``
     - ideal
     - 0.730% (4.60 mV), estimate
     - lane 3's low LUT bank, 119.49, 12.58
     - 0.52% (3.3 mV)
   * - ``VDD``
     - through vias
     - 0.909% (5.73 mV), estimate
     - lane 2's low LUT bank, 49.56, 12.96
     - 0.34% (2.1 mV)
   * - ``VSS``
     - through vias
     - 0.894% (5.63 mV), estimate
     - lane 1's high LUT bank, 119.49, 101.14
     - 0.36% (2.2 mV)

All four worst points lie on M4 in a LUT bank (``make report-ir-layers``). M6
and M7 carry most of each ``VDD`` drop, and M4 and M7 most of each ``VSS``
drop. With the ideal feed no point of the ``VSS`` rail drops more than
4.60 mV, so the four ``VSS`` rail stretches along the inner banks' halos that
no via joins to the straps above (Piedmont-RFPWM floorplan, Rail ends at the
halos) stay under release 5.0's worst ``VSS`` point of 5.06 mV (run 41). With
the feed through vias they were not read on their own. ``make ir-maps`` draws
release 6.0's drop to ``build/piedmont/reports/ir_map`` and ``ir_map_vias``
(run 44), and these maps are not kept in ``doc/images``.
``doc/images/ir_5.0_VDD.png``, ``ir_5.0_VSS.png`` and ``ir_5.0_vias_VDD.png``
map release 5.0's drop (run 41), and ``ir_4.0_VDD.png``, ``ir_4.0_VSS.png``
and ``ir_4.0_vias_VDD.png`` release 4.0's (run 34).

The drop is static, at SS (0.63 V), with the standard cells at the activity
of the sustained workload and each SRAM at its Liberty power plus the stated
1.2 mW of a 128x64 macro. It rests on the SRAMs' typical-only views and
stated power, so it is an estimate, and it exists for SS only.

Every release has been judged with feed points of the same pattern, top
straps over the block's M8 supply straps, so that the releases compare. The
chip's 1.25% must therefore cover its own grid down to
the block's M9 straps, including the run along each strap between the top's
vias. An M9 strap is 1.6 um wide, and the sign-off's M9 resistance of 0.401
ohm per square gives 0.25 ohm/um along it. At full load each ``VDD`` strap
carries about 13 mA (67.624 mW at 0.63 V over eight straps, run 44). The
difference between the two feeds grows with the square of the via pitch along
the straps. Cross each copy with the top's straps at most 21.6 um apart, and
place a V9 via onto every M9 strap of the net at each crossing.

Clocks
------

The pin positions are pin centres from release 6.0's pin table:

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
     - east edge, y 57.276, M4
     - functional
   * - ``clk_obs``
     - observation ADC
     - 491.52 MHz (2034.5 ps)
     - south edge, x 20.748, M5
     - functional
   * - ``hclk``
     - bus fabric
     - 400 MHz (2500 ps)
     - north edge, x 21.228, M5
     - functional
   * - ``scan_clk``
     - tester
     - 100 MHz (10 ns)
     - north edge, x 178.908, M5
     - scan shift

The three functional clocks are asynchronous to one another, and every
crossing between them is synchronized inside the block, so the top needs no
relation between them. While ``scan_mode`` is 1, a mux at the root of each
functional clock selects ``scan_clk``. All three functional clocks must run
in functional mode, ``clk_dp`` also while the transmitter is off. The idle
figures assume it, and every clk_dp register access and LUT commit waits for
a handshake with clk_dp. With ``clk_obs`` stopped, an observation arm stays
pending and every later arm that names it is refused, and with ``hclk``
stopped no handshake completes. Stopping a clock has not been verified.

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
     - 303.4
     - 132
     - 277.3
     - 271.4 to 284.9
     - 265.4
   * - ``clk_dp``
     - functional
     - FF
     - 188.8
     - 132
     - 167.0
     - 157.6 to 176.5
     - 164.4
   * - ``clk_obs``
     - functional
     - SS
     - 298.9
     - 33
     - 284.0
     - 205.6 to 287.0
     - 248.2
   * - ``clk_obs``
     - functional
     - FF
     - 166.8
     - 33
     - 158.3
     - 111.9 to 160.2
     - 138.4
   * - ``hclk``
     - functional
     - SS
     - 308.6
     - 123
     - 266.7
     - 220.6 to 308.6
     - 242.9
   * - ``hclk``
     - functional
     - FF
     - 172.9
     - 123
     - 148.0
     - 120.2 to 172.9
     - 134.9
   * - ``scan_clk``
     - shift
     - SS
     - 577.4
     - 32
     - 326.9
     - 297.7 to 564.4
     - 293.6
   * - ``scan_clk``
     - shift
     - FF
     - 307.5
     - 32
     - 192.8
     - 173.4 to 300.1
     - 180.2

The latest-leaf and port-register figures are those of the integration
report (``scripts/report_integration.tcl``) on release 6.0's final layout and
its extraction in run 44, ``build/piedmont/reports/integration_clocks.txt``.
Its ``clk_dp`` figures in the functional mode agree with those of the clock
check (``build/piedmont/reports/clocks.txt``). The budget references are
copied from run 44's sign-off report (``build/signoff/piedmont/report.json``,
figures ``clock_arrival_<clock>_<mode>_<corner>_ns``), and no script of the
project computes them. The specification's insertion limit of 350 ps binds
``clk_dp`` alone, and the project's clock check holds it to 340 ps. In shift
mode ``scan_clk`` reaches the ``clk_dp`` leaves by 328.8 ps at SS (clock
check), and its latest leaf, the write clock pin of the observation capture
SRAM in the clk_obs tree, 248.6 ps later, where release 5.0's came 153.1 ps
later (run 41). The branch of ``scan_clk`` west to the hclk and clk_obs muxes
is buffered by repair as a signal net, with inverters that add delay in shift
mode only, and is left open (design review, CC14). The sign-off allows the
shift-mode registers 500 ps from their mean and read 230.5 ps at SS, and it
times shift mode with these arrivals.

To meet the budgets of the next section as they stand, clock the DFE's output
registers and the DTC drivers' input registers at the mean port-register
arrival of ``clk_dp``, counted from the copy's ``clk_dp`` pin: 277.3 ps later
at SS and 167.0 ps at FF. A top tree that is early or late moves that
difference from one side of each budget to the other. The block's trunk is
built of SLVT cells and its regional trees of LVT cells, and the tree is 1.66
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
``clk_dp``, the specification's figure, which release 6.0 keeps at its
shorter period, 3% of the period on ``clk_obs`` (61.1 ps) and ``hclk``
(75.0 ps), and 300 ps on ``scan_clk``. The hold uncertainty is 8 ps on every
clock. Cells and wires carry 5% on-chip variation and the SRAMs 10%. The
hand-off Liberty models leave out the driving cell and take the top's own
slew and load (Piedmont-RFPWM hand-off views, Timing models).

By the sign-off of run 44, every port budget is met. The frame outputs keep
+57.7 ps of setup at SS and +47.2 ps of hold at FF. The worst setup slack
inside the block is +13.7 ps at SS in functional mode, from
``u_phase.slot_phase[17]`` into lane 1's stage-9 register
``g_lane[1].u_lane.phase_9[15]``, and +5,756.8 ps in shift mode. The worst
hold slack at FF is +10.0 ps in both modes, from ``u_level.slot_term[9]``
into the scan input of ``u_level.slot_term[8]``.

The block's figures and its timing models follow the layout tool, which times
the inputs of a gate that carry one signal as switching together and takes an
output delay's reference pin in its own way. If you time the block's netlist
in OpenSTA with the hand-off SDC, the ``clk_dp`` outputs and the AHB ports
read more slack than the block's figures. Time a copy with the hand-off
models, or add the margins that Piedmont-RFPWM hand-off views gives under
Joined inputs and What is not checked.

The resets need no timing relation to any clock. Each reset pin reaches the
clear pins of its reset synchronizers, whose spread inside the block is
bounded to one ``clk_dp`` period, and its release is taken on each clock by
the synchronizers. Recovery and removal at those synchronizers are not timed,
so a release inside the recovery window is taken at that edge or the next, and
the edge counts of the Resets section then hold to one edge. ``hresetn`` also
reaches ``ahb_hreadyout`` and ``ahb_hresp`` through one gate each, a path
bounded to one hclk period less the output budget (Piedmont-RFPWM interface,
AHB-Lite slave). A reset must still be free of glitches, because any low pulse
clears the synchronizers.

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
       with ERROR while ``STATUS.DP_RESET`` is 1, which lasts through the
       fourth hclk edge after release, or the fifth. hclk registers answer
       throughout.
   * - ``rst_obs_n``
     - 16 clk_obs cycles (32.6 ns)
     - clk_obs, hclk
     - the observation input and capture
     - An observation arm ends with ERROR while ``STATUS.OBS_RESET`` is 1,
       through the fourth hclk edge after release, or the fifth.
   * - ``hresetn``
     - 16 hclk cycles (40 ns)
     - hclk, clk_dp, clk_obs
     - the AHB-Lite slave and the hclk registers except the ``LUT_LO``
       staging register. The handshake receivers
       return to idle and a running capture stops. The clk_dp registers,
       the LUT and the pipeline are not affected.
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 while ``hresetn`` is low.
       Every transfer in the first four hclk edges after release, or five,
       ends with ERROR.

The logic of a domain is in reset at the first four of its own rising edges
after its reset pin rises, or at the first five for a release inside the
recovery window of the first synchronizer flop, and it takes its first sample
or transfer at the next edge. An assertion acts on the logic at the third or
fourth edge after it (Piedmont-RFPWM specification, Resets). While a domain is
in reset its port takes nothing: samples on ``iq_*`` or ``obs_*`` are dropped
and the frame is 0. A reset of one domain never disturbs the datapath of
another.

``hresetn`` is the bus's HRESETn. Hold every master that can address the
block in reset, with ``ahb_htrans`` IDLE, while ``hresetn`` is low. A
transfer in progress when it falls is abandoned.

After ``rst_dp_n``, wait until ``DP_RESET`` reads 0, then rewrite every clk_dp
register and any LUT word whose commit the reset may have cut
(Piedmont-RFPWM interface, AHB-Lite slave). ``DP_RESET`` is not sticky, and
the clk_dp registers return to their reset values without a sign. If
``rst_dp_n`` can be asserted without firmware's request, firmware detects a
datapath reset by reading back a clk_dp register that it has set away from
its reset value, for example ``NCO_FCW``, whose reset value is 0.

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
release 6.0's final layout in run 44
(``build/piedmont/reports/integration_scan.txt``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - ``scan_out``
   * - 0 to 4, 6, 7, 10 to 14
     - clk_dp
     - 461
     - inverted
   * - 8, 15
     - clk_dp
     - 460
     - true
   * - 5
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

The scan shift simulation of run 44, on the netlist of the final layout,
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
of four or five hclk cycles. The lanes register the commit at one edge and write
the bank that holds the word at the next (Piedmont-RFPWM specification,
Memories). A full table of 256 words takes roughly 1,800 hclk cycles (about
4.5 us), an estimate from those wait states. A commit whose handshake meets the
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

Every SRAM is placed in orientation ``FN`` (``MY``), with its pin face toward
its logic. A bank is 16.72 x 21.6 um and a capture SRAM 8.36 x 33.6 um. The
places are those of release 6.0's SRAM table
(``tests/reference/release_6.0_macros.txt``), which the floorplan check holds,
in block coordinates:

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
   * - ``g_lane[0].u_lane.u_lut.u_ram_low``
     - 41.202, 66.960
   * - ``g_lane[0].u_lane.u_lut.u_ram_high``
     - 41.202, 90.720
   * - ``g_lane[1].u_lane.u_lut.u_ram_low``
     - 111.132, 66.960
   * - ``g_lane[1].u_lane.u_lut.u_ram_high``
     - 111.132, 90.720
   * - ``g_lane[2].u_lane.u_lut.u_ram_low``
     - 41.202, 2.160
   * - ``g_lane[2].u_lane.u_lut.u_ram_high``
     - 41.202, 25.920
   * - ``g_lane[3].u_lane.u_lut.u_ram_low``
     - 111.132, 2.160
   * - ``g_lane[3].u_lane.u_lut.u_ram_high``
     - 111.132, 25.920
   * - ``u_obs_capture.u_ram.u_ram``
     - 2.160, 2.160
   * - ``u_tx_capture.u_ram.u_ram``
     - 2.160, 78.720

The kit provides no layout for these memories, and the block's GDS holds both
cells empty (the read-back of run 44 found them as its only black boxes). You
must merge the memories' own GDS at the top under these cell names before
DRC, LVS or tape-out. Their Liberty views are typical only, and the SDC
derates them by 10% each way at both corners.

Each bank's gate passes an edge only in a cycle in which its lane reads or
writes that bank. On the workload the low banks are clocked in 54.5% of the
cycles and the high banks in 44.9% (run 44, project's power check), so one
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
counts the bank pins as leaves of their lane. Run 44, clock check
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
     - 118.3
     - -1.7
     - 280
     - 276.5
   * - lane3
     - 120
     - 118.3
     - -1.7
     - 280
     - 275.8
   * - lane0
     - 120
     - 124.8
     - +4.8
     - 280
     - 288.6
   * - lane2
     - 120
     - 124.9
     - +4.9
     - 280
     - 283.9
   * - level
     - 120
     - 122.3
     - +2.3
     - 280
     - 283.4
   * - front
     - 120
     - 122.6
     - +2.6
     - 280
     - 276.9
   * - capture
     - 120
     - 123.0
     - +3.0
     - 280
     - 280.5
   * - bank
     - 120
     - 116.2
     - -3.8
     - 280
     - 281.1
   * - always-on
     - 120
     - 120.9
     - +0.9
     - 280
     - 275.8

Every tap lies within 4.9 ps of its budget, and every region's leaves within
23.4 ps of 280 ps (lane0, up to 303.4 ps). Lane 0's leaves come 8.6 ps late on
average, on a tap 4.8 ps late. The latest of the nine SRAM clock pins on
``clk_dp`` is the transmit capture's write clock at 292.6 ps, and the check
does not report the earliest. The skew is 38.5 ps at SS and 35.0 ps at FF,
against the specification's 80 ps, where release 5.0 had 24.3 and 18.7 ps
(run 41). The budgets exist for SS in the functional mode only. The same
report gives the leaf ranges, the FF corner and shift mode, and
Piedmont-RFPWM floorplan, Routed clock, describes the check.

Power
-----

Power was computed at SS only, on the final layout with its extraction, with
activity from a gate-level simulation of the testbench. Idle is the
testbench's idle window, with the transmitter off, the bus idle and every
clock running. Full load is its sustained stream of one sample a cycle. The
sign-off and the project's power check each compute their own figure, and
the project's check reads 0.59 mW more standard-cell power on this layout,
so compare releases on one figure only. The limits are those of the
specification (Piedmont-RFPWM specification, Power) and of the sign-off
configuration's goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 6.0 (run 44)
     - Limit
     - Source
   * - Standard cells, full load (``power_mw - macro_power_mw``)
     - 36.275 mW
     - 37.33 mW
     - sign-off
   * - Whole block, full load, SRAMs at their Liberty power plus the
       stated 1.2 mW each
     - 67.624 mW, of which 31.349 mW in the SRAMs (12.0 mW stated),
       estimate
     - 68.68 mW
     - sign-off
   * - Each LUT bank at full load, by Liberty
     - low banks 2.321 to 2.331 mW, high banks 1.906 to 1.912 mW, estimate
     -
     - sign-off's power report
   * - Each capture SRAM at full load, by Liberty
     - 1.205 mW, estimate
     -
     - sign-off's power report
   * - Standard cells, full load
     - 36.869 mW
     - 37.97 mW
     - power check
   * - Whole block, full load
     - 68.174 mW, of which 19.305 mW by the SRAMs' Liberty views and
       12.000 mW stated, estimate
     - 70.76 mW
     - power check
   * - Standard cells, idle
     - 2.072 mW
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
     - 30.745 mW, idle 6.5%
     -
     - ``make report-power-1228``

A saturated sample clocks the register bank once more (Piedmont-RFPWM
specification, Saturation count), so a stream that saturates often draws a
little more. That was measured on release 2.0 only (run 24).

Not covered
-----------

* The ``FS`` orientation and the top's connection to the supply straps are
  derived from the views. No top-level run has tried them.
* The IR drop, the SRAM power and every SRAM path are estimates, for the
  reasons given under SRAMs. The IR drop and power exist for SS only.
* The feed through the top's vias was judged for one strap pattern only
  (top straps over the block's M8 supply straps, run 44). A sparser pattern
  drops more.
* The SRAMs' layouts are not part of the hand-off and must come from the
  memory provider.
* Both SPEF files hold the same extraction, and the Liberty models leave out
  the path exceptions given with ``-to`` (Piedmont-RFPWM hand-off views).
* An OpenSTA top that times the block's netlist reads the ``clk_dp`` outputs,
  the AHB ports and the paths through gates with joined inputs differently
  from the block's figures (Port timing).
* The clock check judges the port registers in the functional mode only. The
  shift-mode figures of the Clocks section have no limit there, and the
  latest clk_obs leaf comes 248.6 ps after the latest ``clk_dp`` leaf in
  shift mode (design review, CC14).
* The four ``VSS`` rail stretches that no via joins to the straps above were
  judged with the ideal feed only (Supply).
* No scan test patterns exist. Sign-off's DRC ran on 46 of the die's 228
  windows in run 44, and no further draw was made on release 6.0's GDS. The
  die is not covered whole.

Changes from earlier releases
-----------------------------

Releases 1.0 to 5.0 keep release 1.0's outline of 179.712 x 112.320 um, its
296 signal pins and its supply pins, so a copy of any of them fits where
another sits, in the same orientations. Release 6.0 has a new outline and
does not. Each release wrote its views from the layout of its own commit, and
that commit holds the integration notes of its time, with the tables of the
release as they then stood. Its run records give its sign-off figures.

Release 6.1 (run 47) is a functional ECO on release 6.0's final layout. For
chip integration the outline, pins, supply pins, macro places, abstract,
clock tree and port timing are release 6.0's, so a copy of release 6.1 drops
in where release 6.0 sits. The netlist, SPEF, GDS and timing models carry
three new gates beside the output buffers of ``ahb_hreadyout`` and
``ahb_hresp``, and the functional SDC adds the bound from ``hresetn`` to those
two outputs (Port timing). A bus master held in reset with ``hresetn`` now
sees ``ahb_hreadyout`` high from the fall of ``hresetn``, where release 6.0
could hold it low for up to three hclk edges. Power and every timing figure
are release 6.0's (run 47 against run 44). For firmware nothing changes.

Release 6.0 (runs 43 and 44) places release 5.0's netlist on a new outline of
183.168 x 114.480 um, derived at the specification's starting utilization of
54% (Piedmont-RFPWM floorplan, Outline). For chip integration the outline,
the pin places, the supply pins, the macro places and the abstract are new,
and so are the timing models, SDC, netlist, SPEF, GDS and power. A copy does
not fit where an earlier release sits, so the eight copies must be placed
anew, on the grid of the Orientation section. The pin list, each pin's side
and the pins' order along each side are release 5.0's. Each pin moved along
its side by the scale of 53/52 onto the nearest track of its layer, and the
supply pins gained a ninth ``VSS`` strap on M9, with every M8 and M9 strap
longer. The mean ``clk_dp`` arrival at the port registers moved from 275.2 to
277.3 ps at SS and from 163.7 to 167.0 ps at FF (run 41 against run 44), so a
top tree balanced for release 5.0 must be lengthened by 2.1 ps at SS and 3.3
ps at FF. Insertion at SS rose from 291.9 to 303.4 ps in functional mode and
from 316.0 to 328.8 ps in shift mode. By the sign-off the standard cells fell
from 36.484 to 36.275 mW and the whole block from 67.832 to 67.624 mW. The
chains keep their lengths, and the hclk chain moved from chain 7 to chain 5.
For firmware nothing changes, because the register map, address map,
sequences and latency of 31 cycles are release 5.0's.

Release 5.0 (commit 905618d, runs 37 to 42)
recovers standard-cell area, from 8,035.1 to 7,465.9 um2 (run 34 against
run 41), through three RTL changes inside the datapath, scan chains stitched
again by clock leaf, downsizing and the kit's hold buffers (Piedmont-RFPWM
release history, Area recovery). The pins, outline, supply pins,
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
