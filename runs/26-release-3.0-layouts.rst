Run 26: release 3.0, layouts 1 to 4
===================================

The flow of the plan (release history, Release 3.0) built four layouts
from synthesis to GDS, each in about 12 minutes on eight threads. Layouts 1
and 2 were judged with ``signoff run signoff/piedmont.toml --only
timing,power,ir``, ``make ir-top-vias``, ``make check-own`` and ``make
check-clocks``. Layout 4 is the one signed off in run 27.

Layout 1 (commit f7dc03a)
-------------------------

Trees of ``BUFx8`` and ``BUFx12``, no ``BUFx16f`` in any repair, and the
constraints read once the wires of the clock tree, route and ECO stages are
estimated (design review, Z8 and Z11). The router left no violation. The
sign-off met setup and hold and both goals with the ideal feed, but the drop
fed through vias missed::

   PASS  slack        45 of 45 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=70.41 period_ns=0.6781 setup_slack_ns=0.017731 hold_slack_ns=0.008417
   piedmont-grid-vias: ir_drop_pct 1.2552, ir_drop_mv 7.908

   VSS worst at 128.93,110.16 (M1): 7.21 mV: M1 2.97 M2 0.35 M5 0.06 M6 0.25 M7 1.83 M8 0.88 V1 0.36 V5 0.38

The worst point is lane 1's SRAM clock buffer (``BUFx12``), placed beside the
SRAM's clock pin in the top row where the rows start east of lane 1's LUT
halo. The nearest M5 strap of VSS is 3.7 um east, so the rail end is fed from
one side, as the review expected for the rail ends at the halos (Z7). The
``BUFx16f`` spot of release 2.0 no longer leads.

Fix (commit 07c0deb): the grid stage lays an M5 pair (VDD 0.36 um and VSS
0.552 um from the halo edge, 0.12 um wide) beside each SRAM halo side that
rows abut and no strap feeds within 1.2 um, 16 straps in all, with via
stacks to every M2 rail and M6 strap of their net. The rails, the straps from
M6 up and the abstract's supply pins stay release 1.3's.

Layout 2 (commit 07c0deb)
-------------------------

The drop through vias fell to 0.964% (6.08 mV, VSS at an M4 pin of lane 1's
SRAM) and with the ideal feed to 0.862%. Setup and hold held (+18.0 and
+9.8 ps at sign-off), and standard-cell power fell to 37.007 mW. But the
router had left 2,436 violations, all of the kind "Rect Only" on M3 at the new
via stacks, and the route, ECO and final stages went on, because the stage
check reads no routing faults. The M3 pads of the two stacked vias formed a
cross, where the grid's own stacks carry one M3 fill over both.

The hand-off read-back failed in functional mode at SS: OpenSTA read
17.98 ps of setup and the final report 10.6 ps. The layout tool's worst path
was a frame output, where it takes the output delay's reference pin up to
31.5 ps more strictly (``make report-reference-pin``), and OpenSTA's worst
lay at a register.

Fixes: an M3 fill over each rail-end stack (commit c12c59f), the route, ECO
and final stages stop on any router violation (commit 9813414), and the
read-back compares the worst slack at register and macro endpoints, which the
extraction now reports beside the worst over all endpoints (commit 0c97e6a).

Layout 3 (commit 9813414)
-------------------------

The router left no violation, but the global routes read -180.5 ps of setup
at SS on ``iq_tx_on`` into the gate enables ``u_gate.enable_lane*``, and
repair reached only -135.4 ps on five endpoints. The shift clock stage's hold
repair had put seven buffers on that input. It chose the shift-mode port
reference register when it read the constraints, before any wire was
estimated. Timed with the reference chosen on the estimated wires, the same
path kept 110.9 ps of hold at FF, so the buffers were not needed (design
review, Z4). The run was stopped at the route's extraction.

Fix (commit 5538adc): the shift clock stage reads the constraints again once
the padded tree's wires are estimated, before its hold repair, and the shift
timing report and the hand-off constraints read them once the parasitics are
loaded, as the sign-off does.

Layout 4 (commit 5538adc)
-------------------------

The shift clock stage inserted 772 hold buffers (925 in layout 1). The
global routes met setup after repair (+18.0 ps at the threshold measure),
the router left no violation in the route, ECO and final stages, and the
flow's own extraction read +17.9 ps of setup at SS and +10.1 ps of hold at
FF after the ECO stage. Its sign-off is run 27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 2
     - Layout 4 (run 27)
   * - setup at SS, hold at FF (sign-off)
     - +17.7, +8.4 ps
     - +18.0, +9.8 ps
     - +12.7, +9.8 ps
   * - standard-cell power (sign-off)
     - 37.186 mW
     - 37.007 mW
     - 37.009 mW
   * - own power check, idle share
     - 37.748 mW, 5.0%
     - 37.614 mW, 5.0%
     - 37.583 mW, 5.0%
   * - drop, ideal feed and through vias
     - 1.079%, 1.255%
     - 0.862%, 0.964%
     - 0.872%, 0.968%
   * - SLVT share
     - 17.7%
     - 18.3%
     - 17.5%
   * - router violations
     - 0
     - 2,436
     - 0
