Run 10: release 1.1
===================

Run 10 is the release of the block with the supply ECO. A clean clone at
commit 70cbaba was built with ``make signoff SIGNOFF_ARGS=--release``: release
1.0 from the RTL to GDS and its views, then the supply ECO on release 1.0's
final database and the ECO's views, then the release runs of both sign-off
configurations with the project's own checks on each layout. Both final
layouts equal those of run 09 to the byte (the same digests of
``build/piedmont/final.def`` and ``build/piedmont_grid/final.def``), so runs
09 and 11 describe the released layout too.

Verdicts and own checks
-----------------------

Release 1.0's configuration (``signoff/piedmont.toml``)::

   SIGNOFF PASS piedmont: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   clock check: every limit met
   readback: 68 passed, 0 failed
   readback: every damage found
   paths: PASS every section produced, every gate enable timed with no exception and met
   utilization: PASS 58.4% of the core (starting target 54%)
   slvt: PASS 13.7% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6881 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.565 mW is 5.2% of full load 30.100 mW (limit 15%), activity from a gate-level simulation of the netlist
   ir map: VDD worst 14.56 mV at 6.34, 19.10
   ir map: VSS worst 10.72 mV at 129.01, 110.16

The supply ECO's configuration (``signoff/piedmont_grid.toml``)::

   SIGNOFF PASS piedmont-grid: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       6 of 6 items passed, 279 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   clock check: every limit met
   PASS func slow insertion 273.3 ps at u_tx_capture.u_ram.u_ram/wclk, limit 350
   PASS func slow skew 21.3 ps (bank 252.0 to capture 273.3), limit 80
   readback: 68 passed, 0 failed
   readback: every damage found
   paths: PASS every section produced, every gate enable timed with no exception and met
   utilization: PASS 58.4% of the core (starting target 54%)
   slvt: PASS 13.7% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6881 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.566 mW is 5.2% of full load 30.110 mW (limit 15%), activity from a gate-level simulation of the netlist
   lef pins: PASS size and all 298 pins equal
   lef pins: the moved supply pin was found
   ir map: VDD worst 5.15 mV at 129.01, 109.89
   ir map: VSS worst 4.93 mV at 108.76, 33.48

Both reports mark the run as a release, with no check left unrun and nothing
pending. The record checks compared each configuration's figures with its
rows of ``runs/signoff.csv`` (runs 07 and 09) and found all 21 within 2%. The
goals of the ECO's configuration hold: ``ir_drop_pct`` 0.818 against at most
1.25, and ``nets_rerouted`` 141 against at most 150. The whole target took
67 minutes on eight threads, of which the two sign-off runs took about
14 and 17 minutes.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - IR drop ``VDD`` at SS (estimate)
     - 2.31% (14.56 mV), observation capture SRAM
     - 0.82% (5.15 mV), lane 1 LUT clock buffer
   * - IR drop ``VSS`` at SS (estimate)
     - 1.70% (10.72 mV), lane 1 LUT clock buffer
     - 0.78% (4.93 mV), regional clock buffer
   * - Left of the specification's 2.5% per rail, for the chip's grid
     - 0.19% on ``VDD``
     - 1.25% kept for the chip, and 0.43% on ``VDD`` to spare in the block
   * - Setup at SS, hold at FF
     - +41.8 ps, +9.7 ps
     - +41.7 ps, +9.7 ps
   * - Gate enables, least setup and hold
     - +374.6 ps, +44.9 ps
     - +372.5 ps, +44.9 ps
   * - Largest tap error, ``clk_dp`` insertion at SS, skew at SS and FF
     - 4.1 ps, 270.7 ps, 21.3 and 18.0 ps
     - 3.0 ps, 273.3 ps, 21.3 and 17.1 ps
   * - Signal wire, on M7
     - 261,792 um, 17,163 um
     - 261,843 um, 16,529 um
   * - Supply straps on M7, on M8 (each net)
     - 8 at 21.6 um, 5 at 21.6 um
     - 16 at about 10.8 um, 10 at about 10.8 um
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 141
   * - Power at full load, SRAMs included (estimate)
     - 60.3 mW
     - 60.3 mW
   * - Idle over full-load standard-cell power
     - 5.2%
     - 5.2%

The drop of each rail, on one scale for both releases, from ``make ir-maps``
(``scripts/ir_map.py``) on this run's sign-off IR files:

.. image:: ../doc/images/ir_1.0_VDD.png

.. image:: ../doc/images/ir_1.1_VDD.png

.. image:: ../doc/images/ir_1.0_VSS.png

.. image:: ../doc/images/ir_1.1_VSS.png

After the run, the supply metal check that was added later (``make
check-supply-metal``) compared the two final layouts of this build::

   supply metal: VDD: 25136 start shapes, 0 removed or changed, added 16 M7, 5 M8, 160 via6_7, 120 via7_8, 40 via8_9
   supply metal: VSS: 25255 start shapes, 0 removed or changed, added 8 M7, 5 M8, 160 via6_7, 120 via7_8, 40 via8_9
   supply metal: PASS every start shape kept, added metal only on M7, M8 and V6 to V8

What was not checked
--------------------

The sign-off's DRC ran on 44 of the die's 216 windows. After the run, three
more draws on release 1.1's GDS (``signoff run signoff/piedmont_grid.toml
--only drc --seed N`` for seeds 1 to 3, each with its own ``--out``) passed
too, with 0 judged markers. The draws may overlap, so the die is not covered
whole. The IR figures rest on the SRAMs' stated power and typical-only
views, and exist for SS only. The release IR check feeds each rail along its
whole M9 straps, and run 11 gives the drop through one via on each strap
every 21.6 um.
