Run 16: power recovery, attempt 3, threshold swaps and the clock trees held together
=====================================================================================

Attempt 2 (run 15) showed that the clock trees hold 0.63 mW, and failed the
port registers' spread because its trim aimed each region at 260 ps as the
ECO measured it. Attempt 3 goes back to attempt 1's order of the data swaps
(most slack first), slows the same 285 tree buffers from SL to L, and then
moves every region's leaves by the same amount: the mean rise of the
regions whose pads cannot be made faster (lanes 1 and 3, 20.4 ps). The
capture region, which holds no port register, keeps its latency. A shift
measured within the ECO's session does not depend on that session's offset
against the clock check. ``make power POWER_MEASURES="threshold
clock_leaves common_leaves"`` ran at commit 8d08a56, and was judged as runs
14 and 15.

The planned third attempt, downsizing and buffer removal, was not run. Its
bound after the swaps is 0.16 mW for downsizing and 0.04 mW for repair
buffers (run 14's breakdown: 0.115 and 0.021 mW on the swapped layout),
against a gap of 1.0 mW that attempts 1 and 2 leave, so it could not reach
the target, and it would reroute nets that the sign-off's extraction of
release 1.1 no longer covers.

.. list-table::
   :header-rows: 1

   * - Tap
     - Leaf mean, release 1.1
     - Leaf mean, attempt 3
     - Furthest leaf from 260 ps
   * - lane 1
     - 259.8 ps
     - 281.9 ps
     - 24.5 ps
   * - lane 3
     - 260.6 ps
     - 279.1 ps
     - 26.4 ps
   * - lane 0
     - 257.8 ps
     - 276.7 ps
     - 27.5 ps
   * - lane 2
     - 261.4 ps
     - 278.2 ps
     - 26.0 ps
   * - front
     - 258.3 ps
     - 282.8 ps
     - 25.0 ps
   * - capture
     - 259.7 ps
     - 253.2 ps
     - 9.5 ps

(clock check, SS, functional mode; level, bank and always-on lie between.)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Attempt 1 (run 14)
     - Attempt 2 (run 15)
     - Attempt 3
   * - Full-load standard-cell power, own check
     - 30.110 mW
     - 28.710 mW
     - 28.170 mW
     - 28.170 mW (-6.4%)
   * - ``power_mw - macro_power_mw``
     - 29.786 mW
     - 28.386 mW
     - 27.807 mW
     - 27.760 mW (-6.8%)
   * - sequential, combinational, clock (sign-off)
     - 11.342, 14.300, 4.144 mW
     - 11.231, 13.015, 4.141 mW
     - 11.083, 13.215, 3.509 mW
     - 11.224, 13.027, 3.509 mW
   * - Idle and its share (own check)
     - 1.566 mW, 5.2%
     - 1.196 mW, 4.2%
     - 1.094 mW, 3.9%
     - 1.061 mW, 3.8%
   * - SLVT share
     - 13.7%
     - 7.3%
     - 7.3%
     - 6.8%
   * - Setup at SS, hold at FF (sign-off, both modes)
     - +41.7 ps, +9.7 ps
     - +15.0 ps, +10.3 ps
     - +15.0 ps, +9.8 ps
     - +15.0 ps, +9.8 ps
   * - IR drop, VDD and VSS
     - 0.82%, 0.78%
     - 0.81%, 0.77%
     - 0.77%, 0.73%
     - 0.77%, 0.73%
   * - Insertion at SS, func and shift
     - 273.3 ps, 317.2 ps
     - 273.3 ps, 334.3 ps
     - 286.4 ps, 330.3 ps
     - 287.5 ps, 331.4 ps
   * - Skew, SS and FF
     - 21.3 ps, 17.1 ps
     - 21.3 ps, 17.1 ps
     - 44.3 ps, 26.9 ps
     - 35.2 ps, 25.5 ps
   * - Port registers from their mean, SS and FF
     - 4.6 ps, 6.1 ps
     - 4.6 ps, 6.0 ps
     - 21.9 ps, 11.7 ps
     - 9.2 ps, 7.7 ps
   * - Frozen: resized, moved, rerouted
     -
     - 17,447, 0, 0
     - 12,945, 0, 0
     - 17,604, 0, 0

Attempt 3 met every limit that the clock check holds, and the sign-off's
timing, power and IR checks passed. Its frozen check failed only on
``clock_tree`` (287 changes), which the attempt changes on purpose. The
hand-off read-back failed as in attempt 2: the shift-mode model at SS gives
``scan_out[0]`` 1.11 ps from the netlist, against the 1 ps that the
read-back allows (the port has 5.96 ns of setup slack, and the model is the
pessimistic side). Attempt 1, which leaves the clock trees alone, passed
the same read-back (68 of 68).

No attempt reached the target of 26.80 mW (sign-off) and 27.09 mW (own
check). The best, attempt 3, misses by 0.96 mW and 1.08 mW. What limits the
recovery is the paths' slack: after attempt 1's swaps 1,086 endpoints lie within
10 ps of the 15 ps margin, and the L and SL cells left on the data paths
hold 2.0 mW of internal power on paths with under 25 ps (run 14). Most of the
remaining power is in the flops (11.2 mW, mostly their clock pins) and the
clock network's wires and pins (2.2 mW of switching), which no change of
cells reaches.
