# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain
of a 5G radio unit. Each cycle of clk_dp (1228.8 MHz) it takes one baseband I/Q
sample, converts it to envelope and phase in a pipelined CORDIC, chooses one of
eight supply levels with a noise-shaped selector that holds a minimum dwell,
and drives a 91-bit frame to the DTC drivers: the level and, for each of four
PWM slots, a rising and a falling edge code with presence flags. It is one flat
ASAP7 block of about 50,000 cells with six SRAM macros: four lane LUTs, written
over AHB-Lite, and two capture memories for firmware.

![Routed layout of piedmont](doc/images/routed.png)

The routed block is 179.7 x 112.3 um. The four slot lanes with their LUTs fill
the east, the front end, level loop, bus and captures the west, and the clk_dp
trunk runs along the centre line from the east edge.

## Status

The block is signed off: `make signoff` at commit a4b192f rebuilt it from the
RTL to GDS and `signoff run signoff/piedmont.toml` ended with SIGNOFF PASS
(28 checks passed, the rest not applicable), and the project's own checks
passed (run 05 in `runs/`). The RTL is frozen as of commit 4208e26, whose RTL
that run built (specification, RTL freeze). Every figure below is from run 05. The open items,
none of which a sign-off check fails, are listed at the end.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty | >= 0 ps | +20.6 ps | 05 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +9.2 ps | 05 |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 272.3 ps (SS, func), 314.2 ps (SS, shift) | 05, clock check |
| clk_dp skew across all regions | <= 80 ps | 18.9 ps (SS), 15.7 ps (FF) | 05, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 5.6 ps at most | 05, clock check |
| Port registers from their mean arrival | 5% of period | 5.6 ps (SS) | 05, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles | 05, bench |
| Throughput | 4 slots per cycle | 4.000 | 05, bench |
| Static IR drop per rail (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5% | 2.30% (14.5 mV), estimate | 05 |
| SLVT share of cells | <= 28% | 7.3% (3,671 of 50,045) | 05, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 4.5% (1.235 of 27.670 mW) | 05, own check |
| Starting utilization, outline | 54%, 1.6:1 | 54.7% at the floorplan, 56.9% routed; 1.600:1 | 05 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 05 |
| Placed cells | about 50,000 | 50,045 (45,968 logic cells), DPD_DEPTH 3 | 05 |
| Mutants caught | 85% and 70% | 90% and 70% | 05 |
| Coverage of lines and branches | 90% | 100% and 98.2% | 05 |

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 58.0 mW, of which 30.6 mW are macro power (run 05).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Verilator and KLayout; `tools/README.rst` gives their versions and which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model self-test, the bench property test, `signoff run --only
lock,design,bench,mutants,coverage`, the flow from synthesis through detailed
placement with its stage checks, equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed layout, and the floorplan and scan
check, each with its failing case, and the failing case of the integration
report. It takes about 10 minutes.

`make signoff` rebuilds every stage to GDS, writes the hand-off views (`make
handoff`: GDS, abstract LEF, netlist, SPEF, SDC and Liberty for both modes at
the slow and fast corners), runs the whole sign-off and then
the project's own checks (`doc/checks.rst`): the clock check against the trunk
plan, utilization, SLVT share, idle and full-load power, the scan shift
simulation through every chain and the four-state reset check. It also writes
the clock arrivals and scan chains of the integration notes (`make
report-integration`). It takes about 35 minutes. Add `SIGNOFF_ARGS=--record`
to renew `runs/signoff.csv`.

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

- The level loop can still saturate with a dwell of 3 or more on a full-swing
  envelope that changes within a few tens of samples (specification, Level
  selector); the loop's shaping is checked by the model self-test, not by a
  figure.
- Nine mutants survive, listed in run 04; most change only scan paths or
  power, and none has a better test yet.
- The hand-off Liberty models leave out the path exceptions given with `-to`
  (the crossing bounds inside the block and the `scan_out` bound), and both
  corners share one extraction, because the platform's rules hold one model
  (hand-off views document).
- Sign-off's DRC ran on 44 of the die's 216 windows, as the command draws
  them.
