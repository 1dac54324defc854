Piedmont-RFPWM hand-off views
=============================

``piedmont`` goes to chip integration as a hard block of 183.168 x 114.48 um
with 296 signal pins and the ``VDD`` and ``VSS`` pins, placed eight times, once
per transmit chain. Its views are written from the final layout, after the
shift mode hold ECO, so they match the GDS and the extraction that sign-off
judges. Every view reads without the project's scripts and without the
sign-off command: you need only the views, the ASAP7 platform's cell LEF and
Liberty files, and the SRAMs' own views.

The views described here are release 6.1's (commit b3aade5, run 48), a
functional ECO on release 6.0's final layout that makes ``hresetn`` hold
``ahb_hreadyout`` high and ``ahb_hresp`` low (Piedmont-RFPWM release history,
Release 6.1). ``make signoff`` writes them to
``build/piedmont_bus_reset/handoff`` and reads them back there (68 of 68 in
run 47). They keep release 6.0's outline, pins, supply metal and macros, so
the abstract's size and pins equal release 6.0's (``make check-lef-pins``),
and a copy of release 6.1 drops in where release 6.0 sits. The netlist, SPEF,
GDS and models carry the ECO's three gates, and the functional SDC has one
more line, the bound of one hclk period from ``hresetn`` to ``ahb_hreadyout``
and ``ahb_hresp``. The rest of this page is written for release 6.0's views,
which ``make handoff`` still builds in ``build/piedmont``, and holds for
release 6.1's in the ECO's folder.

