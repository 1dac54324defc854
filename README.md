# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain
of a 5G radio unit. Each cycle of clk_dp (1474.56 MHz in release 3.0,
1228.8 MHz in release 2.0) it takes one baseband I/Q sample, converts it to
envelope and phase in a pipelined CORDIC, chooses one of eight supply levels
with a second-order noise-shaped selector that holds a minimum dwell, and
drives a 91-bit frame to the DTC drivers: the level and, for each of four PWM
slots, a rising and a falling edge code with presence flags. It is one flat
ASAP7 block of about 50,000 cells with six SRAM macros in release 3.0: four
lane LUTs, written over AHB-Lite, and two capture memories for firmware.
Release 4.0, in progress on main, holds each lane's LUT in two banks, so ten
macros.

![Routed layout of piedmont, release 3.0](doc/images/routed.png)

The routed block is 179.7 x 112.3 um. The four slot lanes with their LUTs fill
the east, the front end, level loop, bus and captures the west, and the clk_dp
trunk runs along the centre line from the east edge.

## Status

Main now holds the work on release 4.0, a derivative whose lane LUTs are two
`fakeram7_128x64` banks each, clocked through a bank gate only when read or
written (Piedmont-RFPWM specification, Memories). It is not signed off and
has no routed layout yet. What stands on main:

