Piedmont-RFPWM interface
========================

This page gives what is seen at the ports and registers of ``piedmont``. The
arithmetic behind the frame is in the specification (Piedmont-RFPWM specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk_dp``
     - in
     - 1
     -
     - east
     - datapath clock, 1474.56 MHz in release 3.0, 1228.8 MHz in release 2.0
   * - ``rst_dp_n``
     - in
     - 1
     - async
     - east
     - clk_dp domain reset, active low
   * - ``iq_i``, ``iq_q``
     - in
     - 16 each
     - clk_dp
     - west
     - baseband sample, two's complement
   * - ``iq_valid``
     - in
     - 1
     - clk_dp
     - west
     - the sample is valid
   * - ``iq_tx_on``
     - in
     - 1
     - clk_dp
     - west
     - TDD transmit window; a sample is taken only while it is 1
   * - ``dtc_level``
     - out
     - 3
     - clk_dp
     - east
     - supply level
   * - ``dtc_rise_code``, ``dtc_fall_code``
     - out
     - 40 each
     - clk_dp
     - east
     - edge codes, slot ``k`` in bits ``10k+9 .. 10k``
   * - ``dtc_rise_valid``, ``dtc_fall_valid``
     - out
     - 4 each
     - clk_dp
     - east
     - presence flags, slot ``k`` in bit ``k``
   * - ``clk_obs``
     - in
     - 1
     -
     - south
     - observation clock, 491.52 MHz
   * - ``rst_obs_n``
     - in
     - 1
     - async
     - south
     - clk_obs domain reset, active low
   * - ``obs_i``, ``obs_q``
     - in
     - 16 each
     - clk_obs
     - south
     - observed sample from the observation ADC
   * - ``obs_valid``
     - in
     - 1
     - clk_obs
     - south
     - the observed sample is valid
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB-Lite clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - AHB-Lite reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 selects scan_clk at every clock root and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 each
     - scan_clk
     - north
     - scan chain ends; ``scan_out`` is 0 in the RTL

In functional mode ``scan_mode`` and ``scan_en`` are 0.

Frame
-----

A frame is launched at every rising edge of clk_dp. Slot ``k`` of a frame is
``dtc_rise_valid[k]`` with ``dtc_rise_code[10k+9:10k]`` and
``dtc_fall_valid[k]`` with ``dtc_fall_code[10k+9:10k]``. A code is the edge's
position within the slot in 1/1024 of a slot, and is 0 when its flag is 0. A
slot is a quarter of a clk_dp period, so the step of a code in ps depends on
the speed grade (Carrier and dwell settings).
Slot 0 is the earliest. Where a slot has both flags, the edge with the smaller
code comes first, and on equal codes the one that changes the output from the
state in which the slot starts. The output starts low after reset, and at
every slot boundary it is in the state that the edges before it leave.

The frame of the sample presented in cycle ``n`` is on ``dtc_*`` in cycle
``n + 31``. No presence flag is set in a frame whose sample was not valid, so
a frame shows no edges while no valid sample is in flight. ``dtc_level``
follows the level selector's dwell rule and returns to 0 at most 15 cycles
after the last valid sample's frame.

AHB-Lite slave
--------------

The slave takes single 32-bit transfers. ``ahb_hburst`` and ``ahb_hprot`` are
not used, and each beat of a burst is taken as a single transfer. A transfer
with ``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]`` not 0, ends with
ERROR. IDLE and BUSY transfers get a zero-wait OKAY. An ERROR response takes
two cycles, as AHB-Lite requires, and nothing changes.

Wait states: the hclk registers answer with none, a capture read with one,
and a clk_dp register or a LUT commit after its handshake with clk_dp (four or
five wait states for a register at 1474.56 MHz). A ``CAPTURE_ARM`` write takes one wait state while either
capture is pending or its domain is in reset, and none otherwise. A refused
arm takes that wait state, with ``ahb_hresp`` 0, and then the two ERROR
cycles, three cycles in all.

While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 at
every hclk edge, from the fall of ``hresetn`` on and whatever transfer was in
progress, as AHB-Lite requires of a slave in reset. The port drives both
outputs directly, ahead of the slave's synchronized reset. A clk_dp register
or capture read that ``hresetn`` cuts in its wait states therefore ends at the
first edge after the fall, and its data can still reach ``ahb_hrdata`` at a
later edge, until the slave's own reset acts. ``hresetn`` is the bus's
HRESETn. Every master that can address the block must be held in reset, with
``ahb_htrans`` IDLE, while ``hresetn`` is low, and a transfer in progress when
it falls is abandoned. A master that runs through ``hresetn`` can be told OKAY
for a write that clk_dp dropped, or OKAY with wrong data for a read.

