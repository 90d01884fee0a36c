=========================
jep_slice specification
=========================

``jep_slice`` is one slice of the jet and energy-sum processor in the Level-1
calorimeter trigger. It receives eleven link lanes of calorimeter towers,
aligns them on the bunch-crossing-zero marker, builds the 8 x 11 element map of
every crossing and sends jet multiplicities, a region-of-interest map and the
energy sums ET, Ex and Ey on the result bus, one result every two core cycles.
Results of accepted crossings are kept in a 512-crossing pipeline memory and
leave on a 16-bit readout link together with configuration read-back. The
block is built flat in sky130hd with six ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, runs its core at 80.16 MHz (T = 12.475 ns) and has a 5:1 outline that
sits between the link receivers to the north and the result merger to the
south.

The behaviour at the ports, the registers and the readout stream are specified
in the interface description, which you should read alongside this document.
This document gives the structure, the pipeline, the clocking, the floorplan
and the derivation of the main sizes and margins.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Contents
   * - ``lane_receiver`` (11)
     - rx_clk, core_clk
     - Capture register on the falling edge of ``rx_clk``, framing and CRC-7
       check, ``BUFFER_DEPTH`` x 72 flip-flop buffer with one clock gate a
       word, Gray write pointer and the first synchronizer stage beside it,
       core-side read mux. The lane 0 instance also decodes configuration
       packets.
   * - ``lane_aligner``
     - core_clk
     - Crossing counter driven by ``bc0``, read schedule, presence rule, frame
       checks, crossing-0 search and lane masking.
   * - ``element_adder``
     - core_clk
     - 44 adders used for word A and then word B, loading the 88-element map
       register, masked by lane and by element.
   * - ``window_stage``
     - core_clk
     - 2x2 and 4x4 sums, local maximum at the 32 core positions, eight
       thresholds, multiplicities and the RoI map.
   * - ``energy_sum``
     - core_clk
     - Eight masked phi-row sums, eight multipliers each used for cos and then
       sin, ET, Ex and Ey.
   * - ``config_regs``
     - core_clk
     - Configuration registers, the eleven element mask registers, payload
       handshake from lane 0 and read-back requests.
   * - ``readout``
     - core_clk, ro_clk
     - Pipeline memory ``u_pipe0`` to ``u_pipe3``, accept queue, copy engine,
       derandomizer ``u_derand0`` and ``u_derand1``, link serializer.
   * - Wrappers
     -
     - ``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and
       ``reset_sync``. Every macro, clock gate, clock mux and synchronizer in
       the design is instantiated through one of them.

Each lane writes its words into its own buffer on its own recovered clock. The
core never looks at the lane clocks. It keeps its own crossing counter, and a
fixed number of core cycles (``READ_DELAY``) after the counter reaches a
crossing it reads that crossing's frame from all eleven buffers at once. The
only signal that crosses from a lane to the core for the data path is the
lane's Gray-coded write pointer, and the buffer words are read through the mux
only after the synchronized pointer shows them written. Because the read is
scheduled by the core alone, the result latency does not depend on lane phase
or lane skew.

The aligner reads word A of every lane in one cycle and word B in the next.
The element adders turn each word into 44 elements, so the map register is
complete two cycles after word A is read. The window stage and the energy sums
then work on the map in parallel pipelines of equal length and meet at the
result register, which drives the ``res_`` ports directly.

Every result is also written as a 128-bit record into the pipeline memory. An
accept picks records out of that memory and the copy engine writes them, with a
header, into the derandomizer. The link side reads the derandomizer on
``ro_clk`` and sends every 64-bit word as four 16-bit link words.

Lane buffers and pointers
-------------------------

A word launched at rising ``rx_clk`` edge k is captured at the falling edge
k + 1/2, re-registered at edge k + 1 and written into the buffer at edge k + 2.
The write pointer counts words modulo 2D (D = ``BUFFER_DEPTH``), and a word
with pointer value p goes to slot p mod D. Because pairs are always written
whole, word A always has an even pointer value.

The pointer crosses to the core as a cyclic Gray code of 2D states. With
M = 2D and s = (16 - M) / 2, the value p is sent as g(p + s), where g(x) =
x xor (x >> 1) on 4 bits. The 2D codes are the middle of the 16-state reflected
code, so exactly one bit changes at every step and at the wrap. For D = 7 the
offset s is 1, and for D = 8 it is 0. The Gray register is the only pointer
signal that crosses, and its first synchronizer stage (core domain) is placed
in the lane tile next to it.

The Gray register loads at the same ``rx_clk`` edge as the buffer word whose
write it counts. On the core side the presence decision is made from the
second synchronizer stage directly, with no register in between. The skew
window derived below depends on both, and each added register would cost one
period of it.

Pipeline
========

S\ :sub:`n` is the core edge at which the aligner registers word A of
crossing n. The table gives the edge at which each register loads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Register
   * - S\ :sub:`n`
     - Word A of every lane (aligner register)
   * - S\ :sub:`n` + 1
     - Word B of every lane, element sums of word A (first use of the 44
       adders)
   * - S\ :sub:`n` + 2
     - Element map register (88 x 10 bits, masked by lane and by element), with the elements of word
       B from the second use of the adders, the crossing number and the lane
       flags
   * - S\ :sub:`n` + 3 to S\ :sub:`n` + 9
     - ``window_stage`` and ``energy_sum`` pipelines, seven stages each, whose
       output registers load at S\ :sub:`n` + 9
   * - S\ :sub:`n` + 10
     - Result register (drives the ``res_`` ports)

The result latency is therefore 10 core cycles from the aligned read of word A
to the load of the result register, against a limit of 12. A new crossing
enters every two cycles, which lets the adders and the multipliers serve both
halves of a crossing.

Element masks
-------------

Each of the eleven registers ``ELEMENT_MASK_p`` (8 bits, address 0x28 + p)
lives in ``config_regs``, beside the other configuration registers, and is
written, read back and reset like them: the block reset clears it, and a
write is applied only in the configuration gate. Its bit e stops element
(eta e, phi p) at the load of the map register: that element loads
(lane p used and mask bit clear) ? sum : 0, where the sum comes from the
first use of the adders for eta 0 to 3 (word A) and from the second use for
eta 4 to 7 (word B). The mask adds one gate to the map register's input and no
register stage, so the pipeline table is unchanged. Everything that reads the
map, the window stage, the energy sums and the saturation flag, sees a masked
element as 0 without any change of its own.

A command is applied in one core cycle and the mask register loads at the
edge that ends it. The map of crossing n loads at S\ :sub:`n` + 2, the edge
that ends the cycle in which r = 2n + 2. A write applied in the cycle in which
r = x therefore first reaches the map of crossing floor(x / 2): for x = 2n the
map of crossing n - 1 loads at the same edge as the mask and still takes the
old value, and for x = 2n + 1 it has loaded one cycle earlier. The interface
description states the same rule in terms of the read crossing.

