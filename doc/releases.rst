Piedmont-RFPWM release history
==============================

You build and judge each release of the block from its own commit with
``make signoff``. Releases 1.1 to 1.3 were ECOs in a chain on release 1.0's
routed database, each with a sign-off configuration of its own, so the
release run of each one rebuilds the releases before it. Releases 2.0 to 6.0
were built anew from synthesis, and release 6.1 is again an ECO, on release
6.0's final layout. A release is signed off only when
its release run ends in SIGNOFF PASS. Releases 1.2 and 1.3 did not, because
each missed its power goal, and release 5.0 did not, because it missed its
area goal.

The figures below are each release's own, against the limits and goals that
it was built for. Power with the SRAMs and static drop rest on the SRAMs'
typical-only views and stated powers, at SS only, and are estimates. The run
records give the failing paths, diagnoses and fixes behind each release.

Release 1.0
-----------

Release 1.0 is commit 2d4cc2e, the first release of the block, with clk_dp
at 1228.8 MHz (813.8 ps), one ``fakeram_256x64`` LUT in each lane and two
``fakeregfile_128x64`` capture memories. After the RTL freeze the level
selector was changed to shape the error of all four slots to second order at
every dwell, and every setup repair keeps a margin of 30 ps (run 06). The
whole sign-off at commit ce3e701 ended in SIGNOFF PASS (run 07). The release
run from a clean clone of 2d4cc2e ended in SIGNOFF PASS under the release
bars in 35 minutes, with a final layout byte for byte run 07's (run 08).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Setup at SS, hold at FF
     - at least 0 ps
     - +41.8 ps, +9.7 ps
     - 08
   * - clk_dp insertion at SS, functional and shift mode
     - at most 350 ps
     - 270.7 ps, 313.9 ps
     - 08
   * - clk_dp skew at SS and FF, largest tap error against the trunk plan
     - at most 80 ps, 30 ps
     - 21.3 ps and 18.0 ps, 4.1 ps
     - 08
   * - Static IR drop, VDD and VSS
     - at most 2.5%
     - 2.31%, 1.70%
     - 08
   * - Full-load power with the SRAMs, standard cells alone
     - reported
     - 60.3 mW, 30.100 mW
     - 08
   * - Idle over full-load standard-cell power, SLVT share
     - at most 15%, 28%
     - 5.2%, 13.7%
     - 08
   * - Starting utilization at the floorplan stage
     - 54%
     - 56.2%, 2.2 points over
     - 07
   * - Routed utilization, placed cells
     - reported, about 50,000 planned
     - 58.4%, 51,951
     - 08
   * - Mutants caught (all, control), coverage (lines, branches)
     - 85% and 70%, 90%
     - 93.3% and 85%, 100% and 99.6%
     - 08

Release 1.0 set the outline, the regions, the pins and the clock trunk that
releases 1.1 to 5.0 keep (Release 5.0, Outline of releases 1.0 to 5.0). Each
lane's
``fakeram_256x64`` LUT (16.72 x 42.0 um) stood at the west side of its
quadrant, with its lower left corner at x 43.740 or 110.646 um and y 68.160
um (north) or 2.160 um (south), which left 24 um around the centre line. The
trees were SLVT cells built to a leaf budget of 260 ps (run 07).

Open on release 1.0:

* The static drop used 2.31% of the specification's 2.5% on VDD, which left
  the chip's grid 0.19%. Release 1.1 took this up.
* Five mutants survived. The gated-clock check catches three, and two can be
  shown only by a bus master that breaks AHB-Lite (run 08).
* The equivalence of the final netlist with the RTL was a proof for all but
  1,778 of 21,408 compare points, which rest on 20,000 random cycles, and it
  held ``scan_en`` at 0 (run 08).
* The sign-off's DRC ran on 44 of the die's 216 windows, and three further
  draws passed (run 08). The draws may overlap, so the die was not covered
  whole. The kit has no antenna rules and no LVS deck, so the sign-off traced
  the metal and vias to the cells' pins and extracted no device.
* Two commit messages from before this release are inexact. One names the
  equivalence self-test target by an old name that held the tool's name, and
  commit 216b2d5 regenerated the layout pictures without saying so.

Release 1.1
-----------

Release 1.1 is commit 70cbaba. Release 1.0 left the chip's grid almost none
of the 2.5% per rail, so the specification now gives the block 1.25% per
rail (specification, Supply). Release 1.1 reaches that share with a supply ECO
on release 1.0's routed database (``make grid``). The ECO adds one M7 and one
M8 strap per net in every 21.6 um, changes no cell, and reroutes only the
signal nets that the new M7 metal displaces. Its sign-off at commit 70ecb37
ended in SIGNOFF PASS (run 09). The release run of both configurations from a
clean clone of 70cbaba ended in SIGNOFF PASS in 67 minutes, with both final
layouts byte for byte run 09's (run 10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Measured
     - Run
   * - Static drop, ideal feed, VDD and VSS (goal)
     - at most 1.25%
     - 0.82%, 0.78%
     - 10
   * - Static drop through one via on each M9 strap every 21.6 um
     - at most 1.25%
     - 0.90%, 1.02%
     - 11
   * - Nets rerouted (goal)
     - at most 150
     - 141
     - 10
   * - Setup at SS, hold at FF
     - at least 0 ps
     - +41.7 ps, +9.7 ps
     - 10
   * - Largest tap error, clk_dp insertion at SS
     - at most 30 ps, 350 ps
     - 3.0 ps, 273.3 ps
     - 10
   * - Idle over full-load standard-cell power
     - at most 15%
     - 5.2%
     - 10

The grid stage has laid these straps itself since release 2.0 (floorplan
document, Power grid).

