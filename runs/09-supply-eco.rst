Run 09: supply ECO on release 1.0
=================================

Release 1.0 dropped 2.31% on ``VDD`` and 1.70% on ``VSS`` in the sign-off IR
check, so the chip's grid had 0.19% of the specification's 2.5% left on
``VDD``. The specification now gives the block 1.25% per rail (Supply). Run 09
is the first sign-off of the supply ECO that brings the block there, on the
build of commit 70ecb37.

Cause and fix
-------------

``make report-ir-layers`` on run 08's IR files split the drop by layer. Most
of it was on M7, whose straps stood 21.6 um apart per net and ran up to
12 um from the bottom rows to the first ``VDD`` M8 strap, and on M6, which
carried the observation capture SRAM's current 15 um to its nearest ``VDD``
M7 strap::

   VDD obs_sram at 6.34,18.72 (M4): 14.01 mV: M4 0.24 M5 0.21 M6 11.74 M7 0.75 V4 0.06 V5 0.49 V6 0.48
   VDD vdd_bottom_row at 13.80,3.51 (M1): 8.96 mV: M1 0.15 M5 0.59 M6 0.16 M7 6.96 V1 0.43 ...
   VSS lane1_lut at 119.01,71.28 (M4): 9.26 mV: M4 0.88 M5 0.56 M6 4.77 M7 1.21 V4 0.15 V5 1.11 V6 0.55

In the top row (128.93, 110.16) ``VSS`` dropped 10.1 mV, of which 6.7 mV in
the M1 and M2 rails, M5 and the rail vias, where a large clock buffer sits
2.7 um from the nearest M5 strap, and the median pin about 4 mV. That part
was left as it is, because more M5 straps would displace M5 signal wires all
over the core.

The ECO (``eco/grid.tcl``, ``make grid``) reads release 1.0's final
database, adds one M7 strap and one M8 strap per net in every 21.6 um beside
the other net's straps, lengthens release 1.0's ``VDD`` M7 straps down to the
new bottom M8 strap, joins them with release 1.0's via arrays, and reroutes
only the signal nets that the new M7 metal displaces. It changes no cell and
calls no timing repair::

   added straps: M7 24, M8 10
   added vias: via6_7_544_288_4_7_78_78 320
   added vias: via7_8_544_1600_14_5_114_114 240
   added vias: via8_9_1600_1600_14_14_114_114 80
   nets displaced by the new M7 metal: 127
   router violations: 0
   M7 signal wire: 17162.6 um before, 16529.1 um after

The router started from 30 violations around the rerouted nets and cleared
them in five repair passes, in about 2 s. Before the stage was written into
the flow, the straps alone, without the reroute, had been judged with ``signoff run
--only ir`` on a scratch copy of the layout: 0.82% on ``VDD`` and 0.78% on
``VSS``, the figures that the whole sign-off below repeats.

Sign-off and own checks
-----------------------

``signoff run signoff/piedmont_grid.toml --record`` on the build, then
the clock check, the path and integration reports, the read-back's failing
cases, the own checks and the pin comparison of the two abstracts on
``build/piedmont_grid``::

   SIGNOFF PASS piedmont-grid: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       6 of 6 items passed, 264 s
   PASS  ir           2 of 2 items passed, 984 s
   clock check: every limit met
   PASS func slow insertion 273.3 ps at u_tx_capture.u_ram.u_ram/wclk, limit 350
   PASS func slow skew 21.3 ps (bank 252.0 to capture 273.3), limit 80
   PASS func slow port registers (132) within 4.6 ps of their mean 258.0, limit 15
   paths: PASS every section produced, every gate enable timed with no exception and met
   readback: every damage found
   lef pins: PASS size and all 298 pins equal
   utilization: PASS 58.4% of the core (starting target 54%)
   slvt: PASS 13.7% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6881 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.566 mW is 5.2% of full load 30.110 mW (limit 15%), activity from a gate-level simulation of the netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 08)
     - Run 09 (70ecb37)
   * - IR drop ``VDD`` at SS (estimate)
     - 2.31% (14.56 mV)
     - 0.82% (5.15 mV)
   * - IR drop ``VSS`` at SS (estimate)
     - 1.70% (10.72 mV)
     - 0.78% (4.93 mV)
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +41.8 ps, +9.7 ps
     - +41.7 ps, +9.7 ps
   * - Gate enables, least setup and hold
     - +374.6 ps, +44.9 ps
     - +372.5 ps, +44.9 ps
   * - Signal wire, on M7
     - 261,792 um, 17,163 um
     - 261,843 um, 16,529 um
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 141
   * - Largest tap error against the plan, ``clk_dp`` insertion at SS
     - 4.1 ps, 270.7 ps (313.9 ps in shift)
     - 3.0 ps, 273.3 ps (317.2 ps in shift)
   * - ``clk_dp`` skew at SS and FF
     - 21.3 ps, 18.0 ps
     - 21.3 ps, 17.1 ps
   * - Power at full load, SRAMs included (estimate)
     - 60.3 mW
     - 60.3 mW
   * - Idle over full-load standard-cell power
     - 5.2% (1.565 of 30.100 mW)
     - 5.2% (1.566 of 30.110 mW)

The sign-off counts 141 rerouted nets: the 127 that the ECO destroyed and
rerouted, and neighbours that the router moved while it repaired them. Nine
of them are clock nets, which keep their routing rules: ``clknet_0__0134_``,
``clknet_0_u_ahb__0137_``, ``clknet_2_0__f__0130_``, ``clknet_2_0__f__0132_``,
``clknet_2_1__f__0129_``, ``clknet_2_1__f__0130_``, ``clknet_2_2__f__0129_``,
``clknet_2_2__f__0131_`` and ``clknet_2_2__f__0136_``. With the new metal
beside them and above the M6 trunk, every tap arrives 0.1 to 2.3 ps and every
leaf 0.5 to 3.3 ps later than in release 1.0.

By layer (``make report-ir-layers`` on this run's IR files), the observation
capture SRAM now drops 4.6 mV on ``VDD``, of which 0.7 mV on M6, 0.5 mV on M7
and 2.1 mV on M8, and the median pin 0.4 mV on M6 and 0.2 to 0.3 mV on M7.
The worst ``VDD`` pin is the lane 1 LUT's clock buffer in the top row, where
the rails to the nearest M5 strap (about 3 mV on M1, M2 and their vias) are
most of the drop. The worst ``VSS`` pin is a regional clock buffer at 108.86,
33.48, whose largest part is the vias from its M1 rail to M2.

What was not checked
--------------------

The IR figures keep release 1.0's feed, ideal along every M9 strap, so that
the two releases compare. A feed through vias from the top's straps adds the
run along each M9 strap, which the design review's model puts at 0.5 mV on
``VDD`` and 1.5 mV on ``VSS`` for vias 21.6 um apart (design review, V1). No
sign-off run was made with such feed points. The sign-off's DRC drew its
windows as before and did not cover the whole die.
