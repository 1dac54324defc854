Run 23: whole sign-off of release 2.0
=====================================

Release 2.0 is power attempt 5 of run 22: the flow of commit 41cb70b, with
the threshold measure and every repair after the clock tree at 18 ps, flops
given a faster flavour only where the repair leaves a path short, and the
clk_obs and hclk trees in SL. ``make signoff SIGNOFF_ARGS=--record`` rebuilt
``build/piedmont`` from the clock tree stage on (synthesis and placement as
in run 21), wrote and read back the hand-off views, ran the whole sign-off
and every own check, and took about 36 minutes on eight threads::

   PASS  slack        45 of 45 items passed, 166 s
   PASS  gatesim      24 of 24 items passed, 473 s
   PASS  drc          3 of 3 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  power        6 of 6 items passed, 504 s
   PASS  ir           2 of 2 items passed, 560 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 29 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piedmont: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both goals passed: ``std_cell_power_mw`` 28.3815 mW (at most 28.386) and
``ir_drop_pct`` 1.012 (at most 1.25). The own checks all passed: the clock
check, the path report (every gate enable met with no exception), the
integration report, the read-back of 68 views (0.97 ps at most apart) and
its five damaged views found, utilization 58.7%, SLVT 6.9%, idle 1.137 mW
(4.0% of 28.768 mW), the scan shift through 16 chains (6,929 flops), the
four-state reset check, the 298 abstract pins and the supply metal against
release 1.3's, with both failing cases, and the drop fed through vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 19)
     - Release 2.0 (run 23)
   * - ``power_mw - macro_power_mw``
     - 28.570 mW
     - 28.382 mW
   * - Full-load standard-cell power, own check (five digits)
     - 28.856 mW
     - 28.768 mW
   * - Flops, clock network, hold buffers, repair buffers (sign-off)
     - not broken down
     - 11.294, 3.807, 0.276, 0.801 mW
   * - Arithmetic and other logic (sign-off)
     - not broken down
     - 4.627, 7.577 mW
   * - R, L and SL standard cells
     - release 1.2's 40,750, 7,411 and 3,790, with 382 cells added
     - 40,509, 8,557, 3,654
   * - Idle, share of full load (own check)
     - 1.213 mW, 4.2%
     - 1.137 mW, 4.0%
   * - SLVT share
     - 7.4%
     - 6.9%
   * - Setup at SS, func (sign-off)
     - +14.6 ps
     - +23.8 ps
   * - Hold at FF, both modes (sign-off)
     - +10.4 ps
     - +10.0 ps
   * - Decision loop at SS: ``slot_term``, ``slot_sum_1``, ``level_now``
     - +15.7, +16.5, +53.6 ps
     - +27.4, +30.2, +69.4 ps
   * - Gate enables, least setup at SS and hold at FF, both modes
     - +372.4 ps, +45.1 ps
     - +377.8 ps, +40.8 ps
   * - Taps from their budget, at most
     - 3.0 ps
     - 5.5 ps
   * - Insertion at SS, func and shift
     - 273.3 ps, 317.2 ps
     - 296.0 ps, 335.7 ps
   * - Skew, SS and FF
     - 23.8 ps, 17.1 ps
     - 27.3 ps, 18.5 ps
   * - Port registers from their mean, SS and FF
     - 4.5 ps, 6.0 ps
     - 8.5 ps, 7.2 ps
   * - Static drop, ideal feed, VDD and VSS
     - 0.81%, 0.77%
     - 0.78%, 1.01%
   * - Static drop through vias, VDD and VSS
     - 0.88%, 1.01%
     - 0.85%, 1.14%
   * - Placed standard cells, hold buffers, repair buffers
     - 52,333 cells
     - 52,720, 2,345, 2,304
   * - Wire length
     - 264,571 um
     - 266,577 um
   * - Scan chains
     - 16 chains, 6,929 flops
     - 16 chains, 6,929 flops

The decision loop gained 12 to 16 ps of setup over release 1.3, so the mark's
loads on the ``slot_loop[0]`` nets cost the loop nothing that the repair did
not give back (design review, Y3). The gate enables' least hold at FF is the
clk_obs gate's (+40.8 ps in shift mode, +41.0 ps in functional mode), whose
tree stays SL; the clk_dp gates keep 110.8 ps or more. The review had
expected about +325 ps of setup on the enables (Y5); the least is lane 1's at
+377.8 ps.

The worst static drop, 6.38 mV on VSS at the ideal feed and 7.21 mV through
vias, is at one ``BUFx16f`` of lane 1's clock tree at 108.86, 81.54 um, in
its M1 rail and V1 vias (2.3 mV) and the M7 and V5 above. Both are within the
block's 1.25%.

Release 2.0 draws 0.19 mW less than release 1.3 by the sign-off's figure and
0.088 mW less by the project's check. The project's check misses release
1.2's 28.710 mW of run 17, which it read with its groups rounded to three
digits. Rounded that way release 2.0 reads 28.76 mW, so the miss does not
come from the rounding. It is listed in ``tb/pending``.
