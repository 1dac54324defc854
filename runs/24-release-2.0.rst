Run 24: release 2.0
===================

A clean clone of commit c37bd87 on an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized the sources, built every layout
stage to GDS, wrote and read back the hand-off views, ran the whole sign-off
under the release bars and then every own check, with no other job in its
build folder. It took 32 minutes on eight threads (05:13 to 05:45)::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS piedmont: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv`` of
run 23 and found all within 2%. The final DEF is byte for byte run 23's
(SHA-256 afb811f8...), so run 23's figures stand for the release:
standard-cell power 28.3815 mW at sign-off against the goal of 28.386 mW,
setup +23.8 ps at SS, hold +10.0 ps at FF, static drop 1.01% on VSS.

Every own check passed: the clock check (taps within 5.5 ps of the plan,
insertion 296.0 and 335.7 ps, skew 27.3 and 18.5 ps, port registers within
8.5 and 7.2 ps), the path report (every gate enable met with no exception),
the integration report, the read-back of 68 views with 0 failed and every
damage of the self-test found, utilization 58.7%, SLVT 6.9%, idle 1.137 mW
(4.0% of 28.768 mW), the scan shift through 16 chains of 6,929 flops, the
four-state reset check, the 298 abstract pins and the supply metal equal to
release 1.3's with both failing cases, and the drop fed through vias (VDD
5.38 mV, VSS 7.21 mV, 1.14%). The failing lines in the log are those of the
self-tests' damaged inputs, each found as it must be.

Not run in this run: the three further DRC draws, which ran on run 23's GDS
(``signoff run signoff/piedmont.toml --only drc --seed N`` for seeds 1 to 3,
all passed), and ``make report-power-saturating`` (28.688 mW on the
testbench's saturating burst against 28.768 mW on the workload, run 23's
layout). The project's power check still reads 28.768 mW against release
1.2's 28.710 mW, listed in ``tb/pending``.

CI (``bash .ci/run``) on a clean clone of the following commit failed one
step, the equivalence self-test: the damaged gate that the test case picks,
the first AND of the level selector, now lies in the saturation mark, and
the proof ended with no verdict (exit 2) after 12 minutes instead of finding
the difference. Commit 893f46b picks the first such AND that drives a
register's data pin, and the proof then reports the netlist not equivalent
in about 90 seconds. The release's layout and sign-off do not read the test
case.
