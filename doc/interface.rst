=====================
jep_slice interface
=====================

At its ports ``jep_slice`` takes eleven lanes of tower words on the north
edge, each on its own recovered clock, and the core clock, the bunch-crossing
zero strobe, the accept strobe, resets and scan on the west edge. It gives one
result every crossing on the result bus and a stream of accepted events and
configuration read-back on the readout link, both on the south edge. This
document gives everything that you can observe at those ports, and is meant to
be verified against directly.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 44

   * - Port
     - Dir
     - Width
     - Edge
     - Timing and use
   * - ``rx_clk[10:0]``
     - in
     - 11
     - north
     - Lane clocks, 80.16 MHz, each asynchronous to the core and to the others,
       same mean frequency as ``core_clk``
   * - ``rx_rst_n[10:0]``
     - in
     - 11
     - north
     - Lane i reset, asynchronous, active low
   * - ``rx_data_00[71:0]`` to ``rx_data_10[71:0]``
     - in
     - 11 x 72
     - north
     - Lane words. Changes 0.6 ns to 5.0 ns after the rising edge of its own
       ``rx_clk`` at the pin, captured on the falling edge
   * - ``core_clk``
     - in
     - 1
     - west
     - Core clock, 80.16 MHz (T = 12.475 ns)
   * - ``rst_n``
     - in
     - 1
     - west
     - Block reset, asynchronous, active low
   * - ``bc0``
     - in
     - 1
     - west
     - Bunch-crossing-zero strobe, ``core_clk``, 6.2 ns input delay
   * - ``l1a``
     - in
     - 1
     - west
     - Level-1 accept, ``core_clk``, 6.2 ns input delay
   * - ``scan_clk``
     - in
     - 1
     - west
     - Scan clock, 25 MHz, used for shift only
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - west
     - Both 0 in func mode, both 1 in shift mode
   * - ``scan_in[15:0]``
     - in
     - 16
     - west
     - Chain inputs, ``scan_clk``, 6.2 ns input delay
   * - ``scan_out[15:0]``
     - out
     - 16
     - west
     - Chain outputs, ``scan_clk``, 6.2 ns output delay. In func mode each
       follows the last flip-flop of its chain and its value is not specified
   * - ``res_valid``, ``res_bcn[11:0]``, ``res_mult[23:0]``, ``res_roi[31:0]``,
       ``res_et[15:0]``, ``res_ex[15:0]``, ``res_ey[15:0]``,
       ``res_flags[3:0]``
     - out
     - 121
     - south
     - Result bus, ``core_clk``, driven directly by the result register,
       5.0 ns output delay
   * - ``ro_clk``
     - in
     - 1
     - south
     - Readout clock, 40 MHz, asynchronous
   * - ``ro_rst_n``
     - in
     - 1
     - south
     - Readout reset, asynchronous, active low
   * - ``ro_data[15:0]``, ``ro_frame``
     - out
     - 17
     - south
     - Readout link, ``ro_clk``, registered, 11 ns output delay

Input and output delays count from the mean clock arrival at the block's
registers, except on ``rx_data_*``, where they count from ``rx_clk`` at the
pin.

Crossings and the orbit
=======================

A crossing lasts two core cycles, phase A and then phase B. An orbit has 3,564
crossings, numbered 0 to 3563, and the abort gap is crossings 3444 to 3563.

The core keeps a counter c from 0 to 7127 (crossing c / 2, phase c mod 2),
which advances by one every core cycle and wraps to 0. When ``bc0`` is sampled
high at core edge k, c becomes 0 at edge k + 1. After ``rst_n`` is released, c
starts at 6888 (crossing 3444, phase A), so that the block can be configured
at once.

The read counter is r = (c - ``READ_DELAY``) mod 7128. After a write of
``READ_DELAY``, r follows the new value from the second cycle after the cycle
that applies it. The frame of crossing n is read at the edge that ends the
cycle in which r = 2n (word A) and at the following edge (word B). Call the
first of these edges S\ :sub:`n`. It comes ``READ_DELAY`` + 1 core cycles
after the edge at which c becomes 2n.

