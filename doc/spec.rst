Piedmont-RFPWM specification
============================

Piedmont-RFPWM is the multilevel polar RF-PWM modulator of one transmit chain.
Each cycle of ``clk_dp`` (1474.56 MHz in release 3.0, 1228.8 MHz in release
2.0) it takes one baseband I/Q sample from the DFE upsampler, converts it to
envelope and phase, chooses one of eight supply levels with a second-order
noise-shaped selector, and drives one 91-bit frame to the DTC drivers. The
frame carries the supply level and, for each of four PWM slots, a rising and a
falling edge code with presence flags. One sample goes in and four slots come
out every cycle, with no stall.

The block is ASAP7, hardened flat as the level ``piedmont``. Ports, registers
and the outcome of every access are in the interface description
(Piedmont-RFPWM interface). This document gives the arithmetic bit by bit, the
pipeline, the clocking and reset behaviour, the floorplan, the clock trunk
plan, the power grid and the scan plan.

Notation
--------

Every value is an integer. ``a >>> n`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat(x, lo, hi)`` clamps ``x`` to the closed
range. ``x mod 2^n`` keeps the low ``n`` bits. A phase is a fraction of a turn
in unsigned binary, so a 16-bit phase has 65536 steps per turn and wraps. The
sample presented in clk_dp cycle ``n`` is called sample ``n``. Slot ``s = 4n + k``
is slot ``k`` (lane ``k``) of sample ``n``.

Input register
--------------

The input register samples ``iq_i``, ``iq_q`` (two's complement), ``iq_valid``
and ``iq_tx_on`` at every rising edge of clk_dp, on the ungated trunk. It
forms two flags that travel with the sample through the whole pipeline:

* ``valid = iq_valid & iq_tx_on``
* ``first = iq_tx_on & ~tx_on_previous``, where ``tx_on_previous`` is
  ``iq_tx_on`` as sampled one cycle earlier (0 after reset). A sample with
  ``first`` set starts a burst, whether or not it is valid.

Every unit treats a sample with ``valid`` low as carrying no data, as
described below, so the frame is a function of the valid samples, their
timing, and the registers alone.

Polar conversion (``polar_cordic``)
-----------------------------------

A vectoring CORDIC converts ``(I, Q)`` to a 17-bit envelope and a 16-bit
phase. The internal ``x`` and ``y`` are 20-bit signed and the angle ``z`` is a
20-bit phase (``2^20`` per turn).

1. Quadrant fold. If ``I < 0``: ``x = (-I) << 2``, ``y = (-Q) << 2``,
   ``z0 = 2^19``. Otherwise ``x = I << 2``, ``y = Q << 2``, ``z0 = 0``. Then
   ``z = 0``.
2. Sixteen iterations, ``i = 0 .. 15``. If ``y >= 0``:
   ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A[i]``.
   Otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
   ``z' = z - A[i]``. Both right-hand sides use the values before the
   iteration.
3. Gain correction. ``env = sat((x16 * 19898) >> 15, 0, 131071)`` where
   ``x16`` is ``x`` after the last iteration. 19898 is ``2^15 / K`` rounded,
   with ``K = 1.646760`` the CORDIC gain, so ``env`` is close to
   ``4 * sqrt(I^2 + Q^2)``. A full-scale sample on either axis (magnitude
   32767) then reaches the top of level 7, and only samples beyond the unit
   circle, near the diagonals, are clamped.
4. Phase. ``phase = ((z0 + z + 8) mod 2^20) >> 4``, a 16-bit phase.

The arctangent table is ``A[i] = round(atan(2^-i) * 2^20 / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A[i]
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A[i]
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

The fold takes one stage, the iterations two per stage over eight stages, and
the gain correction one stage, so the unit has ten stages. ``x`` never exceeds
``4 * 46341 * K = 305250``, which fits 20 bits.

Level selector (``level_selector``)
-----------------------------------

The supply has eight levels. Level ``L`` has base ``B(L) = L * 2^14`` and a
span of ``2^14``, so levels 0 to 7 cover the envelope range ``0 .. 2^17 - 1``.
The register ``DWELL`` gives the minimum dwell ``dwell_min`` (0 to 15 cycles).
A level is therefore held for at least ``max(dwell_min, 1)`` clk_dp periods,
which at the reset value of 2 is 1.36 ns in release 3.0 and 1.63 ns in
release 2.0 (Piedmont-RFPWM interface, Carrier and dwell settings).
The loop shapes the error of all four slots of a sample with a second-order
noise transfer function, at every dwell. Its state advances only on valid
samples:

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Contents
   * - ``e1``, ``e2``
     - 17-bit signed
     - slot 3 error of the last and of the second-last valid sample
   * - ``s1``, ``s2``, ``s3``
     - 19-bit signed
     - sum of the slot 0, 1 and 2 errors of the last three valid samples
   * - ``fb1``, ``fb2``
     - 19-bit signed
     - ``fb`` of the last two valid samples
   * - ``q1``
     - 4-bit unsigned
     - remainder of the last valid sample's feedback sum
   * - ``level``
     - 3 bits
     - current level
   * - ``count``
     - 4 bits
     - cycles since the last level change, up to 15

After reset every state is 0, except ``count = 15``.

For every sample, valid or not, in one cycle:

1. If ``first`` is set, ``e1``, ``e2``, ``s1`` to ``s3``, ``fb1``, ``fb2``
   and ``q1`` are taken as 0 for this sample.
2. The feedback sum is
   ``F = 4 * e1 - 3 * e2 + 5 * s2 - 4 * s3 + 16 * fb1 - 4 * fb2 + q1``
   (24-bit signed, in sixteenths of an LSB), and ``fb = F >>> 4``.
3. If the sample is valid, ``v = env + fb`` (20-bit signed) and the candidate
   level is ``cand = 0`` when ``v < 0``, else ``min(v >> 14, 7)``. This is a
   compare on the top six bits of ``v``. If the sample is not valid,
   ``cand = 0``.
4. The level changes only when the current one has been held long enough:
   ``new_level = cand`` if ``cand != level`` and ``count >= dwell_min``,
   else ``new_level = level``.
5. ``count`` becomes 1 when the level changes, else ``min(count + 1, 15)``.
   A level therefore stays for at least ``dwell_min`` cycles, and the rule
   holds for every change of ``dtc_level``, the return to level 0 after a
   burst included. ``count`` is kept across bursts.
6. If the sample is valid, for each slot ``k = 0 .. 3``:
   ``x[k] = env_k + fb``, ``xb[k] = sat(x[k], 0, 2^17)``,
   ``t[k] = xb[k] + ((x[k] - xb[k]) >>> 1) - B(new_level)``,
   ``r[k] = sat(t[k], 0, 2^14 - 1)`` and
   ``c[k] = sat(t[k] - r[k], -2^16, 2^16 - 1)``, where ``env_k`` is the
   slot's interpolated envelope (Slot lanes, step 1). ``env_3`` is ``env``,
   so ``x[3] = v``. ``r[k]`` equals ``sat(x[k] - B(new_level), 0, 2^14 - 1)``.
   Then ``e2 = e1``, ``e1 = c[3]``,
   ``s3 = s2``, ``s2 = s1``, ``s1 = c[0] + c[1] + c[2]``, ``fb2 = fb1``,
   ``fb1 = fb`` and ``q1 = F mod 16``. If the sample is not valid, the state
   keeps its values, or becomes 0 on a ``first`` sample.

``r[k]`` is the residual that lane ``k`` delivers (Slot lanes, step 2), and
``c[k]`` the part of ``env_k + fb`` that no pulse at ``new_level`` can
deliver, of which only half is counted where it lies beyond the envelope
range. It is non-zero when the dwell holds a level that the envelope has
left, when the level changes and slots 0 to 2, which lie between the previous
envelope and this one, fall outside the new level's span, and at the ends of
the envelope range. The upper bound of ``xb`` is ``2^17``, one above the
range, so that the halved value above it is ``(x >>> 1) + 2^16``, which
needs no carry below bit 16. Both forms give the same ``t`` at ``2^17``.

Within the envelope range slot ``k`` delivers
``B(new_level) + r[k] = env_k + fb - c[k]``, so the mean
over the four slots misses the mean of ``env_k`` by
``fb - (c[0] + c[1] + c[2] + c[3]) / 4``. With ``u = c[3] / 4`` and
``w = (c[0] + c[1] + c[2]) / 4``, and with ``z^-1`` a delay of one valid
sample, step 2 is, but for the rounding,

``fb = ((z^-1 - 3/4 z^-2) u + (5/4 z^-2 - z^-3) w) / (1 - z^-1 + 1/4 z^-2)``

and the mean error is ``-Na(z) u - Nb(z) w`` with

``Na = (1 - z^-1)^2 / (1 - z^-1 / 2)^2`` and
``Nb = (1 - z^-1)^2 (1 + z^-1) / (1 - z^-1 / 2)^2``.

Both have a double zero at DC. The error of slots 0 to 2 depends on the level
of its own sample, which the loop cycle decides, so it is computed in the
next cycle and first fed back to the sample after next. ``Nb`` is the
transfer function that keeps the double zero with that extra delay, and it
has a third zero at ``z = -1``. The double pole at 1/2 holds the gain of
``Na`` to at most 16/9 (at ``z = -1``) and that of ``Nb`` to 2.38 (near
0.200 of the sample rate, 295 MHz in release 3.0 and 246 MHz in release
2.0). Feeding back ``q1`` turns the rounding of ``fb`` into first-order
shaped noise, so the sum of the error over a burst stays bounded.

The double pole does not bound the loop where ``c`` follows ``fb`` one for
one: under a held level that the envelope has left, and at the ends of the
envelope range. There every ``c[k]`` moves with ``fb``, and at envelope 0
every ``c[k]`` equals ``fb``, so step 2 becomes
``fb(n) = 1.25 fb(n-1) + 0.5 fb(n-2) - 0.75 fb(n-3)``, whose roots are 1, 1
and -0.75. In these cases the saturation of ``c``, not the double pole,
bounds the loop. Under a
held level this lasts at most the dwell. At the range ends it can last as
long as the envelope stays there, for example through a pause at envelope 0
after a pulse, and the next samples are then delivered far from their
envelope. Counting half of what lies beyond the range makes every ``c[k]``
equal to ``fb / 2`` there, and the recurrence becomes
``fb(n) = 1.125 fb(n-1) + 0.125 fb(n-2) - 0.375 fb(n-3)``, with roots of
magnitude 0.85 (a complex pair) and 0.52. An error left at a range end then
dies out in about 20 samples.

The taps of the two filters sum in magnitude to 1.5 and 2.0. Because ``c``
saturates at ``2^16``, ``|u|`` is at most ``2^14`` and ``|w|`` at most
``3 * 2^14``, and the fed-back remainder adds less than 2, so ``|fb|`` is at
most 122,882 and ``v`` fits 20 bits.

The analysis of the level loop (Level loop shaping analysis,
``tests/shaping``) measures the in-band error of the delivered envelope and
the saturation of ``c`` at dwells 0 to 4 and 8, and gives the acceptance
bounds. The channel is 100 MHz at both speed grades, so it is a smaller part
of the band at 1474.56 MHz. On the bench's workload signal the in-band error
is -66.5 dB at the reset dwell of 2 and -51.9 dB at a dwell of 3 at
1474.56 MHz, and -61.2 dB and -44.5 dB at 1228.8 MHz, without saturation
(``make shaping-rates``). Note that a dwell of 4 on a full-scale, 100 MHz
noise-like envelope still saturates ``c`` in a few samples in ten thousand
(4 of 40,000 at 1474.56 MHz, 17 at 1228.8 MHz), and that a dwell of 8 cannot
follow such an envelope at all.
These are open limits of the level loop, which firmware can see through a
count of saturated samples (Saturation count, below).

The selector passes on, for every sample: ``new_level``, ``fb``, the valid
flag, the envelope ``env_cur`` and the previous envelope ``env_prev``.
``env_prev`` is the envelope of the previous sample if that sample was valid,
else ``env_cur``. The unit has three stages: an input register, the one-cycle
loop, and an output register.

Beside the sample, the input register holds two sums. ``partial`` is an
accumulator of ``16 * env`` (0 for an invalid sample) and every term of
``F`` but ``4 * e1``. Because ``16 * fb + q1 = F``, a valid sample changes
``F - 4 * e1`` by ``e1 + 5 * s1 - 4 * s2 - 4 * fb1`` of the state before it,
and the accumulator adds that sum and replaces the envelope term by the next
sample's. After an invalid sample only the envelope term changes, and a
``first`` sample on either side clears the state terms. ``slot_term`` holds
``5 * s2`` when ``s2`` is the slot sum of the sample just before, which is
taken late in the same cycle, and is 0 otherwise. It joins the accumulator
one valid sample later. The loop cycle passes ``partial``, ``slot_term`` and
``4 * e1`` through one carry-save row, adds, compares the top bits and
selects. It also forms the values of slots 0 to 2 beside ``v`` from the same
row, and their errors are taken from those registered values in the next
cycle, halved beyond the envelope range before the level compare.

The unit has three recurrences of one cycle. None can be pipelined, because
every cycle can bring a valid sample, and each sample needs the result of the
one before, or for the slot errors of the one before that, in its own loop
cycle.

.. list-table::
   :header-rows: 1

   * - Recurrence
     - Registers
     - Operands in the cycle
     - Why it takes one cycle
   * - decision loop
     - ``level``, ``count``, ``e1``, ``fb1``
     - ``partial``, ``slot_term`` and ``4 * e1`` through one carry-save row,
       the final add, the compare of the top six bits of ``v`` with the
       level and the dwell, and the select and saturation of ``c[3]`` for
       either outcome
     - the decision and ``c[3]`` of a sample enter ``v`` of the next one
   * - accumulator
     - ``partial``
     - ``partial``, ``16 * env`` of the next sample and of this one,
       ``e1``, ``slot_term``, ``5 * s1`` when ``s1`` is known, ``-4 * s2``
       and ``-4 * fb1``
     - the next sample's sum must be in the input register when its loop
       cycle starts, and it uses ``e1`` and ``fb1`` that the loop cycle left
       one cycle earlier
   * - slot error sum
     - ``slot_term``, ``s1``
     - the registered values of slots 0 to 2, halved beyond the range, their
       compare with ``level`` and saturation, and ``5 * s`` from one
       carry-save tree (the three errors, the same shifted by two and the
       span constant of the slots above their span) with a single final adder
     - ``c[0]`` to ``c[2]`` need the level that the loop cycle has just
       decided, and ``5 * s`` enters the loop cycle of the sample after next,
       one cycle later

Saturation count
~~~~~~~~~~~~~~~~

The block counts the valid samples in which the loop saturates, so that
firmware can tell when a dwell or a drive level has pushed the loop past its
range. The count is part of the design from release 2.0 on, built in from
synthesis with the level selector and the clk_dp register bank that hold it.
Release 1.3 has the same function, added by an ECO on release 1.2's routed
database, and releases 1.0 to 1.2 have no such count.

A valid sample is saturated when the clamp of step 6 acts on any of its
four slots, that is when ``t[k] - r[k]`` lies outside
``-2^16 .. 2^16 - 1`` for some ``k``. Because
``r[k]`` is 0 below the level's base and ``2^14 - 1`` above its span, this
is ``t[k] < -2^16`` or ``t[k] > 2^16 + 2^14 - 2``. A value that lands exactly
on a bound is not saturated. Each saturated sample adds 1 to the count
``LEVEL_SAT`` (Piedmont-RFPWM interface, Address map), once however many of
its slots saturate, and the count holds at ``0xFFFF``.

The slot values ``x[k]`` are monotonic in ``k``, because the interpolation,
the added ``fb`` and the halving beyond the range all keep order, so slots 0
and 3 hold the extremes of ``t[k]``. A sample saturates exactly when slot 0 or
slot 3 does, and only those two are compared.

The mark is not taken inside the loop cycle. The decision loop and the slot
error sum each fill their cycle, so the mark is formed from registers beside
the loop, and no net of the decision loop gains a load:

1. In the cycle after the loop cycle, the registered value of slot 0 is
   halved beyond the envelope range as for the slot errors. Its top six bits
   (``t[0] >>> 14`` before the level base is taken off) and a flag for its low
   14 bits all at 1 are registered beside the output register. For slot 3,
   ``v`` is formed again as the registered envelope plus the registered
   ``fb``: the low 15 bits and their carry are added in this cycle and
   registered with the high bits of both operands.
2. In the next cycle the high bits of ``v`` are added and ``v`` is halved in
   the same way. The top bits of both slots are compared with the sample's
   level, which the output register now holds. A slot is saturated when the
   difference is below -4 or above 4, or is 4 with the low bits all at 1.
   The register ``saturated`` takes the OR of the two slots and the valid
   flag, so it is 1 for exactly one cycle for each saturated sample.

The registered slot 0 value also feeds the slot error sum, a recurrence, so
the mark's load on those nets must not cost the recurrence its slack. Release
1.3's ECO drove the mark's logic from each bit through one buffer beside its
register. From release 2.0 the layout's timing repair isolates these loads
like any other fanout off a critical path, and the sign-off's slack of the
slot error sum is compared with release 1.3's.

For a sample taken by the input register at edge ``t``, ``saturated`` is set
at edge ``t + 14`` and the count changes at edge ``t + 16``. The count lives
in the clk_dp register bank behind the bank gate (Clocks and clock gating).
The gate's enable adds ``saturated``, so it passes one edge for each
saturated sample, and a flop on the ungated trunk holds the mark for that
edge. A write to ``LEVEL_SAT`` opens the gate like every register write and
clears the count, and the count is 0 while clk_dp is in reset. The count's
16 flops see an edge only for a saturated sample, a write or a reset, so an
idle transmitter pays no clock power for them. Each edge that a saturated
sample opens clocks every flop behind the bank gate, about 350, so a stream
that saturates every sample adds about 0.5 mW at full load. A stream that
saturates a few samples in ten thousand adds nothing that can be measured.

The level gate stays open for 64 cycles after the input register takes
``iq_tx_on`` low, and the last valid sample sets ``saturated`` 14 cycles after
the input register, so ``saturated`` is always 0 once the level gate has
closed and the bank gate closes with it. A write is refused while
``TX_ACTIVE`` is 1 in clk_dp, so a write to ``LEVEL_SAT`` is taken only when
no valid sample has entered the input register for at least 64 cycles. The first
valid sample after it changes the count 16 edges after the input register
takes it, and the write clears the count two edges after it is judged. A
clear therefore never meets an increment. If it did, the clear would win.

Slot lanes (``slot_lane``)
--------------------------

Each of the four lanes computes one slot of every sample. Lane ``k`` works on
slot position ``(k + 1) / 4`` between the previous sample and this one, so
slot 3 lies on the sample itself.

1. Interpolation. ``d = env_cur - env_prev`` (18-bit signed),
   ``env_k = env_prev + ((d * (k + 1)) >>> 2)``.
2. Error feedback and level. ``x = env_k + fb``,
   ``r = sat(x - B(level), 0, 2^14 - 1)``. Adding ``fb`` to every slot
   delivers the correction that the loop counts for the sample. The loop
   counts what each slot fails to deliver, only half of it beyond the
   envelope range (Level selector, step 6), and slot 3 reproduces the loop's
   own ``v``.
3. Level scaling. ``u = min((r * GAIN[level]) >> 14, 2^14 - 1)``, where
   ``GAIN[L]`` is a 16-bit unsigned register per level (``0x4000`` is 1.0).
4. LUT address. ``addr = {level, u[13:9]}`` (8 bits), ``frac = u[8:0]``.
5. LUT read. The word holds, from bit 0 up: ``w0`` (width, unsigned),
   ``ws`` (width slope, signed), ``a0`` (AM-PM phase) and ``as`` (AM-PM slope,
   signed), 16 bits each.
6. Interpolation of the breakpoints.
   ``wi = sat(w0 + ((ws * frac) >>> 9), 0, 32768)`` and
   ``ai = (a0 + ((as * frac) >>> 9)) mod 2^16``. A width is a fraction of a
   carrier cycle (65536 per cycle), so 32768 is a 50% duty.
7. The uncorrected width of the slot is ``uw = wi`` for a valid sample and
   ``uw = 0`` otherwise.
8. Predistortion over the ``DPD_DEPTH`` previous slots, taken before their
   own correction:
   ``cw = (sum over j = 1 .. DPD_DEPTH of WCOEF[j] * uw[s - j]) >>> 15`` and
   ``cp = (sum over j of PCOEF[j] * uw[s - j]) >>> 15``, with the
   coefficients 16-bit signed (Q15). Then
   ``width = sat(uw + cw, 0, 32768)`` and
   ``corr = (ai + cp) mod 2^16``. The lane passes ``width`` and the slot
   phase ``q = (p[k] + phi[k] + corr) mod 2^16`` to its edge slice.

Slot ``s - j`` lies in lane ``(k - j) mod 4`` of sample ``n`` (when
``k >= j``), ``n - 1`` or ``n - 2``. No lane waits for another lane's result
in the same cycle, because every lane registers its ``uw`` at the same stage
and keeps ``ceil(DPD_DEPTH / 4)`` cycles of history. The lane has twelve
stages, from the level selector's output register to the lane's output
register.

The lane's SRAM address is registered in the lane, the macro reads at the
next edge, and its data are registered at the macro's pin face at the edge
after that, so the interpolation multipliers get a full cycle.

Phase interpolation (``phase_align``)
-------------------------------------

``phase_prev`` is the phase of the previous sample if that sample was valid,
else the current phase. ``dp`` is ``phase_cur - phase_prev`` as a 16-bit
signed value, and slot ``k`` gets
``p[k] = (phase_prev + ((dp * (k + 1)) >>> 2)) mod 2^16``. The unit delays
``p[k]`` to the lanes, 11 cycles after the CORDIC output. Lane ``k`` adds it
and the slot's carrier start phase ``phi[k]`` to its own AM-PM phase at its
ninth stage and passes the sum, the slot phase ``q``, to its edge slice.

Carrier NCO (``carrier_nco``)
-----------------------------

A 32-bit phase accumulator advances by ``4 * NCO_FCW`` per sample. It is 0
for the sample that has ``first`` set, so for the ``m``-th sample after it
(``m = 0`` for the first) the start phase of slot ``k`` is
``phi[k] = (((4 * m + k) * NCO_FCW) mod 2^32) >> 16``. The carrier frequency
is ``NCO_FCW / 2^32`` times the slot rate, which is four times the clk_dp
frequency (5898.24 MHz in release 3.0, 4915.2 MHz in release 2.0). Outside a
burst the accumulator's value is not used.

For a carrier ``f_c`` and a clk_dp frequency ``f_clk``, firmware writes
``NCO_FCW = round(f_c * 2^32 / (4 * f_clk))``, and the step of the carrier is
``4 * f_clk / 2^32`` (1.373 Hz in release 3.0, 1.144 Hz in release 2.0). For
a 3.5 GHz carrier at 1474.56 MHz, ``NCO_FCW`` is
``round(3500 / 5898.24 * 2^32) = 2,548,622,222`` (``0x97E8E38E``), which
gives 3,499,999,999.7 Hz. Its phase step per slot is ``NCO_FCW >> 16 =
38,888``, so ``NCO_RECIP`` is ``round(2^26 / 38,888) = 1726`` (``0x06BE``).
The same carrier at 1228.8 MHz takes ``0xB64AAAAB`` and ``0x059E`` (1438).
The words for other carriers are listed in Piedmont-RFPWM interface, Carrier
and dwell settings.

Edge slices (``edge_slice``)
----------------------------

The edge slice of lane ``k`` turns the slot's width and phase into edge codes.
All phase arithmetic is modulo ``2^16``.

1. Output phase ``psi = p[k] + corr``, which is ``q - phi[k]``, so the edge
   slice forms every term below from ``q`` and ``width``. The pulse is centred where the carrier
   phase equals ``theta = -psi``, because the upconverted signal
   ``A cos(wt + psi)`` peaks there.
2. Rise target ``rho = theta - (width >> 1)``; the fall target is
   ``rho + width``.
3. Output state at the slot's start:
   ``h = ((phi[k] - rho) mod 2^16) < width``. The slot's start state is
   ``hv = h & valid & (k > 0 | previous_valid)``, where ``previous_valid`` is
   the valid flag of the previous sample. The first slot after an invalid
   sample therefore starts low, which is where the output is.
4. Distances to the next rise and fall strictly after the slot's start
   (17 bits, 1 to 65536): ``dr = ((rho - phi[k] - 1) mod 2^16) + 1`` and
   ``df = ((rho + width - phi[k] - 1) mod 2^16) + 1``.
5. Codes. ``cr = (dr * NCO_RECIP) >> 16`` and ``cf = (df * NCO_RECIP) >> 16``.
   ``NCO_RECIP`` is the reciprocal of the phase step per slot, programmed as
   ``min(round(2^26 / (NCO_FCW >> 16)), 65535)``, so a distance of one slot
   gives code 1024. A code below 1024 lies inside the slot.
6. Output state at the slot's end. ``hn`` is the ``hv`` of the next slot:
   lane ``k + 1`` of the same sample for ``k < 3``, and lane 0 of the next
   sample for lane 3.

Joining the intervals in this way, each slot starts in the state in which
the previous slot ended, so edges alternate by construction, whatever the
width and phase do between slots. The slot's flags and codes are:

.. list-table::
   :header-rows: 1

   * - valid
     - hv
     - hn
     - Rise
     - Fall
   * - 0
     - 0
     - any
     - none
     - none
   * - 1
     - 0
     - 1
     - ``min(cr, 1023)``
     - none
   * - 1
     - 1
     - 0
     - none
     - ``min(cf, 1023)``
   * - 1
     - 0
     - 0
     - ``cr`` if ``dr < df``, ``cr < 1024`` and ``cf <= 1024``, else none
     - ``min(cf, 1023)`` under the same condition
   * - 1
     - 1
     - 1
     - ``min(cr, 1023)`` if ``df < dr``, ``cf < 1024`` and ``cr <= 1024``,
       else none
     - ``cf`` under the same condition

A code without its flag is 0. In a slot that starts and ends in the same
state, a second edge at code 1024 is held to 1023 because the reciprocal is
rounded: an edge in the last phase step of a slot can give code 1024, and the
pulse must not be lost for it. A second edge further out means that the pulse
belongs to the target's movement, not to the slot, and the pair is dropped. The rise of a slot with ``hv = 0, hn = 1`` is
forced into the slot at code 1023 at most, and so is the fall of a slot with
``hv = 1, hn = 0``. This gives three properties:

* The last valid slot before an invalid sample (the end of a burst or a gap
  in ``iq_valid``) ends low, because the invalid sample's ``hv`` is 0. A pulse
  cut off by the end of a burst gets its fall at code 1023 at the latest.
* After a gap, no fall comes before the first rise.
* Where the target moves so far within one slot that two rises would be due,
  the slot carries the net change of state only, and the surplus pulse is
  dropped. The edges still alternate.

Within one slot with both flags set, the edge with the smaller code comes
first; on equal codes the rise comes first when the slot starts low.

The edge slice has five stages. The fifth is the frame register, which drives
``dtc_rise_code[10k+9:10k]``, ``dtc_rise_valid[k]``,
``dtc_fall_code[10k+9:10k]`` and ``dtc_fall_valid[k]``. The level of the
sample travels with it through lane 0 and edge slice 0, whose frame register
drives ``dtc_level``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros, release 4.0
     - Macros, releases 1.0 to 3.0
     - Clock
   * - LUT of lane ``k`` (256 words of 64 bits)
     - two ``fakeram7_128x64`` banks, ``g_lane[k].u_lane.u_lut.u_ram_low``
       and ``u_ram_high``
     - one ``fakeram_256x64``, ``g_lane[k].u_lane.u_lut.u_ram``
     - the lane's gated clk_dp, through one bank gate for each bank from
       release 4.0 on
   * - transmit capture
     - one ``fakeregfile_128x64``
     - the same
     - write clk_dp, read hclk
   * - observation capture
     - one ``fakeregfile_128x64``
     - the same
     - write clk_obs, read hclk

Release 4.0 builds each lane's LUT from two banks of 128 words. The words of
levels 0 to 3 (LUT addresses ``0x00`` to ``0x7F``) are in the low bank and
those of levels 4 to 7 (``0x80`` to ``0xFF``) in the high bank. Bit 7 of the
LUT address, the top bit of the level, is the bank select; bits 6:0 are the
word address inside the bank. Nothing at the ports or the registers changes,
and the lane's pipeline, the latency and the frame are release 3.0's.

1. Access. As in every release, a lane makes at most one LUT access a cycle:
   a write while the lane's registered write request is set, else a read
   while a valid sample is at the address stage (stage 4 of the lane). From
   release 4.0 on, each lane registers the register bank's LUT write request
   and the LUT address on its own clock, and writes at the next edge, one
   edge later than release 3.0. The access enable is held low in scan mode,
   so shifting never reads or writes an array. The access address is the
   lane's registered write address for a write, else the lane's registered
   address ``{level, u[13:9]}``.
2. Chip enables. A bank's chip enable is the access enable while the select
   names that bank, and 0 otherwise, so exactly one bank acts on an access
   and none acts without one. The write enable goes to both banks; a bank
   takes it only with its own chip enable.
3. Clock enables. Each bank is clocked through a bank gate of its own, an ICG
   cell behind the ``clock_gate`` wrapper, fed by the lane's gated clock.
   The gate's enable is the bank's chip enable, so a bank sees a rising edge
   exactly at the edges at which it is read or written. Its test enable is
   ``scan_mode``, as for every gate, so the bank gates are open in scan mode,
   while the chip enables are low there.
4. Reads. The select of an access is registered at the access edge, on the
   lane's clock, in one select register per lane, which holds between
   accesses. A read mux after the banks passes the output of the bank that
   the select register names to the lane's word register, at the macros' pin
   face (stage 6), so the mux lies in the cycle between the macro's read and
   the word register, and the interpolation multipliers keep their full
   cycle.
5. A bank whose clock is stopped reads nothing and keeps its output
   register, which holds the word of its last access. The read mux passes it
   only while that bank was the last one accessed. The word register
   therefore sees at every cycle what release 3.0's single macro would give:
   the addressed word after a read, the old contents of the word after a
   write (the macro reads before it writes at the same edge), and after a
   cycle without access the word of the last access.
6. AHB writes. A ``LUT_HI`` commit writes word ``m`` of all four LUTs in one
   clk_dp cycle, as before; in each lane only the bank that holds word ``m``
   is clocked and written. The lane gates pass two edges for a commit, one
   at which the lanes register the request and one at which the bank
   writes. Commits are refused while transmitting, so a write never meets a
   read. ``rst`` clears the lanes' registered request, so a commit that the
   datapath reset meets writes its word or leaves the old one, as the
   interface allows.
7. Transmitting. The four lanes of a sample read the same level, so in each
   cycle with a valid sample at the address stage exactly one bank of each
   lane is clocked. When the level crosses between 3 and 4, each lane
   changes bank from one sample to the next, and the select register follows
   at the same edge as the macro.
8. Reset. Neither the banks nor the select register are reset, as the LUT
   was not: the LUT contents survive every reset. After a reset the output
   of the mux is undefined until the lane's first access, as the macro's was.
   A valid sample always reaches the word register with the word of its own
   read, so no undefined word reaches a valid frame.

The bank gates are the only clock gates below a regional gate. Their enables
come from the lane's own registers only (the stage-4 valid and address, the
registered write request and write address) through a few gates, and are
timed at the bank gate's clock pin like every other gate's.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Stages
     - Output register at edge
   * - input register
     - 1
     - t
   * - ``polar_cordic``
     - 10
     - t + 10
   * - ``level_selector``
     - 3
     - t + 13
   * - ``slot_lane`` (and ``phase_align``, ``carrier_nco`` alongside)
     - 12
     - t + 25
   * - ``edge_slice``
     - 5
     - t + 30

The sample taken by the input register at edge ``t`` leaves on ``dtc_*`` from
edge ``t + 30``. Counted as the testbench counts it, from the cycle in which
the sample is presented on ``iq_*`` to the cycle in which its frame is on
``dtc_*``, the latency is 31 cycles (21.0 ns at 1474.56 MHz, 25.2 ns at
1228.8 MHz), against the limit of 40. The nine spare cycles are for timing
fixes. The latency is fixed and does not depend on data, registers or clock
gating. A unit may place its own registers freely, but its output stage is
fixed by this table.

Every frame is defined, whether or not its sample was valid. After a reset of
clk_dp, every output is 0 until the first sample after the reset reaches the
frame.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port side
     - Frequency
     - Period
     - Contents
   * - ``clk_dp``, release 3.0
     - east
     - 1474.56 MHz
     - 678.1 ps
     - input register, CORDIC, level selector, phase and NCO, lanes, edge
       slices, transmit capture write, LUT SRAMs, clk_dp register bank
   * - ``clk_dp``, release 2.0
     - east
     - 1228.8 MHz
     - 813.8 ps
     - as for release 3.0
   * - ``clk_obs``
     - south
     - 491.52 MHz
     - 2034.5 ps
     - observation input register and capture write
   * - ``hclk``
     - north
     - 400 MHz
     - 2500 ps
     - AHB-Lite slave, hclk registers, capture read ports
   * - ``scan_clk``
     - north
     - 100 MHz
     - 10000 ps
     - every flop, in scan mode only

Release 3.0 is the faster speed grade of the same design, with the same
function, ports and outline. Its clk_dp runs at 12 times the NR sample rate
of 122.88 MSPS, and release 2.0's at 10 times. Every figure of this
specification that is counted in clk_dp cycles or slots holds for both. The
periods are given rounded down to 0.1 ps (678.17 ps and 813.80 ps).

The three functional clocks are asynchronous to one another. A clock mux at
the root of each functional clock selects ``scan_clk`` while ``scan_mode`` is
1. Every clock gate is an ICG cell behind the ``clock_gate`` wrapper, whose
test enable is ``scan_mode``, so every gate is open in scan mode.

The SRAMs are idle in scan mode: their enables are held low, so the lanes
neither read nor write a LUT word, and the captures neither write nor read an
entry. With ``scan_en`` at 0 the rest of the design then works as in
functional mode, with every register on ``scan_clk``. The frame's level, the
registers, ``STATUS`` and the sample counts of the captures behave as
specified, but the edges of the frame rest on the last data that the LUTs
delivered, and a capture read returns no defined data.

The regional gates of clk_dp and their enables:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open while
   * - front
     - ``polar_cordic``
     - transmitting or draining, or clk_dp in reset
   * - level
     - ``level_selector``, ``phase_align``, ``carrier_nco``
     - transmitting or draining, or clk_dp in reset
   * - lane0 to lane3
     - ``slot_lane`` and ``edge_slice`` of the lane, the lane's LUT SRAM
     - transmitting or draining, two edges for a LUT write (one from release
       1.0 to 3.0), or clk_dp in reset
   * - capture
     - ``tx_capture`` write side and its SRAM write clock
     - the transmit capture is armed or running, or clk_dp in reset
   * - bank
     - the clk_dp configuration registers, and from release 1.3 on the count
       of saturated samples
     - a register write, a saturated sample (from release 1.3 on), or clk_dp
       in reset

*Transmitting* is ``iq_tx_on`` as sampled by the input register.
*Draining* lasts 64 cycles after it falls. Because the enables are
registered, the transmit gates pass exactly 65 edges after the edge at which
the input register takes ``iq_tx_on`` low, and none after that until the next
transmit, LUT write or reset. In the drain the pipeline carries
the last samples to the frame, the level selector returns to level 0 after
its dwell, and that level reaches ``dtc_level``. The last valid sample reaches
the frame 30 cycles after the input register, and the dwell adds at most 15,
so 64 cycles leave margin. When ``iq_tx_on`` rises, every transmit gate opens
for the next edge, the one at which the CORDIC takes the first sample.

The enables are registered in ordinary leaf flops on the ungated trunk, so
they arrive at the gates about 140 ps after the gates' own clock. The input
register, the gating controller, the handshake receivers and the bank's
request logic are on the ungated trunk. ``clk_obs`` has one gate, open while
the observation capture is armed or running or clk_obs is in reset. The hclk
register storage sits behind a gate that opens only for a write, so an idle
bus costs leakage alone.

Resets
------

``rst_dp_n``, ``rst_obs_n`` and ``hresetn`` are active low and asynchronous.
Each enters every domain that must see it through a two-flop reset
synchronizer (asserted asynchronously, released on the clock) followed by two
ordinary flops in that domain. Logic and clock-gate enables use only the
output of those two flops, so a reset asserts and releases synchronously in
every domain that uses it, and no gate latch sees an enable that changes
asynchronously. The AHB-Lite response is the one exception: ``hresetn``
itself holds ``ahb_hreadyout`` high and ``ahb_hresp`` low while it is low,
because AHB-Lite asks this of a slave in reset and the delay flops reach the
slave only some edges later. The synchronizer flops are the only flops with
an asynchronous reset. Every other control flop resets synchronously. While
a domain's reset is asserted, every regional clock gate of that domain is
open. The LUT bank gates of release 4.0 are not, since their enables are the
banks' chip enables, and neither the banks nor the select register are reset.
In scan mode the synchronized resets are held inactive.

The logic of a domain is in reset at the first four of its own rising edges
after its reset input rises (two synchronizer stages and two delay flops), or
at the first five for a release inside the recovery window of the first
synchronizer flop, whose recovery and removal are not timed, and it takes its
first sample or transfer at the next edge. An assertion acts on the logic at
the third or fourth edge after it, since the first delay flop takes the
cleared synchronizer at the first or the second edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Resets
     - Effect on the other domains
   * - ``rst_dp_n``
     - 16 clk_dp cycles (10.9 ns at 1474.56 MHz, 13.0 ns at 1228.8 MHz)
     - the whole clk_dp domain: pipeline, frame (to 0), level loop, NCO,
       configuration registers (to their reset values), transmit capture
     - an AHB access to a clk_dp register, a LUT commit or a transmit arm
       ends with ERROR while hclk sees clk_dp in reset; one already waiting
       for clk_dp ends with ERROR; the hclk transmit-capture flags clear.
       The LUT contents are kept.
   * - ``rst_obs_n``
     - 16 clk_obs cycles (32.6 ns)
     - the observation input and capture
     - an observation arm ends with ERROR while hclk sees clk_obs in reset;
       the hclk observation flags clear
   * - ``hresetn``
     - 16 hclk cycles (40 ns)
     - the AHB slave and every hclk register except the ``LUT_LO`` staging
       register
     - the handshake receivers in clk_dp and clk_obs return to idle, and a
       running capture stops. The clk_dp configuration registers, the LUT
       and the transmit pipeline are not affected.

The minimum lengths cover the slowest domain that each reset must reach
through its synchronizer and delay flops (four edges of hclk are 10 ns), with
margin. A reset of one domain alone never disturbs another domain's datapath.

A transfer whose address phase is sampled by the slave while its own reset is
still held after ``hresetn`` has risen (the first four hclk edges, or five for
a release inside the recovery window) is seen by a decode flop outside the
synchronous reset and ends with an ERROR response.
A transfer that ends OKAY always takes effect.

No port accepts a transfer while the logic behind it is in reset: samples on
``iq_*`` and ``obs_*`` are dropped, and the frame is 0.

Supply
------

The block has one supply, ``VDD`` at 0.63 V at SS, and ``VSS``. The
specification allows a static drop of 2.5% per rail, with the standard cells
at the workload's activity, 3.0 mW for each 256x64 SRAM and 1.2 mW for each
128x64 SRAM. The block's drop and the chip grid's drop from the bumps to the
block's straps add, so the limit is shared between the two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - Measured
   * - block, from its M9 straps to every cell and SRAM pin
     - 1.25% (7.9 mV)
     - by the sign-off IR check, fed ideally at every M9 strap of the rail
   * - chip grid, from the bumps to the block's M9 straps, for eight copies
     - 1.25% (7.9 mV)
     - by the chip's own analysis

Release 1.0 used 2.31% on ``VDD``. Release 1.1 meets the block's share with a
supply ECO that changes only metal (see Piedmont-RFPWM floorplan, Power grid).

Power
-----

Standard-cell power is measured at SS on the workload's sustained stream of
one sample a cycle, with activity from a gate-level simulation of the final
netlist. The radio-unit chip carries eight transmit chains, so every
milliwatt of this block costs eight of the chip's thermal budget, and 3 mW a
chain is 24 mW of the chip. Release 1.2 must therefore draw at least 10% less
standard-cell power at full load than release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 limit
   * - Full-load standard-cell power, the project's power check
     - 30.110 mW (run 10)
     - 27.09 mW
   * - Sign-off ``power_mw - macro_power_mw``
     - 29.78 mW (60.347 - 30.561 mW, rounded down). Run 10's report is
       not kept, so both figures come from run 13, the sign-off's power
       check on release 1.1 rebuilt, whose ``power_mw`` equals the
       60.3473 mW on record for release 1.1
     - 26.80 mW, a goal of the release's sign-off configuration

Every other limit of this specification still holds for release 1.2 without
change: setup at SS and hold at FF in both modes, every gate enable, the
trunk plan at every tap, insertion and skew, the port budgets and port
register arrival, idle power at most 15% of full load, SLVT at most 28% of the
cells, signal routing on M1 to M7, and the block's 1.25% per rail of static
drop.

Release 1.2 reaches 28.71 mW by the project's power check and 28.39 mW by
the sign-off's figure (run 17), 4.6% and 4.7% below release 1.1, and so
misses this limit, which stays open (Piedmont-RFPWM release history,
Release 1.2). Every other limit holds for release 1.2.

Release 2.0, implemented anew with ``LEVEL_SAT`` inside, must draw no more
than release 1.2: 28.386 mW by the sign-off's figure, a goal of its sign-off
configuration, and 28.710 mW by the project's power check. It reaches
28.382 mW and 28.768 mW (run 23), so it meets the first and misses the
second by 0.058 mW, and misses the 10% limit above as release 1.2 does
(Piedmont-RFPWM release history, Release 2.0). Every other limit holds for release
2.0.

Release 3.0 runs ``clk_dp`` at 1474.56 MHz and may use at most 10% more
standard-cell energy per cycle than release 2.0 (23.10 pJ): 37.46 mW by the
sign-off's figure, a goal of its sign-off configuration, and 37.97 mW by the
project's power check. It reaches 37.009 mW and 37.583 mW (run 27), 25.10 pJ
per cycle, and 31.317 mW by the project's check with ``clk_dp`` at 1228.8 MHz.
Every other limit holds for release 3.0 at its clock.

RTL freeze
----------

The RTL is frozen as it stands at commit 4208e26, with ``DPD_DEPTH`` = 3.
The figures of the frozen design, from the whole sign-off of run 04:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 46,097
   * - Placed cells (logic cells without taps, fill and buffers added by the
       layout)
     - 50,345 (45,968)
   * - Die
     - 179.712 x 112.320 um
   * - Core
     - 175.392 x 108.000 um

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and is recorded with it.

The level loop was changed after the freeze, so that the level selector
shapes the error of all four slots to second order at every dwell (Level
selector). The reason was a review finding that the block never shaped
second order at the reset dwell, because the loop fell back to first order
from a dwell of 2 on. The change grows the level unit, and the die and core
stay as frozen:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (commit 4208e26)
     - Level loop change (run 07, commit ce3e701)
   * - Synthesized cells
     - 46,097
     - 48,225
   * - Level unit cells (``u_level``)
     - 837
     - 3,153
