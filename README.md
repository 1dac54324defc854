# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain of
a 5G radio unit, a flat ASAP7 block of about 52,000 placed cells and ten SRAMs.
Each clk_dp cycle (1474.56 MHz) it converts one I/Q sample to envelope and
phase, chooses one of eight supply levels with a second-order noise-shaped
selector, and drives a 91-bit frame of the level and four PWM slots' edge codes
to the DTC drivers. Each slot lane's LUT is two `fakeram7_128x64` banks clocked
only when accessed, and two `fakeregfile_128x64` memories capture samples.

This page describes release 6.1, commit b3aade5 on main, and gives its figures
from run 47 (`make signoff SIGNOFF_ARGS=--record` at commit 35bd2da, whose
layout b3aade5 keeps). Release 6.1 is a functional
ECO on release 6.0's final layout: `hresetn` now holds `ahb_hreadyout` high and
`ahb_hresp` low from its fall, as AHB-Lite requires of a slave in reset
(interface, AHB-Lite slave). `rtl/` and `constraints/` stay release 6.0's, so
make still rebuilds that layout. The change is `eco/bus_reset_rtl.patch` and
`eco/bus_reset_sdc.patch`, which make applies to a copy, and the ECO
(`eco/bus_reset.tcl`) adds an inverter, an OR and an AND gate beside the two
ports' output buffers with every start cell locked. The outline, pins, macros,
clock tree, scan chains and every cell of release 6.0 keep their places, so a
copy of release 6.1 fits where release 6.0 sits (integration notes, Changes
from earlier releases). Release 6.1 is signed off: the release run from a
clean clone of b3aade5 on an empty build folder (run 48, 55 minutes, after CI
passed on the same commit in 717 s) ended in SIGNOFF PASS under the release
bars, with every own check passing and both final DEFs equal to run 47's.
Release 6.0 (commit 2fd1c66) is signed off by runs 44 and 45.

