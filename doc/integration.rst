===========================
jep_slice integration guide
===========================

``jep_slice`` is a flat hard block in sky130hd with a long, narrow outline of
5:1. It sits between the link receivers to its north and the result merger to
its south. Its signals route on met1 to met4, and its met5 carries only the
power straps that your chip grid ties into. The behaviour and timing of every
port are specified in the interface description.

Release 1.4.2 (run R105) is the hand-off. It keeps release 1.3's outline,
pins, supply straps and port budgets. Figures elsewhere in this guide that
name run R64 are release 1.3's, and the next three sections give those of
releases 1.4.2, 1.4.1 and 1.4 where they differ.

Release 1.4.2
=============

Release 1.4.2 mends one fault of release 1.4.1's lane receiver and is a new
layout of the whole flow, released from run R105 (commit f2cde1d). Its
outline, pins and pin order, supply straps and port budgets are those of
release 1.4. You will see these changes:

* Alignment. A lane's receiver decides that the lane stopped only when its
  synchronized write pointer did not move over a crossing, two core cycles,
  whatever the read counter does. In release 1.4.1 two reads of word A one
  core cycle apart, which follow a write that lowers ``READ_DELAY`` by an
  odd amount or a ``bc0`` that moves c, could treat a running lane whose
  ``rx_clk`` sits at the core's sampling phase as stopped; when that fell in
  the last crossings before crossing 0, the lane stayed masked for the whole
  next orbit. Every lane inside the read window now realigns at the next
  crossing 0 after any write of ``READ_DELAY``. The read window, and so your
  choice of ``READ_DELAY``, is unchanged.
* Power. Run R105 draws 146.62 mW at ss with the workload's activity
  (release 1.4.1 147.09 mW). The goal of 140 mW is not met.
* Clocks. The layout's clock arrivals change: in run R105 the core clock
  reaches its registers by 4.179 ns at the latest under the late derate
  and from 3.154 ns at the earliest under the early derate at ss, and
  between 1.148 ns and 1.554 ns at ff. Balance your ``core_clk`` tree to
  the mean arrival that the release's views give.

Release 1.4.1
=============

Release 1.4.1 repairs three faults of release 1.4's lane receiver and is a
new layout of the whole flow, released from run R97 (commit 10afec5). Its
outline, pins and pin order, supply straps and port budgets are those of
release 1.4. You will see these changes:

* Alignment. A frame is present, and a crossing-0 candidate, only 2 to D - 2
  words behind the lane's synchronized write pointer (release 1.4: D - 1).
  The read window that the specification derives, and so your choice of
  ``READ_DELAY``, is unchanged. A lane whose clock stopped, or whose receiver
  lost lock, is aligned again only on a frame written after the restart, so
  after a stop it stays masked until such a search succeeds.
* Configuration. A configuration frame is a good pair on lane 0, framing
  included, so a slipped lane 0 never runs tower data as commands.
* Power. Run R97 draws 147.09 mW at ss with the workload's activity
  (release 1.4 146.89 mW). The goal of 140 mW is not met.
* Clocks. The layout's clock arrivals change, and the project's clock report
  now gives them with on-chip variation: in run R97 the core clock reaches
  its registers by 4.320 ns at the latest under the late derate and from
  3.216 ns at the earliest under the early derate at ss (4.114 ns nominal
  at the latest), and between 1.179 ns and 1.648 ns at ff. Balance your
  ``core_clk`` tree to the mean arrival that the release's views give.

Release 1.4
===========

Release 1.4 is a new layout of the whole flow with clock gates in the RTL,
released from run R86 (commit d43b9c3). Its outline, pins and pin order,
supply straps and port budgets are those of release 1.3, and its function
is the same. You will see these changes:

* Power. Run R86 draws 146.89 mW at ss with the workload's activity,
  against 172.0 mW for release 1.3, with the 8 mW of each SRAM counted in
  both. The goal of 140 mW is not met.
* Gated clocks. Each SRAM port is clocked only in the cycles in which it
  reads or writes. The element map, the element sums of word A, the
  clusters, the stage outputs, the result register, the configuration and
  read-back registers and the readout's queues, header word and pipeline row
  sit behind ``sky130_fd_sc_hd__sdlclkp_4`` gates, 23 in the RTL and 113
  copies in the layout. Every gate's test enable is ``scan_en``, so all gates
  are open in shift and the chains keep their lengths. In capture the gates
  follow their functional enables, which come from scanned registers.
