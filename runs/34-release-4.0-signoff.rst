Run 34: sign-off of release 4.0 with the corrected limits, and the read-back's joined inputs
==========================================================================================

The locked limits now state the power of each 128x64 macro type (1.2 mW for
``fakeregfile_128x64`` and for ``fakeram7_128x64``) and nothing for the
256x64 macro, which release 4.0's layout does not hold. They were copied into
``signoff/`` (``signoff lock``: LOCK PASS), and the six pending rows that the
256x64 entry had caused were removed (commit 1e92b75). No RTL, constraint or
layout script changed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit 486879d. The new checkout
had given ``scripts/check_stage.tcl`` a newer date than the stage databases,
so make rebuilt every layout stage from synthesis on (commit e1e8e90 now
follows that script by content). The rebuilt ``final.def`` is byte for byte
run 32's (MD5 3e876639adee8b251bc523ca4ec6abc1), and so is ``final.spef``.
The stages read +17.7 ps of setup at SS and +11.7 ps of hold at FF, as in
runs 31 to 33::

   PASS  slack        45 of 45 items passed, 116 s
   PASS  routing      5 of 5 items passed, 204 s
   PASS  power        6 of 6 items passed, 331 s
   PASS  gatesim      24 of 24 items passed, 351 s
   PASS  drc          3 of 3 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 367 s
   PASS  ir           2 of 2 items passed, 395 s
   PASS  clocks       16 of 16 items passed, 410 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 40 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piedmont: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals::

   period_ns pass 0.6781 (at most 0.6781)
   ir_drop_pct pass 0.83921 (at most 1.25)
   std_cell_power_mw pass 37.322 (at most 37.46)
   power_mw pass 68.671 (at most 70.23)

The drop through vias (``signoff run signoff/piedmont_grid_vias.toml --only
ir``, from ``make ir-top-vias``)::

   PASS  ir           2 of 2 items passed, 277 s
   drop/VDD 0.96492 % (at most 2.5), 6.08 mV at g_lane[2].u_lane.u_lut.u_ram_low (52.1, 12.96)
   drop/VSS 0.9127 % (at most 2.5), 5.75 mV at u_clk_rst.u_mux_dp.u_cell (177.174, 56.16)