Open on release 1.1:

* The drop through vias was judged for one pattern of top straps, laid over
  the block's own M8 supply straps. A top grid with sparser straps would drop
  more (run 11).
* Three further DRC draws passed on its GDS (run 10). The draws may overlap.

Release 1.2
-----------

Release 1.2 is commit 765ac13. Every milliwatt of the block costs eight of the
chip's thermal budget, so the specification asks release 1.2 for at least 10%
less standard-cell power at full load than release 1.1 (specification, Power).
Release 1.2 is a power ECO on release 1.1's routed database (``make power``),
which swapped 17,446 cells to a higher threshold voltage wherever every path
through them kept 15 ps of setup slack. The function, registers, scan chains,
supply metal, pins and outline stayed as they were. Run 13 gives release 1.1's
power by class, and runs 14 to 16 the three attempts, of which release 1.2 is
the first.

The whole sign-off at commit a49b4e0 passed every check but the power goal,
and the configuration's record then written ended in SIGNOFF OPEN (run 17).
The release run from a clean clone of 765ac13 signed off releases 1.0 and
1.1, and ended in SIGNOFF FAIL for release 1.2 on its power goal alone,
because the release bars allow no open item (run 18). Release 1.2 is
therefore not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Measured
     - Run
   * - Standard-cell power at full load, sign-off (goal, 10% under
       release 1.1's 29.786 mW of run 13)
     - at most 26.80 mW
     - 28.386 mW, 4.7% under release 1.1
     - 17
   * - Standard-cell power at full load, project's check
     - at most 27.09 mW
     - 28.710 mW, 4.6% under release 1.1
     - 17
   * - Setup at SS, hold at FF
     - at least 0 ps
     - +15.0 ps, +10.3 ps
     - 17
   * - Idle share, SLVT share
     - at most 15%, 28%
     - 4.2%, 7.3%
     - 17
   * - Static drop, ideal feed, VDD and VSS
     - at most 1.25%
     - 0.81%, 0.77%
     - 17

The second and third attempts also moved the clock trees to L and saved
0.63 mW more, but failed the port-register spread (21.9 ps, run 15) or the
shift-mode read-back at ``scan_out[0]`` (1.12 and 1.11 ps, runs 15 and 16).

Open on release 1.2:

* The power limit is missed by both measures. The best attempt reached
  27.760 mW by the sign-off's figure and 28.170 mW by the project's check,
  with the hand-off model's read-back 1.11 ps apart, over the 1 ps allowed
  (runs 15 and 16).
* The drop through vias was not judged on release 1.2 (run 17).

Release 1.3
-----------

Release 1.3 is commit dd3e5cd. It adds ``LEVEL_SAT``, the count of
saturated level-loop samples (specification, Saturation count), as a
functional ECO on release 1.2's routed database (``make sat``). The RTL,
model and testbench changes are patches that the build applies to a copy, so
release 1.0's sources stay as they were. The whole sign-off at commit d4cf376
passed every check but its power goal (run 19). The release run from a clean
clone of dd3e5cd rebuilt releases 1.0 to 1.3 in 98 minutes, and ended in
SIGNOFF FAIL for releases 1.2 and 1.3 on their power goals only (run 20).
Release 1.3 is therefore not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Measured
     - Run
   * - Standard-cell power at full load, sign-off (goal, release 1.2's
       figure plus 0.10 mW)
     - at most 28.486 mW
     - 28.570 mW
     - 19
   * - Cells added, removed, resized and moved, nets rerouted (goals)
     - at most 400, 0, 150 and 0, 800
     - 382, 0, 94 and 0, 561
     - 19
   * - Setup at SS, hold at FF
     - at least 0 ps
     - +14.6 ps, +10.4 ps
     - 19
   * - Idle share, SLVT share
     - at most 15%, 28%
     - 4.2%, 7.4%
     - 19
   * - Static drop, ideal feed and through vias, worst rail
     - at most 1.25%
     - 0.81%, 1.01%
     - 19

The ECO added 48 registers, 318 logic cells and two clock leaf buffers,
edited the bus decode and the register bank's read data by hand, and swapped
94 start cells to faster flavours, with every other start cell locked (run
19). These ECO stages have since left main.

Open on release 1.3:

* The power goal is missed by 0.084 mW, listed in ``tb/pending`` up to
  release 5.0. The
  mark's logic toggles in every cycle of the workload, and the repair of the
  touched paths took 94 cells to faster flavours (run 19).
* The slot error sum's ``slot_sum_1`` ends 0.07 ps under release 1.2's
  slack, which misses the aim of keeping every loop path's slack (run 20).
* In the release run the hand-off self-test failed, because a second copy of
  the own checks was started by hand on the same build. Run again alone on
  that build, it passed (run 20).

Release 2.0
-----------

Release 2.0 is commit c37bd87, the block implemented anew from synthesis
with ``LEVEL_SAT`` in the sources, release 1.1's supply metal laid by the
grid stage, and power planned into synthesis, the clock tree and placement.
It replaces the chain of ECOs and keeps release 1.3's outline, pins and
function, so chip integration drops it in where release 1.3 sits. The trees
below the regional gates are LVT cells, with a leaf budget of 280 ps. Runs 21
and 22 give the first layouts and five power attempts, of which the fifth is
the release. The whole sign-off at commit 41cb70b ended in SIGNOFF PASS with
both goals met (run 23). The release run from a clean clone of c37bd87 ended
in SIGNOFF PASS under the release bars in 32 minutes, with a final DEF byte
for byte run 23's (run 24). Release 2.0 stays the database for a product
with clk_dp at 1228.8 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Measured
     - Run
   * - Standard-cell power at full load, sign-off (goal, release 1.2's)
     - at most 28.386 mW
     - 28.382 mW
     - 23
   * - Standard-cell power at full load, project's check (release 1.2's)
     - at most 28.710 mW
     - 28.768 mW, 0.058 mW over
     - 23
   * - The specification's 10% under release 1.1, sign-off and project's
       check
     - at most 26.80 mW, 27.09 mW
     - missed
     - 23
   * - Static drop, worst rail, ideal feed (goal) and through vias
     - at most 1.25%
     - 1.01%, 1.14%
     - 23
   * - Setup at SS, hold at FF
     - at least 0 ps
     - +23.8 ps, +10.0 ps
     - 23
   * - clk_dp insertion at SS, functional and shift mode
     - at most 350 ps
     - 296.0 ps, 335.7 ps
     - 23
   * - Skew at SS and FF, largest tap error
     - at most 80 ps, 30 ps
     - 27.3 ps and 18.5 ps, 5.5 ps
     - 23
   * - Idle share, SLVT share, routed utilization
     - at most 15%, 28%, reported
     - 4.0%, 6.9%, 58.7%
     - 23

On the testbench's saturating burst the project's check read 28.688 mW,
against 28.768 mW on the workload (run 24, on run 23's layout).

The threshold voltage measure moved into the flow: cells go to R where paths
keep 18 ps after the tree and on the global routes, and the bus trees stay
SLVT for the read-back (runs 21 and 22; floorplan document, Threshold voltage
and power).

Open on release 2.0:

* The project's power check and the specification's 10% limit are missed,
  both listed in ``tb/pending`` up to release 5.0.
* The AHB ports differ between OpenSTA and the layout tool by about 5 to
  9 ps even with the reference pins taken out of the SDC (hand-off views
  document, What is not checked).
* CI on the commit after the release failed the equivalence self-test,
  whose damaged gate then lay in the saturation mark. Commit 893f46b changed
  the test case. The release's layout and sign-off do not read it (run 24).

Release 3.0
-----------

Release 3.0 is commit a58042a, the speed grade with clk_dp at 1474.56 MHz
(678.1 ps), 12 times the NR rate. It keeps release 2.0's sources, function,
outline, all 298 pins and supply pins, so chip integration drops it in where
release 2.0 sits. Synthesis runs at high effort, which placed the design
24 ps closer to the period than release 2.0's settings (run 25). The grid
stage adds an M5 supply pair beside each SRAM halo, where the rows' rails
ended fed from one side (run 26), and every stage reads its constraints once
its parasitics exist, as the sign-off does. Run 26 gives the four layouts
that led to the release, the fourth with the scan outputs' cells in L.

The whole sign-off at commit bbbd41f ended in SIGNOFF PASS with its three
goals met (run 27). After CI passed on a clean clone of a58042a (19 passed,
324 s), the release run from a second clean clone ended in SIGNOFF PASS
under the release bars in 27.4 minutes, with a final layout byte for byte
run 27's (run 28). Release 3.0 stays the database for the
``fakeram_256x64`` LUTs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Measured
     - Run
   * - clk_dp period (goal)
     - at most 678.1 ps
     - 678.1 ps
     - 27
   * - Standard-cell power at full load, sign-off (goal, 10% more energy
       a cycle than release 2.0's 23.10 pJ)
     - at most 37.46 mW
     - 37.009 mW (25.10 pJ a cycle)
     - 27
   * - Standard-cell power at full load, project's check
     - at most 37.97 mW
     - 37.583 mW
     - 27
   * - Total at SS with the SRAMs, sign-off
     - reported
     - 70.232 mW
     - 27
   * - The same layout at 1228.8 MHz, project's check
     - reported beside release 2.0's 28.768 mW
     - 31.317 mW
     - 27
   * - Static drop, worst rail, ideal feed (goal) and through vias
     - at most 1.25%
     - 0.872%, 0.97%
     - 27
   * - Setup at SS (functional, shift), hold at FF
     - at least 0 ps
     - +12.7 ps, +5,804 ps, +9.8 ps
     - 27
   * - Decision loop at SS (``slot_term``, ``slot_sum_1``, ``level_now``)
     - at least 0 ps
     - +23.1, +24.7, +38.6 ps
     - 27
   * - Every clock gate enable, both modes, SS and FF
     - at least 0 ps
     - setup +281.1 ps, hold +47.4 ps
     - 27
   * - clk_dp insertion at SS, functional and shift mode
     - at most 350 ps
     - 294.7 ps, 348.9 ps
     - 27
   * - Skew at SS and FF, largest tap error, port registers from their mean
     - at most 80 ps, 30 ps, 15 ps
     - 16.8 ps and 14.1 ps, 8.5 ps, 4.7 ps and 6.3 ps
     - 27
   * - I/Q in to frame out, throughput
     - at most 40 cycles, 4 slots a cycle
     - 31 cycles (21.0 ns), 4.000
     - 27
   * - Idle share, SLVT share
     - at most 15%, 28%
     - 5.0%, 17.5%
     - 27
   * - Routed utilization, placed cells
     - reported, about 50,000 planned
     - 60.0%, 54,630 (49,677 from synthesis)
     - 27
   * - Mutants caught (all, control), coverage (lines, branches)
     - 85% and 70%, 90%
     - 93.3% and 85%, 100% and 99.6%
     - 27

The starting utilization at the floorplan stage was not recorded for
release 3.0. On the workload's signal the level loop gives -66.5 dB in the
100 MHz channel at the reset dwell of 2 at 1474.56 MSPS, against -61.2 dB at
1228.8 MSPS (Level loop shaping analysis, Results at both clk_dp rates).

.. image:: images/ir_3.0_VSS.png
   :alt: Static IR drop on VSS, release 3.0

The picture shows the worst VSS drop in each 2.16 um square of release 3.0
(``make ir-maps``, run 27). The worst point is the clk_dp root buffer at the
east edge.

Release 3.0 also brought the L slew buffers at placement, no ``BUFx16f`` in
any tree or repair, constraints read again once parasitics exist, and the
scan outputs' cells in L (runs 25 to 27). Its shift-mode insertion reached
348.9 ps, because the scan_clk port buffer sat 7 um from its pin with the
west branch on its net (run 27's clock check; floorplan document, Clock
trunk plan, Shift mode).

Open on release 3.0:

* At placement, before the first clock tree, two endpoints of lane 3's
  scaling multiplier lay 1.5 ps beyond 5% of the period (-35.4 against
  -33.9 ps, run 25). Their start is an ``SDFHx1`` gain register driving
  13 fF, which the repair after the tree sizes. No RTL change was made, and
  the miss was listed in ``tb/pending`` up to release 5.0.
* Shift-mode insertion at SS is 348.9 ps at lane 3's SRAM clock pin, 1.1 ps
  under the limit (run 27). The cause was the scan_clk port buffer, 7 um from
  its pin with the west branch on its net. Release 4.0 moves it (run 30), and
  release 3.0 is not mended.
* The hand-off read-back in shift mode at SS passes with 0.93 ps against the
  1 ps allowed, and only since the ECO stage gives the scan outputs' buffers
  and inverters the L flavour (run 27).
* The same layout draws 31.317 mW at 1228.8 MHz, 2.55 mW over release 2.0,
  in its faster cells (17.5% SLVT) and 1,575 more repair buffers (run 27).
  Release 2.0 therefore stays the database at that clock.
* Five mutants of the sign-off's draw survive, as in run 23 (run 27). Two of
  them, the ``DPD_TAP[3]`` decode and the load of ``req_wdata``, can be shown
  only by a bus master that breaks AHB-Lite.
* The flow's repair margin of 18 ps rests on the gap between its own timing
  and the sign-off's. The flow's extraction read +17.9 ps of setup and the
  sign-off +12.7 ps, on another path (run 27).
* The layout tool is stricter than OpenSTA on the clk_dp outputs by up to
  32.2 ps at SS and 19.1 ps at FF (run 27).
* The saturating-stream power was not measured (run 28).

Release 4.0
-----------

Release 4.0 is commit 611d1da. Each lane's LUT is held in two
``fakeram7_128x64`` banks, one for levels 0 to 3 and one for levels 4 to 7,
and each bank is clocked through a bank gate of its own only in the cycles
in which it is read or written (specification, Memories). The block then
holds ten macros. The function, registers, address map, latency of 31
cycles, clk_dp at 678.1 ps, outline and pins are release 3.0's. Beside
release 3.0's goals for the period, the standard-cell power and the drop,
release 4.0 has a goal of its own, a total power at SS with the SRAMs no
higher than release 3.0's.

The placed trial found the bank gate enables down to -18.8 ps, on paths
from the register bank (run 29). Each lane now registers the LUT write
request and address, so that every bank gate enable starts at a flop beside
its banks (design review, AA1). The clock tree stage hangs each bank gate one
level above the leaf buffers and puts the scan_clk port buffer at its pin for
the clk_dp mux alone (run 30). The bank gates are ``ICGx8DC`` in SL, so that
the bank clock pins land with their lanes' flops (run 31). The two banks
stand in the old LUT column, the inner bank 3.36 um nearer the centre line
than the old LUT (Release 5.0, Outline of releases 1.0 to 5.0).

The first whole sign-off of this layout ended in SIGNOFF OPEN (run 32) and
the first release run in SIGNOFF FAIL (run 33), because the locked limits
then named the stated power of a ``fakeram_256x64``, which the layout does
not hold, and the power and drop checks stopped on it. With the limits
stating 1.2 mW for each 128x64 macro type only, the sign-off at commit
486879d ended in SIGNOFF PASS, 29 checks passed, with a final DEF byte for
byte run 32's (run 34). After CI passed on a clean clone of 611d1da
(24 passed, 535 s), the release run from a second clean clone ended in
SIGNOFF PASS under the release bars in 48.5 minutes (run 35).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - Run
   * - clk_dp period
     - at most 678.1 ps
     - 678.1 ps
     - 34
   * - Standard-cell power at full load, sign-off
     - at most 37.46 mW
     - 37.322 mW
     - 34
   * - Total at SS with the SRAMs, sign-off (release 3.0's)
     - at most 70.23 mW
     - 68.671 mW
     - 34
   * - Static drop, worst rail, ideal feed
     - at most 1.25%
     - 0.839%
     - 34

Each lane's low bank is clocked in 54.5% of the workload's cycles and its
high bank in 44.9% (run 34). The README gives release 4.0's other targets
against their measured figures.

.. image:: images/ir_4.0_VDD.png
   :alt: Static IR drop on VDD, release 4.0

The picture shows the worst VDD drop in each 2.16 um square of release 4.0
with the ideal feed (``make ir-maps``, run 34). The worst point is lane 1's
low bank. ``ir_4.0_VSS.png`` beside it gives VSS, and ``ir_4.0_vias_VDD.png``
VDD fed through vias. The worst points of run 34:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - ideal, along every M9 strap
     - 5.29 mV (0.839%), lane 1's low bank
     - 5.13 mV (0.814%), the clk_dp mux
   * - one via on each M9 strap every 21.6 um
     - 6.08 mV (0.965%), lane 2's low bank
     - 5.75 mV (0.913%), the clk_dp mux

Release 4.0 started at 57.8% at the floorplan stage, with 7,489.1 um2 of
synthesized cells and 3,451.0 um2 of SRAMs (run 36). Its legal placement
covered about 59% by the detailed placement stage's report, and the routed
layout 61.1% with 8,035.1 um2 of standard cells, 84.5 um2 of taps and the
SRAMs (run 34). The floorplan check then held the frozen outline and the
legal placement between 54% and 60%, with half a point of slack below, and
it passed in the CI run on commit 611d1da (run 35). No run record gives the
check's own utilization figure for release 4.0.

Release 4.0's routed clock, by run 34's clock check on the final layout's
extraction, at SS in the functional mode. The regional gates stood where run
34's floorplan report puts them, and the bank gate and the bank and
always-on tap buffers where run 34's final layout has them. Every tap was
budgeted at 120 ps and every leaf at 280 ps.

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap at x, y (um)
     - Routed tap (ps)
     - Leaves
     - Leaf mean (ps)
     - Leaf range (ps)
   * - lane1
     - 152.982, 56.160
     - 123.6
     - 1,194
     - 277.5
     - 271.0 to 286.6
   * - lane3
     - 152.982, 55.890
     - 123.6
     - 1,162
     - 279.1
     - 266.3 to 284.1
   * - lane0
     - 86.076, 56.160
     - 121.6
     - 1,252
     - 280.4
     - 273.7 to 287.6
   * - lane2
     - 86.076, 55.890
     - 121.7
     - 1,178
     - 278.9
     - 272.7 to 284.0
   * - level
     - 36.720, 55.890
     - 117.1
     - 882
     - 275.4
     - 273.4 to 276.6
   * - front
     - 20.682, 56.160
     - 117.7
     - 538
     - 274.1
     - 272.7 to 275.5
   * - capture
     - 12.636, 56.160
     - 117.9
     - 42
     - 274.7
     - 273.5 to 275.3
   * - bank
     - tap buffer at 19.926, 56.160, gate at 20.898, 83.970
     - 119.0
     - 364
     - 284.0
     - 281.8 to 288.0
   * - always-on
     - 6.912, 56.160
     - 115.6
     - 136
     - 269.5
     - 267.8 to 270.9

Every tap lay within 4.4 ps of its budget (always-on) and every region's
leaves within 13.7 ps of theirs (lane 3). Run 34's clock check in every
session:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Taps (ps)
     - Insertion (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
     - Latest SRAM clock pin (ps)
   * - functional, SS
     - 115.6 to 123.6
     - 288.0
     - 21.7
     - 6.3
     - 275.3, transmit capture write clock
   * - functional, FF
     - 74.8 to 77.5
     - 175.6
     - 18.5
     - 5.4
     - 167.5, lane 0's high bank
   * - shift, SS
     - 139.7 to 147.8
     - 312.1
     - 21.7
     - not judged
     - 299.4, transmit capture write clock
   * - shift, FF
     - 88.9 to 91.6
     - 189.7
     - 18.5
     - not judged
     - 181.6, lane 0's high bank

The latest leaf was a register bank flop (``u_dp_regs.lut_wdata[41]``) at SS
and a lane 0 word register flop at FF (run 34).

Open on release 4.0:

* Standard-cell power was 0.14 mW under the sign-off goal and 0.04 mW under
  the project's own limit, whose check read 0.61 mW higher (run 34).
* The starting utilization was 57.8%, 3.8 points over the specification's
  54% (run 36).
* In OpenSTA the netlist read gates with joined inputs up to 5.2 ps more
  optimistic than the block's figures (run 34), and up to 5.7 ps of the
  difference between the timers on the AHB ports was not traced.
* The release run did not run the failing cases of the clock check, the path
  report, the own checks and the hand-off ports, which ``make signoff`` did
  not then call (run 35).

Release 5.0
-----------

Release 5.0 is commit 905618d. It recovers standard-cell area, since the chip
holds eight copies of the block, in release 4.0's outline and at its clock,
function, registers, address map, latency, ten macros, pins and supply pins
(Area recovery, below). Run 36 gives release
4.0's area by stage, unit and class, run 37 the measures tried alone, and the
design review's rows BB1 to BB7 the review of the plan. Three RTL changes
keep every port bit in every cycle: the CORDIC holds ``y`` in the bits that
it reaches after each stage, each lane takes its delay-2 tap widths from the
source lane's delayed width, and each lane adds the slot and carrier start
phase at its ninth stage, which shortens the phase delay line by four stages.
In the flow the clock tree stage stitches the scan chains again by clock leaf
and repairs setup at 18 ps, cells with slack are downsized at the clock tree
and route stages, hold repair uses the kit's hold buffers, and a slew and load
repair runs on the global routes. ``make signoff`` now also runs the failing
cases of the clock check, path report, own checks and hand-off ports.

The trial placed with no endpoint beyond 5% of the period (run 38). The first
layout missed the area goal and left 16 pins over the slew limit (run 39),
and three attempts on each missed goal followed (run 40). The sign-off at
commit 3872b60 ended in SIGNOFF FAIL on the area goal alone, 28 checks passed
(run 41). The release run from a clean clone of 905618d, after CI passed on
it (416 s), ended in SIGNOFF FAIL under the release bars on the area goal
alone, with every own check passing and the final DEF equal to run 41's (run
42).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Measured
     - Run
   * - Standard-cell area
     - at most 7,231 um2
     - 7,465.9 um2 (release 4.0: 8,035.1), not met
     - 41
   * - Starting utilization
     - 54.0%
     - 55.7%, not met
     - 38
   * - clk_dp period
     - at most 678.1 ps
     - 678.1 ps
     - 41
   * - Standard-cell power, total at SS
     - at most 37.33 mW, 68.68 mW
     - 36.484 mW, 67.832 mW
     - 41
   * - Static drop, worst rail, ideal feed and through vias
     - at most 1.25%
     - 0.835%, 0.953%
     - 41

Open on release 5.0: the area goal (7,465.9 um2 against 7,231 um2, run 41) and
the starting utilization (55.7% against 54.0%, run 38; the best of three
attempts about 55.1%, run 40), listed in ``tb/pending`` until release 6.0, and
the items that release 5.0's README listed.

Area recovery
~~~~~~~~~~~~~

Release 5.0 recovers standard-cell area in release 4.0's outline, so that chip
integration drops it in where release 4.0 sits. Its goals against release
4.0's figures:

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 4.0
   * - standard-cell area, routed
     - at most 7,231 um2 (10% under release 4.0)
     - 8,035.11 um2 (run 34)
   * - starting utilization at the floorplan stage
     - at most 54.0% (the specification's figure), so at most 6,777.8 um2
       of synthesized cells with each flop at its scan twin's area
     - 57.8%, 7,489.1 um2 (run 36)
   * - standard-cell power at full load, sign-off
     - at most 37.33 mW
     - 37.322 mW (run 34)
   * - total power at SS with the SRAMs, sign-off
     - at most 68.68 mW
     - 68.671 mW (run 34)
   * - static drop per rail, ideal feed and through vias
     - at most 1.25%
     - 0.839% and 0.965% (run 34)

In release 4.0 synthesis gives 7,489.1 um2, of which 2,558.8 um2 are the
6,984 scan flops, which the registers and the scan chains fix. The layout adds
546.0 um2 in placement buffers (199.6 um2), timing repair cells (188.5 um2),
hold buffers (205.0 um2) and clock tree buffers (65.2 um2) (run 36). Every
register reaches an output port or an SRAM input, and the lanes hold 73.0%
of the final area. Each lane's predistortion taps (12 multipliers of 16 by 8
bits and their partial products) take about 555 um2, which the
specification's depth, coefficient width and width range fix (run 37, RTL
measures). Each measure was tried alone, against release 4.0's figures at the
same stage (run 37):

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving
     - Decision
   * - CORDIC ``y`` in the bits that it reaches after each stage
     - CORDIC -159 to -173 um2 at synthesis, 51 flops
     - taken
   * - slot and carrier start phase added in the lane at stage 9
     - 129 flops (about 47 um2), edge slices -58 um2
     - taken, with a three-input add after the route from the level region
   * - delay-2 tap widths taken from the source lane's delayed width
     - 96 flops (about 35 um2)
     - taken, with a path between lanes that hold repair sees
   * - high byte of each tap width multiplied as 7 bits
     - not resolved from the synthesis noise
     - left out
   * - chains stitched again by clock leaf after the tree
     - -85.8 um2 after the shift clock stage, shift paths between leaves
       from 2,144 to 416
     - taken
   * - hold repair with the kit's hold buffers in R
     - -74.7 um2 after the shift clock stage
     - taken
   * - downsizing with 18 ps kept, at the clock tree stage
     - with the two above, -265.5 um2 after the shift clock stage
     - taken
   * - setup margin of the clock tree stage at 18 ps
     - -36.6 um2 more, 3.5 ps less setup at the stage
     - held back as an attempt, taken in run 40
   * - synthesis with the area goal
     - -16.3 um2 after the tree
     - rejected, -42.7 ps placed with 8 endpoints beyond 5% of the period
       and more SLVT
   * - timing-driven placement without its resizing
     - not measured
     - rejected, -298.2 ps placed
   * - constant and equal registers left to synthesis
     - +194 um2 in that draw, 84 registers
     - rejected, since equivalence pairs registers one to one
   * - gates with joined inputs remapped
     - adds area (``AO32x1`` 0.117, ``AO22x1`` 0.131 um2)
     - rejected

The trial of the three RTL changes with the flow measures gave 7,094.8 um2 of
synthesized cells, a start of 55.7% of the core, and 7,498.0 um2 after the
shift clock stage, against release 4.0's 8,009.7 um2 there (run 38). It
expected about 7,520 um2 routed, short of both goals. What stays is the scan
flops (2,444 um2, fixed by the registers), the taps' multipliers, which the
specification fixes, and a netlist within about 10 ps of the period in every
lane at placement, so that mapping for area is repaired back (run 37, E). The
review's figures from the changed units alone gave 7,232 to 7,246 um2 and
56.4 to 56.5% (design review, BB6).

The first layout came to 7,535.4 um2 with every other goal met, and left 16
drivers over the slew limit (run 39). Three attempts on the area followed
(run 40): downsizing again on the global routes (-9.5 um2), the clock tree
stage's setup repair at 18 ps (-65.7 um2), and the layout tool's setting that
gives spare slack to area in placement and repair (+38.2 um2, dropped). The
first two together gave 7,460.5 um2, and the flow keeps both, with a slew and
load repair on the global routes. Three attempts on the starting utilization,
synthesis with the area goal, the best of four draws and the seven-bit high
byte, came to about 55.1%, 55.4% and 55.9%, and none went into the flow.

Outline of releases 1.0 to 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 5.0 share one outline, frozen at the RTL freeze, when its area
was the limit (at most 20,186 um2). The core height was solved from the frozen
design's area at 54% and the 1.6:1 outline and rounded down to a multiple of
eight rows, and the width followed from the outline, rounded to whole sites.
A later netlist had to fit this die, so utilization followed from the
netlist.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 179.712 x 112.320 um, 1.600 to 1
   * - Core
     - 2.160, 2.160 to 177.552, 110.160 um, 175.392 x 108.000 um
       (18,942.3 um2)
   * - Rows
     - 400 rows of 0.27 um, each of 3,248 sites of 0.054 um
   * - Centre line
     - y 56.16 um, the boundary between rows 200 and 201
   * - LUT columns
     - x 43.740 and 110.646 um, release 1.3's
       (``tests/reference/release_1.3_macros.txt``), the lanes taking the
       east 76.3% of the core width
   * - Starting utilization
     - 57.8% in release 4.0 (run 36), 55.7% in release 5.0 (run 38)

Release 1.0 set the split between west and east by area, so that both parts
had the same cell density, and releases 2.0 to 5.0 kept it with the macro
places. By release 4.0's own area the split would have lain at 76.7%, with a
density of 0.500 over the core less the macro keep-outs (run 34). By release
5.0's it would have lain at 78.2%, with a density of 0.474.

From release 4.0 on each LUT column holds two banks. The outer bank lay
against the core edge and the inner one 23.76 um further in, ending 8.64 um
from the centre line, which left a corridor of 17.28 um between the inner
banks of one column. The places (lower left, um, orientation FN):

.. list-table::
   :header-rows: 1

   * - Lane
     - Low bank
     - High bank
   * - lane 0
     - 43.740, 64.800
     - 43.740, 88.560
   * - lane 1
     - 110.646, 64.800
     - 110.646, 88.560
   * - lane 2
     - 43.740, 2.160
     - 43.740, 25.920
   * - lane 3
     - 110.646, 2.160
     - 110.646, 25.920

The transmit capture stood at 2.160, 76.560 um and the observation capture
at 2.160, 2.160 um. The regions of release 4.0 (run 34, from the floorplan
report and log):

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um, from the die origin)
     - Cells
     - Cell area (um2)
   * - front
     - 2.16-11.61 x 36.84-75.48 and 11.61-29.70 x 6.48-69.66
     - 5,103
     - 706.3
   * - level
     - 29.70-43.74 x 2.16-110.16
     - 5,023
     - 757.8
   * - ahb
     - 11.61-29.70 x 69.66-107.46
     - 2,080
     - 342.7
   * - tx_cap
     - 11.61-29.70 x 107.46-110.16
     - 151
     - 25.6
   * - obs_cap
     - 11.61-29.70 x 2.16-6.48
     - 221
     - 40.1
   * - lane0
     - 43.740-110.646 x 56.16-110.16
     - 9,424
     - 1,437.4
   * - lane1
     - 110.646-177.552 x 56.16-110.16
     - 9,194
     - 1,397.2
   * - lane2
     - 43.740-110.646 x 2.16-56.16
     - 9,206
     - 1,394.4
   * - lane3
     - 110.646-177.552 x 2.16-56.16
     - 9,084
     - 1,376.3

The 296 signal pins stood where release 1.3's abstract has them
(``tests/reference/release_1.3_pins.txt``, from release 1.3's views of run
20), and ``make check-lef-pins`` found the abstract equal to that table in
runs 35 and 41. Pin centres by interface:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place (um)
   * - ``iq_*``
     - west, M4
     - y 70.28 to 75.47
   * - ``obs_*``, ``clk_obs``, ``rst_obs_n``
     - south, M5
     - x 11.63 to 20.36
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - north, M5
     - x 11.63 to 43.69
   * - ``scan_out``
     - north, M5
     - x 43.79 to 45.23
   * - ``scan_mode``
     - north, M5
     - x 120.30
   * - ``scan_in``, ``scan_clk``, ``scan_en``
     - north, M5
     - x 174.16 to 177.52
   * - lane 0 frame bits and ``dtc_level``
     - east, M4
     - y 88.14 to 97.64
   * - lane 1 frame bits
     - east, M4
     - y 62.51 to 83.15
   * - ``clk_dp``
     - east, M4
     - y 56.16
   * - ``rst_dp_n``
     - east, M4
     - y 55.12
   * - lane 3 frame bits
     - east, M4
     - y 35.24 to 50.32
   * - lane 2 frame bits
     - east, M4
     - y 19.02 to 29.10

The clock root stood at x 177.552 um on the centre line, and the trunk ran
164.9 um to the capture tap. The M6 straps had an offset of 2.508 um, which
left the trunk a channel from y 53.80 to 58.52 um. The M9 straps were eight
of each net, and the grid stage laid 28 rail-end straps (run 34). Release
5.0's regional gates and its routed clock, by run 41's floorplan and clock
check at SS in the functional mode (release 4.0's are given above):

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap at x (um)
     - Routed tap (ps)
     - Routed leaf mean (ps)
   * - lane1
     - 152.982
     - 122.8
     - 279.9
   * - lane3
     - 152.982
     - 122.9
     - 278.1
   * - lane0
     - 86.076
     - 118.0
     - 279.6
   * - lane2
     - 86.076
     - 118.1
     - 276.5
   * - level
     - 37.044
     - 115.9
     - 276.8
   * - front
     - 21.006
     - 116.8
     - 275.2
   * - capture
     - 12.636
     - 117.0
     - 272.9
   * - bank
     - placed by the clock tree stage
     - 118.8
     - 283.0
   * - always-on
     - placed by the clock tree stage
     - 120.9
     - 275.1

Every tap lay within 4.1 ps of its budget of 120 ps and every region's leaves
within 12.4 ps of 280 ps. Insertion at SS was 291.9 ps in the functional mode
and 316.0 ps in shift mode, the skew 24.3 ps at SS and 18.7 ps at FF, and the
port registers lay within 3.0 ps (SS) and 3.3 ps (FF) of their mean (run 41).

Release 6.0
-----------

Release 6.0 is commit 2fd1c66. It places release 5.0's netlist on a new outline
of 183.168 x 114.480 um with a core of 408 rows, derived from that netlist at
the specification's starting utilization of 54% and 1.6:1 (floorplan
document, Outline). It keeps release 5.0's RTL, function, registers, address
map, latency of 31 cycles, ten macros, clk_dp at 678.1 ps, pin list, each
pin's side and the pins' order along each side. The LUT columns stand where
the density rule puts them, the pins are scaled with the outline onto their
tracks, and the taps, grid and supply pins follow the new core, so chip
integration receives a new abstract and places its eight copies anew. Its
sign-off configuration holds the period, a drop of 1.25% per rail, at most
7,500 um2 of standard cells (release 5.0's 7,465.9 um2 with 0.5% for a new
placement) and release 5.0's power goals, and the locked limits hold the die
to at most 20,970 um2.

The trial of run 43 built the floorplan to the shift clock stage, with a
starting utilization of 53.5% (floorplan document, Stages and margins). The
first routed layout signed off (run 44, ``make signoff --record`` at commit
3512fcc): SIGNOFF PASS with 29 checks passed and every goal met. The release
run from a clean clone of 2fd1c66 on an empty build folder rebuilt the same
final layout and ended in SIGNOFF PASS under the release bars, with every own
check passing (run 45).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 6.0 (run 44)
   * - die area, starting utilization
     - at most 20,970 um2, 53.0 to 54.0%
     - 20,969.1 um2, 53.5% (run 43)
   * - standard-cell area
     - at most 7,500 um2
     - 7,491.1 um2
   * - setup at SS, hold at FF
     - at least 0 ps
     - +13.7 ps, +10.0 ps
   * - standard-cell power, total at SS
     - at most 37.33 mW, 68.68 mW
     - 36.275 mW, 67.624 mW
   * - static drop, ideal feed and through vias
     - at most 1.25%
     - 0.793%, 0.909%
   * - insertion at SS (func, shift), skew
     - at most 340 ps, 80 ps
     - 303.4 ps, 328.8 ps, 38.5 ps
   * - SLVT share, idle
     - at most 28%, 15%
     - 26.2%, 5.6%

The flow changed in two places for the new outline: the shift clock stage lets
the legalizer move the widened ``scan_clk`` port buffer, which overlapped a
tap in the top row (run 43), and the hand-off self-test reads the views
against a reference moved by 2 ps, since the joined-inputs report lies only
0.3 ps from the views on this layout (run 44). Open on release 6.0: the area
goal holds with 8.9 um2 to spare, lane 0's leaves set the insertion and the
skew, and the design review's rows CC7, CC11 and CC14 stay open.

Release 6.1
-----------

Release 6.1 makes ``hresetn`` hold ``ahb_hreadyout`` high and ``ahb_hresp``
low from its fall, as AHB-Lite requires of a slave in reset (Piedmont-RFPWM
interface, AHB-Lite slave). Release 6.0's slave decoded both outputs from its
transfer state, which the synchronized reset clears only at the third hclk
edge, so a transfer in its wait states or a random power-up state left
``ahb_hreadyout`` low for up to three edges of the bus reset.

Release 6.1 is commit b3aade5. A resynthesis of the changed RTL came out
different in every unit and started release 6.0's locked outline at 52.9% (run
46), so the change is a functional ECO on release 6.0's final layout (``make
eco-layout``). ``rtl/`` and ``constraints/`` stay release 6.0's.
``eco/bus_reset_rtl.patch`` and ``eco/bus_reset_sdc.patch`` hold the RTL
change and the bound on the new path from ``hresetn`` to the two outputs, and
make applies them to a copy in ``build/piedmont_bus_reset/src``. The ECO adds
an inverter on the buffered ``hresetn``, an OR gate ahead of
``ahb_hreadyout``'s output buffer and an AND gate ahead of ``ahb_hresp``'s,
legalizes them into the fill beside those buffers with every start cell
locked, and routes the touched nets. The same edit on release 6.0's
synthesized netlist is the reference for equivalence. ``make check-bus-reset``
tests the response on the patched RTL, and its failing case runs the same test
on release 6.0's RTL.

