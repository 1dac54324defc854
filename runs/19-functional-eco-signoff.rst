Run 19: whole sign-off of release 1.3's layout
==============================================

Release 1.3 adds ``LEVEL_SAT``, the count of saturated level-loop samples,
as a functional ECO on release 1.2's routed database (release history,
Release 1.3). ``make sat`` at commit d4cf376 built it from
release 1.2's rebuilt ``build/piedmont_power/final.odb``: 48 new registers
and 318 logic cells, two new clock leaf buffers, the slave's decode and the
register bank's read data and gate enable edited by hand, 94 start cells
swapped to a faster threshold voltage on the touched paths, and the flow's
shift-mode hold repair. ``make sat-signoff SIGNOFF_ARGS=--record`` then ran
the whole sign-off of ``signoff/piedmont_sat.toml`` and every own check::

   PASS  slack        45 of 45 items passed, 120 s
   PASS  frozen       7 of 7 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  rtl          7 of 7 items passed, 519 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail std_cell_power_mw: 28.57 (at most 28.486)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL piedmont-sat (not signed off): 29 passed; failed: goals

Every check passed but the power goal, which misses by 0.084 mW and is now
listed in ``tb/pending``. Standard-cell power rose 0.18 mW over release
1.2, where 0.10 mW was allowed. The mark's logic in the level selector (177
cells and 30 registers) toggles in every cycle of the workload, because it
follows the slot values whether or not they saturate, and the repair of the
touched paths swapped 94 cells to faster, leakier flavours. The own checks
all passed: the clock check, the path report (every gate enable met with no
exception), the integration report, the read-back of 68 views and its five
damaged views found, utilization 58.6%, SLVT 7.4%, idle 1.213 mW (4.2% of
28.940 mW), the scan shift through 16 chains (6,929 flops), the four-state
reset check, the abstract's 298 pins equal to release 1.2's, the same supply
metal as release 1.2, and the project's equivalence run of the ECO's netlist
against the patched RTL.

The stage reached this layout after trials on scratch copies before the
plan was written, and after the review (design review, X1 to X7). A copy of
the slave's changed cones left the hand-off model of ``ahb_hwdata[0]`` 1.4 to
2.5 ps from the netlist in shift mode, over the read-back's 1 ps, so the
slave's decode is edited by hand instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Release 1.3 (run 19)
   * - Full-load standard-cell power, own check
     - 28.710 mW
     - 28.940 mW
   * - ``power_mw - macro_power_mw``
     - 28.386 mW
     - 28.570 mW (goal at most 28.486)
   * - Idle, share of full load
     - 1.196 mW, 4.2%
     - 1.213 mW, 4.2%
   * - Setup at SS, func and shift
     - +15.0 ps, +5,778 ps
     - +14.6 ps, +5,677 ps
   * - Hold at FF, both modes
     - +10.3 ps
     - +10.4 ps
   * - Gate enables, least setup at SS and hold at FF
     - +372.5 ps, +44.9 ps
     - +372.4 ps, +45.1 ps
   * - Taps from their budget, insertion (func, shift), skew (SS, FF)
     - 3.0 ps, 273.3 and 317.2 ps, 21.3 and 17.1 ps
     - 3.0 ps, 273.3 and 317.2 ps, 23.8 and 17.1 ps
   * - Port registers from their mean (SS, FF)
     - 4.6 ps, 6.0 ps
     - 4.5 ps, 6.0 ps
   * - IR drop, VDD and VSS (estimates)
     - 0.81%, 0.77%
     - 0.81%, 0.77%
   * - SLVT share
     - 7.3%
     - 7.4%
   * - Frozen: added, removed, resized, moved, rerouted
     - 0, 0, 17,446, 0, 0 (against release 1.1)
     - 382, 0, 94, 0, 561 (goals 400, 0, 150, 0, 800)
   * - Wire length
     - 261,843 um
     - 264,571 um
   * - Scan chains 3 and 8
     - 475 and 474 flops
     - 505 and 492 flops

The skew at SS widened from 21.3 to 23.8 ps, between the bank leaves at
249.6 ps and the capture SRAM at 273.3 ps. Fed through one via on each M9
strap every 21.6 um (``make ir-top-vias-sat``), release 1.3 drops 0.88% on
VDD and 1.01% on VSS, within the block's 1.25%, against 0.90% and 1.02% for
release 1.1 (run 11). Three further DRC draws (``signoff run signoff/piedmont_sat.toml --only drc
--seed N`` for seeds 1 to 3) passed on release 1.3's GDS.
