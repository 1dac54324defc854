Design review
=============

The plan was reviewed before any design work, apart from the work that wrote
it and from the requirements and the plan alone. Each finding below is a
concrete case that broke the plan, with its fix in the specification and the
test or run that covers it. Findings R1 to R11 come from the first round on
the architecture. Findings S1 to S6 come from a second reading of the plan,
and were settled in the specification before the RTL was written. Findings
T1 to T3 come from a review of the changes made during implementation: the
envelope scale of ``4 * |IQ|``, the edge rules at gaps and slot ends, the reset
entry, and the clock plan with its bank tap, SLVT tree and scan clock pin.
That review found the other changes sound. Findings U1 to U3 come from a
review of the level loop change made after the RTL freeze (second-order
shaping of the error of all four slots at every dwell). The specification,
model and RTL carry the fixes of U1 and U2, and the floorplan document and
the specification's RTL freeze section carry that of U3. In that
change the widths of ``fb``, ``v`` and ``F``, the first sample of a burst and
the samples after a gap, the rounding remainder, dwells up to 15 with
full-scale steps, the return to level 0 after a burst, the latency and the
match of the lanes' residuals with the loop's were worked through and found
sound. Findings V1 to V6 come from a review of the supply ECO of release 1.1
(release history, Release 1.1, and the specification's Supply section).
In that change the strap centres and extents, the spacing and width rules of
M7 and M8, the via cut spacing, the reach of every via, the M7 track count,
the clock trunk's distance from the new metal, the abstract's pins and
obstructions, and the goal's meaning per rail were worked through and found
sound. Findings W1 to W10 come from a review of the power recovery plan of
release 1.2 (release history, Release 1.2, with run 13, and the
specification's Power section), made before the ECO's first run. Findings X1
to X7 come from a review of the functional ECO of release 1.3 (the
specification's Saturation count, the interface's ``LEVEL_SAT`` rows and the
release history, Release 1.3), worked on the stage's
trial build before the recorded run. In that review a clear while the bank
gate is closed, a read in the cycle that the count changes, ``rst_dp_n``
during a clear, the drain of ``saturated`` before the level gate closes (51
edges of margin), the new leaf buffers' effect on their parents (1.0 to
1.4 fF), the idle clock power, the alignment of the two-cycle ``v`` with the
level and valid flag, the claim that slots 1 and 2 never saturate alone (a
sweep of 400,000 cases) and the polarity of the hand edits were worked
through and found sound. Before that review, the testbench's author found
that slots 1 and 2 could never decide the mark and that the interface
described the count by the bound rather than the clamp. Both were fixed
before the trial build. Findings Y1 to Y8 come from a review of release
2.0's plan (release history, Release 2.0), made before its first layout
run. In that review the shift-mode insertion with the slower trees (about
337 ps), the port registers' spread at FF (under 10 ps), the decision loop
at SS with the threshold measure, the SLVT share, the static drop with the
new cell mix, the idle share, and the skew and tap target with the leaf
budget of 280 ps were worked through and found sound. Release 2.0's whole
sign-off (run 23) covered the Y rows: the pins and supply metal equal release
1.3's (Y1), the read-back passes with the bus clock trees in SL (Y2, after
runs 21 and 22 showed either bus tree in L failing it), the decision loop
gained 12 to 16 ps of setup over release 1.3 (Y3), no flop had to go faster
after the repair (Y4), the gate enables keep +377.8 ps of setup and +40.8 ps
of hold at the least (Y5), and the sign-off's power goal is met (Y7).

Findings Z1 to Z11 come from a review of release 3.0's plan (release
history, Release 3.0), made before its first routed layout. The figures
marked as the trial's clock tree database were timed again in the layout
tool on run 25's ``cts`` and ``shift_clock`` databases, with the functional
constraints read afresh, both corners, and the clock tree stage's own
parasitic estimate. The SRAM read into the multipliers (+347.3 to +359.9 ps
at SS on that database), the hold repair's order after the threshold
measure, the gate enables' hold and the period arithmetic of the power goal
(23.10 pJ a cycle, 10% more at 1474.56 MHz, 37.46 mW) were worked through and
found sound. The first routed layouts (run 26) and release 3.0's whole
sign-off (run 27) settled the Z rows: the decision loop keeps +21.5 to
+38.6 ps at SS on the sign-off's extraction (Z1), no path between regions and
no port path failed (Z2, Z3: worst setup +12.7 ps, I/Q inputs +29.3 ps, frame
outputs +61.0 ps), the shift-mode hold buffers at the I/Q input came from the
reference register chosen before the wires and went once the shift clock
stage read its constraints on them (Z4, Z11), the gate enables keep +281.1 ps
of setup and +47.4 ps of hold (Z5), SLVT is 17.5% (Z6), the rail ends at the
SRAM halos led the drop through vias at 1.255% on layout 1 and an M5 pair
beside each halo brought it to 0.97% (Z7), the worst drop now sits at the
root buffer (Z8), and the layout tool is stricter on the frame outputs by
32.2 ps at SS (Z10).

Findings AA1 to AA13 come from a review of release 4.0's plan (floorplan
document, Macros and Clock trunk plan, with the specification's Memories
section), made
before its first routed layout. They were worked on the placed trial (run 29),
the RTL of the banked LUT, the clock tree stage and the clock check as they
stand, and the kit's Liberty and LEF views. In that review the following
were worked through and found sound. When the level goes from 3 to 4 and
back at a dwell of 0 or 1, each lane's chip enables swap at consecutive
access edges, the select register changes at the same edge as the bank that
it names, and the word register takes the old select and the old bank word
at that edge, so every sample gets its own word. The bench's levels run
alternates level 0 with the top level every cycle at every dwell, which
covers the change in both directions. An AHB commit to a word of either half
clocks only that bank and sets the select register to it, and the next valid
sample reads through its own bank. The read mux keeps +309.3 to +326.2 ps
at SS on the placed trial, and the select register's fanout (64 ``AO22``
cells, since the kit has no two-input mux, so 128 select pins in two
polarities) is not near critical. Idle power is unchanged, because the bank
gates sit below the lane gates, which are closed while idle, and the extra
bank leakage (four more banks at 128.9 uW) is macro power, outside the
standard-cell idle share. The bank model holds its output at an edge with
its chip enable low, and neither bank nor select register is reset, as the
specification says.

