# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain of
a 5G radio unit, a flat ASAP7 block of about 55,000 placed cells and ten SRAMs.
Each clk_dp cycle (1474.56 MHz) it converts one I/Q sample to envelope and
phase, chooses one of eight supply levels with a second-order noise-shaped
selector, and drives a 91-bit frame of the level and four PWM slots' edge codes
to the DTC drivers. Each slot lane's LUT is two `fakeram7_128x64` banks clocked
only when accessed, and two `fakeregfile_128x64` memories capture samples.

This page describes release 4.0, commit 611d1da, which is signed off, and gives
its figures. The sign-off at commit 486879d ended in SIGNOFF PASS with 29 checks
passed (run 34), and the release run from a clean clone of 611d1da in SIGNOFF
PASS under the release bars (run 35). Both rebuilt run 32's layout.

![Routed layout of release 4.0, run 32, with the slot lanes and LUT banks in the east](doc/images/routed.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dp period (goal) | <= 678.1 ps | 678.1 ps | 34 |
| Setup at SS (5% OCV, 25 ps uncertainty), hold at FF (8 ps), both modes | >= 0 ps | setup +12.5 ps (func), +5,693 ps (shift), hold +11.6 ps | 34 |
| Decision loop at SS in one cycle (`slot_term`, `slot_sum_1`, `level_now`) | >= 0 ps | +23.2, +24.3, +68.9 ps | 32, `make report-loop` |
| Every clock gate enable, bank gates included, both modes, SS and FF, no exception | >= 0 ps | setup +62.9 ps (lane 3's high bank gate), hold +44.9 ps | 34, path report |
| clk_dp insertion at SS (SRAM clock pins included), skew across all regions | <= 340 ps (specification: 350 ps), <= 80 ps | 288.0 ps (func), 312.1 ps (shift), skew 21.7 ps (SS) and 18.5 ps (FF) | 34, clock check |
| Routed tap latency against the trunk plan, port registers from their mean | within 30 ps, 15 ps (clock plan; specification: 5% of the period) | 4.4 ps, 6.3 ps (SS) and 5.4 ps (FF) | 34, clock check |
| I/Q in to frame out, throughput | <= 40 cycles, 4 slots per cycle | 31 cycles, 4.000 | 34, bench at 0.6781 ns |
| Standard-cell power at full load, sign-off (goal) and project's check | <= 37.46 mW, <= 37.97 mW | 37.322 mW, 37.932 mW | 34 |
| Total at SS with the SRAMs, sign-off (goal, release 3.0's) and project's check, estimates | <= 70.23 mW, <= 70.76 mW | 68.671 mW (SRAMs 31.349 mW, of it 12.0 mW stated), 69.237 mW | 34 |
| Static IR drop per rail, ideal feed (goal) and through one via on each M9 strap every 21.6 um, estimates | <= 1.25% | 0.839% (VDD, lane 1's low bank), 0.965% (VDD, lane 2's low bank) | 34, `make ir-top-vias` |
| Idle over full-load standard-cell power at SS, SLVT share of cells | <= 15%, <= 28% | 5.0% (1.907 of 37.932 mW), 18.6% | 34 |
| Starting utilization at the floorplan stage (synthesized cells, each flop at its scan twin's area, with the SRAMs over the core) | 54% (specification) | 57.8%, 3.8 points over | 36 |
| Placed standard cells, routed utilization (cells, taps and SRAMs over the core) | about 50,000 planned | 55,545 cells (49,493 from synthesis) of 8,035.11 um2, 61.1% | 34 |
| Outline, pins and supply pins, signal routing, DRC, LVS, antennas | 1.6:1, release 3.0's pins, M1 to M7, clean | 179.712 x 112.320 um, 298 pins equal to release 1.3's, supply metal equal to release 4.0's table, M2 to M7, DRC and LVS pass, antennas not applicable (the kit has no antenna rules) | 34, `make check-lef-pins`, `make check-supply-metal` |
| Hand-off read-back, every mode and corner | within 1 ps | 68 of 68, 0.08 ps apart at most | 34, `make handoff` at ea90335 |
| Mutants caught (all, control), coverage (lines, branches) | 85% and 70%, 90% | 96.7% and 90%, 100% and 99.6% | 34 |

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
floorplan and scan check, each with its failing case. It takes 9 to 10
minutes, 535 s on a clean clone of 611d1da (run 35) and 568 s on one of a7ae86a.

`make signoff` rebuilds every stage to GDS, writes the hand-off views (GDS,
abstract LEF, netlist, SPEF, SDC and Liberty for both modes at the slow and
fast corners) and reads each back. It then runs the whole sign-off and the
project's own checks (Piedmont-RFPWM own checks), which cover the clock, paths,
power, scan shift, four-state reset, drop maps and via feed, pins, supply metal
and both timers on the hand-off ports. It took 48.5 minutes in run 35. Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or `SIGNOFF_ARGS=--release`
for the release bars, each in a run of its own.

## Releases

Build each release from its own commit (Piedmont-RFPWM release history).

| Release | Commit | What changed | Sign-off and release runs | Build |
| --- | --- | --- | --- | --- |
| 4.0 | 611d1da | each lane's LUT as two `fakeram7_128x64` banks behind bank clock gates | 34, 35, SIGNOFF PASS | `make signoff`, 48.5 minutes |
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

- Starting utilization is 3.8 points over the specification's 54% (run 36),
  as the die is frozen and the netlist grew (floorplan document, Outline).
- Standard-cell power is 0.14 mW under the sign-off goal and 0.04 mW under the
  project's own limit, whose check reads 0.61 mW higher (run 34).
- The flow's repair margin of 18 ps rests on the gap between its timing and the
  sign-off's, +17.7 against +12.5 ps of setup at SS (run 34).
- The hand-off models follow the layout tool, leave out `-to` exceptions and
  share one extraction between corners. In OpenSTA the netlist reads gates with
  joined inputs up to 5.2 ps more optimistic (run 34) and the clk_dp outputs'
  reference pins up to 30.6 ps apart (run 32). Up to 5.7 ps on the AHB ports was
  not traced (hand-off views document, What is not checked).
- The level loop's shaping bounds were set at 1228.8 MSPS, and at 1474.56 MSPS
  the self-test fails 13 of them. At a dwell of 3 or more the loop saturates on
  a full-scale, 100 MHz noise-like envelope (Level loop shaping analysis).
- `hresetn` within about one clk_dp cycle of a write's arrival drops the write
  (interface, Address map), and the `rst_dp_n` minimum of 16 cycles is 10.85 ns,
  0.85 ns over four hclk edges (specification, Resets).
- Three mutants survive (run 32). The gated-clock check catches the two that
  hold a clock gate open, and the `DPD_TAP[3]` decode needs a bus master that
  breaks AHB-Lite (own checks, Mutants that the ports cannot show). A seed-6
  draw leaves one in the mark's halving above 2^17.
- Drop and power with the SRAMs rest on stated powers and one top strap pattern
  (integration notes, Not covered). Saturating-stream power exists for release
  2.0 only (run 24).
- The sign-off's DRC covers 44 of 216 windows. Three more draws passed (run 32),
  but they may overlap, so the die is not covered whole.
- The lock check, which passed in run 34, was not applicable in run 35's clone.
- The simulator starts all words of an SRAM alike and some output flops at 0
  (testbench notes), so the random-start reset runs miss those states.
- The `FS` orientation and the top's supply connection are untried at top level.
