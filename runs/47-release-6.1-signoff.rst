Run 47: release 6.1, the bus reset ECO and its sign-off
======================================================

``make signoff SIGNOFF_ARGS=--record`` at commit 35bd2da rebuilt release
6.0's layout, ran the ECO on its final database, wrote and read back the
ECO's hand-off views, ran the whole sign-off of ``signoff/piedmont_bus_reset.toml``
and every own check on the ECO's build folder. A trial of the same make
target, at the ECO's first commit d893dcd and with the same layout, came
before it and differed only in its record check, which failed because
``runs/signoff.csv`` still held release 6.0's figures::

   fail exceptions: 17, recorded as 16 (within 0.02)
   fail max_delays_ns: 5.2126, recorded as 2.7126 (within 0.0543)

The extra exception is the ECO's bound of 2.5 ns from ``hresetn`` to
``ahb_hreadyout`` and ``ahb_hresp``.

ECO
---

The edit, on the routed database and on the synthesized netlist alike::

   edit: eco_bus_reset_inv (INVx1_ASAP7_75t_R) inverts net5132
   edit: eco_bus_reset_ready (OR2x2_ASAP7_75t_R) drives net5234, after u_ahb._0582_
   edit: eco_bus_reset_okay (AND2x2_ASAP7_75t_R) drives net5235, after u_ahb._0630_
   place: 99 fill cells cleared beside the output buffers
   final: 6 nets to reroute
   router violations: 0
   place: eco_bus_reset_inv at 14.958 107.190
   place: eco_bus_reset_ready at 15.390 107.190
   place: eco_bus_reset_okay at 16.902 109.620

``net5132`` is ``hresetn`` after its input buffer, and the two driven nets
feed the output buffers of ``ahb_hreadyout`` and ``ahb_hresp``. The ECO took
11 seconds. The flow's extraction read setup +17.4 ps and hold +10.1 ps, as
on release 6.0's final layout. OpenSTA on the hand-off views at SS times the
new path from ``hresetn`` at 148.9 ps to ``ahb_hreadyout`` and 132.8 ps to
``ahb_hresp``, against 1,325 ps.

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed
   PASS  goals        13 of 13 items passed
   figures: ... cell_area_um2=7491.3 power_mw=67.624 period_ns=0.6781 setup_slack_ns=0.013692
            hold_slack_ns=0.01004 std_cell_power_mw=36.275 cells_added=3 cells_removed=0
            cells_resized=0 cells_moved=0 nets_rerouted=6
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piedmont: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 6.0 (run 44)
     - Release 6.1 (run 47)
   * - placed cells, standard-cell area
     - 52,494, 7,491.1 um2
     - 52,497, 7,491.3 um2
   * - setup at SS, hold at FF
     - +13.7 ps, +10.0 ps
     - +13.7 ps, +10.0 ps
   * - standard-cell power, total at SS
     - 36.275 mW, 67.624 mW
     - 36.275 mW, 67.624 mW
   * - drop, ideal feed
     - 0.793%
     - 0.793%
   * - wire length
     - 286,209 um
     - 286,216 um
   * - read-back of the hand-off views
     - 68 of 68
     - 68 of 68

The bench, mutants and coverage ran on the patched RTL: 18 of 18 bench runs,
mutants 96.7% (control 90%) with survivors at ``gating_ctrl.sv:61`` and
``:68``, lines 100% and branches 99.6%. The own checks gave release 6.0's
figures: clock check (insertion 303.4 and 328.8 ps, skew 38.5 ps, taps within
4.9 ps), path report, scan chains and shift flush, four-state run on the
patched RTL, power (36.869 mW, idle 5.6%), bad inputs, pins, supply metal,
drop through vias and both timers on the hand-off ports, each with its
failing case.

Equivalence with the patched RTL
--------------------------------

The project's own proof of the ECO's final netlist against the patched RTL,
with release 6.0's synthesis stages as hints, gave no verdict in the trial
after its full budget of 30 minutes (exit 2, no relation found between the
registers of the two designs).

In run 47 it was stopped while it ran, with every other check done. The same
proof with the stages of a synthesis of the patched copy as hints ended in
about a minute (``make eco-equivalence`` at commit 73cb07b on run 47's
layout)::

   equivalence: netlist of final
   equivalence: reference from build/piedmont_bus_reset/src/rtl, DPD_DEPTH=3
   equivalence: PASS

The same proof against release 6.0's RTL ends with a difference at the two
new output gates in 40 s (``make eco-equivalence-bad``).

The sign-off's own ``equiv`` (the layout against the edited synthesized
netlist) and ``rtl`` (the layout against the patched RTL) checks passed in
both runs.
