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

The sources on main hold `LEVEL_SAT`, and release 2.0 is implemented anew
from them (floorplan document, Release 2.0). Until it is recorded, the
latest database is release 1.3.

Release 1.3, commit dd3e5cd, not signed off: it misses its own
power goal and, like release 1.2, the specification's power target, both
listed in `tb/pending`. `make signoff SIGNOFF_ARGS=--release` from a clean
clone at dd3e5cd rebuilt all four releases (run 20): releases 1.0 and 1.1
ended with SIGNOFF PASS, and releases 1.2 and 1.3 failed only on their
power goals, which the release bars do not allow. Every own check passed
but release 1.3's hand-off self-test, which failed while a second copy of
the same step ran in the same folder, and passed when run again alone. Every figure below is release
1.3's, from run 19, the whole sign-off of the same layout, unless the table
says otherwise. The commits after dd3e5cd change documents and records and
remove an unused procedure from the ECO's scripts, which rebuild the same
layout.

Release 1.3 is release 1.2 with `LEVEL_SAT` (`0x001C`), a count of the
samples in which the level loop's error terms saturate, so that firmware
can see when a dwell or a drive level pushes the loop past its range
(specification, Level selector, Saturation count). It is a functional ECO
on release 1.2's routed database (`eco/sat.tcl` at dd3e5cd): the RTL, model and
testbench changes were patches in `eco/` that make applied to a copy
(`make sat-src`), the copy is synthesized, and the stage adds 48 registers
and 318 logic cells beside release 1.2's unmoved cells, two clock leaf
buffers for the new registers, the new registers into scan chains 3 and 8,
and hand edits of the bus slave's decode and the register bank's read data.
It then swaps 94 cells on the touched paths to a faster threshold voltage
and repairs shift-mode hold. Equivalence with the patched RTL is proved by
the sign-off and by the project's own run. Standard-cell power rises by
0.18 mW to 28.570 mW at sign-off, where the release allowed 0.10 mW, because
the mark's logic follows the slot values in every cycle.

