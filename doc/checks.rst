Piedmont-RFPWM own checks
=========================

The sign-off command judges timing, layout, the power grid and its static
drop, power, the testbench and equivalence. Five targets of the specification
are left to the project's own scripts, which read the layout and simulate the
netlist and the RTL: utilization, the SLVT share, the scan shift through every
chain, the control outputs after reset, and idle power. Two more scripts hold
the power of the standard cells and of the whole block to the specification's
limits for the project's own power check. A gated-clock check counts the edges
of every gated clock on the RTL, because no sign-off check and no port of the
block can see a clock gate that stays open. Two bus reset checks assert
``hresetn`` in every clk_dp cycle of a register write, and in every hclk
cycle of four transfers and from power-up, where they hold the slave's
response to the AHB-Lite reset rule. Three checks test the
banked LUTs: the LUT wrapper against release 3.0's single macro, the frames
and LUT writes of the block across bank changes, commits and resets, and the
margin of a commit that a burst meets. Each prints its progress, ends with
one ``PASS`` or ``FAIL`` line that carries its figure, and fails when it
cannot run: a missing layout, report or simulation summary, a line of the
chain table that it does not understand, or a crash.

Running the checks
------------------

Run each check with its target below. The layout checks judge the furthest
layout in ``build/piedmont``: ``final.def``, else ``route.def``, else
``detail_place.def``. Set ``CHECK_STAGE`` to judge another stage, and
``CHECK_SPEF`` to give the power check a parasitics file other than
``STAGE.spef``. These checks never start a layout stage, so you must build
the layout first. The RTL checks build the RTL of ``design.json`` themselves.
Logs and simulations are written to ``build/piedmont/checks``. No check uses
more than four threads, and the power check runs its four netlist
simulations side by side, one thread each.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Fails when
   * - ``check-utilization``
     - ``scripts/check_utilization.tcl``
     - the layout
     - it cannot be computed (no rows, no instances)
   * - ``check-slvt``
     - ``scripts/check_slvt.tcl``
     - the layout
     - more than 28% of the standard cells are SLVT
   * - ``check-scan-shift``
     - ``scripts/check_scan_shift.py``, ``tests/scan/scan_shift_tb.sv``
     - the layout's netlist, ``reports/scan_chains.txt``
     - any chain has another length, polarity or bit than the table gives
   * - ``check-four-state``
     - ``scripts/check_four_state.py``, ``tests/four_state/four_state_tb.sv``
     - the RTL of ``design.json``
     - a control output is unknown after reset
   * - ``check-power``
     - ``scripts/check_power.py``, ``scripts/report_power.tcl``
     - the layout and its netlist, the testbench
     - idle power is above 15% of full load
   * - ``check-power-goals``
     - ``scripts/check_power_goals.py``
     - the figures that ``check-power`` leaves
     - the standard cells or the whole block draw more than the limits of
       the project's power check
   * - ``check-gating``
     - ``tests/gating/check_gating.sh``, ``tests/gating/gating_tb.sv``
     - the RTL of ``design.json``
     - a gated clock passes an edge where the specification keeps it
       stopped, or misses one where it runs
   * - ``check-reset-write``
     - ``tests/reset_write/check_reset_write.sh``,
       ``tests/reset_write/reset_write_tb.sv``
     - the RTL of ``design.json``
     - a register write cut by ``hresetn`` leaves a value other than the old
       or the new one, or leaves the bus busy
   * - ``check-bus-reset``
     - ``tests/bus_reset/check_bus_reset.sh``,
       ``tests/bus_reset/bus_reset_tb.sv``
     - the RTL of ``design.json`` with release 6.1's patch
     - ``ahb_hreadyout`` is 0 or ``ahb_hresp`` is 1 at an hclk edge while
       ``hresetn`` is low, or the slave does not work again after it
   * - ``check-lut-ram``
     - ``tests/lut_ram/check_lut_ram.sh``, ``tests/lut_ram/lut_ram_tb.sv``
     - ``rtl/lut_ram.sv`` and both LUT macro models
     - the wrapper's read data differ from the single macro's, or a bank
       gate passes an edge without an access to its bank
   * - ``check-lut-banks``
     - ``tests/lut_banks/check_lut_banks.sh``,
       ``tests/lut_banks/lut_banks_tb.sv``
     - the RTL of ``design.json``, the reference model
     - a frame differs from the model's, a LUT commit clocks the other bank
       or writes at another edge than its second lane edge, or a commit cut
       by ``rst_dp_n`` or met by ``iq_tx_on`` leaves a word other than the
       old or the new one
   * - ``check-lut-tx-on``
     - ``tests/lut_banks/check_lut_tx_on.sh``, with the banked LUT check
     - the RTL of ``design.json``, the reference model
     - the first valid sample of a burst that meets a commit reaches the
       lanes fewer than 10 cycles after the write
   * - ``report-paths``
     - ``scripts/report_paths.tcl``
     - the final layout and its extraction
     - a clock gate enable misses setup or hold, or is covered by an
       exception
   * - ``check-lef-pins``, ``check-supply-metal``, ``check-grid``
     - ``scripts/compare_lef_pins.py``, ``scripts/compare_supply.py``
     - the hand-off abstract, the final or the grid stage's layout
     - the pins, the outline or the supply metal differ from their tables
   * - ``report-reference-pin``
     - ``scripts/reference_pin_slack.tcl``,
       ``scripts/compare_reference_pin.py``
     - the functional hand-off views
     - a port is timed in one timer only, or a session gives no result

Most checks have a failing case of their own, a target whose name ends in
``-bad`` that runs the check on a bad input or a faulty copy of the project
and passes only when the check fails with the expected line. The clock
check, the floorplan check, the integration report and the hand-off
read-back are described with the layout and the views (Piedmont-RFPWM
floorplan, Routed clock and Floorplan check, Piedmont-RFPWM integration
notes, Piedmont-RFPWM hand-off views). The checks run in three places:

.. list-table::
   :header-rows: 1

   * - Run by
     - Targets
   * - CI (``make test``)
     - ``check-gating``, ``check-reset-write``, ``check-bus-reset``,
       ``check-lut-ram``, ``check-lut-banks``, each with its ``-bad`` target,
       ``check-lut-tx-on``, ``check-grid``, ``check-floorplan`` and
       ``check-floorplan-bad``, and ``report-integration-bad``
   * - ``make signoff``, after the sign-off command
     - ``check-clocks`` and ``check-clocks-selftest``,
       ``report-integration``, ``report-paths`` and ``report-paths-bad``,
       ``handoff-selftest``, ``check-own`` (utilization, SLVT, scan shift,
       four-state, power, ``check-power-goals`` and
       ``check-power-goals-bad``) and ``check-own-bad``,
       ``report-ir-layers``, ``ir-maps``, ``check-lef-pins``,
       ``check-supply-metal`` and their ``-bad`` targets, ``ir-top-vias``,
       ``report-reference-pin`` and ``report-reference-pin-bad``, and
       ``report-power-1228``
   * - the sign-off's faults check
     - ``check-gating``, ``check-reset-write``, ``check-lut-ram`` and
       ``check-lut-banks``, each on the copies with a planted fault that
       ``signoff/piedmont_settings.toml`` names

Up to release 4.0, ``make signoff`` left out ``check-own-bad``,
``report-paths-bad``, ``check-clocks-selftest`` and
``report-reference-pin-bad``, so release 4.0's release run (run 35) did not
run them. ``make check-clocks-selftest`` passed on release 4.0's layout in
run 33. The reports ``report-power-saturating``, ``report-units``,
``report-loop``, ``report-power-breakdown`` and ``report-area`` judge nothing
and run only by hand.

``make report-area`` reads the database of every stage in
``build/piedmont`` and writes ``build/piedmont/reports/area.txt``: the
standard-cell area by stage, unit, class (flops, clock gates, arithmetic,
other logic, placement buffers, timing repair cells, hold buffers, clock tree
buffers) and drive strength, the gates with joined inputs, and the registers
that reach no output port or SRAM input. It stops on a missing stage database.
``AREA_STAGES`` names the stages to read (the floorplan and scan swap stages
first), so that a placed trial can be reported before the clock tree. Run 36
gives release 4.0's figures.

Utilization counts standard cells, taps and SRAMs over the core area, which
is the bounding box of the rows, as ``initialize_floorplan -utilization``
counts it. Fill and decap cells are left out. The 54% starting utilization
is a target of the floorplan, so the figure is reported and not judged here.
The floorplan check (``scripts/check_floorplan.tcl``) holds the placed design
to its own band.

The SLVT share is the number of SLVT cells (names ending in ``_SL``) over
every standard cell but taps, fill and decap. On release 4.0's final layout
utilization is 61.1% and the SLVT share 18.6% (run 35).

Scan shift
----------

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and the functional
clocks low, and shifts a separate LFSR pattern into each of the 16 chains at
100 MHz, for twice the longest chain and 16 cycles more. The simulation is
four-state and every flop starts unknown, so the first known bit at a chain's
``scan_out`` gives the chain's length. Every later bit must equal the bit
shifted in that many cycles before, inverted where the chain table marks the
chain inverted. The kit's scan flops have only ``QN``, so every flop inverts
and a chain of odd length is inverted. The script checks that the table
agrees with this before it simulates. On release 4.0's final layout the
check passed on all 16 chains (run 35).

The kit ships cell models for RVT only. ``scripts/kit_cell_models.sh``
copies them into the build folder with the LVT and SLVT names, since the
three flavours share their function. The cell timing is switched off.

Four-state reset
----------------