The first routed layouts (run 31) and release 4.0's whole sign-off (run 32)
settled the AA rows. The lanes' registered LUT write took every bank gate
enable to +62.9 ps or more at SS and +88.5 ps or more of hold at FF, with no
exception (AA1, AA6), and the commit margin check found 10 cycles from a
commit's bank write to a burst's first sample at the lanes, where AA1 had
counted 12, so the interface now gives 13 cycles from the commit's judging
edge and 10 from the write. The clock tree stage hung the eight gates as
planned (AA3), and the clock check walked through them to the bank pins
(AA4). ``ICGx4`` in L took 59 ps into the bank pin on the first remedied
layout, not the Liberty estimate of AA13, and put the pins up to 30.9 ps
after the leaf aim, so the stage now uses ``ICGx8DC`` in SL, and the bank
pins arrive at 266.3 to 273.9 ps. Insertion is 288.0 ps in functional mode
and 312.1 ps in shift mode at SS. The hold buffers that the shift clock
stage added on the AHB inputs (AA5) made the AHB decode's path into the
observation capture the worst in shift mode, where the two timers differ by
5.28 ps at a gate with two inputs on one net, which the layout tool times as
switching together and OpenSTA one by one; the read-back failed there
(run 32) until its reference timed such inputs one by one (run 34). The
gating testbench counts every bank gate's edges (AA7). The standard cells
draw 37.932 mW by the project's check, 0.04 mW under its limit, and
37.322 mW by the sign-off, 0.14 mW under its goal (AA8, run 34). The drop
through vias reads 1.113% at lane 0's low bank by the project's check, and
0.965% at lane 2's low bank by the sign-off, under the goal (AA9, run 34). Global routing had no overflow and the router left
no violation at the pin faces (AA10). The scan shift simulation passed and
the shift-mode hold holds at +11.6 ps (AA11). The four-state check and the
gating testbench's reset phase passed (AA12).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A carrier of 3.5 GHz advances 0.712 turn per slot. When each slot
       judges its edge against its own width and phase, a rise target that
       moves across a slot boundary is seen in neither slot or in both.
     - high
     - Each slot tests a half-open interval that ends on the next slot's
       target. The specification carries this as the output state at each
       slot boundary (Edge slices).
     - bench run ``sweep``; edge alternation assertion in every run
   * - R2
     - A LUT reload during the uplink opens the lane gates, and the frame
       register clocks written breakpoints out with presence flags set.
     - high
     - A valid bit travels with every sample; a slot without a valid sample
       has no flags and zero codes.
     - bench run ``bursts``; no-flag-without-valid assertion in every run
   * - R3
     - Interpolating the residual between samples on two levels (0.370 on
       level 2, then 0.380 on level 3) gives slots 25% low.
     - medium
     - Each lane interpolates the envelope, then subtracts the cycle's level
       base and clamps.
     - bench run ``levels``, compared slot by slot with the reference model
   * - R4
     - At a predistortion depth of 5, lane 0 needs lane 3 of two cycles
       earlier, and one cycle of history is not enough.
     - medium
     - Each lane keeps ``ceil(DPD_DEPTH / 4)`` cycles of width history.
     - bench run ``dpd`` at the chosen depth, and ``make test-depth5``
   * - R5
     - Tap errors of 30 ps and leaf errors of 20 ps on opposite sides give
       100 ps of skew and put the input register 73 ps from the port
       registers' mean.
     - high
     - Taps are held to 10 ps of budget, each region is built to the leaf
       budget, and port registers lie within 15 ps.
     - the clock script on every routed run, and the sign-off's port skew
       check
   * - R6
     - Enable flops placed beside their gates are clocked about 140 ps
       before every other leaf.
     - medium
     - Enables launch from ordinary leaf flops and give up about 140 ps of
       their 813.8 ps.
     - the sign-off's gating checks in both modes at both corners
   * - R7
     - The lanes hold about 32,000 cells and four LUTs; the east 55% of the
       core would run at 69% utilization and the west at 36%.
     - medium
     - The lanes take the east 70% of the die, sized from the synthesized
       areas.
     - the floorplan check in CI and the density map of the placed run
   * - R8
     - Double width on M6 and M7 is not in their width tables, and M7 is
       vertical.
     - low
     - The trunk runs on M6 at 0.16 um with double spacing, and M7 carries
       only drops.
     - the router's check and the sign-off routing check on the first routed
       run
   * - R9
     - A write whose address phase falls in the two hclk cycles after
       ``hresetn`` is dropped and answered OKAY.
     - high
     - A decode flop outside the synchronous reset sees every address phase,
       and a transfer in the release window ends with ERROR.
     - bench run ``resets``, with an access in the first cycle after each
       reset
   * - R10
     - A status read right after a re-arm still shows the previous capture as
       done.
     - medium
     - The hclk done flag clears in the cycle of the arm write.
     - bench run ``capture``
   * - R11
     - The loop's error winds up over the zero-input drain and the next burst
       starts saturated.
     - medium
     - The error terms clear when ``iq_tx_on`` rises.
     - bench run ``bursts``, compared with the reference model
   * - S1
     - The envelope steps from 290 to 330 on levels of 100 with a dwell of
       one sample. The loop counts 990 as delivered, but lanes that use the
       uncorrected envelope deliver 960, so the error is never repaid.
     - high
     - The level selector passes its feedback sum with each sample, and
       every lane adds it to the interpolated envelope before subtracting the
       level base.
     - reference model self-test (bounded loop error), bench run ``levels``
   * - S2
     - A pulse whose fall is due in the slot after the last valid sample
       loses its fall, and the DTC output stays high through the uplink.
     - high
     - The output state at a boundary before an invalid sample is low, so
       the last valid slot gets its fall at code 1023 at the latest, and no
       fall comes before the first rise after a gap.
     - bench run ``sweep``; output-low-when-idle assertion in every run
   * - S3
     - With a dwell of 8, the last valid sample changes the level from 3 to
       5 and ``dtc_level`` drops to 0 in the next cycle; after a short
       uplink, the dwell count clears and the level leaves 0 too early.
     - medium
     - The dwell applies to every change of ``dtc_level``, the return to 0
       included; the dwell count is kept across bursts; the drain lasts 64
       cycles.
     - bench run ``levels``; dwell assertion in every run
   * - S4
     - At 4.7 GHz with the I/Q passing near the origin, one slot's interval
       can hold two rises, and the frame has one rise flag per slot.
     - medium
     - The slot carries only the net change between its start and end
       states, so the surplus pulse is dropped and the edges still
       alternate. The suggested carry of a surplus edge into the next slot
       was not taken, because the state rule needs no chain across lanes.
     - bench run ``sweep`` with origin crossings at both carrier limits
   * - S5
     - A reset synchronizer asserts asynchronously into a running domain and
       can send a short enable to a clock-gate latch.
     - high
     - Every synchronized reset passes two ordinary flops before it reaches
       logic or a gate enable; the minimum reset lengths and the AHB release
       window follow.
     - the sign-off's crossing and structure checks, bench run ``resets``
   * - S6
     - A capture completes just before a re-arm; its done toggle arrives
       after the arm has cleared the flag and marks the new capture as done.
     - medium
     - Each arm carries a sequence bit that the capture domain returns with
       done; a further arm is refused until the last one is acknowledged.
     - bench run ``capture``
   * - T1
     - With the envelope at full scale, a 100 MHz noise-like carrier clipped
       to 7.5 dB PAPR saturates the error about 500 times in 40,000 samples at
       the reset dwell of 2, and a full-swing sine envelope with a period of
       32 samples grows without bound.
     - high
     - The loop fed back first order (``fb = e1``) from a dwell of 2 on.
       That fix was replaced after the RTL freeze by the bounded
       second-order loop of the Level selector section (rows U1 to U3).
     - the level loop analysis (``make shaping``), which now repeats these
       cases at dwells 0 to 4 and 8; model self-test; bench run ``levels``
   * - T2
     - A clk_dp write cut by ``rst_dp_n`` was said to leave the old value,
       but the reset sets the register to its reset value, and the transfer
       can end OKAY when the acknowledge leads the reset by one hclk edge.
     - medium
     - The interface gives OKAY or ERROR, with the reset value or the new
       value (a LUT word its old or new value), and asks firmware to rewrite
       after ``rst_dp_n``.
     - bench run ``resets``, which sweeps ``rst_dp_n`` across a LUT commit
   * - T3
     - The floorplan document still gave the positions of a 402-row core,
       which put the north SRAMs 0.54 um outside the 400-row core.
     - medium
     - The document's figures were taken again from the floorplan report.
     - the floorplan check in CI, which reads the placed layout itself
   * - U1
     - At ``DWELL`` 0, one burst has the envelope at 0 for five samples, at
       60,000 (I = 15,000) for one, at 0 for 100 and then at 60,000 again.
       The pulse leaves ``fb`` at -17,955. At envelope 0 every ``c[k]``
       equals ``fb``, so step 2 becomes
       ``fb(n) = 1.25 fb(n-1) + 0.5 fb(n-2) - 0.75 fb(n-3)``, with roots 1,
       1 and -0.75, and ``fb`` runs to -65,536 and stays there through the
       pause. The samples after it deliver 0, 9,464, 42,723 and 82,009 for
       60,000. A full-scale envelope does the same with a positive ``fb``.
       Noise with a 100-sample pause every 2,000 samples gives -46.5 dB in
       band at a dwell of 0 and -45.5 dB at 2, against -58.7 and -58.0 dB
       without pauses. The double pole at 1/2 does not bound a held level
       either, since there too only the saturation of ``c`` does.
     - high
     - Fixed. Step 6 takes ``x = env_k + fb``, ``xb = sat(x, 0, 2^17)`` and
       ``t[k] = xb + ((x - xb) >>> 1) - B(new_level)``, so that only half
       of what lies beyond the envelope range is counted. The bound is
       ``2^17``, one above the range, so that the halved value is a shift.
       ``r[k]`` and the lanes do not change, and at the range ends the roots
       shrink to magnitudes of 0.85 and 0.52. The specification states that
       the saturation of ``c``, not the double pole, bounds the loop where
       ``c`` moves with ``fb``. ``make shaping`` passes all 64 checks, and
       the paused noise gives -56.3 dB at dwells 0 and 1 and -50.3 dB at 2,
       against -46.8 and -44.5 dB on the loop that counts all of it.
     - model self-test cases ``range pulse from envelope 0`` and
       ``range dip from full scale``, which require ``|fb|`` below ``2^14``
       from 30 samples after the pulse; shaping case ``noise_pauses``, held
       to -50 dB at dwells 0 to 2, which ``make shaping-range`` shows
       failing without the halving; every bench run, compared with the
       reference model
   * - U2
     - The specification forms the input register's sum from the state that
       the loop cycle leaves, whose ``fb1`` and ``q1`` come from the loop's
       own adder. The RTL instead keeps that sum as a nine-operand
       accumulator, and in the cycle after the loop sums the slot 0 to 2
       errors and multiplies them by 5 for the sample after next. Both are
       one-cycle recurrences that the specification does not name. Through
       the same flow to detailed placement, with the planned latencies, the
       level unit's worst slack falls from 135.6 ps to 6.9 ps (``level_now``
       to the slot error sum), the decision loop's from 135.6 to 31.7 ps,
       and the block's from +2.4 to -18.5 ps in lane 2. The unit grew from
       837 to 2,618 cells.
     - medium
     - Fixed. The three slot errors pass one carry-save row, and ``5 * s``
       is formed from its sum and carry, both shifted by two, and the span
       constant of the flagged slots in three more rows with a single final
       adder. The specification describes the input register's sum as an
       accumulator and lists the unit's three one-cycle recurrences with
       their operands. At detailed placement the unit's worst slack is now
       14.5 ps (from 6.9 ps, ``slot_loop`` to ``slot_term``), and the
       decision loop's 22.8 ps (from 31.7 ps, because of the halving of
       U1). The block's worst is -52.6 ps, on a lane multiplier path that
       the change does not touch, against -18.5 ps.
     - every bench run, compared with the reference model; the timing of
       the level unit's registers at detailed placement; the sign-off's
       setup check after routing
   * - U3
     - The floorplan document gives the level region 30.73 to 39.20 um with
       420.4 um2 of cells and the lanes the east 78.9% of the core. From the
       changed RTL the floorplan makes it 29.43 to 42.28 um with 658.8 um2
       and the lanes 77.1%. Synthesis gives 47,913 cells against the frozen
       46,097, and the legal placement's utilization rises from 55.8% to
       57.0%.
     - low
     - Fixed. The floorplan document took its area table, density and
       east split, regions, SRAM positions, pin stretches, tap positions and
       routed clock table from run 07 (commit ce3e701), and says that the
       die is frozen and utilization follows from the netlist. It now gives
       release 4.0's figures (runs 34 and 36). The level
       region is now 29.86 to 43.74 um with 717.2 um2 of cells, and the
       lanes take the east 76.3%. The specification's RTL freeze section
       gives the change beside the frozen figures: 48,225 synthesized cells
       against 46,097, and a level unit of 3,153 cells against 837. The
       frozen die still holds, since the floorplan fills 56.2% of the core
       and the legal placement 56.7%.
     - the floorplan check (``make check-floorplan``), which holds
       utilization within 54 to 60%; the figures of run 07
   * - V1
     - Sign-off feeds each rail ideally along the whole length of its eight
       M9 straps, and the abstract shows the chip only those straps, so the
       resistance along an M9 strap (0.25 ohm/um, about 12 mA a ``VDD``
       strap) is counted at neither level. Fed instead at five 1.6 x 1.6 um
       contacts a strap, 21.6 um apart, the review's model of the planned
       grid drops 5.65 mV on ``VDD`` and 6.43 mV on ``VSS`` against 5.15 and
       4.91 mV. The extra grows with the square of the contact pitch.
     - medium
     - The integration notes say that the chip's share covers its grid down
       to the block's M9 straps, the run along them included, give the
       straps' resistance and current, and ask for a via onto every M9 strap
       at each crossing of the top's straps, at most 21.6 um apart. The
       block's figure keeps release 1.0's feed points, so that the two
       releases compare, and a second IR check feeds release 1.1 through
       one via on each M9 strap every 21.6 um: 0.90% on ``VDD`` and 1.02% on
       ``VSS`` (run 11).
     - integration notes, Supply; the sign-off IR check of both
       configurations; ``make ir-top-vias``
   * - V2
     - The plan speaks of signal nets only, but nine of the nets that the
       new M7 metal displaces are clock nets of the regional trees and of
       hclk (``clknet_2_2__f__0129_`` has M7 at x 136.064 to 136.096,
       y 41.2 to 44.1, inside the new ``VDD`` strap at x 135.848 to
       136.392). The sign-off's ``clock_tree`` key compares cells, places
       and sinks, not wires.
     - low
     - The run record names the rerouted clock nets, which keep their
       routing rules, and the clock check on the ECO's layout renews the
       routed clock figures in the floorplan document and the integration
       notes.
     - the clock check on the ECO's layout (``make signoff``)
   * - V3
     - Nothing bounds the reroute: an ECO that rerouted every one of the
       58,443 nets would still pass the frozen table and the goal.
     - low
     - The ECO's configuration bounds ``nets_rerouted`` at 150: the 127
       nets that the ECO finds displaced and the few neighbours that the
       router moves while it repairs them. The sign-off's frozen layers
       would also hold the rerouted signal wires, so an own check compares
       the supply metal instead: every supply shape of release 1.0 must be
       kept, and new ones may lie only on M7 and M8 or be V6 to V8 vias.
     - the goals and frozen checks of the ECO's sign-off;
       ``make check-supply-metal`` with its failing case
   * - V4
     - The plan's estimate leaves out M8. A new ``VDD`` M7 strap at x 6.52
       lies under the ``VSS`` M9 strap at x 6.76, so its current runs up to
       11 um along M8 to a ``VDD`` M9 strap: 2.14 mV at the observation
       capture SRAM and 1.48 mV at the lane 2 LUT in the review's model. The
       gaps between one net's M8 straps alternate 13.4 and 8.2 um, so the
       longest M7 run is 6.7 um, not 5.4 um.
     - low
     - The plan's estimate took in the M8 part and the real gaps. No
       design change, because the model still meets 1.25%.
     - ``make report-ir-layers`` on the ECO's sign-off IR files
   * - V5
     - The plan credits 7 mV of M7 run to the top edge too, where its own
       table gives 0.8 mV of M7 in the top row on ``VSS``. The 7.0 mV is
       the bottom row's on ``VDD``.
     - low
     - The plan gave the 7 mV for the bottom edge only.
     - reading the text against the table
   * - V6
     - The integration notes give the top 2.5% minus the block's drop.
       Renewed that way after the ECO, they would hand the top 1.68%
       (10.6 mV), against the specification's share of 1.25%.
     - low
     - The integration notes give the specification's share per rail and
       the block's margin under it.
     - integration notes, Supply, against the specification's Supply table
   * - W1
     - The resizer's power recovery, as planned for attempt 1
       (``repair_timing -recover_power 100 -setup_margin 15
       -skip_size_down -match_cell_footprint``), changed no cell on a copy
       of release 1.1, with and without those options and with no
       ``dont_touch`` at all. WNS stayed at 41.5 ps.
     - high
     - Fixed. The ECO swaps cells in its own loop, one at a time, timing
       every path through the cell after each swap and taking the swap back
       where a path falls under the margin.
     - run 14, swaps by class and flavour in the ECO's log
   * - W2
     - The flow's ``dont_use`` covers ``SDF*``, and all 1,503 L flops are
       ``SDFHx*`` cells, so the resizer could never swap them and the
       0.425 mW flop bound was out of its reach.
     - high
     - Fixed. The own loop swaps masters directly and is not bound by
       ``dont_use``. The flops are candidates like the data cells.
     - run 14, flop swaps in the ECO's log
   * - W3
     - The bounds counted the switching power of removed buffers (0.570 mW
       of 0.772 mW, which the load keeps) and 266 port buffers, all 296 SL
       clock cells where the attempt changes the 245 leaves, and overlaps
       between swaps and downsizing. Corrected without the flops, they add
       to 2.71 mW, under the 2.99 mW that the target needs.
     - high
     - Fixed. The bounds now count each measure after the ones before it,
       only internal power and leakage for removals, no port buffers, and
       the leaves and the tree above them apart. With the flops they add to
       3.189 mW, so the plan says that a miss is likely.
     - ``make report-power-breakdown``, run 13's bounds
   * - W4
     - Over all 14,353 endpoints at SS, the flow's own extraction read up to
       26.0 ps better than the sign-off
       (``g_lane[1].u_lane.width_coefficient[1][3]``), so the 15 ps margin,
       taken from ten endpoints, does not cover a rerouted net. Own timing
       with the sign-off's extraction read up to 9.3 ps better
       (``u_gate.enable_lane[1]``), not within 0.3 ps.
     - high
     - Fixed. The margins come from all endpoints
       (``make report-power-breakdown`` compares with the sign-off's
       ``sta.tsv``). The ECO times with the sign-off's extraction, on which
       15 ps covers the 9.3 ps. An attempt that reroutes is judged by the
       sign-off's own timing.
     - the comparison in ``make report-power-breakdown``; each attempt's
       sign-off timing
   * - W5
     - ``rebuffer1165`` (``BUFx2_ASAP7_75t_R``, 985 ps of setup slack)
       has 22.5 ps of hold slack at FF and 31.8 ps of its own delay, so its
       removal can miss hold by 9 ps. Own hold at FF read up to 17.7 ps
       better than the sign-off with the flow's extraction, so a 5 ps hold
       margin has no basis.
     - medium
     - Fixed. A buffer is removed only where its hold slack at FF exceeds
       its delay by 10 ps. With the sign-off's extraction own hold read at
       most 9.1 ps better, so no change stays on a hold path with under
       10 ps, and the worst hold may not fall under release 1.1's.
     - the ECO's undo step; the sign-off's hold at FF in both modes
   * - W6
     - The classes tested only nets typed CLOCK, so the root mux
       ``u_clk_rst.u_mux_dp.u_cell`` (``AO22x2_ASAP7_75t_SL``),
       ``clk_dp_root``, 8 tap buffers and 7 tap pads were data logic and
       swap or downsize candidates. ``AO22x2`` to ``AO22x1`` on the root
       mux adds about 6 ps to every tap.
     - medium
     - Fixed. The clock class holds every cell that the walk from the clock
       ports reaches before a register or SRAM (333 cells), and all of them
       are ``dont_touch`` except the trees that attempt 2 changes on
       purpose.
     - ``make check-clocks`` on each attempt; the ECO's change counts by
       class
   * - W7
     - Attempts 1 and 3 were to be judged without the clock check, although
       attempt 1 swaps flop clock pins (0.020 fF at FF each, not 0.014 fF,
       which is SS) and attempt 3 reroutes nets. No attempt named the SLVT
       check, the idle share or the frozen check.
     - medium
     - Fixed. Each attempt is judged with the sign-off's timing, power, IR
       and frozen checks, the clock check, the SLVT share and the idle
       share. The released one gets the whole sign-off and every own check.
     - the run records of the attempts; ``make signoff``
   * - W8
     - Release 1.1's keep list would fail on every attempt: a swap changes
       the netlist and the base layers, attempt 3 moves cells and rebuilds
       fill, and its reroute exceeds 150 nets.
     - medium
     - Fixed. Each attempt has its own keep list and reroute bound
       (release history, Release 1.2, and runs 14 to 16), and the
       configuration holds the released one's.
     - the sign-off's frozen check on each attempt
   * - W9
     - Lane 1 has no leaf pad and lane 3's only pad is already SL, so
       neither can be trimmed faster after its leaves go from SL to L; their
       leaves move from 259.8 and 260.6 ps to about 265 and 266 ps.
     - low
     - Fixed in the plan, which gives these figures. Both stay within 30 ps
       of the leaf budget.
     - ``make check-clocks`` at SS and FF on attempt 2
   * - W10
     - The project's check needs 3.02 mW, not 2.99 mW. The endpoint count
       of 14,926 held 434 duplicates. The specification and the integration
       notes cite runs 10 and 09 for the same 30.110 mW.
     - low
     - Fixed. The plan gives both figures and counts each endpoint once
       (14,492). Runs 09 and 10 both measured 30.110 mW on the same layout.
     - ``make report-power-breakdown``
   * - X1
     - The ECO created its registers under names with plain brackets, while
       the database holds the synthesized ones escaped. The sign-off's
       extraction named them escaped, so its timing found 105 nets without
       parasitics, the new clock leaves among them, and read their wires as
       empty.
     - high
     - Fixed. The patch writes the registers' names escaped as the database
       does (``eco/sat_patch.py``), and the frozen table names them so.
     - the sign-off's ``parasitics`` and ``slack`` on run 19
   * - X2
     - Stitching the count registers into chain 8 reconnected the next
       flop's scan input and left out the hold buffer on that hop
       (``hold4981``), which then drove nothing. The hop from the bank tree
       to the level tree missed hold by 1.8 ps at FF in both modes.
     - high
     - Fixed. The last new register takes over the pin through which the
       flop before fed the hop, so the hold buffer stays in it, and the
       stage ends with the flow's shift-mode hold repair.
     - the sign-off's ``slack`` in both modes at SS and FF on run 19
   * - X3
     - The sweep of the slave's old cones removed seven hold buffers, and
       nothing in the stage repaired hold on the copied cones:
       ``ahb_haddr[12]`` to ``u_ahb.capture_obs`` missed hold by 6.3 ps at
       SS in shift mode.
     - high
     - Fixed. The slave's decode is now edited by hand, so no gate and no
       hold buffer is removed, and the stage runs the flow's shift-mode hold
       repair (``flow/eco_shift.tcl``) on the repaired database. The
       sign-off times hold in both modes at both corners.
     - the sign-off's ``slack`` on run 19
   * - X4
     - The five copied reset gates were seeded at one point for their unit,
       about 53 um from the reset registers that drive them. The reset net
       grew from under 1 fF to 8.6 to 11.3 fF, and the worst setup at SS
       fell to 2.0 ps in a lane, an endpoint that the repair did not look at.
     - medium
     - Fixed. A unit with fewer than eight new cells places each beside the
       register that drives it, and the repair takes in every endpoint
       under 15 ps of setup as well as the touched registers.
     - sign-off setup at SS on run 19
   * - X5
     - The plan's margins quoted the figures of own timing with the
       sign-off's extraction as if they were the flow's own extraction,
       which read up to 26.0 ps better at setup and 17.7 ps at hold on
       release 1.1. The repair's targets on that extraction can therefore
       pass paths that the sign-off fails.
     - medium
     - Fixed in the plan's text. The repair stays on the flow's own
       extraction, and the sign-off's timing on the new layout judges the
       result. No path is released on the repair's own figures.
     - the sign-off's ``slack`` on run 19
   * - X6
     - ``hresetn`` asserted about one clk_dp cycle after a request has left
       hclk makes clk_dp mask the synchronized request (``link_rst``), so
       the write, a ``LEVEL_SAT`` clear among them, is not performed. The
       interface said that it always is.
     - medium
     - Fixed in the interface: a write that ``hresetn`` meets may or may
       not be performed, and firmware reads the register back. This holds
       for every clk_dp register since release 1.0.
     - ``make check-reset-write``, which asserts ``hresetn`` in each clk_dp
       cycle of an ``NCO_FCW`` write and of a ``LEVEL_SAT`` clear (own
       checks, Bus reset across register writes)
   * - X7
     - The bank gate clocks all 348 bank flops, so each saturated sample
       costs about 1.6 uW a flop, up to about 0.5 mW at one saturated sample
       a cycle. The workload saturates only 167 of its 6000 samples, so no
       limit is broken.
     - low
     - Fixed in the specification, which gives the figure.
     - the power check on the workload, and ``make
       report-power-saturating``, which reports full load on a stream that
       saturates nearly every sample (own checks, Power)

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The floorplan stage derives the lane split, the SRAM positions and
       the pin stretches from the netlist's cell areas, and the pin placer
       then places the pins within them. One site of the lane split
       (0.054 um) follows from about 3.7 um2 of cell area, or 2.8 um2 within
       the lanes, and the merged ``LEVEL_SAT`` alone adds 48 registers and
       318 logic cells. The LUTs, their M5 straps and the ``scan_*`` and
       ``ahb_*`` stretches then move, so the abstract's pins and the supply
       metal differ from release 1.3's, which the plan only compares after
       the layout.
     - high
     - Fixed in the plan. The floorplan stage of release 2.0 takes the
       outline, the six SRAM positions and all 298 pins (name, layer, shape
       and position) from tables written from release 1.3's layout, fixes
       them, and derives only the regions and taps from the netlist. The
       supply metal then follows from the same SRAM positions.
     - the comparison of the abstract's pins and of the supply metal with
       release 1.3's on the first layout, and the floorplan check
   * - Y2
     - Release 1.2's attempts 2 and 3 put the same L trees in and failed the
       hand-off read-back in shift mode at SS, with ``scan_out[0]`` 1.12 and
       1.11 ps from the netlist against the 1 ps allowed. Release 1.3, with
       SL trees, reads 0.92 ps on the same group. The plan names no measure
       for this, so the first layout can miss the read-back with no
       planned remedy.
     - high
     - Fixed in the plan. The hand-off views are written and read back on
       the first routed layout before the power figures are judged. Where a
       port reads more than 1 ps from the netlist, the clock path from its
       regional gate to the flop that drives the port goes back to SL, as
       in release 1.3, and the 1 ps stays.
     - the hand-off read-back in shift mode at SS and FF on the first
       layout
   * - Y3
     - In release 1.3 the mark reads each of the 20 ``slot_loop[0]`` bits
       through one buffer beside its register, and ``slot_term`` and
       ``slot_sum_1`` keep +15.65 and +16.47 ps at SS. Synthesized and
       placed freely, the mark's halving and compare gates load those nets
       directly. An ``SDFHx2`` flop in L takes 3.7 ps more per fF at SS
       (75.1 ps at 2.88 fF, 85.8 ps at 5.76 fF, 40 ps clock slew), so two
       gate inputs (about 1.2 fF) 10 um away (about 1.5 fF of wire) cost
       about 10 ps of the slot error sum, which cannot be pipelined.
     - medium
     - Not changed in the plan. Timing repair buffers the loads of a
       critical net that are not on its critical path, as it does for every
       other fanout, so the mark gets no placement rule of its own. If the
       loop's slack falls under release 1.3's, a buffer goes in beside each
       ``slot_loop[0]`` register in front of the mark, as in release 1.3.
     - the sign-off's slack at SS on ``slot_term`` and ``slot_sum_1``
       against release 1.3's figures, in the run record
   * - Y4
     - The measure swaps flops to R at the clock tree stage, and the
       global-route repair is to give L or SL back where a path falls
       short. The flow's repair may not use ``SDF*`` cells (the
       ``dont_use`` of W2), so no swapped flop can be given back. An
       ``SDFHx1`` in R takes 103.4 ps from clock to QN at SS against 77.5 ps
       in L (2.88 fF, 40 ps clock slew), so a flop swapped on a path with
       56 ps at placement leaves 30 ps, and a loss in routing must be found
       in data cells that the measure has already slowed.
     - medium
     - Fixed in the plan. Before each repair on routes (global route and
       the ECO stage), the flops at either end of every path under 30 ps go
       back to a faster flavour by the flow's own loop, because the resizer
       may not touch scan flops. The repair then gives data cells L or SL
       where it needs them.
     - the sign-off's slack at SS in both modes on the first layout, and
       the count of cells given back in the stage's log
   * - Y5
     - The plan expects gate-enable hold at FF to rise from +45.1 to about
       +65 ps. The 20 ps that an L tree adds at SS is about 8 ps at FF
       (``BUFx8`` at 23 fF, 35.6 to 42.4 ps at SS and 21.9 to 24.7 ps at
       FF), and about 12 ps where SL pads bring a region to 280 ps, so the
       trees give about +53 to +57 ps, and hold is still met. The setup
       figure of +352 ps leaves out the enable flops in R, about 26 ps
       slower at SS.
     - low
     - Fixed in the plan's table: about +53 to +57 ps of hold at FF from
       the trees, and about +325 ps of setup at SS before the data cells'
       swaps.
     - the path report's gate enables in both modes at SS and FF on the
       first layout
   * - Y6
     - Measure c expects fewer hold buffers because R cells are slower, but
       the threshold measure runs after the clock tree stage's hold repair.
       The buffers inserted there on paths of L cells stay after the swaps
       (2,167 in release 1.1, 0.251 mW), so the saving is not taken.
     - low
     - Fixed in the plan. The clock tree stage repairs setup, runs the
       threshold measure, and then repairs hold, so that hold repair sees
       the R cells.
     - hold buffers by class (``make report-power-breakdown``) on the first
       layout against release 1.3's
   * - Y7
     - The expected 1.4 to 2.0 mW of the threshold measure rests on release
       1.2, which took 1.40 mW at a 15 ps margin. Release 2.0 keeps 30 ps,
       and the 2.0 mW left in release 1.2 lies on paths with under 25 ps,
       which a 30 ps margin never reaches. The upper end has no basis, and
       the expected power is 27.9 mW or more (29.786 + 0.184 - 0.63 -
       1.40), under the goal of 28.386 mW only if the route repair gives
       back less than 0.45 mW.
     - low
     - Fixed in the plan. The expectation reads 27.9 mW or more, at most
       0.45 mW under the goal, and the first run records what the route
       repair gives back.
     - the sign-off's power goal and ``make report-power-breakdown`` on the
       first layout
   * - Y8
     - The clock tree stage, the ECO stage and the clock check read
       ``flow/clock_plan.txt``, and the grid and clock tree scripts in
       ``flow/`` also rebuild release 1.0, from which releases 1.1 to 1.3
       start. Changed in place to 280 ps, L trees and laid straps, release
       1.0 would no longer rebuild as signed off, the supply ECO would lay
       its straps a second time, and release 1.3's clock check would judge
       its 260 ps leaves against 280 ps.
     - medium
     - Not taken. Releases 1.0 to 1.3 are built and judged from their own
       commits (README, table of releases), where release 1.0's scripts and
       clock plan stay as they were, so main's flow serves release 2.0
       alone.
     - the README's table of releases

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The timer takes the decision loop's longest carry whatever the data,
       so the full-width borrow of the 25-bit partial sum (``error_1`` at -1
       with the sum crossing zero) is covered, and no multicycle exception
       exists, so the loop is timed as one cycle. On the trial's clock tree
       database it keeps +8.5 ps into ``slot_term``, +9.6 ps into
       ``slot_sum_1``, +5.3 ps into ``error_1`` and +7.8 ps into
       ``partial`` at SS, under the 18 ps that the route repair keeps. The
       worst paths into ``slot_term`` and ``slot_sum_1`` do not start at
       ``slot_loop`` but at the synchronous clear from
       ``u_clk_rst.u_rst_dp.delay2``. It reaches ``slot_term`` 507.6 ps
       after the flop's output, of which 207.5 ps pass in a ``NOR2`` and six
       repair buffers, 67.8 ps in an ``INVx1`` in R at 128 ps of slew and
       89.8 ps in a ``BUFx3`` in R with 26 loads.
     - medium
     - Fixed in the plan if the first routed layout reads under 0 ps on
       these endpoints: the level unit gets its own copy of the last reset
       stage, placed in its region, so the clear no longer crosses the
       block. The loop itself stays in its one-cycle form.
     - the sign-off's slack at SS on ``slot_term``, ``slot_sum_1``,
       ``error_1`` and ``partial``, in the run record
   * - Z2
     - A path across the boundary between the level region and the lanes,
       ``u_level.env_cur[0]`` (``SDFHx1`` in R, 89.6 ps to QN) into
       ``g_lane[1].u_lane.envelope_sum_1[17]`` (``SDFHx1`` in R, 41.3 ps
       setup), reads -24.0 ps at SS on the trial's clock tree database. Its
       launch clock arrives at 345.9 ps and its capture clock at 261.0 ps.
       The plan says that no path between regions needs useful skew, from
       the placed +7.9 ps, and the threshold measure took both end flops to
       R.
     - high
     - Judged on the first routed layout. The stages now read the
       constraints once their parasitics exist (Z11), and the route stage
       repairs every failing path and gives the flops of paths under its
       margin a faster flavour (Y4). If the sign-off reads a path between
       regions under 0 ps, its end flops leave the threshold measure.
     - the sign-off's setup at SS
   * - Z3
     - The port budgets stay in ps, so the whole 135.7 ps cut comes out of
       the port paths: from the reference register to the frame port
       678.1 - 410 - 25 = 243.1 ps remain (378.8 ps at 813.8 ps), and 323.1 ps
       from the I/Q port to its register. On the trial's clock tree database
       ``dtc_fall_code[25]`` reads -13.2 ps at SS in the layout tool. Its
       register (``g_lane[2].u_edge.fall_code[5]``) was taken to R by the
       threshold measure (100.8 ps to QN), drives an ``INVx2`` in R
       (51.2 ps) and an output ``BUFx2`` (69.9 ps), and clocks 39.3 ps after
       the reference register ``u_nco.first_pipe[2]``, against the plan's
       15 ps. ``dtc_fall_code[38]`` reads -8.0 ps of hold at FF on the same
       database.
     - high
     - Judged on the first routed layout, for the reasons of Z2. If the
       sign-off's port paths fail there, the input register, the frame
       registers and the cells between them and their ports leave the
       threshold measure. The clock check keeps measuring the port registers
       against their mean, as the specification's limit is written.
     - the sign-off's port budgets at SS and FF, and the clock check's
       port registers on the first layout
   * - Z4
     - The shift clock stage repairs hold in shift mode against a 10 ns
       setup and inserted 925 hold buffers on the trial (its log). On
       ``iq_tx_on`` into ``u_input.s_valid`` it put five (``hold7798``,
       ``hold8996``, ``hold8239``, ``hold8240``, ``hold9010``), 180.8 ps in
       all, so the worst I/Q input went from +23.5 ps on the clock tree
       database to -31.5 ps at SS on the shift clock database. Release 2.0
       had 135.7 ps more to hide such buffers. The final stage repeats the
       same repair after routing.
     - high
     - Not changed before the first layout. The shift-mode constraints keep
       hold on every input, because the specification times every port in
       shift mode from a minimum delay of 0. The route stage repairs
       functional setup with the shift clock stage's buffers in place, and
       the sign-off times functional setup after the final stage. If the
       first layout misses at an I/Q input, the input register's clock in
       shift mode is brought to the mean of the port registers, which
       removes the need for the buffers.
     - the stages' functional setup report, and the sign-off's setup at SS
       in functional mode
   * - Z5
     - The gate enables on the trial's clock tree database keep +259.5 ps of
       setup at SS (lane 3) and +108.0 ps of hold at FF (bank gate) in
       functional mode, close to the plan's +240 ps. Shift mode was not
       timed in this review.
     - low
     - Not changed. The margin is large at both corners.
     - the path report's gate enables in both modes at SS and FF on the
       first layout
   * - Z6
     - The trial's clock tree database holds 10,932 SL of 56,603 cells
       (19.3%) and the shift clock database 10,932 of 57,528 (19.0%), under
       the 28% limit. The plan's remedy above 25% lowers "the flow's margin
       after the tree from 30 to 20 ps", but the threshold measure already
       runs at 18 ps, and 30 ps is the repair margin that the plan keeps for
       the clock term between regions (Z2).
     - low
     - Fixed in the plan's text: above 25% the clock tree stage's setup
       repair first runs with SL cells excluded, and SL is allowed only for
       the endpoints still failing after that pass.
     - the SLVT check on every layout
   * - Z7
     - The cause of release 2.0's drop is named wrongly. In run 23's VSS map
       the worst point, ``clkbuf_2_2__f__0131_`` (24.75 uW), reads 6.378 mV
       at x 108.86 um, while two ``BUFx16f`` of the same tree that draw more
       (26.15 and 25.44 uW) read 2.826 and 2.648 mV, and the root buffer
       (25.04 uW) 4.500 mV. The rows there end at lane 1's LUT halo (x 110.646
       less 1.08 um), and the worst point more than 10 um away is the same
       row end beside lane 3's LUT (4.741 mV). The rail end fed from one side
       is the cause. A ``BUFx12`` there (three quarters of the current)
       gives (7.21 - 2.3) x 1.25 + 2.3 x 0.75 x 1.25 = 8.3 mV, 1.31% through
       vias, over the block's 1.25%.
     - high
     - Cause taken into the plan. The trees keep ``BUFx8`` and ``BUFx12``,
       and no repair uses ``BUFx16f`` (Z8). If the first layout's drop
       through vias exceeds 1.2%, the grid stage feeds the rail ends at each
       LUT halo from a supply pair beside the halo, below the top straps, so
       the abstract's supply pins stay release 2.0's.
     - the sign-off's static drop, ideal and through vias, and the drop map
       at the LUT row ends on the first layout
   * - Z8
     - Only the tree builder is kept from ``BUFx16f``. Repair may still use
       it, and the trial's shift clock database has one from repair
       (``rebuffer2957``, R). The root buffer stays a ``BUFx16f`` in SL,
       which drew 25.04 uW in run 23, as much as the buffer at the hot spot,
       and reads 4.500 mV (0.71%) at the east edge.
     - medium
     - Fixed in the flow (commit 17ec363): every stage's repair excludes
       ``BUFx16f``. The root buffer stays, because its place at the edge
       reads about 0.89% at the new current.
     - a count of ``BUFx16f`` by stage in the stage logs, and the drop map
   * - Z9
     - The plan gives a two-flop synchronizer in clk_dp about 570 ps to
       settle. On the trial's clock tree database the first to second stage
       keeps 507.7 ps at SS (``u_dp_regs.u_req_sync``), 510.3 ps
       (``u_tx_capture.u_arm_sync``) and 516.3 to 519.3 ps (reset
       synchronizers), after uncertainty, setup and skew. The bounds of one
       clk_dp period on the crossings follow the constraints' variable and
       are correct at 678.1 ps.
     - low
     - Fixed in the plan's text with the trial's figures. No mean time
       between failures is stated, because the kit gives no resolution time
       constant.
     - the crossings check of the sign-off, and the same paths in the
       sign-off's setup report
   * - Z10
     - The layout tool takes the reference pin of an output delay 28.4 ps
       (SS) and 16.8 ps (FF) more strictly than the sign-off's timer on the
       clk_dp outputs, measured on run 05 only. With 243.1 ps left on the
       frame path, that is 12% of its budget. The repair then works on a
       frame figure that the sign-off may not see (Z3), and the flop loop
       can make frame registers faster than the sign-off needs.
     - medium
     - Not changed in the flow, because the stricter view is the safe side.
       The first routed layout measures the offset again in both timers and
       records it with the port budgets.
     - the hand-off read-back in both modes at SS and FF, and the run
       record of the first layout
   * - Z11
     - The plan quotes the clock tree stage's +17.7 ps of setup at SS as
       the trial's result, but the stage chose its port reference registers
       before its repair, threshold measure and hold repair, and did not
       read the constraints again. A fresh load of the same database reads
       -13.2 ps on the frame (Z3) and -24.0 ps between regions (Z2). The
       first follows from the reference register. The cause of the second
       was not found in this review.
     - medium
     - Fixed in the flow (commit 17ec363): the clock tree, route, ECO and
       final stages read the constraints once their parasitics exist, so
       that their repairs and reports take the port reference register as
       the sign-off does. The plan's figures from run 25 are the stage's own,
       as the run record says.
     - the stage reports against the sign-off's setup on the first layout

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AA1
     - The bank gate enables at SS cannot be closed by the plan's first
       remedy. The trial reads -18.8 ps with the gates clocked at 280 ps.
       Hung one level above the leaves, a gate is clocked earlier by a leaf
       buffer's delay, which was 46 ps in run 27, so the path reads about
       -64.8 ps. Buffering the 100 um wire saves 40 to 60 ps by the plan's
       own figures (80 to 100 ps unbuffered, 40 ps buffered), which leaves
       -24.8 to -4.8 ps, and the clock tree stage repairs to a margin of
       30 ps. The gate's own setup is large: ``ICGx2`` in R needs 58 to 68 ps
       on ``ENA`` at SS, by the Liberty view.
     - high
     - The plan takes the third remedy. Each lane registers
       ``lut_write[k]`` and ``lut_addr[7]`` one cycle before use, so every
       chip enable comes from lane flops. The lane gate must stay open one
       edge longer after a commit. The interface needs no new outcome, since
       a commit cut by ``rst_dp_n`` already leaves the old or the new word,
       and a commit met by a rising ``iq_tx_on`` keeps 12 of its 13 cycles.
       The first and second remedies are dropped (AA2).
     - the path report's gate enables at SS and FF on the first clock tree
       database, and the bench's LUT and reset runs
   * - AA2
     - The second remedy breaks the insertion limit. With the gates at the
       leaf level, the bank pins land a gate delay after the leaves. ``ICGx2``
       in R takes 40 to 44 ps at SS into the 25 fF pin, so the latest bank
       pin comes to about 295 + 40 = 335 ps in functional mode. The shift
       offset cannot give 40 ps back. Release 2.0's arcs (port buffer 25.0 ps,
       root mux 26.5 ps, against 16.7 ps on the clk_dp side) leave 34.8 ps
       even with no port wire, so the pin reaches about 370 ps in shift
       mode, over the 350 ps limit. The bank pins would also move about
       20 ps later at FF, and the address pins (from ``address_4`` through
       the address mux, about 58 to 68 ps) would then miss the banks'
       50 ps hold plus 8 ps of uncertainty.
     - high
     - Remedy 2 is struck from the plan.
     - the clock check in shift mode at SS once it sees the bank pins (AA4)
   * - AA3
     - The clock tree stage cannot yet hang the bank gates. It disconnects
       every macro pin named ``clk`` and looks for the nearest leaf driver
       under that pin's old net. For a bank the old net is the gate's output,
       which then holds only its driver, so the search finds nothing and the
       stage stops at the first bank. The gates' own clock pins stay sinks of
       the tree builder at the flops' level, which is remedy 2 (AA2). A
       stage that hung the bank pin on a leaf buffer instead would bypass the
       gate and clock the bank every cycle, which no timing report shows.
     - high
     - Fixed in the flow: the stage leaves the bank pins on their gates,
       holds the gates' clock pins back from the tree builder instead, and
       hangs each gate itself on the parent net of the nearest leaf driver,
       in place of the leaf buffer that release 3.0 gave each SRAM pin, as
       ``ICGx4`` in L beside its bank pin. The log names the eight gates and
       their nets (clock tree runs of release 4.0's placed database).
     - the first clock tree run's log, and equivalence on the routed netlist
   * - AA4
     - The clock check does not see the bank pins. Its tree walk passes only
       buffers and inverters, so each bank gate's clock pin is counted as a
       leaf of its lane, and the bank pins behind the gates never enter the
       insertion or skew figures. A gate hung one level above the leaves sits
       about 280 - 46 = 234 ps, 46 ps from the leaf budget, so every lane
       fails the check's 30 ps leaf limit. The plan also says the check holds
       insertion to 340 ps, but the clock plan file gives 350 ps.
     - high
     - Fixed in the check: it walks through a bank gate to its bank pin,
       counts the bank pin as a leaf of the lane and leaves the gate out,
       and notes the latest SRAM clock pin in each mode and corner. The plan
       file's insertion limit is 340 ps, so the check fails above it in both
       modes.
     - the clock check on the first clock tree database, whose table must
       list eight bank pins in every mode and corner
   * - AA5
     - The shift offset remedy suffices by the arcs. Release 2.0 gave
       4.9 + 25.0 + 26.5 - 16.7 = 39.7 ps with the port buffer 7 um nearer the
       pin, and the bank pins land 2 to 6 ps before release 3.0's 294.7 ps
       with an ``ICGx2`` in R (40 to 44 ps against 46 ps). That gives about
       333 ps, 7 ps under the target. The new buffer of the west branch,
       however, adds one level to the hclk and clk_obs trees in shift mode
       only, which moves the hold of every path between them and clk_dp in
       shift mode and the shift-mode output arcs that the hand-off read-back
       compares to 1 ps.
     - low
     - Not changed. The shift clock stage repairs the hold on those paths,
       and the read-back is run again on the new trees.
     - the clock check in shift mode, the shift clock stage's hold report
       and the hand-off read-back on the first layout
   * - AA6
     - One net, the bank's chip enable, feeds both the gate's ``ENA`` (setup
       critical) and the bank's ``ce_in``, whose Liberty view has a 50 ps
       hold at both corners. At FF the local path (``SDFHx1`` in R, 43 to
       53 ps to ``QN``, then an ``AND2x2``, 16 to 18 ps) gives 59 to 71 ps
       against 58 ps, with the bank pin at the flops' level. Every ps that
       the bank pin lands after the lane's flops comes off that margin. A
       hold buffer before ``ce_in`` (``HB1xp67``, 15 to 17 ps at FF, 34 to
       39 ps at SS) also delays the setup path from ``lut_write[k]``, which
       at -64.8 ps on ``ENA`` (AA1) leaves ``ce_in`` itself near -11 ps
       (44 ps more clock, 10 ps less setup), so the repair cannot add it.
     - medium
     - Settled by AA1's fix, which makes every path into the chip enable
       local. The path report lists the hold of the banks' ``ce_in`` and
       ``addr_in`` pins at FF apart from the gate enables.
     - the path report's hold at FF on the first clock tree database
   * - AA7
     - Nothing counts the bank gates' edges. The gating testbench counts the
       ten regional gates only. A bank gate whose enable were ``ce_in``
       rather than the bank's own chip enable would clock both banks at every
       access. Every frame would still be right, since the bank model holds
       its output while its chip enable is low, and only the power would show
       it (4 x 2 x 1.345 pJ at 1474.56 MHz, 15.9 mW more).
     - medium
     - The gating testbench counts each bank gate's rising edges and
       expects exactly the accesses that name that bank: valid samples at
       the lane's address stage by address bit 7, and commits by word half.
       In scan mode it expects one edge per scan_clk edge.
     - the gating testbench
   * - AA8
     - The plan puts the standard cells at 37.2 to 37.4 mW against the goal
       of 37.46 mW, which leaves 0.06 to 0.26 mW, while release 3.0 came out
       0.5 to 2 mW over its own estimate. The LUTs' Liberty power does not
       fall. The same four bank edges a cycle draw 4 x 2 x 1.345 pJ at
       1474.56 MHz = 15.87 mW, and eight banks leak 1.03 mW against 0.52 mW,
       so the total falls only through the stated power (14.40 to 12.00 mW).
     - medium
     - Not changed in the plan. The read mux, select buffers and bank gates
       are measured with the workload's activity on the trial's netlist
       before the clock tree, and any excess is recovered by the threshold
       measure, not by moving the goal.
     - the sign-off's power on the first layout
   * - AA9
     - The plan argues the static drop from the macros' stated power alone
       (1.2 mW a bank, 65.7 uA a supply pin against 85.0 uA on the 256x64
       macro). The drop of release 3.0 sat at a rail end beside an SRAM halo
       (Z7), and release 4.0 puts new switching cells at the same rail ends:
       per lane 64 ``AO22`` cells that change with the data every cycle, the
       select buffers and two bank gates beside the pin faces. The cut rails
       also grow from 164 to 176 rows a lane, and the inner banks bring 12
       of them 3.36 um nearer the centre line.
     - medium
     - The grid stage keeps a supply pair on M5 beside both halo sides of
       every bank. If the first layout reads over 0.97% through vias at a pin
       face, the read mux is placed away from the row ends.
     - the sign-off's static drop, and the drop map at every pin face on the
       first layout
   * - AA10
     - The plan says every M4 track of a pin face carries a pin. The kit's
       M4 pitch is 0.048 um (tech LEF and tracks), and the banks' pins sit at
       0.144 um, on every third track, as on the capture SRAMs, so two free
       tracks lie between pins. The real demand lies east of the face. In
       each lane 72 nets (write data, address, write enable) join pins of
       both banks and 64 read nets leave the far bank, so about 136 vertical
       runs of at least 23.76 um pass beside the pin faces, or 6.5 um of M5
       at its 0.048 um pitch.
     - low
     - The plan's text is corrected. The router's congestion map is read at
       the pin faces on the first layout.
     - the global route's overflow, and the DRC count at the bank pins
   * - AA11
     - In scan mode the bank gates are open and the chip enables low, so all
       eight banks are clocked at every scan_clk edge. That draws
       8 x 2 x 1.345 pJ at 100 MHz = 2.15 mW, twice release 3.0's 1.08 mW.
       The select register shifts with its chain, so after shift ``rd_out``
       shows the last word of whichever bank the shifted bit names, unknown
       in simulation for a bank not accessed since power-up. In shift mode
       the enable check of ``ICGx2`` holds only while ``SE`` is 0 and the
       enable is a constant 0, so no bank gate enable is timed there, and
       the address and write data pins are held to the banks' 50 ps hold at
       every shift edge with the skew of functional mode.
     - low
     - None. The requirements set no shift power limit, and the scan shift
       simulation checks the chains, not the captured words.
     - the scan shift simulation, and the shift-mode hold report
   * - AA12
     - The specification's Resets section says that every clock gate of a
       domain is open while its reset is asserted. The bank gates are not,
       because their enables are the chip enables, which are low while
       ``valid`` and ``lut_write`` are held cleared.
     - low
     - The Resets section names the bank gates as the exception. No other
       change is needed, because neither the banks nor the select register
       are reset.
     - the four-state simulation, and the gating testbench's reset phase
   * - AA13
     - The plan says the bank gate delay is 35 to 45 ps at SS into the 25 fF
       pin. By the Liberty views that holds for R (40 to 44 ps) and L (32 to
       37 ps), but an ``ICGx2`` in SL takes 26 to 30 ps. The clock tree
       stage gives the regional gates the fastest flavour, so if the bank
       gates are treated alike, the bank pins land about 20 ps before the
       flops, which costs the same on every bank input's setup and helps
       their hold.
     - low
     - The plan names the bank gates' flavour (R), and the clock tree stage
       leaves them out of its fastest-flavour step.
     - the clock check's leaves per lane on the first clock tree database

Findings BB1 to BB7 come from a review of release 5.0's plan (then the
floorplan document's section on area recovery, now in the release history,
Release 5.0, with runs 36 and 37), made before its
first synthesis. They were worked on the three RTL commits that the plan
takes (ba50792, 6dcc884 and 8a36663, with 6ee8d82 left out), the flow
changes that the plan names (the restitch by clock leaf in the clock tree
stage, ``recover_drive`` at 18 ps and ``repair_hold`` with ``HB*xp67`` in R),
release 4.0's run records and the kit's Liberty views. In that review the
following were worked through and found sound. The CORDIC keeps every value
of ``y`` in its new widths. A sweep of all 2^32 I/Q pairs through the unit's
arithmetic with its 20-bit wrap (a C program of this review, not kept) gave exactly the ranges of commit ba50792
and no value outside its width, and the old and the new ``polar_cordic``
simulated side by side in Verilator gave equal ``env`` and ``phase`` on
21,048,588 samples (every 16-bit value against eight edge values in each
input, among them -32768, and 20 million random pairs). The envelope clamp
and ``LEVEL_SAT`` therefore see the same values. The shared delay-2 history
is exact at every output cycle for any reset that the lanes see for two
edges or more. The four lane gates have the same enable, so ``own_width_9``
of a lane and the old ``history[1]`` copy of it change at the same edges,
whatever ``iq_tx_on`` does. At the first edge after ``rst_dp`` falls,
``own_width_9`` holds the ``width_out`` of the last reset edge, which is 0,
as the old copy was. The 16-cycle minimum of ``rst_dp_n`` gives the lanes at
least 15 reset edges, since the enable registers the reset one edge late.
Moving the slot phase and the carrier start phase into the lane is a
reassociation modulo 2^16, and the phase delay line and the NCO's first-flag
delay both lose four stages, so each valid sample meets the same accumulator
count and the same ``p[k]``. The level and lane gates stay open for the whole
life of a valid sample, since the drain (64 edges) outlasts the 30 edges
from the input register to the frame. On a copy of commit 8a36663 with
6ee8d82 reverted, the property check (12 of 12), ``make check-lut-banks``
(30,269 frames equal to the model's, with the ``rst_dp_n`` and ``iq_tx_on``
sweeps of a commit), ``make check-lut-tx-on``, ``make check-gating`` (234 of
234 counts and the ``LEVEL_SAT`` read-back), ``make check-reset-write`` (40
offsets) and the depth-5 bench (``dpd`` and ``workload``) passed. Under
``recover_drive`` a cell is tried only where its worst setup slack over every
pin is 20 ps or more, so the cells of the decision loop's paths into
``slot_term`` and ``slot_sum_1`` stay as they are, and a cell that feeds only
``level_now`` can give that path's slack down to 18 ps at the estimate. A
clock gate's enable check is a setup check of the functional constraints, so
every gate enable, the bank gates' among them, keeps 18 ps at the estimate,
where release 4.0's least bank gate enable read +16.0 ps placed and +62.9 ps
signed off (runs 31 and 32). Downsizing comes before hold repair, and the
enables' hold in shift mode (+44.9 ps at the least) is repaired in the shift
clock stage, which comes after it. With 283 fewer registers, clk_dp holds
6,452 scan flops, so the stitch gives it 14 chains of 460 or 461 flops
beside the hclk and clk_obs chains of 142 and 93, and the restitch keeps each
chain's flops, domain and last flop by construction. By the kit's RVT views
an ``HB*xp67`` buffer is 1.95 to 2.2 times slower at SS than at FF (``HB4xp67``
75 to 112 ps against 38 to 52 ps), and ``BUFx2`` 1.9 to 2.0 times, so a hold
repair of a given size costs about a tenth more setup at SS, which the 18 ps
margin covers. The static drop falls with the standard cells' current, and
its worst spots (a bank's pin face and the root buffer) do not change.
Equivalence pairs the new RTL with its own netlist, and the keep policy of
synthesis holds the registers that are equal from reset on (``own_width_9``
and the ``history[1]`` copies) one to one. The locked testbench, mutants,
coverage, equivalence and every layout step were not run by this review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BB1
     - The plan's set of three RTL commits has never been run as a set. The
       parent of 6dcc884 is 6ee8d82, so 6dcc884 and 8a36663 were written and tried on top of the commit that
       the plan leaves out, and run 37's locked testbench, mutants and
       coverage ran on all four. That run also names its survivors by
       number alone (29, 93 and 94 "as in release 4.0"), but the draw's
       numbers move with the RTL (the own checks' mutant 24 was 25 in run
       07), so the record does not show which lines survived. 6ee8d82
       reverts cleanly, and the quick checks above pass on the set.
     - medium
     - Fixed in the plan: release 5.0's RTL is the three commits alone on
       release 4.0's, and ``make bench`` (lock, design, bench, mutants,
       coverage) runs on that commit before synthesis. Each survivor is
       named by its file and line, and any that falls on a changed line
       gets a test.
     - ``make bench`` on the release 5.0 RTL commit, and the own checks'
       mutant table
   * - BB2
     - Nothing has placed the new path into lane stage 9.
       ``phase_9 <= phase_8 + slot_phase + slot_start`` takes a 16-bit
       three-input add after the route from the level column, where
       release 4.0 registered ``slot_start + slot_phase`` first because the
       phases come from the level region. In release 1.0 that route was
       the worst path of the first placement with about 150 ps of wire
       (run 06). ``phase_8`` now pulls the register toward the lane's
       interpolation beside its LUT, which for lanes 1 and 3 lies at least
       67 um east of the level column (x 110.646 against 43.74 um). Run 37
       timed the RTL changes by the synthesis estimate only, which has no
       wire.
     - medium
     - Fixed in the plan: the release 5.0 RTL is placed (``make detail``)
       before the RTL is frozen, and ``make report-units`` is read for
       ``g_lane[k].u_lane.phase_9``. Should any of them read worse than its
       lane's own worst placed path, the lane registers ``slot_phase +
       slot_start`` at stage 8 (16 flops a lane) and adds it at stage 9.
     - ``make report-units`` on the first placement of release 5.0
   * - BB3
     - ``recover_drive`` reads only the functional constraints, so cells
       that only shift mode uses read infinite or very large slack and go
       to their smallest drive unchecked. These are the ``scan_en`` tree,
       which the functional constraints hold at 0 (repair had to be told to
       buffer it), and the buffers and inverters from each chain's last
       flop to its ``scan_out``, whose functional bound carries nothing. On release 3.0's fourth layout the shift model's arcs
       to three scan outputs, through R inverters at slews of up to 78 ps,
       lay 1.10 to 1.25 ps from the netlist, over the hand-off read-back's
       1 ps, and only the ECO stage's L flavour on that path brought them
       back. A smaller drive on the same path raises those slews again.
     - medium
     - Fixed in the flow: ``recover_drive`` skips a cell whose slack is not
       finite, the ``scan_en`` tree, and the cells that the ECO stage walks
       from each scan output back to its last flop.
     - the stage log's count of candidates, and the hand-off read-back in
       shift mode at SS on the first layout
   * - BB4
     - The power goals cannot be judged from the plan. They lie 8 and 9 uW
       above release 4.0's 37.322 and 68.671 mW, and run 37 measured the
       power of no measure. Each new synthesis draws every unit's cells
       anew, and the units that a change does not touch moved by -61 to
       -278 um2 between draws. At release 4.0's 4.64 uW per um2 of
       standard cells (37.322 mW over 8,035.1 um2), 61 um2 is about
       0.28 mW, 35 times the margin. The restitch also changes the wire
       that every flop's ``QN`` drives in functional mode.
     - medium
     - Judged on the first layout. The sign-off's power with the workload
       and ``make report-power-breakdown`` are read against run 34 by
       class (flops, hold buffers, repair, clock tree). Any excess is
       recovered by the threshold measure, not by moving the goal.
     - the sign-off's ``power_mw`` and ``std_cell_power_mw`` on the first
       layout
   * - BB5
     - The restitched chains are checked only by the scan shift simulation.
       The floorplan check's ``scan_chains`` rule reads the legal
       placement, which comes before the clock tree stage. The restitch
       walks each chain through at most three buffers, and a chain whose
       next scan input lies deeper is cut short there, so it reorders the
       front part, writes that length to ``scan_chains.txt`` and leaves
       the tail behind its last listed flop. Only the flush at ``make
       signoff`` then fails. Its buffer removal runs once over the
       instances, so a buffer that fed another removed buffer is left
       driving nothing, and no stage after detailed placement repairs a
       slew or load limit that a scan input moved onto a ``QN`` net
       causes.
     - low
     - Fixed in the flow: the restitch stops with an error when a chain's
       count differs from its length in the stitch's report, and repeats the
       removal until no buffer is removed. ``make check-chains``, which
       ``make signoff`` runs, applies the floorplan check's ``scan_chains``
       rule to the clock tree stage's and the final DEF, and the route
       stage repairs slew and load on the global routes.
     - the clock tree stage's log, the floorplan check on ``cts.def``, and
       the route stage's limit report on the first layout
   * - BB6
     - The expected start is too low. Commit 8a36663 and the plan give 129
       flops for the phase change, but the phase unit's valid delay and the
       NCO's first-flag delay each lose four stages, so it removes 136, and
       the three commits remove 283 registers (51, 96 and 136), not the 300
       of run 37's draw of four. The plan's "about 300 um2" adds the edge
       slices' -58 um2 to the flops' 47 um2, although 64 of those flops are
       the edge slices' own, and leaves out the lanes' +112.4 um2 of the
       same trial, which took the two adders. That trial's changed units
       sum to +25.4 um2. What the RTL removes for certain is the CORDIC's
       159.0 to 172.8 um2 and 232 more flops at 0.3645 um2 (84.6 um2),
       which gives 7,232 to 7,246 um2, 56.4% to 56.5%, and about 7,510 to
       7,530 um2 routed with the flow measures.
     - low
     - Fixed in the plan: the Expected result takes these figures and the
       commit's count of 136.
     - ``make report-area`` on the first synthesis (6,701 registers)
   * - BB7
     - The specification now says ``corr`` twice over. Its Phase
       interpolation section says that ``corr`` reaches the edge slice with
       ``p[k]`` and ``phi[k]`` in it, while the slot lane's step 8 still
       defines ``corr = (ai + cp) mod 2^16`` and the edge slice's step 1
       still forms ``psi = p[k] + corr``, which read together add ``p[k]``
       twice. The own checks' case for mutant 14 still says that the
       history loads the held ``width_all``. With 6dcc884 the delay-2
       history loads the other lanes' held ``own_width_9``, which is 0
       once the drain has passed, so the case stands, but the text does
       not say so.
     - low
     - Fixed in the specification: the lane's output phase is named apart
       from ``corr`` (``(p[k] + phi[k] + corr) mod 2^16``) and the edge
       slice's steps use it. The own checks' mutant 14 names both
       history sources.
     - reading of the specification and the own checks with the release
       5.0 RTL

