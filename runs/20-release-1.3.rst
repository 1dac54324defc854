Run 20: release run of release 1.3
==================================

A clean clone at commit dd3e5cd with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt release 1.0 from synthesis to GDS, the
supply ECO (release 1.1), the power ECO (release 1.2) and the functional ECO
(release 1.3) with its patched copy's synthesis, wrote and read back every
release's hand-off views, and ran the four sign-off configurations under the
release bars, each followed by the own checks. It took 98 minutes.

::

   SIGNOFF PASS piedmont: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS piedmont-grid: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL piedmont-power (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL piedmont-sat (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

Releases 1.0 and 1.1 signed off. Release 1.2 failed only on its open power
goal (28.39 against 26.80 mW), and release 1.3 only on its own power goal
(28.57 against 28.486 mW), which the release bars do not allow although
both stand in ``tb/pending``. Every own check of releases 1.0 to 1.2 passed.
Every own check of the four releases passed but one: release 1.3's hand-off
self-test (``make handoff-selftest``) failed, because a second copy of the
remaining own checks was started by hand on the same build while the run was
still in them, and both wrote the damaged views in the same folder. That
second copy passed every step but the via-fed drop, which refused to share
the run's output folder. The self-test, run again alone on the same build
afterwards, found all five damaged views and passed. The via-fed drop of
release 1.3 passed in the run (``PASS ir``).

Release 1.3's final layout from this run is byte for byte the one that run
19 signed off (``final.def`` of both has the same SHA-256), so run 19's
figures stand for it.

The level loop's registers, worst setup slack at SS in the functional mode by
the sign-off (release 1.2 from this run's ``piedmont-power``, release 1.3
from run 19):

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.2
     - Release 1.3
   * - ``level_now``, ``count``
     - +50.34 ps, +16.89 ps
     - +53.63 ps, +18.28 ps
   * - ``error_1``, ``fb_1``
     - +15.64 ps, +15.08 ps
     - +19.38 ps, +16.67 ps
   * - ``partial``, ``slot_term``
     - +15.62 ps, +15.24 ps
     - +15.67 ps, +15.65 ps
   * - ``slot_sum_1``
     - +16.55 ps
     - +16.47 ps

The decision loop and the accumulator keep release 1.2's slack or better.
The slot error sum's ``slot_sum_1`` ends 0.07 ps under release 1.2's, which
misses the aim of keeping every loop path's slack by that much. Its worst
path starts at a ``slot_loop[0]`` bit, which now drives one more buffer
input, and the repair read it as met on the flow's own extraction.