* Timing views. The gates add no port and no arc at a port. The clock
  arrivals at the block's registers change: in run R86 the core clock reaches
  its registers between 3.168 ns and 3.812 ns at ss and between 1.116 ns and
  1.381 ns at ff, by the project's clock report without on-chip variation.
  Balance your ``core_clk`` tree to the mean arrival that the release's views
  give.

Outline and pins
================

The die is 5,190.64 um x 1,047.20 um (DEF of run R64). Every signal pin
sits on the north, south or west edge, and the east edge carries only the ends
of the met5 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 10 26

   * - Edge
     - Pins
     - Count
     - Layer
     - Span along the edge (um, run R64)
   * - North
     - ``rx_clk[i]``, ``rx_rst_n[i]`` and ``rx_data_ii[71:0]`` of the eleven
       lanes
     - 814
     - met2
     - 406.41 to 4,783.77
   * - South
     - The result bus (``res_valid`` and every ``res_`` field), ``ro_clk``,
       ``ro_rst_n``, ``ro_data[15:0]`` and ``ro_frame``
     - 140
     - met2
     - 2,240.89 to 2,949.29
   * - West
     - ``core_clk``, ``rst_n``, ``bc0``, ``l1a``, ``test_mode``,
       ``scan_clk``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``
     - 39
     - met3
     - 494.02 to 840.82
   * - West and east
     - Ends of the met5 straps, ``VDD`` and ``VSS``
     - 13 each
     - met5
     - See Power

Each lane's pins lie over that lane's tile, lane 0 at the west end and lane 10
at the east end, and the south pins lie over the centre gap of the SRAM row.
Route each lane's links to its own tile, because its capture register, buffer
and clock tree stay inside the tile. The pin order file of the hand-off gives
every pin's edge, its place in the order along that edge, its layer and its
position.

Power
=====

The met5 straps run west to east across the whole block, 8.0 um wide, with a
pitch of 160 um for each rail. VDD and VSS alternate 80 um apart.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Rail
     - Straps
     - Centres above the die's south edge (um)
   * - VDD
     - 7
     - 45.44, 205.44, 365.44, 525.44, 685.44, 845.44, 1,005.44
   * - VSS
     - 6
     - 125.44, 285.44, 445.44, 605.44, 765.44, 925.44

The LEF view obstructs met5 over the whole block apart from these straps, so
your grid meets them at the block's west and east edges, where each strap has
a pin shape 1.6 um deep. Draw your met5 straps at exactly these centres and
width up to both edges. The block's straps then carry your grid across it, and
the block feeds its met4 straps and the SRAMs' met4 power pins from them
through its own via4 arrays. Two further VSS straps on met5, at 18.70 um from
x = 59.00 um to 2,258.94 um and from 2,935.84 um to 5,135.78 um, belong to the
block's own grid and reach no edge. Leave them unconnected.

The block's static drop is analysed with every strap fed at its two ends only,
as your grid feeds it. The limit is 48 mV on each rail (3% of 1.60 V at the
slow corner), and any drop in your grid up to the block's edges comes on top
of it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at ss, 1.60 V
     - VDD
     - VSS
   * - Static IR drop (run R64)
     - 1.94% (31.1 mV)
     - 1.81% (29.0 mV)
   * - Power with the workload's activity (run R64)
     - 172.0 mW
     -

Both figures are estimates, because each SRAM counts a fixed 8 mW (see
Estimates).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 22 22 22

   * - Clock
     - Frequency
     - Edge
     - Limit at ss: insertion / skew (ns)
     - Run R64 at ss: insertion / skew (ns)
     - Run R64 at ff: insertion / skew (ns)
   * - ``core_clk``
     - 80.16 MHz
     - West
     - 4.0 / 0.8
     - 3.654 / 0.590
     - 1.395 / 0.280
   * - ``rx_clk[i]``
     - 80.16 MHz
     - North
     - 3.0 / 0.5
     - 2.634 / 0.342 (worst lanes)
     - 0.901 / 0.112 (worst lanes)
   * - ``ro_clk``
     - 40 MHz
     - South
     - 3.0 / 0.5
     - 2.033 / 0.153
     - 0.745 / 0.052
   * - ``scan_clk``
     - 25 MHz
     - West
     - Shift only
     -
     -

The lane clocks come from the link receivers and may have any phase to the
core clock and to one another. Keep the spread of word arrival across the
eleven lanes, including any difference between their ``rx_clk`` insertion
delays, within 25 ns, and set ``READ_DELAY`` so that the lanes fall inside the
read window that the specification derives.