The testbench runs the RTL from an unknown state. It holds every reset for
its minimum length (16 cycles of its own clock), reads ``ID``, ``STATUS``
and three clk_dp registers, makes one access that must end with ERROR,
programs a 3.5 GHz carrier, loads all 256 LUT words, and runs a burst of 40
cycles with the transmitter on and no valid sample, then 200 valid samples,
then the drain. From the fourth hclk edge after the resets are released,
``dtc_*`` and ``scan_out`` are sampled at every clk_dp edge and
``ahb_hreadyout`` and ``ahb_hresp`` at every hclk edge, and ``ahb_hrdata``
at the end of every read that ends OKAY. The check fails on any unknown
sample, on a transfer that does not end, and when no frame carries an edge.
Note that a capture window is not read, because its SRAM holds no defined
data before a capture.

Power
-----

The figure is the standard-cell power at SS (sequential, combinational and
clock groups) for the two runs of the testbench that give activity: the
sustained stream of ``+test=workload +seed=1`` (full load) and the idle
window of ``+test=idle +seed=2``, with the transmitter off, the bus idle and
every clock running. The windows are the ones that the runs print
(``stream_start_ns`` to ``stream_end_ns``, and ``idle_start_ns`` to
``idle_end_ns``).

The activity comes from a gate-level simulation of the layout's netlist
with the testbench. The simulator's SAIF file always covers the whole run,
so each run is simulated twice, once stopped at the start of its window and
once at its end, and ``scripts/saif_window.py`` subtracts the first from the
second. The windows are first found in an RTL run of the testbench, which
must pass. The power is then reported from the layout with parasitics from
``CHECK_SPEF`` where it exists, else estimated from placement, and the check
fails when fewer than 95% of the pins get their activity from the
simulation.

SRAM power is reported beside the figure and left out of it. The check prints
each SRAM's Liberty power with the share of clk_dp cycles that clock it, and
writes the total of the block with the SRAMs at their Liberty power plus the
stated power of each macro type from ``signoff/piedmont.limits.toml``. It
fails when a macro of the layout has no stated power there. The SRAM figures
rest on the SRAMs' typical-only views, so they are estimates. On a placed
layout the clock nets are ideal, so the clock tree's own power is not counted
and the idle figure is low by that amount.

The workload's stream is not free of saturation. Its last quarter is random
full-scale samples, of which 167 saturate the level loop at the workload's
dwell of 3. ``make report-power-saturating`` reports, and does not judge,
full load on a stream that saturates nearly every sample, beside the
workload's figure from the same netlist. The testbench's workload run has no
such stream, so the window is taken from its ``levels`` run (``+test=levels
+seed=7``), which ends with a burst of 66,000 samples that step between full
scale and zero in every cycle at a dwell of 0. 65,999 of them saturate.
``tests/power/power_top.sv`` with ``+window=saturating`` opens a window of
6000 clk_dp cycles, as long as the workload's, 1000 cycles into the first
burst of valid samples that long, and prints its start and end as the
workload run prints its own. Note that the levels run sets every ``GAIN`` to
0 and no predistortion, so the two figures differ in more than the bank
gate's edges: the sequential and clock groups carry the cost of the
saturated samples, and the combinational group loses the lanes'
multiplications. The report fails when a run fails on the RTL or the
netlist, when the window is missing or broken, or when the run saturates no
sample. It writes ``power_saturating.txt`` in
``build/piedmont/checks/power_saturating``. Set ``BUILD`` to report the
layout of another build folder.

``make report-power-1228`` runs the power check with clk_dp at 1228.8 MHz,
release 2.0's clock, so that a layout of release 3.0 or 4.0 can be compared
with release 2.0's at the same clock. It passes ``--period-ns 0.8138`` to
``scripts/check_power.py``, which runs the testbench on the RTL and the
netlist at that period and has ``scripts/report_power.tcl`` define clk_dp at
813.8 ps before the power is reported. It reports full load and idle as
``check-power`` does and judges the idle share as well, so it fails when idle
is above 15% of full load at 1228.8 MHz, and wherever ``check-power`` would
fail. Its last line gives the period (``power: PASS idle ... at a clk_dp
period of 0.8138 ns``), and its work is in
``build/piedmont/checks/power_1228``. It has no bad input of its own, because
it reaches its verdict in the same code as ``check-power``, whose bad input
is given under Bad inputs. ``make signoff`` runs it after the sign-off
command.

``make check-power-goals`` (``scripts/check_power_goals.py``) judges the
figures that ``make check-power`` leaves in
``build/piedmont/checks/power/power.txt``: the full-load standard-cell power
against 37.97 mW, the specification's limit for the project's check
(Piedmont-RFPWM specification, Power), and the total with the SRAMs' Liberty
and stated power against 70.76 mW, release 3.0's total by the same check on
run 27's layout. It fails when the file or one of its figures is missing, or
when the figures come from a layout without extracted parasitics. ``make
check-power-goals-bad`` runs it on a copy of the figures with the total
raised to 80 mW, which must fail with its line. ``make check-own`` runs both.
The sign-off judges its own power goals on its own figures, and this check
judges the project's. Release 4.0's figures by both are given in the
integration notes (Piedmont-RFPWM integration notes, Power).

Bad inputs
----------

``make check-own-bad`` runs each check on a bad input and passes only when
every one fails with the expected line. The power case reuses the activity
of the last ``check-power``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected line
   * - utilization
     - ``tests/cases/cells_bad.def``, a layout without rows
     - ``utilization: FAIL no core rows``
   * - SLVT share
     - the same layout, three SLVT cells in four
     - ``slvt: FAIL 75.0% of standard cells are SLVT``
   * - scan shift
     - the netlist with chain 5 cut at its 200th flop
       (``tests/cases/scan_cut_chain.py``)
     - ``scan: chain 5 FAIL``
   * - four-state reset
     - the RTL without the reset of the AHB slave's state
       (``tests/cases/four_state_bad_rtl.py``)
     - ``four-state: ahb_hreadyout is ... X``
   * - power
     - the workload's activity taken for idle
     - ``power: FAIL idle ... is 100.0% of full load``


Worst paths and gate enables
----------------------------

``make report-paths`` writes ``build/piedmont/reports/paths.txt``, a plain
text report of the final layout that you can paste into a run record. It is
not one of the specification's targets, but the requirement that every clock
gate enable meets setup and hold in both modes and at both corners, with no
exception, is checked here. The report reads ``final.odb`` with the flow's
own extraction (``final.spef``) and the constraints of both modes, and times
each mode and corner in a session of its own with one corner's Liberty
loaded, as sign-off does. The derates and uncertainties are those of the
constraints. Shift mode is timed as the flow times it, with ``scan_mode``
left free and the functional input of each root clock mux disabled, because
the timer passes no clock edge through a gate whose test enable is held at 1.
A port that the mode's constraints hold by case analysis (``scan_mode``) is
not taken as a launch point of an enable, although it is left free. The
LUT bank gates' enables hold ``scan_mode`` in their cone, and the shift mode
holds it at 1, so it launches no path there. Their paths from the lanes'
registers are timed in both modes.

For each mode the report gives:

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - setup at SS, hold at FF
     - the ten worst endpoints: slack, the clock term, data delay from the
       launching clock pin, the part of it spent in nets (wire) and its
       share, the delay of the buffers and inverters that the layout stages
       added, and the distance from the launching to the capturing cell
   * - between units (functional mode only)
     - the worst setup path from one unit to another, for the ten worst
       pairs of units, with the same figures
   * - clock gate enables
     - every ICG cell's ``ENA`` pin: its clock, the worst setup and hold
       slack at SS and at FF, and the register that launches it

The clock term is the launching clock's arrival less the capturing clock's,
net of the common path's pessimism. It comes off setup slack and adds to hold
slack. Within one region it is a few ps. Between two regions it is larger,
because the regional trees part at the root, so only the trunk's pessimism
is removed. The wire column holds only the nets' own delay, and a wire's
capacitance shows in its driver's delay. A path between units is found among
the ten worst paths into each endpoint within 200 ps of the worst slack. A
unit is a top-level instance, with each lane's two counted apart
(``u_level``, ``g_lane[1].u_lane``, ``g_lane[1].u_edge`` and so on).

An enable is covered by an exception when a path into it from any launching
pin is a false path, a max or min delay, or is checked at another edge than
the next one for setup and the same one for hold. The report also counts the
exceptions of each mode as read, and refuses constraints that hold a
``-through`` exception, which this test cannot judge.

The report exits with 1 and ends with ``paths: FAIL`` when a session gives no
result, a section is empty, a loaded net has no parasitics, a gate enable has
no timed path, an exception covers one, or an enable misses setup or hold.
Note that the worst paths are reported, not judged. Sign-off extracts the
layout again with its own extraction, so its slack differs from the report's
path by path, and sign-off's figure counts. On release 4.0's final layout
every gate enable was timed with no exception and met (run 35). The least
slack was +62.9 ps of setup at SS, at lane 3's high bank gate, and +44.9 ps
of hold at FF, at the clk_obs gate in shift mode (run 32).

Set ``PATHS_STAGE`` to report another routed stage that has its SPEF. A
placed stage has no tree, so ``make report-paths PATHS_STAGE=detail_place
PATHS_MODES=func`` times the functional mode on the placement estimate with
the clock plan's latencies, as the placed stage report does. This is the way
to compare worst paths between two placements.