``ahb_hrdata`` is defined in every cycle, inside a data phase or not. While
the slave is in reset, from the third or fourth hclk edge after ``hresetn``
falls to the fourth or fifth after it rises (Piedmont-RFPWM specification,
Resets), it is 0. Every address phase that the slave takes (``ahb_hsel`` and
``ahb_hready`` high, ``ahb_htrans`` NONSEQ or SEQ) loads it, whatever the
direction, size or response: with the ID for an address in the ``ID`` word,
with STATUS for one in the ``STATUS`` word, and with 0 for any other. A read
of a clk_dp register or a capture entry that ends OKAY puts its data on it in
the last cycle of its data phase. In every other cycle it keeps its value,
apart from a read that ``hresetn`` cuts (above).

A reset that cuts a clk_dp access during its handshake can meet a write that
clk_dp has already performed, because clk_dp still acts on a request at the
first two edges after the reset is asserted, or the first three
(Piedmont-RFPWM specification, Resets). The access then ends with OKAY or
ERROR. A configuration register named by it holds its reset value or the new
value, and a LUT word its old or new value, since ``rst_dp_n`` resets the
registers but not the LUT. After ``rst_dp_n``, rewrite every register and any
LUT word whose commit the reset may have cut. ``hresetn`` asserted after a
request has left hclk can meet the request in clk_dp within about one clk_dp
cycle of its arrival, and clk_dp then drops it. Such a write, a clear of
``LEVEL_SAT`` among them, may or may not be performed, so read the register
back after ``hresetn``. LUT words cannot be read, so repeat every LUT commit
that ``hresetn`` may have cut.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - R
     - hclk
     - ``0x50494544``
     - block identifier
   * - ``0x0004``
     - ``STATUS``
     - R
     - hclk
     - 0
     - see below
   * - ``0x0008``
     - ``CAPTURE_ARM``
     - W (reads 0)
     - hclk
     - 0
     - bit 0 arms the transmit capture, bit 1 the observation capture
   * - ``0x0010``
     - ``DWELL``
     - RW
     - clk_dp
     - 2
     - bits 3:0 minimum dwell in cycles
   * - ``0x0014``
     - ``NCO_FCW``
     - RW
     - clk_dp
     - 0
     - carrier phase step per slot, 32 bits
   * - ``0x0018``
     - ``NCO_RECIP``
     - RW
     - clk_dp
     - 0
     - bits 15:0 reciprocal of the phase step per slot
   * - ``0x001C``
     - ``LEVEL_SAT``
     - RW
     - clk_dp
     - 0
     - bits 15:0 count of saturated samples, held at ``0xFFFF``; a write of
       any value clears it. Present from release 1.3 on
   * - ``0x0020 + 4L``
     - ``GAIN[L]``, L = 0 .. 7
     - RW
     - clk_dp
     - ``0x4000``
     - bits 15:0 level scaling, unsigned, ``0x4000`` is 1.0
   * - ``0x0040 + 4(j-1)``
     - ``DPD_TAP[j]``, j = 1 .. 5
     - RW
     - clk_dp
     - 0
     - bits 15:0 width coefficient ``WCOEF[j]``, bits 31:16 phase
       coefficient ``PCOEF[j]``, signed Q15
   * - ``0x1000 + 8m``
     - ``LUT_LO``, m = 0 .. 255
     - W
     - hclk
     -
     - low half of a LUT word, held in a single staging register that every
       ``m`` shares and no reset clears. Each ``LUT_HI`` commits the half
       staged last
   * - ``0x1004 + 8m``
     - ``LUT_HI``, m = 0 .. 255
     - W
     - clk_dp
     -
     - high half of LUT word ``m``; commits ``{LUT_HI, staged LUT_LO}`` to
       word ``m`` of all four LUTs
   * - ``0x2000 + 4m``
     - ``TX_CAPTURE[m]``, m = 0 .. 255
     - R
     - hclk
     -
     - transmitted sample ``m``, ``{Q, I}``
   * - ``0x3000 + 4m``
     - ``OBS_CAPTURE[m]``, m = 0 .. 255
     - R
     - hclk
     -
     - observed sample ``m``, ``{Q, I}``

