Run 30: release 4.0, clock tree stage with the bank gates
=========================================================

The clock tree stage ran twice on run 29's placed database, and the project's
clock check (``scripts/check_clocks.tcl``, ``STAGE=cts``) timed each result on
the stage's placement estimate in both modes at SS and FF. No layout was
routed.

The first run (commit 093e417 without its scan_clk part) hung the eight bank
gates on the level above the leaf buffers of their lanes. The second added
the scan_clk port buffer at its pin, driving the clk_dp root mux alone, with
the west branch behind a buffer of its own (commit 093e417).

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - First run
     - Second run
   * - setup after the stage, func
     - +6.8 ps
     - +12.6 ps
   * - hold after the stage, FF
     - +5.2 ps
     - +5.2 ps
   * - lane 1 tap, func and shift
     - 137.4 and 221.6 ps
     - 137.4 and 179.2 ps
   * - shift offset of the clk_dp taps
     - 84.2 ps
     - 41.8 ps
   * - latest clk_dp leaf, func and shift
     - 372.9 and 457.1 ps
     - 372.9 and 414.7 ps

The check now walks through the bank gates and counts nine SRAM clock pins on
clk_dp (eight banks and the transmit capture's write clock) in every mode and
corner. On this estimate every tap lies 17 to 66 ps over its budget of
120 ps, and the latest leaf is the transmit capture's write clock pin, so the
insertion limit of 340 ps fails in both modes. Release 3.0's routed taps came
within 8.5 ps of their budgets on the sign-off's extraction (run 27), and the
stage pads its taps on its own estimate, so the offset between this estimate
and the stage's is the first thing to settle. Only the shift offset, a
difference on one estimate, is taken as a result here: the scan_clk change
removes 42.4 ps of it.

Not run: routing and every later stage, the clock check on extracted
parasitics, the bank pins' own arrivals.