``make report-units`` gives the placed setup at SS by unit
(``scripts/report_units.tcl``). It times ``detail_place`` in functional mode
with the slow Liberty only and parasitics estimated from the placement. The
clocks are ideal at the clock plan's latencies (``flow/clock_plan.txt``),
each tap's input at its budget and every other clk_dp pin of a register or
SRAM at the leaf budget. Each clk_dp endpoint counts once, with its worst
path, under the unit that holds it. The units are those of the path report,
with ``ports`` for the output ports. The report,
``build/piedmont/reports/units.txt``, gives one row a unit, worst first:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - WNS
     - the unit's worst setup slack
   * - endpoints, failing
     - the unit's clk_dp endpoints, and those with negative slack
   * - TNS
     - the sum of the negative slacks
   * - below 5%
     - the endpoints below -33.9 ps, 5% of 678.1 ps
   * - worst start / end
     - the first and last pin of the worst path

Note that the 5% threshold is written into the script, and does not follow
another clk_dp period. Below the units, the
report gives the worst slack and both ends of the decision loop's paths into
``slot_term``, ``slot_sum_1``, ``level_now``, ``error_1`` and ``partial``, of
each LUT bank's read and bank gate enable, of the I/Q inputs and of the edge
frame outputs. A
named path that is not found is printed as ``no path found``. Nothing in the
report is judged. It fails when the clock plan gives more than one leaf
budget, when a lane lacks a LUT bank, or when the session stops on an error,
and then prints the end of ``build/piedmont/logs/report_units.log``. Unlike
the own checks, it builds the placement first where that is out of date. No
bad input is kept for it.

``make report-loop`` gives the same named paths on the routed layout
(``scripts/report_loop.tcl``). OpenSTA times the hand-off netlist with the SS
extraction of the last sign-off run (``build/signoff/piedmont``, or
``LOOP_RUN``), reading the functional constraints after it as the sign-off
does, and writes the worst setup slack into ``slot_term``, ``slot_sum_1``,
``level_now``, ``error_1`` and ``partial`` and at the I/Q inputs and the frame
outputs to ``build/piedmont/reports/loop.txt``. Nothing is judged. It fails
when a file is missing, a pattern matches no pin or a group has no path.

``make report-paths-bad`` runs the report in the functional mode against
``tests/cases/paths_exception.sdc``, which adds a two-cycle setup path to the
lane 1 gate's enable and a false hold path to the level gate's enable. The
report must exit non-zero and print every line of
``tests/cases/paths_exception.expect``.

Port slack in the two timers
----------------------------

The hand-off models follow the layout tool's timer, while chip integration
may time the hand-off netlist and SDC in OpenSTA, and the two take an output
delay's reference pin differently. ``make report-reference-pin`` measures the
difference. It times the functional netlist, SPEF and SDC in
``build/piedmont/handoff`` in a session of each timer at each corner
(``scripts/reference_pin_slack.tcl``), and takes the worst setup and hold
slack of every port that has a port delay in the SDC.
``scripts/compare_reference_pin.py`` then compares the timers port by port
and writes, for each port group, corner and check, the largest difference,
the stricter timer, both slacks and the port to
``build/piedmont/reports/reference_pin.txt``. The sessions' results and logs
are in ``build/piedmont/reference_pin``. The views are not prerequisites, so
you must build them with ``make handoff`` first.

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
   * - clk_dp outputs
     - ``dtc_*``
   * - clk_dp inputs
     - ``iq_*``
   * - AHB ports
     - ``ahb_*``, inputs and outputs
   * - observation ports
     - ``obs_*``

The differences are reported and not judged. Release 4.0's figures and the
margin that they call for are given in the hand-off views document
(Piedmont-RFPWM hand-off views, What is not checked). The report fails, and
writes no file, when a session gives no result, a line of a result can't be
read, a port is missing in one timer, is timed in one alone or has another
direction in the other, a port belongs to no group, or a group has no port
timed for a check at a corner. ``make signoff`` runs it once the views are
built.

``make report-reference-pin-bad`` runs the four sessions again and then the
comparison on three bad inputs. Each must fail, write no report and print
its lines of ``tests/cases/reference_pin_bad.expect``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Expected line
   * - the SDC without the frame's output delays, timed in OpenSTA at the
       slow corner
     - ``reference pin: FAIL dtc_level[0] missing in OpenSTA at slow`` and
       ``reference pin: FAIL clk_dp outputs setup at slow: no port timed``
   * - the layout tool's result at the fast corner left out
     - ``reference pin: FAIL no result from the layout tool at fast``
   * - the hold slack on the first line of that result replaced by ``n/a``
     - ``reference pin: FAIL unreadable line 1 in ...``

Pins and supply metal
---------------------

Release 6.0 has its own outline, so the tables of release 6.0 in
``tests/reference`` are the references:

* The pin table (``release_6.0_pins.txt``) is written by
  ``scripts/scale_pins.py`` from release 1.3's table, which releases 1.3 to
  5.0 keep. Each signal pin stays on its side, layer and depth and in its
  order, and moves with the outline's scale along its side onto the nearest
  track of its layer. The supply pins follow the grid's rule. The floorplan
  stage places every signal pin from this table, and at a scale of one the
  script gives release 1.3's table back unchanged.
* The SRAM places (``release_6.0_macros.txt``) are written by
  ``scripts/macro_places.py`` from release 6.0's floorplan stage, and the
  floorplan check holds each SRAM to its place (``macro_places``).
* The supply metal table (``release_6.0_supply.txt``) is written by
  ``scripts/compare_supply.py --table`` from release 6.0's grid stage (run
  43) and compared on every layer and via.

Release 1.3's and release 4.0's tables stay for the releases that used them.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails when
   * - ``check-grid``
     - ``scripts/compare_supply.py``
     - the grid stage's supply metal differs from release 6.0's on any
       layer or via of either net (count or shapes, by a digest of each
       layer's sorted shapes)
   * - ``check-supply-metal``
     - the same script
     - the final layout's supply metal differs from the table as
       ``check-grid`` compares it
   * - ``check-supply-metal-bad``
     - the same script
     - the comparison passes a copy of the final layout with one ``VDD`` M6
       strap moved by 48 nm, or does not name ``VDD M6`` in its report
   * - ``check-lef-pins``
     - ``scripts/compare_lef_pins.py``
     - the hand-off abstract differs from release 6.0's table in its size or
       in any pin (a missing, added or changed port or shape)
   * - ``check-lef-pins-bad``
     - the same script
     - the comparison passes a copy of the abstract with one ``VDD`` strap
       moved by 5 nm, or misses the line ``lef pins: FAIL VDD differs``
   * - ``ir-top-vias``
     - the sign-off's IR check with ``signoff/piedmont_grid_vias.toml``
     - the drop with each rail fed through one via on each M9 strap every
       21.6 um exceeds the limit of 2.5% per rail

``make signoff`` runs all but ``check-grid``, which CI runs on the grid
stage. Note that ``ir-top-vias`` does not judge the block's share of 1.25%
per rail. The integration notes give its figure against that share
(Piedmont-RFPWM integration notes, Supply). In run 44 the abstract's 298 pins
and size matched release 6.0's table, and the supply metal matched on all 40
layers and vias. ``make report-ir-layers`` and ``make ir-maps``
report, and do not judge, the drop of a sign-off run's IR files by layer and
as a picture per rail (``scripts/report_ir_layers.py``,
``scripts/ir_map.py``). Both fail on a missing or unreadable file.

``make report-power-breakdown`` reports, and does not judge, the power of
a sign-off run by class, region and threshold voltage, the endpoints' slack,
the own timing against the sign-off's endpoint by endpoint, and the bounds
of each recovery measure (``scripts/report_power_classes.tcl``,
``scripts/report_power_breakdown.py``). It fails on a missing file, a cell
without a power row, or a sign-off timing file without slack rows.

Gated clocks
------------

The regional gates of clk_dp, the clk_obs gate, the hclk store gate and the
LUT bank gates save power only, so no test at the ports can show a gate that
opens too often.
``make check-gating`` counts their edges instead. It builds the RTL of
``design.json`` in Verilator with the kit's ICG cell and the SRAM models, and
runs its own testbench (``tests/gating/gating_tb.sv``), which drives the
ports and counts the rising edges at the output of each gate. Registers
start random. The run takes about 15 seconds, most of it the build, prints
one line per gate and phase, and ends with ``gating: PASS`` or names each
gate whose count is wrong. Its logs are in ``build/piedmont/checks/gating``.

The bank gate also opens for each saturated sample (specification, Level
selector, Saturation count), which the ports do not show. The reference model
is therefore built beside the RTL and stepped with every sample that the
input register takes, and it takes every register write that ends with OKAY.
A sample that saturates in the model adds one edge to the bank's count of the
phase in which its count lands, 16 clk_dp edges after the input register
took it. The random samples of the transmit and capture phases saturate a few
in a hundred at a dwell of 3, and a burst can end with a saturated sample
whose edge lands in the next phase.

Each lane's two LUT bank gates pass an edge only when the lane reads or
writes that bank (Piedmont-RFPWM specification, Memories). A valid sample is
read at the 18th clk_dp edge after the input register takes it, one edge
after the lane's address stage, and in the bank of its level (levels 0 to 3
low, 4 to 7 high). The model's level of every valid sample therefore adds
one edge to each lane's gate of that bank, in the phase in which that edge
lands, and a LUT commit adds one to the bank that holds the word, at the
commit's second lane edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
   * - front, level, lane0 to lane3, capture
     - ``u_gate.u_gate_front`` and the others of ``gating_ctrl``
   * - bank
     - ``u_dp_regs.u_gate_bank``
   * - obs
     - ``u_obs_capture.u_gate_obs``
   * - store
     - ``u_ahb.u_gate_store``
   * - lut0low to lut3high
     - ``g_lane[k].u_lane.u_lut.u_gate_low`` and ``u_gate_high``

