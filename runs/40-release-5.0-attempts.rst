Run 40: release 5.0, attempts on the area goal and the starting utilization
============================================================================

The first layout (run 39) missed two goals: 7,535.4 um2 of standard cells
against 7,231 um2, and a starting utilization of 55.7% against 54.0%. Each
got three attempts, chosen from the plan's held-back candidates and the
figures of run 39.

Cell area
---------

Each attempt ran the flow from the legal placement of run 39 (or from global
placement, for attempt 3) to the final layout in a scratch checkout of commit
421c779 with one change, and was judged by ``make report-area`` and the final
report's timing on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Final area
     - Setup SS, hold FF
   * - first layout (run 39)
     -
     - 7,535.4 um2
     - +17.9, +8.6 ps
   * - 1: downsizing again on the global routes, after the route stage's
       repair
     - the global routes read many paths 20 to 40 ps better than the
       placement estimate that the clock tree stage sized on
     - 7,525.9 um2 (-9.5)
     - +18.1, +8.6 ps
   * - 2: the clock tree stage's setup repair at 18 ps instead of 30 ps
     - the tree is in the timing from the clock tree stage on, so the
       clock term between regions that the 30 ps stood for is no longer
       outside it, and the repair itself aims 1 to 1.5% of the period
       further on a placement for the wires to come
     - 7,469.7 um2 (-65.7)
     - +18.1, +8.8 ps
   * - 3: the layout tool's setting that gives slack beyond the target to
       area and power in timing-driven placement and setup repair
     - placement buffers (190 um2) and repair cells (264 um2) are the
       layout's largest additions
     - 7,573.6 um2 (+38.2)
     - +18.0, +10.2 ps
   * - 1 and 2 together
     -
     - 7,460.5 um2 (-74.9)
     - +17.7, +8.8 ps

Attempt 3 moved area from the placement into the clock tree stage's repair
(389.0 against 264.0 um2) and was dropped. Attempts 1 and 2 together gave the
best layout, 3.2% over the goal, and went into the flow (commit 6703952) with
the slew repair on the global routes of run 39. Each of these layouts still
had 11 drivers over the slew limit in the flow's final report, which that
repair addresses.

What limits the area: the 6,687 scan flops take 2,444 um2, which the
registers fix; each lane's predistortion taps, about 555 um2 a lane at
synthesis, follow from the specification's depth, coefficient width and
width range; and every lane, the CORDIC and the level loop sit within about
10 ps of the period at placement (run 38), so the layout's repair and
placement buffers (about 370 um2) stay.

Starting utilization
--------------------

Each attempt synthesized release 5.0's RTL (commit 8519579) with the project's
script at high effort and one change, and was judged by synthesis's own area
(flops before the scan swap) against the first layout's 9,909.6 um2 in the
same terms, which at the floorplan stage gave 7,094.8 um2 and 55.7%.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesis area
     - Starting utilization, about
   * - 1: synthesis with the area goal
     - 9,801.9 um2 (-107.7), the clock missed by 232 ps by the estimate
       (245 ps before)
     - 55.1%
   * - 2: synthesis keeping the best of four draws by its estimate
     - 9,852.0 um2 (-57.6), missed by 206 ps
     - 55.4%
   * - 3: the high byte of each tap width multiplied as 7 bits (RTL)
     - the four RTL changes together gave 7,127.8 um2 at the floorplan
       stage in run 37's draw, 33.0 um2 over the three
     - 55.9%

None reaches 54.0%, and none went into the flow. The area goal placed 8
endpoints beyond 5% of the period on release 4.0's RTL and was repaired back
after the tree (run 37, E), so its lower start would not last into the
layout. The start needs 6,777.8 um2 of synthesized cells, 317 um2 under the
first layout's, and the scan flops alone take 2,444 um2 of it.

Not checked
-----------

No attempt on the starting utilization was placed. The synthesis draws were
not repeated with other seeds, and synthesis moves units that a change does
not touch by up to about 2% between draws (run 37).
