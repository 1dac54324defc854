Run 35: release run of release 4.0, signed off
==============================================

After ``bash .ci/run`` passed on a clean clone of commit 611d1da with no
``HOME`` (24 passed, 0 failed, 535 s), a second clean clone of the same
commit ran ``make signoff SIGNOFF_ARGS=--release`` on an empty build folder,
in 2,910 s (48.5 minutes; synthesis on eight threads, the layout stages on
six, with a one-off timing session of four threads beside it for a while).
Every stage was built afresh, and the final DEF is byte for byte run 32's
and run 34's (MD5 3e876639adee8b251bc523ca4ec6abc1). The extraction read
+17.7 ps of setup at SS and +11.7 ps of hold at FF, and shift mode +5,593.9
ps and +11.7 ps, as before.

Under the release bars::

   PASS  power        6 of 6 items passed, 581 s
   PASS  ir           2 of 2 items passed, 672 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 71 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS piedmont: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The figures equal run 34's: ``power_mw`` 68.671, ``std_cell_power_mw``
37.322, ``period_ns`` 0.6781, setup slack 12.471 ps, hold slack 11.647 ps,
49,493 cells from synthesis, 285,073 um of wire. The lock check had no
locked files beside the clone and was not applicable; ``signoff lock``
passes in the working checkout, and run 34's lock check passed.

Every own check that ``make signoff`` runs passed: the hand-off read-back
(68 passed, 0 failed, and every damage found, the joined-inputs reference
among them), the clock check (every limit met), the path report (every gate
enable timed with no exception and met), utilization 61.1%, SLVT 18.6%, the
scan shift through 16 chains of 6,970 flops, the four-state check, the power
check (idle 5.0% of 37.932 mW) and its limits (37.932 and 69.237 mW), the
drop layers and maps of both feeds, the drop through vias (``PASS ir 2 of
2``), the abstract's 298 pins, the supply metal on all 40 layers and on the
14 unchanged ones, the hand-off ports in both timers, and the power at
1228.8 MHz (idle 5.8% of 31.612 mW)::

   readback: func joined inputs, switching together against one by one: setup at slow 17.7 against 18.0 ps, hold at fast 11.7 against 11.7 ps, 2897 gates
   readback: shift joined inputs, switching together against one by one: setup at slow 5593.9 against 5599.1 ps, hold at fast 11.7 against 11.7 ps, 2897 gates
   readback: 68 passed, 0 failed

The failing cases that ran beside them are those of the read-back
(``handoff-selftest``), the power limits (``check-power-goals-bad``), the
abstract's pins and the supply metal. The failing cases of the clock check
(``check-clocks-selftest``), the path report (``report-paths-bad``), the
utilization, SLVT, scan and four-state checks (``check-own-bad``) and the
hand-off ports (``report-reference-pin-bad``) are not part of ``make
signoff`` or of ``make test``, so they did not run in this release run.

Release 4.0 is therefore commit 611d1da, signed off under the release bars.