Release 6.0's views (commit 2fd1c66) have ``clk_dp`` at
1474.56 MHz (678.1 ps), from release 5.0's sources, whose lane LUTs are two
``fakeram7_128x64`` banks each. They were written from the layout that run 44
routed at commit 3512fcc, and ``make signoff`` read them back at commit
e4c8318, whose flow differs only in the picture script. Release 6.0 places
release 5.0's netlist on a new outline, so its abstract is new. Every pin
keeps release 5.0's name, layer, shape, depth, side and order along its side,
and sits where the outline's scale of 53/52 along its side puts it, on the
nearest track of its layer (``make check-lef-pins`` compares the abstract with
the table of release 6.0's pins). A copy of release 6.0 therefore does not
drop in where an earlier release sits. The supply metal keeps release 5.0's
pitches and offsets from the core's lower left corner, with one more ``VSS``
strap on M9 and every strap as long as the new core (``make
check-supply-metal`` against release 6.0's table). In run 44 both
comparisons passed, the read-back passed 68 of 68 checks, and the failing
case found every damage once its joined-inputs case was replaced (Failing
case). Earlier releases wrote their views from the layouts of their
own commits (Earlier releases, below).

Building the views
------------------

Run ``make handoff``. It builds the layout and its extraction first where they
are out of date, then writes every view to ``build/piedmont/handoff``, with
one log a session in ``build/piedmont/logs/handoff_*.log``. It ends by reading
each view back in the tool that would use it (see below), with one result file
and log a session in ``build/piedmont/handoff_check``, and prints every result
line and a count of passes and failures. The target fails when a view is
missing or empty, can't be read, or times differently from the layout.
``make signoff`` builds the views too.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - Layout
     - ``piedmont.gds``
     - the final GDS, copied, with the SRAMs as black boxes
   * - Abstract
     - ``piedmont.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final layout
   * - Netlist
     - ``piedmont.v``
     - ``write_verilog`` on the final layout
   * - Parasitics
     - ``piedmont_slow.spef``, ``piedmont_fast.spef``
     - the extraction of the final layout, copied
   * - Constraints
     - ``piedmont_func.sdc``, ``piedmont_shift.sdc``
     - ``write_sdc`` on the final layout, one session a mode
   * - Timing
     - ``piedmont_func_slow.lib``, ``piedmont_func_fast.lib``,
       ``piedmont_shift_slow.lib``, ``piedmont_shift_fast.lib``
     - ``write_timing_model`` on the final layout and its parasitics, one
       session a mode and corner

The abstract carries every pin shape, the signal pins on M4 and M5 and the
supply pins on M8 and M9, and blocks M1 to M9 over the whole die, so the top
cannot route across the block. You must merge the SRAMs' own GDS at the top,
because the block's GDS holds ``fakeram7_128x64`` and ``fakeregfile_128x64``
only as black boxes.

The netlist also holds the fill, decap and tap cells, which have no timing
view. A timer makes black boxes of their 22 masters, which is harmless.

The platform's extraction rules hold one model, so both corners get the same
SPEF file.

Constraints
-----------

The committed SDC of each mode computes its port delays with a procedure of
the sign-off command, which finds the register nearest the mean clock
arrival. The hand-off SDC has that resolved. A layout session of its own for
each mode loads the final layout with both corners and the clock tree built,
reads the committed SDC (the functional one again once the extraction is
loaded, as the sign-off reads it) and writes the constraints back with
``write_sdc``. Each port delay then names its reference pin, every clock is
set propagated, and the driving cells name no library, so the file reads at
either corner alone. Read it after the netlist and the SPEF, as it is. On
release 6.0's views (run 44) the port delays name these reference pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin of the port delays
     - Ports
   * - ``clk_dp``
     - ``u_dp_regs.recip[1]$_SDFFE_PP0P_/CLK``
     - I/Q inputs, edge frame outputs
   * - ``clk_obs``
     - ``u_obs_capture.sample[9]$_DFF_P_/CLK``
     - observation inputs
   * - ``hclk``
     - ``u_tx_capture.u_ram.u_ram/rclk``
     - AHB-Lite inputs and outputs
   * - ``scan_clk``
     - ``g_lane[2].u_lane.history[1][1][10]$_SDFF_PP0_/CLK``
     - every port in shift mode

The shift mode file is timed as the layout flow times shift mode. Because the
timer passes no clock edge through a clock gate whose test enable is held
at 1, ``scan_mode`` is left free and the functional arcs of the three root
clock muxes are disabled (``set_disable_timing``), so that every register is
clocked by ``scan_clk``. The test enables of the 18 clock gates (ten regional
gates and the eight LUT bank gates) are then unconstrained endpoints, and
``scan_mode`` has no input delay.

Note that the functional reference pins are chosen once the parasitics are
read, as the final timing report and the sign-off choose them, while the shift
mode's are chosen before, as the shift mode's final report reads them. The
``hclk`` reference is an SRAM clock pin, not a register.

Timing models
-------------

Each model is a single cell named ``piedmont`` in a library named after its
mode and corner (``piedmont_func_slow``), with times in ps. Setup at the top
is read from the slow models and hold from the fast ones.

Every model is written in a session of its own, with only its corner's
Liberty loaded, because a fast model written with both corners loaded differs
from the block (the read-back's failing case found it up to 8.78 ps off on
release 5.0's views, run 41). The model reads a copy of its mode's hand-off
SDC without the ``set_driving_cell`` lines (``build/piedmont/handoff_sdc``),
because a model writer may count the clock port's driver into every arc. At
the top, the block's inputs are then timed with the top's own drivers.

The setup and hold arcs of a model already hold the block's 5% derates and
the SRAMs' 10%. Its clock-to-output arcs carry no derate. Apply your own
derates to the model as to any cell, as the read-back does.

The shift models are timed like the shift SDC, with the functional clock arcs
of the root muxes disabled.

The models leave out path exceptions given with ``-to``, and the resolved SDC
does not change that, because it holds the same exceptions as the committed
one. In the functional SDC these are the bounds on the clock domain crossings,
which lie inside the block, and the bound on ``scan_out*``, which carries
nothing in functional mode. The clock-to-output arcs of ``scan_out*`` in the
functional models can be ignored for that reason. The reset inputs are
bounded with ``-ignore_clock_latency`` in the block, while their recovery and
removal arcs in the models hold the clock latency.

The models are written by the layout tool and follow its timer, which times
joined inputs together and takes an output delay's reference pin in its own
way (Joined inputs and What is not checked, below).

Reading the views back
----------------------

``make handoff`` reads every view in a fresh session that sources none of the
project's scripts:

.. list-table::
   :header-rows: 1

   * - Views
     - Read by
     - Checked
   * - GDS, abstract
     - KLayout, ``scripts/read_back_gds.py``
     - one top cell ``piedmont``, the outline of the abstract, a label for
       every pin of the abstract and no other, and no empty cell but the
       SRAMs
   * - Netlist, SPEF, SDC
     - OpenSTA (``sta``), ``scripts/read_back_timing.tcl``, one session a
       mode and corner
     - no message on reading and linking but the black boxes of fill, decap
       and tap cells, no file sourced by the SDC, parasitics on every net
       with a load, every endpoint constrained (in shift mode, all but the
       18 test enables), and the worst setup at the slow corner and hold at
       the fast one over the register and macro endpoints within 1 ps of the
       reference report
   * - Abstract, model
     - the layout tool, ``scripts/read_back_model.tcl``, one session a mode
       and corner
     - the pins of abstract, model and netlist agree, a small top with one
       ``piedmont`` links, and each port's worst setup and hold slack, clock
       by clock, is within 1 ps of the netlist's under the same port
       constraints

The final timing reports are ``build/piedmont/reports/final_extracted_timing.txt``
for the functional mode and ``final_shift_timing.txt`` for shift mode, both
written in the layout flow with both corners loaded. They give setup at the
slow corner and hold at the fast one only. Each ends with the rows
``setup_registers`` and ``hold_registers``, the worst slack over the register
and macro endpoints, which the extraction and the shift mode timing write
(``flow/report_procs.tcl``).

The layout tool times the inputs of a gate that carry one signal as
switching together, and OpenSTA times them one by one (Joined inputs, below).
The final reports keep the layout tool's way, which is the stricter and the
block's own figure. The read-back's reference is therefore a third report of
the same final layout, parasitics and constraints with such inputs timed one
by one, ``final_func_separate_inputs_timing.txt`` and
``final_shift_separate_inputs_timing.txt``
(``tools/separate_inputs_timing.tcl``), with the same rows. The read-back
compares OpenSTA's worst at the register and macro endpoints with these rows,
within 1 ps, and prints the worst over every endpoint beside it. ``make
handoff`` prints both reports' rows for each mode side by side. The ports are
left out of the comparison because the two timers take an output delay's
reference pin differently (What is not checked).

For the model, the port constraints are the hand-off SDC as the top sees the
block: the port delays count from the ideal clock at the block's pins, with
the reference pins, the outside drivers and every command that names an
object inside the block taken out, and the paths under a ``set_max_delay``
left out. The netlist is timed in the layout tool under the same constraints
(``build/piedmont/handoff_check/ports_*.txt``). The outside drivers are left
out because the model gives each pin a lumped capacitance where the netlist
has the wire's resistance too, which moves the arrival on ``scan_en``, the
widest input net, by more than the 1 ps allowed.

Joined inputs
~~~~~~~~~~~~~

Synthesis ties two or more inputs of some wide gates to one net: 3,374
gates of release 6.0's final layout, most of them ``AO32`` cells and the
rest mainly ``AO332`` and ``OA332`` (run 44,
``final_func_separate_inputs_timing.txt``). When that net switches, the
layout tool times the gate with those inputs switching together, and
OpenSTA, which has no such model, times each input on its own and takes the
worst of the Liberty view's timing groups for that arc. Release 4.0's worst
shift-mode path at the slow corner (``ahb_haddr[7]`` into the observation
capture's ``ren_in``, run 34) shows it. There, the ``A3`` to ``Y`` fall of
``u_ahb._0647_`` (``OA331x1``, ``A2`` and ``A3`` on one net) read 67.15 ps
in the layout tool and 62.57 ps in OpenSTA. Both timers' delay
calculation of that arc gave the same seven timing groups and the same
worst, 59.59 ps at 16.08 ps of input slew and 0.968 fF of effective load,
which the SDC's late derate of 1.05 makes 62.57 ps. With the joined inputs
timed one by one the layout tool read 62.57 ps too.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, together (ps)
     - Setup at SS, one by one (ps)
     - Hold at FF, together (ps)
     - Hold at FF, one by one (ps)
   * - func
     - 17.4
     - 17.7
     - 10.1
     - 10.1
   * - shift
     - 5,721.5
     - 5,721.7
     - 10.1
     - 10.1

(register and macro endpoints of release 6.0's final layout, run 44)

The hand-off timing models are written by the layout tool and hold its way.
An OpenSTA top that times the block's netlist reads paths through such gates
with more slack than the block's figures: 0.2 ps more on release 6.0's worst
shift path and 0.3 ps more on the worst functional one, where release 5.0's
worst shift path read 3.8 ps more (run 41). Where a top must reproduce the
block's figures, it should time the netlist in the layout tool with its
default setting, or use the models.

Results
~~~~~~~

The read-back of release 6.0's views passed 68 of 68 checks in run 44
(``make signoff`` at commit e4c8318). The netlist against the reports with
joined inputs timed one by one, at the register and macro endpoints (run 44,
``build/piedmont/handoff_check``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Reference report (ps)
     - Apart (ps)
   * - func
     - slow
     - 17.77
     - 27.03
     - setup 17.7
     - 0.07
   * - func
     - fast
     - 172.49
     - 10.10
     - hold 10.1
     - 0.00
   * - shift
     - slow
     - 5,721.80
     - 27.03
     - setup 5,721.7
     - 0.10
   * - shift
     - fast
     - 6,209.95
     - 10.10
     - hold 10.1
     - 0.00

.. list-table::
   :header-rows: 1

   * - Model
     - Port checks
     - Largest difference from the netlist (ps)
   * - ``piedmont_func_slow``
     - 494
     - 0.50 (setup, ``clk_dp`` outputs)
   * - ``piedmont_func_fast``
     - 494
     - 0.34 (setup, ``clk_dp`` outputs)
   * - ``piedmont_shift_slow``
     - 566
     - 0.72 (setup, outputs)
   * - ``piedmont_shift_fast``
     - 566
     - 0.48 (setup, outputs)

The GDS has one top cell, the abstract's outline of 183.168 x 114.480 um, 298
pin labels for the 298 pins, and the two SRAM masters ``fakeram7_128x64`` and
``fakeregfile_128x64`` as its only empty cells.

Failing case
------------

``make handoff-selftest`` damages copies of the views with
``tests/cases/handoff_bad.sh`` and ``tests/cases/handoff_bad_model.tcl``,
reads them back and fails unless every line of
``tests/cases/handoff_bad.expect`` is found. It also reads the undamaged
shift-mode views back at the slow corner against a copy of the final report
whose setup is moved by 2 ps, and that must fail. The reads run in the order
of the table, and the target stops at the first read that passes where it
must fail.

Up to release 5.0 the last case read the views against the final report with
joined inputs switching together, which differed by 5.28 ps on release 4.0's
views (run 34). On release 6.0's layout the joined inputs move the worst
shift-mode setup by 0.2 ps only (Joined inputs), the views read 0.30 ps from
that report, and in run 44 the case passed where it must fail, so the target
stopped before the damaged models and GDS. The case now uses the moved
reference (commit e991d5a) and only prints the joined-inputs comparison. On
run 44's views the target then found every damage:

.. list-table::
   :header-rows: 1

   * - Damage
     - Release 6.0 (run 44)
     - Release 5.0 (run 41)
   * - ``clk_dp`` setup uncertainty 30 ps in the functional SDC
     - setup 12.77 ps at the slow corner, 4.93 ps from the reference report
     - setup 13.08 ps, 4.92 ps from the reference report
   * - first net of the slow SPEF left out
     - one loaded net without parasitics
     - one loaded net without parasitics
   * - none, shift mode judged against the final report with its setup moved
       by 2 ps (release 5.0: the report with joined inputs switching together)
     - setup 5,721.80 ps against 5,723.5 ps, 1.70 ps apart (the joined-inputs
       report: 0.30 ps apart, not found, run 44)
     - setup 5,575.85 ps against 5,571.8 ps, 4.05 ps apart
   * - fast functional model written with both corners loaded
     - ``ahb_hwdata`` inputs up to 9.11 ps, ``clk_dp`` inputs up to 5.02 ps
       and ``clk_dp`` outputs up to 5.34 ps from the netlist
     - ``ahb_hwdata`` inputs up to 8.78 ps, ``clk_dp`` inputs up to 5.04 ps
       and ``clk_dp`` outputs up to 5.31 ps from the netlist
   * - slow shift model cut at 200 kB
     - unreadable
     - unreadable
   * - GDS cut at 100 kB
     - unreadable
     - unreadable

What is not checked
-------------------

* Setup at the fast corner and hold at the slow one are printed but not
  compared, because the final timing reports don't give them.
* OpenSTA and the layout tool's timer take an output delay's reference pin
  differently, and no limit is set on the difference. ``make
  report-reference-pin`` measures it on the functional views in
  ``build/piedmont/handoff`` (Piedmont-RFPWM own checks, Port slack in the
  two timers). It times the netlist, SPEF and SDC in a session of each timer
  at each corner, takes the worst setup and hold slack of every port that has
  a port delay, and writes the largest difference in each port group, with
  the stricter timer, to ``build/piedmont/reports/reference_pin.txt``. On
  release 6.0's views (run 44) the largest differences were (ps):

  .. list-table::
     :header-rows: 1

     * - Ports
       - Setup, slow
       - Hold, slow
       - Setup, fast
       - Hold, fast
       - Stricter
     * - ``clk_dp`` outputs (``dtc_*``)
       - 31.57
       - 31.47
       - 18.05
       - 18.07
       - layout tool
     * - ``clk_dp`` inputs (``iq_*``)
       - 0.81
       - 0.79
       - 0.25
       - 0.25
       - OpenSTA
     * - AHB-Lite
       - 6.93
       - 11.31
       - 4.62
       - 7.32
       - layout tool
     * - Observation
       - 0.27
       - 0.38
       - 0.15
       - 0.21
       - OpenSTA

  The timing models are written by the layout tool's ``write_timing_model``
  and read back in the layout tool, so they follow the layout tool. Their arcs
  count from the block's clock pins and hold no reference pin. If you time the
  block's netlist in OpenSTA with the hand-off SDC instead, you must add the
  differences above as margin at each corner on the ports where the layout
  tool is stricter (the ``clk_dp`` outputs and the AHB ports) to get the
  layout tool's slack. Raise the ``-max`` port delay and lower the ``-min``
  one by that much.

  Part of the AHB difference can come from the gates with joined inputs in
  the AHB decode (Joined inputs) rather than from the reference pin. That
  part was measured by hand on release 4.0's views (Earlier releases) and
  not on later views, so the AHB figures above are not split by cause.
* The model comparison leaves out the paths under a ``set_max_delay`` (reset
  inputs, ``scan_out*`` in functional mode, the crossings), the models'
  minimum period and pulse width arcs, and their pin capacitances.
* The GDS read-back runs no DRC or LVS. Sign-off runs both on the block.
* The abstract's blockages are not compared with the GDS.
* The SPEF check finds nets without parasitics, and does not judge values.
* How far an SRAM clock pin taken as reference lies from the mean arrival
  of its clock's registers was measured only on views before release 1.0
  (Earlier releases).

Estimates
---------

The SRAMs have typical views only, which serve at both corners with the 10%
derate that the SDC gives them. Every model figure that rests on an SRAM is
therefore an estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Models
     - SRAM
   * - setup and hold of ``ahb_haddr`` against ``hclk``
     - all four
     - the capture SRAMs' read address and read enable
       (``fakeregfile_128x64``)

No output arc starts at an SRAM, and no other input reaches one without a
register between. The LUT banks (``fakeram7_128x64``) are reached from
registers alone, so their typical view affects only paths inside the block,
which sign-off judges on the flat layout. The model comparison's checks of
the ``hclk`` inputs rest on the same SRAM views, and are estimates too.

Earlier releases
----------------

Every release wrote its views from the layout of its own commit, and each
release's sign-off run read them back. The commit of each release holds the
hand-off views document that describes its views. What differs from release
6.0:

* Release 5.0's views (commit 905618d) were written from the layout of run 41
  on release 1.0's outline and pins, and passed 68 of 68 in run 41 (``make
  signoff`` at commit 3872b60) and in run 42, with the netlist at most 0.25 ps
  from the reference reports and the models at most 0.68 ps from the netlist.
  Its 3,406 gates with joined inputs gave an OpenSTA top 3.8 ps more slack on
  the worst shift path (5,575.6 against 5,571.8 ps) and 0.3 ps more on the
  worst functional one (18.0 against 17.7 ps), so its failing case found the
  shift mode judged against the final report 4.05 ps apart. Its port delays
  named ``g_lane[0].u_edge.rise_low_3[9]$_DFF_P_/CLK`` for ``clk_dp``,
  ``u_obs_capture.write_sample[3]$_DFF_P_/CLK`` for ``clk_obs``,
  ``u_tx_capture.u_ram.u_ram/rclk`` for ``hclk`` and
  ``u_level.error_1[0]$_SDFFE_PP0P_/CLK`` for ``scan_clk``.
* Release 4.0's views (commit 611d1da) were written from the layout of
  run 32, on which release 4.0 signed off, and passed 68 of 68 in run 34
  (``make handoff`` at commit ea90335) and in run 35, with the netlist at
  most 0.08 ps from the reference reports and the models at most 0.76 ps
  from the netlist. Its 2,897 gates with joined inputs gave an OpenSTA top
  about 5 ps more slack on the worst shift path (5,599.1 against
  5,593.9 ps) and 0.3 ps more on the worst functional one (18.0 against
  17.7 ps). With the layout tool set to time joined inputs one by one (a
  session of the reference-pin report run by hand, run 34), the AHB ports'
  hold differed between the timers by 5.55 ps at SS and 3.54 ps at FF,
  against 14.67 and 7.86 ps with its default, and the rest, up to 5.7 ps,
  was not traced.
* Up to release 2.0 the read-back compared the worst over every endpoint,
  before the final reports had register rows. Release 2.0's views (run 23,
  commit 41cb70b, ``clk_dp`` at 1228.8 MHz) passed 68 of 68 that way:

  .. list-table::
     :header-rows: 1

     * - Mode and corner
       - Setup, hold (ps)
       - Final report, apart (ps)
       - Model, largest difference (ps)
     * - func, slow
       - 18.56, 32.24
       - setup 18.6, 0.04
       - 0.41 (setup, ``hclk`` outputs)
     * - func, fast
       - 236.19, 10.22
       - hold 10.2, 0.02
       - 0.31 (setup, ``clk_dp`` outputs)
     * - shift, slow
       - 5,766.47, 32.24
       - setup 5,766.1, 0.37
       - 0.97 (setup, outputs)
     * - shift, fast
       - 6,244.40, 10.22
       - hold 10.2, 0.02
       - 0.65 (setup, outputs)

  Its failing case held the first five damages of the table above. The
  raised uncertainty read 13.56 ps of setup, 5.04 ps from the final report,
  and the fast model written with both corners loaded put the ``clk_dp``
  inputs and outputs and two ``ahb_hwdata`` inputs up to 5.31 ps from the
  netlist (run 23).
* On release 3.0's second layout (run 26) the layout tool's worst setup was a
  frame output at 10.0 ps, where OpenSTA read 17.98 ps at a register. The
  layout tool read 17.9 ps at the register endpoints. Since then the
  read-back compares the register and macro endpoints only. Chosen on the
  parasitics, the shift model's arcs to the scan outputs lay up to 1.25 ps
  from the netlist on release 3.0's fourth layout (run 27 gives 1.10 to
  1.25 ps on that layout), so the shift mode's reference pins are chosen
  before the parasitics are read.
* The read-back of release 4.0's views in run 32 (commit a270ed4) was judged
  against the final reports, whose joined inputs switch together, and passed
  67 of 68. Shift mode at the slow corner read 5,599.18 ps against the final
  report's 5,593.9 ps, 5.28 ps apart. Run 31 first took this for a choice of
  different conditional timing groups, and run 34 found the joined inputs.
  From run 34 the reference is the report with joined inputs one by one, and
  the old comparison is part of the failing case.
* The reference-pin differences between the two timers of earlier views, in
  ps (setup slow, hold slow, setup fast, hold fast):

  .. list-table::
     :header-rows: 1

     * - Ports
       - Release 5.0 (run 41)
       - Release 4.0 (run 32)
       - Release 3.0 (run 27)
       - Release 2.0 (run 23's layout)
     * - ``clk_dp`` outputs, layout tool stricter
       - 31.86, 31.74, 17.71, 17.77
       - 30.56, 30.49, 17.36, 17.36
       - 32.18, 32.14, 19.06, 19.02
       - 31.82, 31.72, 17.64, 17.56
     * - ``clk_dp`` inputs, OpenSTA stricter
       - 0.94, 0.88, 0.28, 0.26
       - 0.95, 0.89, 0.31, 0.25
       - 0.64, 0.56, 0.29, 0.26
       - 0.64, 0.59, 0.28, 0.24
     * - AHB-Lite, layout tool stricter
       - 6.28, 6.96, 6.30, 9.33
       - 5.66, 14.67, 3.63, 7.86
       - 7.43, 7.36, 4.71, 7.06
       - 5.74, 8.68, 3.83, 5.41
     * - Observation, OpenSTA stricter
       - 0.35, 0.41, 0.17, 0.20
       - 0.60, 0.61, 0.27, 0.25
       - 0.18, 0.16, 0.10, 0.07
       - 0.33, 0.36, 0.12, 0.12

  On release 2.0's views the AHB inputs differed by about as much with the
  reference pins taken out of the SDC (8.63 ps for hold at the slow corner),
  which no run record holds. This was not measured again on later views.
* Before release 1.0, on the views of commit a8f1ec4, ``make handoff`` took
  4 min 21 s with four threads, views and read-back together. Timed in the
  layout tool on those views at the slow corner, the ``hclk`` reference (the
  transmit capture SRAM's read clock pin, as in release 6.0) arrived 18.3 ps
  before the mean of the 150 ``hclk`` registers, the ``clk_obs`` reference
  19.4 ps after the mean of its 97 registers, and the ``clk_dp`` reference
  3.3 ps before the mean of its 6,489. The least slack on the ``hclk`` and
  ``clk_obs`` ports of those views was 26.8 ps (hold of the ``hclk`` inputs
  at the fast corner, in OpenSTA), more than the 11.6 ps by which the
  ``hclk`` reference missed the mean at that corner. The netlist then held
  two inverters that repair had left without a load (``rebuffer1065`` and
  ``rebuffer1072``). No run record holds these figures.
