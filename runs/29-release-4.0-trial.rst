Run 29: release 4.0, trial at 678.1 ps
======================================

Release 4.0's sources (the banked LUTs, commit ced3d67) were synthesized and
placed with clk_dp at 678.1 ps on the frozen outline, with the ten macros at
the places of the floorplan document (Macros), and timed at
SS with the clock plan's latencies (``make detail``, ``make report-units``).
Synthesis took 22 s and gave 49,818 cells (release 3.0's sources, the same
way: 49,683). The legal placement holds 55,270 instances at 59% of the core,
and every stage check passed.

Placed setup at SS by unit (``build/piedmont/reports/units.txt``)::

   unit                      WNS endpoints  failing        TNS  below 5%
   g_lane[1].u_lane        -45.5      2035       35     -731.4        10
   g_lane[0].u_lane        -18.8      2121        7      -36.0         0
   g_lane[3].u_lane        -11.6      1972       18      -81.8         0
   g_lane[1].u_edge         -9.3       472        8      -29.8         0
   g_lane[2].u_lane         -8.1      2004       14      -39.1         0
   u_level                  -7.8       698        5      -15.8         0
   u_cordic                 -4.5      1066        8      -19.5         0

Ten endpoints of lane 1 lie beyond 5% of the period (33.9 ps), all in the
level-gain multiplier behind ``scale_2[15]`` into ``scaled_high_3``, the same
weak start register that release 3.0's trial met in lane 3 (run 25). The
decision loop is at -0.2 ps (``slot_sum_1``) and +0.7 ps (``slot_term``).

Named paths, worst setup slack at SS, placed:

.. list-table::
   :header-rows: 1

   * - Path
     - Low bank
     - High bank
   * - bank read into ``word_6``, lanes 0 to 3
     - +309.3 to +324.5 ps
     - +315.6 to +326.2 ps
   * - bank gate enable, lanes 0 to 3
     - -18.8 to +45.5 ps
     - +7.6 to +62.9 ps

The read mux costs the read paths about 50 ps against release 3.0's +370 ps,
and leaves them far from critical. The bank gate enables are not: their worst
paths start at the register bank's LUT write request and address
(``u_dp_regs.lut_write[k]``, ``u_dp_regs.lut_addr[7]``) in the west part and
cross to the lanes through the address mux and the chip enable's AND. This
estimate puts the gates' clock at the leaf budget of 280 ps; hung one level
above the leaves, as the clock plan has it, they are clocked about 40 ps
earlier, so these paths would read about 40 ps worse. The remedy, a
registered LUT write in each lane, is described in the floorplan document
(Clock trunk plan, Bank gates).

Not run here: the clock tree and later stages, and the shift mode.
