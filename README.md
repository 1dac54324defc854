# Piedmont-RFPWM

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain
of a 5G radio unit. Each cycle of clk_dp (1474.56 MHz in releases 3.0 and
4.0, 1228.8 MHz in release 2.0) it takes one baseband I/Q sample, converts it
to envelope and phase in a pipelined CORDIC, chooses one of eight supply
levels with a second-order noise-shaped selector that holds a minimum dwell,
and drives a 91-bit frame to the DTC drivers: the level and, for each of four
PWM slots, a rising and a falling edge code with presence flags. It is one
flat ASAP7 block of about 50,000 cells. Release 4.0 holds ten SRAM macros:
each of the four lane LUTs, written over AHB-Lite, is two `fakeram7_128x64`
banks that are clocked only when read or written, and two
`fakeregfile_128x64` capture memories serve firmware. Release 3.0 holds one
`fakeram_256x64` a lane instead.

![Routed layout of piedmont, release 4.0](doc/images/routed.png)

The routed block is 179.7 x 112.3 um. The four slot lanes with their LUT
banks, stacked two by two in two columns, fill the east, and the front end,
level loop, bus and captures the west. The clk_dp trunk runs along the centre
line from the east edge.

## Status

### Release 4.0, on main

Release 4.0 is main. It keeps release 3.0's function, registers, address
map, latency of 31 cycles, clock of 678.1 ps, outline and all 298 pins, and
replaces each lane's `fakeram_256x64` by two `fakeram7_128x64` banks behind
bank clock gates (specification, Memories). Each lane registers the LUT
write request and address, so that every bank gate enable starts at a flop
beside its banks (design review, AA1).

