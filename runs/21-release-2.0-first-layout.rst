Run 21: release 2.0, first layouts
==================================

Release 2.0 is built from synthesis of the merged sources with its plan
(release history, Release 2.0). The flow from synthesis to GDS
takes about 11 minutes on eight threads. Each layout was judged with
``signoff run signoff/piedmont.toml --only timing,power,ir`` and ``make
report-power-breakdown``, and the second also with ``make handoff``.

Synthesis gave 48,724 cells (6,943 registers), 127 ps short of the period at
its own estimate, as release 1.3's patched copy did. The floorplan placed the
six SRAMs and the 296 signal pins from release 1.3's tables. By this
netlist's area the lanes would have started 0.3% of the core width further
east (design review, Y1). The grid stage's supply metal equals release 1.3's
on all 40 layers and vias (``make check-grid``).

Layout 1 (commit 30b788f)
-------------------------

The clock tree stage built the trees in L, brought every region's leaves to
272.8 to 284.3 ps against the budget of 280 ps, repaired setup, and then took
13,293 cells to R (9,160 logic, 1,965 arithmetic and 365 flops from L). The
cell counts by flavour after each stage show what happened next::

   stage         R       L      SL
   detail_place  26,200  19,527  4,548
   cts           36,966  10,885  3,488
   route         27,836  17,758  7,111
   final         27,961  17,763  7,106

At the global routes one path (``u_input.s_valid``) missed by 37 ps. The
setup repair then sized every cell together, "for slack and area, whichever
ends fail", and changed 21,663 cells, 19,248 of them to another threshold
voltage, most on paths that met. Standard-cell power came to 29.601 mW at
sign-off, barely under release 1.1's 29.786 mW. The hand-off read-back
failed in shift mode at SS: the model's setup arc to ``ahb_hresp`` lay
1.01 ps from the netlist, over the 1 ps allowed (design review, Y2).

Fixes: the route and ECO stages repair with ``-few_cells``, which changes
only the cells of failing paths, flops go faster only on paths under 15 ps
(own timing read at most 14.3 ps better than the sign-off's), and the trees
of clk_obs and hclk (26 buffers) stay SL.

Layout 2 (commit b465d93)
-------------------------


.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 19)
     - Layout 1
     - Layout 2
   * - ``power_mw - macro_power_mw``
     - 28.570 mW
     - 29.601 mW
     - 28.756 mW
   * - flops, clock network, hold, repair, arithmetic, other logic
     -
     - 11.501, 3.777, 0.291, 0.831, 4.742, 8.459 mW
     - 11.319, 3.808, 0.278, 0.813, 4.788, 7.751 mW
   * - R, L and SL cells
     -
     - 27,961, 17,763, 7,106
     - 37,507, 10,417, 4,811
   * - setup at SS, hold at FF (sign-off)
     - +14.6, +10.4 ps
     - +45.7, +8.6 ps
     - +39.7, +9.5 ps
   * - static drop, worst rail (ideal feed)
     - 0.81% (VDD)
     -
     - 1.01% (VSS, 6.39 mV)
   * - hand-off read-back
     - 68 of 68
     - shift model 1.01 ps apart, failed
     - 68 of 68, 0.96 ps at most

Layout 2 misses the power goal of 28.386 mW by 0.37 mW. The breakdown shows
where the L and SL cells stayed: 10,840 of the data cells in L or SL lie on
paths with 50 to 75 ps of own slack at the end, and 877 flops. The threshold
measure took them no further at the clock tree stage because every path
through them came within 30 ps on the placement estimate, which read
those paths 20 to 40 ps worse than the routed timing. The breakdown's bound
for the data cells and flops still in L or SL with 40 ps or more is
1.61 mW.

The worst static drop, 6.39 mV on VSS, sits at a level-2 clock buffer
(``BUFx16f`` in L) at 108.27, 81.54 um in lane 1, mostly in its M1 rail and
V1 vias (2.3 mV). It is within the block's share of 1.25%, but higher than
release 1.3's 0.81%, which the via-fed check has to confirm.
