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

Release 1.2, commit 765ac13, not signed off: it misses the specification's
power target, which stays open in `tb/pending`. `make signoff
SIGNOFF_ARGS=--release` from a clean clone at 765ac13 rebuilt all three
releases in 68 minutes (run 18 in `runs/`). Releases 1.0 and 1.1 ended with
SIGNOFF PASS, and release 1.2's run failed only on that open goal, which the
release bars do not allow; every own check passed on all three layouts.
Every figure below is release 1.2's, from run 17, the whole sign-off of the
same layout, which run 18 repeated, unless the table says otherwise. The
commits after 765ac13 change documents and records only.

Release 1.2 is release 1.1 with less power. A power recovery ECO on release
1.1's routed database (`eco/power.tcl`) swaps 17,446 data cells and flops to
a slower threshold voltage of the same outline and pins, one at a time,
keeping 15 ps of setup slack at SS on the sign-off's extraction of release
1.1. No cell moves and no wire changes, and the clock network, the pins,
the supply metal and the outline are release 1.1's. Full-load
standard-cell power falls from 30.110 to 28.710 mW (4.6%) by the project's
power check and from 29.786 to 28.386 mW by the sign-off's figure, against
a target of 10% (27.09 and 26.80 mW) that the eight transmit chains of the
chip set (specification, Power). Three attempts were made (runs 14 to 16).
The best, which also slowed the clock trees, reached 27.760 mW at sign-off,
still 0.96 mW short, and its shift-mode timing model fails the hand-off
read-back by 0.11 ps, so release 1.2 is the first attempt (floorplan
document, Power recovery of release 1.2). The paths' slack limits the
swaps, and most of the power left lies in the flops' clock pins and the
clock wires.

Release 1.1 added supply metal to release 1.0 (`eco/grid.tcl`, run 10):
one M7 and one M8 strap per net in every 21.6 um, which brought the static
drop within the block's share of 1.25% per rail. The items that stay open
are listed at the end.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Full-load standard-cell power at SS, 10% under release 1.1 | <= 27.09 mW (own check), <= 26.80 mW (sign-off) | **28.710 mW and 28.386 mW, missed** (release 1.1: 30.110 and 29.786 mW) | 17, own check and sign-off |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty | >= 0 ps | +15.0 ps | 17 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +10.3 ps | 17 |
| Every clock gate enable, both modes, SS and FF, no exception | >= 0 ps | setup +372.5 ps, hold +44.9 ps at the least | 17, path report |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 273.3 ps (SS, func), 317.2 ps (SS, shift) | 17, clock check |
| clk_dp skew across all regions | <= 80 ps | 21.3 ps (SS), 17.1 ps (FF) | 17, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 3.0 ps at most | 17, clock check |
| Port registers from their mean arrival | 5% of period | 4.6 ps (SS), 6.0 ps (FF) | 17, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles | 17, bench |
| Throughput | 4 slots per cycle | 4.000 | 17, bench |
| Static IR drop per rail (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5%, of it 1.25% for the block | VDD 0.81% (5.11 mV), VSS 0.77% (4.84 mV), estimates | 17 |
| SLVT share of cells | <= 28% | 7.3% (3,790 of 51,951) | 17, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 4.2% (1.196 of 28.710 mW) | 17, own check |
| Outline | 20,186 um2 at most, 1.6:1 | 179.712 x 112.320 um (20,185 um2), 1.600:1 | 17 |
| Starting utilization | 54% | 56.2% at the floorplan, 58.4% routed, in the frozen outline | 17 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 17 |
| Placed cells | about 50,000 | 51,951 (48,039 logic cells), DPD_DEPTH 3 | 17 |
| Mutants caught | 85% and 70% | 93.3% and 85% | 17 |
| Coverage of lines and branches | 90% | 100% and 99.6% | 17 |

![Static IR drop on VDD, release 1.1](doc/images/ir_1.1_VDD.png)

The picture shows the worst VDD drop in each 2.16 um square of release 1.1,
on the same scale as release 1.0's in run 10's record (`make ir-maps`).
Release 1.2 draws less power through the same grid, and its drop differs
from release 1.1's by under 0.05 points on either rail.

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 58.9 mW, of which 30.6 mW are macro power (run 17). The level loop's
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
`signoff run --only lock,design,bench,mutants,coverage`, the lock checks of
the two ECOs' configurations, the flow from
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
views were release 1.1's, and last for the power ECO on that
(`make power`, `signoff/piedmont_power.toml`, `build/piedmont_power`),
whose hand-off views are release 1.2's. It compares each ECO's abstract
pins and supply metal with those of the release before, draws each rail's
drop, judges the supply ECO's drop fed through vias (`make ir-top-vias`),
and writes the power ECO's breakdown (`make report-power-breakdown`). It
took 68 minutes from a clean clone in run 18.
Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for the release bars, in a run of its own.

Release 1.1 is commit 70cbaba (run 10). The supply ECO and the scripts
before it are unchanged on later commits, so `make grid` still builds
release 1.1's routed database and views in `build/piedmont_grid`, and
`signoff run signoff/piedmont_grid.toml` judges them. To build release 1.1
from its own commit, check out 70cbaba and run `make signoff` there.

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
| `eco/` | supply ECO of release 1.1 on release 1.0's final layout, power ECO of release 1.2 on release 1.1's |
| `tools/` | tool commands, synthesis script and notes |
| `signoff/` | sign-off configurations of release 1.0, of its supply ECO and of the power ECO, and the specification's locked limits |
| `runs/` | run table and run records |

## Open items

- The power target of release 1.2 is missed: 28.710 mW by the project's
  power check against 27.09 mW, and 28.386 mW by the sign-off's figure
  against 26.80 mW (run 17, `tb/pending`). Threshold swaps used the paths'
  slack down to the 15 ps margin. Slowing the clock trees as well reached
  27.760 mW (run 16), but its shift-mode timing model then lies 1.11 ps
  from the netlist at `scan_out[0]`, over the 1 ps that the hand-off's
  read-back allows, so it was not released. Downsizing and buffer removal
  were not tried, because their bound (0.14 mW) lies far below the gap.
  The remaining power lies mostly in the flops' clock pins (11.2 mW of
  flops) and the clock network's wires.
