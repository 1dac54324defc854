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

Release 1.1. `make signoff SIGNOFF_ARGS=--release` rebuilt release 1.0 and
then its supply ECO from a clean clone at commit 70cbaba, and the
sign-off's release runs of both configurations ended with SIGNOFF PASS, with
the project's own checks passing on both layouts (run 10 in `runs/`). Every
figure below is release 1.1's, from run 10, unless the table says otherwise.
The commits after 70cbaba add the via-fed IR check of run 11 and the supply
metal check, let `make handoff` build release 1.1's views after release
1.0's, and change documents and records only. `make signoff` at commit
b7d4396, with those additions, ended with SIGNOFF PASS for both
configurations, every own check passing and the same figures, in 63 minutes
(run 12, not a release run).

Release 1.1 is release 1.0 with more supply metal. A metal-only ECO on
release 1.0's routed database (`eco/grid.tcl`) adds one M7 and one M8 strap
per net in every 21.6 um and reroutes the 141 nets that the new metal
displaced, so the block's static drop falls from 2.31% to 0.82% on VDD and
from 1.70% to 0.78% on VSS. That is within the block's share of 1.25% per
rail, which leaves the chip's grid the other half of the specification's
2.5% (specification, Supply; floorplan document, Power grid). Every cell,
the netlist, the clock tree, the pins and the outline are release 1.0's.
The items that stay open, none of which a sign-off check fails, are listed
at the end.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty | >= 0 ps | +41.7 ps | 10 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +9.7 ps | 10 |
| Every clock gate enable, both modes, SS and FF, no exception | >= 0 ps | setup +372.5 ps, hold +44.9 ps at the least | 10, path report |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 273.3 ps (SS, func), 317.2 ps (SS, shift) | 10, clock check |
| clk_dp skew across all regions | <= 80 ps | 21.3 ps (SS), 17.1 ps (FF) | 10, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 3.0 ps at most | 10, clock check |
| Port registers from their mean arrival | 5% of period | 4.6 ps (SS), 6.1 ps (FF) | 10, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles | 10, bench |
| Throughput | 4 slots per cycle | 4.000 | 10, bench |
| Static IR drop per rail (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5%, of it 1.25% for the block | VDD 0.82% (5.15 mV), VSS 0.78% (4.93 mV), estimates | 10 |
| SLVT share of cells | <= 28% | 13.7% (7,095 of 51,951) | 10, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 5.2% (1.566 of 30.110 mW) | 10, own check |
| Outline | 20,186 um2 at most, 1.6:1 | 179.712 x 112.320 um (20,185 um2), 1.600:1 | 10 |
| Starting utilization | 54% | 56.2% at the floorplan, 58.4% routed, in the frozen outline | 10 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 10 |
| Placed cells | about 50,000 | 51,951 (48,039 logic cells), DPD_DEPTH 3 | 10 |
| Mutants caught | 85% and 70% | 93.3% and 85% | 10 |
| Coverage of lines and branches | 90% | 100% and 99.6% | 10 |

![Static IR drop on VDD, release 1.1](doc/images/ir_1.1_VDD.png)

The picture shows the worst VDD drop in each 2.16 um square of release 1.1,
on the same scale as release 1.0's in run 10's record (`make ir-maps`).

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 60.3 mW, of which 30.6 mW are macro power (run 10). The level loop's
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
`signoff run --only lock,design,bench,mutants,coverage`, the lock check of
the supply ECO's configuration, the flow from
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
reset check. It does this first for release 1.0's layout
(`signoff/piedmont.toml`, `build/piedmont`) and then for the supply ECO on it
(`make grid`, `signoff/piedmont_grid.toml`, `build/piedmont_grid`), whose
hand-off views are release 1.1's. It compares the two abstracts' pins and
the two layouts' supply metal, draws each rail's drop, and last judges the
ECO's drop fed through vias (`make ir-top-vias`). It took 63 minutes in run
12 on an up-to-date build and 67 in run 10 from a clean clone, without the
via-fed check. Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for the release bars, in a run of its own.

Release 1.0 is commit 2d4cc2e (run 08). Its RTL, constraints and layout
scripts are unchanged on later commits, so `make eco gds handoff` still
builds release 1.0's routed database and views in `build/piedmont`, and
`signoff run signoff/piedmont.toml` judges them. To build release 1.0 from
its own commit, check out 2d4cc2e and run `make signoff` there.

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan and clock plan, integration notes, design review, own checks |
| `rtl/`, `models/` | RTL, one module per file; simulation models of the SRAMs |
| `model/`, `tb/`, `tests/` | reference model, testbench, test cases and self-tests |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `eco/` | supply ECO of release 1.1 on release 1.0's final layout |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configurations of release 1.0 and of its supply ECO, and the specification's locked limits |
| `runs/` | run table and run records |

## Open items

- The level loop still saturates its error terms at a dwell of 3 or more on
  a full-scale, 100 MHz noise-like envelope (17 of 40,000 samples at a dwell
  of 4), and a dwell of 8 cannot follow such an envelope (about -8 dB in
  band), because no level sequence that holds each level that long can track
  it. The paused-noise case meets the analysis's -50 dB bound at the reset
  dwell of 2 by 0.3 dB only (tests/shaping/README.rst).
- Five mutants of the sign-off's draw survive (run 10). Three hold a clock
  gate open and change only power: the gated-clock check (`make
  check-gating`) catches each, and the sign-off's faults check plants them.
  Two (the `DPD_TAP[3]` decode and the load of `req_wdata`) can be shown only
  by a bus master that breaks AHB-Lite (own checks, Mutants that the ports
  cannot show).
- The block's IR drop (0.82% and 0.78%, estimates) is judged, as in
  release 1.0, with each rail fed ideally along its eight M9 straps. Fed
  through one via on each M9 strap every 21.6 um, it is 0.90% and 1.02%
  (run 11, `make ir-top-vias`); a top grid with sparser straps drops more
  (integration notes, Supply).
- The hand-off Liberty models leave out the path exceptions given with `-to`
  (the crossing bounds inside the block and the `scan_out` bound), and both
  corners share one extraction, because the platform's rules hold one model
  (hand-off views document). OpenSTA and the layout tool take an output
  delay's reference pin differently, by up to 28 ps on the clk_dp outputs
  (measured on the views of run 05).
- Sign-off's DRC ran on 44 of the die's 216 windows in each release run, as
  the command draws them. Three more draws (seeds 1 to 3) passed on each
  release's GDS (runs 08 and 10). They may overlap, so the die is not
  covered whole.
- The simulator's random start gives every word of one SRAM the same value,
  and starts some output flops at 0 (testbench notes), so the random-start
  reset runs do not cover those start states.
- The `FS` orientation and the top's connection to the supply straps are
  worked out from the views and have not been tried in a top-level run.
- One early commit message names the equivalence self-test target by an old
  name that held the tool's name, and commit 216b2d5 regenerated the layout
  pictures without saying so in its message.
