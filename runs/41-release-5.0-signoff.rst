Run 41: release 5.0, sign-off
=============================

``make signoff SIGNOFF_ARGS=--record`` at commit 3872b60 rebuilt release 5.0
from synthesis to GDS with the flow of the attempts (run 40), wrote and read
back the hand-off views, ran the whole sign-off and every own check, and
renewed ``runs/signoff.csv``. The sign-off ended in SIGNOFF FAIL on the area
goal alone::

   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 7465.9 (at most 7231)
   SIGNOFF FAIL piedmont (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

The goal's row was added to ``tb/pending`` after the run had read it, so the
verdict is FAIL and not OPEN. With the row, the area goal is the release's one
open item, and the release bars, which allow none, fail on it.

The slew repair on the global routes cleared the 16 pins of run 39: the
electrical check passed, and the flow's final limit report lists no pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 4.0 (run 34)
     - Release 5.0
   * - standard-cell area (goal)
     - at most 7,231 um2
     - 8,035.1 um2
     - 7,465.9 um2 (-7.1%)
   * - starting utilization at the floorplan stage
     - 54.0%
     - 57.8% (run 36)
     - 55.7%
   * - routed utilization with taps and SRAMs, placed cells
     - reported
     - 61.1%, 55,545
     - 58.1%, 52,333
   * - clk_dp period (goal)
     - at most 678.1 ps
     - 678.1 ps
     - 678.1 ps
   * - setup at SS, hold at FF (sign-off)
     - at least 0 ps
     - +12.5 ps, +11.6 ps
     - +20.2 ps, +3.3 ps
   * - standard-cell power, total at SS (goals)
     - at most 37.33 mW, 68.68 mW
     - 37.322 mW, 68.671 mW
     - 36.484 mW, 67.832 mW
   * - static drop, ideal feed (goal) and through vias
     - at most 1.25%
     - 0.839%, 0.965%
     - 0.835% (5.26 mV), 0.953% (6.00 mV)
   * - decision loop: ``slot_term``, ``slot_sum_1``, ``level_now``
     - at least 0 ps
     - +23.2, +24.3, +68.9 ps (run 32)
     - +24.8, +25.9, +92.4 ps
   * - worst gate enable, setup at SS and hold at FF, functional mode
     - at least 0 ps
     - +62.9 ps, +44.9 ps
     - +51.5 ps (lane 1's high bank), +45.4 ps (clk_obs)
   * - clk_dp insertion at SS, func and shift
     - at most 340 ps
     - 288.0 ps, 312.1 ps
     - 291.9 ps, 316.0 ps
   * - skew at SS and FF
     - at most 80 ps
     - 21.7 ps, 18.5 ps
     - 24.3 ps, 18.7 ps
   * - taps from the plan, port registers from their mean at SS and FF
     - 30 ps, 15 ps
     - 4.4 ps, 6.3 and 5.4 ps
     - 4.1 ps, 3.0 and 3.3 ps
   * - SLVT share, idle over full load
     - at most 28%, 15%
     - 18.6%, 5.0%
     - 26.2%, 5.6%
   * - hand-off read-back
     - within 1 ps
     - 68 of 68
     - 68 of 68
   * - wire
     - reported
     - 285,073 um
     - 287,142 um

Standard-cell power by class (``make report-power-breakdown``): flops 13.080,
clock 4.200, hold buffers 0.080, repair 2.168, arithmetic 6.404 and logic
10.552 mW, against 13.504, 4.451, 0.372, 2.122, 6.420 and 10.454 mW in run
34. By the project's check the standard cells draw 37.059 mW and the block
68.364 mW, and idle is 2.078 mW (5.6%).

Every own check passed, with the failing cases that ``make signoff`` now
runs: the read-back and its failing case, the clock check and its self-test,
the chain rule on the clock tree stage's and final layouts (6,687 flops in
16 chains), the path report and its failing case, utilization, SLVT, scan
shift, four-state, the power limits, the own checks' bad inputs, the
abstract's 298 pins and the supply metal on all 40 layers against release
4.0's table, the drop through vias, the hand-off ports in both timers with
their failing cases, and the power at 1228.8 MHz (30.901 mW).

An OpenSTA top reads 3,406 gates with joined inputs, in shift mode 3.8 ps and
in functional mode 0.3 ps more optimistic than the block's figures (5,571.8
against 5,575.6 ps, 17.7 against 18.0 ps).

Hold at FF by the sign-off is +3.3 ps, where release 4.0 read +11.6 ps. The
worst hold path runs in shift mode from ``scan_in[6]`` to the scan input of
``u_dp_regs.lut_wdata[25]``, which the restitch made chain 6's first flop; the
flow's reports time the functional mode, where the worst hold is +8.6 ps at FF
(a scan input in lane 3's edge slice), as the flow's extraction reads.

Three further DRC draws on this GDS (``signoff run signoff/piedmont.toml
--only drc --seed N``, seeds 1 to 3, each with its own ``--out``) passed::

   PASS  drc          3 of 3 items passed, 152 s
   PASS  drc          3 of 3 items passed, 204 s
   PASS  drc          3 of 3 items passed, 291 s
