===========================
jep_slice integration notes
===========================

``jep_slice`` is a flat hard block with a long, narrow outline of 5:1 that
sits between the link receivers to its north and the result merger to its
south. The die is 5,198 um by 1,047 um in the current layout. The floorplan
script derives it from the synthesized cell area at every run, so take the
final size from the LEF view. Signals use met1 to met4 inside the block, and met5 over the block
belongs to the chip grid. The port list and the timing of every port are given
in the interface description.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``rx_clk[i]``, ``rx_rst_n[i]`` and ``rx_data_ii[71:0]`` of each lane lie
       over that lane's tile, about 472 um wide. The tiles run in phi order,
       lane 0 at the west end and lane 10 at the east end.
   * - West
     - ``core_clk``, ``rst_n``, ``bc0``, ``l1a``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``.
   * - South
     - The result bus (``res_valid`` and every ``res_`` field), ``ro_clk``,
       ``ro_rst_n``, ``ro_data[15:0]`` and ``ro_frame``, all within the
       span of the centre gap of the SRAM row, about 727 um wide.
   * - East
     - No pins.

The exact position of every pin is in the LEF view. Route each lane's links to
its own tile, because the lane's capture register, buffer and clock tree stay
inside the tile.

Clocks
======

``core_clk`` (80.16 MHz) enters at the west edge. Its insertion delay inside
the block is at most 4.0 ns at the slow corner, with 0.8 ns of skew. The
budgets of ``bc0``, ``l1a`` and the result bus count from the mean clock
arrival at the block's registers, so the chip clock tree must balance
``core_clk`` to those registers, using the insertion delay that the Liberty
view gives.

Each ``rx_clk[i]`` comes from its link receiver at 80.16 MHz, and its data
timing counts from the clock at the pin. The lanes may have any phase to the
core clock and to one another. The spread of word arrival across the eleven
lanes, including any difference between the lanes' ``rx_clk`` insertion
delays, must stay within 25 ns, and you set ``READ_DELAY`` so that the lanes
sit inside the read window that the specification derives.

``ro_clk`` (40 MHz) comes from the readout serializer, and ``scan_clk``
(25 MHz) is used only for scan shift. Every ``rx_clk`` tree and the ``ro_clk``
tree have at most 3.0 ns of insertion delay and 0.5 ns of skew.

The block was timed with inputs driven by ``sky130_fd_sc_hd__buf_4``, clock
inputs driven by ``sky130_fd_sc_hd__clkbuf_8`` and 20 fF on every output.
Drive the pins at least that well.

Resets
======

``rst_n`` must be asserted once after power-up with every clock running.
Assertion is asynchronous, and each domain synchronizes the release itself, so
the chip need not time the release. ``rx_rst_n[i]`` can be driven by lane i's
link receiver alone, and ``ro_rst_n`` by the readout serializer alone. Hold
every reset low for the minimum length that the interface description gives,
with the clocks of its domains and ``core_clk`` running. During scan, keep
``rst_n`` high, since it is then the only reset of every domain.

Power
=====

Met5 straps
-----------

The chip grid must draw its met5 straps across the full width of the block, in
the direction west to east, to the following rule.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Straps a rail
     - 7 VDD, 6 VSS
   * - Width
     - 8.0 um
   * - Pitch of one rail
     - 160 um
   * - Offset between VDD and VSS
     - 80 um
   * - First strap (VDD) centre
     - 45.44 um above the die's south edge

The straps must land exactly on the met5 power pins of the LEF view, where the
block has its via4 arrays down to its own met4 straps and to the SRAMs' met4
power pins. The block's analysis feeds each strap only at the block's west and
east edges, and keeps its own static drop within 48 mV a rail (3% of 1.60 V at
the slow corner). Any drop in the chip grid up to those edges adds to it, and
the chip must budget for it separately.

Power figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load at 1.60 V, slow corner
     - Power
     - Current a rail
   * - SRAMs, 6 x 8 mW
     - 48 mW
     - 30 mA
   * - Logic, estimate
     - 25 mW
     - 15.6 mA
   * - Total, estimate
     - 73 mW
     - 45.6 mA

The SRAM figure is the value agreed for IR analysis. The logic figure is an
estimate that the specification derives, and the power analysis at sign-off,
with the activity of the testbench's workload run, will replace it.

Hand-off views
==============

The Makefile builds every hand-off view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Full layout with the six SRAMs merged
   * - LEF
     - Outline, pins, met5 power pins and routing obstructions on met1 to met4
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners.
       Timing through the SRAMs rests on their typical-only Liberty view with
       a 10% derate and is an estimate.
   * - Netlist
     - Gate-level Verilog after routing, with the scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed database
   * - SDC
     - One constraint file for each mode, ``func`` and ``shift``

Scan
====

Scan is full, with 16 chains, and each chain stays in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Domain
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - Lane i on chain i, each starting with the lane's falling-edge capture
       register
   * - ``scan_in[14:11]``, ``scan_out[14:11]``
     - ``core_clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ro_clk``

The chains are stitched in the layout, so the RTL ties ``scan_out`` to 0 and
only the routed netlist has working chains. The reset synchronizers and the
reset-forwarding registers are not in any chain. The clock gates open for
shift through their scan enable.

To shift, hold ``rst_n`` high, set ``test_mode`` and ``scan_en`` to 1 and
clock ``scan_clk`` at up to 25 MHz. In this mode ``scan_clk`` clocks every
domain.

To capture, follow these steps:

1. Stop ``scan_clk`` and hold every clock low.
2. Set ``test_mode`` and ``scan_en`` to 0, with ``rst_n``, ``rx_rst_n`` and
   ``ro_rst_n`` high.
3. Pulse the clock of one domain once (``core_clk``, one ``rx_clk[i]``
   or ``ro_clk``).
4. With every clock low again, set ``test_mode`` and ``scan_en`` back to 1
   and shift the result out.

Capture one domain at a time. Paths between domains are not timed for
capture, so a pattern must not rely on them.
