Run 14: power recovery, attempt 1, threshold swaps
==================================================

The first attempt of the power recovery plan (release history, Release 1.2,
and run 13) swaps data cells and flops to R, or SL cells to L,
on release 1.1's final database, keeping 15 ps of setup slack at SS on the
sign-off's extraction of release 1.1. ``make power
POWER_MEASURES=threshold`` ran ``eco/power.tcl`` at commit 35365a4 with one
change made during the run (the clock network walk below), and the result
was judged with ``signoff run signoff/piedmont_power.toml --only
timing,power,ir,frozen`` and ``make check-power check-slvt check-clocks`` on
the ECO's folder. The loop took 27,000 candidates, most slack first, in
about two minutes::

   threshold swaps: changes by class
     arithmetic L to R                  2988
     ...
   margins, round 1: 99 changes undone
   margins, round 2: 13 changes undone
   power ECO: setup 15.0 ps at SS, hold 10.3 ps at FF, on release 1.1's extraction
   power ECO: 0 cells drive a pin over a slew, load or fanout limit

.. list-table::
   :header-rows: 1

   * - Class
     - L to R
     - SL to R
     - SL to L
   * - arithmetic
     - 2,969
     - 267
     - 272
   * - other logic
     - 10,385
     - 1,688
     - 872
   * - repair buffers
     - 230
     - 132
     - 75
   * - flops
     - 557
     -
     -

17,447 cells changed master. No cell moved and no net was rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Attempt 1
   * - Full-load standard-cell power, own check
     - 30.110 mW
     - 28.710 mW (-4.6%)
   * - ``power_mw - macro_power_mw``
     - 29.786 mW
     - 28.386 mW (-4.7%)
   * - internal, switching, leakage (sign-off, SRAMs included)
     - 33.957, 10.580, 1.411 mW
     - 32.902, 10.463, 1.182 mW
   * - sequential, combinational, clock (sign-off)
     - 11.342, 14.300, 4.144 mW
     - 11.231, 13.015, 4.141 mW
   * - R, L, SL standard cells
     - 24,523, 20,333, 7,095
     - 40,751, 7,411, 3,789
   * - SLVT share (own check)
     - 13.7%
     - 7.3%
   * - Idle and its share of full load (own check)
     - 1.566 mW, 5.2%
     - 1.196 mW, 4.2%
   * - Setup at SS, func and shift (sign-off)
     - +41.7 ps, +5,837 ps
     - +15.0 ps, +5,778 ps
   * - Hold at FF, func and shift (sign-off)
     - +9.7 ps, +9.7 ps
     - +10.3 ps, +10.3 ps
   * - IR drop, VDD and VSS
     - 0.82%, 0.78%
     - 0.81%, 0.77%
   * - Taps from their budget, insertion, skew (clock check, SS func)
     - 3.0 ps, 273.3 ps, 21.3 ps
     - 3.0 ps, 273.3 ps, 21.3 ps
   * - Insertion in shift mode at SS (clock check)
     - 317.2 ps
     - 334.3 ps
   * - Port registers from their mean, SS and FF
     - 4.6 ps, 6.1 ps
     - 4.6 ps, 6.0 ps
   * - Frozen: added, removed, resized, moved, rerouted
     -
     - 0, 0, 17,447, 0, 0
   * - Wire length
     - 261,843 um
     - 261,843 um (no wire changed)

The sign-off's frozen check failed on ``clock_tree``: the ECO had swapped
``input2625``, the ``scan_clk`` port's buffer, from SL to R. ``scan_clk`` is
a clock only in shift mode, so the walk of the clock network, which started
from the clocks of the functional constraints, missed it, and the shift
mode's insertion rose by 17 ps. The walk now starts from ``scan_clk`` as
well (commit 8d08a56), and the same attempt then changed 17,446 cells. Every other check that ran passed. The gate enables are within the
sign-off's slack figures above, since no exception covers them.

Attempt 1 recovers 1.40 mW, under half of the 3.0 mW needed. The swaps used
the slack: 1,086 endpoints now have 15 to 25 ps, against none in release
1.1, and the data cells still in L or SL (4.5 mW, of which 2.0 mW is
internal power) nearly all lie on paths with under 25 ps. The loop took the
cells with the most slack first, whatever their power, so cells of little
activity used slack that busier cells on the same paths could have saved
more with. The clock network (4.14 mW, 305 of its cells SL) was not
touched.