The 88 mask flip-flops are scan flip-flops on the core clock and join a
``core_clk`` chain. In the layout they are added to release 1.2's routed
database by the functional ECO described under Functional ECO of release 1.3.

Clocks and resets
=================

The block has fourteen clock domains.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Frequency
     - Area and insertion budget (slow corner)
   * - ``core_clk``
     - 80.16 MHz
     - Whole block. Insertion delay 4.0 ns, skew 0.8 ns.
   * - ``rx_clk[i]``, i = 0 to 10
     - 80.16 MHz
     - Lane i tile only. Insertion delay 3.0 ns, skew 0.5 ns.
   * - ``ro_clk``
     - 40 MHz
     - Readout area above the centre gap. Insertion delay 3.0 ns, skew 0.5 ns.
   * - ``scan_clk``
     - 25 MHz
     - Every domain in shift only.

Each domain root has a ``clock_mux`` that selects ``scan_clk`` while
``test_mode`` is 1. In shift, ``scan_clk`` runs on a spine of buffers below
the lane bands, and a chain of delay cells ahead of each mux brings the mean
register arrival of every domain within 0.25 ns of the latest, so that the
scan and functional ports of all domains meet one shift clock. The lane clocks are asynchronous to the core and to one
another but have the same mean frequency, and ``ro_clk`` is asynchronous. The
Gray buses (eleven lane write pointers into ``core_clk`` and the two
derandomizer pointers between ``core_clk`` and ``ro_clk``) are the only
multi-bit crossings. Their first synchronizer stages are placed beside the
source register, and each crossing is bounded in the constraints by a maximum
delay of 6.0 ns that ignores clock latency, with its hold check removed.

Core clock tree
---------------

``core_clk`` enters at the west end of the 5.18 mm core, and most of its 6,145
sinks sit in the centre, where the window and energy logic lies. The tree is a
designed trunk with taps, and clock tree synthesis builds only the leaves below
the taps.

A trunk of ``clkinv_16`` stages runs from the clock mux beside the pin along
the whole length, at the median height of the sinks, on met3 and met4 at twice
the minimum width and spacing. The rising-edge sinks are split along x
into groups of at most 200 registers and 300 um, and a group taller than 500 um
is split again into its lower and upper half. Each group gets a tap on the
trunk at its mean x. The tap is a ``clkinv_2`` on a stage whose output is
inverted against the pin and a ``clkbuf_8`` on the others, chosen for their
small inputs (5.2 and 3.9 fF), so that 56 taps add little to the trunk's load.
The falling-edge registers lie along the macro row. They are grouped in the
same way (at most 48 registers and 600 um), the write side below the row and
the read side above it apart, and each group gets a branch of its own: a
``clkbuf_16`` on the trunk and a second cell, an inverter or a buffer as the
stage's phase needs, halfway to the registers above the row or at their centre
below it. A trunk stage ends where its wire and the inputs on it reach
0.40 pF, or after 1,100 um. That gives five stages, shorter in the crowded
centre. At 1,300 um the routed stage across the centre of release 1.4.1's
layout reached 0.566 ns of slew at ss at its far end, over the 0.5 ns limit
(run R94), which the limit stage cannot mend on a clock net.

With a trunk, the paths to the farthest tap and to the farthest falling-edge
branch alone set the insertion delay. The taps nearer the pin are early, so each is held back at its input by delay
cells (``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``, ``clkdlybuf4s18_1`` and
``clkbuf_2``), the largest that does not overshoot in each round, until its
latest register is within 0.3 ns of the latest tap's. The skew is that margin
plus the spread inside the leaf trees and the trunk's change from placement to
routing, against 0.8 ns. A delay cell's input is smaller than a tap's, so
holding a tap back also lightens the trunk.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Segment, on the path to the farthest tap
     - Budget (ns)
   * - Clock mux
     - 0.45
   * - Trunk, from the mux to the tap's input
     - 2.15
   * - Tap cell
     - 0.45
   * - Leaves (0.95 below the farthest tap)
     - 1.00
   * - Total, against 4.0 ns
     - 4.00
   * - A falling-edge branch's two cells, in place of the tap cell
     - 1.05

The registers behind the core clock gates hang on taps of their own. Such a
tap drives a tree to the copies of its gates, and each copy drives a tree to
its registers, so its leaves take 1.0 to 1.8 ns against 0.3 to 0.9 ns below a
free tap. The gated registers lie in the centre of the block, on trunk stages
1 to 3, and the balance holds their taps back less than the free taps around
them. Their share is therefore bounded as a sum, with no hold-back: the
trunk's latency at the gate tap's input (from the clock pin, the mux
included), the gate tap's cell and the leaves behind its gates must stay
within 3.9 ns nominal. That sum was set against the 4.0 ns limit without the
derates, and the insertion itself is now checked with them (see below). The
fixed tap cell budget above holds for the free taps.

The balance reads every root's latest and earliest register after each round.
Its target is the latest root that holds no delay cell, so a root that an
earlier round held back past the target by over 0.02 ns gets a smaller last
cell, or loses it, once the trunk has sped up. A root is held back until its
latest register is within 0.25 ns of the target and, where a cell fits, until
its earliest is within 0.3 ns of it. The tree stage aims at 3.75 ns by the
estimate.

The gates on one gate tap drive from one register to forty, so the registers
behind them spread by up to 0.64 ns even when the tap itself is balanced.
After the taps, each gate whose latest register ends more than 0.15 ns before
the latest behind its tap is held back at its clock input by a delay cell,
aiming 0.05 ns before that latest. The lane and readout trees come from the
tree builder, whose leaves spread by up to 0.4 ns, and each of their leaf
drivers is held back in the same way to within 0.12 ns of its tree's latest
register.

On-chip variation counts against the skew on every part of the tree that two
registers do not share. With the constraints' derates of 0.95 and 1.05, the
skew between a register at latency L\ :sub:`1` and one at L\ :sub:`2`
whose paths part at latency C is the nominal skew plus
0.05 (L\ :sub:`1` + L\ :sub:`2` - 2C). The trunk parts most registers
within its first stage (C about 0.8 ns), so at about 3.7 ns of insertion the
derates add about 0.3 ns, and the nominal skew has to stay near 0.5 ns. The
insertion limit of 4.0 ns with the late derate is 3.81 ns nominal. The
budgets in the table above are nominal, and the clock report times the
segments without the derates but the insertion and skew with them, the skew
less the pessimism of the shared path.

The stage figures below come from the slow-corner Liberty tables and the
extraction rules, for met3 over the substrate and under met4, with the taps and
branches along each stage as loads at its middle. They take the whole load at
the driver and no resistive shielding, so they are an upper bound. The first
table follows the path to the farthest tap, and the second the path to the
farthest falling-edge branch, whose flops lie below the east SRAMs.

