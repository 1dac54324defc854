Run 44: release 6.0, first layout and sign-off
==============================================

``make gds handoff`` at commit 3512fcc routed release 6.0's first layout from
run 43's shift clock stage, wrote the hand-off views and read them back (68
passed). ``make signoff SIGNOFF_ARGS=--record``, started on the same commit,
then ran the whole sign-off and every own check, and renewed
``runs/signoff.csv``. The picture script was committed while it ran (commit
e4c8318), and no check reads it. The
sign-off passed on the first layout::

   PASS  goals        8 of 8 items passed, 0 s
   figures: ... die_area_um2=20969 core_area_um2=19702 cell_area_um2=7491.1 wire_length_um=2.8621e+05
            power_mw=67.624 period_ns=0.6781 setup_slack_ns=0.013692 hold_slack_ns=0.01004 std_cell_power_mw=36.275
   SIGNOFF PASS piedmont: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Global routing left no overflow (the tightest 2.3 um square at 102% of what
detailed routing can fill, none of the die above 100%, 13.8% of the resources
used), and the router ended with no violation. Setup after the global-route
repair read +13.9 ps by the flow's estimate.

One own check failed. The hand-off self-test reads the shift-mode views back
against the final report with joined inputs switching together and expects a
failure, as release 4.0's views gave one (5.28 ps, run 34). On this layout the
two ways of timing lie 0.3 ps apart (5,721.5 against 5,721.7 ps), so the read
passed and the self-test stopped before its last three damaged views. Commit
e991d5a makes the self-test fail a copy of the final report whose setup is
moved by 2 ps, and only prints the joined-inputs comparison. ``make
handoff-selftest`` then found every damage on run 44's views::

   readback: FAIL shift slow setup 5721.80 ps at register and macro endpoints (5721.80 ps with the ports), final report 5723.5 ps, 1.70 ps apart
   readback: every damage found

Every other own check passed with its failing case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 5.0 (run 41)
     - Release 6.0
   * - die, core
     - at most 20,970 um2
     - 179.712 x 112.320 um, 175.392 x 108.000 um
     - 183.168 x 114.480 um (20,969.1 um2), 178.848 x 110.160 um
   * - starting utilization at the floorplan stage
     - 53.0 to 54.0%
     - 55.7% (run 38)
     - 53.5% (run 43)
   * - routed utilization with taps and SRAMs, placed cells
     - reported
     - 58.1%, 52,333
     - 56.0%, 52,494
   * - standard-cell area (goal)
     - at most 7,500 um2
     - 7,465.9 um2
     - 7,491.1 um2
   * - clk_dp period (goal)
     - at most 678.1 ps
     - 678.1 ps
     - 678.1 ps
   * - setup at SS, hold at FF (sign-off), both modes
     - at least 0 ps
     - +20.2 ps, +3.3 ps
     - +13.7 ps, +10.0 ps
   * - standard-cell power, total at SS (goals)
     - at most 37.33 mW, 68.68 mW
     - 36.484 mW, 67.832 mW
     - 36.275 mW, 67.624 mW
   * - static drop, ideal feed (goal), VDD and VSS
     - at most 1.25%
     - 0.835%
     - 0.793% (4.99 mV), 0.730% (4.60 mV)
   * - static drop through vias, VDD and VSS
     - at most 1.25%
     - 0.953% (6.00 mV)
     - 0.909% (5.73 mV), 0.894% (5.63 mV)
   * - decision loop: ``slot_term``, ``slot_sum_1``, ``level_now``
     - at least 0 ps
     - +24.8, +25.9, +92.4 ps
     - +23.3, +24.5, +43.8 ps
   * - worst gate enable, setup at SS and hold at FF, both modes
     - at least 0 ps
     - +51.5 ps, +45.4 ps
     - +56.3 ps (lane 1's high bank), +47.7 ps (clk_obs gate)
   * - clk_dp insertion at SS, func and shift
     - at most 340 ps
     - 291.9 ps, 316.0 ps
     - 303.4 ps, 328.8 ps
   * - skew at SS and FF
     - at most 80 ps
     - 24.3 ps, 18.7 ps
     - 38.5 ps, 35.0 ps
   * - taps from the plan, port registers from their mean at SS and FF
     - 30 ps, 15 ps
     - 4.1 ps, 3.0 and 3.3 ps
     - 4.9 ps, 7.6 and 9.4 ps
   * - SLVT share, idle over full load
     - at most 28%, 15%
     - 26.2%, 5.6%
     - 26.2%, 5.6%
   * - hand-off read-back
     - within 1 ps
     - 68 of 68
     - 68 of 68
   * - wire
     - reported
     - 287,142 um
     - 286,209 um

Setup is worst on lane 1's stage-9 phase path (``u_phase.slot_phase[17]``
into ``g_lane[1].u_lane.phase_9[15]``, +13.7 ps), the path that design
review rows BB2 and CC2 follow. Hold at FF is worst on the scan path between
two ``u_level.slot_term`` flops (+10.0 ps in both modes), so no scan input
reads under +10.0 ps. Release 5.0's worst hold, +3.3 ps from ``scan_in[6]``
into the first flop that the restitch gave chain 6, is gone. The chains hold
6,687 flops in 16 chains on the clock tree stage's and the final layout.

Lane 0's leaves came latest: their mean is 8.6 ps over the leaf aim and
``g_lane[0].u_lane.word_6[10]`` sets the insertion (303.4 ps at SS in
functional mode, 328.8 ps in shift mode, 11.2 ps under the limit). Skew rose
to 38.5 ps, within the limit of 80 ps.

.. list-table:: Standard-cell area by class (um2, make report-area)
   :header-rows: 1

   * - Class
     - Synthesis
     - Shift clock
     - Final
   * - flops
     - 2,451.6
     - 2,444.4
     - 2,444.1
   * - arithmetic and logic
     - 4,638.3
     - 4,489.6
     - 4,488.9
   * - placement buffers and repair
     - 0.0
     - 399.7
     - 402.3
   * - hold buffers
     - 0.0
     - 69.1
     - 85.6
   * - clock gates and clock tree
     - 5.0
     - 70.2
     - 70.2
   * - total
     - 7,094.8
     - 7,473.0
     - 7,491.1

The area goal holds with 8.9 um2 to spare. Standard-cell power by class
(``make report-power-breakdown``): flops 12.871, clock 4.185, hold buffers
0.082, repair 2.201, arithmetic 6.425 and logic 10.512 mW. By the project's
check the standard cells draw 36.869 mW and the block 68.174 mW (with the
SRAMs' 19.305 mW by Liberty and 12.0 mW stated), idle is 2.072 mW (5.6%), and
at 1228.8 MHz the standard cells draw 30.745 mW.

The drop through vias is worst at lane 2's low bank for VDD (5.73 mV) and
lane 1's high bank for VSS (5.63 mV). With the ideal feed no VSS point
exceeds 4.60 mV, so the four rail stretches without a via up (design review,
CC11) hold no worse point than run 41's 5.06 mV.

Three further DRC draws on this GDS (``signoff run signoff/piedmont.toml
--only drc --seed N``, seeds 1 to 3, each with its own ``--out``) passed::

   PASS  drc          3 of 3 items passed, 147 s
   PASS  drc          3 of 3 items passed, 145 s
   PASS  drc          3 of 3 items passed, 166 s

Not checked
-----------

The scan inputs' own hold was not reported path by path: an OpenSTA query from
the ports did not end within ten minutes, as with other queries from ports
whose input delay names a reference pin. The bound above comes from the
sign-off's worst hold over all paths.
