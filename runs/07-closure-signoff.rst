Run 07: sign-off after the closure round
========================================

Run 07 is the first whole sign-off of the design as the closure round left
it, at commit ce3e701. Since run 05 the level selector shapes the error of
all four slots to second order at every dwell (specification, Level
selector, and design review rows U1 to U3), every setup repair keeps a 30 ps
margin (run 06), the die is held at the frozen outline, and the testbench,
the own checks and the hand-off views gained the runs and read-backs that
the documents describe.

A clean clone at ce3e701 was built from the RTL to GDS with ``make signoff
SIGNOFF_ARGS="--release --record"``. The sign-off command refused that
pairing at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make target still built the layout and the hand-off views, read the views
back, and ran the clock check, the integration and path reports and the own
checks. ``signoff run signoff/piedmont.toml --record`` then judged the same
build and wrote ``runs/signoff.csv``. The release itself is run 08.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS piedmont: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock check: every limit met
   PASS func slow insertion 270.7 ps at u_tx_capture.u_ram.u_ram/wclk, limit 350
   PASS func slow skew 21.3 ps (bank 249.4 to capture 270.7), limit 80
   PASS func slow port registers (132) within 4.9 ps of their mean 256.8, limit 15
   readback: 68 passed, 0 failed
   readback: every damage found
   paths: PASS every section produced, every gate enable timed with no exception and met
   utilization: PASS 58.4% of the core (starting target 54%)
   slvt: PASS 13.7% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6881 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.565 mW is 5.2% of full load 30.100 mW (limit 15%), activity from a gate-level simulation of the netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (a4b192f)
     - Run 07 (ce3e701)
   * - Setup slack at SS (sign-off)
     - +20.6 ps
     - +41.8 ps
   * - Hold slack at FF (sign-off)
     - +9.2 ps
     - +9.7 ps
   * - IR drop at SS (estimate)
     - 2.30%
     - 2.31% (14.6 mV)
   * - Power at full load, SRAMs included (estimate)
     - 58.0 mW
     - 60.3 mW
   * - Synthesized cells
     - 46,097
     - 48,225
   * - Placed cells (logic cells)
     - 50,045 (45,968)
     - 51,951 (48,039)
   * - Utilization of the core, routed
     - 56.9%
     - 58.4%
   * - Largest tap error against the trunk plan
     - 5.6 ps
     - 4.1 ps (bank)
   * - clk_dp skew, SS and FF
     - 18.9 and 15.7 ps
     - 21.3 and 18.0 ps
   * - SLVT share
     - 7.3%
     - 13.7%
   * - Idle over full-load standard-cell power
     - 4.5%
     - 5.2%
   * - Mutants caught, all and control
     - 90%, 70%
     - 93.3%, 85%
   * - Lines and branches covered
     - 100%, 98.2%
     - 100%, 99.6%
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0

The level unit's 2,300 added cells and the repair margin account for the
higher SLVT share and power. The tree builder kept every tap within 5 ps of
its budget.

Worst paths
-----------

The path report (``make report-paths``, Piedmont-RFPWM own checks, Worst
paths and gate enables) times the final layout with the flow's extraction,
one corner a session. Its worst setup slack at SS is +45.8 ps against
sign-off's +41.8 ps, because sign-off extracts the layout again. Times in ps,
distance in um; wire is the net delay within the data path.

Setup at SS, functional mode:

.. list-table::
   :header-rows: 1

   * - Slack
     - Data
     - Wire
     - Distance
     - Start
     - End
   * - 45.8
     - 702.9
     - 1.7
     - 12.2
     - ``u_cordic.turn[3][0]``
     - ``u_cordic.z[4][18]``
   * - 45.9
     - 704.5
     - 3.5
     - 15.1
     - ``g_lane[1].u_lane.history[2][2][2]``
     - ``g_lane[1].u_lane.width_low_10[3][14]``
   * - 46.5
     - 702.0
     - 3.5
     - 14.6
     - ``g_lane[1].u_lane.history[2][2][2]``
     - ``g_lane[1].u_lane.width_low_10[3][15]``
   * - 47.7
     - 702.4
     - 4.3
     - 24.1
     - ``g_lane[1].u_lane.phase_coefficient[2][0]``
     - ``g_lane[1].u_lane.phase_high_10[2][20]``
   * - 47.7
     - 696.2
     - 2.3
     - 11.4
     - ``g_lane[3].u_lane.fraction_6[3]``
     - ``g_lane[3].u_lane.phase_step_7[4]``
   * - 47.7
     - 702.7
     - 1.8
     - 11.9
     - ``u_cordic.turn[3][0]``
     - ``u_cordic.z[4][19]``
   * - 49.1
     - 707.8
     - 4.9
     - 12.6
     - ``u_cordic.fold_q[9]``
     - ``u_cordic.x[1][14]``
   * - 49.2
     - 695.5
     - 2.2
     - 21.7
     - ``u_phase.step[1]``
     - ``u_phase.slot_phase[31]``
   * - 49.6
     - 698.5
     - 3.9
     - 20.0
     - ``g_lane[0].u_lane.phase_coefficient[3][1]``
     - ``g_lane[0].u_lane.phase_high_10[3][16]``
   * - 50.0
     - 699.6
     - 4.0
     - 23.6
     - ``g_lane[1].u_lane.phase_coefficient[2][0]``
     - ``g_lane[1].u_lane.phase_high_10[2][14]``