The phases follow one another after the first reset, which is not judged
because the enables start random. Each count is compared with the rule of the
specification (Clocks and clock gating, and Resets). Gates that the table
leaves out must pass no edge.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Expected edges
   * - idle
     - 1000 clk_dp cycles, transmitter off, bus idle
     - none
   * - registers
     - 14 writes to ``DWELL``, ``NCO_FCW``, ``NCO_RECIP``, ``GAIN[0..7]``
       and ``DPD_TAP[1..3]``, then 14 reads
     - bank 14, store 1 to 14
   * - lut
     - 8 LUT commits, ``LUT_LO`` then ``LUT_HI``, to words ``0x7D`` to
       ``0x7F`` and five words from ``0x80`` to ``0xFC``
     - lane0 to lane3 16 each, bank 8, store 1 to 16, each lane's low bank 3
       and high bank 5
   * - transmit
     - 300 samples with ``iq_tx_on`` high and 10% gaps in ``iq_valid``, a
       write refused while transmitting and a read
     - front, level, lane0 to lane3 300 each, store 0 to 1
   * - drain
     - 200 cycles from the edge that samples ``iq_tx_on`` low
     - front, level, lane0 to lane3 65 each
   * - saturating
     - ``DWELL`` set to 8, ``LEVEL_SAT`` cleared, 400 valid samples that
       step between full scale and zero every five samples, the drain, a
       ``LEVEL_SAT`` read and ``DWELL`` set back to 3
     - front, level, lane0 to lane3 465 each, bank 3, store 1 to 3
   * - capture
     - 600 samples with a valid one in every cycle, both captures armed after
       50, ``obs_valid`` high in every clk_obs cycle
     - front, level, lane0 to lane3 665 each, capture 257, obs 257 to 258,
       store 0 to 1
   * - armed
     - both captures armed with no sample to take, 640 clk_dp cycles
     - capture and obs every edge of their clock from at most four edges
       after the arm's transfer, store 0 to 1
   * - bus reset
     - ``hresetn`` low for 16 hclk cycles, both captures armed
     - store 18, capture 4, obs 4
   * - dp reset
     - ``rst_dp_n`` low for 16 clk_dp cycles
     - front, level, lane0 to lane3, capture and bank 18 each
   * - obs reset
     - ``rst_obs_n`` low for 16 clk_obs cycles
     - obs 18
   * - idle again
     - 1000 clk_dp cycles
     - none
   * - scan
     - ``scan_mode`` high with ``scan_en`` low, 100 scan_clk cycles, counted
       from the fourth scan_clk edge after the switch
     - every gate 100

The bank's counts in the table leave out the saturated samples, and the LUT
bank gates' counts leave out the reads of valid samples, which every phase
adds. In the saturating phase, ``LEVEL_SAT`` must read the model's
count, which must equal the saturated samples since the clear and must not
be 0. The check prints this read-back beside the counts and fails when it is
wrong.

The enables are registered, so a gate passes one edge for each cycle in which
its condition holds, one edge later. A write and a LUT commit each take one
edge of the bank gate. A commit takes two edges of every lane gate: the lanes
register the write request at the first and write the bank at the second. At the start of a burst the transmit gates take
``iq_tx_on`` from the port and pass the edge at which the CORDIC takes the
first sample, so 300 samples give 300
edges up to the edge that samples ``iq_tx_on`` low. The 64 drain cycles then
reach the gates through the enable register, which gives 65 edges after that
edge. The transmit capture passes one edge for the arm's arrival and one for
each of its 256 samples. The observation capture may pass one more, because
its input register marks a sample valid only at an edge that the gate passed.
A reset is asserted in its domain at the second edge after its port falls and
released at the fourth edge after it rises, so a port held low for 16 edges
gives 18 gate edges. The LUT bank gates pass none in a clk_dp reset. Their
enable is the bank's chip enable, which the specification's Memories section
raises only for an access, so they do not take part in the rule of Resets that
opens every gate of a domain in reset. For the same reason ``hresetn`` stops each running
capture at the third edge of its clock, and its gate passes 4 edges.

A count is given as a range only where the specification leaves a latency
open. The store gate opens only for a write, which bounds its count by the
number of writes. An arm crosses into the capture's clock through a
synchronizer, which may delay the opening by up to four edges.

In scan mode every gate's test enable is high, so every gate must pass every
scan_clk edge. The scan shift simulation cannot show this for the LUT bank
gates, because they clock only the SRAMs, which are in no chain.

On release 4.0's RTL ``make check-gating`` met all 234 counts of the 18
gates and the ``LEVEL_SAT`` read-back in 7 seconds, with 16 edges at each lane
gate in the lut phase. The seed-1 run saturated 30 samples in the transmit
phase, 179 of 400 in the saturating phase and 62 in the capture phase. The
valid samples of the transmit phase read the low bank 78 times and the high
bank 182 times, those of the saturating phase 160 and 240 times, and those of
the capture phase 136 and 464 times. On release 1.3's RTL the check met all
120 counts of its 10 gates in 10 seconds, with the same saturated samples.
No run record holds these results. CI passed the check and its failing case
on commit 611d1da before run 35.

``make check-gating-bad`` applies each gate patch in ``tests/faults`` to a
copy of the project in ``build/piedmont/checks/gating_bad``, runs the check
there, and passes only when the check fails and names the patch's gate and
no other. On release 4.0's RTL each of the eleven failed at its own gates,
in 67 seconds for all eleven. On release 1.3's RTL each of the first five
failed at its own gate, in 45 seconds for all five.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Expected line
   * - ``lane1_gate_test_enable.patch``
     - test enable of lane 1's gate tied high
     - ``gating: lane1 is wrong in 12 of 13 phases``
   * - ``capture_gate_enable.patch``
     - capture enable stuck at 1
     - ``gating: capture is wrong in 12 of 13 phases``
   * - ``front_gate_enable.patch``
     - ``iq_tx_on`` stuck at 1 in the front enable
     - ``gating: front is wrong in 12 of 13 phases``
   * - ``bank_gate_enable.patch``
     - bank enable stuck at 1
     - ``gating: bank is wrong in 12 of 13 phases``
   * - ``bank_gate_saturated.patch``
     - ``saturated`` left out of the bank enable
     - ``gating: bank is wrong in 3 of 13 phases``, and ``LEVEL_SAT`` reads 0
   * - ``lut_bank_gate_enable.patch``
     - low bank gate's enable stuck at 1
     - ``gating: lut0low is wrong in 6 of 13 phases``, and the same for
       lut1low to lut3low
   * - ``lut_high_enable_address.patch``
     - high bank's chip enable without the access enable
     - ``gating: lut0high is wrong in 3 of 13 phases``, and the same for
       lut1high to lut3high
   * - ``lut_bank_test_enable_high.patch``
     - bank gates' test enable tied high in ``slot_lane``
     - ``gating: lut0low is wrong in 6 of 13 phases``, and the same for
       every LUT bank gate
   * - ``lut_bank_test_enable_low.patch``
     - bank gates' test enable tied low in ``slot_lane``
     - ``gating: lut0low is wrong in 1 of 13 phases`` (scan), and the same
       for every LUT bank gate
   * - ``lane_gate_one_commit_edge.patch``
     - ``lut_open_1`` left out of the lane gate enables
     - ``gating: lane0 is wrong in 1 of 13 phases`` and ``gating: lut0high
       is wrong in 2 of 13 phases``, and the same for lanes 1 to 3
   * - ``lane_gate_commit_held.patch``
     - ``lut_open_1`` stuck at 1
     - ``gating: lane0 is wrong in 12 of 13 phases``, and the same for lanes
       1 to 3

A LUT bank gate held open passes every edge of its lane's gate, which runs in
six phases: lut, transmit, drain, saturating, capture and dp reset. A high
bank enabled without an access opens for the invalid samples of a burst whose
level is 4 or above, which the transmit, drain and capture phases contain.
A lane gate that passes one edge for a commit leaves the lanes' registered
request of the last commit set until the lane's next edge, so that commit's
high bank write moves from the lut phase to the first edge of the transmit
phase. The check runs at ``DPD_DEPTH`` 3, in functional mode and with
``scan_en`` low in scan mode. It does not cover scan shift or a synthesized
netlist.

Release 6.1's ECO
-----------------

