Run 08: release 1.0
===================

Run 08 is the release of the block. A clean clone at commit 2d4cc2e, which
holds the design of run 07 and the figures that run 07 recorded, was built
from the RTL to GDS and the hand-off views with ``make signoff
SIGNOFF_ARGS=--release``. The final layout is the same as run 07's, to the
byte (the same digest of ``final.def``), so the two runs give the same
figures.

Verdict and own checks
----------------------

::

   SIGNOFF PASS piedmont: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   PASS  faults       3 of 3 items passed, 51 s
   PASS  goals        3 of 3 items passed, 0 s
   clock check: every limit met
   readback: 68 passed, 0 failed
   readback: every damage found
   paths: PASS every section produced, every gate enable timed with no exception and met
   utilization: PASS 58.4% of the core (starting target 54%)
   slvt: PASS 13.7% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6881 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.565 mW is 5.2% of full load 30.100 mW (limit 15%), activity from a gate-level simulation of the netlist

The whole target took 35 minutes on eight threads, of which the sign-off
command took 16.

The report marks the run as a release, with no check left unrun and nothing
pending. The record check compared the run's figures with ``runs/signoff.csv``
from run 07 and found all 21 within 2%.

Against run 05
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05 (a4b192f)
     - Run 08 (2d4cc2e)
   * - Setup slack at SS
     - +20.6 ps
     - +41.8 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.7 ps
   * - Least gate enable slack, setup SS and hold FF
     - not reported
     - +374.6 ps (lane 3), +44.9 ps (hclk store gate)
   * - IR drop at SS, VDD and VSS (estimate)
     - 2.30% and 1.54%
     - 2.31% and 1.70%
   * - Power at full load with the SRAMs (estimate)
     - 58.0 mW
     - 60.3 mW
   * - Placed cells (logic cells)
     - 50,045 (45,968)
     - 51,951 (48,039)
   * - Utilization of the core, routed
     - 56.9%
     - 58.4%
   * - clk_dp insertion at SS, func and shift
     - 272.3 and 314.2 ps
     - 270.7 and 313.9 ps
   * - clk_dp skew at SS and FF
     - 18.9 and 15.7 ps
     - 21.3 and 18.0 ps
   * - Largest tap error
     - 5.6 ps
     - 4.1 ps
   * - SLVT share
     - 7.3%
     - 13.7%
   * - Idle over full-load standard-cell power
     - 4.5% (1.235 of 27.670 mW)
     - 5.2% (1.565 of 30.100 mW)
   * - Mutants caught, all and control
     - 90%, 70%
     - 93.3%, 85%
   * - Lines and branches covered
     - 100%, 98.2%
     - 100%, 99.6%
   * - Testbench runs
     - 9
     - 12

Run 07 gives the worst paths, the gate enables and what limits setup for this
layout.

Not run or not judged
---------------------

* Sign-off's DRC ran on 44 of the die's 216 windows, as the command draws
  them, and did not judge the 18,366 markers in the 15 rules that stock
  blocks break too. Three more draws on the same GDS (``signoff run
  signoff/piedmont.toml --only drc --seed N`` for N = 1, 2 and 3) passed too,
  44 windows each. The draws may overlap, so together they do not cover the
  die. The SRAMs are black boxes in DRC and LVS.
* The kit has no antenna rules and no LVS deck. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device.
* The equivalence of the final netlist with the RTL is a proof for all but
  1,778 of 21,408 compare points, which rest on 20,000 random cycles, and it
  holds ``scan_en`` at 0.
* Power and IR drop rest on the SRAMs' typical-only views and the stated
  macro powers, and are estimates. Both exist for SS only.
* Five mutants survive: three are caught by the gated-clock check, two need
  a bus master outside AHB-Lite (Piedmont-RFPWM own checks, Mutants that the
  ports cannot show).
* The depth-5 testbench build (``make -f tb/bench.mk test-depth5``) is outside
  CI and this run.
