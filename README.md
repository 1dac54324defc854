# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain of
a 5G radio unit, a flat ASAP7 block of about 55,000 placed cells and ten SRAMs.
Each clk_dp cycle (1474.56 MHz) it converts one I/Q sample to envelope and
phase, chooses one of eight supply levels with a second-order noise-shaped
selector, and drives a 91-bit frame of the level and four PWM slots' edge codes
to the DTC drivers. Each slot lane's LUT is two `fakeram7_128x64` banks clocked
only when accessed, and two `fakeregfile_128x64` memories capture samples.

This page describes release 5.0, commit 905618d on main, and gives its
figures. Release 5.0 recovers standard-cell area in release 4.0's outline, at
its clock, function, registers, address map, latency, ten macros, 298 pins and
supply pins (floorplan document, Area recovery of release 5.0). Its sign-off
at commit 3872b60 (run 41) met every limit and every goal but the area goal:
7,465.9 um2 of standard cells, 7.1% under release 4.0 and 3.2% over the goal
of 7,231 um2, after three attempts (run 40). The goal stays open in
`tb/pending`, so release 5.0 is not signed off: the release run from a clean
clone of 905618d (run 42, 38 minutes) ended in SIGNOFF FAIL under the release
bars on that item alone, with every own check passing and the final DEF equal
to run 41's. Release 4.0 (commit 611d1da, runs 34
and 35) stays the last release signed off and the previous database.