``make signoff`` runs every check of this page on the bus reset ECO's build
folder, ``build/piedmont_bus_reset``, with the ECO's functional constraints
and, for the four-state run, the patched RTL copy. The ECO's own targets:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Failing case
   * - ``make eco-bench``
     - ``signoff run --only lock,design,bench,mutants,coverage`` on the
       patched copy with the locked testbench
     - the sign-off's own
   * - ``make check-bus-reset``
     - the bus response check (Bus response in reset) on the patched copy
     - ``make check-bus-reset-bad``, the same check on release 6.0's RTL
   * - ``make eco-equivalence``
     - proves the ECO's final netlist equal to the patched RTL, with the
       stages of a synthesis of the patched copy as hints; only a proof
       passes
     - ``make eco-equivalence-bad``, the same proof against release 6.0's
       RTL, which must end with a difference (it names the ECO's two output
       gates, run 47's layout)

With release 6.0's synthesis stages as hints the proof gave no verdict in 30
minutes, and with the patched copy's it ends in about a minute (run 47).

Bus reset across register writes
--------------------------------

``hresetn`` asserted while a clk_dp register write is in its handshake can
meet the request in clk_dp and drop it, so the write may or may not be
performed (Piedmont-RFPWM interface, Address map). ``make check-reset-write``
asserts ``hresetn`` in every clk_dp cycle of a write and checks that the
outcome is one of the two. It builds the RTL of ``design.json`` as the
gated-clock check does and runs its own testbench
(``tests/reset_write/reset_write_tb.sv``). Registers start random. The run
takes about 5 seconds and its logs are in ``build/piedmont/checks/reset_write``.

The testbench first times an undisturbed ``NCO_FCW`` write from its address
phase to the edge that ends it, in clk_dp edges, and sweeps an offset from 0
to one edge past that. For each offset it starts a write, asserts ``hresetn``
at the falling clk_dp edge after that many rising edges, holds it for 16
hclk cycles, and reads the register and ``DWELL`` back once the slave takes
transfers again. The master drops the transfer at the first hclk cycle with
``hresetn`` low, as a master in reset does, and drives other data on
``HWDATA`` from then on. The sweep is made for two registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Write
     - Before the write
     - Allowed after ``hresetn``
   * - ``NCO_FCW``
     - the old value with every bit inverted
     - the value of the previous offset
     - the old or the new value
   * - ``LEVEL_SAT``
     - ``0xFFFFFFFF``, which clears the count
     - the count of a saturating burst, never 0
     - the count or 0

An offset fails when the register holds any other value, when the transfer
ended with OKAY and the write was not performed or with ERROR and it was,
when the transfer never ends, when ``DWELL`` changed, when the slave does not
show HREADYOUT high with OKAY eight hclk cycles after ``hresetn`` rises, or
when a bus output is unknown at an hclk edge. Each offset prints whether the
request had left hclk when ``hresetn`` fell, how the transfer ended and
whether the write was performed. The run ends with ``reset_write: PASS`` and
the number of offsets of each outcome.

The offsets below are those of release 1.3's RTL, where an undisturbed write
ends 18 clk_dp edges after its address phase and all 40 offsets passed. No
run record holds them, and the sweep of release 4.0's RTL was not recorded
offset by offset. CI passed the check and its failing case on commit 611d1da
before run 35.

.. list-table::
   :header-rows: 1

   * - Offsets
     - Request
     - Transfer
     - Write
   * - 0 to 2
     - still in hclk
     - dropped
     - not performed
   * - 3
     - left hclk (``NCO_FCW``), still in hclk (``LEVEL_SAT``)
     - dropped
     - not performed
   * - 4 to 17 (``NCO_FCW``), 4 to 15 (``LEVEL_SAT``)
     - left hclk
     - dropped
     - performed
   * - 18 and 19 (``NCO_FCW``), 16 to 19 (``LEVEL_SAT``)
     - left hclk
     - OKAY
     - performed

Offset 3 of the ``NCO_FCW`` sweep is the case of the interface: the request
had left hclk, and clk_dp dropped it when its copy of the reset arrived.

``make check-reset-write-bad`` applies ``tests/faults/fcw_bus_reset.patch``,
which clears the upper half of the data of an ``NCO_FCW`` write that meets
``hresetn`` in clk_dp, to a copy of the project in
``build/piedmont/checks/reset_write_bad``, and runs the check there. It
passes only when the check fails at corrupt ``NCO_FCW`` writes and at no
other offset. On release 1.3's RTL the check failed at one offset:

``reset_write: NCO_FCW offset 4 FAIL, request sent, transfer dropped, write corrupt 0x0000ffff``

The patch is also one of the sign-off's faults. The check runs at
``DPD_DEPTH`` 3 in functional mode on the RTL only, and each offset meets
the clocks at one phase, which moves from offset to offset because hclk and
clk_dp are not related.

Bus response in reset
---------------------

AHB-Lite requires a slave to hold HREADYOUT high while HRESETn is low
(AMBA 3 AHB-Lite protocol specification, Reset). Release 6.0's slave takes
its response from its transfer state, which the synchronized ``hresetn``
clears only at the third or fourth hclk edge after the fall, so a transfer in
its wait states keeps ``ahb_hreadyout`` low and can show ``ahb_hresp`` high
for up to three edges of the reset. Release 6.1 drives both outputs from
``hresetn`` itself (Piedmont-RFPWM interface, AHB-Lite slave).
``make check-bus-reset`` builds release 6.1's RTL, which ``make eco-src``
patches into ``build/piedmont_bus_reset/src/rtl``, with the kit's cells, the
SRAM models, the testbench harness and its own top
(``tests/bus_reset/bus_reset_tb.sv``). Registers start random, and the run
is repeated for four seeds, each a different start state. The build takes
about 10 seconds and each run well under one. Logs are in
``build/piedmont/checks/bus_reset``.

The top judges ``ahb_hreadyout`` and ``ahb_hresp`` 1 ps before every rising
hclk edge at which ``hresetn`` is low. Its master drives IDLE, and
``0xDEADBEEF`` on ``ahb_hwdata``, from the fall of ``hresetn``, as a master in
reset does. Every reset is held for its minimum length (Piedmont-RFPWM
specification, Resets), and ``hresetn`` is the only reset after power-up.

.. list-table::
   :header-rows: 1

   * - Case
     - ``hresetn``
     - After the release
   * - power-up
     - low with ``rst_dp_n`` and ``rst_obs_n`` from 1 ps after time 0, ahead
       of the first edge of every clock
     - an ``ID`` read must return ``0x50494544``
   * - ``NCO_FCW`` write of ``0xAAAA5555`` over ``0x12345678``
     - falls 0.2 ns after the address phase's edge or one of the edges
       after it, up to one edge past the end of the undisturbed transfer
     - the register must hold the old or the new value
   * - ``NCO_RECIP`` read
     - as above
     - the register must read 1438, as written before
   * - ``GAIN[3]`` write of ``0x3A00`` over ``0x4000``
     - as above
     - the register must hold the old or the new value
   * - ``OBS_CAPTURE[3]`` read
     - as above, so that one case meets the read's wait state
     - the entry must read as it did before the sweep

In every case an access on the first hclk edge after the release must end
with ERROR (Piedmont-RFPWM interface, Concurrent requests), and the read-back
follows four edges after that response. A case also fails when its transfer
was not taken or never ended, when a write is not performed after OKAY, and
when ``hresetn`` was not low at exactly 16 edges. ``ahb_hrdata`` is not
judged while ``hresetn`` is low, because a cut read can still load its data
before the slave's reset acts. Each case prints one line, with the first
wrong edge's time and values when it fails. A seed passes when its run ends
with ``BUS_RESET PASS`` and its case lines add up to its summary line. The
check ends with ``bus_reset: PASS`` and the number of cases.

On release 6.1's RTL the undisturbed transfers took 5 wait states
(``NCO_FCW``), 4 (``NCO_RECIP`` and ``GAIN``) and 1 (capture), so each seed
judged 23 cases and 368 edges with ``hresetn`` low. All 92 cases passed, and
11 of the 13 cut writes of each seed were performed.

``make check-bus-reset-bad`` runs the same check on release 6.0's RTL in
``rtl/``, in ``build/piedmont/checks/bus_reset_bad``. It passes only when
every seed fails, every failing case by its response alone, and at least one
case shows ``ahb_hreadyout`` 0. Release 6.0 failed at 55 of the 92 cases:
the power-up case of three seeds, whose start states were not ready, and in
every seed the 13 cases whose fall came before the transfer's last cycle,
for example

``bus_reset: NCO_FCW write edge 0 FAIL, HREADYOUT 0 HRESP 0 at the edge at 199.650 ns, 3 of 16 edges with hresetn low wrong (HREADYOUT 0 at 3, HRESP 1 at 0)``

``bus_reset: power-up FAIL, HREADYOUT 0 HRESP 1 at the edge at 2.150 ns, 3 of 16 edges with hresetn low wrong (HREADYOUT 0 at 2, HRESP 1 at 3)``

The check runs on the RTL only, in functional mode at ``DPD_DEPTH`` 3.
``hresetn`` falls at one point of the hclk cycle, while the phase of clk_dp
moves from case to case. LUT commits and ``CAPTURE_ARM`` writes are not cut.

Banked LUT wrapper
------------------

Each lane's LUT is two banks of 128 words, each behind its own clock gate,
with a select register and a read mux (Piedmont-RFPWM specification,
Memories). The lane's word register samples the mux at the
edge after every read, so the ports cannot show whether the mux still names
the bank of the last access after a cycle without one. ``make check-lut-ram``
therefore tests the wrapper ``rtl/lut_ram.sv`` alone. It builds the wrapper
with the kit's ICG cell and both macro models, and drives it and release
3.0's macro (``models/fakeram_256x64.sv``) with the same stream
(``tests/lut_ram/lut_ram_tb.sv``). Registers and arrays start random. Its
logs are in ``build/piedmont/checks/lut_ram``.

The stream has 40,000 cycles. The first 256 write every word, and the rest
are random segments of 16 to 165 cycles, each of one kind:

.. list-table::
   :header-rows: 1

   * - Segment
     - Cycles
   * - mixed
     - 30% idle, 40% reads and 30% writes, at any address
   * - alternate
     - an access in every cycle, to the other bank each time, a quarter of
       them writes
   * - one bank
     - 70% accesses to one bank, the rest idle
   * - sparse
     - 15% accesses
   * - write then read
     - a write, then a read of the same word or of its twin in the other bank
   * - scan
     - ``scan_mode`` high and the access enable low, as the lane holds it

In every idle cycle the address, write enable and write data take random
values, as the lane's address stage does. At each rising edge the check
compares ``rd_out`` with the macro's read data wherever the macro's data are
defined, that is after it has read a word that was written. It also counts
the edges of each bank gate (``u_gate_low`` and ``u_gate_high``). Outside
scan mode a gate must pass an edge exactly when the cycle accesses its bank,
and in scan mode it must pass every edge. The check fails as well when the
stream lacks one of its cases: at least 50 reads and 50 writes of each bank,
bank changes between back-to-back accesses and across idle cycles, idle
cycles that address the other bank, reads right after a write of the same
word and scan-mode cycles, and at least 10 first accesses after scan mode.

.. list-table::
   :header-rows: 1

   * - Result
     - Fails when
   * - ``rd_out``
     - a compared word differs from the macro's
   * - ``low bank``, ``high bank``
     - the gate passes an edge without an access to its bank or misses one,
       or its edges do not add up to the bank's accesses
   * - ``low bank in scan mode``, ``high bank in scan mode``
     - the gate passes fewer edges than there are scan-mode cycles

On release 4.0's wrapper, with seed 1, the check compared 39,719 words in
5 seconds. The stream held 14,652 reads and 8,657 writes,
12,108 bank changes between back-to-back accesses and 1,091 across idle
cycles, 4,208 idle cycles addressing the other bank and 8,227 scan-mode
cycles. The gates passed 11,778 edges to the low bank and 11,531 to the high
bank, one for each access, and every edge in scan mode. No run record holds
these results. CI passed the check and its failing case on commit 611d1da
before run 35.

``make check-lut-ram-bad`` applies four patches from ``tests/faults``, each
to a copy of the project in ``build/piedmont/checks/lut_ram_bad``, and passes
only when the check fails at the patch's results and passes the others. On
release 4.0's RTL all four failed as expected, in 18 seconds:

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Failing lines
   * - ``lut_select_every_edge.patch``
     - the select register loads at every edge
     - ``lut_ram: rd_out FAIL 39719 cycles compared, 8311 wrong``
   * - ``lut_mux_live_address.patch``
     - the read mux takes the bank from ``addr_in``
     - ``lut_ram: rd_out FAIL 39719 cycles compared, 8311 wrong``
   * - ``lut_bank_gate_enable.patch``
     - the low bank gate's enable stuck at 1
     - ``lut_ram: low bank FAIL 31773 edges for 11778 accesses, 19995 cycles
       with an edge and no access, 0 accesses without an edge``
   * - ``lut_high_enable_address.patch``
     - the high bank's chip enable without the access enable
     - ``lut_ram: rd_out FAIL 39719 cycles compared, 11889 wrong`` and
       ``lut_ram: high bank FAIL 15738 edges for 11531 accesses, 4207 cycles
       with an edge and no access, 0 accesses without an edge``

The last patch also fails ``rd_out``, because the stream drives the write
enable in idle cycles, which a bank must ignore without its chip enable. The
lane never does so, and at the ports that fault shows only as edges.

Banked LUTs at the ports
------------------------

``make check-lut-banks`` runs the RTL of ``design.json`` in the testbench's
harness (``piedmont_pins`` and ``piedmont_harness``) under its own testbench
(``tests/lut_banks/lut_banks_tb.sv``). As the testbench does, it presents a
sample at every falling edge of clk_dp, steps the reference model with it,
and compares the whole frame with the model's in every cycle. clk_dp runs at
678.1 ps with a 3.5 GHz carrier (``NCO_FCW`` ``0x97E8E38E``, ``NCO_RECIP``
``0x06BE``). Registers and arrays start random, and the logs are in
``build/piedmont/checks/lut_banks``.

The LUT is loaded from two random tables whose words differ in all four
fields from their twin in the other bank (word ``m`` and ``m ^ 0x80``), so
that a bank swap, a wrong select or a stale mux changes the frame. Widths lie
from 1024 to 31023 and AM-PM phases anywhere, with width slopes within 600
and AM-PM slopes within 3000 either way. The runs follow one another:

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - table A
     - 256 commits, words 0 to 255, ``DWELL`` 0
   * - ramp
     - envelope from 200 to 131,000 and back in steps of 200, which must read
       every one of the 256 words (from the model's level and residuals)
   * - crossing
     - at ``DWELL`` 0 and 1, 400 samples at envelopes 59,000 and 72,000 in
       turn, 400 within 12,000 of 65,536 at random, and 400 at 60,000 and
       71,000 in turn with one sample in eight invalid. Each run must cross
       from level 3 to 4 and from 4 to 3 on consecutive samples at least 200
       times each
   * - table B
     - words ``0x60`` to ``0x9F`` (levels 3 and 4) rewritten, a low-bank and
       a high-bank word in turn, then a crossing run at ``DWELL`` 0 and a
       ramp
   * - hresetn
     - ``hresetn`` for 16 hclk cycles, ``LUT_LO`` of word ``0x4B`` in the
       first transfer that the slave takes (its address phase at the fifth
       hclk edge after the release) and ``LUT_HI`` in the next, both OKAY.
       The same for word ``0xB4``, then a ramp
   * - rst_dp_n
     - ``LUT_LO`` staged, ``rst_dp_n`` for 16 clk_dp cycles, and ``LUT_HI``
       at the first hclk edge after the release. This is repeated with the
       next word at the second edge, the third and so on, until a commit
       ends OKAY. The words start at ``0x20`` and at ``0xC0``. The registers
       are then written again, and a ramp follows
   * - rst_dp_n sweep
     - a new value for one word, ``LUT_LO`` and then ``LUT_HI`` with
       ``rst_dp_n`` asserted at the falling clk_dp edge that follows a given
       number of rising edges after the ``LUT_HI`` address phase, and held
       for 16 cycles. The number runs from 0 to two cycles past the end of
       the longest undisturbed commit, one word for each, ``0x30 + n`` and
       ``0xB0 + n`` in turn
   * - iq_tx_on sweep
     - the registers written again, then over the same offsets a new value
       for the word that a burst reads first, with the burst's first sample
       (``iq_tx_on`` and ``iq_valid`` high) at the falling clk_dp edge after
       that many rising edges. The bursts hold 30 samples at an envelope of
       40,000 or 100,000 in turn, which read words ``0x4E`` and ``0xC3``
       first. A ramp follows

The frames show every word that a commit wrote and that a refused commit
left alone. Each commit is also counted at the bank gates of all four lanes:
the gate of the word's bank must pass exactly one edge and the other gate
none, and a refused commit must clock neither. The first hclk edge after
``rst_dp_n`` must refuse the commit, so that the sweep does find the first
edge allowed.

The testbench also notes, by clk_dp cycle, every edge of each lane's clock
and every write at each bank's pins. Each commit of the two tables must pass
exactly two edges of every lane's clock, and every lane must write the word,
once and in its own bank, at the second edge (Piedmont-RFPWM specification,
Memories). The word is then read from the bank's array in every lane.

After each offset of the ``rst_dp_n`` sweep, the word must hold its old or
its new value, the same in all four lanes, and no other word of any lane may
change. Each lane may write that word once, and only when it ends new, so a
write after the reset fails. Where the lanes register the request while
``rst`` is asserted (``lut_write`` and ``rst`` both high at a lane edge), the
word must stay old, because ``rst`` clears the lanes' registered request. The
block's ports allow either outcome there, so this rule is taken at the lane's
inputs. The model takes the word that resulted, and the ramp checks it in the
frames.

The model reads the LUT when it steps a sample, 18 cycles before the lanes
do. In the ``iq_tx_on`` sweep the testbench therefore writes the commit into
the model at the falling edge before the register bank takes it, which it
reads from the bank's request, kind and refusal, so that the sample taken at
that edge already sees the new word. The transfer must end OKAY exactly when
the register bank took the commit. The word must then be new in every lane,
written once by each lane in one cycle, and otherwise old with no write. The
burst's frames must match the model, and the write must come before the
burst's first LUT read. For each written commit the check prints the cycles
from the write to the edge from which the burst's first valid sample is at
the lanes' inputs (edge t + 13 of the specification's latency table) and to
its LUT read (edge t + 18).

.. list-table::
   :header-rows: 1

   * - Result
     - Fails when
   * - ``frames``
     - a frame differs from the model's
   * - ``commits``
     - a commit clocks the other bank, or not its own bank exactly once
   * - ``writes after reset``
     - a write after a reset ends with ERROR where OKAY is expected, or
       clocks a bank that it must not
   * - ``commit edges``
     - a commit passes other than two edges of a lane's clock, or a lane
       writes anything but the word, once, at the second
   * - ``rst_dp_n sweep``
     - an offset leaves the word other than old or new, or unlike in the
       four lanes, changes another word, writes more than once or writes a
       word that stays old, or writes a request that the lanes took in reset
   * - ``iq_tx_on sweep``
     - an offset ends OKAY without the word written once in every lane, or
       ERROR with a write, shows a wrong frame, or reads the word in the
       cycle of the write or before it

On release 4.0's RTL, with seed 1, the check compared 30,269 frames, 10,733
of them with edges, in 8 seconds, and every one of the 320 commits was
written at its second lane edge. The longest undisturbed commit took 23
clk_dp cycles from its address phase, so each sweep ran 25 offsets:

.. list-table::
   :header-rows: 1

   * - Offsets
     - ``rst_dp_n`` sweep
     - ``iq_tx_on`` sweep
   * - 0 to 5
     - ERROR, no request at the lanes, word old
     - ERROR, word old
   * - 6
     - ERROR, request taken by the lanes in reset, word old
     - OKAY, word new, burst at the lanes 10 cycles after the write
   * - 7
     - ERROR, word new
     - OKAY, word new, 11 cycles
   * - 8 to 15
     - ERROR, word new
     - OKAY, word new, 12 to 19 cycles
   * - 16 to 24
     - OKAY, word new
     - OKAY, word new, 21 to 28 cycles

At offset 6 of the ``iq_tx_on`` sweep the burst's first valid sample reached
the lanes 10 cycles after the write, the least of the sweep, and was read 15
cycles after it. Offsets 7 to 15 of the ``rst_dp_n`` sweep end with ERROR
although the word was written, which the interface allows (Piedmont-RFPWM
interface, Concurrent requests), so firmware rewrites every word whose commit
``rst_dp_n`` may have cut.

Before the lanes registered the LUT write, the same check with seed 1
compared 22,392 frames, 8,673 of them with edges, in 10 seconds. Its
crossing runs made 455 and 459 crossings at ``DWELL`` 0, 449 and 449 at
``DWELL`` 1, and 439 and 438 after table B, and after ``rst_dp_n`` the first
commit taken had its address phase at the fifth hclk edge after the release,
for both banks. No run record holds the results of this section. CI passed
the check and its failing case on commit 611d1da before run 35.

``make check-lut-banks-bad`` applies six patches in the same way, in
``build/piedmont/checks/lut_banks_bad``. On release 4.0's RTL all six failed
as expected, in 53 seconds. Each must fail the results below and pass the
others:

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Failing results
   * - ``lut_mux_live_address.patch``
     - the read mux takes the bank from the live address
     - frames (2,903 wrong) and iq_tx_on sweep (12 offsets, each with a
       wrong frame of the high bank's burst)
   * - ``lut_bank_gate_enable.patch``
     - the low bank gate's enable stuck at 1
     - commits (320 with edges outside the word's bank, since both lane
       edges of a commit now reach the low bank) and writes after reset
   * - ``lane_gate_one_commit_edge.patch``
     - ``lut_open_1`` left out of the lane gate enables
     - frames (9,949 wrong), commits, writes after reset, commit edges (all
       320) and iq_tx_on sweep (3 offsets)
   * - ``lut_write_unregistered.patch``
     - the bank access on the register bank's ``lut_write`` and ``lut_addr``
     - commit edges (all 320 written at the first lane edge) and rst_dp_n
       sweep (offset 6, a request taken in reset and written)
   * - ``lut_write_enable_early.patch``
     - the write enable on the register bank's ``lut_write``
     - frames, commit edges, rst_dp_n sweep and iq_tx_on sweep, with a
       stimulus error because no offset wrote its word
   * - ``write_request_no_reset.patch``
     - the lanes' registered request not cleared by ``rst``
     - rst_dp_n sweep (offset 6)

The last four patches and ``lane_gate_commit_held.patch`` are sign-off faults
too, the two lane gate patches with the gated-clock check as their command.
The sign-off's faults check passed all 16 faults, these five among them, in
runs 32, 34 and 35.

A bank access on the register bank's request writes the same word as the
lanes' own copies would, one edge earlier, so its frames are right and only
the commit edges and the reset rule show it. A request that ``rst`` does not
clear shows at no port, because the interface lets a commit cut by
``rst_dp_n`` end old or new. Only the rule at the lanes' inputs catches it.

A select register that loads at every edge (``lut_select_every_edge.patch``)
passes this check, as it must, because the word register samples the mux at
the edge after each read, when the select names the bank just read. Only
``check-lut-ram`` shows it.

Before the lanes registered the LUT write, the failing case held the first
two patches, which failed in 15 seconds. The live-address mux put 2,886 of
22,392 frames wrong (975, 965 and 937 of them in the three crossing runs,
2 or 3 in each of the four ramps), and the low bank gate held open clocked
the other bank in 160 of 320 commits and left 3 of 4 writes after reset
wrong.

Commit met by a rising iq_tx_on
-------------------------------

The interface (Concurrent requests) gives the burst's first valid sample at
the lanes at least 13 cycles after a commit is judged, and 10 cycles after
its bank write, where ``iq_tx_on`` rises while the commit is in its
handshake. ``make check-lut-tx-on`` runs the banked LUT check in
``build/piedmont/checks/lut_tx_on`` and holds the least margin of its
``iq_tx_on`` sweep to the 10 cycles.

The register bank takes a commit at edge ``J`` when ``iq_tx_on`` was low at
the input register before it, and that input register may take the burst's
first valid sample at the same edge. The lanes register the request at
``J + 2`` and write at ``J + 3``, and the latency table puts the sample at the
lanes' inputs from ``J + 13``, which is 10 cycles after the write (11 in
release 3.0, whose lanes wrote at ``J + 2``). The lanes read the sample's word
at ``J + 18``, 15 cycles after the write.

The check has no failing case of its own. Its only failure was on the
interface's first text for release 4.0, which gave 12 cycles after the
write, counted from the judging edge instead of the write:

``lut_tx_on: FAIL the first valid sample reached the lanes 10 cycles after the
write, at least 12 expected (19 written commits, first read 15 cycles after
the write)``

Commit e254972 corrected the interface, which now gives both counts, and the
check holds the design to the corrected figure.

Mutants that the ports cannot show
----------------------------------

The mutant analysis of runs 04 and 05 left four survivors that this section
accounts for, and the testbench of the release leaves a fifth (108). Three
hold a clock gate open and are caught by the gated-clock check, as its
patches plant them. The other two cannot be shown by any sequence of legal
bus transfers. The lines named below are those of the RTL of runs 04 and
05. In release 4.0's RTL the enables of mutants 93 and 94 lie at lines 68
and 61 of ``rtl/gating_ctrl.sv``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the extra edges load
     - Caught by
   * - 14
     - ``rtl/clock_gate.sv:10``, SE of ``u_gate.u_gate_lane1.u_cell``
       stuck at 1
     - lane 1's slot lane, edge slice and LUT SRAM clock, while every
       transmit gate is closed
     - ``check-gating``, lane1
   * - 93
     - ``rtl/gating_ctrl.sv:64``, ``capture_busy | rst`` stuck at 1
     - the transmit capture's staging registers and SRAM write clock, while
       no capture runs
     - ``check-gating``, capture
   * - 94
     - ``rtl/gating_ctrl.sv:58``, ``iq_tx_on`` stuck at 1 in the front
       enable
     - the CORDIC, while the transmitter is off and drained
     - ``check-gating``, front
   * - 24
     - ``rtl/dp_register_bank.sv:104``, ``req_addr[4]`` stuck at 1 in the
       decode of ``DPD_TAP[3]``
     - no clock change
     - no test
   * - 108
     - ``rtl/ahb_slave.sv:321``, ``state == STATE_DP_DATA`` stuck at 1 in
       the load of ``req_wdata``
     - ``ahb_hwdata`` into ``req_wdata`` at every edge of the store gate
     - no test

The arguments below hold from the first clk_dp reset on, in functional mode.
Scan mode opens every gate in the design and in the mutants alike, and
``scan_mode`` is static. An *extra edge* is an edge that a mutant's gate
passes and the design's gate blocks.

Every enable is a flop on the ungated trunk. No trunk register reads a
register behind the front or a lane gate, and the hclk side reads the
transmit capture only through its SRAM's read port. The trunk (input
register, gating controller, register bank's request logic, capture control
and the hclk side) is therefore the same in the design and in mutants 14 and
94 at every edge, and in mutant 93 as long as the capture memory is, which is
shown below. A mutant differs only in the registers behind its gate.

