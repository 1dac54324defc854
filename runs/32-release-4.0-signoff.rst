Run 32: whole sign-off of release 4.0
=====================================

Cause of the stopped power and drop checks, found after this run: the locked
limits then named the stated power of a macro that the layout does not hold
(``fakeram_256x64``). Once they stated the power of the layout's 128x64 SRAMs
only, the sign-off measured power and drop on the same layout (run 34).

Release 4.0 is layout C of run 31: the banked LUTs, the lanes' registered
LUT write and bank gates of ``ICGx8DC`` in SL. ``make signoff
SIGNOFF_ARGS=--record`` at commit a270ed4 found every stage up to date, wrote
and read back the hand-off views, ran the whole sign-off and every own check,
and wrote ``runs/signoff.csv``. The path report was run again at commit
3a67130 (below). clk_dp runs at 678.1 ps with release 3.0's uncertainties::

   PASS  slack        45 of 45 items passed, 134 s
   PASS  lvs          7 of 7 items passed, 199 s
   PASS  routing      5 of 5 items passed, 289 s
   OPEN  power        0 of 1 items passed, 378 s
         error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 378 s
   PASS  gatesim      24 of 24 items passed, 396 s
   PASS  drc          3 of 3 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 465 s
   OPEN  goals        4 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 61 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN piedmont (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, levels, record

Release 4.0 is therefore not signed off. The sign-off's power check stops
before it measures anything, because the locked limits give the stated
power of a ``fakeram_256x64`` and the check requires every macro named there
to be in the layout. Its drop check and the three goals that rest on power
(``std_cell_power_mw``, ``power_mw``, ``ir_drop_pct``) stop with it. These
stand in ``tb/pending`` as rows that begin with ``tool:``, and the project's
power check (``make check-power``, ``make check-power-goals``) and drop check
(``make check-ir``) stand in for them. Every other check passed, the period
goal among them.

Own checks: the clock check, the integration report, the path report, the
scan shift (16 chains, 6,970 flops), the four-state check, utilization
(61.1%), SLVT (18.6%), the power check and its goals, the drop check, the
pins against release 1.3's and the supply metal against release 4.0's table
passed, each with its failing case. Three own checks failed:

* The read-back of the hand-off views passed 67 of 68. Shift mode at SS reads
  5.28 ps apart from the final report (limit 1 ps) on a path from
  ``ahb_haddr[7]`` to the observation capture's ``ren_in``, which has 5.6 ns
  of slack. The two timers take different conditional arcs of one
  ``OA331x1`` (run 31).
* The path report failed at a270ed4 with 32 problems, all "no timed path
  from scan_mode" at the bank gates' enables in shift mode, where the mode
  holds ``scan_mode`` at 1 and the report frees it only to pass the clock.
  Commit 3a67130 leaves ports held by case analysis out of the launch
  points, and the report then passed with every gate enable timed with no
  exception and met.
* ``make report-ir-layers``, ``make ir-maps`` and ``make ir-top-vias`` read
  the sign-off's drop results, which the stopped drop check did not write,
  so no drop map of release 4.0 exists. ``make check-ir`` gives the figures
  of both feeds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 27)
     - Release 4.0 (run 32)
   * - Setup at SS, func and shift (sign-off)
     - +12.7 ps, +5,804 ps
     - +12.5 ps, +5,693 ps
   * - Hold at FF, both modes (sign-off)
     - +9.8 ps
     - +11.6 ps
   * - Setup at FF and TT, func (sign-off)
     - not recorded
     - +143.5 ps, +106.2 ps
   * - Decision loop at SS: ``slot_term``, ``slot_sum_1``, ``level_now``,
       ``error_1``, ``partial`` (``make report-loop``)
     - +23.1, +24.7, +38.6, +26.6, +21.5 ps
     - +23.2, +24.3, +68.9, +23.2, +24.3 ps
   * - I/Q inputs, frame outputs at SS (``make report-loop``)
     - +29.3, +61.0 ps
     - +29.3, +38.3 ps
   * - Gate enables, least setup at SS and hold at FF, both modes
     - +281.1 ps, +47.4 ps
     - +62.9 ps (lane 3's high bank gate), +44.9 ps (clk_obs gate, shift)
   * - Bank gate enables, setup at SS and hold at FF, func
     - none
     - +62.9 to +211.4 ps, +88.5 to +125.9 ps
   * - Taps from their budget, at most
     - 8.5 ps
     - 4.4 ps (always_on)
   * - Insertion at SS, func and shift (clock check)
     - 294.7 ps, 348.9 ps
     - 288.0 ps, 312.1 ps
   * - Latest SRAM clock pin at SS, func and shift
     - 294.7 ps, 348.9 ps (lane 3's LUT)
     - 275.3 ps, 299.4 ps (transmit capture); banks 266.3 to 273.9 ps in
       func
   * - Skew, SS and FF
     - 16.8 ps, 14.1 ps
     - 21.7 ps, 18.5 ps
   * - Port registers from their mean, SS and FF
     - 4.7 ps, 6.3 ps
     - 6.3 ps, 5.4 ps
   * - Static drop, ideal feed, VDD and VSS (project's check)
     - 0.87% by the sign-off; 5.31 mV and 5.35 mV by the project's check
     - 1.004% (6.32 mV) and 0.919% (5.79 mV), at lane 0's low bank
   * - Static drop through vias, VDD and VSS (project's check)
     - 0.97% by the sign-off; 6.07 mV and 6.62 mV by the project's check
     - 1.113% (7.01 mV) and 0.959% (6.04 mV), at lane 0's low bank
   * - Standard-cell power at full load (sign-off)
     - 37.009 mW
     - not measured (tool row)
   * - Standard-cell power at full load (project's check): sequential,
       combinational, clock, total
     - 14.058, 18.863, 4.662, 37.583 mW
     - 13.835, 19.569, 4.528, 37.932 mW
   * - SRAMs by Liberty, stated, total with the cells (project's check)
     - 18.778, 14.400, 70.761 mW (sign-off: 70.232 mW)
     - 19.305, 12.000, 69.237 mW
   * - Each LUT bank (project's check, workload)
     - one 256x64 macro a lane
     - low banks 2.30 to 2.31 mW, clocked in 54.5% of cycles; high banks
       1.91 to 1.92 mW, clocked in 44.9%
   * - Idle (project's check)
     - 1.861 mW, 5.0%
     - 1.907 mW, 5.0%
   * - The same layout at 1228.8 MHz (``make report-power-1228``)
     - 31.317 mW, idle 5.7%
     - 31.612 mW, idle 5.8%
   * - SLVT share
     - 17.5%
     - 18.6%
   * - Standard cells, from synthesis
     - 54,630, 49,677
     - 55,545, 49,493
   * - Utilization, wire length
     - 60.0%, 274,942 um
     - 61.1%, 285,073 um
   * - Scan chains
     - 16 chains, 6,929 flops
     - 16 chains, 6,970 flops
   * - Mutants, coverage
     - 93.3% and 85%, 100% and 99.6%
     - 96.7% and 90%, 100% and 99.6%
   * - Layout tool stricter than OpenSTA on the clk_dp outputs, SS and FF
     - 32.2 ps, 19.1 ps
     - 30.6 ps, 17.4 ps

Standard-cell power rises 0.35 mW by the project's check, 0.04 mW under its
limit of 37.97 mW. The banks' Liberty power rises 0.53 mW over release 3.0's
four macros, since each clocked bank draws the same energy an edge as a
256x64 macro and eight banks leak twice as much, and the stated power falls
2.4 mW, so the total falls 1.5 mW.

The drop rises from 0.97% to 1.11% through vias by the project's check, which
reads release 3.0's layout 0.08 points higher than the sign-off did there.
Its worst spot is now the low bank of lane 0, where the check draws the
bank's whole current at one point (design review, AA9). It stays under the
goal of 1.25%.

Insertion falls by 37 ps in shift mode, since the scan_clk port buffer now
drives the root mux alone (run 30), and by 7 ps in functional mode, since no
SRAM pin lies behind a leaf buffer of its own.

Three further DRC draws on this GDS (``signoff run signoff/piedmont.toml
--only drc --seed N``, seeds 1 to 3, each with its own ``--out``) passed::

   PASS  drc          3 of 3 items passed, 314 s
   PASS  drc          3 of 3 items passed, 323 s
   PASS  drc          3 of 3 items passed, 323 s

Not run here: the sign-off's power, drop and power goals (tool rows), the
drop maps, the power breakdown by class from the sign-off's power report.
