Run 02: first placement on the designed floorplan
=================================================

The first placements judged how the floorplan and the placement script hold
timing, before any clock tree. They ran on the netlist synthesized from the
RTL as it stood when the layout scripts landed (commits c78ceff to d81cb38),
at SS with ideal clocks, taps at 120 ps and leaves at 260 ps, 4 threads.

.. list-table::
   :header-rows: 1

   * - Placement
     - clk_dp WNS (ps)
     - clk_dp TNS (ps)
     - Failing endpoints
     - Densest 10 um bin
   * - one global placement pass, target density 0.60
     - -215.6
     - -22,198
     - 461
     - 68%
   * - two passes (regions, then timing-driven), density 0.55
     - -79.5
     - -382
     - 22
     - 60%
   * - the same, with placement blockages over the SRAM halos
     - +13.4
     - 0
     - 0
     - 60%

In the first run the failing paths were the high-fanout select nets of the
lanes' multipliers, which one pass left unsized and spread over a 68% bin.
The second pass, timing-driven within the regions the first pass set up,
sized them. The remaining 22 endpoints were cells that the placer had pushed
into the SRAM halos and that legalization then moved far away, so the halos
got placement blockages.

On the project's netlist of 46,977 cells the same flow then placed 48,629
cells at 54.7% utilization, with these figures at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - clk_dp
     - +30.6 / 0
     - +12.6 / 0
   * - clk_obs
     - +1061 / 0
     - +9.7 / 0
   * - hclk
     - +116.7 / 0
     - -4.8 / -8.8 (2 endpoints)

The worst clk_dp path ran from the NCO in the level column to the east edge
slices, with about 150 ps of wire. The hold misses were left to the repair
after the clock tree. The density map showed the north-east and south-east
corners and the north row of the lanes nearly empty (0 to 9%).
