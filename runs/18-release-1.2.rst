Run 18: release 1.2
===================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone at commit
765ac13 with an empty build folder. It rebuilt release 1.0 from synthesis,
then the supply ECO (release 1.1) and the power ECO (release 1.2), wrote and
read back each release's hand-off views, and ran the three configurations'
sign-off with the release bars and the own checks on each layout, in 68
minutes::

   SIGNOFF PASS piedmont: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS piedmont-grid: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL  goals        5 of 6 items passed, 0 s
           fail std_cell_power_mw: 28.386 (at most 26.8) [open: 28.39 mW against 26.80 mW ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL piedmont-power (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

The release bars allow no open item, so the power goal that ``tb/pending``
lists fails release 1.2's run, and ``make signoff`` ends with an error for
that reason alone. Every other check of the three configurations passed,
and every own check passed on all three layouts: the clock check, the path
report, the read-back's damaged views, utilization, SLVT, the power check,
the scan shift, the four-state check, the abstracts' pins and the supply
metal against the release before (with their failing cases), the IR layer
reports and maps, the via-fed IR check of release 1.1 and the power
breakdown of release 1.2. The power ECO's layout is the same as run 17's
(``final.def`` equal but for its header), and so are its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.2 (this run)
   * - ``power_mw - macro_power_mw``
     - 29.786 mW
     - 28.386 mW (-4.7%, goal 26.80 mW)
   * - Full-load and idle standard-cell power, own check
     - 30.110 mW, 1.566 mW (5.2%)
     - 28.710 mW, 1.196 mW (4.2%)
   * - Setup at SS, hold at FF
     - +41.7 ps, +9.7 ps
     - +15.0 ps, +10.3 ps
   * - SLVT share
     - 13.7%
     - 7.3%
   * - IR drop, VDD and VSS
     - 0.82%, 0.78%
     - 0.81%, 0.77%
   * - Frozen against the release before: resized, moved, rerouted
     - 0, 0, 141
     - 17,446, 0, 0
   * - Mutants, all and control
     - 93.3%, 85%
     - 93.3%, 85%

Release 1.0's own power check gave 30.100 mW and 1.565 mW, as in run 08.
The three further DRC draws on release 1.2's GDS are those of run 17, on
the same layout.