- The power ECO's margins rest on a comparison of its own timing with the
  sign-off's on release 1.1, endpoint by endpoint (own timing read up to
  9.3 ps better at setup and 9.1 ps at hold, floorplan document, Margins).
  They were confirmed by the sign-off on release 1.2, not derived from it.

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
- The block's IR drop (0.81% and 0.77% in release 1.2, estimates) is
  judged, as in release 1.0, with each rail fed ideally along its eight M9
  straps. Fed through one via on each M9 strap every 21.6 um, release 1.1
  dropped 0.90% and 1.02% (run 11, `make ir-top-vias`), and release 1.2,
  which draws less, was not judged that way; a top grid with sparser straps
  drops more (integration notes, Supply).
- The hand-off Liberty models leave out the path exceptions given with `-to`
  (the crossing bounds inside the block and the `scan_out` bound), and both
  corners share one extraction, because the platform's rules hold one model
  (hand-off views document). OpenSTA and the layout tool take an output
  delay's reference pin differently, by up to 28 ps on the clk_dp outputs
  (measured on the views of run 05).
- Sign-off's DRC ran on 44 of the die's 216 windows in each release run, as
  the command draws them. Three more draws (seeds 1 to 3) passed on
  the GDS of releases 1.0 and 1.1 (runs 08 and 10), and were run on release
  1.2's (run 17). They may overlap, so the die is not covered whole, and a
  threshold swap changes implant layers across the whole die.
- The simulator's random start gives every word of one SRAM the same value,
  and starts some output flops at 0 (testbench notes), so the random-start
  reset runs do not cover those start states.
- The `FS` orientation and the top's connection to the supply straps are
  worked out from the views and have not been tried in a top-level run.
- The power ECO's make rules (`eco/power.mk`) repeat the shape of the
  supply ECO's rule and of the sign-off target's list of own checks, and
  `eco/power_procs.tcl` repeats a small helper of `flow/eco.tcl`, which as a
  release 1.0 script stays as it is.
- One early commit message names the equivalence self-test target by an old
  name that held the tool's name, and commit 216b2d5 regenerated the layout
  pictures without saying so in its message.
