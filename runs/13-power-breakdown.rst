Run 13: power breakdown of release 1.1
======================================

Release 1.2 must cut the full-load standard-cell power by 10% (Piedmont-RFPWM
specification, Power), and the plan for it needs release 1.1's power by
class, region and threshold voltage. Run 10's sign-off report is not kept, so
release 1.1 was rebuilt at commit ed27e47 (``make grid``, same scripts as
release 1.1) and judged with ``signoff run signoff/piedmont_grid.toml --only
timing,power,ir``::

   PASS  slack        45 of 45 items passed, 133 s
   PASS  power        6 of 6 items passed, 231 s
   PASS  ir           2 of 2 items passed, 313 s
   figures: power_mw=60.347 period_ns=0.8138 setup_slack_ns=0.041674 hold_slack_ns=0.009712

``power_mw`` is 60.3473 mW as on record for release 1.1, and setup and hold
are run 10's, so the layout is release 1.1's. The figures that the
specification's new power limit rests on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``power_mw``
     - 60.347 mW
   * - ``macro_power_mw``
     - 30.561 mW
   * - ``power_mw - macro_power_mw``
     - 29.786 mW (29.78 mW rounded down; 90% of it is 26.80 mW)
   * - project's power check, full load and idle
     - 30.110 mW and 1.566 mW (5.2%), as in run 10

``make report-power-breakdown POWER_RUN=...`` on the same layout joined the
sign-off's instance power (``power/instances.tsv``) with each cell's class,
floorplan region and worst setup slack. The standard cells draw 29.786 mW, of
which 18.59 mW is internal, 10.56 mW switching and 0.64 mW leakage (the
sign-off's groups: 11.342 mW sequential, 14.300 mW combinational, 4.144 mW
clock). These tables planned release 1.2's power recovery (release history,
Release 1.2):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - flops
     - 6,895
     - 9.744
     - 1.540
     - 0.058
     - 11.342
     - 38.1%
   * - clock network: muxes, trunk, gates and trees
     - 333
     - 1.866
     - 2.212
     - 0.066
     - 4.144
     - 13.9%
   * - hold buffers
     - 2,167
     - 0.189
     - 0.058
     - 0.005
     - 0.251
     - 0.8%
   * - repair and port buffers
     - 2,395
     - 0.176
     - 0.578
     - 0.029
     - 0.783
     - 2.6%
   * - arithmetic (full and half adders, majority, XOR)
     - 10,107
     - 2.613
     - 1.914
     - 0.151
     - 4.678
     - 15.7%
   * - other logic
     - 30,054
     - 4.003
     - 4.257
     - 0.328
     - 8.588
     - 28.8%

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Cells
     - Internal (mW)
     - Total (mW)
     - Of it, flops and clock cells
   * - R
     - 24,523
     - 9.002
     - 11.895
     - 8.311 mW (5,410 cells)
   * - L
     - 20,333
     - 6.137
     - 10.172
     - 3.073 mW (1,513 cells)
   * - SL
     - 7,095
     - 3.452
     - 7.718
     - 4.102 mW (305 clock cells)

By region the four lanes draw 18.7 to 19.3% each, the front end 11.5%, the
level loop 9.1%, the bus 3.2% and the captures 0.2%. Of the 14,492 endpoints
at SS, 4 have under 50 ps of setup slack, 290 have 50 to 75 ps, and 12,475
have 150 ps or more. Taken each after the ones before it, with the cheapest
cell on every candidate, the bounds were 1.894 mW for data cells from L or SL
to R with at least 40 ps of setup slack, 0.425 mW for flops from L to R,
0.164 mW for downsizing, 0.041 mW for removing repair buffers, 0.537 mW for
the clock leaf buffers from SL to L and 0.128 mW for the tree buffers above
them, 3.189 mW in all against the 2.99 mW that the target needed.

The report's timing reads the sign-off's extraction of this run
(``parasitics/SS.spef``) and compares each endpoint with the sign-off's own
slack (``timing/func/SS`` and ``FF/sta.tsv``)::

   own timing against the sign-off's, func mode (ps, own minus sign-off)
   check     endpoints  least                                             most, at  most, sign-off slack under 100
   setup SS      14492  -40.0              +9.3 u_gate.enable_lane[1]$_SDFF_PP1_/D                            +0.1
   hold FF       14453  -23.9  +9.1 g_lane[3].u_lane.width_low_10[1][19]$_DFF_P_/D                            +9.1

With the flow's own extraction (``final.spef``) the ten worst clk_dp
endpoints that the sign-off reports lay between 4.1 ps below and 12.9 ps
above the sign-off's slack, and over all endpoints up to 26.0 ps above it
(design review, W4):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Own timing, sign-off extraction
     - Own timing, own extraction
   * - ``g_lane[1].u_edge.phase_sum_1[15]``
     - +41.7 ps
     - +41.5 ps
     - +54.6 ps
   * - ``u_cordic.z[4][18]``
     - +49.8 ps
     - +49.6 ps
     - +45.7 ps
   * - ``u_obs_capture.sample[19]`` (clk_obs)
     - +711.6 ps
     - +710.6 ps
     - +709.0 ps
   * - ``u_obs_capture.u_ram.u_ram`` (hclk)
     - +316.5 ps
     - +302.5 ps
     - +298.0 ps

The sign-off sets a resistance for each via layer before it extracts, which
the flow's extraction does not, and that is the likely cause of the gap. The
ECO's margins follow from these comparisons.