![Routed layout of release 6.0, run 44, which release 6.1 keeps but for three gates, with the floorplan regions: I/Q enters at the west edge into the front end, the level column feeds the four slot lanes, and the frames leave at the east edge](doc/images/routed.png)

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| `ahb_hreadyout` 1 and `ahb_hresp` 0 at every hclk edge while `hresetn` is low (AHB-Lite) | every edge | 92 of 92 cases on the patched RTL; release 6.0's RTL fails 55 of them | `make check-bus-reset`, `make check-bus-reset-bad` |
| ECO: cells added, removed, resized, moved; nets rerouted (goals) | <= 3, 0, 0, 0; <= 10 | 3, 0, 0, 0; 6 | 47 |
| Die area (goal), outline | <= 20,970 um2, 1.6:1 | 20,969.1 um2, 183.168 x 114.480 um | 47 |
| Starting utilization at the floorplan stage (synthesized cells, each flop at its scan twin's area, with the SRAMs over the core) | 53.0 to 54.0% (specification: 54%) | 53.5%, release 6.0's netlist, which the ECO keeps | 43 |
| Standard-cell area (goal) | <= 7,500 um2 | 7,491.3 um2 (release 6.0: 7,491.1) | 47 |
| clk_dp period (goal) | <= 678.1 ps | 678.1 ps | 47 |
| Setup at SS (5% OCV, 25 ps uncertainty), hold at FF (8 ps), both modes | >= 0 ps | setup +13.7 ps (lane 1's stage-9 phase path), hold +10.0 ps (a scan path in the level unit) | 47 |
| Decision loop at SS in one cycle (`slot_term`, `slot_sum_1`, `level_now`) | >= 0 ps | +23.3, +24.5, +43.8 ps, on release 6.0's layout, which the ECO does not touch there | 44, `make report-loop` |
| Every clock gate enable, bank gates included, both modes, SS and FF, no exception | >= 0 ps | met, every enable timed with no exception | 47, path report |
| clk_dp insertion at SS (SRAM clock pins included), skew across all regions | <= 340 ps (specification: 350 ps), <= 80 ps | 303.4 ps (func), 328.8 ps (shift), skew 38.5 ps (SS) and 35.0 ps (FF) | 47, clock check |
| Routed tap latency against the trunk plan, port registers from their mean | within 30 ps, 15 ps (clock plan; specification: 5% of the period) | 4.9 ps, 7.6 ps (SS) and 9.4 ps (FF) | 47, clock check |
| I/Q in to frame out, throughput | <= 40 cycles, 4 slots per cycle | 31 cycles, 4.000 | 47, bench at 0.6781 ns |
| Standard-cell power at full load (goal) and project's check | <= 37.33 mW, <= 37.97 mW | 36.275 mW, 36.869 mW | 47 |
| Total at SS with the SRAMs (goal), estimate | <= 68.68 mW | 67.624 mW (SRAMs 19.305 mW by Liberty and 12.0 mW stated) | 47 |
| Static IR drop per rail, ideal feed (goal), and through one via on each M9 strap every 21.6 um, estimates | <= 1.25% | 0.793% ideal, 0.909% through vias (worst rail of each) | 47, `make ir-top-vias` |
| Idle over full-load standard-cell power at SS, SLVT share of cells | <= 15%, <= 28% | 5.6% (2.072 of 36.869 mW), 26.2% | 47 |
| Placed standard cells, routed utilization (cells, taps and SRAMs over the core) | about 50,000 planned | 52,497 cells (47,036 in the edited netlist), 56.0% | 47 |
| Pins and supply pins, signal routing, DRC, LVS, antennas | release 6.0's pin table and supply metal, M1 to M7, clean | pins equal to release 6.0's table, supply metal equal to release 6.0's table, M2 to M7, DRC and LVS pass, antennas not applicable (the kit has no antenna rules) | 47, `make check-lef-pins`, `make check-supply-metal` |
| Hand-off read-back, every mode and corner | within 1 ps | 68 of 68 | 47 |
| Equivalence of the final netlist with the patched RTL | proved | sign-off `equiv` and `rtl` pass; own proof EQUIVALENT | 47, `make eco-equivalence` |
| Mutants caught (all, control), coverage (lines, branches), on the patched RTL | 85% and 70%, 90% | 96.7% and 90%, 100% and 99.6% | 47 |

## Building and testing

You need the installed `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Verilator and KLayout. `tools/README.rst` gives their versions and which tool
runs each step. A design is signed off only when its run ends in SIGNOFF PASS.

The test command, which CI runs through `.ci/run`, is `make test`. It runs the
model self-test, the level loop analysis at both clk_dp rates, the bench
property test, the gated-clock, bus reset and LUT bank checks, `signoff run
--only lock,design,bench,mutants,coverage` on release 6.0's RTL and on release
6.1's patched copy, the bus response check on the patched copy and on release
6.0's RTL (which must fail), the flow through detailed placement with its
stage checks, the supply metal against the reference tables, the equivalence
of the placed netlist with the RTL, `signoff run --early` and the floorplan
and scan check, each with its failing case. It took 928 s on a clean clone of
35bd2da and 717 s on one of b3aade5.

`make signoff` rebuilds release 6.0's layout to its final stage, runs the
bus reset ECO on it (`eco/bus_reset.mk`), writes the ECO's hand-off views (GDS,
abstract LEF, netlist, SPEF, SDC and Liberty for both modes at the slow and
fast corners) and reads each back. It then runs the whole sign-off of release
6.1 (`signoff/piedmont_bus_reset.toml`), the project's own checks on the ECO's
layout (Piedmont-RFPWM own checks), which cover the clock, paths, scan chains,
power, scan shift, four-state reset, drop maps and via feed, pins, supply
metal and both timers on the hand-off ports, with their failing cases, and
the equivalence of the ECO's netlist with the patched RTL. `make report-area`
gives the area by stage, unit and class. Add `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`, or `SIGNOFF_ARGS=--release` for the release bars, each in
a run of its own. Release 6.0 alone is built and judged at its own commit.

## Releases

Build each release from its own commit (Piedmont-RFPWM release history).

| Release | Commit | What changed | Sign-off and release runs | Build |
| --- | --- | --- | --- | --- |
| 6.1 | b3aade5 | `hresetn` holds `ahb_hreadyout` high and `ahb_hresp` low, a functional ECO on release 6.0's final layout | 47, 48, SIGNOFF PASS | `make signoff`, 55 minutes |
| 6.0 | 2fd1c66 | release 5.0's netlist on a new outline at the starting utilization of 54%, pins scaled along their sides | 44, 45, SIGNOFF PASS | `make signoff`, 39 minutes |
| 5.0 | 905618d | area recovery: three RTL changes, chains stitched by clock leaf, downsizing, the kit's hold buffers | 41, 42, SIGNOFF FAIL on its area goal only | `make signoff`, 38 minutes |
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

- `rtl/` and `constraints/` hold release 6.0's design, and release 6.1's change
  stands only in `eco/bus_reset_rtl.patch` and `eco/bus_reset_sdc.patch`. A
  release built anew from synthesis must take both in, and a resynthesis of
  the change came out different in every unit and started the locked outline
  at 52.9% (run 46).
- The locked testbench judges the bus outputs only once `hresetn` has acted,
  so the response while `hresetn` is low is tested by the project's own bus
  response check alone. That check lets `hresetn` fall at one point of the
  hclk cycle, from four random start states (one of which starts ready), cuts
  no LUT commit or `CAPTURE_ARM` write, and does not judge `ahb_hrdata` while
  `hresetn` is low (checks document, Bus response in reset).
- The area goal holds with 8.7 um2 to spare (7,491.3 of 7,500 um2, run 47), so
  a new placement can miss it.
- Skew rose to 38.5 ps and shift-mode insertion to 328.8 ps, 11.2 ps under the
  limit, because lane 0's leaves come 8.6 ps after the leaf aim (runs 44 and 47).
- In shift mode the `scan_clk` branch to the hclk and clk_obs muxes carries
  the placement repair's inverters, and the trunk nets are saved as signal
  nets, so the shift clock stage works on late arrivals and inserts more hold
  buffers (design review, CC7 and CC14). The ahb_hwdata and scan output pins
  now lie over lane 0's high bank (floorplan document, Pins). Four VSS rail
  stretches along the inner banks' halos have no via up (design review, CC11).
- The hand-off models follow the layout tool, leave out `-to` exceptions and
  share one extraction between corners. The clk_dp outputs' reference pins
  differ between the timers (hand-off views document, What is not checked).
- The level loop's shaping bounds were set at 1228.8 MSPS, and at 1474.56 MSPS
  the self-test fails 13 of them. At a dwell of 3 or more the loop saturates on
  a full-scale, 100 MHz noise-like envelope (Level loop shaping analysis).
- `hresetn` within about one clk_dp cycle of a write's arrival drops the write
  (interface, Address map), and the `rst_dp_n` minimum of 16 cycles is 10.85 ns,
  0.85 ns over four hclk edges (specification, Resets).
- Three mutants survive (runs 44 and 47). The gated-clock check catches the two that
  hold a clock gate open, and the `DPD_TAP[3]` decode needs a bus master that
  breaks AHB-Lite (own checks, Mutants that the ports cannot show). A seed-6
  draw leaves one in the mark's halving above 2^17.
- Drop and power with the SRAMs rest on stated powers and one top strap pattern
  (integration notes, Not covered). The drop through vias is read against
  1.25% by hand, since the ir check's bar is the specification's 2.5%.
- The sign-off's DRC covers 46 of 228 windows, and draws may overlap. The
  sign-off's comparison of the netlist with the RTL rests on random cycles for
  1,778 of 21,126 compare points (run 47), where the project's own proof of
  the same netlist passes.
- The simulator starts all words of an SRAM alike and some output flops at 0
  (testbench notes), so the random-start reset runs miss those states.
- The `FS` orientation and the top's supply connection are untried at top level.
