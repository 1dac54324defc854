Run 17: whole sign-off of release 1.2's layout
==============================================

Release 1.2 is attempt 1 of the power recovery (run 14), rebuilt at commit
8d08a56 with the clock network walk that keeps the scan clock's port buffer
(``make power``, 17,446 cells swapped, setup 15.0 ps and hold 10.3 ps in the
ECO's own timing). ``make power-signoff`` on ``build/piedmont_power`` at
commit a49b4e0 ran the whole sign-off of ``signoff/piedmont_power.toml`` and
then every own check::

   OPEN  goals        5 of 6 items passed, 0 s
           fail std_cell_power_mw: 28.386 (at most 26.8) [open: 28.39 mW against 26.80 mW ...]
   SIGNOFF FAIL piedmont-power (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels

Every check passed except two. The power goal is open, as listed in
``tb/pending``. The record check failed because ``runs/signoff.csv`` had no
row for the new configuration, and ``signoff run ... --record`` then wrote
the rows. The own checks all passed: the clock check (every limit met), the
path report (every gate enable met, with no exception), the integration
report, the read-back's five damaged views found, utilization 58.4%, SLVT
7.3%, idle 1.196 mW (4.2% of 28.710 mW), the scan shift through 16 chains,
the four-state reset check, the abstract's 298 pins equal to release 1.1's,
and the same supply metal as release 1.1 (with its failing case against
release 1.0's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Full-load standard-cell power, own check
     - 30.110 mW (run 10)
     - 28.710 mW
   * - ``power_mw - macro_power_mw``
     - 29.786 mW (run 13)
     - 28.386 mW
   * - Flops, clock network, hold buffers, repair buffers (sign-off power)
     - 11.342, 4.144, 0.251, 0.783 mW
     - 11.231, 4.142, 0.251, 0.746 mW
   * - Arithmetic and other logic
     - 4.678, 8.588 mW
     - 4.357, 7.659 mW
   * - R, L and SL cells
     - 24,523, 20,333, 7,095
     - 40,750, 7,411, 3,790
   * - Idle, share of full load
     - 1.566 mW, 5.2%
     - 1.196 mW, 4.2%
   * - Setup at SS, func and shift
     - +41.7 ps, +5,837 ps
     - +15.0 ps, +5,778 ps
   * - Hold at FF, func and shift
     - +9.7 ps
     - +10.3 ps
   * - Gate enables, least setup at SS and hold at FF, both modes
     - +372.5 ps, +44.9 ps
     - +372.5 ps, +44.9 ps
   * - Taps from their budget, insertion (func, shift), skew (SS, FF)
     - 3.0 ps, 273.3 and 317.2 ps, 21.3 and 17.1 ps
     - 3.0 ps, 273.3 and 317.2 ps, 21.3 and 17.1 ps
   * - Port registers from their mean, SS and FF
     - 4.6 ps, 6.1 ps
     - 4.6 ps, 6.0 ps
   * - IR drop, VDD and VSS (estimates)
     - 0.82%, 0.78%
     - 0.81%, 0.77%
   * - Frozen: added, removed, resized, moved, rerouted
     - 0, 0, 0, 0, 141 (against release 1.0)
     - 0, 0, 17,446, 0, 0 (against release 1.1)
   * - Wire length
     - 261,843 um
     - 261,843 um
   * - Mutants, all and control; coverage of lines and branches
     - 93.3%, 85%; 100%, 99.6%
     - 93.3%, 85%; 100%, 99.6%

The clock network keeps every cell of release 1.1, and the flops that moved
from L to R changed their clock pins' load by under 0.02 fF each, so the
routed taps and leaves read as in release 1.1 within 0.1 ps.

``signoff run signoff/piedmont_power.toml --record`` on the same build then
wrote the configuration's rows into ``runs/signoff.csv`` and ended with
``SIGNOFF OPEN piedmont-power (not signed off): 29 passed; open: goals``.

The sign-off's DRC ran on 44 of the die's 216 windows. Because the swaps
change implant layers across the die, three more draws on release 1.2's GDS
(``signoff run signoff/piedmont_power.toml --only drc --seed N`` for seeds 1
to 3, each with its own ``--out``) ran too, and each passed with 0 judged
markers. The draws may overlap, so the die is not covered whole. The IR
figures rest on the SRAMs' stated power and typical-only views, exist for
SS only, and feed each rail along its whole M9 straps; the via-fed check of
run 11 was not repeated on release 1.2.
