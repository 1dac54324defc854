Run 27: whole sign-off of release 3.0
=====================================

Release 3.0 is layout 4 of run 26 with the scan outputs' buffers and
inverters in L (commit bbbd41f's flow, see below). ``make signoff
SIGNOFF_ARGS=--record`` rebuilt the ECO and final stages, wrote and read back
the hand-off views, ran the whole sign-off and every own check, and wrote
``runs/signoff.csv``. Setup uncertainty stays 25 ps and hold 8 ps, with clk_dp
at 678.1 ps::

   PASS  slack        45 of 45 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  routing      5 of 5 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  drc          3 of 3 items passed, 297 s
   PASS  power        6 of 6 items passed, 319 s
   PASS  ir           2 of 2 items passed, 365 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 18 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piedmont: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The three goals passed: ``period_ns`` 0.6781 (at most 0.6781),
``std_cell_power_mw`` 37.009 mW (at most 37.46) and ``ir_drop_pct`` 0.872%
(at most 1.25). Every own check passed: the clock check, the integration and
path reports (every gate enable met with no exception), the read-back of 68
views (0.93 ps apart at most) and its five damaged views found, utilization
60.0%, SLVT 17.5%, idle 1.861 mW (5.0% of 37.583 mW), the scan shift through
16 chains (6,929 flops), the four-state reset check, the 298 abstract pins
against release 1.3's, the supply metal against release 3.0's table and, on
the rails and the straps from M6 up, release 1.3's, each with its failing
case, the drop fed through vias, both timers on the hand-off ports and the
power at 1228.8 MHz.

The ECO stage of this flow gives the 52 buffers and inverters between each
scan chain's last flop and its scan output the L flavour. Layout 4 as run 26
left it failed the read-back in shift mode at SS: the model's arcs to
``scan_out[2]``, ``[9]`` and ``[15]``, through R repair inverters at slews up
to 78 ps, lay 1.10 to 1.25 ps from the netlist, over the 1 ps allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 23, 813.8 ps)
     - Release 3.0 (run 27, 678.1 ps)
   * - Setup at SS, func and shift (sign-off)
     - +23.8 ps, +5,781 ps
     - +12.7 ps, +5,804 ps
   * - Hold at FF, both modes (sign-off)
     - +10.0 ps
     - +9.8 ps
   * - Decision loop at SS: ``slot_term``, ``slot_sum_1``, ``level_now``,
       ``error_1``, ``partial`` (``make report-loop``)
     - +27.4, +30.2, +69.4 ps, others not recorded
     - +23.1, +24.7, +38.6, +26.6, +21.5 ps
   * - I/Q inputs, frame outputs at SS (``make report-loop``)
     - not recorded
     - +29.3, +61.0 ps
   * - Gate enables, least setup at SS and hold at FF, both modes
     - +377.8 ps, +40.8 ps
     - +281.1 ps (capture), +47.4 ps (clk_obs gate)
   * - Taps from their budget, at most
     - 5.5 ps
     - 8.5 ps (capture)
   * - Insertion at SS, func and shift (clock check)
     - 296.0 ps, 335.7 ps
     - 294.7 ps, 348.9 ps
   * - Skew, SS and FF
     - 27.3 ps, 18.5 ps
     - 16.8 ps, 14.1 ps
   * - Port registers from their mean, SS and FF
     - 8.5 ps, 7.2 ps
     - 4.7 ps, 6.3 ps
   * - Static drop, ideal feed (worst rail)
     - VSS 1.01%
     - 0.87% (5.49 mV VSS at the clk_dp root buffer, 5.42 mV VDD)
   * - Static drop through vias (``make ir-top-vias``)
     - VSS 1.14%
     - 0.97% (6.10 mV VSS, root buffer; 6.01 mV VDD)
   * - Standard-cell power at 678.1 ps (sign-off)
     - 28.382 mW at 813.8 ps
     - 37.009 mW (internal 40.991, switching 13.329, leakage 1.513 with
       the SRAMs)
   * - Flops, clock network, hold buffers, repair buffers (sign-off)
     - 11.294, 3.807, 0.276, 0.801 mW
     - 13.757, 4.581, 0.357, 1.769 mW
   * - Arithmetic and other logic (sign-off)
     - 4.627, 7.577 mW
     - 6.212, 10.333 mW
   * - R, L and SL cells and their power (sign-off)
     - 40,509, 8,557, 3,654 cells
     - 35,311, 9,785, 9,534 cells; 17.837, 11.706, 7.466 mW
   * - Own power check, full load and idle, at 678.1 ps
     - 28.768 mW, 1.137 mW (4.0%) at 813.8 ps
     - 37.583 mW, 1.861 mW (5.0%)
   * - Own power check at 813.8 ps (``make report-power-1228``)
     - 28.768 mW, 1.137 mW (4.0%)
     - 31.317 mW, 1.781 mW (5.7%)
   * - SLVT share
     - 6.9%
     - 17.5%
   * - Standard cells, hold buffers, repair buffers
     - 52,720, 2,345, 2,304
     - 54,630, 2,205, 3,879
   * - Utilization, wire length
     - 58.7%, 266,577 um
     - 60.0%, 274,942 um
   * - Scan chains
     - 16 chains, 6,929 flops
     - 16 chains, 6,929 flops (fourteen of 478 or 479, 142 and 93)
   * - Mutants, coverage
     - 93.3% and 85%, 100% and 99.6%
     - 93.3% and 85%, as before (same RTL)

The energy per cycle rises from 23.10 to 25.10 pJ (8.7%). At 1228.8 MHz the
same layout reads 31.317 mW by the project's check, 2.55 mW over release
2.0's 28.768 mW, so release 2.0 stays the database for a 10x product. The
extra power is in the faster cells (SLVT 17.5% against 6.9%, leakage
1.513 mW against 0.372 mW with the SRAMs) and in 1,575 more repair buffers.

The worst drop moved from lane 1's rail ends to the clk_dp root buffer
(``BUFx16f`` in SL) at the east edge, 0.87% ideal and 0.97% through vias, as
the review expected for the root (design review, Z8). The rail-end straps
took lane 1's SRAM clock buffer from 1.255% to under the block's worst.

Shift-mode insertion at SS reads 348.9 ps at lane 3's SRAM clock pin, 1.1 ps
under the limit of 350 ps (release 2.0: 335.7 ps). The sign-off's clocks
check passed with its own measure.

The hand-off ports in the two timers (``make report-reference-pin``): the
layout tool is stricter on the clk_dp outputs by up to 32.2 ps at SS and
19.1 ps at FF, the inputs agree within 0.64 ps, and the AHB ports differ by
up to 7.4 ps.

Three further DRC draws on this GDS (``signoff run signoff/piedmont.toml
--only drc --seed N``, seeds 1 to 3) passed.