**Release 4.0 is signed off on its layout of run 32.** `make signoff
SIGNOFF_ARGS=--record` at commit 486879d ended in SIGNOFF PASS for
`signoff/piedmont.toml`, 29 checks passed, with its four goals met (run 34).
It rebuilt every stage, and the final DEF is byte for byte run 32's and run
33's. The earlier sign-offs of this layout (runs 32 and 33) could not
measure power or drop, because the locked limits then named the stated power
of a `fakeram_256x64`, a macro that the layout does not hold; the limits now
state 1.2 mW for each 128x64 macro type only, and `tb/pending` holds no row
for release 4.0. Release 4.0 is commit 611d1da: after `bash .ci/run` passed
on a clean clone of it (24 passed, 535 s), the release run from a second
clean clone on an empty build folder (`make signoff SIGNOFF_ARGS=--release`,
48.5 minutes) ended in SIGNOFF PASS under the release bars, 29 checks
passed, with every own check passing and the final DEF byte for byte run
32's (run 35). Later commits on main change records and documents only.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dp period (sign-off goal) | <= 678.1 ps | 678.1 ps | 34 |
| Standard-cell power at sign-off (goal) | <= 37.46 mW | 37.322 mW | 34 |
| Total power at SS with the SRAMs, at most release 3.0's (goal) | <= 70.23 mW | 68.671 mW (SRAMs 31.349 mW, of it 12.0 mW stated) | 34 |
| Static IR drop per rail, ideal feed (goal) | <= 1.25% | 0.839% (5.29 mV VDD at lane 1's low bank; VSS 0.814% at the clk_dp mux) | 34 |
| Static IR drop per rail, fed through one via on each M9 strap every 21.6 um | <= 1.25% | 0.965% (6.08 mV VDD at lane 2's low bank; VSS 0.913%) | 34, `make ir-top-vias` |
| Full-load standard-cell power, project's check | <= 37.97 mW | 37.932 mW (0.61 mW over the sign-off's figure) | 34, `make check-power-goals` |
| Total with the SRAMs, project's check | <= 70.76 mW (release 3.0 by the same check) | 69.237 mW | 34, `make check-power-goals` |
| clk_dp setup at SS, both modes | >= 0 ps | +12.5 ps (func), +5,693 ps (shift) | 34 |
| Hold at FF, both modes | >= 0 ps | +11.6 ps | 34 |
| Decision loop at SS (`slot_term`, `slot_sum_1`, `level_now`) | >= 0 ps | +23.2, +24.3, +68.9 ps | 32, `make report-loop` |
| Every clock gate enable, bank gates included, both modes, SS and FF, no exception | >= 0 ps | setup +62.9 ps (lane 3's high bank gate), hold +44.9 ps | 34, path report |
| clk_dp insertion at SS, SRAM pins included, by the project's clock check | <= 340 ps (specification: 350 ps) | 288.0 ps (func), 312.1 ps (shift); SRAM pins up to 275.3 and 299.4 ps | 34, clock check |
| clk_dp skew | <= 80 ps | 21.7 ps (SS), 18.5 ps (FF) | 34, clock check |
| Routed tap latency against the trunk plan | <= 30 ps | 4.4 ps at most | 34, clock check |
| Port registers from their mean arrival | 5% of period | 6.3 ps (SS), 5.4 ps (FF) | 34, clock check |
| I/Q in to frame out, throughput | 31 cycles as release 3.0 (specification: at most 40), 4 slots per cycle | 31 cycles, 4.000 | 34, bench at 0.6781 ns |
| SLVT share of cells | <= 28% | 18.6% | 34, own check |
| Idle over full-load standard-cell power at SS | <= 15% | 5.0% (1.907 of 37.932 mW) | 34, own check |
| Hand-off read-back, every mode and corner | within 1 ps | 68 of 68 (0.08 ps apart at most on the register rows) | 34, `make handoff` at ea90335 |
| Outline, pins and supply pins | release 3.0's | 298 pins and outline equal to release 1.3's; supply metal equal to release 4.0's table, straps from M6 up equal to release 1.3's | 34, `make check-lef-pins`, `make check-supply-metal` |
| Signal routing layers, DRC, antennas, LVS | M1 to M7, clean | M2 to M7; DRC, routing and LVS pass, three further DRC draws pass (run 32); antennas not applicable (the kit has no antenna rules) | 34 |
| Placed trial within 5% of the period | >= -33.9 ps | -17.2 ps | 31 |
| Mutants caught, coverage | 85% and 70%; 90% | 96.7% and 90%; 100% and 99.6% | 34 |

Each lane's low bank is clocked in 54.5% of the workload's cycles and its
high bank in 44.9%, and draws 2.32 to 2.33 mW (high: 1.91 mW) by Liberty
at sign-off, plus its stated 1.2 mW (run 34). Runs 29 to 34 record the
trial, the clock tree stage, the remedy of the bank gate enables, the three
routed layouts and the sign-offs with the release 3.0 figures beside them.
The integration notes (Release 4.0) give what changed for chip integration
and firmware.

![Static IR drop on VDD, release 4.0](doc/images/ir_4.0_VDD.png)

The picture shows the worst VDD drop in each 2.16 um square of release 4.0
with the ideal feed (`make ir-maps`, run 34); the worst point is lane 1's low
bank. `doc/images/ir_4.0_VSS.png` and `ir_4.0_vias_VDD.png` give VSS and the
feed through vias.

The read-back of the hand-off views compares OpenSTA's timing of the netlist
with the final layout's timing with the inputs of a gate that carry one
signal timed one by one, as OpenSTA times them. The layout tool times such
inputs as switching together, and the block's figures, the final reports and
the hand-off timing models keep that, the stricter way: on 2,897 gates
with joined inputs it reads setup at SS 0.3 ps (func) and 5.2 ps (shift)
lower than OpenSTA (run 34; hand-off views document, Joined inputs).

Open on release 4.0:

- Full-load standard-cell power is 0.14 mW under the sign-off goal and
  0.04 mW under the project's own limit; the project's check reads 0.61 mW
  over the sign-off on this layout (0.57 mW on release 3.0's).
- An OpenSTA top that times the block's netlist reads paths through gates
  with joined inputs up to 5.2 ps more optimistic than the block's figures
  (shift mode at SS, run 34). The hand-off timing models follow the layout
  tool.

### Release 3.0, the 256x64 database

Release 3.0, the 1474.56 MHz speed grade (clk_dp at 678.1 ps, 12 times the NR
rate), is commit a58042a, signed off: `make signoff SIGNOFF_ARGS=--record`
ended in SIGNOFF PASS for `signoff/piedmont.toml` with its three goals met and
every own check passing (run 27, layout of commit bbbd41f, which a58042a
rebuilds unchanged). The release run from a clean clone of a58042a on an empty
build folder (run 28, `make signoff SIGNOFF_ARGS=--release`, 27 minutes) ended
in SIGNOFF PASS under the release bars, with every own check passing and the
final layout byte for byte run 27's, after `bash .ci/run` passed on a clean
clone of the same commit (19 passed, 324 s). Three further DRC draws (seeds
1 to 3) passed on its GDS. Release 3.0 stays the database for the
`fakeram_256x64` LUTs and is built and judged from its own commit (`git
checkout a58042a && make signoff`), since main has moved on to release 4.0.
Release 2.0 (commit c37bd87, 1228.8 MHz) stays the database for a 10x
product. Every figure below is run 27's unless the table says otherwise.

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
its two failing loops, the bench property test, the gated-clock check, the
bus reset sweep and the LUT bank checks (`check-lut-ram`, `check-lut-banks`,
`check-lut-tx-on`) with their failing cases, `signoff run --only
lock,design,bench,mutants,coverage`, the flow from synthesis through detailed
placement with its stage checks, the grid stage's supply metal against
release 4.0's table and, on the unchanged layers, release 1.3's, equivalence
of the placed netlist with the RTL, `signoff run --early` on the placed
layout, and the floorplan and scan check, each with its failing case, and the
failing case of the integration report. It takes about 9 minutes (535 s on a
clean clone of commit 611d1da).

`make signoff` rebuilds every stage to GDS, writes the hand-off views (`make
handoff`: GDS, abstract LEF, netlist, SPEF, SDC and Liberty for both modes at
the slow and fast corners) and reads each of them back, runs the whole
sign-off and then the project's own checks (`doc/checks.rst`): the clock
check against the trunk plan, the integration and path reports, the
read-back's failing cases, utilization, SLVT share, idle and full-load
power, the scan shift simulation through every chain and the four-state
reset check, the power limits by the project's check (`make
check-power-goals`), the drop maps (`make ir-maps`, `make
report-ir-layers`), the abstract's pins and the
supply metal against the reference tables, the drop fed through vias (`make
ir-top-vias`), the hand-off ports in
both timers (`make report-reference-pin`) and the power with clk_dp at
1228.8 MHz (`make report-power-1228`). It took 48.5 minutes
from a clean clone in run 35 (release 4.0). Add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`, or
`SIGNOFF_ARGS=--release` for the release bars, in a run of its own.

Releases 1.1 to 1.3 were built as ECOs in a chain on release 1.0's routed
database, from release 1.0's sources with patches. The sources now hold
`LEVEL_SAT`, so those ECO stages no longer run on main and have left it.
Each release is built and judged from its own commit:

| Release | Commit | Build and judge | Run |
| --- | --- | --- | --- |
| 4.0, banked 128x64 LUTs | 611d1da | `make signoff` (49 minutes from an empty build) | 31 to 35 |
| 3.0, 1474.56 MHz, the 256x64 database | a58042a | `make signoff` (27 minutes) | 27, 28 |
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
| `tests/reference/` | tables of release 1.3's pins and SRAM places and of the supply metal of releases 1.3, 3.0 and 4.0, with their generators named |
| `runs/` | run table and run records |

## Open items

- At placement, before the first clock tree, two endpoints of lane 3's
  scaling multiplier lay 1.5 ps beyond 5% of the period (-35.4 against
  -33.9 ps, run 25). Their start is an `SDFHx1` gain register driving 13 fF,
  which the repair after the tree sizes; no RTL change was made
  (`tb/pending`).
- Release 3.0's shift-mode insertion at SS is 348.9 ps at lane 3's SRAM
  clock pin, 1.1 ps under the limit of 350 ps (run 27's clock check). The
  cause was the scan_clk port buffer, 7 um from its pin with the west branch
  on its net (floorplan document, Release 4.0); release 4.0 reads 312.1 ps.
  Release 3.0 is not mended.
- On release 3.0 the hand-off read-back in shift mode at SS passes with
  0.93 ps against the 1 ps allowed, and only since the ECO stage gives the scan outputs'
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
  without reference pins (measured on release 2.0's views). On release 4.0
  one cause was found: the AHB decode holds gates with joined inputs, which
  the layout tool times as switching together and OpenSTA one by one
  (hand-off views document, Joined inputs). Timed one by one, the AHB hold
  difference falls from 14.67 to 5.55 ps at SS and from 7.86 to 3.54 ps at
  FF (run 34); the rest, up to 5.7 ps, was not traced.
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
- Three mutants of the sign-off's draw survive on release 4.0 (run 32):
  the `DPD_TAP[3]` decode and two that hold a clock gate open (capture and
  front gates). Release 3.0's draw left five (run 27, as in run 23). Those
  that hold a clock gate open change only power: the gated-clock check (`make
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
  4.0's GDS (run 32), as on every earlier release's. They may overlap, so the die is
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