.. include:: clock_stages_trunk.rst

.. include:: clock_stages_branch.rst

Below the farthest taps the leaf trees take about 0.5 ns, so both paths should
end near 3.8 ns at ss by these tables, and about 1.4 ns at ff. The skew should
be the 0.3 ns margin, the spread inside the leaf trees (about 0.1 ns) and the
growth of the trunk from the placement estimate to the routed wires, which
the hold-back cannot see (about 0.3 ns), so about 0.7 ns nominal. With the
derates these become about 4.0 ns and 1.0 ns against the targets of 4.0 ns
and 0.8 ns, so a trunk from the west pin along the whole length leaves no
room for the targets as they are measured, and the gate and leaf hold-back
narrow the skew but do not close it. The README gives the routed figures.

At three times the width and spacing, met3 has 0.077 ohm/um and 0.218 fF/um at
ss, against 0.116 ohm/um and 0.242 fF/um at twice. On paper the wider rule
lowers both and takes 0.19 ns off the path to the farthest tap. Routed, it took
0.6 ns more, because the router led the wide wires round the via columns of the
power grid, so the trunk stays at twice the width and spacing. The clock mux
takes 0.42 ns of its own on the rising edge. A ``mux2_8`` would take 0.34 ns on
that edge but 0.03 ns more on the falling edge, which clocks the falling-edge
branches, and these are the latest, so the ``mux2_4`` stays. The clock
insertion and skew report gives the measured figures of each segment at every
corner, from the clock tree database on.

Each ``rx_clk`` tree stays inside its lane tile, where it drives the capture
and re-register flip-flops, the seven or eight word clock gates and the
pointer logic. A word's 72 registers spread over up to 450 um of the lane
tile, so the layout splits each word clock gate into four copies with the
same clock, enable and test enable, one for each group of 18 registers, and
each copy drives its group through one ``clkbuf_16`` at the group's centre.
That keeps every register clock pin within 150 ps at tt. The ``ro_clk`` tree stays in the readout area above the centre
gap, which the east SRAMs' mirrored placement makes possible (see
Floorplan). Both kinds of tree are local, so their 3.0 ns and 0.5 ns targets
are easier than the core tree's.

Reset structure
---------------

``rst_n`` asserts asynchronously everywhere, and its release is synchronized
in each domain by a ``reset_sync`` placed in that domain's area. It reaches the
lane and readout domains through core-domain forwarding registers in their
areas, so no raw reset runs along the block. The core domain spans the whole
block, so each lane's core side takes the core reset through a ``reset_sync``
of its own in the lane's tile. Its release then needs no recovery timing
across the block, and a lane's core side leaves reset up to two cycles after
the central core logic, long before its first crossing-0 search.
``rx_rst_n[i]`` and ``ro_rst_n``
reset one domain alone. The core sees each of them through a two-stage
synchronizer that synchronizes assertion as well as release, and uses the
result as a synchronous control. The core first masks the lane or stops event
writes, and then clears its own side of the pointers, so no running core
register samples a pointer while it is being cleared. While ``test_mode`` is
1, every domain's reset is ``rst_n`` alone. The effect of each reset at the
ports and its minimum length are given in the interface description.

Sizes and margins
=================

Lane skew and BUFFER_DEPTH
--------------------------

Let R\ :sub:`A` be the rising ``rx_clk`` edge, at the buffer registers, that
launches word A of crossing n. The frame can be read at S\ :sub:`n` only if
its last word is visible through the pointer synchronizer and its first word
has not yet been overwritten.

* Word B is written at R\ :sub:`A` + 3T and the Gray pointer changes at that
  edge. The aligner decides at S\ :sub:`n` from the second synchronizer stage
  as loaded at S\ :sub:`n` - T, which copied the first stage at S\ :sub:`n` -
  2T. The new pointer must therefore reach the first stage, with its setup
  time, before S\ :sub:`n` - 2T, which gives
  R\ :sub:`A` <= S\ :sub:`n` - 5T - d.
  Here d is the clock-to-output, flight and setup time of the pointer, about
  1 ns with the first stage beside its source. A lane within the setup and
  hold aperture of that edge sees its frame present or absent at random.
* Slot A is next written by the word with pointer p + D, at
  R\ :sub:`A` + (D + 2)T, and word B's slot one cycle later. Both must still
  hold the frame at S\ :sub:`n` and S\ :sub:`n` + 1, which gives
  R\ :sub:`A` > S\ :sub:`n` - (D + 2)T + h, where h is the hold margin of the
  aligner register through the read mux.

The window is (D - 3)T - d - h wide. ``READ_DELAY`` moves S\ :sub:`n` in whole
core cycles, and the lanes can sit at any phase to the core clock, so a group
of lanes can be placed in the window only to within one cycle. The skew that
fits at every lane phase is therefore (D - 4)T - d - h. With d and h together
about 2 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``BUFFER_DEPTH``
     - Window (ns)
     - Skew absorbed at every phase (ns)
   * - 6
     - 35
     - 23
   * - 7
     - 48
     - 35
   * - 8
     - 60
     - 48

Depth 6 falls short of the required 25 ns, so the legal range is 7 to 8 and
the default is 7. Each word added or removed moves the figure by one period.
If the pointer flight reached its 6.0 ns constraint, depth 7 would still
absorb about 30 ns. Skew counts at the buffer registers, so differences in
``rx_clk`` insertion delay between lanes add to the skew at the pins.

The first synchronizer stage samples the pointer at S\ :sub:`n` - 2T, so the
occupancy seen at S\ :sub:`n` counts the words from word A of frame n on that
were written by S\ :sub:`n` - 2T - d. At the early edge the last of them is
the word D - 3 after A, so inside the window the occupancy lies between 2 and
D - 2 words. That band is the presence rule of the aligner and the range of
the crossing-0 search. A lane that drifts past the early edge of the window is
caught either by that rule or by the frame checks, because its slot then holds
a B word (D odd) or the word A of a later crossing (D even).

The slots repeat every D words while the pointer counts modulo 2D, so pointer
q names the same slot as q + D. Take a lane later than the window, whose
crossing-0 word A (pointer p) is written shortly before the search. Its own
occupancy is negative, -1 if p was written between d and T + d before
S\ :sub:`n` and -2 if within d. For even D the pointer q = p - D is even, holds
p's word in its slot, and has an occupancy D higher, D - 1 or D - 2. A band
that reached D - 1 would align such a lane and read each of its words before
the synchronizer showed it written. With the band ending at D - 2, such a frame is taken only when p is written within d of
S\ :sub:`n`, where the read itself races the write, as at the window's
edges.