Results of BB1 to BB7 on release 5.0's layouts: the three RTL commits alone
passed the locked testbench, mutants and coverage through the sign-off
command, with the survivors named by file and line as in release 4.0
(``rtl/dp_register_bank.sv`` line 108, ``rtl/gating_ctrl.sv`` lines 61 and
68), and the equivalence of the placed netlist passed (BB1). The stage-9 phase
paths read +0.1 to +12.0 ps placed, no worse than their lanes (BB2, run 38).
The downsizing left out 498 cells of the scan enable and scan outputs, and
the shift-mode read-back passed within 1 ps (BB3, runs 39 and 41). Power fell
to 36.484 and 67.832 mW (BB4, run 41). The chain rule passed on both DEFs,
and the first layout's 16 slew pins, which the downsizing caused, led to the
route stage's slew repair (BB5, runs 39 and 41). The start came to 55.7%
(BB6, run 38).


Findings CC1 to CC14 come from a review of release 6.0's plan (floorplan
document, Outline to Power grid and Trial of release 6.0, with the flow,
constraints and reference tables of commits b20549e to d207eb1), made before
its first routed run. They were worked on run 43's floorplan, grid, legal
placement and clock tree databases and logs, the pin table and the kit's LEF
views. Distances are Manhattan, from a pin's centre or a cell's lower left
corner, on run 43's legal placement. The figures marked as the clock tree
database's were timed again in the layout tool on a copy of run 43's ``cts``
database at both corners, on the stage's own estimate, with the functional
constraints read after it and the trunk's nets typed as clock nets (CC7). That
session gives the stage's own setup result, -7.1 ps on two endpoints
(``u_cordic.turn[6][1]`` into ``u_cordic.z[7][19]`` and ``z[7][18]``), and
reads hold at FF 4.3 ps under the stage's +9.4 ps.