Release 1.2 (commit 765ac13, run 18) cut release 1.1's standard-cell power
by 4.6% with threshold swaps, against a target of 10% that stays open
(floorplan document, Power recovery of release 1.2). Release 1.1 (commit
70cbaba, run 10) added supply metal to release 1.0, which brought the
static drop within the block's share of 1.25% per rail. The items that stay
open are listed at the end.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| `LEVEL_SAT` adds at most 0.10 mW of standard-cell power to release 1.2 | <= 28.486 mW (sign-off) | **28.570 mW, missed** (release 1.2: 28.386 mW) | 19, sign-off |
| Full-load standard-cell power at SS, 10% under release 1.1 | <= 27.09 mW (own check), <= 26.80 mW (sign-off) | **28.940 mW and 28.570 mW, missed** (release 1.1: 30.110 and 29.786 mW) | 19, own check and sign-off |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty | >= 0 ps | +14.6 ps | 19 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +10.4 ps | 19 |
| Every clock gate enable, both modes, SS and FF, no exception | >= 0 ps | setup +372.4 ps, hold +45.1 ps at the least | 19, path report |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 273.3 ps (SS, func), 317.2 ps (SS, shift) | 19, clock check |
| clk_dp skew across all regions | <= 80 ps | 23.8 ps (SS), 17.1 ps (FF) | 19, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 3.0 ps at most | 19, clock check |
| Port registers from their mean arrival | 5% of period | 4.5 ps (SS), 6.0 ps (FF) | 19, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles | 19, bench |
| Throughput | 4 slots per cycle | 4.000 | 19, bench |
| Static IR drop per rail (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5%, of it 1.25% for the block | VDD 0.81% (5.12 mV), VSS 0.77% (4.84 mV), estimates | 19 |
| SLVT share of cells | <= 28% | 7.4% | 19, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 4.2% (1.213 of 28.940 mW) | 19, own check |
| Outline | 20,186 um2 at most, 1.6:1 | 179.712 x 112.320 um (20,185 um2), 1.600:1 | 19 |
| Starting utilization | 54% | 56.2% at the floorplan, 58.6% routed, in the frozen outline | 19 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 19 |
| Placed cells | about 50,000 | 52,333, of which 382 added by release 1.3's ECO, DPD_DEPTH 3 | 19 |
| Mutants caught | 85% and 70% | 93.3% and 85% on the patched RTL | 19 |
| Coverage of lines and branches | 90% | 100% and 99.6% on the patched RTL | 19 |

![Static IR drop on VDD, release 1.1](doc/images/ir_1.1_VDD.png)

The picture shows the worst VDD drop in each 2.16 um square of release 1.1,
on the same scale as release 1.0's in run 10's record (`make ir-maps`).
Releases 1.2 and 1.3 draw less power through the same grid, and their drop
differs from release 1.1's by under 0.05 points on either rail.

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 59.1 mW, of which 30.6 mW are macro power (run 19). The level loop's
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
reset check. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for the release bars, in a run of its own.

Releases 1.1 to 1.3 were built as ECOs in a chain on release 1.0's routed
database, from release 1.0's sources with patches. The sources now hold
`LEVEL_SAT`, so those ECO stages no longer run on main and have left it.
Each earlier release is built and judged from its own commit:

| Release | Commit | Build and judge | Run |
| --- | --- | --- | --- |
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

- Release 1.3 misses its power goal: 28.570 mW of standard-cell power at
  sign-off against at most 28.486 mW, 0.18 mW above release 1.2 where
  0.10 mW was allowed (run 19, `tb/pending`). The saturation mark's logic
  follows the slot values in every cycle while transmitting, and the
  repair of the touched paths swapped 94 cells to faster flavours. Gating
  the mark's registers, or slowing the new cells where their paths have
  slack, was not tried.
- Release 1.3's timing repair works on the flow's own extraction, which can
  read up to 26 ps better at setup and 17.7 ps at hold than the sign-off's,
  so only the sign-off's timing of run 19 stands for the result. A first
  trial on the copied slave cones failed the sign-off's shift hold by
  6.3 ps although its own figures passed (design review, X3 and X5).
- The level loop's slot error sum (`slot_sum_1`) ends 0.07 ps under
  release 1.2's setup slack at SS (+16.47 against +16.55 ps), where the
  release asked for release 1.2's slack or better on the loop's paths; the
  decision loop and the accumulator gain 0.05 to 3.7 ps (run 20's record).
- `hresetn` asserted within about one clk_dp cycle of a write's arrival in
  clk_dp drops the write, a `LEVEL_SAT` clear among them, in every release
  (interface, Address map; design review, X6). `make check-reset-write`
  asserts it in each clk_dp cycle of a write and shows the drop at one
  offset after the request has left hclk.
- A mutant that holds the bank gate open (seed 5 of the draw) changes clock
  power only. The gated-clock edge check counts the bank gate's edges for
  saturated samples and catches it (`tests/faults/bank_gate_enable.patch`).
  One mutant of a seed-6 draw in the mark's halving above 2^17 needs a slot
  within 8 LSB of the bound at levels 4 to 6, which no bench run reaches; it
  survives that draw.
- Each saturated sample clocks every flop behind the bank gate, about
  0.5 mW at one saturated sample a cycle (specification, Saturation count).
  `make report-power-saturating` reports full load on a stream that
  saturates nearly every sample beside the workload; its figure for the
  release's layout is not yet recorded.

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
- The block's IR drop (0.81% and 0.77% in release 1.3, estimates) is
  judged, as in release 1.0, with each rail fed ideally along its eight M9
  straps. Fed through one via on each M9 strap every 21.6 um, release 1.1
  dropped 0.90% and 1.02% (run 11, `make ir-top-vias`) and release 1.3
  0.88% and 1.01% (run 19, `make ir-top-vias-sat`); release 1.2 was not
  judged that way. A top grid with sparser straps drops more (integration
  notes, Supply).
- The hand-off Liberty models leave out the path exceptions given with `-to`
  (the crossing bounds inside the block and the `scan_out` bound), and both
  corners share one extraction, because the platform's rules hold one model
  (hand-off views document). OpenSTA and the layout tool take an output
  delay's reference pin differently, by up to 28 ps on the clk_dp outputs
  (measured on the views of run 05).
- Sign-off's DRC ran on 44 of the die's 216 windows in each release run, as
  the command draws them. Three more draws (seeds 1 to 3) passed on
  the GDS of releases 1.0 and 1.1 (runs 08 and 10), and on releases 1.2's
  and 1.3's (runs 17 and 19). They may overlap, so the die is not covered
  whole, and a threshold swap changes implant layers across the whole die.
- The simulator's random start gives every word of one SRAM the same value,
  and starts some output flops at 0 (testbench notes), so the random-start
  reset runs do not cover those start states.
- The `FS` orientation and the top's connection to the supply straps are
  worked out from the views and have not been tried in a top-level run.
- One early commit message names the equivalence self-test target by an old
  name that held the tool's name, and commit 216b2d5 regenerated the layout
  pictures without saying so in its message.