A stopped lane clock leaves the synchronized pointer still, so the occupancy
falls below 2 within D / 2 crossings and the lane is masked. Frames written
before the stop are still read while they are present, because they are the
right crossings. The search, however, counts the words written since the
pointer last stood still for a crossing, and takes no candidate older than
that, so a frame from before the stop, which can be an orbit old, never aligns
the lane again.

The count follows the synchronized pointer at every core edge and is cleared
only when the pointer has not moved over two consecutive cycles. A running
lane writes a word about every T, its period differing from T by its
frequency offset and jitter, a small fraction of T. Between two sampling
edges 2T apart there is therefore always a write far enough ahead of the
later edge to be seen there, and the pointer moves in every crossing. Over
one cycle it can stand still: a write just before one sampling edge and the
next just after the following one. A stop decided between two reads of word A would depend on r,
whose reads of word A are one cycle apart when r steps by two (a write that
lowers ``READ_DELAY`` by an odd amount, or a ``bc0`` that moves c), and so would
treat a running lane as stopped. Decided over two cycles at every edge, the
count of a running lane is saturated at D - 2 at every search.

Counted from the core's crossing counter, the ``rx_clk`` edge that launches
lane i's word A of crossing n, as seen at the lane's registers, must fall
between (``READ_DELAY`` - D - 1)T + h and (``READ_DELAY`` - 4)T - d after the
core edge at which the counter reaches 2n. You choose ``READ_DELAY`` to centre the earliest and latest lanes in this
range. At the reset value of 16 and D = 7 the range is about 100 ns to 149 ns.

Result latency
--------------

The pipeline table gives 10 core cycles from the read of word A to the result
register, which leaves two cycles of the 12-cycle limit. The latency counts
from the scheduled read, so it is the same for every lane phase and skew
within the window. The skew run of the testbench measures it at swept lane
phases and skews, and sign-off runs the testbench on the netlist as well.

Accept latency
--------------

An accept names N crossings (N = ``EVENT_CROSSINGS``, at most 4), the first
of them L crossings (L = ``ACCEPT_LATENCY``) before the crossing m that the
interface description defines under Accepts. The last of them was loaded
L - N + 1 crossings before m, so with L >= 4 every record of the event is
already in the pipeline memory when the accept arrives. That sets the lower
bound of 4.

A row of the pipeline memory is overwritten 512 crossings after it was
written. An accept that finds three others queued and one being copied waits
for four events, and at N = 4 each event is 9 derandomizer words written at
one word a core cycle. With its own copy that is 45 core cycles, about 23
crossings, before its last row has been read. A few more cycles go to the
SRAM read and a read-back record that may be in progress. An upper bound of
480 leaves 32 crossings (64 cycles) against that, so rows are never
overwritten before they are copied. The interface description gives, under
Registers, which writes the register ignores.

Derandomizer and link
---------------------

The derandomizer is 512 words of 64 bits in ``u_derand0`` and ``u_derand1``,
with 10-bit Gray pointers. An event of N crossings takes 2N + 1 words, so the
largest event (9 words) leaves the link as 36 link words in 36 ``ro_clk``
cycles. At the sustained rate of one accept every 40 crossings (998 ns) the
link has 39.9 cycles, so it is busy about 90% of the time and the
derandomizer drains between accepts. The 512 words hold 56 whole events of
9 words, which absorbs bursts of accepts well beyond the four that the accept
queue holds. The copy engine writes a word every core cycle, eight times as
fast as the link reads, so bursts pile up in the derandomizer and not in the
accept queue.

Planned size
------------

The statement of work estimated the block at about 38,000 cells as placed.
The design is larger than that at the smallest legal buffer depth, so the plan
below is the size measured on run R39, with no margin added and nothing left
out. The functional ECO adds the element masks to release 1.2's layout, and its
column gives the size of release 1.3, run R64.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Statement of work
     - Plan (run R39)
     - Release 1.3, with the ECO (run R64)
   * - Cells after synthesis, six SRAMs included
     -
     - 55,149
     - 56,121
   * - Registers after synthesis
     -
     - 13,956
     - 14,044
   * - Cells as placed (sign-off count)
     - 38,000
     - 87,956
     - 89,124

Three things take the design past the estimate:

* Lane buffers. At ``BUFFER_DEPTH`` = 7, the smallest depth that holds 25 ns
  of lane skew (see Lane skew and BUFFER_DEPTH), each lane buffers 7 words of
  72 bits, which makes 11 x 7 x 72 = 5,544 flip-flops for the eleven lanes.
  That is 40% of all registers and 504 of the 783 registers of a lane. With
  the rest of the receiver logic, the eleven lane receivers come to 21,016
  cells, more than half of the estimate on their own.
* Scan. After the floorplan, 13,896 flip-flops are swapped for their scan
  twins. Only the 60 reset synchronizer and reset forwarding flip-flops stay
  as they are. The swap keeps the cell count but raises the cell area from
  620,200 um\ :sup:`2` to 707,380 um\ :sup:`2` (14%). Stitching adds a
  buffer at each scan output, and the scan enable and scan data nets get
  buffer trees of their own during repair (counted below the tables).
* Layout. Repair, clock trees and port buffers add 32,671 cells in run R39, and repair
  takes out or rebuilds a few synthesized ones, so the placed count is 60%
  above the synthesized one.

The tables below give the split on run R64's layout. Logic from synthesis is
63% of the placed count and repair buffers are 33%. The clock trees, port
buffers, hold buffers and antenna cells together add about 4.6%. The window stage is the
largest single unit.

The sign-off count leaves out tap, fill and decap cells and the SRAMs, and it
counts the antenna diodes. In the DEF, the filler placement gives fill cells
and decap cells the same names (``FILLER_*``), but only the fill cells have
the LEF class CORE SPACER, while decap cells are plain CORE cells. The count
therefore tells them apart by master. The sign-off placement check reports
the same 87,956 cells for run R39's layout. The tables, generated from run
R64's layout, count the ECO's copied logic and gates with the logic and the
buffers of its repair with the repair buffers.

Synthesis flattens the design. Registers and a few other cells keep the
hierarchical name of their source (``g_lane[3].u_lane...``,
``u_readout...``), but about 41,000 cells have no name. Such a cell is counted
with the unit of the named net it drives, or else with the units of the cells
it drives, so the logic in front of a register counts with that register's
unit. A cell that drives more than one unit is listed as shared. The wrappers
row holds only the wrappers at the top level, and a wrapper inside a unit
counts with that unit. Lane 0 is larger than the other lanes because it also
decodes configuration packets.

Each placed instance is classified by the name that the layout scripts, or
the tool commands they call, give to the cells they add (the last table). An
instance that fits no rule or more than one, or whose master has another LEF
class than the rule expects, stops the count with an error. A flow that adds
cells under a new name therefore needs a rule for it before its layouts can be
counted.

