# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain
of a 5G radio unit. Each cycle of clk_dp (1228.8 MHz) it takes one baseband I/Q
sample, converts it to envelope and phase in a pipelined CORDIC, chooses one of
eight supply levels with a second-order noise-shaped selector that holds a
minimum dwell, and drives a 91-bit frame to the DTC drivers: the level and,
for each of four PWM slots, a rising and a falling edge code with presence
flags. It is one flat
ASAP7 block of about 50,000 cells with six SRAM macros: four lane LUTs, written
over AHB-Lite, and two capture memories for firmware.

![Routed layout of piedmont, release 2.0](doc/images/routed.png)

The routed block is 179.7 x 112.3 um. The four slot lanes with their LUTs fill
the east, the front end, level loop, bus and captures the west, and the clk_dp
trunk runs along the centre line from the east edge.

## Status

Release 2.0, commit c37bd87, signed off: `make signoff SIGNOFF_ARGS=--record`
ended in SIGNOFF PASS for `signoff/piedmont.toml` with both of its goals met
and every own check passing (run 23, layout of commit 41cb70b, which c37bd87
rebuilds unchanged). The release run from a clean clone at c37bd87
(run 24, `make signoff SIGNOFF_ARGS=--release`, 32 minutes) ended in SIGNOFF
PASS under the release bars, with every own check passing and the final
layout byte for byte run 23's. Every figure below is run 23's
unless the table says otherwise. The commits after c37bd87 change documents
and records, and the damaged gate of the equivalence self-test (commit
893f46b): at c37bd87 that test case picked a gate in the saturation mark,
where the proof ended without a verdict after 12 minutes, so CI failed that
one step. No layout stage reads the test case.