Every other address ends with ERROR, and so does a read of ``LUT_LO`` or
``LUT_HI`` or a write to ``ID``, ``STATUS`` or a capture window. Bits of a
register that are not listed read 0 and are ignored on a write.
``DPD_TAP[j]`` for ``j`` above ``DPD_DEPTH`` reads 0 and ignores writes.

``LEVEL_SAT`` counts the valid samples in which the clamp of the level
selector's error terms ``c[0]`` to ``c[3]`` acts, each such sample once. A
value that lands exactly on a bound of ``c`` is not counted (Piedmont-RFPWM
specification, Level selector, Saturation count). The count of a sample is in
the register 16 clk_dp cycles after the input register takes the sample, so
a read after ``TX_ACTIVE`` has fallen returns the count of the whole burst.
Bits 31:16 read 0. ``rst_dp_n`` clears the count, and ``hresetn`` does not.

``LEVEL_SAT`` is part of the design from release 2.0 on. Release 1.3 has it
as an ECO, with the same function and the same outcome of every access.
Releases 1.0 to 1.2 have no ``LEVEL_SAT``, and an access to ``0x001C`` ends
with ERROR there.

LUT word ``m`` serves level ``m >> 5`` and breakpoint ``m mod 32``. Its fields
are ``w0`` in bits 15:0, ``ws`` in 31:16, ``a0`` in 47:32 and ``as`` in 63:48.
A LUT commit writes all four copies in one clk_dp cycle. From release 4.0 on,
each lane's LUT is held in two banks (words 0 to 127 and 128 to 255;
Piedmont-RFPWM specification, Memories); the address map, the commit, the
read-back of nothing (LUT words are write-only) and every outcome of an access
are those of release 3.0, so firmware sees no change.

``STATUS``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``TX_ACTIVE``
     - clk_dp is transmitting or draining (synchronized, a few cycles late)
   * - 1
     - ``TX_DONE``
     - the transmit capture of the latest arm holds its 256 samples
   * - 2
     - ``OBS_DONE``
     - the observation capture of the latest arm holds its 256 samples
   * - 3
     - ``TX_PENDING``
     - a transmit arm has not yet been acknowledged by clk_dp
   * - 4
     - ``OBS_PENDING``
     - an observation arm has not yet been acknowledged by clk_obs
   * - 5
     - ``DP_RESET``
     - hclk sees clk_dp in reset
   * - 6
     - ``OBS_RESET``
     - hclk sees clk_obs in reset

Carrier and dwell settings
--------------------------

The carrier, the edge codes and the dwell are counted in slots and clk_dp
cycles, so their values in time and frequency follow the clk_dp frequency
``f_clk`` of the speed grade:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Release 3.0
     - Release 2.0
   * - clk_dp
     - ``f_clk``
     - 1474.56 MHz (678.1 ps)
     - 1228.8 MHz (813.8 ps)
   * - slot rate
     - ``4 * f_clk``
     - 5898.24 MHz
     - 4915.2 MHz
   * - slot
     - ``1 / (4 * f_clk)``
     - 169.5 ps
     - 203.5 ps
   * - step of an edge code
     - a slot over 1024
     - 0.1656 ps
     - 0.1987 ps
   * - step of the carrier in ``NCO_FCW``
     - ``4 * f_clk / 2^32``
     - 1.373 Hz
     - 1.144 Hz
   * - latency from ``iq_*`` to ``dtc_*``
     - 31 cycles
     - 21.0 ns
     - 25.2 ns
   * - shortest hold of a level, reset ``DWELL`` of 2
     - ``max(DWELL, 1)`` cycles
     - 1.36 ns
     - 1.63 ns
   * - shortest hold of a level, ``DWELL`` of 15
     - ``max(DWELL, 1)`` cycles
     - 10.2 ns
     - 12.2 ns

For a carrier ``f_c``, write ``NCO_FCW = round(f_c * 2^32 / (4 * f_clk))`` and
``NCO_RECIP = min(round(2^26 / (NCO_FCW >> 16)), 65535)``, both rounded to
the nearest integer with halves up. ``NCO_RECIP`` follows from ``NCO_FCW``
alone, but the same carrier needs a different pair of words at each speed
grade. Some carriers of the 3.5 GHz band:

