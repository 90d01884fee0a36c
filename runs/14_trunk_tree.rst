Fourth core clock design and the Gray launch nets: runs R32 to R38
==================================================================

Release 1.1 (run R31) missed one target: the core clock's insertion delay was
4.475 ns at ss against 4.0 ns. Its clock report put most of the miss above the
leaves. The taps were reached 2.91 ns to 3.19 ns after the pin whatever their
distance from it, because the balanced tree made every tap pay for the path to
the farthest one, and its three levels took 1.74 ns for about 2.3 mm. The
leaves took up to 1.40 ns below taps that each served a fixed eighth of the
length (about 650 um by 1,047 um), and the ECO stage moved the spine's last
inverter a fixed 200 um to bring two centre inverters under the slew limit.

The fourth design replaces the spine and the balanced tree with a trunk from
the clock mux along the whole length, with 56 small taps where the registers
are and the taps near the pin held back by delay cells. The specification's
core clock section describes it and derives it stage by stage. The ECO stage
no longer moves any clock cell.

Clock tree stage trials
-----------------------

The tree was first built and judged at the clock tree stage alone, on R31's
placed database, with the project's clock report on the placement estimate.
Four faults came out there, each read from the per-tap lines and the clock
paths:

- The hold-back read every root once a round, after it had inserted cells on
  the same trunk net. A new cell leaves its net without parasitics until the
  next estimate, so later roots on that net looked early and were held back
  too far. Each round now reads all roots first and takes the latest root
  afresh, since held-back taps also lighten the trunk.
- Taps of ``clkinv_8`` and falling-edge branch inverters on the trunk made its
  third stage take 0.73 ns against 0.42 ns for the others. The taps are now
  ``clkinv_2`` and ``clkbuf_8``, the branches start with a ``clkbuf_16``, and a
  stage ends at 0.40 pF of wire and inputs as well as at 1,300 um, so the
  crowded centre gets shorter stages.
- One falling-edge branch per tap put 25 branch cells on the trunk, and a
  branch that mixed flops above and below the macro row was routed round the
  SRAMs (0.9 ns below its second cell). The falling-edge flops are now grouped
  apart (13 branches), each side of the row on its own.
- A group of 200 registers in a column of the centre gap spanned the whole
  height, and its leaf tree took 1.0 ns. A group taller than 500 um is now
  split into its lower and upper half.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk insertion, skew at ss (ns)
     - Setup at ss, hold at ff after the ECO stage (ns)
     - Taken
   * - R31
     - release 1.1, third design
     - 4.475, 0.569
     - +0.140, +0.099
     - (start)
   * - R32
     - first trunk: four equal stages, 20 taps of ``clkinv_8`` and
       ``clkbuf_16``, one falling-edge branch per tap
     - 4.038, 0.537
     - +0.179, +0.096
     - no
   * - R33
     - trunk as in the specification: five stages, 56 taps, 13 branches
     - 3.612, 0.548
     - +0.405, +0.097
     - yes
   * - R34
     - R33 with the trunk at three times the width and spacing
     - 4.204, 1.074
     - +0.221, +0.099
     - no
   * - R35
     - R33 with every Gray launch net split at placement
     - (stopped at global routing, -3.160 ns)
     -
     - no
   * - R36
     - R33's routed layout, ECO stage that moves the Gray first stages
     - 3.612, 0.548 (clock untouched)
     - +0.405, +0.097
     - yes
   * - R37
     - R31's tree, every Gray launch net split at placement (made side by
       side with R32 and R33)
     - (not reported)
     - +0.132, +0.098
     - no
   * - R38
     - R37 with each split buffer kept in its register's lane group
     - (not reported)
     - -0.025, +0.102
     - no

All figures of this table come from the flow's own reports on the ECO
layout with its extracted parasitics, except R35's, which is the global-route
estimate. R37 left one launch net at 0.533 ns of slew, and R38 missed setup
in lane 0 by 0.025 ns and failed sign-off's electrical group with 39 slew pins
in the lane 0 corner, none of them on a Gray net. R32's trunk reached its last tap 1.78 ns after the mux, but its
hold-back read the roots mid-round and held every tap back by up to 2.0 ns.
R34 follows the stage tables' advice (0.19 ns less to the last tap on paper)
and went the other way: routed, its trunk nets were 10% to 34% longer than
R33's, with about twice the vias, because the router led the wider wires round
the via columns of the power grid, and the trunk took 2.73 ns against 2.13 ns.

Clock report, before and after
------------------------------

The report runs at the slow and fast corners. R31 before, R33 after:

::

   R31  Clock core_clk   slow  6145 sinks  insertion  4.475 ns (limit 4.0)  earliest  3.906 ns  skew  0.569 ns (limit 0.8)
   R31  Budget core_clk slow pin to mux 0.014 ns, mux out 0.430 ns, mux and spine 1.448 ns (budget 1.25), tree 1.740 ns (budget 1.60), taps apart 0.277 ns, leaves 1.402 ns (budget 1.10)
   R31  Clock core_clk   fast  6145 sinks  insertion  1.699 ns (limit 4.0)  earliest  1.495 ns  skew  0.204 ns (limit 0.8)
   R33  Clock core_clk   slow  6145 sinks  insertion  3.612 ns (limit 4.0)  earliest  3.063 ns  skew  0.548 ns (limit 0.8)
   R33  Budget core_clk slow pin to mux 0.014 ns, mux out 0.431 ns (budget 0.45), trunk 2.127 ns (budget 2.15), held back up to 1.771 ns, tap cell up to 0.437 ns (budget 0.45), falling-edge branch up to 1.029 ns (budget 1.05), taps apart 1.110 ns, leaves 0.983 ns (budget 1.00)
   R33  Clock core_clk   fast  6145 sinks  insertion  1.390 ns (limit 4.0)  earliest  1.115 ns  skew  0.275 ns (limit 0.8)