The budgets of ``bc0``, ``l1a``, the result bus and the readout link count from
the mean clock arrival at the block's registers, which the table below gives
for each corner. Balance your ``core_clk`` and ``ro_clk`` trees to it. The
Liberty views give the earliest and latest arrival at the block's registers as
the clock tree delay of each clock pin, and the mean lies between them.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean register arrival (ns, run R64)
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 3.333
     - 1.919
     - 1.302
   * - ``ro_clk``
     - 1.942
     - 1.084
     - 0.725

Resets
======

Assert ``rst_n`` once after power-up with every clock running. Each reset
asserts asynchronously, and each domain synchronizes the release itself, so
you need not time the release. Hold every reset low for at least 100 ns (8
``core_clk`` cycles, 4 ``ro_clk`` cycles), with the clocks of the domains that
it clears running and with ``core_clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Driven by
     - Clears
   * - ``rst_n``
     - The chip's reset
     - Every domain
   * - ``rx_rst_n[i]``
     - Lane i's link receiver
     - Lane i's receiver. The core masks the lane until the first successful
       crossing-0 search after the reset.
   * - ``ro_rst_n``
     - The readout serializer
     - The link side. Events accepted meanwhile are dropped and counted.

The core sees ``rx_rst_n[i]`` and ``ro_rst_n`` through synchronizers, a few
core cycles after the pin and later at the release than at the assertion
(the interface description gives the counts under Resets). The core ignores
``bc0`` and ``l1a`` while it is in reset.
The first result appears no later than ``READ_DELAY`` + 14 core cycles after
``rst_n`` is released. While ``test_mode`` is 1, ``rst_n`` alone resets every
domain.

Port timing
===========

The hand-off checks every budget below through the views at all three
corners. Input and output delays are given at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 16 26 14 14

   * - Ports
     - Clock
     - Counted from
     - Max (ns)
     - Min (ns)
   * - ``bc0``, ``l1a`` (in)
     - ``core_clk``
     - Mean register arrival
     - 6.2
     - 0.0
   * - ``res_*`` (out)
     - ``core_clk``
     - Mean register arrival
     - 5.0
     - 0.0
   * - ``ro_data[15:0]``, ``ro_frame`` (out)
     - ``ro_clk``
     - Mean register arrival
     - 11.0
     - 0.0
   * - ``rx_data_ii[71:0]`` (in)
     - ``rx_clk[i]``
     - Clock at the pin, captured on the falling edge
     - 5.0
     - 0.6
   * - ``scan_out[15:0]`` (out, functional mode)
     - The clock of the chain's domain
     - Mean register arrival
     - 6.2
     - 0.0

The views also carry a setup check from each reset pin to the clock of its
domain, which comes from the first stage of the reset synchronizer. The block
synchronizes every release itself, so treat the resets as asynchronous inputs
and leave these checks untimed. The block was timed with data inputs driven by ``sky130_fd_sc_hd__buf_4``, clock
inputs by ``sky130_fd_sc_hd__clkbuf_8`` and 20 fF on every output. Drive the
pins at least that well.