![Routed layout of release 5.0, run 41, with the slot lanes and LUT banks in the east](doc/images/routed.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Standard-cell area (goal) | <= 7,231 um2 | 7,465.9 um2, not met (release 4.0: 8,035.1) | 41 |
| Starting utilization at the floorplan stage (synthesized cells, each flop at its scan twin's area, with the SRAMs over the core) | 54.0% (specification) | 55.7%, 1.7 points over (release 4.0: 57.8%) | 38, 41 |
| clk_dp period (goal) | <= 678.1 ps | 678.1 ps | 41 |
| Setup at SS (5% OCV, 25 ps uncertainty), hold at FF (8 ps), both modes | >= 0 ps | setup +20.2 ps, hold +3.3 ps (shift mode, at `scan_in[6]`) | 41 |
| Decision loop at SS in one cycle (`slot_term`, `slot_sum_1`, `level_now`) | >= 0 ps | +24.8, +25.9, +92.4 ps | 41, `make report-loop` |
| Every clock gate enable, bank gates included, both modes, SS and FF, no exception | >= 0 ps | setup +51.5 ps (lane 1's high bank gate), hold +45.4 ps | 41, path report |
| clk_dp insertion at SS (SRAM clock pins included), skew across all regions | <= 340 ps (specification: 350 ps), <= 80 ps | 291.9 ps (func), 316.0 ps (shift), skew 24.3 ps (SS) and 18.7 ps (FF) | 41, clock check |
| Routed tap latency against the trunk plan, port registers from their mean | within 30 ps, 15 ps (clock plan; specification: 5% of the period) | 4.1 ps, 3.0 ps (SS) and 3.3 ps (FF) | 41, clock check |
| I/Q in to frame out, throughput | <= 40 cycles, 4 slots per cycle | 31 cycles, 4.000 | 41, bench at 0.6781 ns |
| Standard-cell power at full load (goal, release 4.0's) and project's check | <= 37.33 mW, <= 37.97 mW | 36.484 mW, 37.059 mW | 41 |
| Total at SS with the SRAMs (goal, release 4.0's) and project's check, estimates | <= 68.68 mW, <= 70.76 mW | 67.832 mW (SRAMs 31.348 mW, of it 12.0 mW stated), 68.364 mW | 41 |
| Static IR drop per rail, ideal feed (goal) and through one via on each M9 strap every 21.6 um, estimates | <= 1.25% | 0.835%, 0.953% | 41, `make ir-top-vias` |
| Idle over full-load standard-cell power at SS, SLVT share of cells | <= 15%, <= 28% | 5.6% (2.078 of 37.059 mW), 26.2% | 41 |
| Placed standard cells, routed utilization (cells, taps and SRAMs over the core) | about 50,000 planned | 52,333 cells (47,033 from synthesis), 58.1% | 41 |
| Outline, pins and supply pins, signal routing, DRC, LVS, antennas | 1.6:1, release 4.0's pins and supply, M1 to M7, clean | 179.712 x 112.320 um, 298 pins equal to release 1.3's, supply metal equal to release 4.0's table, M2 to M7, DRC and LVS pass, antennas not applicable (the kit has no antenna rules) | 41, `make check-lef-pins`, `make check-supply-metal` |
| Hand-off read-back, every mode and corner | within 1 ps | 68 of 68 | 41 |
| Mutants caught (all, control), coverage (lines, branches) | 85% and 70%, 90% | 96.7% and 90%, 100% and 99.6% | 41 |

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Verilator and KLayout. `tools/README.rst` gives their versions and which tool
runs each step. A design is signed off only when its run ends in SIGNOFF PASS.

The test command, which CI runs through `.ci/run`, is `make test`. It runs the
model self-test, the level loop analysis at both clk_dp rates, the bench
property test, the gated-clock, bus reset and LUT bank checks, `signoff run
--only lock,design,bench,mutants,coverage`, the flow through detailed placement
with its stage checks, the supply metal against the reference tables, the
equivalence of the placed netlist with the RTL, `signoff run --early` and the
floorplan and scan check, each with its failing case. It takes 9 to 12
minutes, 416 s on a clean clone of 905618d.

`make signoff` rebuilds every stage to GDS, writes the hand-off views (GDS,
abstract LEF, netlist, SPEF, SDC and Liberty for both modes at the slow and
fast corners) and reads each back. It then runs the whole sign-off and the
project's own checks (Piedmont-RFPWM own checks), which cover the clock, paths,
scan chains, power, scan shift, four-state reset, drop maps and via feed, pins,
supply metal and both timers on the hand-off ports, with their failing cases.
It took 48.5 minutes in run 35. `make report-area` gives the area by stage,
unit and class. Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or `SIGNOFF_ARGS=--release`
for the release bars, each in a run of its own.

## Releases

Build each release from its own commit (Piedmont-RFPWM release history).

| Release | Commit | What changed | Sign-off and release runs | Build |
| --- | --- | --- | --- | --- |
| 5.0 | 905618d | area recovery: three RTL changes, chains stitched by clock leaf, downsizing, the kit's hold buffers | 41, 42, SIGNOFF FAIL on its area goal only | `make signoff` |
| 4.0 | 611d1da | each lane's LUT as two `fakeram7_128x64` banks behind bank clock gates, the previous database | 34, 35, SIGNOFF PASS | `make signoff`, 48.5 minutes |
| 3.0 | a58042a | clk_dp at 1474.56 MHz, kept as the database for `fakeram_256x64` LUTs | 27, 28, SIGNOFF PASS | `make signoff`, 27 minutes |
| 2.0 | c37bd87 | built anew with `LEVEL_SAT` and power planned in, kept as the database at 1228.8 MHz | 23, 24, SIGNOFF PASS | `make signoff`, 32 minutes |
| 1.3 | dd3e5cd | `LEVEL_SAT` as a functional ECO on release 1.2 | 19, 20, SIGNOFF FAIL on its power goal only | `make signoff` (releases 1.0 to 1.3, 98 minutes), `make sat` |
| 1.2 | 765ac13 | threshold swaps as a power ECO on release 1.1 | 17, 18, SIGNOFF FAIL on its power goal only | `make signoff` (releases 1.0 to 1.2, 68 minutes), `make power` |
| 1.1 | 70cbaba | supply straps as an ECO on release 1.0 | 09, 10, SIGNOFF PASS | `make signoff` (releases 1.0 and 1.1, 67 minutes), `make grid` |
| 1.0 | 2d4cc2e | first release, clk_dp at 1228.8 MHz | 07, 08, SIGNOFF PASS | `make signoff`, 35 minutes |

## Folders

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan and clock plan, integration notes, hand-off views, design review, own checks, release history (`releases.rst`) |
| `rtl/`, `models/` | RTL, one module per file, and simulation models of the SRAMs |
| `model/`, `tb/`, `tests/` | reference model, testbench, test cases and self-tests |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, layout stages and the project's own checks |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `tests/reference/` | reference tables of pins, SRAM places and supply metal |
| `runs/` | run table and run records |

## Open items

- The area goal is missed: 7,465.9 um2 against 7,231 um2 (run 41), the best of
  three attempts (run 40). The scan flops (2,444 um2) and the predistortion
  taps, which the specification fixes, and lanes within about 10 ps of the
  period at placement limit it (`tb/pending`).
- Starting utilization is 55.7%, 1.7 points over the specification's 54%
  (run 38). Three attempts reached about 55.1% at best (run 40).
- Hold at FF is +3.3 ps in shift mode, from `scan_in[6]` into the first flop
  that the restitch gave chain 6 (run 41). The SLVT share rose to 26.2% of
  the 28% allowed, because the downsizing spends slack that the threshold
  measure used before.
- The hand-off models follow the layout tool, leave out `-to` exceptions and
  share one extraction between corners. In OpenSTA the netlist reads gates with
  joined inputs up to 3.8 ps more optimistic (run 41), and the clk_dp outputs'
  reference pins differ between the timers (hand-off views document, What is
  not checked).
- The level loop's shaping bounds were set at 1228.8 MSPS, and at 1474.56 MSPS
  the self-test fails 13 of them. At a dwell of 3 or more the loop saturates on
  a full-scale, 100 MHz noise-like envelope (Level loop shaping analysis).
- `hresetn` within about one clk_dp cycle of a write's arrival drops the write
  (interface, Address map), and the `rst_dp_n` minimum of 16 cycles is 10.85 ns,
  0.85 ns over four hclk edges (specification, Resets).
- Three mutants survive (run 41). The gated-clock check catches the two that
  hold a clock gate open, and the `DPD_TAP[3]` decode needs a bus master that
  breaks AHB-Lite (own checks, Mutants that the ports cannot show). A seed-6
  draw leaves one in the mark's halving above 2^17.
- Drop and power with the SRAMs rest on stated powers and one top strap pattern
  (integration notes, Not covered). The drop through vias is read against
  1.25% by hand, since the ir check's bar is the specification's 2.5%.
- The sign-off's DRC covers 44 of 216 windows, and draws may overlap. The
  netlist's equivalence with the RTL rests on random cycles for 1,779 of
  21,126 compare points (run 41).
- The simulator starts all words of an SRAM alike and some output flops at 0
  (testbench notes), so the random-start reset runs miss those states.
- The `FS` orientation and the top's supply connection are untried at top level.
