Run 04: first whole sign-off
============================

``make signoff SIGNOFF_ARGS=--record`` at commit 02a2fdb rebuilt the block
from synthesis to GDS (the stages whose inputs had changed since run 03: the
level loop's order switch and the renamed scan tie net), ran the whole
sign-off in both modes at SS, TT and FF with extracted parasitics, and then
the project's own checks. An earlier run on the same flow (run 04a, commit
e4df7e5) had failed three checks, which led to the fixes below.

Failures of run 04a
-------------------

::

   FAIL  structure    4 of 6 items passed
         fail unread_input: 8 unread inputs not listed under [[allow]] ...
         fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 6736 registers' next states differ ...: u_cordic.fold_i[16]
   FAIL  rtl          5 of 6 items passed

Synthesis had shared one tie cell between ``scan_out[0]`` and the constant D
pin of ``u_cordic.fold_i[16]``. The scan stitch moved the port to the end of
its chain, but the tie net kept the port's name, so the sign-off netlist read
a second driver on ``scan_out[0]`` and a flop fed by the port. The stitch now
renames that net. The eight unread inputs are ``ahb_hburst``, ``ahb_hprot``
and ``ahb_htrans[0]``, which the slave does not need, and they are listed
with that reason. The record check had no row yet.

Result of run 04
----------------

::

   SIGNOFF PASS piedmont: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func)
     - +14.6 ps
   * - Hold slack, FF (func and shift)
     - +9.7 ps
   * - IR drop, SS
     - 2.32% (14.6 mV), an estimate resting on the SRAM powers
   * - Power at SS, workload
     - 58.0 mW (30.6 mW macros, an estimate)
   * - Placed cells, logic cells
     - 50,345, 45,968
   * - Utilization
     - 57.1%
   * - Router violations, DRC violations
     - 0, 0 (44 of 216 windows)
   * - Mutants, control mutants
     - 90%, 70%
   * - Lines, branches covered
     - 100%, 98.2%

The project's own checks all passed:

::

   clocks: PASS func slow insertion 273.7 ps at g_lane\[0\].u_lane.u_lut.u_ram/clk, limit 350
   clocks: PASS func slow skew 23.8 ps (level 249.9 to lane0 273.7), limit 80
   clocks: PASS func slow port registers (132) within 5.7 ps of their mean 257.5, limit 15
   utilization: PASS 57.1% of the core (starting target 54%)
   slvt: PASS 6.0% of standard cells are SLVT (limit 28%)
   scan shift: PASS 16 chains, 6716 flops, every length and bit as stitched
   four-state: PASS 0 unknown samples, 0 other errors
   power: PASS idle 1.191 mW is 4.3% of full load 27.740 mW (limit 15%), activity from a gate-level simulation of the netlist

Sign-off's ``clock_skew_ns`` figure reads 121 ps, because it is taken over
all clocks in shift mode, where the hclk and clk_obs registers come later
than those of clk_dp. The clk_dp skew within the plan is the clock check's
23.8 ps.

Nine mutants survived, above the bars: the SE pin of a lane gate and the
scan clock's inversion at the hclk mux (scan only), the scan mask of the
clk_obs reset (scan only), the capture and front gate enables stuck on
(power only), a predistortion tap decode that depth 3 cannot show, the
observation done toggle on a start cycle, and two loads of the AHB slave's
hold registers outside a data phase. None has a better test yet.