| Item | State | Run or check |
| --- | --- | --- |
| Locked limits with the 128x64 macro's stated power | copied, `signoff lock` passes | LOCK PASS |
| Banked LUT wrapper, bank gates, select register and read mux | in the RTL | `make bench` at commit 8220b7d: bench 12/12, coverage 100% lines and 99.6% branches, mutants 29 of 30 caught (none of the new logic survives) |
| Simulation model of `fakeram7_128x64` | own, named in the sign-off settings | design check, bench |
| Synthesis and equivalence with the RTL | pass | `make equivalence` |
| Ten macros placed, grid, legal placement, stage checks | pass | `make detail`, `make check-floorplan`, `make check-grid` against release 4.0's supply table |
| Placed trial at 678.1 ps | -45.5 ps at 10 lane-1 endpoints beyond 5% of the period; bank gate enables down to -18.8 ps | run 29 |
| Plan and review | floorplan document, Release 4.0; design review AA1 to AA13, before any routed layout | |
| Bank gate enables | open: the placed trial reads -18.8 ps at the leaf budget, about 65 ps short with the gates hung above the leaves (review AA1); the plan takes remedy 3, registering the LUT write request and address in each lane, which is not yet in the RTL | run 29 |
| Clock tree stage | hangs the bank gates above the leaf buffers and puts the scan_clk port buffer at its pin; the shift offset falls from 84.2 to 41.8 ps on the stage's estimate | run 30 |
| Project clock check | walks through the bank gates to the bank pins, insertion limit 340 ps; on the clock tree stage's estimate it fails (taps 17 to 66 ps over budget, insertion 372.9/414.7 ps), not yet judged on a routed layout | run 30 |
| Routing and later stages, sign-off | not run for release 4.0 | |
| Tests of the banks outside the locked bench | `make check-lut-ram` (wrapper against release 3.0's single macro, 39,719 words, every bank edge at an access), `make check-lut-banks` (frames against the model with tables that differ between banks, 3/4 crossings at dwell 0 and 1, commits to each bank, commits after each reset), `make check-gating` counting the eight bank gates (review AA7); each seen failing on its fault patches, six new sign-off faults | pass |
| Mutants of the new logic | none survives the project's draw; a review draw (seed 2) left lane 3's `ce_in` stuck at 1 in the high bank's enable, which `check-gating` and `check-lut-ram` catch; the select register's enable stuck at 1 cannot be seen at the ports, and only `check-lut-ram` kills it | |

Release 3.0 below is the signed-off release. It builds from its commit
a58042a (`git checkout a58042a && make signoff`), and its figures below are
that commit's.

Release 3.0, the 1474.56 MHz speed grade (clk_dp at 678.1 ps, 12 times the NR
rate), is commit a58042a, signed off: `make signoff SIGNOFF_ARGS=--record`
ended in SIGNOFF PASS for `signoff/piedmont.toml` with its three goals met and
every own check passing (run 27, layout of commit bbbd41f, which a58042a
rebuilds unchanged). The release run from a clean clone of a58042a on an empty
build folder (run 28, `make signoff SIGNOFF_ARGS=--release`, 27 minutes) ended
in SIGNOFF PASS under the release bars, with every own check passing and the
final layout byte for byte run 27's, after `bash .ci/run` passed on a clean
clone of the same commit (19 passed, 324 s). Three further DRC draws (seeds
1 to 3) passed on its GDS. The commits after a58042a change records and the
README only. Release 2.0 (commit c37bd87, 1228.8 MHz) stays the database for a
10x product. Every figure below is run 27's unless the table says otherwise.

Release 3.0 keeps release 2.0's sources, function, outline, all 298 pins and
the supply pins, so chip integration drops it in where release 2.0 sits. The
clock, the timing models, the SDC and the power are new (integration notes,
Release 3.0). Synthesis runs at high effort, which placed the design 24 ps
closer to the period than release 2.0's settings (run 25); the grid stage adds
an M5 supply pair beside each SRAM halo, where the rows' rails ended fed from
one side (run 26); no clock tree or repair uses `BUFx16f`; and every stage
reads its constraints once its parasitics exist, as the sign-off does, so that
the port budgets take the same reference register (floorplan document,
Release 3.0; design review, Z1 to Z11).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dp period (sign-off goal) | <= 678.1 ps | 678.1 ps | 27 |
| Standard-cell power at sign-off, 10% more energy per cycle than release 2.0 | <= 37.46 mW | 37.009 mW (25.10 pJ a cycle; release 2.0: 23.10 pJ) | 27, sign-off goal |
| Full-load standard-cell power, project's check | <= 37.97 mW | 37.583 mW | 27, own check |
| The same layout at 1228.8 MHz, project's check, beside release 2.0 | reported | 31.317 mW (release 2.0: 28.768 mW) | 27, `make report-power-1228` |
| clk_dp setup at SS, 5% OCV, 25 ps uncertainty, both modes | >= 0 ps | +12.7 ps (func), +5,804 ps (shift) | 27 |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 ps | +9.8 ps | 27 |
| Decision loop at SS (`slot_term`, `slot_sum_1`, `level_now`) | >= 0 ps, one cycle | +23.1, +24.7, +38.6 ps | 27, `make report-loop` |
| Every clock gate enable, both modes, SS and FF, no exception | >= 0 ps | setup +281.1 ps, hold +47.4 ps at the least | 27, path report |
| clk_dp insertion delay (SRAM clock pins included) | <= 350 ps | 294.7 ps (SS, func), 348.9 ps (SS, shift) | 27, clock check |
| clk_dp skew across all regions | <= 80 ps | 16.8 ps (SS), 14.1 ps (FF) | 27, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 8.5 ps at most | 27, clock check |
| Port registers from their mean arrival | 5% of period | 4.7 ps (SS), 6.3 ps (FF) | 27, clock check |
| I/Q in to frame out | <= 40 cycles | 31 cycles (21.0 ns) | 27, bench at 0.6781 ns |
| Throughput | 4 slots per cycle | 4.000 | 27, bench |
| Static IR drop per rail, ideal feed (3.0 mW per 256x64, 1.2 mW per 128x64 macro) | <= 2.5%, of it 1.25% for the block | 0.87% (5.49 mV VSS, 5.42 mV VDD), estimates | 27, sign-off goal |
| Static IR drop per rail, fed through one via on each M9 strap every 21.6 um | 1.25% for the block | 0.97% (6.10 mV VSS, 6.01 mV VDD) | 27, `make ir-top-vias` |
| SLVT share of cells | <= 28% | 17.5% | 27, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 5.0% (1.861 of 37.583 mW) | 27, own check |
| Outline and pins | release 2.0's | 179.712 x 112.320 um (20,185 um2), 298 pins equal to release 1.3's and 2.0's | 27, `make check-lef-pins` |
| Supply metal | supply pins and top straps release 2.0's | equal to release 3.0's table on all 40 layers and vias, and to release 1.3's on the rails and the straps from M6 up | 27, `make check-supply-metal` |
| Starting utilization | 54% | 60.0% routed, in the frozen outline | 27 |
| Signal routing layers | M1 to M7 | M2 to M7 used, none above | 27 |
| Placed cells | about 50,000 | 54,630 standard cells, 49,677 from synthesis, DPD_DEPTH 3 | 27 |
| Mutants caught | 85% and 70% | 93.3% and 85% | 27 |
| Coverage of lines and branches | 90% | 100% and 99.6% | 27 |

Runs 25 and 26 record the trial at 678.1 ps and four layouts: the first missed
the drop through vias (1.255% at a rail end beside lane 1's LUT), the second
left 2,436 router violations at the new straps' vias, the third lost 135 ps at
the I/Q input to shift-mode hold buffers, and the fourth was clean. The
read-back of the hand-off views then needed the scan outputs' cells in L
(run 27).

![Static IR drop on VSS, release 3.0](doc/images/ir_3.0_VSS.png)

The picture shows the worst VSS drop in each 2.16 um square of release 3.0
(`make ir-maps`, run 27). The worst point is the clk_dp root buffer
(`BUFx16f`) at the east edge.

Power figures that include the SRAMs rest on their typical-only Liberty views
and the stated macro powers, and are estimates. Full-load power at SS with the
SRAMs is 70.2 mW, of which 33.2 mW are macro power (run 27). The level loop's
own figures are the project's analysis, `make shaping` (tests/shaping/README.rst):
-66.5 dB in the 100 MHz channel at the reset dwell of 2 on the workload's
signal at 1474.56 MSPS (-61.2 dB at 1228.8 MSPS).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and
the team's synthesis, layout, simulation and equivalence tools with OpenROAD,
Verilator and KLayout; `tools/README.rst` gives their versions and which tool
runs each step.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model self-test, the level loop analysis at both clk_dp rates with
its two failing loops, the bench property test, the gated-clock check and the bus reset sweep
with their failing cases, `signoff run --only
lock,design,bench,mutants,coverage`, the flow from synthesis through detailed
placement with its stage checks, the grid stage's supply metal against
release 3.0's table and, on the unchanged layers, release 1.3's, equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, and the floorplan and scan check, each with
its failing case, and the failing case of the integration report. It takes
about 6 minutes (323 s on a clean clone of commit a563738, release 2.0).

`make signoff` rebuilds every stage to GDS, writes the hand-off views (`make
handoff`: GDS, abstract LEF, netlist, SPEF, SDC and Liberty for both modes at
the slow and fast corners) and reads each of them back, runs the whole
sign-off and then the project's own checks (`doc/checks.rst`): the clock
check against the trunk plan, the integration and path reports, the
read-back's failing cases, utilization, SLVT share, idle and full-load
power, the scan shift simulation through every chain and the four-state
reset check, the abstract's pins and the supply metal against the reference
tables, the drop fed through vias (`make ir-top-vias`), the hand-off ports in
both timers (`make report-reference-pin`) and the power with clk_dp at
1228.8 MHz (`make report-power-1228`). It took 32 minutes on eight threads
from a clean clone in run 24 (release 2.0). Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for the release bars, in a run of its own.

Releases 1.1 to 1.3 were built as ECOs in a chain on release 1.0's routed
database, from release 1.0's sources with patches. The sources now hold
`LEVEL_SAT`, so those ECO stages no longer run on main and have left it.
Each release is built and judged from its own commit:

| Release | Commit | Build and judge | Run |
| --- | --- | --- | --- |
| 3.0, 1474.56 MHz | a58042a | `make signoff` (27 minutes) | 27, 28 |
| 2.0, built anew with `LEVEL_SAT`, 1228.8 MHz | c37bd87 | `make signoff` (32 minutes) | 23, 24 |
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
| `tests/reference/` | tables of release 1.3's pins and SRAM places and of the supply metal of releases 1.3 and 3.0, with their generators named |
| `runs/` | run table and run records |

## Open items

- At placement, before the first clock tree, two endpoints of lane 3's
  scaling multiplier lay 1.5 ps beyond 5% of the period (-35.4 against
  -33.9 ps, run 25). Their start is an `SDFHx1` gain register driving 13 fF,
  which the repair after the tree sizes; no RTL change was made
  (`tb/pending`).
- Shift-mode insertion at SS is 348.9 ps at lane 3's SRAM clock pin, 1.1 ps
  under the limit of 350 ps (run 27's clock check; release 2.0: 335.7 ps).
  A layout whose shift clock path grows can miss it.
- The hand-off read-back in shift mode at SS passes with 0.93 ps against
  the 1 ps allowed, and only since the ECO stage gives the scan outputs'
  buffers and inverters the L flavour (run 27). The shift-mode hand-off
  constraints keep the reference register chosen before the parasitics,
  because chosen on them the scan outputs' arcs lay up to 1.25 ps from the
  netlist; the functional ones follow the sign-off's choice.
- Release 3.0's layout draws 31.317 mW at 1228.8 MHz by the project's check,
  2.55 mW over release 2.0, so release 2.0 stays the 10x database. The extra
  power is in the faster cells (17.5% SLVT, 1.5 mW of leakage with the SRAMs)
  and 1,575 more repair buffers (run 27).
- The project's power check reads release 2.0 at 28.768 mW against release
  1.2's 28.710 mW, and the specification's 10% target (26.80 mW sign-off,
  27.09 mW own check) is missed by releases 1.2 and 2.0; both stay listed for
  those releases (`tb/pending`).
- The flow's margins of 18 ps rest on the comparison of own and sign-off
  timing. On run 27 the flow's extraction read +17.9 ps of setup and the
  sign-off +12.7 ps, on another path.
- OpenSTA and the layout tool take an output delay's reference pin
  differently, by up to 32.2 ps (SS) and 19.1 ps (FF) on the clk_dp outputs
  of release 3.0's views (`make report-reference-pin`). The hand-off models
  follow the layout tool; a top timed in OpenSTA must add the difference
  (hand-off views document). The read-back therefore compares the two timers
  at register and macro endpoints only.
- The AHB inputs differ between the two timers by about 5 to 9 ps even
  without reference pins (measured on release 2.0's views only); the cause
  was not found.
- The level loop's shaping bounds were set at 1228.8 MSPS. At 1474.56 MSPS
  the loop without feedback passes every noise bound and misses the workload
  and paused-noise bounds by only 1.1 to 1.8 dB, though the self-test still
  fails 13 bounds (tests/shaping/README.rst). The loop still saturates its
  error terms at a dwell of 3 or more on a full-scale, 100 MHz noise-like
  envelope (4 of 40,000 samples at a dwell of 4 at 1474.56 MSPS), and a dwell
  of 8 cannot follow such an envelope.
- `hresetn` asserted within about one clk_dp cycle of a write's arrival in
  clk_dp drops the write, a `LEVEL_SAT` clear among them, in every release
  (interface, Address map; design review, X6). `make check-reset-write`
  shows it. At 1474.56 MHz the `rst_dp_n` minimum of 16 cycles is 10.85 ns,
  0.85 ns over four hclk edges (specification, Resets).
- Five mutants of the sign-off's draw survive (run 27, as in run 23). Three
  hold a clock gate open and change only power: the gated-clock check (`make
  check-gating`) catches each, and the sign-off's faults check plants them.
  Two (the `DPD_TAP[3]` decode and the load of `req_wdata`) can be shown only
  by a bus master that breaks AHB-Lite (own checks, Mutants that the ports
  cannot show). One mutant of a seed-6 draw in the mark's halving above
  2^17 survives that draw.
- Each saturated sample clocks every flop behind the bank gate. The
  saturating-stream power (`make report-power-saturating`) was recorded on
  release 2.0 only (28.688 against 28.768 mW), with every `GAIN` at 0.
- The IR figures rest on the SRAMs' stated powers, SS only, and one top
  strap pattern for the via feed (integration notes, Supply).
- The hand-off Liberty models leave out the path exceptions given with `-to`
  and both corners share one extraction (hand-off views document).
- Sign-off's DRC ran on 44 of the die's 216 windows in each run, as the
  command draws them. Three more draws (seeds 1 to 3) passed on release
  3.0's GDS, as on every earlier release's. They may overlap, so the die is
  not covered whole.
- In the release run's clean clone the lock check had nothing to compare and
  was not applicable; `signoff lock` passes in the working checkout, and run
  27's lock check passed.
- The simulator's random start gives every word of one SRAM the same value,
  and starts some output flops at 0 (testbench notes), so the random-start
  reset runs do not cover those start states.
- The `FS` orientation and the top's connection to the supply straps are
  worked out from the views and have not been tried in a top-level run.
- One early commit message names the equivalence self-test target by an old
  name that held the tool's name, and commit 216b2d5 regenerated the layout
  pictures without saying so in its message.
