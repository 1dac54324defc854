Run 28: release 3.0
===================

Before the release run, ``bash .ci/run`` on a clean clone of commit a58042a
with no home folder passed its 19 steps in 324 s (19 passed, 0 failed). A
second clean clone of the same commit on an empty build folder then ran
``make signoff SIGNOFF_ARGS=--release``. It synthesized the sources, built
every layout stage to GDS, wrote and read back the hand-off views, ran the
whole sign-off under the release bars and then every own check, with no
other job in its build folder. It took 27.4 minutes on eight threads::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS piedmont: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv`` of
run 27 and found all within 2%. The final DEF is byte for byte run 27's
(SHA-256 b63be7b4...), and the GDS holds the same geometry (KLayout's layout
comparison; the files differ only in their date records), so run 27's figures
stand for the release: clk_dp at 678.1 ps, standard-cell power 37.009 mW
against the goal of 37.46 mW, static drop 0.872% against 1.25%, setup
+12.7 ps at SS, hold +9.8 ps at FF.

The lock check had nothing to compare in the clone's folder and was not
applicable there. In the working checkout ``signoff lock`` passes, and run
27's lock check passed on the same locked files.

Every own check passed: the clock check (taps within 8.5 ps of the plan,
insertion 294.7 and 348.9 ps, skew 16.8 and 14.1 ps, port registers within
4.7 and 6.3 ps), the path report (every gate enable met with no exception),
the integration report, the read-back of 68 views with 0 failed and every
damage of the self-test found, utilization 60.0%, SLVT 17.5%, idle 1.861 mW
(5.0% of 37.583 mW), the scan shift through 16 chains of 6,929 flops, the
four-state reset check, the 298 abstract pins against release 1.3's and the
supply metal against release 3.0's and release 1.3's tables with their
failing cases, the drop fed through vias (0.968%), both timers on the
hand-off ports, and the power at 1228.8 MHz (31.317 mW, idle 5.7%). The
failing lines in the log are those of the self-tests' damaged inputs, each
found as it must be.

The three further DRC draws ran on run 27's GDS, whose geometry this run
repeats (``signoff run signoff/piedmont.toml --only drc --seed N`` for
seeds 1 to 3): all three passed. ``make report-power-saturating`` was not
run on release 3.0.
