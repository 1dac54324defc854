Run 11: release 1.1 fed through vias
====================================

The sign-off IR check of both releases feeds each rail ideally along the
whole length of its eight M9 straps. A chip grid reaches those straps through
vias from its own straps, so the current also runs along each M9 strap
between two vias, which neither share of the specification's limit counted
(design review, V1). Run 11 judges release 1.1 with such a feed.

``make ir-top-vias`` at commit 1216251 ran ``signoff run
signoff/piedmont_grid_vias.toml --only ir`` on the layout of run 09
(``build/piedmont_grid/final.def``). The configuration feeds each rail at 40
points, one on each M9 strap where a top strap of the same net would cross
it, with the top's straps over the block's own M8 supply straps (21.6 um
apart for each net)::

   PASS  ir           2 of 2 items passed, 597 s
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources

.. list-table::
   :header-rows: 1

   * - Rail
     - Fed along every M9 strap (run 09)
     - Fed through 40 vias (run 11)
   * - ``VDD``
     - 0.82% (5.15 mV), lane 1 LUT clock buffer, top row
     - 0.90% (5.65 mV), at 129.01, 88.29
   * - ``VSS``
     - 0.78% (4.93 mV), regional clock buffer at 108.86, 33.48
     - 1.02% (6.43 mV), lane 1 LUT clock buffer, top row

``make report-ir-layers`` on run 11's files puts the extra drop on M7 and M8,
which carry each pin's current to the nearest fed crossing, while the M9
straps themselves carry little. Both rails stay within the block's 1.25%. A
top grid with sparser straps would drop more, and no other pattern was
judged.
