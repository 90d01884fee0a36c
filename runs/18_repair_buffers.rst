Repair buffers: causes and driver sizes
========================================

Run R64's layout holds 21,983 cells named ``load_slew*``, the buffers that the
router's design repair puts in for the 0.5 ns slew limit and the cells' load
limits, and 6,776 ``rebuffer*`` cells of timing repair. At ss the repair
buffers take 23.2 mW of the block's 172 mW by the sign-off's per-instance
power (6.0 mW internal, 17.0 mW switching of the nets they drive). This record
sorts them by cause, changes the flow where they arise, and measures the
change up to global routing, first on release 1.3's RTL and flow and then on
the RTL with clock gates and the flow of runs R68 to R70.

Causes
------

``scripts/repair_causes.py`` reads a DEF, its netlist, the Liberty and the LEF.
It walks every repair buffer back to its root net (through ``rebuffer`` and
``max_cap`` cells) and estimates that net without its buffers: the driver's
table at its load, the pins plus a spanning tree of met1 wire at the
platform's figures, and a lumped wire delay to the farthest load. Each root net
then falls into the first class that fits:

.. list-table::
   :header-rows: 1

   * - Cause
     - Rule
   * - test control
     - The root is the ``scan_en`` or ``test_mode`` port, spine or tap.
   * - estimate meets
     - The net meets the repair's aim (0.45 ns and 90% of the load limit)
       with its own driver, so a later repair on routed wires put the buffer
       in.
   * - margin
     - The net meets the limits but not the aim.
   * - weak driver
     - One of the next two sizes of the driver's own kind meets the aim.
   * - fanout
     - No size does, and the pins load the driver more than the wire. A tie
       cell, which has no timing table, falls here or under long wire by the
       same split.
   * - long wire
     - No size does, and the wire loads it more than the pins.

The table Repair buffers of run R64 by cause (in the runs) gives the split.
It was made in R64's build folder by:

::

   python3 scripts/repair_causes.py --def build/jep_slice/patch.def \
       --netlist build/jep_slice/patch.v \
       --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
       --liberty build/jep_slice/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
       --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
       --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
       --lef build/jep_slice/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
       --power build/signoff/jep_slice/power/instances.tsv \
       --rst runs/repair_causes_r64.rst --title "Repair buffers of run R64 by cause"

The placed table, of the clock-gated RTL with the driver sizes, takes
``placed.def``, the netlist that ``make build/jep_slice/placed.v`` writes and
the per-instance power of ``make power-estimate POWER_STAGE=placed``. Read
from the tables and from the layouts:

* Weak driver and margin, 6,459 buffers, 8.2 mW. Synthesis maps registers to
  ``_1`` flops, and a ``sdfxtp_1`` reaches 0.45 ns at ss with 30 fF, about
  170 um of the estimate's wire. The lane buffer registers (``rx_word``,
  ``word``), the element map and the window clusters drive 4 to 10 loads over
  150 um to 300 um. Repair buffers such nets and does not resize the
  register: at placement it resized 10 of 14,044 registers.
* Estimate meets, 5,731 buffers, 2.3 mW, of which 1,935 on the lane slot
  registers ``stored_towers``. These nets meet by the placement estimate. In
  release 1.2's flow the repair buffers grew from 12,437 as placed to 18,262
  after global routing, 21,341 after the ECO stage and 21,983 with the
  patch, and those on ``stored_towers`` from 37 to 966 and 1,935. The
  slow-corner extraction rules give a short net about 18% more wire than the
  platform's figures (a slot register's net: 19.6 fF against 23.2 fF, slew
  0.364 ns against 0.416 ns), more than the repair's 10% margin covers.
* Long wire, 7,118 buffers, 12.2 mW, the largest share. The floorplan sets
  these: the SRAM write registers sit between the result registers in the
  centre gap and their SRAMs up to 2.4 mm away, configuration and control
  nets fan out to all eleven lane bands, and each scan chain runs from the
  west edge to its tile and back. 3,349 buffers drive another repair buffer.
* Test control, 1,994 buffers. ``scan_en`` has 13,985 loads spread over the
  block, and the leaves of its tree drive 5 to 10 of them. The net is
  constant in operation, so these buffers cost area and leakage only.
* Fanout, 681 buffers, mostly the reset bypass muxes of the core and lane
  reset synchronizers.

