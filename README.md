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

![Routed layout of piedmont](doc/images/routed.png)

The routed block is 179.7 x 112.3 um. The four slot lanes with their LUTs fill
the east, the front end, level loop, bus and captures the west, and the clk_dp
trunk runs along the centre line from the east edge.

## Status

Release 1.0. `make signoff SIGNOFF_ARGS=--release` rebuilt the block from a
clean clone at commit 2d4cc2e, from the RTL to GDS and the hand-off views,
and the sign-off's release run ended with SIGNOFF PASS (30 checks passed, the
rest not applicable), with the project's own checks passing (run 08 in
`runs/`). The run before it, run 07 at
commit ce3e701, built the same layout and recorded the figures in
`runs/signoff.csv`. Every figure below is from run 08 unless the table says
otherwise. The level loop was redesigned after the RTL freeze (specification,
Level selector, and design review rows U1 to U3), and the die keeps the
frozen outline. The items that stay open, none of which a sign-off check
fails, are listed at the end.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty | >= 0 ps | +41.8 ps | 08 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +9.7 ps | 08 |
| Every clock gate enable, both modes, SS and FF, no exception | >= 0 ps | setup +374.6 ps, hold +44.9 ps at the least | 08, path report |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 270.7 ps (SS, func), 313.9 ps (SS, shift) | 08, clock check |
| clk_dp skew across all regions | <= 80 ps | 21.3 ps (SS), 18.0 ps (FF) | 08, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 4.1 ps at most | 08, clock check |
| Port registers from their mean arrival | 5% of period | 4.9 ps (SS), 6.5 ps (FF) | 08, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles | 08, bench |
| Throughput | 4 slots per cycle | 4.000 | 08, bench |
| Static IR drop per rail (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5% | 2.31% (14.6 mV), estimate | 08 |
| SLVT share of cells | <= 28% | 13.7% (7,095 of 51,951) | 08, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 5.2% (1.565 of 30.100 mW) | 08, own check |
| Outline | 20,186 um2 at most, 1.6:1 | 179.712 x 112.320 um (20,185 um2), 1.600:1 | 08 |
| Starting utilization | 54% | 56.2% at the floorplan, 58.4% routed, in the frozen outline | 08 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 08 |
| Placed cells | about 50,000 | 51,951 (48,039 logic cells), DPD_DEPTH 3 | 08 |
| Mutants caught | 85% and 70% | 93.3% and 85% | 08 |
| Coverage of lines and branches | 90% | 100% and 99.6% | 08 |

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 60.3 mW, of which 30.6 mW are macro power (run 08). The level loop's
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
loops, the bench property test, the gated-clock check with its failing cases,
`signoff run --only lock,design,bench,mutants,coverage`, the flow from
synthesis through detailed placement with its stage checks, equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed layout,
and the floorplan and scan check, each with its failing case, and the failing
case of the integration report. It takes about 11 minutes.

`make signoff` rebuilds every stage to GDS, writes the hand-off views (`make
handoff`: GDS, abstract LEF, netlist, SPEF, SDC and Liberty for both modes at
the slow and fast corners) and reads each of them back, runs the whole
sign-off and then the project's own checks (`doc/checks.rst`): the clock
check against the trunk plan, the integration and path reports, the
read-back's failing cases, utilization, SLVT share, idle and full-load
power, the scan shift simulation through every chain and the four-state
reset check. It takes about 35 minutes. Add `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`, or `SIGNOFF_ARGS=--release` for the release bars, in a
run of its own.

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan and clock plan, integration notes, design review, own checks |
| `rtl/`, `models/` | RTL, one module per file; simulation models of the SRAMs |
| `model/`, `tb/`, `tests/` | reference model, testbench, test cases and self-tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table and run records |

## Open items

- The level loop still saturates its error terms at a dwell of 3 or more on
  a full-scale, 100 MHz noise-like envelope (17 of 40,000 samples at a dwell
  of 4), and a dwell of 8 cannot follow such an envelope (about -8 dB in
  band), because no level sequence that holds each level that long can track
  it. The paused-noise case meets the analysis's -50 dB bound at the reset
  dwell of 2 by 0.3 dB only (tests/shaping/README.rst).
- Five mutants of the sign-off's draw survive (run 08). Three hold a clock
  gate open and change only power: the gated-clock check (`make
  check-gating`) catches each, and the sign-off's faults check plants them.
  Two (the `DPD_TAP[3]` decode and the load of `req_wdata`) can be shown only
  by a bus master that breaks AHB-Lite (own checks, Mutants that the ports
  cannot show).
- The block uses 2.31% of the 2.5% IR-drop limit on VDD, an estimate with
  ideal supplies at its M9 straps, which leaves the top 0.19% for its own
  grid (integration notes, Supply).
- The hand-off Liberty models leave out the path exceptions given with `-to`
  (the crossing bounds inside the block and the `scan_out` bound), and both
  corners share one extraction, because the platform's rules hold one model
  (hand-off views document). OpenSTA and the layout tool take an output
  delay's reference pin differently, by up to 28 ps on the clk_dp outputs
  (measured on the views of run 05).
- Sign-off's DRC ran on 44 of the die's 216 windows, as the command draws
  them. Three more draws (seeds 1 to 3) passed on the release's GDS, and
  may overlap, so the die is not covered whole (run 08).
- The simulator's random start gives every word of one SRAM the same value,
  and starts some output flops at 0 (testbench notes), so the random-start
  reset runs do not cover those start states.
- The `FS` orientation and the top's connection to the supply straps are
  worked out from the views and have not been tried in a top-level run.
- One early commit message names the equivalence self-test target by an old
  name that held the tool's name.
