Run 22: release 2.0, power attempts
===================================

Run 21's second layout met every limit that it was judged on but missed the
power goal of 28.386 mW by 0.37 mW, with the remaining L and SL cells on
paths that the placement estimate read 20 to 40 ps worse than the routes.
Each attempt below was built from the same placed design in a folder of its
own (``make eco gds BUILD=...``) and judged with ``signoff run ... --only
timing,power,ir`` on a configuration naming that folder.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Change
     - R, L, SL cells
     - ``power_mw - macro_power_mw``
     - Setup, hold (sign-off)
   * - run 21, layout 2
     - b465d93
     - threshold measure at the clock tree stage, 30 ps
     - 37,507, 10,417, 4,811
     - 28.756 mW
     - +39.7, +9.5 ps
   * - 1
     - 04e4dc6
     - the measure again on the global routes, after their repair, 30 ps
     - 39,450, 9,242, 4,036
     - 28.516 mW
     - +31.8, +10.0 ps
   * - 2
     - 84a41de
     - both measures and every repair after the tree at 20 ps
     - 40,420, 8,638, 3,668
     - 28.403 mW
     - +22.5, +9.8 ps
   * - 3
     - not kept
     - attempt 2 with the clock tree stage's measure at 10 ps
     - 40,688, 8,552, 3,559
     - 28.556 mW
     - +19.9, +8.2 ps
   * - 4
     - not kept
     - attempt 2, with flops given a faster flavour only where the repair
       leaves a path short, and the clk_obs tree in L
     - 40,798, 8,643, 3,431
     - 28.392 mW
     - +17.2, +10.5 ps

Attempt 1 took 2,645 more cells to R on the global routes. Attempt 2 rests
on the comparison of own and sign-off timing over all 14,588 endpoints of
run 21's layouts, where own timing read at most 14.3 ps better than the
sign-off's, so 20 ps keeps the sign-off's setup positive. It took 970 more
cells to R. Attempt 3 went further at the clock tree stage, where the
placement estimate is pessimistic for most paths, but not for all: the
global routes then found 20 paths under 0 (worst -52.9 ps), and their
repair gave more cells L and SL back and added 73 hold buffers than
attempt 2's, so it drew more power.

Between attempts 2 and 3, the resizer's own power recovery
(``repair_timing -recover_power 100 -setup_margin 20``) was tried after the
measure at the clock tree stage. It took its own changes back ("it saved no
area, or it cost slack") and changed nothing.

Attempt 4 came within 0.006 mW of the goal, but its hand-off read-back
failed in shift mode at SS: the model's arc to ``scan_out[0]``, whose last
flop sits on the clk_obs tree, lay 1.12 ps from the netlist, over the 1 ps
allowed, as in release 1.2's attempts with L trees (design review, Y2). At
the global routes and in the ECO stage no flop had to go faster once the
repair had run.

After attempt 2 the breakdown's bound for the data cells and flops still in
L or SL with 40 ps of own slack or more is 0.22 mW (1,941 cells). The rest
lie on paths with 25 to 50 ps, which the 20 ps margin holds. The static drop
is 1.01% on VSS at the ideal feed in attempts 1 and 2 (run 21), and 1.14%
fed through vias in attempt 1.
