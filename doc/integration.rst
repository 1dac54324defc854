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

This page describes release 2.0, the block implemented anew from synthesis
of the sources that hold ``LEVEL_SAT``, with power planned into synthesis,
the clock tree and placement (Piedmont-RFPWM floorplan, Release 2.0). It
replaces release 1.3, which was release 1.2 with ``LEVEL_SAT`` added as a
functional ECO. Release 2.0 was signed off in run 23 (``make signoff
SIGNOFF_ARGS=--record`` at commit 41cb70b), which ended with SIGNOFF PASS,
and every one of the project's own checks passed. The hand-off views were
written from that layout, and reading them back gave 68 checks passed and
none failed (Piedmont-RFPWM hand-off views, Reading the views back).

For chip integration, release 2.0 drops in where release 1.3 sits. The
outline, all 298 pins and the supply metal are release 1.3's. In run 23,
``make check-lef-pins`` found the abstract's outline and every pin equal to a
table of release 1.3's pins, and ``make check-supply-metal`` found the same
supply metal on all 40 layers and vias of both nets. The netlist, SPEF and
GDS are new, and the Liberty models of both modes and corners were written
again, each corner in a session of its own. By the sign-off, the worst setup
slack inside the block is +23.8 ps at SS and the worst hold slack +10.0 ps at
FF. The clock
trunk, its taps and gates are planned as before, but the trees below the
regional gates are now LVT cells, and the leaf budget is 280 ps instead of
260 ps. The ``clk_dp`` insertion at SS therefore rose from 273.3 to
296.0 ps, and the mean arrival at the port registers from 258.0 to 276.2 ps
at SS and from 156.6 to 162.7 ps at FF (Clocks, below). The scan chains were
stitched again and hold 6,929 flops. Full-load standard-cell power falls
from 28.856 to 28.768 mW by the project's power check and from 28.570 to
28.382 mW by the sign-off's figure, and idle from 1.213 to 1.137 mW (Power,
below).

For firmware, nothing changes since release 1.3. ``0x001C`` is
``LEVEL_SAT`` (Piedmont-RFPWM interface, Address map) and ends OKAY. Read it
after ``TX_ACTIVE`` has fallen to get a burst's count, and write it (any
value) while the transmitter is off to clear it. In releases 1.0 to 1.2 the
address ends with ERROR, so firmware that must run on every release can tell
them apart by that response.

Outside the sections on releases 3.0 and 4.0, the figures of this page are
release 2.0's from run 23, with the layout's reports under ``build/piedmont/`` and
the sign-off's under ``build/signoff/piedmont/``. The release 1.3 figures
given for comparison are from run 19. The outline, the pin positions and the
supply pin shapes were read from release 1.0's layout (run 07, commit
ce3e701), and run 23's checks found them unchanged in release 2.0. Each table
names its source. Release 4.0 and release 3.0, the faster speed grade, are described in the
next sections.

Release 4.0
-----------

Release 4.0 is a derivative of release 3.0 on other memories. Each lane's
LUT of 256 words of 64 bits is held in two ``fakeram7_128x64`` banks, one
for levels 0 to 3 and one for levels 4 to 7, and each bank is clocked
through a clock gate of its own only in the cycles in which it is read or
written (Piedmont-RFPWM specification, Memories). The block holds ten
macros. The function, the registers, the address map, the latency of 31
cycles, ``clk_dp`` at 1474.56 MHz (678.1 ps) and the outline are release
3.0's. Release 4.0 is commit 611d1da, signed off on its layout of run 32
(run 34) and in its release run from a clean clone (run 35). The
earlier sign-offs of that layout could not measure its power and drop,
because the locked limits then named the stated power of a
``fakeram_256x64``, a macro that the layout does not hold. Release 3.0 stays
the database for the ``fakeram_256x64`` LUTs.

Chip integration
~~~~~~~~~~~~~~~~

