Run 37: release 5.0, area measures tried to the clock tree stage
=================================================================

Each measure that the area table of run 36 suggested was tried alone, on
release 4.0's sources and flow (commit a921d22), in a scratch checkout with its
own build folder. The flow measures start from run 34's synthesized netlist
and placement, run the clock tree and shift clock stages (``make cts``) and
are judged by ``make report-area`` and the stage timing reports, which read
the placement estimate. The synthesis measures were judged after synthesis,
at legal placement (``make detail``, ``make report-units``) and, for the area
goal, after the clock tree stage. No measure was routed. Figures are in um2
of standard cells, and at synthesis each flop counts at its scan twin's area.

Flow measures
-------------

.. list-table:: Area after the shift clock stage (um2) and timing of the clock tree stage (ps)
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Timing repair
     - Total
     - Against release 4.0
     - Setup SS
     - Hold FF
   * - release 4.0 (run 34's build)
     - 173.4
     - 189.3
     - 8,009.7
     - 0
     - +4.2
     - +6.0
   * - A: chains stitched again by clock leaf
     - 127.2
     - 163.2
     - 7,923.9
     - -85.8
     - -0.1 (one endpoint)
     - +5.0
   * - B: hold repair with the kit's hold buffers
     - 99.5
     - 189.3
     - 7,935.0
     - -74.7
     - +17.7
     - +8.5
   * - C: A and B with downsizing at 18 ps
     - 64.7
     - 147.4
     - 7,744.2
     - -265.5
     - +15.8
     - +9.2
   * - D: C with the setup margin of the clock tree stage at 18 ps
     - 64.7
     - 52.1
     - 7,707.6
     - -302.1
     - +12.3
     - +9.8

A keeps each chain's flops, length and last flop, and orders its flops so
that those on one leaf net follow each other, with the leaves in the order of
their flops' mean place in the placed chain. Shift paths between two leaf
nets fell from 2,144 to 416. In release 4.0 every one of the 589 scan inputs
with hold buffers was fed from another leaf (run 36's build, read from the
final database).

B lets the hold repair, and only it, use ``HB1xp67`` to ``HB4xp67`` in R,
which the platform keeps out of every repair. Release 4.0's hold repair used
``BUFx2`` (1,539) and ``BUFx4`` (893). The hold buffers take 0.058 to 0.102
um2 and give more delay for their area. The shift clock stage then inserted
705 hold buffers.

C adds a downsizing step to the clock tree stage, after its setup repair and
before the threshold measure: every data cell and flop with 20 ps of setup
slack or more takes the smallest drive of its function and flavour that keeps
18 ps on every path through it, and changes on paths under 18 ps or on pins
over a limit are undone::

   drive strength: 6001 candidates with 20.0 ps of setup slack or more
   drive strength, round 1: 97 changes undone on limits and the margin
   drive strength, round 2: 7 changes undone on limits and the margin
     arithmetic resized                  790
     flop resized                        683
     logic resized                      1824
     repair resized                     1955

D sets the clock tree stage's setup margin to 18 ps, as every later stage
keeps. It saves 36.6 um2 more than C, with 3.5 ps less setup at the stage.

Synthesis and placement measures
--------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - E: synthesis with the area goal
     - 7,280.1 um2 at synthesis (-209.0) and 7,494.5 placed (-163.8), but
       7,993.4 after the shift clock stage (-16.3), because the clock tree
       stage's repair grew from 189.3 to 396.4 um2. Placed setup at SS
       -42.7 ps (``u_cordic``), 8 endpoints beyond 5% of the period; the
       decision loop into ``slot_term`` at -35.0 ps.
   * - F: timing-driven placement without its resizing
     - placed setup at SS -298.2 ps (``g_lane[2].u_edge``), over 1,700
       endpoints beyond 5% of the period. The 3,330 buffers of global
       placement carry the multipliers' high-fanout nets.
   * - G: registers that are constant or equal left to synthesis
     - 6,900 registers instead of 6,984, and 194 um2 more at synthesis in
       that draw.
   * - H: gates with joined inputs remapped
     - not built. ``AO32x1`` with A2 and A3 joined is the kit's smallest
       form of the function of ``AO22x1`` (0.117 against 0.131 um2), so a
       remap would add area.

RTL measures
------------

Four RTL changes that keep every port bit in every cycle were synthesized
with the project's script at high effort, each alone and then together, on
the whole design. Synthesis draws the cells anew for any change of the text,
and units that a change does not touch moved by -61 to -278 um2 between
trials, so one trial does not resolve a saving under about 100 um2. The
changed units' own figures and the flop counts are the firmer measure.

.. list-table::
   :header-rows: 1

   * - Change
     - Whole design, alone
     - Changed units
     - Synthesis estimate of the miss
   * - CORDIC ``y`` held in the bits that it can reach after each stage (18
       down to 7 bits), found over all 2^32 I/Q inputs
     - -450.9
     - CORDIC -172.6 (51 flops), -172.8 and -159.0 in two other draws
     - 249 ps (189 before)
   * - the high byte of each predistortion tap width multiplied as 7 bits,
       since a width is at most 32768
     - -168.5
     - lanes -107.5, not seen again in the combined draw
     - 229 ps
   * - each tap width of delay 2 taken from the source lane's own delayed
       width in place of a copy in every lane
     - -125.5
     - lanes -54.5 (96 flops)
     - 178 ps
   * - slot phase and carrier start phase added in the lane at stage 9, where
       the phase waited for the taps; the phase delay line and the first-flag
       delay shortened from 13 to 9 stages
     - +36.3
     - 129 flops fewer; edge slices -58, phase -27
     - 143 ps
   * - all four
     - -361.3 (7,127.8)
     - CORDIC -159.0, edge slices -109.9, phase -27.4, NCO -4.1, lanes -33.3,
       300 flops fewer
     - 249 ps

With all four, the locked testbench passed through the sign-off command
(``--only lock,design,bench,mutants,coverage``: bench 18 of 18, latency 31
cycles, 4 slots per cycle, mutants 29, 93 and 94 surviving as in release 4.0),
and so did the property, gated-clock and LUT bank checks after each change.
The equivalence of a placed netlist with the changed RTL was not run.

Not checked
-----------

No measure was routed, and the stage timing reads the placement estimate.
The power of the measures was not measured. The RTL draws were not repeated
with other seeds.
