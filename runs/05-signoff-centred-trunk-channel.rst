Run 05: sign-off after centring the trunk channel
=================================================

The grid script set the M6 stripe offset as if it marked a strap's lower
edge, while the grid places the strap's centre there. The channel that the
M6 straps leave for the clk_dp trunk was therefore centred 0.144 um below the
centre line (y 56.02 against 56.16). The nearest strap was still 2.2 um from
the trunk, so no check failed, but the plan asks for the channel on the
centre line. Commit a4b192f adds half a strap width to the offset
(2.364 to 2.508 um).

``make signoff SIGNOFF_ARGS=--record`` at a4b192f rebuilt the layout from the
grid stage on, wrote the hand-off views, and ran the whole sign-off and the
project's own checks::

   SIGNOFF PASS piedmont: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks: PASS func slow insertion 272.3 ps at g_lane\[3\].u_lane.u_lut.u_ram/clk, limit 350
   clocks: PASS func slow skew 18.9 ps (lane0 253.4 to lane3 272.3), limit 80
   clocks: PASS func slow port registers (132) within 5.6 ps of their mean 258.9, limit 15
   utilization: PASS 56.9% of the core (starting target 54%)
   slvt: PASS 7.3% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6716 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.235 mW is 4.5% of full load 27.670 mW (limit 15%), activity from a gate-level simulation of the netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (02a2fdb)
     - Run 05 (a4b192f)
   * - Setup slack, SS
     - +14.6 ps
     - +20.6 ps
   * - Hold slack, FF
     - +9.7 ps
     - +9.2 ps
   * - IR drop, SS (estimate)
     - 2.32%
     - 2.30%
   * - Placed cells
     - 50,345
     - 50,045
   * - Largest tap error
     - 6.5 ps
     - 5.6 ps
   * - clk_dp skew, SS
     - 23.8 ps
     - 18.9 ps
   * - SLVT share
     - 6.0%
     - 7.3%
   * - Idle over full-load power
     - 4.3%
     - 4.5%

The differences come from the placer, which saw a slightly different grid,
not from the channel itself. Sign-off's DRC again ran on 44 of the 216
windows. The mutant survivors are those of run 04.
