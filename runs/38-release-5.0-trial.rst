Run 38: release 5.0, trial at 678.1 ps
======================================

Release 5.0's three RTL changes (CORDIC ``y`` widths, shared delay-2 tap
widths, slot and carrier start phase added in the lane) were synthesized and
placed on the frozen outline at 678.1 ps, with the flow measures of run 37's
trial C in the clock tree stage, in a scratch checkout of commit 4c10555 with
the three RTL commits and the flow diff (``make detail``, ``make
report-units``, ``make cts``, ``make report-area``). The same RTL and flow
were committed to main afterwards as commits b4cb650 to 8d9f952, which add
the review's fixes BB3 and BB5 to the flow.

Synthesis
---------

Synthesis gave 47,043 cells, 6,701 of them registers (release 4.0: 49,493
and 6,984), and 7,094.8 um2 with each flop at its scan twin's area::

   cells 7094.8 um2 with scan flops, macros 3451.0 um2
   die 179.712 x 112.320 um, core 175.392 x 108.000 um, 400 rows, utilization 55.7%

The starting utilization is 55.7%, 2.1 points under release 4.0's 57.8% and
1.7 points over the specification's 54%.

Placed timing
-------------

.. list-table:: Placed setup at SS by unit (ps)
   :header-rows: 1

   * - Unit
     - Release 4.0 (run 34's build)
     - Release 5.0 trial
   * - ``g_lane[3].u_lane``
     - -17.2
     - -9.9
   * - ``g_lane[2].u_lane``
     - -13.1
     - -8.3
   * - ``g_lane[1].u_lane``
     - -10.8
     - -10.7
   * - ``g_lane[0].u_lane``
     - -10.4
     - -6.2
   * - ``u_cordic``
     - -9.2
     - -8.6
   * - ``u_level``
     - -2.9
     - -9.6
   * - edge slices
     - -11.0 to -0.1
     - -2.2 to +4.2
   * - ``u_phase``
     - -3.3
     - +0.3

No endpoint lies beyond 5% of the period (33.9 ps). Into the decision loop:
``slot_term`` -8.1 ps, ``slot_sum_1`` +0.2 ps, ``level_now`` +83.2 ps. The
lanes' stage-9 phase paths, which now add the slot phase and carrier start
phase after the route from the level region (review BB2), read +4.3, +0.1,
+12.0 and +12.0 ps in lanes 0 to 3, not worse than each lane's own worst
path, so the sum stays at stage 9. The bank reads keep +305.9 to +329.1 ps,
and the bank gate enables +1.9 ps at the least (lane 2's low bank).

After the clock tree
--------------------

.. list-table:: Standard-cell area (um2)
   :header-rows: 1

   * - Stage
     - Release 4.0 (run 36)
     - Release 5.0 trial
   * - synthesis
     - 7,489.1
     - 7,094.8
   * - placed
     - 7,658.3
     - 7,321.0
   * - clock tree
     - 7,910.1
     - 7,462.8
   * - shift clock
     - 8,009.7
     - 7,498.0

The restitch cut the shift paths between leaves from 2,080 to 426. The clock
tree stage ended at -0.2 ps of setup on one endpoint and +5.7 ps of hold, and
the shift clock stage at +11.5 ps of hold. The routes repair setup again at
18 ps.

Not checked
-----------

The trial was not routed. The trial's flow had neither the restitch's length
check nor the downsizing step's exclusion of the scan enable and scan output
cells, which the committed flow has.
