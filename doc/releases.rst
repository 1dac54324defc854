Piedmont-RFPWM release history
==============================

You build and judge each release of the block from its own commit with
``make signoff``. Releases 1.1 to 1.3 were ECOs in a chain on release 1.0's
routed database, each with a sign-off configuration of its own, so the
release run of each one rebuilds the releases before it. From release 2.0 on,
every release is built anew from synthesis. A release is signed off only when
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

Release 1.0 set the frozen outline, the regions, the pins and the clock
trunk that every later release keeps (floorplan document). Each lane's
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

* The power limit is missed by both measures and stays in ``tb/pending``.
  The best attempt reached 27.760 mW by the sign-off's figure, with the
  hand-off model's read-back 1.11 ps apart, over the 1 ps allowed (run 16).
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

* The power goal is missed by 0.084 mW and stays in ``tb/pending``. The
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
  and both stay in ``tb/pending``.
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
  the miss stays in ``tb/pending``.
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
than the old LUT (floorplan document, Macros).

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
VDD fed through vias.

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
(floorplan document, Area recovery of release 5.0). Run 36 gives release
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

Open on release 5.0: the area goal and the starting utilization (``tb/pending``),
and the items that the README lists.