Release 1.3's flow, run on its own RTL, adds a second cause. After the clock
tree, ``scan_out[14]`` missed by 0.036 ns: its chain ended on a lane 10
register, 5.6 mm from its pin on the west edge. That one end set off the clock
tree stage's setup repair of the whole design, which resized 26,490 cells,
took out 2,692 repair buffers and put in 10,067 ``rebuffer`` cells.

Changes
-------

* Scan chains (commit ff742ab). The rising-edge flops of every chain run
  from east to west, so that the chain ends near its ``scan_out`` pin, and
  the long wire lies on the ``scan_in`` side, which functional timing holds.
  The east quarter's last link is 3,122 um against 5,589 um, and each lane's
  about 430 um shorter.
* Driver sizes (settings ``place_drive_*``). Ahead of the placement repair, a
  driver whose slew is over 0.40 ns takes the smallest larger size of its own
  kind that brings it under. The settings derive the 0.40 ns from the
  extraction figures above. Registers, buffers and cells with an output stage
  gain no input load and are sized on any path. Other cells may gain up to
  2 fF and only with 1 ns of setup slack.

Results on release 1.3's RTL
----------------------------

The runs used ``THREADS=4``. The figures come from the stage logs, and the
buffer counts from the netlists.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Before
     - Chains only
     - Both changes
   * - Placement: repair buffers inserted
     - 12,782
     - 12,773
     - 9,720
   * - Placement: cells (sign-off count)
     - 69,953
     - 69,944
     - 66,891
   * - Placement: worst slack, TNS (ns)
     - -0.59, -209.84
     - -0.59, -209.55
     - -0.59, -209.26
   * - Placement: pins over the slew limit, load limit
     - 110, 0
     -
     - 101, 0
   * - Clock tree: ``load_slew``, ``rebuffer``
     - 10,034, 10,067
     - 12,365, 0
     - 9,042, 0
   * - Clock tree: cells, worst slack (ns)
     - 79,197, +0.262
     - 71,802, -0.089
     - 72,111, +0.362
   * - Clock tree: pins over the slew limit, load limit
     - 22, 0
     - 532, 53
     - 241, 3
   * - Global route: ``load_slew``, ``rebuffer``
     - 11,442, 11,359
     - 18,995, 7,038
     - 12,505, 0
   * - Global route: cells
     - 82,897
     - 86,252
     - 76,660
   * - Global route: worst slack on lane 0, elsewhere (ns)
     - -4.799, +0.293
     - -2.484, -0.319
     - -2.997, +0.059
   * - Global route: slew rows, load rows
     - 810, 62
     - 1,583, 88
     - 950, 41

The driver sizes alone, on the old chains, gave 9,750 buffers and 66,921
cells at placement, but after the clock tree ``scan_out[14]`` missed by
0.292 ns and the tree stage's repair put in 17,634 rebuffer cells.

Results on the RTL with clock gates
-----------------------------------

The second set starts from commit 4448600, which holds the chains from east
to west, the core clock gates split at placement and the tree stage's margin
of -0.01 ns. Power is the workload estimate of ``make power-estimate`` at each
stage.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Commit 4448600
     - With the driver sizes
   * - Placement: repair buffers inserted, ``load_slew`` in the netlist
     - 12,580, 12,198
     - 9,616, 9,234
   * - Placement: cells, cell area (um2)
     - 67,964, 2,564,282
     - 65,000, 2,555,940
   * - Placement: worst slack, TNS (ns)
     - -0.67, -272.15
     - -0.67, -269.39
   * - Placement: pins over the slew limit, load limit
     - 351, 0
     - 323, 0
   * - Placement: power, of it the ``load_slew`` cells (mW)
     - 123.1, 20.8
     - 122.8, 16.3
   * - Clock tree: ``load_slew``, ``rebuffer``, cells
     - 9,875, 10,293, 82,060
     - 7,473, 8,131, 73,192
   * - Clock tree: worst slack (ns), slew and load rows, power (mW)
     - +0.299, 116, 2, 145.4
     - +0.306, 14, 0, 142.9
   * - Global route: ``load_slew``, ``rebuffer``, cells
     - 11,109, 10,237, 84,354
     - 9,375, 8,131, 76,024
   * - Global route: worst slack on lane 0, elsewhere (ns)
     - -2.034, +0.177
     - +0.676, -0.562
   * - Global route: slew rows, load rows, power (mW)
     - 636, 42, 149.0
     - 597, 30, 146.3

