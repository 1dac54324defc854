Run 31: release 4.0, the registered LUT write and the first routed layouts
==========================================================================

Cause of the stopped power and drop checks, found after this run: the locked
limits then named the stated power of a macro that the layout does not hold
(``fakeram_256x64``). Once they stated the power of the layout's 128x64 SRAMs
only, the sign-off measured power and drop on the same layout (run 34).

Three layouts of release 4.0 were routed to GDS with the whole flow (``make
eco gds``) and read by the project's clock check on extracted parasitics
(``make check-clocks``). Layout A is commit 7b81165, the banked LUTs before
the design review's remedy for the bank gate enables (AA1). Layout B adds
that remedy (commit 7a83084): each lane registers ``lut_write[k]`` and
``lut_addr`` in ``write_request`` and ``write_address``, and the lane gates
pass a second edge for each commit. Layout C gives the bank gates ``ICGx8DC``
in SL instead of ``ICGx4`` in L (commit 71b43e9). Layout C is the one carried
on to the sign-off (run 32).

Placed trial of the remedied RTL
--------------------------------

Synthesis gave 49,503 cells, of them 6,984 registers (run 29: 49,818). Placed
setup at SS with the clock plan's latencies (``make report-units``)::

   unit                      WNS endpoints  failing        TNS  below 5%
   g_lane[3].u_lane        -17.2      1990       19      -99.7         0
   g_lane[2].u_lane        -13.1      2022       40     -162.7         0
   g_lane[3].u_edge        -11.0       478        2      -11.8         0
   g_lane[1].u_lane        -10.8      2054       26     -100.2         0

   lane 0 high bank gate enable           43.6  g_lane[0].u_lane.write_request$_SDFF_PP0_/QN
   lane 2 high bank gate enable           16.0  g_lane[2].u_lane.write_request$_SDFF_PP0_/QN
   lane 1 low bank gate enable           117.2  g_lane[1].u_lane.write_request$_SDFF_PP0_/QN

No endpoint lies beyond 5% of the period (33.9 ps). Every bank gate enable
now starts at its lane's ``write_request`` and reads +16.0 to +117.2 ps, where
run 29 read -18.8 to +62.9 ps from the register bank. The bank reads keep
+305.4 to +326.8 ps, and the decision loop reads +1.6 ps (``slot_sum_1``) to
-2.9 ps (``error_1``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A (7b81165)
     - B (7a83084)
     - C (71b43e9)
   * - Setup at SS after the clock tree stage (flow)
     - +12.6 ps (run 30)
     - +8.7 ps
     - +4.2 ps
   * - Setup at SS, hold at FF, final stage on its extraction
     - +14.1 ps, +9.5 ps
     - +18.0 ps, +8.4 ps
     - +17.7 ps, +11.7 ps
   * - Taps from their budget, functional mode at SS
     - within 5.3 ps
     - within 4.6 ps
     - within 4.4 ps
   * - Leaves from the 280 ps aim, at most
     - 29.7 ps, lane 3
     - 30.9 ps, lane 1 (FAIL)
     - 13.7 ps, lane 3
   * - Insertion at SS, func and shift, and its pin
     - 309.7, 333.6 ps, lane 3 high bank
     - 310.9, 335.3 ps, lane 1 high bank
     - 288.0, 312.1 ps, a ``u_dp_regs`` flop
   * - Latest SRAM clock pin at SS, func and shift
     - 309.7, 333.6 ps
     - 310.9, 335.3 ps
     - 275.3, 299.4 ps (transmit capture)
   * - Skew at SS
     - 32.1 ps
     - 39.9 ps
     - 21.7 ps
   * - Port registers from their mean at SS
     - 4.0 ps
     - 11.0 ps
     - 6.3 ps

The routed taps lie within 5.3 ps of their budgets in every layout. The
clock tree stage's own estimate (run 30) put them 17 to 66 ps over, so that
estimate is not used to judge the tree, and the check is run on extracted
parasitics only.

In layout B the bank pins came 30.9 ps after the leaf aim in lane 1, which
the clock check fails. The gate was clocked at 249.7 ps and took 59.2 ps
into its 25 fF pin, 20 ps more than the leaf buffers beside it, against the
plan's estimate from an ``ICGx2`` (design review, AA13). On layout B's
parasitics, other cells in the gate's place gave: ``ICGx4`` in SL 300.3 ps,
``ICGx5`` in SL 297.4 ps, ``ICGx6p67DC`` in SL 286.7 ps and ``ICGx8DC`` in SL
284.5 ps at lane 1's high bank pin. Layout C takes ``ICGx8DC`` in SL, and its
eight bank pins arrive at 266.3 to 273.9 ps at SS, with each gate taking
about 30 ps. Insertion falls to 288.0 ps in functional mode and 312.1 ps in
shift mode, 28 ps and 52 ps under the target of 340 ps.

Power, drop and read-back of layout C
-------------------------------------

The sign-off's power and drop checks stop on this layout with
``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power
above zero``: the locked limits give the stated power of each SRAM type, and
release 4.0 holds no ``fakeram_256x64``. The project's power check and its
drop check stand in (``tb/pending``, rows with ``tool:``)::

   power: workload: total 69.237 mW, standard cells 37.932, SRAMs 19.305 by Liberty and 12.000 stated for 10 macros
   power: PASS idle 1.907 mW is 5.0% of full load 37.932 mW (limit 15%)
   power goals: PASS standard cells 37.932 mW, at most 37.97 mW
   power goals: PASS total with the SRAMs 69.237 mW, at most 70.76 mW
   ir: feed through vias, VDD: 7.01 mV, 1.113% of 0.63 V, worst at (52.100, 75.600), g_lane[0].u_lane.u_lut.u_ram_low (fakeram7_128x64)
   ir: PASS worst drop 1.113% of the supply, goal 1.25%

Each lane's low bank is clocked in 54.5% of the workload's cycles and its
high bank in 44.9%, so one bank of each lane is clocked in nearly every cycle
of the stream, as planned. A low bank draws 2.30 to 2.31 mW and a high bank
1.91 to 1.92 mW by Liberty. The drop check reads release 3.0's layout
0.849% (ideal feed) and 1.051% (through vias) against the sign-off's 0.872%
and 0.968% (run 27), so its figures near an SRAM are about 0.5 mV high.

The hand-off read-back fails in shift mode at SS by 5.28 ps (limit 1 ps)::

   readback: FAIL shift slow setup 5599.18 ps at register and macro endpoints (5599.18 ps with the ports), final report 5593.9 ps, 5.28 ps apart

Both timers report the same path, from ``ahb_haddr[7]`` through the AHB
decode to the observation capture's ``ren_in``. They differ at one arc, the
``A3`` to ``Y`` fall of ``u_ahb._0647_`` (``OA331x1`` in R): 67.15 ps in the
layout tool and 62.57 ps in OpenSTA at the same input slew (16.08 ps) and
load (0.97 fF). The Liberty view gives that arc seven conditional timing
groups and a default one, and the two timers take different ones. This is
the cause of the offset between the timers on the AHB ports that has been
open since release 2.0. The path became the worst in shift mode because the
new buffer of the west branch (run 30) adds a level to the hclk and clk_obs
trees in shift mode only, so the shift clock stage added hold buffers on the
AHB inputs (design review, AA5). It has 5.6 ns of slack. The miss is listed
and not mended.

Not run on layouts A and B: the sign-off, the hand-off views, power and
drop. Layout C has 55,545 standard cells with 8,035.1 um2 of cell area
(release 3.0: 54,630 and 7,911 um2).
