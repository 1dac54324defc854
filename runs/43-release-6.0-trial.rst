Run 43: release 6.0, trial on the new outline
=============================================

Release 5.0's netlist was placed on release 6.0's outline at 678.1 ps
(``make detail report-units``, then the clock tree and shift clock stages and
``make report-area``) in the main checkout at commits 59b9cf2 to 131c7c6. The
outline is derived from the netlist at the specification's starting
utilization of 54% (floorplan document, Outline).

Netlist
-------

No RTL, model, testbench, constraint or synthesis file differs from release
5.0's commit 905618d, so the synthesis stage was not run again and its netlist
is release 5.0's::

   cells 47043
   registers 6701
   area 9909.620
   cells 7094.8 um2 with scan flops, macros 3451.0 um2

These are the figures of run 38. A clean clone builds the netlist again, and
the continuous integration run of the release commit shows the same line.

Floorplan
---------

::

   die 183.168 x 114.480 um, core 178.848 x 110.160 um, 408 rows, utilization 53.5%
   starting utilization: MET 53.5% of the core, specification 54.0%, allowed 53.0 to 54.0%
   free-area density 0.451, lanes take the east 78.2% (78.2% by this netlist's area)
   pins: 296 placed from release 6.0's table

.. list-table:: Outline against release 5.0's trial
   :header-rows: 1

   * - Figure
     - Release 5.0 (run 38)
     - Release 6.0 (run 43)
   * - die (um)
     - 179.712 x 112.320
     - 183.168 x 114.480
   * - die area (um2)
     - 20,185.3
     - 20,969.1
   * - core (um)
     - 175.392 x 108.000, 400 rows
     - 178.848 x 110.160, 408 rows
   * - starting utilization
     - 55.7%
     - 53.5%
   * - LUT columns (x, um)
     - 43.740 and 110.646
     - 41.202 and 111.132
   * - east part
     - 76.3%
     - 78.2%
   * - legal placement
     - not recorded
     - 55.2% (placer), 54.6% of the core (floorplan check)

The floorplan check passed on the detailed placement, with the new rules for
the planned outline and the SRAM places::

   PASS outline_size: die 183.168 x 114.480 um (20969 um2), core 2.160 2.160 181.008 112.320, ...
   PASS utilization: 54.6% of the core, allowed 53 to 60%
   PASS macro_places: 10 SRAMs at the places of tests/reference/release_6.0_macros.txt
   PASS pin_sides: 296 signal pins on their planned sides
   PASS scan_chains: 6687 flops in 16 chains of {461 461 461 461 461 142 461 461 460 93 461 461 461 461 461 460}

Global placement ended at an overflow of 0.099 at its target density of
0.55. Congestion was not measured here: the route stage's global route of the
first layout gives it. The placement with its regions drawn over it:

.. image:: ../doc/images/placed.png

The lanes fill their quadrants, the front region has room to spare, and the
inner banks leave a corridor of 19.44 um along the centre line.

Placed timing
-------------

.. list-table:: Placed setup at SS by unit (ps)
   :header-rows: 1

   * - Unit
     - Release 5.0 trial (run 38)
     - Release 6.0 trial
   * - ``g_lane[3].u_lane``
     - -9.9
     - -17.4
   * - ``g_lane[1].u_lane``
     - -10.7
     - -14.7
   * - ``g_lane[2].u_lane``
     - -8.3
     - -14.6
   * - ``u_cordic``
     - -8.6
     - -13.1
   * - ``u_level``
     - -9.6
     - -7.3
   * - ``g_lane[0].u_lane``
     - -6.2
     - -5.4
   * - edge slices
     - -2.2 to +4.2
     - -9.5 to +3.3
   * - ``u_phase``
     - +0.3
     - +0.1

No endpoint lies beyond 5% of the period (33.9 ps). Lane 3's worst path is the
stage-9 phase path from ``u_nco.slot_start[49]`` in the level region to
``g_lane[3].u_lane.phase_9[15]`` in the far lane (-17.4 ps, run 38: +12.0 ps),
which the wider quadrants lengthen. Lanes 0 to 2 read +10.9, +0.9 and -6.4 ps
there. Into the decision loop: ``slot_term`` -7.3 ps, ``slot_sum_1`` +7.8 ps,
``level_now`` +84.1 ps. The bank reads keep +288.2 to +324.4 ps, the bank gate
enables +17.0 ps at the least (lane 2's high bank), the I/Q inputs +89.5 ps and
the frame outputs +82.4 ps.

Clock tree and shift clock
--------------------------

The shift clock stage first stopped on the placement check: the ``scan_clk``
port buffer, fixed beside its pin in the top row, overlapped the tap beside it
once widened to ``BUFx6f``. The stage now lets the legalizer move it (commit
131c7c6), and it then passed.

::

   tap lane1: 1 pads, 116.8 ps against 120.0 ps
   tap capture: 1 pads, 118.4 ps against 120.0 ps
   timing after cts:          setup slow -7.1 (2 failing), hold fast +9.4
   timing after shift_clock:  hold fast +10.5

.. list-table:: Standard-cell area (um2)
   :header-rows: 1

   * - Stage
     - Release 5.0 trial (run 38)
     - Release 6.0 trial
   * - synthesis
     - 7,094.8
     - 7,094.8
   * - placed
     - 7,321.0
     - 7,314.3
   * - clock tree
     - 7,462.8
     - 7,434.9
   * - shift clock
     - 7,498.0
     - 7,473.0

Release 5.0's trial ran with an earlier clock tree stage (run 38), so the
clock tree rows compare two flows. The route stage repairs setup again at 18
ps.

Not checked
-----------

The trial was not routed. The grid stage gives four warnings about rails along
the outer edges of the inner banks' halos with no via up over two strap
pitches, one for each inner bank, as release 5.0's grid stage does; their
drop is read in the sign-off run.
