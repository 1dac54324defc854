Run 45: release 6.0, release run
================================

After ``bash .ci/run`` passed on a clean clone of commit 2fd1c66 (24 passed,
0 failed, 446 s), a second clean clone of the same commit on an empty build
folder ran ``make signoff SIGNOFF_ARGS=--release``. It took 2,348 s (39
minutes) and rebuilt every stage from synthesis. The synthesized netlist is
byte for byte the one that release 5.0's layouts were built from (run 41's
build), and the final DEF is byte for byte run 44's.

The sign-off ended in SIGNOFF PASS under the release bars::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS piedmont: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check found every figure of run 44 again. The lock check had no
locked files beside the clone and was not applicable; ``signoff lock`` passes
in the working checkout.

Every own check that ``make signoff`` runs passed, with its failing case: the
read-back (68 passed, 0 failed, every damage found, with the moved reference
of commit e991d5a), the clock check (every limit met, detuned tap found,
unreadable plan refused), the chain rule on the clock tree stage's and final
layouts (6,687 flops in 16 chains), the path report (every gate enable timed
with no exception and met, both planted exceptions found), utilization 56.0%,
SLVT 26.2%, the scan shift through 16 chains, the four-state check, the power
limits (36.869 and 68.174 mW, the raised total found), the own checks' bad
inputs, the abstract's 298 pins against release 6.0's table and the supply
metal on all 40 layers against release 6.0's table (each with its moved pin
or strap found), the drop through vias, the hand-off ports in both timers
(every bad input failed) and the power at 1228.8 MHz (30.745 mW, idle 6.5%).

Release 6.0 is therefore commit 2fd1c66, signed off under the release bars
from a clean clone. Its figures are run 44's.