Release 2.0 is the block implemented anew from synthesis of the sources,
which now hold `LEVEL_SAT`, the count of level-loop samples that saturate
(specification, Level selector, Saturation count). It keeps release 1.3's
outline, SRAM places, all 298 pins and its supply metal, so chip integration
drops it in where release 1.3 sits, and its function is release 1.3's. Power
is planned into the flow (floorplan document, Release 2.0): the regional
clock trees are LVT, and after the clock tree and again on the global routes
every data cell and flop in LVT or SLVT goes to RVT where its paths keep
18 ps of setup. Release 1.1's supply metal is laid by the grid stage.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Standard-cell power at sign-off, at most release 1.2's with `LEVEL_SAT` inside | <= 28.386 mW | 28.382 mW (release 1.3: 28.570 mW) | 23, sign-off goal |
| Full-load standard-cell power, project's check | <= 28.710 mW (release 1.2) | **28.768 mW, missed** (release 1.3: 28.856 mW with the same check) | 23, own check |
| The specification's 10% power target (release 1.2 and later) | <= 26.80 mW (sign-off), <= 27.09 mW (own check) | **28.382 and 28.768 mW, missed** | 23 |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty, both modes | >= 0 ps | +23.8 ps (func), +5,781 ps (shift) | 23 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +10.0 ps | 23 |
| Every clock gate enable, both modes, SS and FF, no exception | >= 0 ps | setup +377.8 ps, hold +40.8 ps at the least | 23, path report |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 296.0 ps (SS, func), 335.7 ps (SS, shift) | 23, clock check |
| clk_dp skew across all regions | <= 80 ps | 27.3 ps (SS), 18.5 ps (FF) | 23, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 5.5 ps at most | 23, clock check |
| Port registers from their mean arrival | 5% of period | 8.5 ps (SS), 7.2 ps (FF) | 23, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles | 23, bench |
| Throughput | 4 slots per cycle | 4.000 | 23, bench |
| Static IR drop per rail, ideal feed (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5%, of it 1.25% for the block | VDD 0.78% (4.94 mV), VSS 1.01% (6.38 mV), estimates | 23 |
| Static IR drop per rail, fed through one via on each M9 strap every 21.6 um | 1.25% for the block | VDD 0.85% (5.38 mV), VSS 1.14% (7.21 mV) | 23, `make ir-top-vias` |
| SLVT share of cells | <= 28% | 6.9% | 23, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 4.0% (1.137 of 28.768 mW) | 23, own check |
| Outline and pins | release 1.3's | 179.712 x 112.320 um (20,185 um2), 298 pins equal to release 1.3's | 23, `make check-lef-pins` |
| Supply metal | release 1.3's | equal on all 40 layers and vias | 23, `make check-supply-metal` |
| Starting utilization | 54% | 56.5% at the floorplan, 58.7% routed, in the frozen outline | 23 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 23 |
| Placed cells | about 50,000 | 52,720 standard cells, 48,718 from synthesis, DPD_DEPTH 3 | 23 |
| Mutants caught | 85% and 70% | 93.3% and 85% | 23 |
| Coverage of lines and branches | 90% | 100% and 99.6% | 23 |

The sign-off's power goal is met by 0.004 mW. The project's power check
reads release 2.0 at 28.768 mW, 0.058 mW over release 1.2's 28.710 mW of run
17, which that check read with its groups rounded to three digits; it now
prints five. Rounded the old way release 2.0 reads 28.76 mW, so it misses
that figure either way, and the miss is listed in `tb/pending`. Release 2.0
draws 0.19 mW less than release 1.3 by the sign-off's figure. Runs 21 and
22 record the first layouts and five power attempts.

![Static IR drop on VSS, release 2.0](doc/images/ir_2.0_VSS.png)

The picture shows the worst VSS drop in each 2.16 um square of release 2.0
(`make ir-maps`, run 23). The worst point is a level-2 clock buffer of lane
1's tree (``BUFx16f``) and its M1 rail and V1 vias.

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 58.9 mW, of which 30.6 mW are macro power (run 23). The level loop's
own figures (in-band error of the delivered envelope, saturation) are the
project's analysis, `make shaping` (tests/shaping/README.rst): -61.2 dB in the
100 MHz channel at the reset dwell of 2 on the workload's signal.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Verilator and KLayout; `tools/README.rst` gives their versions and which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model self-test, the level loop analysis with its two failing
loops, the bench property test, the gated-clock check and the bus reset sweep
with their failing cases, `signoff run --only
lock,design,bench,mutants,coverage`, the flow from synthesis through detailed
placement with its stage checks, the grid stage's supply metal against
release 1.3's, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, and the floorplan and scan check, each with
its failing case, and the failing case of the integration report. It takes
about 6 minutes (323 s on a clean clone of commit a563738).

`make signoff` rebuilds every stage to GDS, writes the hand-off views (`make
handoff`: GDS, abstract LEF, netlist, SPEF, SDC and Liberty for both modes at
the slow and fast corners) and reads each of them back, runs the whole
sign-off and then the project's own checks (`doc/checks.rst`): the clock
check against the trunk plan, the integration and path reports, the
read-back's failing cases, utilization, SLVT share, idle and full-load
power, the scan shift simulation through every chain and the four-state
reset check, the abstract's pins and the supply metal against release 1.3's,
and the drop fed through vias (`make ir-top-vias`). It took 32 minutes on
eight threads from a clean clone in run 24. Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for the release bars, in a run of its own.

Releases 1.1 to 1.3 were built as ECOs in a chain on release 1.0's routed
database, from release 1.0's sources with patches. The sources now hold
`LEVEL_SAT`, so those ECO stages no longer run on main and have left it.
Each release is built and judged from its own commit:

| Release | Commit | Build and judge | Run |
| --- | --- | --- | --- |
| 2.0, built anew with `LEVEL_SAT` | c37bd87 | `make signoff` (32 minutes) | 23, 24 |
| 1.3, `LEVEL_SAT` as a functional ECO | dd3e5cd | `make signoff` (releases 1.0 to 1.3 in turn, 98 minutes); `make sat` builds release 1.3's database alone | 19, 20 |
| 1.2, threshold swaps | 765ac13 | `make signoff` (releases 1.0 to 1.2); `make power` builds release 1.2's database | 17, 18 |
| 1.1, supply metal | 70cbaba | `make signoff` (releases 1.0 and 1.1); `make grid` builds release 1.1's database | 09, 10 |
| 1.0 | 2d4cc2e | `make signoff` | 08 |

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan and clock plan, integration notes, design review, own checks |
| `rtl/`, `models/` | RTL, one module per file; simulation models of the SRAMs |
| `model/`, `tb/`, `tests/` | reference model, testbench, test cases and self-tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configuration, the via-fed drop configuration and the specification's locked limits |
| `runs/` | run table and run records |

## Open items

- The project's power check reads release 2.0 at 28.768 mW of full-load
  standard-cell power against release 1.2's 28.710 mW (run 23,
  `tb/pending`). The sign-off's figure meets its goal by 0.004 mW. After
  five attempts (run 22) the L and SL cells left lie on paths with 25 to
  50 ps of own slack, which the 18 ps margin holds, and most of the power is
  in the flops' clock pins (11.3 mW of flops) and the clock network
  (3.8 mW), which no change of threshold voltage reaches. Gating groups of
  flops whose data stays still under the workload was not tried, because it
  changes the RTL and no report yet names such a group.
