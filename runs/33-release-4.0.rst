Run 33: release run of release 4.0
==================================

Cause of the stopped power and drop checks, found after this run: the locked
limits then named the stated power of a macro that the layout does not hold
(``fakeram_256x64``). Once they stated the power of the layout's 128x64 SRAMs
only, the sign-off measured power and drop on the same layout (run 34).

After ``bash .ci/run`` passed on a clean clone of commit 2eac477 with no
``HOME`` (24 passed, 0 failed, 501 s), a second clean clone of the same
commit ran ``make signoff SIGNOFF_ARGS=--release`` on an empty build folder,
in 2,266 s (37.8 minutes) on eight threads for synthesis and six for the
layout stages. Every stage was built afresh, and the final DEF is byte for
byte run 32's. The clock tree, route, ECO and final stages read +17.7 ps of
setup at SS and +11.7 ps of hold at FF, as in run 31.

Under the release bars the pending list does not count, so the rows that
begin with ``tool:`` end as errors::

   ERROR power        0 of 1 items passed, 455 s
         error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 455 s
   ERROR goals        4 of 7 items passed, 0 s
   SIGNOFF FAIL piedmont (not signed off): 26 passed; failed: power, ir, goals; not applicable: lock, frozen, antenna, rebuilt, levels

The 26 checks that passed are those of run 32, with ``record`` among them:
the figures lie within 2% of ``runs/signoff.csv``. The lock check had no
locked files to compare in the clone and was not applicable; ``signoff
lock`` passes in the working checkout. Release 4.0 is therefore not signed
off, and cannot be until the sign-off's power check takes a table of stated
macro powers that names a macro the layout does not hold.

The own checks gave the figures of run 32. They passed, each with its
failing case, except:

* the read-back of the hand-off views, shift mode at SS, 5.28 ps apart (run
  31 gives the cause);
* ``make report-ir-layers`` and ``make ir-top-vias``, which read the
  sign-off's drop results, which were not written.

The power check read 37.932 mW at full load and 69.237 mW with the SRAMs,
idle 5.0%, the drop check 1.113% through vias at worst, the clock check met
every limit, and the path report timed every gate enable with no exception.
``make check-clocks-selftest`` passed on run 32's layout at commit 2eac477
(not part of ``make signoff``).
