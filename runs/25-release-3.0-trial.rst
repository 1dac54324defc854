Run 25: release 3.0, trial at 678.1 ps
======================================

Release 2.0's sources were synthesized and placed with clk_dp at 678.1 ps on
the frozen outline (179.712 x 112.320 um), and the placed design was timed at
SS with the clock plan's latencies, scan flops, clock gates, derates and
uncertainty in (``make report-units``, ``make report-paths
PATHS_STAGE=detail_place PATHS_MODES=func``). The flow from synthesis to the
legal placement takes about two minutes on eight threads.

Release 2.0's synthesis (commit 2719519)
----------------------------------------

With the settings of release 2.0, synthesis estimated the layout 302 ps short
and gave 48,930 cells. The placed design failed at 1,123 of 13,895 clk_dp
endpoints, 281 of them by more than 5% of the period (33.9 ps)::

   unit                      WNS endpoints  failing        TNS  below 5%
   u_level                 -58.3       698       83    -2299.8        30
   g_lane[2].u_edge        -55.3       478       54    -1305.3        14
   g_lane[3].u_lane        -52.2      1896      179    -4519.9        56
   g_lane[0].u_lane        -52.0      2041      173    -4238.8        45
   g_lane[2].u_lane        -50.6      1928      177    -3926.7        42
   g_lane[1].u_lane        -49.8      1956      187    -4714.2        53
   g_lane[1].u_edge        -49.1       478       42     -823.4         4
   u_cordic                -48.5      1066      129    -2730.0        23
   g_lane[3].u_edge        -44.4       478       44     -900.6         9
   g_lane[0].u_edge        -43.4       507       42     -824.6         5
   u_phase                 -32.4       668        4      -70.7         0
   u_nco                   -25.4       398        9     -190.7         0

The decision loop read -58.3 ps into ``slot_term``, -55.1 ps into
``slot_sum_1``, -35.6 ps into ``error_1`` and +19.1 ps into ``level_now``.
The lane SRAM reads into ``word_6`` kept +370 ps, the I/Q inputs +129.2 ps
and the frame outputs +77.9 ps. The worst paths were chains of ``FAx1`` full
adders (about 40 ps each) behind an operand register that drives a whole
multiplier column: ``reciprocal`` into the edge-time multipliers (an
``AND2x4`` with 33 loads), the DPD coefficients into ``width_high_10``, and
the slot errors into ``slot_term``.

Synthesis settings
------------------

Four other syntheses of the same sources were placed by the same flow. Only
the one at high effort improved the placed timing:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Estimate
     - Cells
     - Placed WNS
   * - release 2.0's (medium effort, R and L)
     - 302 ps short
     - 48,930
     - -58.3 ps
   * - high effort
     - 196 ps short
     - 49,683
     - -34.0 ps
   * - max effort
     - 187 ps short
     - 48,857
     - -48.8 ps
   * - high effort, four tries
     - 158 ps short
     - 50,370
     - -49.1 ps
   * - medium, SLVT offered first
     - 128 ps short
     - 47,387, 45% SLVT
     - -93.9 ps

The synthesis estimate does not rank the placed results, so the flow takes
high effort (commit 424a21f). On that netlist the worst path ran from lane 3's
gain register ``scale_2[5]`` through an R slew buffer (``BUFx3``, 60 ps)
that the placement's slew repair had put in. The repair now uses L buffers
(commit f1e6739).

Result (commit f1e6739)
-----------------------

72 endpoints fail at placement and two lie beyond 5% of the period::

   unit                      WNS endpoints  failing        TNS  below 5%
   g_lane[3].u_lane        -35.4      1896       22     -309.8         2
   g_lane[0].u_edge        -15.6       504        6      -39.4         0
   g_lane[2].u_edge        -15.3       478        9      -63.0         0
   g_lane[1].u_lane        -13.6      1960       14      -50.9         0
   g_lane[0].u_lane         -6.9      2043       14      -50.6         0
   u_cordic                 -5.8      1066        1       -5.8         0
   g_lane[3].u_edge         -3.9       478        1       -3.9         0
   g_lane[2].u_lane         -2.7      1928        5       -6.9         0
   g_lane[1].u_edge          0.5       474        0        0.0         0
   u_level                   5.5       698        0        0.0         0

.. list-table::
   :header-rows: 1

   * - Path at SS, placed
     - Release 2.0's synthesis
     - Release 3.0 (f1e6739)
   * - decision loop into ``slot_term``, ``slot_sum_1``
     - -58.3, -55.1 ps
     - +5.5, +21.1 ps
   * - decision loop into ``error_1``, ``level_now``, ``partial``
     - -35.6, +19.1, -26.4 ps
     - +12.8, +52.6, +7.2 ps
   * - lane SRAM read into ``word_6``
     - +372.5 ps at worst
     - +371.2 ps at worst
   * - I/Q inputs, frame outputs
     - +129.2, +77.9 ps
     - +86.4, +86.4 ps
   * - worst path between units
     - -50.4 ps (``u_level`` to lane 0)
     - +7.9 ps (``u_level`` to lane 2)
   * - least gate-enable setup at SS
     - +196.0 ps (lane 1)
     - +263.3 ps (capture)

The decision loop meets in its one-cycle form, and the frame's 410 ps and the
I/Q's 330 ps leave the port paths 86 ps. No RTL change was made. The two
endpoints beyond 5% (``scaled_high_3[12]`` at -35.4 ps and one more in lane
3) start at ``scale_2[8]``, an ``SDFHx1`` in L that drives 13.1 fF at a slew
of 170 ps (124 ps from clock to QN). That is a driver for the repair after
the tree to size, not a logic depth, and the placed target is missed there
by 1.5 ps.

The clock tree stage of the same commit brought the taps to 114.1 to 125.7
ps and the region leaves to 276.4 to 287.3 ps, repaired setup at a 30 ps
margin (1,207 buffers inserted, 7,410 cells sized up), took 20,805 cells back
to R, repaired hold with 958 buffers, and ended at +17.7 ps of setup at SS
and +6.5 ps of hold at FF, 59.8% utilization, with 37,481 R, 8,190 L and
10,932 SL cells.