The repair buffers' power falls by 4.5 mW at placement, but the design's by
0.3 mW only. The nets that the buffers drove still switch, now charged to
their drivers, and the larger registers draw more internal power: the 1,194
``sdfxtp_1`` made ``sdfxtp_4`` went from 3.38 mW to 3.76 mW. What the change
saves is the buffers' own internal power and input pins, and the cells. The
worst end outside lane 0 after global routing is the bound of 6.0 ns from
``rst_n`` to the core reset synchronizer, which now runs through 28 repair
buffers of the ``rst_n`` tree (6.562 ns) where it met before.

In both sets the tree stage's setup repair rebuffered the whole design again
(10,293 and 8,131 cells). Its first row found no end below the margin
(+0.076 ns at commit 4448600), yet it resized 25,715 cells and went on, since
on a placement it aims 1 to 1.5% of the period (0.12 ns to 0.19 ns) beyond
the margin for the wires to come.

The stages after placement respond strongly to small changes. The clock tree
stage's setup repair resizes every cell whenever one end fails, and keeps or
takes back a rebuffering of the whole design by what it gains. With the
driver sizes and only the core chains turned, one window path missed by
0.055 ns and the repair kept 14,313 rebuffer cells (83,505 cells after global
routing). With the chains alone it took them back, left -0.089 ns, and global
routing's repair added 7,038. Two runs that differed in one cell after the
clock tree came to 76,660 and 76,872 cells after global routing, with lane 0
at -2.997 ns and -5.681 ns. Lane 0's read paths run round the crowded
north-west corner on their global routes, as in runs R11 and R15.

Tried and not taken
-------------------

.. list-table::
   :header-rows: 1

   * - Trial on release 1.3's RTL, at placement unless told
     - Result
   * - Registers alone sized, to 0.35 ns or 0.30 ns
     - 9,938 and 9,899 buffers against 9,983 at 0.40 ns, for 800 and 2,250
       more resized registers
   * - Every cell sized to 0.40 ns on any path
     - 7,043 buffers, but full adders on the window's carry chains became
       ``fa_4`` and the core clock went from +0.25 ns to -1.10 ns
   * - Every cell sized with 1 ns of slack, no bound on input load
     - 7,742 buffers, timing as before, but the nets' load rose from 1,451.7 pF
       to 1,481.7 pF, because inverting cells double their input load
   * - Placement density 0.70 in place of 0.55
     - 9,737 buffers against 9,756: the long wires come from the floorplan,
       not from the spread of the cells
   * - Slow-corner extraction rules for the placement estimate
     - 13,881 buffers, worst slack -1.33 ns, 286 pins over the slew limit
   * - No ``buf_1``, ``buf_2``, ``clkbuf_1``, ``clkbuf_2`` for repair
     - 8,862 buffers, but 11,300 um2 more cell area
   * - ``scan_en`` leaves of at most 14 to 32 loads at their centres, placed
       ahead of repair
     - 1,104 to 1,270 cells on the tree against 1,379, for 3,000 um2 to
       7,500 um2 more
   * - ``-few_cells`` for the clock tree stage's setup repair
     - 68,819 cells after the tree, but 17,552 repair buffers, 78,679 cells
       and -0.248 ns outside lane 0 after global routing
   * - ``-skip_buffering`` for the same repair
     - The same tree (the repair had taken its buffering back), 76,872 cells
       after global routing

Not checked
-----------

Nothing here went past global routing: detailed routing, the ECO stage, the
sign-off and its power run were not made. Power on release 1.3's RTL is only
the proxy of the tables (buffer count, area, input and load), and on the
clock-gated RTL the workload estimate of each stage. The estimate of
``repair_causes.py`` is not the router's: it prices all wire as met1 and takes
one input slew for every driver, so nets near the aim can fall into the
neighbouring class, and the figures of a tap with a thousand loads are read
off the tables far beyond their end. The port buffers of the lane inputs keep
their ``buf_1`` cells, which repair and the driver sizing leave, and their
nets stay over the slew limit at placement as before. On release 1.3's RTL,
241 pins were over the slew limit after the clock tree against 22, mostly
gates that the tree stage's repair made smaller and the enables of the split
lane clock gates, and global routing repaired them. The bound from ``rst_n``
that missed after global routing on the clock-gated RTL was not followed
further, nor was the tree stage's rebuffering with the margin of commit
4448600.