Every timing, clock, area and test figure is run 32's, since the layout,
netlist and testbench are the same: setup +12.5 ps at SS (shift +5,693 ps),
hold +11.6 ps at FF, 55,545 cells, 285,073 um of wire, mutants 96.7% and
90%, coverage 100% and 99.6%, 16 chains of 6,970 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 27)
     - Release 4.0 (run 34)
   * - Standard-cell power at full load (sign-off)
     - 37.009 mW
     - 37.322 mW (goal 37.46)
   * - Total with the SRAMs (sign-off)
     - 70.232 mW
     - 68.671 mW (goal 70.23); SRAMs 31.349 mW, of it 12.0 mW stated
   * - Internal, switching, leakage with the SRAMs (sign-off)
     - 40.991, 13.329, 1.513 mW
     - 41.078, 13.537, 2.056 mW
   * - Flops, clock network, hold buffers, repair buffers (sign-off,
       ``make report-power-breakdown``)
     - 13.757, 4.581, 0.357, 1.769 mW
     - 13.504, 4.451, 0.372, 2.122 mW
   * - Arithmetic and other logic (sign-off)
     - 6.212, 10.333 mW
     - 6.420, 10.454 mW
   * - R, L and SL cells and their power (sign-off)
     - 35,311, 9,785, 9,534 cells; 17.837, 11.706, 7.466 mW
     - 36,008, 9,182, 10,355 cells; 18.763, 10.801, 7.759 mW
   * - Each LUT bank by Liberty (sign-off's power report)
     - one 256x64 macro a lane
     - low banks 2.320 to 2.332 mW, high banks 1.905 to 1.912 mW, plus
       1.2 mW stated each
   * - Each capture SRAM by Liberty (sign-off's power report)
     - 1.205 mW
     - 1.205 mW, plus 1.2 mW stated each
   * - Clocked share of each bank's cycles (project's check, workload)
     - none
     - low banks 54.5%, high banks 44.9%
   * - Standard-cell power at full load (project's check)
     - 37.583 mW, 0.574 mW over the sign-off
     - 37.932 mW, 0.610 mW over the sign-off (own limit 37.97 mW)
   * - Total with the SRAMs (project's check)
     - 70.761 mW
     - 69.237 mW (own limit 70.76 mW)
   * - Idle (project's check)
     - 1.861 mW, 5.0%
     - 1.907 mW, 5.0%
   * - The same layout at 1228.8 MHz (``make report-power-1228``)
     - 31.317 mW, idle 5.7%
     - 31.612 mW, idle 5.8%
   * - Static drop, ideal feed, VDD and VSS (sign-off)
     - 5.42 mV and 5.49 mV (0.872%), VSS worst at the clk_dp root buffer
     - 5.29 mV (0.839%) at lane 1's low bank, 5.13 mV (0.814%) at the
       clk_dp mux
   * - Static drop through vias, VDD and VSS (sign-off)
     - 6.01 mV and 6.10 mV (0.968%)
     - 6.08 mV (0.965%) at lane 2's low bank, 5.75 mV (0.913%) at the
       clk_dp mux
   * - Static drop by the retired own check, ideal and through vias
     - 0.849%, 1.051%
     - 1.004%, 1.113% (run 32)

Standard-cell power rises 0.31 mW over release 3.0 by the sign-off and
0.35 mW by the project's check, which reads 0.61 mW higher than the
sign-off on this layout (0.57 mW on release 3.0's). The total falls 1.56 mW:
the banks' Liberty power rises, and the stated power falls from 14.4 to
12.0 mW. The drop falls a little under release 3.0's in both feeds. The worst
VDD spot is a low bank's pin area, where the own check had read 1.11%: the
sign-off reads 0.97% there through vias. The own check's calibration on
release 3.0 had found it pessimistic at the SRAMs by about 0.5 mV.

Drop maps
---------

``make report-ir-layers``, ``make ir-maps`` and ``make ir-top-vias`` ran on
the sign-off's drop files::

   VDD worst at 119.01,75.98 (M4): 5.56 mV: M4 1.21 M5 0.15 M6 1.72 M7 1.44 V4 0.13 V5 0.75 V6 0.14
   VSS worst at 177.21,56.16 (M1): 4.37 mV: M1 0.34 M2 0.07 M5 0.39 M6 0.79 M7 0.79 V1 1.01 V2 0.09 V3 0.14 V4 0.09 V5 0.57 V6 0.09
   ir layers: PASS
   ir map: VDD worst 5.29 mV at 119.01, 75.60
   ir map: VSS worst 5.13 mV at 177.17, 56.16

and through the top's vias::

   VDD worst at 52.10,13.34 (M4): 6.31 mV: M4 0.95 M5 0.23 M6 2.22 M7 2.00 V4 0.12 V5 0.65 V6 0.11
   VSS worst at 177.21,56.16 (M1): 4.95 mV: M1 0.34 M2 0.07 M5 0.50 M6 0.88 M7 1.12 V1 1.01 V2 0.09 V3 0.14 V4 0.09 V5 0.61 V6 0.10
   ir map: VDD worst 6.08 mV at 52.10, 12.96

The maps are committed as ``doc/images/ir_4.0_VDD.png``,
``ir_4.0_VSS.png`` (ideal feed) and ``ir_4.0_vias_VDD.png``. The worst
spots lie on M4 at the banks' pin side, and on the M1 rail at the clk_dp
mux at the east edge for VSS; M6 and M7 carry most of each drop.

Hand-off read-back in shift mode
--------------------------------

In this run the read-back failed as in run 32: shift mode at SS read
5,599.18 ps against the final report's 5,593.9 ps, 5.28 ps apart, on the
path from ``ahb_haddr[7]`` into the observation capture's ``ren_in``. The
two timers' path reports agree within 0.01 ps on every stage but two::

   OpenSTA      0.971   25.520   62.569 3918.550 v u_ahb._0647_/Y (OA331x1_ASAP7_75t_R)
   layout tool  0.971   26.427   67.148 3923.163 v u_ahb._0647_/Y (OA331x1_ASAP7_75t_R)
   OpenSTA      1.639   59.128   34.234 3952.858 ^ u_ahb._0693_/Y (AOI211x1_ASAP7_75t_R)
   layout tool  1.639   59.114   34.502 3957.740 ^ u_ahb._0693_/Y (AOI211x1_ASAP7_75t_R)

(the second only from the first's slower output slew). Both timers'
``report_dcalc -from u_ahb._0647_/A3 -to u_ahb._0647_/Y -max`` print the
same seven timing groups with the same values; the largest fall is::

   A3 v -> Y v
   Pi model C2=0.026 Rpi=0.075 C1=0.946, Ceff=0.968
   ------- input_net_transition = 16.081
   Table value = 59.589
   Delay = 59.589

and the SDC's late derate of 1.05 makes it 62.57 ps, OpenSTA's path figure.
So both timers take the same timing group, and run 31's reading, a choice
of different conditional groups, was wrong. The cause is that ``A2`` and
``A3`` of that cell are on one net (``u_ahb._0216_``): the layout tool times
inputs of a gate that carry one signal as switching together (its default
setting, named in ``tools/README.rst``), and OpenSTA times each input on its
own. Set to time them one by one, the layout tool reads 62.568 ps on that
arc and 5,599.138 ps on the path, 0.04 ps from OpenSTA. OpenSTA's
``sta_cond_default_arcs_enabled`` is 1 and plays no part: the worst group
is taken either way. 2,897 gates of the final layout have two or more
inputs on one net.

The read-back now takes, as its reference, the final layout's timing with
joined inputs timed one by one (``tools/separate_inputs_timing.tcl``,
commit 00fa06c; make rules 6a5c560), keeps its 1 ps limit, and ``make
handoff`` prints both ways. ``make handoff handoff-selftest`` at commit
ea90335 on this run's views::

   readback: PASS func slow setup 18.07 ps at register and macro endpoints (18.07 ps with the ports), final report 18.0 ps, 0.07 ps apart
   readback: PASS shift slow setup 5599.18 ps at register and macro endpoints (5599.18 ps with the ports), final report 5599.1 ps, 0.08 ps apart
   readback: func joined inputs, switching together against one by one: setup at slow 17.7 against 18.0 ps, hold at fast 11.7 against 11.7 ps, 2897 gates
   readback: shift joined inputs, switching together against one by one: setup at slow 5593.9 against 5599.1 ps, hold at fast 11.7 against 11.7 ps, 2897 gates
   readback: 68 passed, 0 failed
   readback: FAIL shift slow setup 5599.18 ps at register and macro endpoints (5599.18 ps with the ports), final report 5593.9 ps, 5.28 ps apart
   readback: every damage found

The last FAIL line is the new failing case: the same views read back
against the final report with joined inputs switching together. The
damaged functional SDC is now judged against the reference with inputs
one by one (13.07 ps, 4.93 ps apart). The block's own figures, the final
reports and the hand-off timing models keep the layout tool's way, which is
the stricter one. The sign-off's slack check passed on the same layout.

The same setting was tried on the hand-off ports, in one session of the
reference-pin report run by hand with the layout tool set to time joined
inputs one by one after the constraints (a copy of ``scripts/reference_pin_slack.tcl`` outside the
repository), and compared with OpenSTA's sessions of this run::

   AHB ports          slow   hold     89     5.55  layout tool    180.54    174.99  ahb_hrdata[1]
   AHB ports          fast   hold     89     3.54  layout tool     71.80     68.27  ahb_hrdata[16]

against 14.67 ps (``ahb_haddr[12]``) and 7.86 ps (``ahb_hwrite``) with the
default. The ``clk_dp`` outputs (30.56 and 17.36 ps, the reference pin), the
AHB setup figures (5.66 and 3.63 ps) and the other groups are unchanged.

