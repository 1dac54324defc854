Piedmont-RFPWM hand-off views
=============================

``piedmont`` goes to chip integration as a hard block of 179.712 x 112.32 um
with 296 signal pins and the ``VDD`` and ``VSS`` pins. Its views are written
from the final layout, after the shift mode hold ECO, so they match the GDS
and the extraction that sign-off judges.

Building the views
------------------

Run ``make handoff``. It builds the layout and its extraction first where they
are out of date, then writes every view to ``build/piedmont/handoff``, with
one log a layout session in ``build/piedmont/logs/handoff_*.log``. The target
fails when any view is missing or empty, and ends by listing the files with
their sizes. The sessions use four threads and take about a minute together,
so ``make signoff`` builds the views too.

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
     - the committed SDC of each mode, copied
   * - Timing
     - ``piedmont_func_slow.lib``, ``piedmont_func_fast.lib``,
       ``piedmont_shift_slow.lib``, ``piedmont_shift_fast.lib``
     - ``write_timing_model`` on the final layout and its parasitics

The abstract carries every pin shape, the signal pins on M4 and M5 and the
supply pins on M8 and M9, and blocks M1 to M9 over the whole die, so the top
cannot route across the block. You must merge the SRAMs' own GDS at the top, because the
block's GDS holds them only as black boxes.

The platform's extraction rules hold one model, so both corners get the same
SPEF file. The SDC copies are unchanged and still set the outside driver.
They source the sign-off command's SDC helper for ``at_mean_arrival``, so you
need it wherever you read them.

Timing models
-------------

Each model is a single cell named ``piedmont`` in a library named after its
mode and corner (``piedmont_func_slow``), with times in ps. Setup at the top
is read from the slow models and hold from the fast ones.

Every model is written in a session of its own, with only its corner's
Liberty loaded. With both corners loaded, the fast model takes the slow
clock-to-output, which would hide hold misses at the top. The model reads a
copy of its mode's SDC without the ``set_driving_cell`` lines, made in
``build/piedmont/handoff_sdc`` at run time. ``write_timing_model`` would
otherwise add the driving cell of the clock port to every arc (about 25 ps on
ASAP7). At the top, the block's inputs are then timed with the top's own
drivers.

The shift models are timed as the layout flow times shift mode, with
``scan_mode`` released and the functional clock arcs of the root muxes
disabled, so that every register is clocked by ``scan_clk``.

Note that the models leave out path exceptions given with ``-to``. In the
functional SDC these are the bounds on the clock domain crossings, which lie
inside the block, and the bound on ``scan_out*``, which carries nothing in
functional mode. The clock-to-output arcs of ``scan_out*`` in the functional
models can be ignored for that reason.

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
register between. The LUT SRAMs (``fakeram_256x64``) are reached from
registers alone, so their typical view affects only paths inside the block,
which sign-off judges on the flat layout.