The latest root is the falling-edge branch below the east SRAMs (trunk
2.552 ns, both branch cells 0.906 ns, its flops 0.154 ns later), and the
farthest rising tap ends at 3.320 ns unheld. The stage tables give 3.75 ns and
3.32 ns to the two cells' outputs. They run 0.26 ns slow on the trunk, as they
take the whole load at the driver, and 0.2 ns slow on the farthest tap's cell,
whose leaf tree begins with a stronger cell than assumed. The skew came out at
0.548 ns against the 0.7 ns estimate. From the placement estimate to the
routed wires the trunk grew 0.29 ns and the skew from 0.289 ns to 0.548 ns,
the growth that the hold-back cannot see.

The lane and readout trees are unchanged in design, and their figures moved
only with the placement (worst lane insertion 2.627 ns and skew 0.337 ns at
ss, lane 10; ``ro_clk`` 2.033 ns and 0.152 ns).

Setup and hold, before and after
--------------------------------

Sign-off's slack group on R31's ECO layout, rebuilt unchanged, and on R33's
(``signoff run --only slack``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - R31
     - R33
   * - Setup, func, ss
     - +0.262
     - +0.463
   * - Setup, func, tt
     - +0.933
     - +0.837
   * - Setup, func, ff
     - +0.935
     - +0.872
   * - Hold, func, ss
     - +0.473
     - +0.511
   * - Hold, func, tt
     - +0.202
     - +0.211
   * - Hold, func, ff
     - +0.106
     - +0.098
   * - Setup, shift, ss
     - +3.333
     - +3.827
   * - Hold, shift, ff
     - +0.106
     - +0.098

R31's worst setup path at ss ran from an SRAM's read port to
``u_readout.pipe_row[97]``. R33's runs inside the centre, from
``u_elements.map_elements[291]`` to ``u_window.cluster[4][3][11]``, +0.463 ns.
At tt and ff the worst setup paths of both runs are lane 0's data inputs
(``rx_data_00`` to ``capture_word``), timed on ``rx_clk[0]``, which the new
tree does not touch. The worst hold paths at ff lie in a lane
(``g_lane[0].u_lane.cfg_payload``), so the registers of the held-back core
taps hold more than +0.098 ns. The paths between the far ends of the trunk
were not listed on their own, so how much of the setup margin OCV takes on them
is known only as far as no such path is among the worst.

Sign-off's clocks and electrical groups pass on R33: core port registers
within 0.216 ns of their mean at ss, shift-mode port skew 0.575 ns against
1.2 ns (R31 0.442 ns), clock-pin slew at tt 141.6 ps at worst against 150 ps
(R31 127.6 ps, the worst pin now in lane 0's rx tree), and no pin over a slew
limit at any corner (the worst, 0.359 ns, on an SRAM address pin, so every
trunk stage is under it). The scan clock's delay cells ahead of each clock mux
are balanced again by the clock tree stage against the new trees.

Gray launch nets
----------------

R31's lane 6 Gray skew of 0.861 ns had been put down to the write logic. The
paths show more. Each Gray register also feeds the next flop of its scan
chain, and chains 6 and 7 end on lane 6 bit 3 and lane 7 bit 2, whose
``scan_out`` ports lie 3.3 mm west. Repair buffered those loads on the
register's own net, and the first synchronizer stage ended up behind the
buffers. Lane 0 bits 0 to 2 and lane 7 bits 0 and 2 were behind repair cells
too.

The first fix (R35) split every launch net before the first repair, a buffer
for the other loads and dont_touch on the net. It cleared the skew, but its
52 extra cells in the crowded lane 0 corner took global-route setup to
-3.160 ns, below the floor for detailed routing, and on R31's tree (R37 and
R38) it left setup and slew misses in lane 0. It was taken out. The ECO stage now mends the nets after the last
repair instead: a first stage that sits behind buffers or an inverter pair is
moved onto the register's own net, and a repair cell left without a load is
taken out. A check at the end of the stage fails unless all 64 Gray registers
drive their first stage directly. On R33's routed layout (R36) it moved 7
stages and took out 5 cells, and setup and hold did not move. The check fails
on R33's un-mended layout (lane 0 bit 0 behind one cell).

.. list-table:: Gray skew at ss, ns (flow's Gray report)
   :header-rows: 1

   * - Bus
     - R31
     - R33
     - R36
   * - ``g_lane[0].u_lane.write_gray``
     - 0.444
     - 0.395
     - 0.135
   * - ``g_lane[6].u_lane.write_gray``
     - 0.861
     - 0.816
     - 0.203
   * - ``g_lane[7].u_lane.write_gray``
     - 0.719
     - 0.647
     - 0.042

Lane 6's remaining 0.203 ns is the spread of its four first-stage wires. Every
bus meets both limits at both corners. The release record gives the whole
table.

What failed or went unchecked
-----------------------------

- R34 (wider trunk rule) and R35 (Gray split at placement) were not taken.
- The stage tables are an upper bound: they take the whole load at the driver
  and leave out vias and detours, and they do not model the leaf trees.
- The hold-back works on the placement estimate, so the routed skew is about
  0.26 ns above the margin it aims for.
- The paths between the trunk's far ends were not reported on their own.
- Clock-pin slew at tt is 141.6 ps against 150 ps, closer than in R31.