You regenerate the tables from a build folder with the command below. It
reads the synthesized netlist and the DEF of the layout after the ECO round,
and prints its progress.

::

   python3 scripts/cell_count.py --build build/jep_slice --layout build/jep_slice/eco.def --rst doc/cell_count.rst

.. include:: cell_count.rst

Floorplan
=========

Outline
-------

The outline is set by 45% utilization at a 5:1 aspect ratio. The area counts
the standard cells after scan insertion plus the six SRAMs, each 683.1 um x
416.54 um (284,538 um\ :sup:`2`, 1,707,231 um\ :sup:`2` for six). With about
440,000 um\ :sup:`2` of cells:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Cells and macros
     - 2,147,231 um\ :sup:`2`
   * - Core area at 45%
     - 4,771,624 um\ :sup:`2`
   * - Core outline (width x height)
     - 4,884 um x 977 um
   * - Lane tile width (one eleventh)
     - 444 um

The cell area above is the plan's estimate. The floorplan script computes the
outline from the synthesized cell area after scan at every run and reports the
figure. With the full design (713,772 um\ :sup:`2` of cells after scan, run R2
in the run records) the core is 5,187 um x 1,036 um, the lane tiles are 472 um
wide and the centre gap of the SRAM row is about 727 um.

Placement
---------

From south to north, the block has a 60 um channel of standard-cell rows, one
row of six SRAMs and a logic strip of about 500 um. The SRAM row reads from
west to east ``u_pipe0``, ``u_pipe1``, ``u_derand0``, the centre gap,
``u_derand1``, ``u_pipe2``, ``u_pipe3``. Neighbours are 60 um apart and the
row ends 60 um or more from each edge. The six macros and five gaps use
4,459 um of the width, which leaves a centre gap of about 425 um on the
planned outline (727 um on the built one).

The west three macros are placed R0 and the east three MY. In R0 the read
port's data, clock and low address bits are on the north edge, so the
half-cycle read data lands in registers directly above each macro. The write
port's clock and controls are on the west edge and its data on the south edge,
reached through the gaps and the channel. Mirroring the east group puts
``u_derand1``'s read clock and address beside the centre gap, next to
``u_derand0``'s, so the ``ro_clk`` tree stays in the readout area.

The logic strip holds eleven lane tiles in phi order, lane 0 at the west end.
A tile holds its lane's capture register, CRC check and buffer at the north
edge. The plan puts the element adders, window logic and multiplier of its phi
row below them; the flat netlist keeps no lane grouping for these, so the
placer gathers them near the centre (see the run records). The window couples a row only to its neighbours, so no frame data
crosses more than two tiles. Multiplicity counts, RoI bits and the energy
partial sums run along the length to the centre, where the result register,
the readout logic and the derandomizer control sit above the centre gap. The
``res_`` and ``ro_`` pins are on the south edge below the centre gap.

Wire estimates
--------------

Before routing, timing and repair price each net from its Steiner tree and
fixed values per um. The platform's figures (met1 for signal wires, met3 for
clock wires) fall short of the slow-corner extraction: on run R77's layout a
short net's estimate is at a median of 0.85 of its extracted capacitance.
The values below are fitted to run R77's routed layout and the sign-off's
slow-corner extraction of it, and ``flow/wire_rc.tcl`` holds them as
``set_layer_rc`` and ``set_wire_rc`` commands.

Every routed signal net (89,314) gives its wire length on each layer, read
from the DEF, and its extracted total capacitance and summed resistance. The
SPEF holds wire alone (``PIN_CAP NONE``), so no pin capacitance is taken off.
The kit's resistance of each via cut (9.3, 4.5, 3.41, 3.41 and 0.38 ohm from
mcon to via4) is taken off the resistance first. Values per layer are then
fitted by least squares, none below zero. li1 and met5 carry under 0.2% of the
wire and keep the platform's figures. The rules column gives the slow rules'
values at minimum width over the substrate and under the next layer, with no
neighbour and with neighbours at track spacing on both sides.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of wire
     - R fitted (ohm/um)
     - R platform
     - R rules
     - C fitted (fF/um)
     - C platform
     - C rules
   * - met1
     - 35.4%
     - 1.692
     - 0.893
     - 1.665
     - 0.182
     - 0.172
     - 0.163 to 0.255
   * - met2
     - 26.1%
     - 1.716
     - 0.893
     - 1.665
     - 0.196
     - 0.136
     - 0.124 to 0.205
   * - met3
     - 24.5%
     - 0.244
     - 0.157
     - 0.232
     - 0.224
     - 0.215
     - 0.176 to 0.273
   * - met4
     - 14.0%
     - 0.244
     - 0.157
     - 0.232
     - 0.212
     - 0.148
     - 0.144 to 0.213

The capacitance fit has an R\ :sup:`2` of 0.974 and an rms error of 3.5 fF
per net, the resistance fit 0.9997 and 2.1 ohm. Per net, the fitted
capacitance is at a median of 0.92 of the extracted (0.81 to 1.09 for the
10th to 90th percentile), because each net also carries a fixed share at its
vias and pin accesses that a value per um cannot hold.

The placement estimate takes one value per direction. Each is the mean of the
fitted values over the layers that R77's nets of that kind use in that
direction, weighted by length, times the ratio of routed to Steiner length in
that direction. The ratio is taken over nets under 500 um. On longer nets the
vertical routes run 3.5 times their Steiner length, and a ratio over all nets
would overstate the short nets.

.. list-table::
   :header-rows: 1

   * - Wires
     - Layers, by length
     - Length factor
     - R (ohm/um)
     - C (fF/um)
   * - Signal, horizontal
     - met1 58%, met3 41%
     - 1.040
     - 1.146
     - 0.207
   * - Signal, vertical
     - met2 63%, met4 34%
     - 1.158
     - 1.389
     - 0.234
   * - Clock, horizontal
     - met1 51%, met3 48%
     - 1.000
     - 0.994
     - 0.202
   * - Clock, vertical
     - met2 56%, met4 42%
     - 1.038
     - 1.134
     - 0.211

The flow takes the signal values. The clock estimate keeps the platform's
met3 figures, because the clock nets fitted here are the leaf nets, whereas
the trunk, which sets the insertion delay, runs on met3 and met4 at twice the
width. The clock rows are given for reference.

On run R77's layout, the placement estimate compares with the extraction as
follows, as the median ratio of estimate to extraction and its 10th to 90th
percentile. Slews are those at 3,878 load pins of 2,143 sampled nets. Short
nets are under 100 um of routed wire, long nets over 500 um.