Hold at FF is the same in both modes, because the worst hold paths are the
scan links between neighbouring flops (``SI`` pins), which both modes time:

.. list-table::
   :header-rows: 1

   * - Slack
     - Data
     - Wire
     - Start
     - End
   * - 9.9
     - 30.1
     - 0.1
     - ``g_lane[2].u_lane.corr[0]``
     - ``g_lane[2].u_lane.corr[3]/SI``
   * - 10.3
     - 29.3
     - 0.1
     - ``g_lane[3].u_lane.width[1]``
     - ``g_lane[3].u_lane.phase_11[3]/SI``
   * - 10.7
     - 30.6
     - 0.1
     - ``u_phase.slot_phase[49]``
     - ``u_phase.slot_phase[52]/SI``
   * - 10.8
     - 29.8
     - 0.1
     - ``u_level.env_in[1]``
     - ``u_level.env_in[2]/SI``
   * - 10.9
     - 32.5
     - 0.2
     - ``u_cordic.y[5][0]``
     - ``u_cordic.x[5][13]/SI``
   * - 11.0
     - 31.6
     - 0.1
     - ``g_lane[1].u_edge.fall_code[9]``
     - ``g_lane[1].u_edge.fall_high_3[21]/SI``
   * - 11.1
     - 30.7
     - 0.1
     - ``u_cordic.z[2][1]``
     - ``u_cordic.turn[2][1]/SI``
   * - 11.2
     - 30.4
     - 0.1
     - ``g_lane[2].u_lane.fb_1[2]``
     - ``g_lane[2].u_lane.residual_2[4]/SI``
   * - 11.2
     - 30.5
     - 0.1
     - ``u_cordic.turn[2][1]``
     - ``u_cordic.turn[2][0]/SI``
   * - 11.9
     - 30.8
     - 0.1
     - ``u_cordic.z[7][2]``
     - ``u_cordic.turn[6][1]/SI``

Setup in shift mode has more than 5.7 ns of slack at SS. Its worst paths run
from ``ahb_haddr[3]`` to the capture SRAMs' read enables (+5728.8 ps, 940 ps
of data, of which 518 ps are port buffers) and from ``scan_en`` to the scan
enables of the front end (+5889.0 ps, 47 ps of wire over 217 um).

Gate enables
------------

No exception covers a gate enable in either mode, and every enable meets
setup and hold at both corners. The least slack of each gate, in ps:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup SS, func
     - Hold FF, func
     - Setup SS, shift
     - Hold FF, shift
   * - ``u_gate.u_gate_front``
     - 491.8
     - 106.8
     - 9402.5
     - 106.7
   * - ``u_gate.u_gate_level``
     - 503.1
     - 102.5
     - 9414.0
     - 102.4
   * - ``u_gate.u_gate_lane0``
     - 498.1
     - 106.8
     - 9408.8
     - 106.7
   * - ``u_gate.u_gate_lane1``
     - 387.7
     - 155.4
     - 9298.9
     - 155.0
   * - ``u_gate.u_gate_lane2``
     - 500.4
     - 105.8
     - 9411.1
     - 105.7
   * - ``u_gate.u_gate_lane3``
     - 374.6
     - 159.9
     - 9285.8
     - 159.5
   * - ``u_gate.u_gate_capture``
     - 443.8
     - 128.2
     - 9354.7
     - 127.8
   * - ``u_dp_regs.u_gate_bank``
     - 495.1
     - 107.5
     - 9405.7
     - 107.3
   * - ``u_obs_capture.u_gate_obs`` (clk_obs)
     - 1793.4
     - 50.1
     - 9519.0
     - 49.5
   * - ``u_ahb.u_gate_store`` (hclk)
     - 2240.8
     - 45.1
     - 9515.8
     - 44.9

The enables launch from leaf flops on the ungated trunk and arrive at gates
near the taps, so each enable loses about 140 ps of insertion delay and still
keeps more than 370 ps at SS.

What limits setup
-----------------

Setup is limited by logic inside one unit: the CORDIC's micro-rotations, the
lanes' predistortion and phase multipliers and the phase interpolator. The
ten worst paths are 11 to 24 um long and spend at most 4.9 ps, 0.7% of their
data delay, in wires. The path from the carrier NCO in the level column to
the east edge slices, which led at placement before run 05, has +55.4 ps
(``u_nco`` to ``g_lane[1].u_edge``) and is the worst path between two units.
No floorplan-made path leads, so no floorplan change was tried. The slack
that remains is what the repairs leave above their 30 ps margin.

Not checked
-----------

Sign-off's DRC ran on 44 of the die's 216 windows, as the command draws them.
The SRAMs are black boxes in DRC and LVS, and every figure that rests on
their typical-only views (IR drop, power with the SRAMs, paths through them)
is an estimate. Mutants 14, 25, 93, 94 and 109 of this draw survive (the
numbers moved by one from runs 04 and 05 for 24 and 108). The first three
gate-enable mutants are caught by the gated-clock check, and the remaining
two need a bus sequence outside AHB-Lite (Piedmont-RFPWM own checks, Mutants
that the ports cannot show).