The ECO's configuration (``signoff/piedmont_bus_reset.toml``) holds release
6.0's goals and the locked limits, and a ``[frozen]`` table that keeps the
ports, pins, pin order, outline, clock tree and the place of every start cell.
Its own targets were set from the edit before the recorded run: three cells
added, none removed, resized or moved, and at most ten nets rerouted (the six
nets that the edit touches, with margin).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 6.1 (run 47)
   * - cells added, removed, resized, moved; nets rerouted
     - at most 3, 0, 0, 0; 10
     - 3, 0, 0, 0; 6
   * - standard-cell area
     - at most 7,500 um2
     - 7,491.3 um2
   * - setup at SS, hold at FF
     - at least 0 ps
     - +13.7 ps, +10.0 ps
   * - standard-cell power, total at SS
     - at most 37.33 mW, 68.68 mW
     - 36.275 mW, 67.624 mW
   * - static drop, ideal feed
     - at most 1.25%
     - 0.793%

The whole sign-off of the ECO at commit 35bd2da ended in SIGNOFF PASS with
every goal met (run 47). The release run from a clean clone of b3aade5 on an
empty build folder rebuilt release 6.0's layout and the same ECO, and ended
in SIGNOFF PASS under the release bars, with every own check passing (run
48). Open on release 6.1: the change stands only in the ECO's patches, the
locked testbench does not judge the response while ``hresetn`` is low, and
release 6.0's open items stay.