Lane words
==========

Each lane carries phi row i (lane i), eta 0 to 7. A crossing takes two words
on a lane, word A and then word B, one word per ``rx_clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Word A
     - Word B
   * - 71
     - 1
     - 0
   * - 70
     - BC0 marker, 1 only in crossing 0
     - CRC bit 6
   * - 69
     - Configuration flag
     - CRC bit 5
   * - 68:64
     - Bunch-crossing number, bits 4:0
     - CRC bits 4:0
   * - 63:0
     - Towers eta 0 to 3, eta k in bits 16k + 15 to 16k
     - Towers eta 4 to 7, eta k in bits 16(k - 4) + 15 to 16(k - 4)

A tower holds EM ET (unsigned 8 bits) in its low byte and hadronic ET (8 bits)
in its high byte.

CRC-7
-----

The CRC uses the polynomial x\ :sup:`7` + x\ :sup:`3` + 1 (0x09), starts from
0 and has no final inversion and no reflection. It runs over a 137-bit
message, most significant bit first: A[71] down to A[0], then B[71], then
B[63] down to B[0]. For every message bit, with ``fb = bit ^ crc[6]``, the
register becomes ``{crc[5:0], 1'b0} ^ (fb ? 7'h09 : 7'h00)``. B[70:64] holds
the register after the last bit. (A crossing-0 frame with all towers zero has
A = 72'hC0_0000_0000_0000_0000 and B = 72'h1D_0000_0000_0000_0000.)

Framing and lock
----------------

Each lane receiver is either hunting or locked, and it starts hunting after
any reset.

While hunting, the receiver examines every word position. A good pair is two
consecutive words P and Q with P[71] = 1, Q[71] = 0 and a correct CRC. Two
good pairs in immediate succession lock the receiver. Nothing is written
while hunting, and the first pair written is the pair that follows the second
good pair.

While locked, the receiver takes words as pairs (A, B) and writes every pair
to its buffer. Word A is written as received. Word B is written with its CRC
field replaced by status bits: B[64] is 1 if the CRC is correct, B[65] is 1 if
A[71] = 1 and B[71] = 0, and B[70:66] is 0. A pair with either status bit 0 is
bad, and a good pair clears the count of bad pairs. After four consecutive bad
pairs the receiver returns to hunting, and the fourth bad pair is the last one
written. Hunting starts at the second word of the fourth bad pair, which can be
the first word of a good pair.

Alignment and masking
=====================

Every lane is either aligned or not aligned in each crossing. For each lane
the core keeps a read pointer (even, modulo 2D, where D = ``BUFFER_DEPTH``)
that advances by 2 every crossing.

A read frame is present if the lane's synchronized write pointer, as seen at
the read of word A, is between 2 and D - 2 words ahead of the read pointer
(modulo 2D). A frame of crossing n passes its checks if it is present,
A[71] = 1, the written status bits of B are both 1, A[68:64] = n mod 32 and
A[70] is 1 exactly when n = 0.

* An aligned lane whose frame fails a check is masked for that crossing, sets
  ``res_flags[1]`` and becomes not aligned.
* A lane that is not aligned is masked in every crossing and does not set
  ``res_flags[1]``.
* A masked lane contributes zero towers.

At the read of crossing 0 every lane searches its buffer. A candidate is an
even pointer value q that is between 2 and D - 2 words behind the
synchronized write pointer, whose slot holds a word with bit 71 = 1, bit 70 =
1 and bits 68:64 = 0, and whose next slot has both status bits 1. A frame
written before a stop of the lane is never a candidate. A stop is a crossing,
two core cycles, in which the synchronized write pointer does not move (a
stopped ``rx_clk``, or a receiver that is hunting), whatever r does; a running
lane's pointer moves in every crossing. q must lie within the words that the
pointer has advanced since the last stop. Where two
candidates are found, which of them is taken is not specified; with the lanes
inside the skew window there is only one. If a
candidate is found, the lane is aligned from crossing 1 on and reads crossing 1
at q + 2. If none is found, the lane is not aligned from crossing 1 on.
A lane reset (and the block reset) clears the marker and status bits of every
buffer word, so the search never takes a word written before the reset, or
left from power-up, for a frame. Crossing 0 itself is never un-masked by the search, so a lane that was not
aligned before it stays masked in crossing 0. An aligned lane whose own
crossing-0 read passed its checks stays aligned, unless the lane stopped after
that frame was written.

The following also affect alignment.

* A lane whose receiver is in reset, or has been reset since its last search,
  is not aligned until its next successful search.
* Any write to ``READ_DELAY``, even of the same value, makes every lane not
  aligned. The lanes realign at the next crossing 0.
* A lane whose clock stops runs out of present frames and is masked. Frames
  written before the stop are still used while they are present, but the
  search never takes one, so the lane stays masked until a crossing-0 search
  finds a frame written after the clock restarts.
* A frame with A[69] = 1 (configuration frame) is checked like any other frame
  but contributes zero towers.
* A lane with its ``LANE_ENABLE`` bit at 0 contributes zero towers and sets no
  flag, while its alignment runs as usual.

Element masks
-------------

Each element can also be taken out alone. Bit e of ``ELEMENT_MASK_p``
(p = 0 to 10) masks the element at (eta e, phi p), that is tower e of lane p:
a masked element reads 0 in the element map, whatever the lane sends, and so
counts as 0 in every use of the map: the clusters, the 4x4 sums, the local
maxima, the thresholds and multiplicities, the RoI map, the row sums, ``res_et``,
``res_ex``, ``res_ey`` and ``res_flags[2]``. A masked saturated tower therefore
sets no flag. An element mask changes no lane's alignment and no lane flag:
``res_flags[0]`` and ``res_flags[1]`` follow the lane as if no element of it
were masked. With all eight bits of ``ELEMENT_MASK_p`` set, the result bus
carries the same ``res_mult``, ``res_roi``, ``res_et``, ``res_ex``, ``res_ey``
and ``res_flags[3:2]`` as with bit p of ``LANE_ENABLE`` at 0; ``res_flags[1:0]``
still count lane p as enabled. The readout records then differ in bits 117:116
alone. The masks are cleared by ``rst_n`` only: a lane reset and a write of
``READ_DELAY`` leave them as they are.

A write to ``ELEMENT_MASK_p`` takes effect at the first load of the element map
after the core cycle that applies it. The map of crossing n loads at the edge
that ends the cycle in which r = (2n + 2) mod 7128, so a write applied in the cycle in
which r = x (read crossing n = floor(x / 2)) masks crossing n and every later
crossing, and leaves crossing n - 1 unmasked. Because writes are applied only
while the read crossing is in 3450 to 3563 (see Configuration), the first
crossing masked is always a crossing of the abort gap.

For a lane to be aligned, its frames must arrive inside the read window, which
the specification derives and which ``READ_DELAY`` places.

Result bus
==========

Elements and window sums
------------------------

The element at (eta e, phi p) is formed from tower e of lane p. It is 1023 if
EM ET or hadronic ET is 255, and EM ET + hadronic ET otherwise (10 bits). It
is 0 in a crossing in which lane p contributes zero towers (see Alignment and
masking) and while its bit of ``ELEMENT_MASK_p`` is set.

* The 2x2 cluster C(e, p) is the sum of the elements (e, p), (e + 1, p),
  (e, p + 1) and (e + 1, p + 1), 12 bits, and is 4095 if any of the four is
  1023.
* The core positions are e = 2 to 5 and p = 1 to 8, 32 in all, with index
  i = 4(p - 1) + (e - 2).
* The 4x4 sum W(e, p) covers eta e - 1 to e + 2 and phi p - 1 to p + 2, and
  equals C(e - 1, p - 1) + C(e + 1, p - 1) + C(e - 1, p + 1) + C(e + 1, p + 1).
  It is 14 bits and is 16383 if any element in it is 1023.
* Position (e, p) is a local maximum if C(e, p) is greater than the cluster at
  each neighbour with p' > p, or with p' = p and e' > e, and greater than or
  equal to the cluster at each of the other four neighbours. The neighbours
  are the eight positions with e' in e - 1 to e + 1 and p' in p - 1 to p + 1.
* Position (e, p) passes threshold k (0 to 7) if it is a local maximum and its
  selected sum, C(e, p) for select 0 or W(e, p) for select 1, is greater than
  the threshold value.

``res_mult[3k + 2:3k]`` is the number of positions that pass threshold k,
saturated at 7. ``res_roi[i]`` is 1 if position i is a local maximum and
passes at least one threshold.

Energy sums
-----------

The row sum R\ :sub:`p`, for p = 1 to 8, is the sum of the elements (e, p)
over every eta e whose ``ETA_MASK`` bit is 1 (13 bits, no saturation).

* ``res_et`` is the sum of the eight row sums (16 bits, unsigned, cannot
  overflow).
* ``res_ex`` is floor(sum over p of cos\ :sub:`p` x R\ :sub:`p` / 1024), and
  ``res_ey`` the same with sin\ :sub:`p`. Both are clipped to -32768 to 32767
  and given in two's complement.

Flags
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Set when
   * - ``res_flags[0]``
     - At least one enabled lane is masked in this crossing (not aligned, or
       failed a check); element masks do not count
   * - ``res_flags[1]``
     - At least one enabled, aligned lane failed a check in this crossing
   * - ``res_flags[2]``
     - At least one element of the map is 1023 (a masked element is 0 in the
       map)
   * - ``res_flags[3]``
     - ``res_ex`` or ``res_ey`` was clipped

Timing
------

The result of crossing n loads into the result register at S\ :sub:`n` + 10.
``res_bcn`` is n. ``res_valid`` is 1 in the core cycle that follows the load
and 0 in the next, and every other ``res_`` output holds its value for both
cycles. From the release of ``rst_n`` a result is given for every crossing,
with zeros from masked lanes, starting no later than ``READ_DELAY`` + 14 core
cycles after the release. Every ``res_`` output is 0 while the core is in
reset.

After a reset
-------------

The core leaves reset at the second rising ``core_clk`` edge after the
release of ``rst_n``, with c at 6888 and ``READ_DELAY`` at 16. No lane is
aligned before the first crossing-0 search, so every result up to and
including that of the first crossing 0 is empty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Output
     - Before the first result
     - Each result up to crossing 0
   * - ``res_valid``
     - 0
     - 1 in the cycle after the load, 0 in the next
   * - ``res_bcn``
     - 0
     - The crossing read, 3436 first
   * - ``res_mult``, ``res_roi``, ``res_et``, ``res_ex``, ``res_ey``
     - 0
     - 0
   * - ``res_flags``
     - 0
     - Bit 0 is 1 if any ``LANE_ENABLE`` bit is 1, bits 3:1 are 0

The first result is that of crossing 3436 and loads at the 13th rising edge
after the release. From then on the crossings follow the read counter, and
between results every ``res_`` output holds its value. Note that a ``bc0``
moves c, and a write of ``READ_DELAY`` moves r, so either can skip crossings
or read one twice in this window.

The readout link stays idle, with ``ro_data`` and ``ro_frame`` at 0, unless
you send an accept or a read-back command in this window. An event accepted
then carries these empty results for the crossings loaded since the release.

Configuration
=============

Packets
-------

A configuration frame is a good pair on lane 0 with A[69] = 1, taken while
lane 0's receiver is locked. A pair with a framing error is therefore never a
configuration frame, whatever its CRC. It is decoded in the receiver
whether or not lane 0 is aligned. Its payload is {A[63:0], B[63:0]} and holds
two commands, A[63:0] first.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command bits
     - Meaning
   * - 63:60
     - Operation: 0 none, 1 write, 2 read-back, other values ignored
   * - 59:56
     - Sent as 0, ignored
   * - 55:48
     - Register address
   * - 47:32
     - Tag, returned in the read-back record
   * - 31:0
     - Write data

The receiver holds one payload at a time and hands it to the core through a
request and acknowledge handshake. The core applies a payload only while r is
in 6900 to 7127, that is while the read crossing is in 3450 to 3563. At that
time every crossing between the aligner and the result register belongs to the
abort gap. A payload that arrives while this gate is closed waits at lane 0
until it opens, in the next gap if need be. The two commands are applied in
two consecutive core cycles, A first, and then the payload is acknowledged.
A payload is taken in a cycle in which r is 6900 to 7125, and its commands are
applied in the two cycles that follow, so a payload that waited for the gate
has command A applied at r = 6901 and command B at r = 6902.
The counter starts just ahead of the gate, so at the reset value of
``READ_DELAY`` a freshly reset block takes a configuration within about 30
cycles.

With no payload pending and the gate open, a payload is taken within six core
cycles after lane 0 writes its word B. While the gate is open, frames sent at
least nine crossings apart are all taken, and a closer frame can be discarded
(see Contention).

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 16 34

   * - Address
     - Register
     - Bits
     - Reset value
     - Notes
   * - 0x00
     - ``READ_DELAY``
     - [5:0]
     - 16
     - Core cycles, 0 to 63. Any write marks every lane not aligned.
   * - 0x01
     - ``LANE_ENABLE``
     - [10:0]
     - 0x7FF
     - Bit i enables lane i
   * - 0x02
     - ``ACCEPT_LATENCY``
     - [8:0]
     - 100
     - Crossings. Writes whose 32-bit data lies outside 4 to 480 are
       ignored.
   * - 0x03
     - ``EVENT_CROSSINGS``
     - [2:0]
     - 1
     - Writes whose 32-bit data lies outside 1 to 4 are ignored.
   * - 0x04
     - ``ETA_MASK``
     - [7:0]
     - 0x3C
     - Bit e includes eta e in the energy sums (eta 2 to 5 after reset)
   * - 0x08 + k, k = 0 to 7
     - ``THRESHOLD_k``
     - [13:0] value, [16] select
     - 0x3FFF, 0
     - Select 1 tests the 4x4 sum
   * - 0x10 + p - 1, p = 1 to 8
     - ``COEFF_p``
     - [11:0] cos, [27:16] sin
     - 0
     - Two's complement, value / 1024
   * - 0x20
     - ``LANE_STATUS``
     - [10:0]
     - 0
     - Read-only. Bit i is 1 if lane i was aligned at the last crossing read.
   * - 0x21
     - ``ID``
     - [31:0]
     - 0x4A455031
     - Read-only
   * - 0x28 + p, p = 0 to 10
     - ``ELEMENT_MASK_p``
     - [7:0]
     - 0
     - Bit e masks the element at (eta e, phi p). See Element masks.

Unlisted addresses read 0, and writes to them or to a read-only register are
ignored. Unused bits read 0.

A read-back command returns the register's value after every earlier command
has been applied, including the first command of the same payload. The record
is described under Readout.

Readout
=======

Pipeline memory and records
---------------------------

Every crossing's result is written as a 128-bit record into a row of the
pipeline memory. The row counter is 9 bits, advances once a crossing, is reset
only by ``rst_n`` and is never touched by ``bc0``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Record bits
     - Field
   * - 11:0
     - ``res_bcn``
   * - 35:12
     - ``res_mult``
   * - 67:36
     - ``res_roi``
   * - 83:68
     - ``res_et``
   * - 99:84
     - ``res_ex``
   * - 115:100
     - ``res_ey``
   * - 119:116
     - ``res_flags``
   * - 127:120
     - 0

Accepts
-------

``l1a`` is registered at every core edge, and every cycle in which the
registered ``l1a`` is 1 is one accept, so a two-cycle pulse is two accepts.
Let m be the crossing whose result the result register holds in the cycle in
which the registered ``l1a`` is 1, that is the cycle after the edge that
samples ``l1a``. The event then holds the results of crossings m - L to
m - L + N - 1, in that order, with L = ``ACCEPT_LATENCY`` and
N = ``EVENT_CROSSINGS``. The row is latched when the accept is registered, so
time spent waiting never moves it.

Accepts wait in a queue of four entries. The copy engine takes the oldest
accept when it is idle. If the derandomizer then has fewer than 2N + 1 free
words, judged from its synchronized read pointer, the event is dropped.
Otherwise the engine writes the event. Every dropped accept is counted in a
16-bit counter that saturates. The count goes into the next event header
written and is then cleared.

Derandomizer contents
---------------------

An event is 2N + 1 words of 64 bits: the header, and then for each of its
crossings the record's bits 63:0 followed by bits 127:64.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Header bits
     - Field
   * - 63:60
     - 0xE
   * - 59:56
     - N
   * - 55:32
     - Accepts received since ``rst_n``, this one and dropped ones included,
       24 bits, wrapping
   * - 31:16
     - Dropped accepts since the previous header
   * - 15:0
     - 0

A read-back command produces one word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Read-back bits
     - Field
   * - 63:60
     - 0xB
   * - 59:56
     - 0
   * - 55:48
     - Address
   * - 47:32
     - Tag
   * - 31:0
     - Register value

The derandomizer is one FIFO, and events are written in accept order.
Read-back records wait in a queue of two entries and are written only when no
accept is queued and no event is being written.

Link
----

The link sends the derandomizer's words in the order they were written. Each
64-bit word goes out as four link words, bits 63:48 first, one per ``ro_clk``
cycle, with ``ro_frame`` at 1. When there is nothing to send, ``ro_data`` and
``ro_frame`` are 0. You find event and read-back boundaries from the top four
bits of a word (0xE or 0xB) and from the header's N.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Alone, it clears
     - The rest of the block
   * - ``rst_n``
     - Every domain. The registers return to their reset values, the crossing
       counter to 6888, the row counter and all counts to 0, and every lane
       to hunting and not aligned.
     - Every domain is cleared together.
   * - ``rx_rst_n[i]``
     - Lane i's receiver. Framing returns to hunting and the write pointer to
       0. On lane 0 a payload not yet taken by the core is lost.
     - The core sees the reset through a synchronizer of assertion and
       release. While it sees it, lane i is not aligned, its read pointer is
       0 and its pointer synchronizer is held clear. Lane i is masked until
       the first successful crossing-0 search after the reset ends.
   * - ``ro_rst_n``
     - The link side. The read pointer returns to 0, ``ro_data`` and
       ``ro_frame`` to 0.
     - The core sees the reset through a synchronizer of assertion and
       release. While it sees it, the derandomizer write pointer is 0, the
       accept queue and the copy engine are emptied and their events counted
       as dropped, new accepts are dropped and counted, and read-back records
       are discarded. The first event written after the core sees the release
       is the first to leave on the link.

No port takes a transfer while the logic behind it is in reset. ``l1a`` and
``bc0`` are ignored while the core is in reset, and configuration frames are
ignored while lane 0 is in reset.

The core sees ``rx_rst_n[i]`` and ``ro_rst_n`` through synchronizers. The
table gives the rising ``core_clk`` edge, counted from the pin edge, after
which the core's view has changed. The core acts on it at the next edge, so
lane i is masked from the third edge after ``rx_rst_n[i]`` falls. A release
is first taken through three rising edges of the domain's own clock, so its
count depends on the phase of that clock against ``core_clk``. A pin edge
that arrives together with a clock edge can be seen one edge later.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Assertion seen at
     - Release seen at
   * - ``rx_rst_n[i]``
     - 2nd ``core_clk`` edge
     - 4th or 5th ``core_clk`` edge
   * - ``ro_rst_n``
     - 2nd ``core_clk`` edge
     - 6th to 9th ``core_clk`` edge

Every reset must be held low for at least 100 ns (8 core cycles, 4 ``ro_clk``
cycles) with the clocks of the domains it clears running, including
``core_clk``. That covers the core-side synchronizer, the clearing of the
core's side of the pointers and the other side's own synchronizer.

While ``test_mode`` is 1, the reset of every domain is ``rst_n`` alone, and
``rx_rst_n`` and ``ro_rst_n`` have no effect.

Contention
==========

The table gives the outcome wherever two requests meet on one register,
queue or memory. Where the order is free, every listed outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write and a read-back of one register in one payload
     - Applied in order, A first. A read-back in B returns the value written
       by A. A read-back in A returns the value before B's write.
   * - A read-back of ``LANE_STATUS`` in a cycle in which the status changes
     - The order is free. Either value is returned.
   * - A configuration write while crossings are in the datapath
     - The gate allows it only when every crossing in flight lies in the
       abort gap. Each setting that a result of an abort-gap crossing uses
       may be old or new, so one result can mix them. The cos and sin of one
       ``COEFF_p`` count as two settings, and ``res_ex`` can use the old
       ``ETA_MASK`` while ``res_et`` and ``res_ey`` use the new one. The
       exception is ``ELEMENT_MASK_p``, whose write first masks the crossing
       that Element masks gives. Crossings 0 to 3443 never see a change.
   * - A write of ``ACCEPT_LATENCY`` with accepts queued
     - Queued accepts keep the rows latched at their arrival.
   * - A write of ``EVENT_CROSSINGS`` with accepts queued
     - The order is free. A queued event may use the old or the new N, and
       its header gives the N used.
   * - Read-back records and events in the derandomizer
     - Events go first. A record waits while an accept is queued or an event
       is being written. A third waiting record is discarded.
   * - An accept while the derandomizer is full
     - When its copy would start with fewer than 2N + 1 free words, the event
       is dropped and counted. The free count can lag the link by one word,
       so at the boundary either outcome is correct.
   * - An accept while the link side is in reset
     - Dropped and counted. Within three core cycles of the assertion of
       ``ro_rst_n``, and within nine of its release, the order is free, and
       the accept is handled as if it came just before or just after that
       edge.
   * - Events in the derandomizer when ``ro_rst_n`` is asserted
     - Lost with the derandomizer contents and not counted as dropped. The
       accept count in the next header shows the gap.
   * - An accept while an event is being copied
     - Queued with its row latched. Its event starts at crossing m - L.
   * - An accept with the queue full
     - Dropped and counted.
   * - More than 65,535 dropped accepts between headers
     - The count in the header saturates at 65,535.
   * - A read-back record while the link side is in reset
     - Discarded, together with any record waiting.
   * - A configuration frame while a payload is pending
     - The new frame is discarded without notice. Use tags and read-back to
       confirm a configuration.
   * - A payload outside the gate
     - Held at lane 0 until the gate opens, in the next abort gap if need be.
       Configuration frames that complete meanwhile are discarded.
   * - ``rx_rst_n[0]`` while a payload is pending
     - The payload is applied whole or lost whole, never in part.
   * - An accept soon after ``rst_n`` is released
     - An accept registered at one of the first nine edges after the core
       leaves reset may be dropped and counted, because the link side is
       still leaving reset. A later accept is taken. Records of crossings
       whose results were not yet written since the release have undefined
       contents, while the header is exact.
   * - ``l1a`` and ``bc0`` in one cycle
     - Independent. The accept uses the result register as it stands.
