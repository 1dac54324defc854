Runs
====

Each run that decided something has a record beside this table. Timing is at
SS for setup and FF for hold, in ps; area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01 depth trial
     - 773bb6a
     - synthesis at depths 2 to 5
     - -67 to -82 (estimate)
     -
     -
     -
     -
     - 8,879 to 11,620
   * - 02 first placement
     - c78ceff to d81cb38
     - detailed placement
     - +30.6
     - 0
     - -4.8 (hclk)
     -
     -
     - about 7,000
   * - 03 clock tree and routing
     - 1d27ab1 to 149103c
     - GDS
     - +14.6
     - 0
     - +10.6
     - 0
     - 0 (router)
     - 7,300
   * - 04a first sign-off
     - e4df7e5
     - sign-off: FAIL (structure, equiv, rtl)
     - passed (not kept)
     - 0
     - passed (not kept)
     - 0
     - 0
     - not kept
   * - 04 first whole sign-off
     - 02a2fdb
     - sign-off: PASS
     - +14.6
     - 0
     - +9.7
     - 0
     - 0
     - 7,351
   * - 05 sign-off, centred trunk channel
     - a4b192f
     - sign-off: PASS
     - +20.6
     - 0
     - +9.2
     - 0
     - 0
     - 7,323
   * - 06 setup limits, repair margin trial
     - 90561ef, trial B not committed
     - final, sign-off's slack group only
     - +50.8 (trial B)
     - 0
     - +10.0
     - not checked
     - 0 (router)
     - 7,322
   * - 07 sign-off after the closure round
     - ce3e701
     - sign-off: PASS
     - +41.8
     - 0
     - +9.7
     - 0
     - 0
     - 7,604
   * - 08 release 1.0
     - 2d4cc2e
     - release sign-off: PASS
     - +41.8
     - 0
     - +9.7
     - 0
     - 0
     - 7,604
   * - 09 supply ECO on release 1.0
     - 70ecb37
     - ECO sign-off: PASS, IR 0.82% and 0.78%
     - +41.7
     - 0
     - +9.7
     - 0
     - 0
     - 7,604
   * - 10 release 1.1
     - 70cbaba
     - release sign-off of both configurations: PASS
     - +41.7
     - 0
     - +9.7
     - 0
     - 0
     - 7,604
   * - 11 release 1.1 fed through vias
     - 1216251
     - IR check only: PASS, 0.90% and 1.02%
     -
     -
     -
     -
     -
     - 7,604
   * - 12 make signoff at the final scripts
     - b7d4396
     - sign-off of both configurations: PASS, own checks PASS
     - +41.7
     - 0
     - +9.7
     - 0
     - 0
     - 7,604
   * - 13 power breakdown of release 1.1
     - ed27e47
     - sign-off timing, power and IR only: PASS, 29.786 mW of standard cells
     - +41.7
     - 0
     - +9.7
     - 0
     -
     - 7,604
   * - 14 power ECO attempt 1, threshold swaps
     - 35365a4
     - ECO, sign-off timing, power, IR, frozen: 28.386 mW; frozen failed on the scan clock buffer
     - +15.0
     - 0
     - +10.3
     - 0
     -
     - 7,604
   * - 15 power ECO attempt 2, power order and clock trees
     - 8d08a56
     - ECO, same checks: 27.807 mW; port registers 21.9 ps, model read-back 1.12 ps
     - +15.0
     - 0
     - +9.8
     - 0
     -
     - 7,604
   * - 16 power ECO attempt 3, clock trees held together
     - 8d08a56
     - ECO, same checks: 27.760 mW; model read-back 1.11 ps
     - +15.0
     - 0
     - +9.8
     - 0
     -
     - 7,604
   * - 17 whole sign-off of release 1.2's layout
     - a49b4e0
     - sign-off: all passed but the power goal (open, 28.386 mW) and the record; own checks PASS
     - +15.0
     - 0
     - +10.3
     - 0
     - 0
     - 7,604
   * - 18 release 1.2
     - 765ac13
     - release sign-off: 1.0 PASS, 1.1 PASS, 1.2 FAIL on the open power goal only; own checks PASS
     - +15.0
     - 0
     - +10.3
     - 0
     - 0
     - 7,604
   * - 19 release 1.3 sign-off
     - d4cf376
     - functional ECO, whole sign-off with record: all pass but the ECO's power goal (28.570 against 28.486 mW); own checks PASS
     - +14.6
     - 0
     - +10.4
     - 0
     - 0
     - 7,651
   * - 20 release 1.3
     - dd3e5cd
     - release sign-off: 1.0 PASS, 1.1 PASS, 1.2 and 1.3 FAIL only on their power goals; own checks PASS (1.3's self-test passed when rerun alone)
     - +14.6
     - 0
     - +10.4
     - 0
     - 0
     - 7,651
   * - 21 release 2.0 first layouts
     - 30b788f, b465d93
     - GDS, sign-off timing, power and IR: the route repair undid the threshold measure (29.60 mW); then 28.756 mW, goal missed
     - +39.7
     - 0
     - +9.5
     - 0
     - 0
     - not recorded
   * - 22 release 2.0 power attempts
     - 04e4dc6 to 41cb70b
     - GDS, sign-off timing, power and IR of five attempts: 28.516, 28.403, 28.556 and 28.392 mW, and 28.325 mW with a failed read-back
     - +22.5
     - 0
     - +9.8
     - 0
     - 0
     - not recorded
   * - 23 release 2.0 sign-off
     - 41cb70b
     - whole sign-off with record: SIGNOFF PASS, both goals met (28.382 mW); own checks PASS, own power check 28.768 mW against 28.710 mW
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 7,674
   * - 24 release 2.0
     - c37bd87
     - release sign-off from a clean clone: SIGNOFF PASS under the release bars; own checks PASS; final DEF equal to run 23's
     - +23.8
     - 0
     - +10.0
     - 0
     - 0
     - 7,674
   * - 25 release 3.0 trial
     - f1e6739
     - synthesis and placement at 678.1 ps: 72 failing endpoints, two beyond 5% (lane 3, -35.4 ps); the clock tree stage met setup and hold
     - -35.4
     - -530.3
     - +6.5
     - not run
     - not run
     - 11,321
   * - 26 release 3.0 layouts
     - f7dc03a to 5538adc
     - GDS of four layouts: drop through vias 1.255% at a rail end (layout 1), 2,436 router violations at the new straps' vias (layout 2), -135 ps at the I/Q input from shift-mode hold buffers (layout 3, stopped), clean (layout 4)
     - +17.9
     - 0
     - +10.1
     - 0
     - 0
     - 7,911
   * - 27 release 3.0 sign-off
     - bbbd41f
     - whole sign-off with record at 678.1 ps: SIGNOFF PASS, goals met (37.009 mW, 0.872%); own checks PASS, own power check 37.583 mW, 31.317 mW at 1228.8 MHz
     - +12.7
     - 0
     - +9.8
     - 0
     - 0
     - 7,911
   * - 28 release 3.0
     - a58042a
     - release sign-off from a clean clone: SIGNOFF PASS under the release bars; own checks PASS; final DEF equal to run 27's; DRC seeds 1 to 3 passed
     - +12.7
     - 0
     - +9.8
     - 0
     - 0
     - 7,911
   * - 29 release 4.0 trial
     - ced3d67
     - detailed placement, banked LUTs at 678.1 ps: placed setup by unit, bank reads and bank gate enables
     - -45.5 (placed)
     - -989.6
     -
     -
     -
     - 11,189
   * - 30 release 4.0 clock tree
     - 093e417
     - clock tree stage twice: bank gates hung above the leaves; scan_clk port buffer at its pin (shift offset 84.2 to 41.8 ps on the stage estimate)
     - +12.6 (estimate)
     - 0
     - +5.2 (estimate)
     -
     -
     - 11,477
   * - 31 release 4.0 layouts
     - 71b43e9
     - RTL with the lanes' registered LUT write, placed trial (-17.2 ps, none beyond 5%), three routed layouts; bank gates ICGx8DC in SL; clock check met on extraction
     - +17.7
     - 0
     - +11.7
     - 0
     - 0
     - 8,035
   * - 32 release 4.0 sign-off
     - a270ed4
     - whole sign-off with --record: SIGNOFF OPEN, 26 passed, power and drop checks stop on the locked 256x64 macro power (tool rows), since the limits named a macro the layout does not hold (run 34); own power and drop checks pass; shift read-back 5.28 ps apart; path report passed at 3a67130
     - +12.5
     - 0
     - +11.6
     - 0
     - 0
     - 8,035
   * - 33 release 4.0
     - 2eac477
     - release run from a clean clone on an empty build: SIGNOFF FAIL under the release bars on the tool rows (power, ir, goals), 26 passed; final DEF equal to run 32's; own checks as run 32; the cause was the limits, which named a macro the layout does not hold (run 34)
     - +12.5
     - 0
     - +11.6
     - 0
     - 0
     - 8,035
   * - 34 release 4.0
     - 486879d, ea90335
     - whole sign-off with --record on the corrected limits: SIGNOFF PASS, 29 passed; goals met (std-cell power 37.322 mW, total 68.671 mW, drop 0.839% ideal, 0.965% through vias); every stage rebuilt by date, final DEF equal to run 32's; read-back against joined inputs one by one: 68 of 68
     - +12.5
     - 0
     - +11.6
     - 0
     - 0
     - 8,035
   * - 35 release 4.0
     - 611d1da
     - release run from a clean clone on an empty build, after CI passed on the same commit: SIGNOFF PASS under the release bars, 29 passed, record 22 of 22; every own check passed, read-back 68 of 68; final DEF equal to run 32's
     - +12.5
     - 0
     - +11.6
     - 0
     - 0
     - 8,035
   * - 36 release 4.0 area
     - run 34's build
     - area by stage, unit, class and drive read from the stage databases; starting utilization 57.8% at the floorplan stage
     - +12.5
     - 0
     - +11.6
     - 0
     - 0
     - 8,035
   * - 37 release 5.0 measures
     - a921d22 and scratch changes
     - clock tree stage; area measures tried alone (chains by leaf, hold buffers, downsizing, margin, area goal, RTL widths); best flow combination -302.1 um2 after the shift clock stage
     - +12.3 to +17.7 (stage estimate)
     - 0
     - +5.0 to +9.8
     -
     -
     - 7,708 to 7,994 (shift clock stage)
   * - 38 release 5.0 trial
     - 4c10555 with the RTL and flow of b4cb650 to 8d9f952
     - shift clock stage; synthesis 7,094.8 um2 (55.7% start), placed -10.7 ps with none beyond 5%, 7,498.0 um2 after the shift clock stage
     - -0.2 (clock tree stage)
     - -0.2
     - +5.7
     -
     -
     - 7,498 (shift clock stage)
   * - 39 release 5.0 first layout
     - 421c779
     - make signoff: SIGNOFF FAIL, 27 passed; cell area 7,535.4 um2 over the goal of 7,231, 16 pins over the slew limit, record of release 4.0
     - +20.9
     - 0
     - +8.6
     - 0
     - 0
     - 7,535
   * - 40 release 5.0 attempts
     - 421c779 and scratch changes
     - final layout in each area attempt, synthesis in each start attempt; best 7,460.5 um2 (clock tree stage at 18 ps with downsizing on the global routes), start 55.1% at best
     - +17.7 to +18.1 (flow)
     - 0
     - +8.6 to +10.2
     - 0
     -
     - 7,461 to 7,574
   * - 41 release 5.0 sign-off
     - 3872b60
     - make signoff --record: SIGNOFF FAIL on the area goal alone (7,465.9 um2 against 7,231), 28 passed; power 36.484 and 67.832 mW, drop 0.835%, every own check passed, read-back 68 of 68
     - +20.2
     - 0
     - +3.3
     - 0
     - 0
     - 7,466
   * - 42 release 5.0
     - 905618d
     - release run from a clean clone on an empty build, after CI passed on the same commit: SIGNOFF FAIL under the release bars on the open area goal alone, 28 passed, record 22 of 22; every own check passed; final DEF equal to run 41's
     - +20.2
     - 0
     - +3.3
     - 0
     - 0
     - 7,466
   * - 43 release 6.0 trial
     - 59b9cf2 to 131c7c6
     - shift clock stage on the new outline (183.168 x 114.480 um), starting utilization 53.5%
     - -17.4 (placed), -7.1 (clock tree)
     - -7.5 (clock tree)
     - +10.5 (shift clock)
     -
     -
     - 7,473
   * - 44 release 6.0 sign-off
     - 3512fcc
     - first layout; make signoff --record: SIGNOFF PASS, 29 passed; area 7,491.1 um2, power 36.275 and 67.624 mW, drop 0.793%; the hand-off self-test's joined-inputs case no longer failed (fixed in e991d5a)
     - +13.7
     - 0
     - +10.0
     - 0
     - 0
     - 7,491
   * - 45 release 6.0
     - 2fd1c66
     - release run from a clean clone on an empty build: SIGNOFF PASS under --release, 29 passed, record 22 of 22, every own check passed, final DEF equal to run 44's, 39 minutes
     - +13.7
     - 0
     - +10.0
     - 0
     - 0
     - 7,491
   * - 46 release 6.1 resynthesis
     - f7d0e99 with the ECO's patches in place
     - final layout of the resynthesized fix (45,473 cells, starting utilization 52.9%), not kept
     - +14.3 (flow)
     - 0
     - +8.6 (flow)
     - 0
     -
     - 7,456
   * - 47 release 6.1
     - 35bd2da
     - bus reset ECO on release 6.0's final layout, whole sign-off with --record: SIGNOFF PASS, 30 passed; own equivalence without a verdict, then passed at 73cb07b with the patched copy's hints
     - +13.7
     - 0
     - +10.0
     - 0
     - 0
     - 7,491
   * - 48 release 6.1
     - b3aade5
     - release run from a clean clone on an empty build: SIGNOFF PASS under --release, 30 passed, record 22 of 22, every own check passed, both final DEFs equal to run 47's, 55 minutes
     - +13.7
     - 0
     - +10.0
     - 0
     - 0
     - 7,491
