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

``make report-power-breakdown POWER_RUN=...`` on the same layout wrote the
tables of the floorplan document's section on power recovery. Its timing
reads the sign-off's extraction of this run (``parasitics/SS.spef``) and
compares each endpoint with the sign-off's own slack (``timing/func/SS`` and
``FF/sta.tsv``)::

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