Mutants 14 and 94 rest on one property of the datapath: the data of a sample
whose valid flag is 0 reach no output and no other sample. The level
selector takes level 0 as the candidate for such a sample and keeps its error
terms, and gives the next sample its own envelope as ``env_prev``.
``phase_align`` does the same with the phase, and the NCO reads only the
first flag. A lane exports ``width_out`` = 0 for an invalid slot
(``valid_pipe[7]``), which is all that any lane's predistortion history
receives from it, and enables its LUT only for a LUT write or a valid slot
(``valid_pipe[4]``). An edge slice sets ``high_2``, and so ``h_early`` and
``h_late``, only for a valid slot, and its frame register loads zero flags
and codes when ``valid_pipe[4]`` is 0. The data of a valid sample pass only
edges at which both gates are open, because the transmit gates open at the
edge after the input register takes a sample with ``iq_tx_on`` high and stay
open through the drain, and every stage is loaded from the stage before it.

An extra edge of the front or a lane gate follows a cycle with ``iq_tx_on``
low, no transmission, no drain, no LUT commit and no reset. The last sample
taken with ``iq_tx_on`` high reached the frame 30 edges after the input
register, within the 64-cycle drain, so at that edge every valid and first
flag of the CORDIC, the level selector, the lanes and the edge slices is 0 in
the design. The samples that the extra edges shift in carry 0 flags as well,
so the flags agree at every edge, and a register can differ only where it
holds the data of an invalid sample.