In that review the following were worked through and found sound. Release 5.0's
10,545.8 um2 needs a core of 19,529.3 um2 at 54%, and of the steps of eight
rows only 408 rows (53.5%) fall between 53.0 and 54.0%. The die of 183.168 x
114.480 um is 1.6 to 1 and 20,969.1 um2, under the goal of 20,970 um2. Every
SRAM origin lies on a whole number of M4 pitches (0.048 um) in y, as in release
5.0, so the pins keep their tracks. The lane taps stand at the middle of each
quadrant's logic (x 85.050 and 154.980 um). The M6 offset of 3.588 um leaves
the trunk channel from y 54.88 to 59.60 um, centred on the centre line, and the
``clk_dp`` pin's centre lies 0.036 um above it. The pins keep their sides and
their order, and the floorplan check passed on the legal placement (54.6%). The
RTL is release 5.0's, so the latency stays 31 cycles. The routed layout, the
drop, the shift mode's gate enables and the scan shift simulation were not run
by this review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CC1
     - The shift clock stage of run 43 first stopped at its placement check. The clock tree stage puts the
       ``scan_clk`` port buffer, a ``BUFx3`` in SL 0.324 um wide, on the free
       site of the top row nearest the pin and fixes it there. With the pin
       scaled from x 175.548 to 178.908 um, that site is x 178.524 um, just
       west of the row's tap cell (x 178.848 to 178.956 um). The shift clock
       stage then swaps the buffer to ``BUFx6f``, 0.54 um wide, in place, so it
       covers the tap cell, and detailed placement moves no fixed cell. CI
       builds only to detailed placement and does not reach this stage.
     - high
     - Fixed in the flow before run 44 (commit 131c7c6). The shift clock stage
       sets the widened buffer back to placed, and the legalizer moves it off
       the tap. No pin moves. The stage then passed in run 43, with hold at
       +10.5 ps at FF on its estimate.
     - the shift clock stage's placement check on run 44, and its log of the
       port buffer's place
   * - CC2
     - BB2's condition is now met in lane 3. Its stage-9 path,
       ``u_nco.slot_start[49]`` (59.13, 24.03 um) into
       ``g_lane[3].u_lane.phase_9[15]`` (130.84, 12.96 um), 82.8 um apart,
       reads -17.4 ps placed, while the lane's worst other path reads -15.4 ps
       (``history[1][2][9]`` into ``phase_high_10[1][22]``). The launch flop is
       an ``SDFHx1`` in R, 110.6 ps to QN into 5.1 fF. Each quadrant is about
       3.0 um wider and the level column stands 2.538 um further west than in
       release 5.0. BB2's remedy adds 16 registers a lane at stage 8, and
       release 6.0 keeps release 5.0's registers, so the plan has no remedy
       left. On the clock tree database the stage-9 paths read +13.6, +9.1,
       +15.7 and +8.7 ps in lanes 0 to 3, all under the 18 ps margin, and the
       launch flop (``u_nco.slot_start[52]``) is still in R with 132.5 ps to
       QN.
     - medium
     - Fixed in the plan. BB2's remedy is struck for release 6.0, and stage 9
       is closed by the flow's repair and by its own loop that gives the flops
       at the ends of paths left under the repair's margin a faster flavour
       (floorplan document, Threshold voltage and power). It is judged on the
       first routed run, and a miss there stays open with its figure, because
       the remedy changes the registers.
     - ``make report-units`` on run 44's placement, and the sign-off's setup at
       SS into ``phase_9`` of lanes 1 and 3
   * - CC3
     - I/Q enters at x 0 (y 71.63 to 76.91 um) into the input register,
       ``u_input.s_i`` and ``s_q`` within 8.9 um of their pins and ``s_valid``
       21.8 um from ``iq_valid``. The CORDIC fills the front region, the
       decision loop lies at the north end of the level column (CC8), and the
       phase and NCO units lie in and beside its south half. The longest
       one-cycle hop is stage 9 into lanes 1 and 3 (CC2). The frame leaves from
       the edge slices' frame registers, those of lanes 1 and 3 within 20.5 um
       of their pins at the east edge, those of lane 0 at x 104.2 to 153.0 um
       (30.3 to 51.3 um from their pins, ``dtc_level`` included) and those of
       lane 2 at x 106.2 to 133.2 um (50.5 to 56.3 um). The die is 3.456 um
       wider, but the west part narrows from 41.58 to 39.04 um and each
       quadrant widens by about 3.0 um, so only the lanes' own distances grow.
       No register is added, so the latency stays 31 cycles against the
       specification's 40.
     - low
     - None needed. No stage is added or moved, and the placer pulls the frame
       registers of lanes 0 and 2 toward their pins.
     - the sign-off's testbench on the netlist, which is release 5.0's, and the
       port budgets of CC4
   * - CC4
     - The I/Q data inputs reach their registers within 21.8 um. ``iq_tx_on``
       also feeds the four lane enable registers ``u_gate.enable_lane[0]`` to
       ``[3]``, which the placer pulled east to x 79.3 to 96.0 um, 100.8 to
       117.3 um from the pin. That path keeps +89.5 ps placed and +48.9 ps on
       the clock tree database (``enable_lane[2]``), and the I/Q inputs keep
       +8.2 ps of hold at FF (``iq_q[9]``). The shift clock stage's hold
       buffers on ``iq_tx_on`` still come off the setup figure (Z4). The frame
       has 243.1 ps from the reference register. Lane 2's frame registers, 50.5
       to 56.3 um from their pins, keep +82.4 ps placed and +15.1 ps on the
       clock tree database (``fall_code[8]`` to ``dtc_fall_code[28]``, launched
       at 289.6 ps against 251.8 ps at the reference register
       ``u_tx_capture.write_sample[12]``), under the 18 ps margin. The
       observation inputs reach ``u_obs_capture`` within 10.0 um and keep
       +948.4 ps. The AHB region now reaches down to y 60.75 um, so the AHB
       inputs run up to 60.4 um (``ahb_hwdata[1]`` to ``u_ahb.obs_done``) and
       the outputs up to 46.8 um (``u_ahb.hrdata[7]``), with +458.0 and +947.8
       ps.
     - low
     - None needed before run 44. The route stage repairs the frame paths to 18
       ps with the port reference chosen on its own wires. If the sign-off's
       frame outputs fail, the frame registers of lanes 0 and 2 and the cells
       up to their ports leave the threshold measure (Z3).
     - ``make report-loop`` (I/Q inputs and frame outputs), and the sign-off's
       port budgets at SS and FF on run 44
   * - CC5
     - The LUT columns stand at x 41.202 and 111.132 um, so the pin faces lie
       at x 57.922 and 127.852 um, and each quadrant is 69.930 um wide (69.876
       um in the east column). The word registers (``word_6``) lie 1.2 to 12.8
       um east of their faces. The reads keep +288.2 to +324.4 ps placed and
       +289.1 (lane 1's low bank) to +336.3 ps on the clock tree database. The
       worst path from a word register into the stage-7 multipliers reads -2.6
       ps placed (lane 2, ``word_6[56]`` to ``phase_step_7[7]``, 19.9 um along
       the path), an ordinary path inside the lane. The corridor between the
       inner banks grows from 17.28 to 19.44 um.
     - low
     - None needed. The read crosses only the pin face, and the multipliers
       follow the word register inside the lane's region.
     - the path report and ``make report-units`` on run 44
   * - CC6
     - The trunk starts at 181.008, 57.240 um, and its longest branch runs
       174.1 um to the always-on tap (168.4 um to the capture tap), 3.456 um
       more than release 5.0's. By the kit's M6 values, about 2.4 ohm and 0.18
       fF per um at 0.16 um, that adds well under 1 ps at the far taps. Release
       5.0's routed tree inserts 291.9 and 316.0 ps against 340 ps, with the
       taps within 4.1 ps, a skew of 24.3 ps and the port registers within 3.0
       and 3.3 ps (run 41). The clock tree stage of run 43 padded the taps to
       114.5 to 120.0 ps and the leaves to 274.4 to 287.6 ps (lane 0, 6.6 ps
       over its aim of 281.0 ps) on its estimate. In shift mode the
       ``scan_clk`` pin moved from x 175.548 to 178.908 um, and its way down to
       the ``clk_dp`` mux grows by about 1 um.
     - low
     - None needed. The budgets of 120 ps a tap and 280 ps a leaf stay.
     - the clock check (``make check-clocks``) on run 44 in both modes and
       corners
   * - CC7
     - The clock tree stage saves the trunk and the nets from its pads to the
       tap buffers as signal nets. Loaded again, as the shift clock stage loads
       it, run 43's clock tree database estimates them as ordinary signal wire
       and reads its taps at 140.2 to 186.6 ps, against 120.9 to 131.9 ps with
       the same nets typed as clock nets, which gives the stage's own setup
       result. The shift clock stage of run 43 therefore reads the ``clk_dp``
       registers in shift mode at 364.6 ps on average, while the clock tree
       stage aimed the leaves at 281.0 ps and release 4.0's routed shift offset
       was 24.1 ps (run 34). Its pads into the hclk and clk_obs muxes and its
       hold repair work on that picture. Release 5.0's clock tree database
       types these nets the same way, so this is not new.
     - low
     - Not changed for release 6.0, and listed as open. The clock tree stage
       would type the trunk and pad nets as clock nets before it saves its
       database. Release 5.0's flow worked on the same picture and met hold in
       shift mode (+3.3 ps, run 41), and the change would alter the shift clock
       stage's pads and hold repair after the plan was set.
     - the shift clock stage's log on run 44, where the ``clk_dp`` mean in
       shift mode must lie near the leaf aim plus the shift offset
   * - CC8
     - The decision loop's registers (``level_now``, ``slot_term``,
       ``slot_sum_1``, ``error_1``, ``partial``, ``slot_loop`` and ``fb_1``)
       lie at x 14.2 to 37.8 um and y 70.2 to 104.0 um, partly west of the
       level region (x 27.432 to 41.202 um), because the regions guide only the
       first pass of placement. The worst path into ``slot_term`` runs 35.9 um
       through 20 cells. Placed, the three endpoints read -7.3, +7.8 and +84.1
       ps (run 38: -8.1, +0.2 and +83.2 ps), and on the clock tree database
       +17.1, +18.3 and +23.7 ps, with ``error_1`` at +18.1 ps and ``partial``
       at +15.2 ps. Release 5.0 signed off at +24.8, +25.9 and +92.4 ps (run
       41) from a similar placed start.
     - low
     - None needed. The loop keeps its one-cycle form, and its registers share
       the level tree.
     - ``make report-loop`` on the sign-off's parasitics of run 44
   * - CC9
     - The regional gates are clocked at their taps, and their enables launch
       from the always-on leaves of ``u_gate``. The farthest,
       ``u_gate.enable_lane[1]`` at 95.96, 57.24 um, lies 59.0 um from the lane
       1 gate. On the clock tree database the regional gate enables keep +233.8
       ps of setup at SS and +111.4 ps of hold at FF, and the bank gate enables
       +24.9 ps (lane 1's high bank) to +119.9 ps of setup and +87.6 ps of hold
       at the least, in the functional mode. The placed report clocks a bank
       gate at its lane gate's 120 ps, while the clock tree stage hangs it on
       the level above the leaf buffers, so the placed +17.0 ps (lane 2's high
       bank, a path of 11.7 um inside the lane) understates it. Shift mode was
       not timed in this review.
     - low
     - None needed. The margins are wide at both corners, and release 5.0 kept
       +51.5 ps of setup and +45.4 ps of hold (run 41).
     - the path report (``make report-paths``) in both modes at SS and FF on
       run 44
   * - CC10
     - The core reaches x 181.008 um, so a ninth ``VSS`` M9 strap stands at x
       179.56 um, beside the ``clk_dp`` mux at the east edge, where release
       4.0's worst ``VSS`` point lay (run 34). The root mux and buffer now
       stand 11.6 and 10.4 um east of the last ``VDD`` M9 strap (x 168.76 um),
       about 3.5 um more than in release 5.0, and a ``VDD`` M7 strap at x
       179.32 um, beside the new ``VSS`` strap, joins their M6 straps to the
       ``VDD`` M8 straps. The eight ``VDD`` straps still carry the whole
       ``VDD`` current, about 13.6 mA each at the goal of 68.68 mW, and the
       nine ``VSS`` straps about 12.1 mA each. The M8 pins keep their places
       and grow 3.456 um. The drop rests on the SRAMs' stated 1.2 mW for each
       of the ten 128x64 macros and stays an estimate.
     - low
     - None needed. The new metal shortens the ``VSS`` path at the root, and
       the ``VDD`` path grows by a few um of M8.
     - the sign-off's IR check and ``make ir-top-vias`` (45 ``VSS`` and 40
       ``VDD`` feed points) on run 44's sign-off
   * - CC11
     - Each of the four ``VSS`` rail stretches that the grid stage warns about
       (floorplan document, Rail ends at the halos) runs 26.88 um along the
       halo edge of an inner bank that faces the centre line, and is fed at its
       ends only. Run 41's worst ``VSS`` point with the ideal feed, 0.803%
       (5.06 mV) at ``clkbuf_2_0__f__0129_`` (120.31, 48.60 um), lay on the
       same stretch of release 5.0's grid, beside lane 3's high bank. On run
       43's clock tree database a ``BUFx12`` of lane 1's tree
       (``clkbuf_3_0__f__0132_``, x 123.93 um) draws from the stretch at y
       65.88 um beside lane 1's low bank, and lane 2's high bank gate
       (``ICGx8DC`` in SL, x 56.16 um) from the stretch at y 48.60 um. The
       bank's clock pin lies 0.23 um below its top edge, and the clock tree
       stage puts the gate beside it, so the gate of a south inner bank lands
       in the first rows above the halo.
     - medium
     - Judged on the first routed run. The ``VSS`` figures and the drop map at
       the four stretches are read against run 41's 5.06 mV. If a stretch holds
       a worse ``VSS`` point, the grid stage joins each stretch to the M5
       straps that cross it, as the rail-end pairs feed the rail ends, and the
       supply table is written again.
     - the sign-off's IR check, ``make ir-top-vias`` and ``make ir-maps`` at
       the four stretches on run 44's sign-off
   * - CC12
     - The scan inputs moved with the north edge from x 174.16 to 177.52 um to
       x 177.52 to 180.92 um. Run 43's restitch again starts chain 6 at a
       register bank flop, ``u_dp_regs.lut_wdata[14]`` at 30.56, 109.62 um,
       152.1 um from ``scan_in[6]``, and chains 4 and 7 at ``lut_wdata[4]`` and
       ``lut_wdata[32]``, 145.2 and 158.3 um from theirs. These flops hang on
       the register bank's tap, whose leaves the clock tree stage left at 282.3
       ps, later than most regions. Their hold at FF in shift mode therefore
       rests on the hold repair's 5 ps, which release 5.0's sign-off read as
       +3.3 ps at chain 6's first flop (run 41). The restitch keeps each
       chain's last flop, not its first, so the new outline does not change
       this.
     - low
     - None needed. The final stage repairs shift-mode hold on the extracted
       layout, and the sign-off times it in both modes.
     - ``make check-chains`` on the clock tree and final layouts, and the
       sign-off's hold at FF in shift mode on run 44
   * - CC13
     - Run 43's clock tree database holds 14,518 SL of 51,707 standard cells
       (28.1%), over the specification's 28% before the route stage's threshold
       measure. Release 5.0 ended at 26.2% (run 41). The plan says that above
       25% the clock tree stage's setup repair first runs with SL excluded
       (floorplan document, Threshold voltage and power, and Z6), but the clock
       tree stage has no such pass, and release 5.0 passed 25% without it.
     - low
     - Fixed in the plan before run 44. The plan drops the 25% rule and names
       the SLVT check on the final layout as the bound, since the route stage's
       threshold measure lowers the share after the tree (release 5.0: 26.2%
       routed, run 41).
     - ``make check-slvt`` on run 44's final layout
   * - CC14
     - The repair of global placement buffers the ``scan_clk`` west branch as a
       signal net, and after the clock tree stage it holds four R inverters
       (``INVx3``, ``INVx2``, ``INVx2`` and ``INVx1`` at x 155.36, 61.24, 18.68
       and 18.47 um). The ``INVx1`` drives 43 um to the clk_obs mux. The shift
       clock stage of run 43 then reads the hclk and clk_obs registers at 472.6
       and 647.6 ps against 364.6 ps for ``clk_dp``, pads nothing, since it
       pads only an early clock, and starts its hold repair from -274.7 ps at
       FF (the reset pin of ``u_clk_rst.u_rst_obs.u_sync.stage1``). It inserted
       479 hold buffers. In release 5.0 the latest routed clk_obs leaf in shift
       mode came 153.1 ps after the ``clk_dp`` insertion (run 41).
     - low
     - Not changed for release 6.0, and listed as open. The clock tree stage
       would take the repair's inverters off the west branch and buffer it
       with SL buffers at fixed places toward each mux. Release 5.0 has the
       same branch (418 hold buffers in its shift clock stage on the flow of
       commit 905618d, no run record), and the hold buffers it costs count in
       the area goal of 7,500 um2.
     - the shift clock stage's log and hold buffer count, and the integration
       report's shift-mode arrivals on run 44