.. list-table::
   :header-rows: 1

   * - Nets
     - Capacitance, platform
     - Capacitance, fitted
     - Slew, platform
     - Slew, fitted
   * - Short (69,457)
     - 0.85 (0.67 to 1.11)
     - 1.10 (0.85 to 1.42)
     - 0.95 (0.80 to 1.01)
     - 1.01 (0.91 to 1.07)
   * - Medium (16,381)
     - 0.75 (0.61 to 0.96)
     - 0.94 (0.75 to 1.22)
     - 0.81 (0.67 to 0.92)
     - 0.94 (0.79 to 1.09)
   * - Long (887)
     - 0.66 (0.46 to 0.89)
     - 0.80 (0.56 to 1.09)
     - 0.61 (0.50 to 0.88)
     - 0.71 (0.59 to 1.04)

A lane slot register's output (``g_lane[0].u_lane.g_slot[0].stored_towers[0]``,
96 um routed) is extracted at 21.9 fF and 0.220 ns. The platform's figures give
15.6 fF and 0.172 ns, the fitted ones 20.5 fF and 0.209 ns.

The values hold for the slow corner. To fit them again, give ``make wire-rc``
a full run's build folder (``WIRE_RC_BUILD``), which must hold the routed
layout and the sign-off's parasitics. ``make wire-rc-compare`` then gives the
comparison above.

Power
=====

Release 1.3 draws 172.0 mW at the slow corner with the workload's activity
(run R64), against the 73 mW estimated before layout. The 8 mW of each SRAM
stays counted, so 48 mW of it is fixed. The rest is spent by clock pins that
see an edge on every cycle whether or not their register or memory port
loads. The SRAM view charges each clock-pin edge the same energy with chip
select on or off, and all twelve macro ports are clocked on every edge of their
clock. Only the lane buffer words sit behind clock gates, while the core
datapath, the configuration and readout registers and the SRAM clocks have
none. A flip-flop whose clock runs on every cycle takes about 3 uW at the slow
corner in R64 (the configuration registers, which never change in the
workload, take 3.0 uW each), against 0.55 uW for a gated buffer word. The
22,000 buffers of design repair take 23 mW.

The table below is generated from the sign-off's power of every instance in
run R64 by ``scripts/power_table.py``. Cells without a unit name (synthesis
cells and repair buffers) count to the unit that drives their input cone. The
estimate made before layout counted 6,500 flip-flops clocked on every cycle at
25 fJ with their share of the tree (13 mW) and data nets of 38,000 cells
(9 mW), and left out four things that the table shows:

* the SRAM view's own power of 24.5 mW, a clock-pin edge on each of the twelve
  ports in every cycle of its clock;
* about 8,500 flip-flops on free clocks at about 3 uW each (37 fJ a cycle),
  with a clock tree of 23.3 mW for 14,056 clock pins;
* 22,000 design-repair buffers (23.4 mW) and 6,800 timing-repair buffers
  (5.7 mW), which the layout added to 56,000 cells of synthesis;
* the workload's data, which moves most nets on most cycles.

.. include:: power_r64.rst

Power plan
----------

Release 1.4 gates the clocks of the macro ports and of the core registers that
do not load on every cycle, and removes design-repair buffers at their cause.
The function does not change. In the system a crossing enters every two core
cycles, one crossing in 40 is accepted, an event reads four crossings at most,
and configuration frames come only in the abort gap. The workload run has the
same crossing and accept rates (55 accepts 80 core cycles apart, four crossings
an event) and writes 18 configuration registers once, after the block reset.
Savings are taken from the R64 per-instance power at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 14 24

   * - Change
     - Registers or ports
     - Load rate (workload, system)
     - Saving expected
     - Cost
   * - Pipeline memory write ports
     - ``clk0`` of ``u_pipe0`` to ``u_pipe3``, gated by the registered write
       enable
     - 1/2, 1/2
     - 4.4 mW
     - The gate delays each macro's clock, and the tree builder starts the
       branch earlier to match. Hold at the macro inputs keeps its half
       cycle. The read data of a port comes later by any part of the gate's
       delay that the tree does not absorb.
   * - Pipeline memory read ports
     - ``clk1`` of ``u_pipe0`` to ``u_pipe3``, gated by the registered read
       enable
     - 1/20, 1/20
     - 8.4 mW
     - As above, on the read half cycle into ``pipe_row``.
   * - Derandomizer write ports
     - ``clk0`` of ``u_derand0`` and ``u_derand1``
     - 1/9, 1/9 (one header and two words a crossing an event)
     - 3.9 mW
     - As above.
   * - Derandomizer read ports
     - ``clk1`` of ``u_derand0`` and ``u_derand1``, on ``ro_clk``
     - 1/4, 1/4 of the ``ro_clk`` cycles
     - 1.6 mW
     - As above, inside the ``ro_clk`` tree.
   * - Element sums of word A
     - ``first_sums`` (440 flip-flops), enabled in phase A
     - 1/2, 1/2
     - 0.6 mW and their share of the tree
     - Gate copies beside the registers, each a sink of its tap's leaf tree,
       so that the tap's tree takes in the gate's delay.
   * - Element map
     - ``map_elements``, ``map_bcn`` and ``map_flags`` (894), enabled by
       ``aligned_valid``
     - 1/2, 1/2
     - 1.6 mW and tree
     - As above. ``map_valid`` stays on the free clock.
   * - Clusters
     - ``u_window.cluster`` (720), enabled by ``map_valid``
     - 1/2, 1/2
     - 1.1 mW and tree
     - The clusters load the same value in the second cycle of a crossing
       today, because the map holds for two cycles, so loading only in the
       first changes no later value. The row sums of ``u_energy`` stay on the
       free clock, because they also depend on ``ETA_MASK``, which a command
       can change between the two cycles.
   * - Stage outputs and result register
     - window and energy output registers (106) and the ``res_`` register
       (120 without ``res_valid``), enabled by their strobes
     - 1/2, 1/2
     - 0.4 mW and tree
     - As above.
   * - Configuration registers
     - the register file of ``config_regs`` (437), the command register (60)
       and the read-back request (56)
     - 20 loads in 5,000 cycles, none outside the abort gap
     - 1.7 mW and tree
     - One gate each, in the configuration area.
   * - Readout registers
     - accept queue (144), read-back queue (112), pipeline row capture (128)
       and the header word of the derandomizer (64)
     - 1/80 to 1/9, 1/80 to 1/9
     - 1.2 mW and tree
     - As above.
   * - Design repair at its cause
     - the nets that take ``load_slew`` buffers
     - every cycle
     - 5 mW
     - Found by net class; no constraint or limit is eased.

The tree behind the gated registers stops with them, which adds about 2 mW to
the savings of the core registers. The 12 gates of the SRAM ports and the
core gate copies add about 3 uW each. In all the plan expects about 33 mW,
which gives 139 mW against the target of 140 mW, so the design repair must
deliver its share. Every gate whose registers have an asynchronous reset is
also open while that reset is asserted, so that a simulation which starts in
reset, with no reset edge, still clears them.

