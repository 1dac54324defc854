Piedmont-RFPWM own checks
=========================

The sign-off command judges timing, layout, power grid, the testbench and
equivalence. Five targets of the specification are left to the project's own
scripts, which read the layout and simulate the netlist and the RTL. Each
prints its progress, ends with one ``PASS`` or ``FAIL`` line that carries its
figure, and fails when it cannot run: a missing layout, report or simulation
summary, a line of the chain table that it does not understand, or a crash.

Running the checks
------------------

Run every check with ``make check-own``, or one at a time with the targets
below. They judge the furthest layout in ``build/piedmont``: ``final.def``,
else ``route.def``, else ``detail_place.def``. Set ``CHECK_STAGE`` to judge
another stage, and ``CHECK_SPEF`` to give the power check a parasitics file
other than ``STAGE.spef``. The checks never start a layout stage, so you must
build the layout first. Their logs and simulations are written to
``build/piedmont/checks``. No check uses more than four threads, and the
power check runs its four netlist simulations side by side, one thread each.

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

Utilization counts standard cells, taps and SRAMs over the core area, which
is the bounding box of the rows, as ``initialize_floorplan -utilization``
counts it. Fill and decap cells are left out. The 54% starting utilization
is a target of the floorplan, so the figure is reported and not judged here.
The floorplan check (``scripts/check_floorplan.tcl``) holds the placed design
to its own band.

The SLVT share is the number of SLVT cells (names ending in ``_SL``) over
every standard cell but taps, fill and decap.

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
agrees with this before it simulates.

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

SRAM power is reported but left out of the figure. It rests on the SRAMs'
typical-only views, so it is an estimate. On a placed layout the clock nets
are ideal, so the clock tree's own power is not counted and the idle figure
is low by that amount.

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
