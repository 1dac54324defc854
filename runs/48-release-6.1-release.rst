Run 48: release 6.1, release run
================================

After CI passed on a clean clone of commit b3aade5 (27 passed, 0 failed,
717 s), ``make signoff SIGNOFF_ARGS=--release`` ran from a second clean clone
of the same commit on an empty build folder. It synthesized and laid out
release 6.0 again, ran the bus reset ECO on its final database, wrote and
read back the ECO's views, and ran the whole sign-off of release 6.1 under
the release bars and every own check on the ECO's layout::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS piedmont: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check had nothing to compare in the clone, which lies outside the
checkout that holds the locked files; it passed in run 47 and in CI. Release
6.0's final DEF and the ECO's final DEF are byte for byte those of run 47.
The read-back passed 68 of 68, the project's proof of the ECO's netlist
against the patched RTL passed and its failing case found the difference,
and every other own check passed with its failing case. The run took 55
minutes.
