Run 46: release 6.1, the bus reset fix resynthesized
===================================================

The slave's response had to follow ``hresetn`` from its fall (Piedmont-RFPWM
interface, AHB-Lite slave). To judge a new layout against an ECO, release
6.0's sources at commit f7d0e99 were built to the final layout with ``make
eco`` in a scratch checkout, with the change of ``eco/bus_reset_rtl.patch``
applied to ``rtl/`` and that of ``eco/bus_reset_sdc.patch`` to the functional
constraints. Nothing of this run is kept.

The change adds two gates to the slave, yet synthesis came out different in
every unit:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area with the SRAMs
     - clk_dp period missed by the synthesis estimate
   * - release 6.0
     - 47,043
     - 6,701
     - 9,909.6 um2
     - 245 ps
   * - this run
     - 45,473
     - 6,701
     - 9,777.7 um2
     - 268 ps

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 6.0 cells
     - This run
   * - lane 0, 1, 2, 3
     - 7,538, 7,341, 7,142, 6,907
     - 7,211, 7,083, 6,859, 6,654
   * - level, CORDIC
     - 3,037, 3,513
     - 2,905, 3,415
   * - AHB slave
     - 570
     - 572

On release 6.0's outline the smaller netlist starts below the plan's band::

   starting utilization: OUT 52.9% of the core, specification 54.0%, allowed 53.0 to 54.0%

The layout itself closed, with more area to spare than release 6.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 6.0 (run 44)
     - This run
   * - starting utilization
     - 53.5%
     - 52.9%
   * - standard-cell area, final
     - 7,491.1 um2
     - 7,456.0 um2
   * - setup at SS, hold at FF, final extraction
     - +17.4 ps, +10.1 ps
     - +14.3 ps, +8.6 ps

The decision: the locked outline goal is stated for the frozen netlist, and
this netlist fills that outline below the starting utilization that release
6.0 was planned and reviewed at, while none of its lanes kept its cells. The
fix therefore goes in as a functional ECO on release 6.0's routed database,
which keeps every cell, wire, pin and figure of that layout (run 47). Not
run here: the sign-off and the own checks.