- The specification's 10% power target (26.80 mW by the sign-off's figure,
  27.09 mW by the project's check) is missed by release 2.0 (28.382 and
  28.768 mW) as by release 1.2 (28.386 and 28.710 mW, run 17), and stays
  open for both (`tb/pending`).
- The margins of 18 ps after the clock tree rest on the comparison of own
  and sign-off timing on release 2.0's layouts: own timing read at most
  14.3 ps better than the sign-off's (run 21). Run 23's sign-off setup slack
  is +23.8 ps.
- The clk_obs and hclk clock trees stay SLVT. With either in LVT the shift
  mode model of the hand-off lay 1.01 ps (`ahb_hresp`) or 1.12 ps
  (`scan_out[0]`) from the netlist, over the read-back's 1 ps, and SLVT on
  only the clock paths of the port flops did not mend it (run 22). Release
  2.0's read-back reads 0.97 ps at most.
- The worst static drop on VSS (1.01% ideal, 1.14% fed through vias) lies
  at one level-2 clock buffer of lane 1's tree, higher than release 1.3's
  0.77% and 1.01%, and within the block's 1.25%. Spreading the large clock
  buffers was not tried.
- Release 1.3 misses its own power goal (28.570 against 28.486 mW, run 19)
  and its slot error sum ends 0.07 ps under release 1.2's setup slack; both
  stay listed for release 1.3, whose layout release 2.0 replaces.
- `hresetn` asserted within about one clk_dp cycle of a write's arrival in
  clk_dp drops the write, a `LEVEL_SAT` clear among them, in every release
  (interface, Address map; design review, X6). `make check-reset-write`
  asserts it in each clk_dp cycle of a write and shows the drop at one
  offset after the request has left hclk.
- One mutant of a seed-6 draw in the mark's halving above 2^17 needs a slot
  within 8 LSB of the bound at levels 4 to 6, which no bench run reaches; it
  survives that draw.
- Each saturated sample clocks every flop behind the bank gate
  (specification, Saturation count). `make report-power-saturating` read
  28.688 mW of full-load standard-cell power on the testbench's saturating
  burst against 28.768 mW on the workload (run 23's layout). The saturating
  run sets every `GAIN` to 0 and no predistortion, so the lanes'
  multiplications fall out while the bank's flops add, and the difference is
  not the bank gate's cost alone.
- The level loop still saturates its error terms at a dwell of 3 or more on
  a full-scale, 100 MHz noise-like envelope (17 of 40,000 samples at a dwell
  of 4), and a dwell of 8 cannot follow such an envelope (about -8 dB in
  band), because no level sequence that holds each level that long can track
  it. The paused-noise case meets the analysis's -50 dB bound at the reset
  dwell of 2 by 0.3 dB only (tests/shaping/README.rst).
- Five mutants of the sign-off's draw survive (run 23). Three hold a clock
  gate open and change only power: the gated-clock check (`make
  check-gating`) catches each, and the sign-off's faults check plants them.
  Two (the `DPD_TAP[3]` decode and the load of `req_wdata`) can be shown only
  by a bus master that breaks AHB-Lite (own checks, Mutants that the ports
  cannot show).
- The IR figures rest on the SRAMs' stated powers, SS only, and one top
  strap pattern for the via feed. A top grid with sparser straps drops more
  (integration notes, Supply).
- The hand-off Liberty models leave out the path exceptions given with `-to`
  (the crossing bounds inside the block and the `scan_out` bound), and both
  corners share one extraction, because the platform's rules hold one model
  (hand-off views document). OpenSTA and the layout tool take an output
  delay's reference pin differently, by up to 31.8 ps on the clk_dp outputs
  on release 2.0's views, run 23's layout (`make report-reference-pin`).
- Sign-off's DRC ran on 44 of the die's 216 windows in each run, as the
  command draws them. Three more draws (seeds 1 to 3) passed on
  release 2.0's GDS (run 23's layout), as on every earlier release's. They
  may overlap, so the die is not covered whole.
- The simulator's random start gives every word of one SRAM the same value,
  and starts some output flops at 0 (testbench notes), so the random-start
  reset runs do not cover those start states.
- The `FS` orientation and the top's connection to the supply straps are
  worked out from the views and have not been tried in a top-level run.
- One early commit message names the equivalence self-test target by an old
  name that held the tool's name, and commit 216b2d5 regenerated the layout
  pictures without saying so in its message.
