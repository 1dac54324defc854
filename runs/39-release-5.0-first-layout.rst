Run 39: release 5.0, first layout and sign-off
==============================================

``make signoff`` at commit 421c779 built release 5.0's first layout (the
three RTL changes, the chains stitched again by leaf, downsizing at the clock
tree stage and hold repair with the kit's hold buffers) from synthesis to GDS,
wrote and read back the hand-off views, and ran the whole sign-off and the
own checks. The sign-off ended in SIGNOFF FAIL with 27 checks passed, failing
electrical, goals and record::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 16 pins over; worst rebuffer1633/Y 0.4079 ns (at most 0.32), rebuffer1583/Y 0.4061 ns (at most 0.32)
   FAIL  goals        7 of 8 items passed
           fail cell_area_um2: 7535.4 (at most 7231)
   SIGNOFF FAIL piedmont (not signed off): 27 passed; failed: electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels

The record check failed because ``runs/signoff.csv`` still held release 4.0's
figures (cell area, synthesized cells, timed endpoints), as expected of a new
release.

Slew
----

Fifteen ``BUFx2`` buffers that drive the write data of four SRAM banks from
the bus, and one ``HB1xp67`` hold buffer on two such pins, end over the slew
limit of 320 ps (up to 413 ps in the flow's limit report). The clock tree
stage's downsizing had taken the buffers from ``BUFx4f`` to ``BUFx2``: their
paths have hundreds of picoseconds of setup slack, and the step judged the
slew limit on the placement's estimate of the long nets to the banks. No
stage after detailed placement repaired slew, so nothing restored them. The
fix is a slew and load repair on the global routes with 10% in hand, after
the route stage's own downsizing (commit 6703952).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 34)
     - Release 5.0, first layout
   * - standard-cell area
     - 8,035.1 um2
     - 7,535.4 um2
   * - placed cells, utilization with the SRAMs
     - 55,545, 61.1%
     - 53,189, 58.4%
   * - setup at SS, hold at FF (sign-off)
     - +12.5 ps, +11.6 ps
     - +20.9 ps, +8.6 ps
   * - standard-cell power, total at SS (sign-off)
     - 37.322 mW, 68.671 mW
     - 36.621 mW, 67.968 mW
   * - static drop, ideal feed and through vias
     - 0.839%, 0.965%
     - 0.836%, 0.953%
   * - clk_dp insertion at SS, func and shift
     - 288.0 ps, 312.1 ps
     - 294.5 ps, 317.7 ps
   * - skew at SS and FF, port registers from their mean at SS and FF
     - 21.7 and 18.5 ps, 6.3 and 5.4 ps
     - 25.0 and 26.5 ps, 3.7 and 7.4 ps
   * - worst gate enable, setup at SS and hold at FF
     - +62.9 ps, +44.9 ps
     - +51.6 ps (lane 1's high bank), +45.7 ps (clk_obs)
   * - SLVT share
     - 18.6%
     - 26.3%
   * - wire
     - 285,073 um
     - 289,260 um

Every own check that ``make signoff`` runs passed, and so did the failing
cases that now run with them: the read-back (68 of 68), the clock check
(every limit met) and its failing cases, the chain rule on the clock tree
stage's and the final layout (6,687 flops in 16 chains of 461, 460, 142 and
93), the path report and its failing case, the scan shift through every
chain, the four-state check, the power limits (37.230 and 68.534 mW by the
project's check), the pins and supply metal. The drop through vias was
0.953%.

The SLVT share rose from 18.6% to 26.3%, under the limit of 28%. The
downsizing runs before the threshold measure and spends the slack that the
measure used to spend on taking cells to R. Power still fell by 0.70 mW.

The read-back's joined inputs now number 3,402 gates. An OpenSTA top reads
the shift mode 1.8 ps and the functional mode 0.1 ps more optimistic than the
block's figures (5,566.8 against 5,568.6 ps and 17.9 against 18.0 ps).

Not checked
-----------

The drop through vias came from ``make ir-top-vias``, whose configuration
then also named the goals group; the group stopped on the locked goals that
need the bench's figures, so only the ir check's figure stands, read against
1.25% by hand. The configuration has its goal removed again.