Every gate is a ``sky130_fd_sc_hd__sdlclkp`` with its test enable on
``scan_en``, so that every gate is open in shift and each gated register stays
on its scan chain. In capture the gates follow their functional enables, which
come from scanned registers. A gate adds a latch and an AND to its branch,
about 0.4 ns at the slow corner with its buffer. The core tree must absorb
that within its targets of 4.0 ns insertion and 0.8 ns skew at the slow
corner, so no gate sits on the trunk. Each core gate is split at detailed
placement into copies along the block, one for each group of at most 40 of its
registers within 150 um, so that the placement repair buffers the enables.
The copies get taps of their own, apart from free registers, because the tree
builder does not balance a gated branch against free registers on the same
tap, and the taps' balance then takes in the gates' delay. The enable of a gate must arrive before the
rising edge at the gate, whose clock is early by the depth of the tree below
it. All enables come from registers or from one or two gates after a register,
so this costs no setup. Hold between a gated and a free register of the same
tap is set by the tap's balance.

Power grid
==========

Signals route on met1 to met4. The block's own grid has met1 rails and met4
straps. The met5 straps belong to the chip grid, are drawn over the block and
are fed only at the block's west and east ends. The static drop limit is 3% of
1.60 V at the slow corner, 48 mV on each rail, shared between met5 (36 mV) and
the block's met4 and met1 (12 mV).

Currents
--------

Each SRAM counts 8 mW, which is 5 mA a rail at 1.60 V and 30 mA for the six.
The rest is the sign-off's power with the workload's activity at the slow
corner (see Power). The grid was sized for the 73 mW estimated before layout,
and run R64 drew 172.0 mW, or 108 mA a rail, with a static drop of 1.94% on
VDD and 1.81% on VSS against 3%.

Met5 width and pitch
--------------------

The kit's sky130_fd_sc_hd technology LEF (sky130A) gives met5 a sheet
resistance of 0.0285 ohm per square in its nominal view and 0.0358 ohm per
square in its maximum view. The maximum value is used here because the drop
is judged at 100 C.

The load is symmetric about the centre, so each half of a strap is fed from
its own end and carries nothing across the centre. Each half of the SRAM row
draws 5 mA at 402 um, 1,145 um and 1,888 um from the end, and the logic draws
7.8 mA spread along the 2,442 um half. For a total met5 width W a rail, the
drop at the centre is

   V = (0.0358 / W) x (15 mA x 402 um + 10 mA x 743 um + 5 mA x 743 um
   + 7.8 mA x 2,442 um / 2) = 0.955 V um / W.

For 36 mV that needs W >= 26.5 um. The block uses straps 8.0 um wide at a
160 um pitch a rail, with the VDD and VSS straps interleaved 80 um apart over
the 1,036 um core height, which gives seven VDD straps and six VSS straps
(W = 56 um and 48 um) and an estimated 20 mV on the narrower rail. The extra
width over the minimum covers a logic power above the estimate and current
drawn at the centre instead of along the length.

Met4 and met1
-------------

The block's met4 straps run north to south, 1.6 um wide at a 27.14 um pitch,
and are fed by met5 of their own rail every 160 um. The figures below take
the sparser case of one met4 strap a rail every 200 um. With the logic current concentrated four times over its
average density (23 nA/um\ :sup:`2`), a 1.6 um met4 strap at a 200 um pitch a
rail drops about 0.8 mV between met5 straps and about 1.6 mV in the 140 um
run beyond the outermost strap of its rail. A 0.48 um met1 rail between met4 straps
200 um apart drops about 0.1 mV, and a single-cut via stack adds about
0.15 mV. The block's grid therefore stays well inside its 12 mV share as long
as its met4 straps are at least 1.6 um wide and at most 200 um apart on each
rail. The SRAMs are fed through their own met4 power pins, which met5 crosses.
The IR drop check of sign-off gives the measured drop on the routed database.

Functional ECO of release 1.3
=============================

Release 1.3 is the routed layout of release 1.2 with the element masks added
by a functional ECO. It is not laid out again: ports, pins and their order,
the outline, the power grid, the macros, the core clock trunk with its taps
and held-back delay cells, and the lane and ``ro_clk`` trees stay as release
1.2 has them, and no cell of release 1.2 moves.

Start
-----

Release 1.2 is rebuilt from its own commit (4cc9b9d) in a folder of its own,
with its own flow and settings, and its layout must come out byte for byte as
the released one (the SHA-256 of its DEF is checked). ``make release-1.2``
does this alone.

Patch
-----

The new RTL is synthesized as usual. ``scripts/eco_patch.py`` then finds what
the new netlist has and the start lacks, and writes it as edits of the start's
database.

* Both netlists are simulated on 28,672 patterns, with every register output,
  macro output and port as a free input of the same value in both. Two
  groups of patterns are plain random, six lean to 1 or to 0, and in the
  others each bus takes one way of drawing (plain, all ones, all zeros or
  leaning), so that wide conjunctions, saturation tests and the masks are
  reached. A net whose value is nearly constant over the patterns is never
  taken as equal to another.
* A register input whose value differs is a changed input. For each, the
  patch takes the cheapest edit that gives the new value at one pin of the
  start's fanout-free cone below it: a pin moved to another net, or one gate
  put in at the pin (``or2``, ``and2``, ``and2b``, ``or2b``). A gate serves
  every pin that needs the same value. Where no such edit serves, the input's
  cone is copied from the new netlist, down to nets of the start that carry
  the same value.
* The new registers are scan flip-flops with their cones copied the same way.
  Each hangs on the nearest leaf of the start that carries its own clock and
  edge (at most four new sinks a leaf), takes the scan enable of its nearest
  scan neighbour, and is put into the nearest chain link between two
  flip-flops of that clock and edge.
* Each reader of a net of the start takes the nearest net of that value with
  at most eight new loads on it. A value whose nets have no room is copied
  instead.
* Cells of the start left without a load are taken out, and the report of the
  patch lists them.
* The patched start is simulated again on the same patterns and must equal
  the new netlist at every register input.

Random patterns can miss an input that only a rare case shows, such as one
register address of a read-back. ``make patch-patterns`` therefore writes the
patched start's netlist without layout, proves it against the stitched
netlist of the new RTL with the equivalence checker, and adds the checker's
counterexamples to the patch's patterns (``flow/patch_patterns.json``, a
generated file) until the proof passes.

Layout
------

The patch stage (``flow/patch.tcl``) reads release 1.2's database, takes out
fill and filler cells and locks every cell of the start. It applies the
patch, legalizes the new cells next to the places that the patch gives them
(the centre of what each drives and reads), and routes what changed.