The Liberty views leave on-chip variation out of their delay arcs but include
it in their setup and hold checks. Apply your cell-delay derates to the block
as to any cell (the block's own constraints use 0.95 early and 1.05 late), and
do not derate its checks. With those derates the views give the layout's port
slack to within 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst port slack through the views (ns, run R64)
     - ss
     - tt
     - ff
   * - Setup
     - 0.571
     - 0.911
     - 0.920
   * - Hold
     - 0.882
     - 0.464
     - 0.282

Gray pointer buses
==================

Eleven lane write pointers cross from ``rx_clk[i]`` into ``core_clk``, and the
derandomizer's write and read pointers cross between ``core_clk`` and
``ro_clk``. Each bit runs from its launch register to its first synchronizer
stage, which is placed beside it. The limits are 6.0 ns for that delay and
1.0 ns for the skew between the bits of a bus, at ss with on-chip variation.

In run R64 the longest flight at ss is 1.011 ns and the largest skew
0.203 ns, on lane 0's and lane 6's write pointers. Every Gray register drives
its first synchronizer stage directly, without a repair buffer between them,
and every bus meets both limits at both corners. The table, generated from the
Gray report by ``python3 scripts/gray_table.py --run R64
build/jep_slice/gray_patch.log``, is in the runs (Gray pointer buses, run R64).

Test mode
=========

Scan is full, with 16 chains, and each chain stays in one clock domain. The
reset synchronizers and the reset-forwarding registers are in no chain, and
the clock gates open for shift through their scan enable.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Chains
     - Domain
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - Lane i on chain i, each starting with the lane's falling-edge capture
       register
   * - ``scan_in[14:11]``, ``scan_out[14:11]``
     - ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ro_clk``

The chains are stitched in the layout, so only the routed netlist has working
chains, and the RTL ties ``scan_out`` to 0.

To shift, hold ``rst_n``, ``rx_rst_n`` and ``ro_rst_n`` high, hold ``bc0``,
``l1a`` and every ``rx_data`` input at 0, set ``test_mode`` and ``scan_en`` to 1
and clock ``scan_clk`` at up to 25 MHz. ``scan_clk`` then clocks every domain
through a spine along the north edge, delayed ahead of each domain's clock mux
so that the registers of all domains see it at the same mean time. The scan
ports have 6.2 ns of input and output delay from that mean arrival. The result
and readout outputs follow the chains during shift. Do not compare them, or
strobe them in the scan outputs' window.

To capture, follow these steps:

1. Stop ``scan_clk`` and hold every clock low. ``rx_rst_n`` and ``ro_rst_n``
   must have been high for at least the last two shift cycles, because a low
   partial reset clears its synchronizer even in test mode, and with
   ``test_mode`` at 0 the domain then captures in reset.
2. Set ``test_mode`` and ``scan_en`` to 0, with ``rst_n``, ``rx_rst_n`` and
   ``ro_rst_n`` high.
3. Pulse the clock of one domain once (``core_clk``, one ``rx_clk[i]`` or
   ``ro_clk``).
4. With every clock low again, set ``test_mode`` and ``scan_en`` back to 1 and
   shift the result out.

Capture one domain at a time. Paths between domains are not timed for capture,
so a pattern must not rely on them. One pulse clocks a domain's falling-edge
registers after its rising-edge ones (72 capture registers in each lane, 292
SRAM input registers in the core and 20 in the readout domain). The chains
cannot set the SRAMs' read data, so mask the registers that capture it:
``u_readout.pipe_row[127:0]`` and ``u_readout.u_derand0/1.macro_wr_data`` in
the core domain, and ``u_readout.hold_word[63:0]`` in the readout domain.

Hand-off views
==============

``make handoff`` writes the views from the routed database to
``build/jep_slice/handoff``, reads each one back and compares it with the
layout. The target fails if a view disagrees or a read-back cannot run.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``jep_slice.gds``
     - Full layout with the six SRAMs merged
   * - ``jep_slice.lef``
     - Outline, pins, the met5 straps as ``VDD`` and ``VSS`` pins, and
       obstructions over the whole block on every layer up to met5
   * - ``jep_slice_pin_order.csv``
     - Every pin shape on an edge, with its order along the edge, layer and
       centre
   * - ``jep_slice_ss_100C_1v60.lib``, ``jep_slice_tt_025C_1v80.lib``,
       ``jep_slice_ff_n40C_1v95.lib``
     - Timing view of each corner, each written with only that corner loaded
   * - ``jep_slice_ss_100C_1v60.spef``, ``jep_slice_tt_025C_1v80.spef``,
       ``jep_slice_ff_n40C_1v95.spef``
     - Parasitics from the kit's maximum, nominal and minimum rules
   * - ``jep_slice.v``, ``jep_slice_power.v``
     - Routed netlist, without and with supply pins, chains stitched
   * - ``func.sdc``, ``shift.sdc``
     - The constraints of each mode as delivered. They source the sign-off
       helper that places the port budgets at the mean register arrival.
   * - ``corners.txt``
     - The Liberty, SPEF and kit files of each corner

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Read-back
     - Compared with the layout
   * - LEF
     - Size against the die, every pin's shapes, direction and use against the
       DEF, the met5 straps of the DEF among the supply pin shapes,
       obstructions on met1 to met4, and the pin order file against the edge
       shapes
   * - GDS
     - Top cell and its box against the die, placed cells of each master
       against the DEF components, and a label on every pin
   * - Netlists, SDC, SPEF
     - Cells of each master and ports against the DEF, each mode's clocks read
       without a warning, and the same drivers left without parasitics as when
       the router read that SPEF on the layout
   * - Liberty
     - Setup and hold slack at every budgeted port through the view, against
       the layout timed with the same budgets at that corner

Estimates
=========

The SRAMs have a typical view only (1.8 V, 25 C), so the same file stands for
them at every corner, derated by 10%. Every slack on a path that starts or
ends at an SRAM pin is therefore an estimate. The power figure and the IR drop
count a fixed 8 mW for each SRAM, the figure agreed for the analysis, and are
estimates too. No port path passes through an SRAM, so the port timing above
does not rest on that view.