.. list-table::
   :header-rows: 1

   * - Carrier
     - ``NCO_FCW``, release 3.0
     - ``NCO_RECIP``, release 3.0
     - ``NCO_FCW``, release 2.0
     - ``NCO_RECIP``, release 2.0
   * - 3300 MHz
     - ``0x8F3AAAAB``
     - ``0x0726`` (1830)
     - ``0xABE00000``
     - ``0x05F5`` (1525)
   * - 3500 MHz
     - ``0x97E8E38E``
     - ``0x06BE`` (1726)
     - ``0xB64AAAAB``
     - ``0x059E`` (1438)
   * - 3600 MHz
     - ``0x9C400000``
     - ``0x068E`` (1678)
     - ``0xBB800000``
     - ``0x0576`` (1398)
   * - 3700 MHz
     - ``0xA0971C72``
     - ``0x0660`` (1632)
     - ``0xC0B55555``
     - ``0x0550`` (1360)
   * - 3800 MHz
     - ``0xA4EE38E4``
     - ``0x0635`` (1589)
     - ``0xC5EAAAAB``
     - ``0x052D`` (1325)

Each of these words puts the carrier within 0.61 Hz of its nominal
frequency.

Captures
--------

Writing ``CAPTURE_ARM`` with a bit set arms that capture. ``TX_DONE`` or
``OBS_DONE`` clears in the cycle of the write. Each arm carries a sequence
bit, which the capture domain returns with its acknowledge and with its done
toggle. The done flag is set only by a done toggle whose sequence bit matches
the latest arm, so a capture that completes just before a re-arm never marks
the new one as done. Once armed, a capture takes the next 256 valid samples
of its own domain (``iq_valid & iq_tx_on`` for the transmit capture,
``obs_valid`` for the observation capture) into consecutive entries 0 to 255,
and then stops. An arm of a running capture restarts it at entry 0.

Concurrent requests
-------------------

The rows on ``LEVEL_SAT`` hold from release 1.3 on, that is for releases 1.3
and 2.0 (Address map).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to a clk_dp register or a ``LUT_HI`` commit while
       ``TX_ACTIVE`` is 1 in clk_dp
     - ERROR, and nothing changes. A ``LUT_LO`` write is taken.
   * - ``iq_tx_on`` rises while a clk_dp register write is in its handshake
     - the write is judged in clk_dp in the cycle that it arrives. If
       transmitting has begun, ERROR and nothing changes; otherwise the
       register takes the new value, and the burst uses it from its first
       sample
   * - ``iq_tx_on`` rises while a LUT commit is in its handshake
     - the commit is judged in clk_dp in the cycle that it arrives. If
       transmitting has begun, ERROR and nothing is written; otherwise the
       word is written, and the burst's first valid sample reaches the lanes
       at least 13 cycles after the commit is judged, which is 10 cycles
       after the bank write in release 4.0, whose lanes write one edge
       later, and 11 in releases 1.0 to 3.0
   * - Any access to a clk_dp register or a ``LUT_HI`` commit while hclk sees
       clk_dp in reset
     - ERROR, and nothing changes
   * - ``rst_dp_n`` asserted during the handshake of a clk_dp write or a
       ``LUT_HI`` commit
     - OKAY or ERROR; the register holds its reset value or the new value,
       the LUT word its old or its new value
   * - ``rst_dp_n`` asserted during the handshake of a clk_dp register read
     - OKAY with the value that the register held before the reset, or ERROR
   * - A ``CAPTURE_ARM`` write whose set bit names a capture that is pending
       or whose domain is in reset
     - ERROR, and neither capture is armed
   * - A transfer in the first four hclk edges after ``hresetn`` rises, or
       five for a release inside the recovery window (Piedmont-RFPWM
       specification, Resets)
     - ERROR
   * - A status read in the transfer right after an arm
     - the done flag of that capture reads 0
   * - A capture read while that capture runs
     - OKAY, with the entry's old or new sample; the order is free
   * - A register read while transmitting
     - OKAY with the register's value. For ``LEVEL_SAT`` this is the count
       so far, which later samples of the burst can still raise
   * - A read of ``LEVEL_SAT`` in the clk_dp cycle in which the count
       changes
     - OKAY with the count before the change. The whole count is taken at
       one clk_dp edge, so no read returns a mix of the two values
   * - A write to ``LEVEL_SAT`` that meets an increment
     - cannot happen. A write is refused while ``TX_ACTIVE`` is 1 in clk_dp,
       and the first sample of the next burst changes the count 16 cycles
       after the input register takes it, while the write has cleared it
       two cycles after it was judged. If the two met, the clear would win
   * - ``rst_dp_n`` asserted during the handshake of a ``LEVEL_SAT`` write
     - OKAY or ERROR, as for every clk_dp write. The count is 0 after the
       reset either way, since the reset value and a cleared count are both 0
   * - A write to ``CAPTURE_ARM`` with both bits set
     - both captures are armed together, or ERROR as above