Mutant 94. The CORDIC is a ten-stage pipeline with no other state. Its extra
edges shift in invalid samples from the input register, and the level
selector reads its output only at edges of the level gate, which are the same
in both. Any sample that differs is invalid and goes no further.

Mutant 14. While lane 1 takes an extra edge, every other transmit gate is
closed, so its inputs from the level region and the other lanes are held,
and ``lut_write`` is 0 because it follows ``lut_open``, which was 0. The LUT
neither reads nor writes. The flag pipelines load 0, and the history loads
the held ``width_all``, which is 0, and for delay 2 the other lanes' held
``own_width_9``, which is 0 once the drain has passed. The coefficient and reciprocal copies load
the bank's values, which the design's copies also hold before any valid slot
uses them, since a register write is refused while transmitting and the first
valid sample reaches the multipliers many edges after the gates open. The
level pipeline loads the held level, which reaches only the data of invalid
slots and ``edge_level[1]``, which drives nothing. Lane 1 drives
``width_out``, ``h_late[1]`` and its slot of the frame, all 0 at such an edge
in both.

Mutant 93. The design's capture gate blocks an edge only when ``start`` and
``running`` were both 0 in the cycle before the previous edge, so
``running`` is 0 at that edge and the last edge that the gate passed loaded
``write_enable`` with 0. An extra edge loads ``running & s_valid & ~start``,
which is 0. ``write_enable`` therefore agrees at every edge, and every SRAM
write happens in both with the same word, half and sample, because they were
loaded at the previous edge, at which ``running`` was set and both gates
were open. Extra edges write nothing and load only the staging registers,
which feed nothing but the SRAM. The read port is on hclk, so the capture
memory and every output agree.