The router moves wires that are in its way, so a plain incremental route of
the patch moves nets of the start far from the change. While the patch is
routed, every net of the start whose pins the patch left alone is therefore
held: its wiring becomes special wiring, which the router takes as fixed,
and goes back afterwards. The nets with wire on li1, met1 or met2 within
5 um of a cell whose pins changed stay free, because the router must be
able to move them to reach those pins, but the trunk's nets are held
all the same. A net of the start that only gained loads, such as a reset
branch that feeds new mask registers, keeps its wiring and gets branches
to the new pins. A net that lost a pin is routed again, because its old wire
ends on a pin of another net.

The element map straddles the core clock trunk, whose runs lie at y 768 to
782 um, and the trunk had only 0.023 ns of its 2.15 ns budget to spare in
release 1.2. New wires beside it or across it add capacitance to its
stages: in a first layout of the patch its second stage gained 0.020 pF and
the trunk came to 2.173 ns. The patch stage reads the trunk from the start's
database, as the runs of 50 um or more of its nets on met3. New cells keep
10 um off that band. Blockages keep new wires off met3 within 5 um of each
run, outside the trunk's own wire and spacing, and, while the patch's nets
are routed, off met4 over the runs, so that those nets cross the trunk on
met2. The blockages take only free room, so no wire of the start lies in
one.

The routed repair then works with every cell of the start and every
untouched net under dont_touch, so that only the patch's cells and new
buffers change. Its placement check fails with special nets over the cells,
so the held nets are let go first, and the blockages on met4 go too, since
the clock leaves keep to met3 and met4 and the repair may move them. The
layout checks of the ECO stage (npc spacing, metal holes, antennas, router
violations) follow, then fill, and a check that no cell of the start has
moved.

Verification
============

The RTL is frozen at commit b9aba2a. A later change needs a reason from a
report, a review or a failing test. Four changes came since: the element masks
(release 1.3, see Element masks), the clock gates (release 1.4, see Power
plan), and the lane receiver's repairs in releases 1.4.1 and 1.4.2 (see Lane
skew and BUFFER_DEPTH). The interface description gives the element mask
registers, and the integration guide what releases 1.4, 1.4.1 and 1.4.2
change for the block's user.

The testbench ``jep_slice_tb`` computes its expected values from an equivalent
model inside the testbench, written from this specification and the interface
description. The first part of one run (``vectors``) instead compares the
result bus and the readout stream against vectors produced by the Python
reference model, so that the two models are checked against each other.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Coverage
   * - ``workload``
     - One crossing every two core cycles and one accept every 40 crossings.
       Prints the cycles per crossing, the result latency and the dropped
       accepts, and gives the activity for power analysis.
   * - ``config_reset``
     - Configuration from reset while lane 0 is not aligned, then alignment.
   * - ``orbit``
     - Orbit wrap, accepts on both sides of ``bc0`` at small and largest
       accept latency.
   * - ``framing``
     - CRC errors, slipped words and zero data, lock and loss. Good pairs
       sent only before the receivers can leave a block reset, which must
       not lock them. One-word slips of lane 0 in the abort gap whose
       misframed pairs have a correct CRC and bit 69 set in the first word,
       and frames with a framing error, a correct CRC and bit 69 set. None of
       them may run a command.
   * - ``config_deposit``
     - A configuration frame beside a deposit in phi row 1. Element masks at
       every class of position on every lane and eta, with their effect on
       every result, a masked saturated tower, a mask payload waiting for
       the gate and the first crossing that it masks, masks kept through a
       lane reset and a ``READ_DELAY`` write, and a lane with all eight mask
       bits set against the same lane disabled.
   * - ``stopped_clock``
     - Lane clocks stopped in mid-traffic and restarted. A lane stopped
       over a crossing 0 with its crossing-0 frame still in the buffer, and
       every lane stopped after each of five words around crossing 0 and
       restarted at each phase from six words before the pointer sample of
       the next search to just after it. No search may take a frame written
       before the stop.
   * - ``derand``
     - Accepts during a copy, queue full, derandomizer full.
   * - ``resets_alone``
     - Each reset alone in mid-traffic, with an access in the first cycle
       after it ends. Every lane reset while no crossing is read (``bc0``
       held high with an odd ``READ_DELAY``), after which every lane must be
       masked without ``res_flags[1]``.
   * - ``resets_min``
     - Resets at their minimum length, alone and together, from a random
       start and in each cycle of a transfer between clocks.
   * - ``skew``
     - Lane phases and skews up to 25 ns at both read-cycle parities, with the
       result latency checked to stay the same. A crossing-0 search of every
       lane at each buffer pair and at each distance from 2 to 5 words.
   * - ``vectors``
     - Comparison against the reference model's vectors, with element masks
       written from the vector file. Then, after a block reset, every
       threshold value with bit 13 set, four on the 2x2 sum and four on the
       4x4 sum, two of each among thresholds 0 to 3 and among 4 to 7, with
       low 13 bits from 30 to 1200 and random towers. A 2x2 sum then never
       passes and a 4x4 sum only when saturated. Each threshold must have
       crossings in which bit 13 decides its multiplicity, each 4x4
       threshold crossings in which a saturated sum passes it, and no 2x2
       threshold may pass.
   * - ``readback``
     - Writes and read-back of every register, the element masks with every
       bit set and cleared and their reset value across block resets,
       read-back against events.

Every run checks each cycle from a release of ``rst_n`` to the result of the
first crossing 0 against the window that the interface description gives.

A separate bench top, ``jep_late_release_tb``, runs ``late_release``. It holds
each lane's core reset synchronizer one core cycle past the block's release,
lane by lane, and requires the result bus and the readout stream to match the
model and a round with no late lane cycle for cycle. This is the proof of the
false path to those synchronizers in the functional constraints. It forces a
register inside the design, so it runs with the own sign-off scripts and not
in the sign-off command's bench.

Another bench top, ``jep_lane_enable_tb``, clears bit 10 of ``LANE_ENABLE``
by a configuration frame in the abort gap after a block reset. Lanes 8 and 9
carry a peak that makes a local maximum in phi row 8, and lane 10 sends in
turn a saturated tower, a larger peak above that maximum, a flat row and
noise. All eleven lanes align at the first crossing 0. The 200 results that
follow must match the testbench model with lane 10's towers at zero, and at
least half of them must differ from the results with lane 10 used. The
sign-off command runs it in its coverage and mutant groups only, and a
release run leaves it out of both. Its bench and gate-level groups run only
the testbench.

Timing through the SRAMs rests on the macros' typical-only Liberty view
(1.8 V, 25 C) used at every corner with a 10% derate. Every slack on a path
that starts or ends at an SRAM pin is therefore an estimate. This holds in
particular for the half-cycle read paths, which have T / 2 = 6.24 ns from the
read clock to a register above the macro.

Results of the runs named here, of sign-off timing, of the clock insertion and
skew report, of the power analysis and of the IR drop check are recorded with
the runs of the project. No figure in this document is a measured result.