Results of CC1 to CC14 on release 6.0's first layout (run 44, SIGNOFF PASS):
the shift clock stage passed with the port buffer moved (CC1, run 43). The
stage-9 phase paths were closed by the flow's repair, and lane 1's is the
worst setup path of the block at +13.7 ps (CC2). The I/Q inputs read +23.8 ps
and the frame outputs +57.7 ps at SS (CC3, CC4, ``make report-loop``). The
taps came within 4.9 ps of their budgets, insertion was 303.4 ps in
functional mode and 328.8 ps in shift mode at SS, skew 38.5 ps and the port
registers within 7.6 ps (SS) and 9.4 ps (FF) of their mean, with lane 0's
leaves 8.6 ps over the aim (CC6). The decision loop read +23.3, +24.5 and
+43.8 ps (CC8), and the worst gate enable +56.3 ps of setup at SS and +47.7 ps
of hold at FF (CC9). The drop was 0.793% (VDD) and 0.730% (VSS) with the ideal
feed and 0.909% and 0.894% through vias, and no VSS point on the four unfed
stretches exceeded 4.60 mV with the ideal feed, under run 41's 5.06 mV, so the
grid stage was not changed (CC10, CC11). Hold at FF was +10.0 ps at worst, on a
scan path inside the level unit, so no scan input reads lower (CC12). The SLVT
share on the final layout was 26.2% (CC13). In shift mode the latest
``scan_clk`` leaf came at 577.4 ps at SS (the observation capture's write
clock), and the shift clock stage inserted 479 hold buffers. The final layout
holds 85.6 um2 of hold buffers and the area goal holds with 8.9 um2 to spare
(CC7, CC14, still open).
