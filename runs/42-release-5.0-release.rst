Run 42: release 5.0, release run
================================

After ``bash .ci/run`` passed on a clean clone of commit 905618d (24 passed,
0 failed, 416 s), a second clean clone of the same commit on an empty build
folder ran ``make signoff SIGNOFF_ARGS=--release``. It took 2,289 s (38
minutes) and rebuilt every stage from synthesis. The final DEF is byte for
byte run 41's.

The sign-off ended in SIGNOFF FAIL under the release bars, on the area goal
alone, which ``tb/pending`` lists as open and the release bars allow no open
item::

   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 7465.9 (at most 7231) [open: 7,465.9 um2 of standard cells against the goal of 7,231 um2 ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL piedmont (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels

The record check found every figure of run 41 again. The lock check had no
locked files beside the clone and was not applicable; ``signoff lock`` passes
in the working checkout.

Every own check that ``make signoff`` runs passed, with its failing case: the
read-back (68 passed, 0 failed, every damage found), the clock check (every
limit met, detuned tap and unreadable plan found), the chain rule on the
clock tree stage's and final layouts (6,687 flops in 16 chains), the path
report (every gate enable timed with no exception and met, both planted
exceptions found), utilization 58.1%, SLVT 26.2%, the scan shift through 16
chains, the four-state check, the power limits (37.059 and 68.364 mW, the
raised total found), the own checks' bad inputs, the abstract's 298 pins and
the supply metal on all 40 layers (each with its moved pin or strap found),
the drop through vias (0.953%), the hand-off ports in both timers (every bad
input failed) and the power at 1228.8 MHz (30.901 mW).

Release 5.0 is therefore commit 905618d, built and recorded from a clean
clone, and not signed off: its area goal stays open. Release 4.0 (commit
611d1da) stays the last release signed off under the release bars.