The outline, the 296 signal pins and the ``VDD`` and ``VSS`` supply pins are
those of releases 2.0 and 3.0, so a copy of release 4.0 drops in where a
copy of release 3.0 sits, in the same orientations, with the same clocks and
the same frame (Release 3.0, below). In run 34 ``make check-lef-pins`` found
the abstract's outline and all 298 pins equal to release 1.3's table, and
``make check-supply-metal`` found the straps from M6 up and their vias equal
to release 1.3's and all supply metal equal to release 4.0's table. Inside,
the grid stage adds an M5 supply pair beside each of the ten SRAM halos.

The memories and their power change. The timing models of both modes and
corners, the SDC, the netlist, the SPEF and the GDS are written again from
release 4.0's layout, and so is the power. Time a copy with its own models:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 34)
     - Release 3.0 (run 27)
   * - SRAM macros
     - eight ``fakeram7_128x64``, two ``fakeregfile_128x64``
     - four ``fakeram_256x64``, two ``fakeregfile_128x64``
   * - Setup at SS, hold at FF (sign-off)
     - +12.5 ps, +11.6 ps
     - +12.7 ps, +9.8 ps
   * - Mean clock arrival of the port registers at SS and FF, functional
       mode (clock check)
     - 274.6 ps, 164.6 ps
     - 281.8 ps, 174.1 ps
   * - Insertion at SS, functional and shift mode
     - 288.0 ps, 312.1 ps
     - 294.7 ps, 348.9 ps
   * - Standard-cell power at full load (sign-off, SS)
     - 37.322 mW
     - 37.009 mW
   * - SRAM power by Liberty and stated, at full load (sign-off)
     - 19.349 mW and 12.000 mW
     - 18.8 mW and 14.400 mW
   * - Total at full load (sign-off, SS)
     - 68.671 mW
     - 70.232 mW
   * - Standard-cell power and total (project's check, SS)
     - 37.932 mW, 69.237 mW
     - 37.583 mW, 70.761 mW
   * - Idle share (project's check)
     - 5.0%
     - 5.0%
   * - Block's static drop per rail, ideal feed and through vias (sign-off)
     - 0.839%, 0.965%
     - 0.872%, 0.968%
   * - Layout tool stricter than OpenSTA on the ``clk_dp`` outputs, SS and
       FF (hand-off views document)
     - 30.6 ps, 17.4 ps
     - 32.2 ps, 19.1 ps
   * - Layout tool stricter than OpenSTA from joined inputs, setup at SS at
       the register endpoints, functional and shift mode (hand-off views
       document, Joined inputs)
     - 0.3 ps, 5.2 ps
     - not measured

The worst drop lies at lane 1's low bank with the ideal feed and at lane 2's
low bank through vias, on VDD; on VSS it lies at the ``clk_dp`` mux at the
east edge. The project's power check reads 0.61 mW more standard-cell power
than the sign-off on this layout (0.57 mW on release 3.0's), so compare
releases on the same check, as the table does.

The layout tool times the inputs of a gate that carry one signal as
switching together, and OpenSTA times them one by one. The block's figures
and its timing models follow the layout tool. A top that times the block's
netlist in OpenSTA with the hand-off SDC reads release 4.0's paths through
such gates up to 5.2 ps more optimistic (shift mode at SS) and 0.3 ps in
functional mode; to reproduce the block's figures, time it with the models,
or in the layout tool with its default setting. The hand-off read-back
compares OpenSTA with the layout tool set to time joined inputs one by one,
and then agrees within 0.08 ps in every mode and corner (run 34).

Each LUT bank draws the same Liberty energy at each clock edge as a
``fakeram_256x64``, so the LUTs' clock power falls only because one bank of
each lane is clocked in a cycle: the low banks in 54.5% and the high banks in
44.9% of the workload's cycles (2.32 to 2.33 and 1.91 mW each by Liberty at
sign-off, run 34). In scan mode all
eight bank gates are open, and each bank is clocked at every ``scan_clk``
edge with its chip enable low.

Firmware
~~~~~~~~

Nothing changes for firmware. The address map, the ``LUT_LO`` and ``LUT_HI``
words, the commit, every outcome of an access and ``ID`` are release 3.0's
(Piedmont-RFPWM interface, Address map). A ``LUT_HI`` commit still writes one
word of all four LUTs in one clk_dp cycle, now one cycle later after its
handshake, which no bus access can see. A commit met by a rising
``iq_tx_on`` keeps 13 cycles from the commit to the burst's first valid
sample at the lanes (Piedmont-RFPWM interface, Concurrent requests).

Release 3.0
-----------

Release 3.0 is the faster speed grade of the block. Its ``clk_dp`` runs at
1474.56 MHz (678.1 ps), 12 times the NR sample rate of 122.88 MSPS, where
release 2.0 runs at 1228.8 MHz (813.8 ps), 10 times that rate. The block
still takes one sample and delivers four slots in every cycle, and its
function, registers and latency in cycles are those of release 2.0. Release
2.0 remains the database for a product with ``clk_dp`` at 1228.8 MHz.

Chip integration
~~~~~~~~~~~~~~~~

The outline, the 296 signal pins and the ``VDD`` and ``VSS`` supply pins are
those of release 2.0 (Outline and pins, Supply), so a copy of release 3.0
drops in where a copy of release 2.0 sits, in the same orientations. The TX
PLL must deliver ``clk_dp`` at 1474.56 MHz, and the DFE upsampler one sample
in each of its cycles. The DTC drivers take the same frame, but a slot lasts
169.5 ps instead of 203.5 ps, so one step of an edge code is 0.1656 ps
instead of 0.1987 ps (Piedmont-RFPWM interface, Carrier and dwell settings).

The timing models of both modes and corners, the SDC, the netlist, the SPEF
and the GDS are written again from release 3.0's own layout, and so are the
figures that rest on it: the slack, the clock arrival at the port registers,
the port timing, the IR drop and the power. Run 27 gives them in full. The
figures in the other sections of this page are those of release 2.0 and
earlier releases. Time a copy of release 3.0 with its own models and
arrivals, and take its power from its own run, not from release 2.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 27)
     - Release 2.0 (run 23)
   * - ``clk_dp`` period
     - 678.1 ps
     - 813.8 ps
   * - Setup at SS, hold at FF (sign-off)
     - +12.7 ps, +9.8 ps
     - +23.8 ps, +10.0 ps
   * - Mean clock arrival of the port registers at SS and FF, functional
       mode (clock check)
     - 281.8 ps, 174.1 ps
     - see Clocks
   * - Insertion at SS, functional and shift mode
     - 294.7 ps, 348.9 ps
     - 296.0 ps, 335.7 ps
   * - Standard-cell power at full load (sign-off, SS)
     - 37.009 mW
     - 28.382 mW
   * - The same layout with ``clk_dp`` at 1228.8 MHz (project's check)
     - 31.317 mW
     - 28.768 mW
   * - Idle share (project's check)
     - 5.0%
     - 4.0%
   * - Block's static drop per rail, ideal feed and through vias
     - 0.87%, 0.97%
     - 1.01%, 1.14%
   * - Layout tool stricter than OpenSTA on the ``clk_dp`` outputs, SS and
       FF (hand-off views document)
     - 32.2 ps, 19.1 ps
     - 31.8 ps, 17.6 ps

The supply pins and the straps from M6 up are release 2.0's. The grid stage
adds an M5 supply pair beside each SRAM halo inside the block, which the
abstract does not show. For a product with ``clk_dp`` at 1228.8 MHz, take
release 2.0: release 3.0's layout draws 2.55 mW more there, for its faster
cells.

Firmware
~~~~~~~~

The register map and the outcome of every access are those of release 2.0,
and ``ID`` reads ``0x50494544`` in both releases. The carrier words and the
dwell depend on the speed grade, so firmware must take the grade from the
chip's configuration.

For a carrier ``f_c``, write
``NCO_FCW = round(f_c * 2^32 / 5898.24 MHz)``, where 5898.24 MHz is the slot
rate of four times ``clk_dp``, and
``NCO_RECIP = min(round(2^26 / (NCO_FCW >> 16)), 65535)``. The carrier then
moves in steps of 1.373 Hz. A word of release 2.0 puts the carrier 1.2 times
as high on release 3.0, so release 2.0's 3.5 GHz word (``0xB64AAAAB``) gives
4.2 GHz. The words at 1474.56 MHz for some carriers of the 3.5 GHz band:

.. list-table::
   :header-rows: 1

   * - Carrier
     - ``NCO_FCW``
     - ``NCO_RECIP``
   * - 3300 MHz
     - ``0x8F3AAAAB``
     - ``0x0726`` (1830)
   * - 3500 MHz
     - ``0x97E8E38E``
     - ``0x06BE`` (1726)
   * - 3600 MHz
     - ``0x9C400000``
     - ``0x068E`` (1678)
   * - 3700 MHz
     - ``0xA0971C72``
     - ``0x0660`` (1632)
   * - 3800 MHz
     - ``0xA4EE38E4``
     - ``0x0635`` (1589)

``DWELL`` counts ``clk_dp`` cycles, and a level is held for at least
``max(DWELL, 1)`` cycles. At 1474.56 MHz the same value therefore holds a
level for 5/6 of the time that it does on release 2.0. If the supply
modulator needs the hold that it had on release 2.0, write the value of the
last column, which is release 2.0's value times 1.2, rounded up:

.. list-table::
   :header-rows: 1

   * - ``DWELL``
     - Shortest hold, release 3.0 (ns)
     - Shortest hold, release 2.0 (ns)
     - ``DWELL`` on release 3.0 for release 2.0's hold
   * - 0 or 1
     - 0.68
     - 0.81
     - 2
   * - 2 (reset value)
     - 1.36
     - 1.63
     - 3
   * - 3
     - 2.03
     - 2.44
     - 4
   * - 4
     - 2.71
     - 3.26
     - 5
   * - 5
     - 3.39
     - 4.07
     - 6
   * - 8
     - 5.43
     - 6.51
     - 10
   * - 12
     - 8.14
     - 9.77
     - 15
   * - 13 to 15
     - 8.82 to 10.17
     - 10.58 to 12.21
     - none

A longer dwell costs in-band error. On the workload's signal
the level loop gives -66.5 dB in the channel at a dwell of 2 and -51.9 dB at
a dwell of 3 on release 3.0, against -61.2 dB at release 2.0's reset dwell
(Level loop shaping analysis, Results at both clk_dp rates).

The other times that are counted in ``clk_dp`` cycles shrink in the same
ratio:

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
     - Release 3.0
     - Release 2.0
   * - From a sample on ``iq_*`` to its frame on ``dtc_*``
     - 31
     - 21.0 ns
     - 25.2 ns
   * - Drain after ``iq_tx_on`` falls
     - 64
     - 43.4 ns
     - 52.1 ns
   * - Return of ``dtc_level`` to 0 after the last valid frame, at most
     - 15
     - 10.2 ns
     - 12.2 ns
   * - ``rst_dp_n`` low, at least
     - 16
     - 10.9 ns
     - 13.0 ns
   * - Transmit capture of 256 samples in an unbroken stream
     - 256
     - 173.6 ns
     - 208.3 ns

Outline and pins
----------------

The outline and pins as routed in run 07, which run 23 found unchanged in
release 2.0, and release 2.0's contents (run 23):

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
     - 52,720 standard cells and six SRAMs

The outline was frozen with the RTL and is held by the specification's limit
on die area, so later releases keep it.

The pins are grouped by interface, each on the edge that faces its partner.
The stretches below are read from the hand-off abstract of run 07, in block
coordinates, and release 2.0's abstract holds every pin in the same place
(run 23):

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
coordinates (run 07 abstract, the same up to release 2.0 by run 23's check of
the supply metal):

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

Since release 1.1 the block also holds, inside, one M8 strap per net in every
21.6 um (``VDD`` at y 3.56 to 89.96, ``VSS`` at y 19.56 to 105.96) and one M7
strap per net in every 21.6 um. Release 1.1 added them as an ECO, and release
2.0 lays them with its power grid. These straps are not pins. The inner M8
straps lie under the obstruction of M8 and M9 that the abstract has, so the
top sees nothing of them. The rest of the block's grid and release 1.1's ECO
are described in Piedmont-RFPWM floorplan, Power grid.

The specification shares the static drop of 2.5% per rail between the block
and the chip's grid, 1.25% each, because their drops add
(Piedmont-RFPWM specification, Supply). The block's drop in the sign-off IR
check of run 23 (``build/signoff/piedmont/ir/VDD.log`` and ``VSS.log``),
beside release 1.3's:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's share
     - Block's drop, release 2.0 (run 23)
     - Worst point, release 2.0 (um)
     - Margin under the share
     - Block's drop, release 1.3 (run 19)
   * - ``VDD``
     - 1.25% (7.9 mV)
     - 0.78% (4.94 mV), estimate
     - clock buffer ``clkbuf_2_2__f__0131_``, 108.864, 81.81
     - 0.47% (2.9 mV)
     - 0.81% (5.12 mV)
   * - ``VSS``
     - 1.25% (7.9 mV)
     - 1.01% (6.38 mV), estimate
     - the same clock buffer, 108.864, 81.54
     - 0.24% (1.5 mV)
     - 0.77% (4.84 mV)

The worst point on both rails is a level-2 buffer of the lane 1 clock tree,
a ``BUFx16f`` in LVT. Release 2.0 draws less power than release 1.3 through
the same grid, but its ``VSS`` drop is 0.24 points higher. Release 1.3's
worst points were the lane 1 LUT clock buffer on ``VDD`` and a clock buffer
of the lane 3 tree on ``VSS``.

The drop is static, at SS (0.63 V), with the standard cells at the activity of
the sustained workload and each SRAM at its Liberty power plus the stated
3.0 mW for a 256x64 and 1.2 mW for a 128x64 macro. It rests on the SRAMs'
typical-only views and stated power, so it is an estimate, and it exists for
SS only.

Sign-off feeds each rail as an ideal source along the whole length of its
eight M9 straps. Every release has been judged with the same feed points, so
that the releases compare. The chip's 1.25% must therefore cover
its own grid down to the block's M9 straps, including the run along each strap
between the top's vias. An M9 strap is 1.6 um wide, and the sign-off's M9
resistance of 0.401 ohm per square gives 0.25 ohm/um along it. At full load
each ``VDD`` strap carries about 12 mA (58.9 mW at 0.63 V over eight straps).
Fed instead through one via on each M9 strap where a top strap of the same
net crosses it, with the top's straps over the block's own M8 supply straps
(21.6 um apart for each net, 40 points a rail), the block drops 0.85%
(5.38 mV) on ``VDD`` and 1.14% (7.21 mV) on ``VSS``, still within its share
(run 23, ``make ir-top-vias``, ``signoff/piedmont_grid_vias.toml``). That
leaves 0.11% (0.7 mV) of the share on ``VSS``, and the difference grows with
the square of the via pitch along the straps.
Cross each copy with the top's straps at most 21.6 um apart, and place a V9
via onto every M9 strap of the net at each crossing.

Clocks
------

The pin positions are those of the run 07 abstract, unchanged in release 2.0:

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Pin
     - Mode
   * - ``clk_dp``
     - TX PLL
     - 1228.8 MHz (813.8 ps)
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
     - 296.0
     - 132
     - 276.2
     - 268.8 to 284.7
     - 265.0
   * - ``clk_dp``
     - functional
     - FF
     - 174.1
     - 132
     - 162.7
     - 155.9 to 169.9
     - 163.0
   * - ``clk_obs``
     - functional
     - SS
     - 323.2
     - 33
     - 313.8
     - 232.5 to 316.7
     - 278.6
   * - ``clk_obs``
     - functional
     - FF
     - 180.8
     - 33
     - 174.7
     - 125.6 to 176.8
     - 154.6
   * - ``hclk``
     - functional
     - SS
     - 302.1
     - 123
     - 260.8
     - 215.5 to 302.1
     - 236.9
   * - ``hclk``
     - functional
     - FF
     - 170.6
     - 123
     - 146.0
     - 118.5 to 170.6
     - 132.8
   * - ``scan_clk``
     - shift
     - SS
     - 446.8
     - 32
     - 328.9
     - 311.0 to 446.6
     - 304.7
   * - ``scan_clk``
     - shift
     - FF
     - 245.4
     - 32
     - 191.3
     - 178.6 to 245.1
     - 184.2

The latest-leaf and port-register figures are those of the integration
report (``scripts/report_integration.tcl``) on release 2.0's final layout and
its extraction in run 23, ``build/piedmont/reports/integration_clocks.txt``.
Its ``clk_dp`` figures in the functional mode agree with those of the clock
check (``build/piedmont/reports/clocks.txt``). The budget references are
copied from run 23's sign-off report (``build/signoff/piedmont/report.json``,
figures ``clock_arrival_<clock>_<mode>_<corner>_ns``), and no script of the
project computes them. The ``clk_dp`` trees below the regional gates are LVT
cells with a leaf budget of 280 ps, so ``clk_dp`` arrives later than in
release 1.3 (run 19): at the port registers by 18.2 ps at SS and 6.1 ps at
FF on the mean, and at the latest leaf by 22.7 ps at SS. The specification's
insertion limit of 350 ps binds ``clk_dp`` alone. In shift mode ``scan_clk``
reaches the ``clk_dp`` leaves by 335.7 ps at SS (clock check), and its latest
leaf, a register of the AHB-Lite slave in the hclk tree, 111.1 ps later.

To meet the budgets of the next section as they stand, clock the DFE's output
registers and the DTC drivers' input registers at the mean port-register
arrival of ``clk_dp``, counted from the copy's ``clk_dp`` pin: 276.2 ps later
at SS and 162.7 ps at FF. A top tree that is early or late moves that
difference from one side of each budget to the other. A top tree balanced
for release 1.3 is now 18.2 ps early at SS and 6.1 ps early at FF, and must
be lengthened by as much. The block's trunk is built of SLVT cells and its
regional trees of LVT cells, and the tree is 1.70 times as slow at SS as at
FF, so a top tree of other cells matches it at one corner only. Time both
corners with the hand-off models, which carry the block's own arrivals. The
same applies to ``clk_obs`` against the observation ADC and to ``hclk``
against the bus fabric, where the budgets are wide.

Port timing
-----------

Each budget was signed off against the mean clock arrival of the previous
section, at every corner, with the committed SDC of each mode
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
     - carries nothing, bounded to 813.8 ps inside the block
   * - Every port, shift mode
     - all but ``scan_clk`` and ``scan_mode``
     - ``scan_clk``
     - 3000, 0
     - 3000, 0

Every input was driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF, in both modes. Sign-off timed every corner, and setup is tightest at
SS (0.63 V, 100 C) and hold at FF. The setup uncertainty is 3% of each period (25.0 ps on ``clk_dp``, 61.1 ps on
``clk_obs``, 75.0 ps on ``hclk``) and 300 ps on ``scan_clk``, and the hold
uncertainty is 8 ps on every clock. Cells and wires carry 5% on-chip
variation and the SRAMs 10%. The hand-off Liberty models leave out the
driving cell and take the top's own slew and load (Piedmont-RFPWM hand-off
views, Timing models).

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
     - 16 clk_dp cycles (13.0 ns)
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

The 6,929 scan flops form 16 chains, each in one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. The integration report traced them on
release 2.0's final layout in run 23
(``build/piedmont/reports/integration_scan.txt``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - ``scan_out``
   * - 0, 1
     - clk_dp
     - 479
     - inverted
   * - 2, 3, 5 to 8, 10 to 15
     - clk_dp
     - 478
     - true
   * - 4
     - hclk
     - 142
     - true
   * - 9
     - clk_obs
     - 93
     - inverted

The chains were stitched again for release 2.0, so their lengths, their
polarities and the place of the hclk chain (chain 5 in release 1.3) differ
from release 1.3's. Take a chip-level test program's chains from this
table. The kit's scan flops have only an inverting output, so a chain of odd
length delivers the complement of its input. Shifting a whole pattern takes
479 cycles, 4.79 us at 100 MHz. The RTL ties ``scan_out`` to 0
(Piedmont-RFPWM interface, Ports), so a chip-level scan simulation must use
the hand-off netlist.

Run 23's scan shift simulation, on the netlist of the final layout, shifted a
pattern through every chain and found each length and polarity as stitched.
No test patterns were generated, and capture was timed but not simulated.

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

When the DFE lowers ``iq_tx_on``, the block drains for 64 cycles (52 ns). The
last frames leave, and ``dtc_level`` returns to 0 at most 15 cycles after the
last valid sample's frame. The gates then close, and ``STATUS.TX_ACTIVE``
falls a few hclk cycles later. The DFE must hold ``iq_tx_on`` low through the
uplink slots, because a high ``iq_tx_on`` keeps every gate open even without
valid samples, and the idle power of the Power section no longer holds.

LUT writes
~~~~~~~~~~

Write the clk_dp registers and the LUT only between transmit slots, while
``STATUS.TX_ACTIVE`` is 0. A clk_dp register write or a ``LUT_HI`` commit
made while clk_dp is transmitting or draining ends with ERROR and changes
nothing. For each word ``m``, write ``LUT_LO`` and then ``LUT_HI``, which
commits the word to all four lane LUTs in one clk_dp cycle after a handshake
of about ten hclk cycles. A full table of 256 words takes roughly 3,000 hclk
cycles (about 8 us), an estimate from those wait states. A commit whose
handshake meets the rise of ``iq_tx_on`` is judged when it reaches clk_dp, and
if transmitting has begun there it ends with ERROR and writes nothing. Finish
the table before the DFE's next transmit slot, and repeat every commit that
ended with ERROR. The lane gates open only for the commit.

Captures
~~~~~~~~

Write ``CAPTURE_ARM`` with bit 0 for the transmit capture, bit 1 for the
observation capture, or both. The write ends with ERROR, and arms nothing,
while a named capture is still pending or its domain is in reset. The
capture then takes the next 256 valid samples of its own domain. Poll
``STATUS.TX_DONE`` or ``STATUS.OBS_DONE``, then read ``TX_CAPTURE[m]``
(``0x2000 + 4m``) or ``OBS_CAPTURE[m]`` (``0x3000 + 4m``), each ``{Q, I}``. A
read while its capture runs returns the entry's old or new sample. An armed
capture keeps its clock gate open until it has its 256 samples, so arm it
just before the slot that you want to capture.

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
   * - ``g_lane[0..3].u_lane.u_lut.u_ram``
     - ``fakeram_256x64``
     - lane LUTs, one per lane
   * - ``u_tx_capture.u_ram.u_ram``, ``u_obs_capture.u_ram.u_ram``
     - ``fakeregfile_128x64``
     - transmit and observation captures

The kit provides no layout for these memories, and the block's GDS holds both
cells empty. You must merge the memories' own GDS at the top under these cell
names before DRC, LVS or tape-out. Their Liberty views are typical only, and
the SDC derates them by 10% each way at both corners.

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
accepts a routed tap within 30 ps of its budget. Release 2.0 keeps the tap
budgets of 120 ps, and its leaf budget is 280 ps instead of release 1.3's
260 ps because the trees below the regional gates are LVT cells
(Piedmont-RFPWM floorplan, Release 2.0). Run 23, clock check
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
     - 120.8
     - +0.8
     - 280
     - 278.4
   * - lane3
     - 120
     - 120.9
     - +0.9
     - 280
     - 284.9
   * - lane0
     - 120
     - 116.3
     - -3.7
     - 280
     - 276.2
   * - lane2
     - 120
     - 116.4
     - -3.6
     - 280
     - 279.8
   * - level
     - 120
     - 118.1
     - -1.9
     - 280
     - 276.7
   * - front
     - 120
     - 118.6
     - -1.4
     - 280
     - 271.2
   * - capture
     - 120
     - 119.2
     - -0.8
     - 280
     - 276.4
   * - bank
     - 120
     - 114.5
     - -5.5
     - 280
     - 280.1
   * - always-on
     - 120
     - 116.9
     - -3.1
     - 280
     - 270.7

Every tap lies within 5.5 ps of its budget, and every region's leaves within
16.0 ps of 280 ps (lane3, up to 296.0 ps). The budgets exist for SS in the
functional mode only. The same report gives the leaf ranges, the FF corner
and shift mode, and Piedmont-RFPWM floorplan, Routed clock, describes the
check.

Power
-----

Release 1.2 was to cut the full-load standard-cell power by at least 10%
against release 1.1 (30.110 mW by the project's power check, 29.786 mW by the
sign-off's figure), to at most 27.09 and 26.80 mW, because the chip carries
eight copies and 3 mW a chain is 24 mW of the chip's thermal budget
(Piedmont-RFPWM specification, Power). Releases 1.2 and 1.3 missed that
target, and release 2.0 misses it too. Release 2.0 draws 28.382 mW by the
sign-off's figure, 0.188 mW less than release 1.3 and within the goal of its
sign-off configuration (28.386 mW, release 1.2's figure with ``LEVEL_SAT``
added). By the power check it draws 28.768 mW, 0.172 mW less than release
1.3 and 0.058 mW more than release 1.2. For eight copies the chip saves
about 1.5 mW at full load against release 1.3. Each saturated sample clocks
the register bank once more (Piedmont-RFPWM specification, Saturation count).

Power was computed at SS only, on the final layout with its extraction, with
activity from a gate-level simulation of the testbench. Idle is the
testbench's idle window, with the transmitter off, the bus idle and every
clock running. Full load is its sustained stream of one sample a cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 19)
     - Release 2.0 (run 23)
     - Source
   * - Standard cells, idle
     - 1.213 mW
     - 1.137 mW
     - power check
   * - Standard cells, full load
     - 28.856 mW (28.940 mW in run 19, with the check's groups rounded to
       three digits)
     - 28.768 mW
     - power check
   * - Idle over full load, standard cells
     - 4.2%
     - 4.0% (the specification's limit is 15%)
     - power check
   * - Standard cells, full load, sign-off's figure
       (``power_mw - macro_power_mw``)
     - 28.570 mW
     - 28.382 mW
     - sign-off
   * - SRAMs, idle, from their Liberty views alone
     - 2.92 mW, estimate
     - 2.93 mW, estimate
     - power check, idle report
   * - Whole block, full load, SRAMs at their Liberty power plus the stated
       3.0 and 1.2 mW each
     - 59.1 mW, of which 30.6 mW in the SRAMs, estimate
     - 58.9 mW, of which 30.6 mW in the SRAMs, estimate
     - sign-off

Not covered
-----------

* The ``FS`` orientation and the top's connection to the supply straps are
  derived from the views. No top-level run has tried them.
* The IR drop, the SRAM power and every SRAM path are estimates, for the
  reasons given under SRAMs. The IR drop and power exist for SS only.
* The feed through the top's vias was judged for one strap pattern only
  (top straps over the block's M8 supply straps, run 23). A sparser pattern
  drops more.
* The SRAMs' layouts are not part of the hand-off and must come from the
  memory provider.
* Both SPEF files hold the same extraction, and the Liberty models leave out
  the path exceptions given with ``-to`` (Piedmont-RFPWM hand-off views).
* The clock check judges the port registers in the functional mode only. The
  shift-mode figures of the Clocks section are reported but have no limit.
* No scan test patterns exist, and sign-off's DRC ran on 44 of the die's 216
  windows.
