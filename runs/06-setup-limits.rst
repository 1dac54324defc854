Run 06: what limits setup on the routed layout
==============================================

Run 05 signed off with +20.6 ps of setup slack at SS. At the first placement
(run 02) the worst path ran from the carrier NCO in the level column to the
east edge slices with about 150 ps of wire, so the question was whether a
floorplan-made path still leads. This run read the final layout of run 05 with
the new path report (``make report-paths`` at commit 90561ef), ran sign-off's
slack group on the same layout (``signoff run signoff/piedmont.toml --only
slack``), and timed its legal placement with ``make report-paths
PATHS_STAGE=detail_place PATHS_MODES=func``.

What leads
----------

No path that the floorplan makes leads. The ten worst setup paths of the
report all stay within one unit: the code multiply of lane 1's edge slice,
the predistortion multipliers of lanes 1 to 3 and the level loop. They are 11
to 27 um long, and their wire is 2.9 to 9.0 ps, at most 1.2% of a data path
of 723 to 746 ps. Their clock term is 6 to 13 ps::

           slack   clock    data    wire  share buffers distance  start / end
       1    13.8     7.2   736.5     4.5   0.6%    70.9     18.1  g_lane[1].u_edge.rise_distance_2[5]$_DFF_P_/CLK
                                                                  g_lane[1].u_edge.rise_high_3[22]$_DFF_P_/D
       3    15.8     6.1   733.0     3.7   0.5%     0.0     15.7  g_lane[3].u_lane.history[1][1][11]$_SDFF_PP0_/CLK
                                                                  g_lane[3].u_lane.phase_high_10[2][19]$_DFF_P_/D

The buffers on the first path are an inverter that repair put on a net of
fanout 11 (61.7 ps) and one from a rebuilt cone (9.3 ps), not repeaters on a
long wire. The paths from the NCO to the edge slices of lanes 0 and 3 have
+52.8 and +55.4 ps, and those of lanes 1 and 2 are not among the ten worst
pairs of units, because each edge slice's first register stage
(``phase_sum_1``) is placed between the level column and its lane. The
picture of the legal placement (``flow/picture.tcl``) and the placed density
map (``flow/report_placed.tcl``) show every unit packed in its region, most
10 um bins at 40 to 59%, and no empty band that a path has to cross. The
worst path between two units is also the worst path of sign-off::

     units                                  slack   clock    data    wire  share buffers distance  start / end
     u_dp_regs to u_level                    22.9    29.9   711.4     7.3   1.0%    14.3      9.4  u_dp_regs.dwell_min[3]$_SDFFE_PP0P_/CLK
                                                                                                   u_level.error_1[0]$_SDFFE_PP0P_/D

   setup/func/SS 0.02063 ns (at least 0), u_dp_regs.dwell_min[3]$_SDFFE_PP0P_/QN to u_level.error_1[0]$_SDFFE_PP0P_/D

It is 9.4 um long. What it loses is clock: the register bank's tree and the
level region's tree part at the root, so only the trunk's pessimism is
removed, and 29.9 ps of clock term comes off the path against about 7 ps
within a region. Sign-off's own extraction gives it 2.3 ps less, and the lane
1 path 8.3 ps more, than the flow's, which is why the two rank the paths
differently.

Why the slack stops near +20 ps
-------------------------------

The slack is set by the flow's setup repair, not by the paths. Before detailed
routing the repair sizes every cell together, for slack and for area, on
paths that meet too, so it spends what it finds above its aim (0 ps, plus
under 1% of the period for the wires to come) on area and leakage:

.. list-table::
   :header-rows: 1

   * - Stage report (run 05 build)
     - Setup WNS at SS (ps)
     - Cells the setup repair changed
   * - legal placement, ideal clocks at the plan
     - +2.4
     -
   * - clock tree, before repair
     - -4.4
     -
   * - clock tree, after repair
     - +15.2
     - 6,487 (595 up, 156 down, 5,736 threshold swaps)
   * - global routes, before repair
     - +6.5
     -
   * - global routes, after repair
     - +9.9
     - 19,741 (1,755 up, 1,383 down, 16,603 threshold swaps)
   * - final, flow's extraction
     - +13.8
     - none (no failing end)
   * - sign-off
     - +20.6
     -

The sign-off path shows it. At the legal placement, with the level loop in
SLVT, ``report_checks`` from ``u_dp_regs.dwell_min[3]`` to
``u_level.error_1[0]``, in a session loaded as the path report loads that
stage, gave +176.8 ps with 581.6 ps of data. The clock tree stage's repair
made those cells LVT, and the same command on that stage's estimate gave
+35.3 ps; +22.9 ps remained at the end.

Trials
------

Two trials ran the stages after the legal placement of run 05 in build folders
of their own, with the scripts of commit 90561ef except for
``-setup_margin 30`` on ``repair_timing -setup``. 30 ps is about the clock
term that a path between two regions loses to the tree.

In trial A the margin was given only to the clock tree stage (``flow/cts.tcl``).
That stage ended at +43.6 ps and the global routes at +42.0 ps, but the
repair on the global routes then resized 4,051 cells (876 down, 3,131
threshold swaps) and left +10.1 ps. The final layout had +13.9 ps, as run 05.

In trial B the margin was given to all three setup repairs (``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/eco.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Trial B
   * - Setup WNS at SS, path report
     - +13.8 ps
     - +45.6 ps
   * - Setup WNS at SS, sign-off
     - +20.6 ps
     - +50.8 ps
   * - Hold WNS at FF, sign-off (func, shift)
     - +9.8, +9.2 ps
     - +10.0, +10.0 ps
   * - Worst path between units (report)
     - +22.9 ps
     - +64.7 ps
   * - Least enable slack, setup SS and hold FF
     - 352.1, 43.9 ps
     - 362.2, 43.2 ps
   * - SLVT share
     - 7.3%
     - 9.3%
   * - Idle over full-load standard-cell power at SS
     - 4.5% (1.235 of 27.670 mW)
     - 4.8% (1.341 of 28.090 mW)
   * - Standard-cell area, utilization
     - 7,323 um2, 56.9%
     - 7,322 um2, 56.9%
   * - Router violations
     - 0
     - 0

The worst path of trial B is again a lane multiplier
(``g_lane[2].u_lane.scale_2[11]`` to ``scaled_high_3[21]``, 702.4 ps of data,
2.6 ps of wire, 9.5 um).

Decision
--------

No floorplan or placement change was made, and none was tried at placement:
the leading paths are short, and a placement change cannot keep slack that
the later repairs give back.

The margin of trial B was then taken into the three stage scripts, so that
the block keeps about 50 ps of setup slack at SS for the chip's flat timing
and for the level loop's redesign, which changes the loop's paths. It spends
two points of SLVT share and 0.3 points of the idle power ratio, both far
inside their limits. The whole layout, the clock check, IR drop and DRC are
judged again by the next ``make signoff``.

Not checked
-----------

Trial B ran only sign-off's slack group, the path report and the project's
SLVT, utilization and power checks (``make check-power`` with ``BUILD`` set to
the trial's folder). Its clock latencies, IR drop, DRC, equivalence and the
rest of sign-off were not run. The flow's extraction and sign-off's differ
by up to 8.3 ps on one path, so the report's figures are not sign-off's.