Mutant 24. The mutated compare is the one of ``DPD_TAP[3]`` (the constant
18), so the decode exists at ``DPD_DEPTH`` 3 and at every depth above it. With
bit 4 held high it also selects ``DPD_TAP[3]`` for register index 2, which is
``CAPTURE_ARM`` and stays in hclk. A request reaches clk_dp only for a clk_dp
register (indices 4 to 6 and 8 to 20) or for a LUT commit, whose kind selects
no register for a write or a read. The slave takes ``req_addr`` on every
address phase, and AHB-Lite allows none while the slave holds HREADYOUT low
in the data phase of the request. No sequence of legal transfers at any depth
can show the mutant. The depth-5 build of the testbench (``make -f
tb/bench.mk test-depth5``) passed with the decode changed in a copy of commit
4647096, in both its runs. A sequence that breaks AHB-Lite
does show it: an address phase to ``0x0008`` taken with ``ahb_hready`` high
while the slave holds HREADYOUT low for a ``DWELL`` write. The design then
writes no register, and the mutant writes the ``DWELL`` data into
``DPD_TAP[3]``. The interface gives no outcome for such a sequence, so the
mutant stays a survivor.

Mutant 108. The store gate passes an edge only after an accepted write to
``LUT_LO``, to a clk_dp register or to ``LUT_HI``, and at edges in hclk reset.
For a clk_dp write or a ``LUT_HI`` commit the design and the mutant load the
same ``ahb_hwdata`` at the same edge, the one at which the request toggle
flips. The mutant loads ``req_wdata`` in two more places, and clk_dp reads
neither value:

* At the edge after a ``LUT_LO`` write. clk_dp reads ``req_wdata`` only at
  the bank gate's edge, the fourth clk_dp edge after the request toggle
  flips, and the acknowledge toggles at that same edge. The slave holds
  HREADYOUT low until the synchronized acknowledge returns, so no later
  address phase, and no ``LUT_LO`` write, is taken before clk_dp has loaded
  the data. The next request loads its own data before its toggle flips.
* At edges in hclk reset. The store gate first passes an edge four hclk edges
  after ``hresetn`` falls (two delay flops, the enable register and the gate),
  which is at least 5.0 ns after the toggle of a request that the slave sent
  before its state was reset. clk_dp loads that request's data at most four
  clk_dp edges (2.7 ns at 678.1 ps) after the toggle. Where ``hresetn`` falls early
  enough to shorten that gap, the clk_dp copy of the reset reaches the
  request receiver, two clk_dp edges after the fall, before the request is
  registered, and the request is refused without a load.

The ``reset_handshakes`` run of the testbench, which asserts ``hresetn`` in
each cycle of a clk_dp read and a LUT commit, passes on the mutant too, and
so does ``make check-reset-write``, which asserts it in each clk_dp cycle of
a register write and drives other data on ``HWDATA`` once the master drops
the transfer. The margins above rest on the specification's clock periods,
and the mutant stays a survivor.

Mutants of the banked LUT
~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant draw of ``make bench`` on release 4.0's RTL caught 29 of 30
mutants and 18 of 20 in control logic, one more being proved equivalent, and
the sign-off's draw gave the same shares in runs 32 and 34 (96.7% and 90%).
Its survivors lie outside the LUT: 93 and 94 are mutants 93 and 94 above,
and 29 is the decode of mutant 24. It drew one mutant in the lines of the
lanes' registered LUT write, ``write_request`` stuck at 0 in lane 3's access
enable (104), which the testbench caught. The draw on the RTL before the
lanes registered the LUT write left the same survivors and drew three
mutants in ``rtl/lut_ram.sv`` (11, 95 and 108, each on ``addr_in[7]`` in a
high bank's enable), which the testbench caught.

Review draws with ``--seed`` 2, 3 and 4 (``--only mutants``) were made on
both. On the RTL before the registered write they drew five more mutants in
``rtl/lut_ram.sv``, four of which the testbench caught. On release 4.0's RTL
they caught 27, 27 and 26 of 30 and 19, 18 and 16 of 20, and drew two more
mutants in the new logic. The inverted ``iq_tx_on | tx_active | lut_open``
of lane 2's gate enable (11, seed 2) was caught by the testbench. Two
mutants of the new logic survived a draw:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the extra edges load
     - Caught by
   * - 12 (seed 2)
     - ``rtl/lut_ram.sv:18``, ``ce_in`` stuck at 1 in lane 3's
       ``ce_in & addr_in[7]``
     - lane 3's high bank reads at every cycle whose address names it,
       without an access. The select register does not follow, and the word
       register's extra words belong to invalid slots
     - ``check-gating``, lut3high, and ``check-lut-ram``
       (``lut_high_enable_address.patch``, in every lane)
   * - 17 (seed 3)
     - ``rtl/gating_ctrl.sv:60``, ``lut_open_1`` stuck at 1
     - every lane gate passes every edge, which loads only invalid slots, as
       for mutant 14
     - ``check-gating``, lane0 to lane3 wrong in 12 of 13 phases
       (``lane_gate_commit_held.patch``), and ``check-lut-banks``, commit
       edges

The other survivors of the review draws on release 4.0's RTL lie outside the
new logic. Two of seed 3 (95 and 99) change the length of the drain in
``rtl/gating_ctrl.sv``, and ``check-gating`` failed on a copy with each, with
the front, level and lane gates wrong in 3 of 13 phases. The rest are in
``rtl/lut_ram.sv`` (mutant 12 of seed 2 above), the level selector, the NCO,
the clock mux, the reset and bit synchronizers, the captures and the AHB
slave. No run record holds the draws of this section beyond the sign-off's
shares.

Six changes of the new logic show at no port, and no draw has picked them
yet. Four have a test and a patch, and two cannot be shown by any test:

* The select register's enable stuck at 1 (``lut_select_every_edge.patch``).
  The word register loads the mux at every edge, and a valid slot takes its
  word at the edge right after its own read, when the select register holds
  that read's bank with or without the enable. At any other edge the mux
  reaches only the word of an invalid slot, whose flags and exported width
  are 0. No sequence at the ports can show it, and ``check-lut-ram`` does.
* The bank gates' test enable stuck at 1 in the line that ``slot_lane``
  adds (``lut_bank_test_enable_high.patch``). Every bank is clocked at every
  edge of its lane with its chip enable low, so it neither reads nor writes.
  ``check-gating`` counts the edges.
* The same test enable stuck at 0 (``lut_bank_test_enable_low.patch``). The
  bank gates stay closed in scan mode, where the chip enables are low anyway.
  Only the scan phase of ``check-gating`` shows it.
* ``write_request`` not cleared by ``rst`` (``write_request_no_reset.patch``).
  The interface lets a commit cut by ``rst_dp_n`` leave the word old or new.
  Where the lanes take the request in reset, the design leaves it old and
  the change writes it, so only the rule of the ``rst_dp_n`` sweep at the
  lanes' inputs catches it.
* ``write_address`` loaded only while ``lut_write`` is set. The register
  bank holds ``lut_addr`` from one commit to the next, so the lanes' copy is
  the same at every write. No test can show it.
* The bank written at the registered request with the register bank's
  ``lut_addr``, for the same reason. No test can show it either.

Retired checks
--------------

The project had its own static drop check, ``make check-ir``
(``scripts/check_ir.tcl``), while the sign-off's power and IR checks stopped
on release 4.0's layout: the locked limits then named the stated power of
``fakeram_256x64``, a macro that release 4.0's layout does not hold. Once the
limits stated the power of the layout's own SRAM types only, the sign-off
measured the drop itself (run 34), and the project's check would only repeat
it, so commit 1e92b75 took it out of the make files and of ``make signoff``.
Its last version is at commit 63ac4c7. On release 3.0's layout it read
0.849% with the ideal feed and 1.051% through vias, against the sign-off's
0.872% and 0.968% of run 27 (run 31). It drew each macro's current at one
point and gave M8 and M9 15% less resistance than the sign-off, so it read
about 0.5 mV high near an SRAM. On release 4.0's layout it read 1.004% and
1.113%, both at lane 0's low LUT bank (run 32), where the sign-off later read
0.839% and 0.965% (run 34).

Up to release 1.3, ``make signoff`` ran every own check on the layout of each
ECO as well (``build/piedmont_grid``, ``build/piedmont_power`` and
``build/piedmont_sat``), with comparisons of each ECO's abstract and supply
metal against the release before (``check-lef-pins-power``,
``check-supply-metal-power`` and its failing case, ``check-lef-pins-sat``,
``check-supply-metal-sat``), the function and equivalence of release 1.3's
patched copy (``sat-function``, ``sat-equivalence``) and its drop through
vias (``ir-top-vias-sat``). They left main with the ECO chain in commit
e95fca2, because it was built on release 1.0's sources, and they run only
from the commits of releases 1.1 to 1.3.
