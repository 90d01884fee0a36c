Functional ECO of the element masks: runs R40 to R63
======================================================

The element masks (``ELEMENT_MASK_p``, one bit for each element of the map)
were added to the RTL after release 1.2 and brought into release 1.2's routed
layout by a functional ECO, as the specification describes under Functional
ECO of release 1.3. Release 1.2 was rebuilt from commit 4cc9b9d and came out
byte for byte as run R39 built it (the DEF's SHA-256 is checked by
``make release-1.2``). No cell of release 1.2 moved in any of the runs
below.

The patch
---------

The new RTL synthesizes to 56,121 cells against release 1.2's 55,149. The
patch that ``scripts/eco_patch.py`` found against release 1.2's database, the
same in runs R50 to R52:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Where
   * - Mask registers ``u_config.element_mask[0..87]`` (``sdfrtp_1``)
     - 88
     - x 1,658 to 2,907 um and y 740 to 841 um, off the trunk's band, beside
       their elements' map registers
   * - Gates put in at a pin of a map register's input cone (``or2``,
       ``and2b``, one for each element and polarity of the lane's use term)
     - 160
     - beside the map registers they drive
   * - Cells copied from the new netlist (write decode of the mask
       registers, read-back of ``rb_data[7:0]``)
     - 349
     - between the command registers (x 300 to 1,680 um) and their loads
   * - Pins of release 1.2's cells rewired
     - 880
     - one pin of each of the 880 map register input cones
   * - Cells of release 1.2 taken out
     - 142
     - the old read-back terms of ``rb_data[7:0]`` and repair buffers left
       without a load; the report of the patch lists each

The mask registers hang on 38 leaves of the core clock behind taps 13 to 40,
at most four new sinks a leaf, each the nearest leaf that carries the rising
core clock. They are inserted in 58 links of the core clock chains, each
between two rising-edge flip-flops of that clock.

The first patches were wrong in ways that random simulation could not see:
a read-back term needs one address, one operation code and a stage value
together, and a map bit's carry needs a full byte. The equivalence checker's
counterexamples, fed back as patterns by ``make patch-patterns`` (111 in
all), and 28,672 patterns with leaning and bus-wide groups made the patched
start provably equal to the stitched netlist of the new RTL in one round.

The trunk
---------

The element map straddles the core clock trunk (y 768 to 782 um), whose
budget release 1.2 met with 0.023 ns to spare. In R44 the patch's new and
rerouted nets ran along it on met3, and its second and third stages gained
0.020 and 0.015 pF (their coupling to new nets rose from 0.059 to 0.071 pF on
the second). The trunk came to 2.173 ns against its 2.15 ns budget. Holding
the clock nets to their wire lengths (R45) did not keep the router off them.
Blockages on the free met3 tracks beside the trunk (R47) made the router
detour the trunk itself. Keeping new cells 10 um off the band (R48) and the
patch's nets on met1 and met2 (R49, R50) brought the trunk to 2.148 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup at ss (flow)
     - Result
   * - R40
     - First patch, 2,048 patterns, no repair
     - -6.385 ns
     - Not taken: a decode term matched a net of the window stage with the
       same values, and the copied logic drove 7.5 ns slews
   * - R41
     - Each reader takes its nearest net, at most eight new loads on one
     - -8.886 ns
     - Not taken: copied cells with weak drive on long wires
   * - R42
     - The routed repair on the patched layout
     - n/a
     - Stopped by the Gray check: the repair buffered a Gray launch net
   * - R43
     - Every cell and untouched net of the start held during the repair
     - +0.321 ns
     - Not taken: sign-off slack +0.409 ns and electrical pass, but equiv
       fails on 149 registers that the patch got wrong
   * - R44
     - 28,672 patterns and the checker's counterexamples
     - +0.321 ns
     - Not taken: every logic group passes, the clock report fails on the
       trunk, 2.173 ns
   * - R45
     - Clock nets held to their wire lengths
     - +0.312 ns
     - Not taken: trunk 2.172 ns
   * - R46
     - Whole sign-off from a clean checkout of 50d2fef (R44's flow)
     - +0.321 ns
     - Failed: the clock report (trunk 2.173 ns), and the power and IR
       checks, which could not match the new registers' names in the DEF
       against the parasitics
   * - R47
     - Blockages on free met3 tracks beside the trunk
     - +0.204 ns
     - Not taken: the trunk detoured, insertion 4.135 ns
   * - R48
     - New cells kept out of y 758 to 792 um
     - +0.256 ns
     - Not taken: trunk 2.164 ns
   * - R49
     - And the patch's new nets on met1 and met2
     - +0.300 ns
     - Not taken: trunk 2.157 ns
   * - R50
     - And its rewired nets on met1 and met2, register names escaped
     - +0.260 ns
     - Trunk 2.148 ns, the clock report passes
   * - R51
     - The patch stage of fb401bc in the working tree (cells taken out in a
       fixed order)
     - +0.260 ns
     - The same DEF as R52's, byte for byte; trunk 2.148 ns
   * - R52
     - Whole sign-off from a clean checkout of fb401bc
     - +0.260 ns
     - Failed: two slew pins at ss, 0.829 and 0.823 ns, on a 51 um hop
       between two repair buffers that the met1 and met2 limit routed over
       520 um, and four DRC markers of ct.1_b (mcon longer than 0.17 um) on
       the core reset branch ``net146181``, which the patch rewired and held
       to met1 and met2; the other 28 groups and every own check passed
   * - R53
     - A patch net that the layer limit sends round a detour (wire over
       three times its pins' span and 100 um) gets every layer back and is
       routed again before the last repair round
     - +0.260 ns
     - One net routed again; electrical and slack pass, trunk 2.148 ns
   * - R54
     - Whole sign-off from a clean checkout of 1e4aa7f (R53's flow)
     - +0.260 ns
     - Failed: four DRC markers of ct.1_b, as in R52; the other 29 groups
       and every own check pass
   * - R55
     - Every untouched net of the start held while the patch routes,
       blockages on met3 beside the trunk, no layer limit
     - n/a
     - Stopped: 575 pins of new cells had no way in under held wires
   * - R56
     - Nets with wire within 5 um of a changed cell left free, held nets
       kept through the repair
     - n/a
     - Stopped: 1,965 router faults between the blockages and wires on
       them, and the repair's placement check failed on the special wiring
   * - R57
     - Blockages only on free room, held nets let go before the repair
     - +0.266 ns
     - Not taken: the trunk's nets were free near changed cells and moved,
       trunk 2.171 ns; 7,271 nets routed again, 21 of them far
   * - R58
     - Only wire on li1 to met2 frees a net, and every clock net is held
     - n/a
     - Stopped: 9 pins had no way in under held clock leaves
   * - R59
     - The trunk's nets held, other clock nets as any net
     - +0.283 ns
     - Not taken: trunk 2.164 ns, the patch's nets crossed it on met4 638
       times
   * - R60
     - Blockages on met4 over the trunk's runs for the whole stage
     - -6.885 ns
     - Not taken: every repair round broke hold and was undone
   * - R61
     - The met4 blockages only while the patch's nets are routed
     - +0.283 ns
     - Trunk 2.145 ns; ``signoff run --only drc`` finds no marker (the one
       failure is the ct.1_b row of the pending list, under which nothing
       fails any more); frozen, slack, electrical and clocks pass; 7,084
       nets routed again
   * - R62
     - R61's flow with the fill removal and holds in procedures, in a
       second clone
     - +0.283 ns
     - The same DEF as R61's, byte for byte
   * - R63
     - Whole sign-off from a clean checkout of 1fe1f6e (R62's flow)
     - n/a
     - Stopped by hand at the own checks: its pending list still held the
       ct.1_b row, which R61's DRC showed would fail the drc group
   * - R64
     - Whole sign-off from a clean checkout of 741a5a3 (R62's flow, the
       pending row gone)
     - +0.283 ns
     - SIGNOFF PASS, 30 groups, ``frozen`` among them, and every own check;
       release 1.3

Release run R54
---------------

Run R54 is ``make signoff SIGNOFF_OPTIONS=--record`` of commit 1e4aa7f from
a clean checkout in a folder beside the project's lock, with an empty build
folder. It rebuilt release 1.2 from its commit (the DEF's checksum matched),
synthesized the new RTL, and made the patch stage, the hand-off, the reports
and every own check before the ``signoff`` command.

::

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 88 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1073 of 42641 compare points rest on 20000 random cycles
   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       46 of 46 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (1941.09, 714.25),
           (1928.21, 722.08), (1941.09, 714.09) and 1 more
   PASS  goals        6 of 6 items passed
           note: cells_added = 1477, cells_removed = 142, nets_rerouted = 14467, with no bound
   SIGNOFF FAIL jep_slice-eco (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record
   PASS clock limits at the slow corner (core_clk 3.655 / 0.592 ns, trunk 2.148 ns against 2.15)
   PASS clock limits at the fast corner
   PASS Gray pointer limits at the slow corner, 13 buses
   PASS Gray pointer limits at the fast corner, 13 buses
   signoff-own: PASSED (scan, capture, exceptions, final-equiv, late-release, latency, reset, utilization)
   make signoff: failed: signoff

Timing before and after
-----------------------

The figures of R64, the release run of release 1.3, are the ``signoff``
command's and the project's clock report's, as for the other two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R39)
     - R54
     - Release 1.3 (R64)
   * - Setup, func, ss / tt / ff (ns)
     - +0.463 / +0.837 / +0.872
     - +0.389 / +0.836 / +0.872
     - +0.376 / +0.836 / +0.872
   * - Hold and removal, func, ss / tt / ff (ns)
     - +0.378 / +0.176 / +0.098
     - +0.378 / +0.176 / +0.098
     - +0.378 / +0.176 / +0.098
   * - Shift setup at ss / hold at ff (ns)
     - +3.827 / +0.098
     - +3.794 / +0.098
     - +3.817 / +0.098
   * - Core clock insertion / skew at ss (ns)
     - 3.612 / 0.548
     - 3.655 / 0.592
     - 3.654 / 0.590
   * - Core clock trunk at ss (ns, budget 2.15)
     - 2.127
     - 2.148
     - 2.145
   * - Core clock insertion / skew at ff (ns)
     - 1.390 / 0.275
     - 1.396 / 0.281
     - 1.395 / 0.280
   * - Lane clocks, worst insertion / skew at ss (ns)
     - 2.634 / 0.342
     - 2.634 / 0.342
     - 2.634 / 0.342
   * - ``ro_clk`` insertion / skew at ss (ns)
     - 2.033 / 0.153
     - 2.033 / 0.153
     - 2.033 / 0.153
   * - Gray worst flight / skew at ss (ns)
     - 1.011 / 0.203
     - 1.011 / 0.203
     - 1.011 / 0.203
   * - IR drop VDD / VSS
     - 1.93% / 1.78%
     - 1.95% / 1.82%
     - 1.94% / 1.81%
   * - Power (mW, an estimate)
     - 170.5
     - 172.3
     - 172.0
   * - Cells synthesized, six SRAMs aside
     - 55,143
     - 56,115
     - 56,115
   * - Cells as placed (sign-off count)
     - 87,956
     - 89,298
     - 89,124
   * - Utilization
     - 49.8%
     - 50.0%
     - 50.0%

The worst paths through the new logic and to the same registers of release
1.2, from ``make patch-paths``'s script on R64's build (the flow's
extraction without on-chip variation; each corner with its own Liberty):

::

   Patch paths: release 1.2, slow corner
   mask registers             slow setup none in this layout
   element map inputs         slow setup slack   0.626 ns  g_lane[0].u_lane.word[57]$_DFFE_PP_/Q -> u_elements.map_elements[78]$_DFFE_PN0P_/D
   read-back inputs           slow setup slack   3.392 ns  u_config.command[49]$_DFFE_PN0P_/Q -> u_config.rb_data[7]$_DFFE_PN0P_/D
   from the mask registers    slow setup none in this layout
   through the patch's cells  slow setup none in this layout
   Patch paths: release 1.2, fast corner
   mask registers             fast hold  none in this layout
   element map inputs         fast hold  slack   0.161 ns  u_elements.first_sums[2][1][6]$_DFFE_PP_/Q -> u_elements.map_elements[176]$_DFFE_PN0P_/D
   read-back inputs           fast hold  slack   0.310 ns  u_config.rb_data[30]$_DFFE_PN0P_/Q -> u_config.rb_data[30]$_DFFE_PN0P_/D
   from the mask registers    fast hold  none in this layout
   through the patch's cells  fast hold  none in this layout
   Patch paths: patched (R64), slow corner
   mask registers             slow setup slack   2.413 ns  u_config.command[55]$_DFFE_PN0P_/Q -> u_config.element_mask[84]$_DFFE_PN0P_/D
   element map inputs         slow setup slack   0.631 ns  g_lane[0].u_lane.word[57]$_DFFE_PP_/Q -> u_elements.map_elements[78]$_DFFE_PN0P_/D
   read-back inputs           slow setup slack   1.046 ns  u_config.command[55]$_DFFE_PN0P_/Q -> u_config.rb_data[2]$_DFFE_PN0P_/D
   from the mask registers    slow setup slack   4.643 ns  u_config.element_mask[74]$_DFFE_PN0P_/Q -> u_config.rb_data[2]$_DFFE_PN0P_/D
   through the patch's cells  slow setup slack   1.046 ns  u_config.command[55]$_DFFE_PN0P_/Q -> u_config.rb_data[2]$_DFFE_PN0P_/D
   Patch paths: patched (R64), fast corner
   mask registers             fast hold  slack   0.412 ns  u_config.element_mask[14]$_DFFE_PN0P_/Q -> u_config.element_mask[14]$_DFFE_PN0P_/D
   element map inputs         fast hold  slack   0.153 ns  u_elements.first_sums[2][1][6]$_DFFE_PP_/Q -> u_elements.map_elements[176]$_DFFE_PN0P_/D
   read-back inputs           fast hold  slack   0.311 ns  u_config.rb_data[8]$_DFFE_PN0P_/Q -> u_config.rb_data[8]$_DFFE_PN0P_/D
   from the mask registers    fast hold  slack   0.197 ns  u_config.element_mask[85]$_DFFE_PN0P_/Q -> u_energy.row_sum[4][1]$_DFF_P_/SCD
   through the patch's cells  fast hold  slack   0.344 ns  u_elements.map_elements[618]$_DFFE_PN0P_/Q -> u_elements.map_elements[618]$_DFFE_PN0P_/D

The ``frozen`` group compared R54's layout with release 1.2's: ports, pins,
pin order, outline, the clock trees and met5 with via4 are unchanged, the
clock trees but for the 88 new sinks. Its figures: 1,477 cells added (the patch's 597 and the repair's buffers), 142 taken out, none moved or resized, and 14,467 nets routed again, most of them nets of release 1.2 that the router moved to make room. The new
registers lengthened core chains 11 to 14 by 2, 38, 47 and 1 flip-flops, to
1,453, 1,490, 1,499 and 1,744 shift cycles, and the scan shift and capture
checks followed the new chains (52 captures, 54,912 bits, none wrong).

Testbench
---------

The mask cases run in ``config_deposit``, ``readback`` and ``vectors`` (the
specification's Verification section lists them), and the bench stays at
twelve runs of about 11 s together. Coverage is 99.7% of lines and 98.9% of
branches, mutants 28 of 30 and 19 of 20; the one mutant drawn in the new
logic (a mask write address compare stuck at 1) is caught. The new tests
were seen failing on two altered copies of the RTL, not committed: with the
mask applied one crossing late, ``config_deposit`` and ``readback`` fail at
crossing 3450, and with one read-back bit of ``ELEMENT_MASK_7`` inverted,
``readback`` fails at the reset-value read. The gate-level runs of the
``gatesim`` group pass on the new synthesized netlist and on the patched
layout's netlist.

Equivalence
-----------

The ``equiv`` group proves the patched layout's netlist equal to the new
synthesized netlist, register by register, with every register, output,
clock, reset and macro input decided. The ``rtl`` group passes with 1,073 of
42,641 compare points on random runs, as before. ``final-equiv`` proves the
stitched netlist of the new RTL against the RTL and then the patched netlist
against that stitched netlist, both with exit 0.

Release 1.3: DRC and the patch's routing
----------------------------------------

The DRC markers
~~~~~~~~~~~~~~~

The four ct.1_b markers of R52 and R54 are two pairs of edges of two mcon
shapes, each 0.295 um by 0.17 um. At the set pin of
``u_config.threshold_value[46]`` (an ``sdfstp_1``) the cell's own mcon lies
at x 1940.940 to 1941.110 um, y 714.085 to 714.255 um, below the pin's met1.
``net146181`` reached the pin through an ``L1M1_PR`` via at (1941.150,
714.170) um, from met2 down at x 1941.43 um and 0.28 um of met1. That via's
cut lies at x 1941.065 to 1941.235 um, 0.125 um beside the cell's, and the
two cuts overlap into one. The set pin of ``threshold_value[4]`` (an
``sdfstp_2``) has the same pattern at (1928.270, 721.990) um. The set pin is
met1 alone in the kit's LEF, so the via to li1 is a way into the pin from
below the net's layers, which the router's per-net layer range allows.

.. image:: ../doc/images/drc_ct1b_r54.png
   :width: 300

The picture is the window of R54's GDS round the first marker (orange), with
li1, mcon (black), met1, via and met2. It is generated on R54's build by
``scripts/marker_picture.py --gds build/jep_slice/patch.gds --centre 1941.2
714.17 --size 1.6 --marker 1940.94 714.085 1941.235 714.255 --out
doc/images/drc_ct1b_r54.png`` (KLayout's Python module, with
``QT_QPA_PLATFORM=offscreen``).

``net146181`` is a branch of the core reset. The patch added the resets of
four new mask registers to it and took nothing off it, and the patch stage
took the whole net's wire off and routed it again under the met1-met2 limit.
In release 1.2 the same two pins are entered on met1 from a met2 via, with
no ``L1M1_PR`` via on the net near them, and R46, which routed the net again
without the limit, had no marker. Only the two conditions together made the
fault. The new patch stage removes both: a net that only gained loads keeps
its wiring, and no net has a layer limit. In R61 ``net146181`` keeps 70 of
its 76 pieces of release 1.2's wiring, both set pins as they were. The
kit's deck (``signoff run --only drc`` on R61's GDS) finds no marker; in
its log the mcon rules' outputs are empty, where R54's ct.1_b output had 4
edges.

The patch's routing
~~~~~~~~~~~~~~~~~~~

Until R54 the patch stage took the wire off every net whose pins changed and
routed it again, and the router moved other wires to make room. The
``frozen`` group counted 14,467 nets routed again in R54.
``scripts/route_changes.py`` compares two routed DEFs net by net and counts
a net as routed again when its wire pieces, vias and patches differ. On R54
against release 1.2 it finds 14,466 such nets: 2,165 whose pins the patch
changed and 12,301 whose pins it left alone. The router moved those 12,301
to make room for the 1,278 nets that it routed whole, among them reset,
enable and clock leaf nets of release 1.2 that had only gained a load, and
for the repair's buffers. 76 of
them changed nowhere within 50 um of a cell whose pins changed.

The patch stage now sorts the nets of the start into four kinds:

.. list-table::
   :header-rows: 1

   * - Nets of the start
     - R61
     - While the patch is routed
   * - Pins unchanged, no wire on li1 to met2 within 5 um of a changed cell, or a trunk net
     - 78,642
     - held: the wiring becomes special wiring, which the router takes as
       fixed, and the net's own wire is set aside until the routing is done
   * - Pins unchanged, with such wire near a changed cell
     - 12,405
     - free, so that the router can reach the new and rewired pins
   * - Only gained loads
     - 186
     - keep their wiring; the router adds branches to the new pins
   * - Lost a pin
     - 493
     - routed again, since the old wire ends on a pin of another net

Keeping the wiring of nets that only gained loads, rather than giving the
new registers' resets and enables branches of their own, needs no new
drivers and leaves every pin of release 1.2 on those nets entered as it was.
The router carries on from a net's remaining wire after an incremental
global route, so the new pins are joined to it where they are nearest.

The first tries held every untouched net. In R55 575 pins of new cells then
had no way in (the held wires of other nets lay over them), and in R56 the
blockages beside the trunk lay on wires of held nets, which the router
counted as 1,965 shorts and spacing faults, and the repair's placement check
failed with special wiring over the cells. From R57 on the blockages take
only free room and the held nets are let go before the repair. The repair
and the antenna and npc rounds then route with every net free, so they can
still move wires near their own changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R54
     - R61
     - Release run
   * - Nets routed again (``frozen`` group)
     - 14,467
     - 7,084
     - 7,084
   * - Nets routed again (``route_changes.py``)
     - 14,466
     - 7,083
     - 7,083
   * - Of them with unchanged pins
     - 12,301
     - 5,104
     - 5,104
   * - Of those, changed only farther than 50 um from a changed cell
     - 76
     - 22
     - 22
   * - Cells added (``frozen`` group)
     - 1,477
     - 1,294
     - 1,294
   * - Patch stage, wall time
     - 277 s
     - 435 s
     - 415 s

The 22 nets changed far from the patch were not examined one by one. The
steps that can move them are those that route with every net free: the
repair, whose buffers sit on the patch's nets, and the antenna rounds.

The trunk
~~~~~~~~~

The met1-met2 limit over each patch net's whole length is gone. New wiring
is kept off met3 only beside the trunk: the patch stage reads the trunk's
runs from the start's trunk nets (``clock_spine_*_net``), and puts
blockages on met3 within 5 um of each run, outside the 0.9 um that the
trunk's wire and its double spacing take. New cells still keep 10 um off the
band of the runs of 50 um or more, which the patch now reads as y 768.475 to
782.005 um, so the cells' keep-out is y 758.475 to 792.005 um in place of
the Makefile's fixed 758 to 792 um.

The blockages alone did not hold the trunk. In R57 the trunk's nets were
free where they passed near a changed cell and were moved (2.171 ns). In
R59, with the trunk held, the patch's nets crossed it on met4, 638 times
against release 1.2's 457, and the trunk's stages gained 14 and 12 fF
(2.164 ns). A met4 crossing over the 0.6 um trunk overlaps it more than a
met2 one below it (0.30 um wide against 0.14 um). Blockages on met4 over the
runs, while the patch's nets are routed, bring the crossings to 513 and the
trunk to 2.145 ns (R61). Kept through the repair they broke hold in every
round of R60 (the clock leaves keep to met3 and met4 and the repair moves
them), so they are taken out before it. The trunk's 2.15 ns share of the
4.0 ns insertion target stays as the specification derives it.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk nets
     - met2 / met4 crossings of stages 2 and 3
     - Trunk at ss (ns, budget 2.15)
   * - Release 1.2 (R39)
     - as built
     - 1,179 / 457
     - 2.127
   * - R54
     - not routed again
     - 1,471 / 504
     - 2.148
   * - R57
     - free near changed cells
     - n/a
     - 2.171
   * - R59
     - held while the patch routes
     - 1,333 / 638
     - 2.164
   * - R61
     - held, met4 blocked over the runs
     - 1,427 / 513
     - 2.145

The trunk's stages 2 and 3 had 0.2512 and 0.2719 pF at ss in release 1.2,
0.2612 and 0.2784 pF in R54, 0.2651 and 0.2836 pF in R59, and 0.2596 and
0.2779 pF in R61 (the ``*D_NET`` totals of each layout's slow-corner SPEF
from the patch stage). The crossings are counted by
``scripts/route_changes.py --trunk 'clock_spine_[12]_net'`` on each
layout's DEF. R59's DEF was not kept, and its count came from the same count
before the script took the option.

Other changes
~~~~~~~~~~~~~

* The patch stage shares the ECO stage's routing rounds, antenna rounds and
  fill removal, and the finish stage's output writing (procedures in
  ``flow/eco_procs.tcl``). The clock, Gray and patch path reports share one
  loading procedure in ``flow/settings.tcl``.
* ``make patch-paths`` chose each corner's Liberty with a make function of
  the shell loop's variable, which make saw only as the text ``${corner}``,
  so the fast-corner paths that this record first gave for R53 came from the
  slow Liberty with the fast parasitics (hold into the element map inputs
  +0.729 ns). The fast corner now gets the fast Liberty, and the paths above
  are R64's: that hold is +0.153 ns, and +0.161 ns on release 1.2.
* The three mutants that survived R54 are killed by new testbench cases:
  ``framing`` (lane 3's core reset bypass select stuck at 1), ``resets_alone``
  (lane 4's ``rx_reset`` stuck at 0) and ``skew`` (lane 1's search hit two
  words behind pointer 2). The testbench's lane model now samples the
  synchronized pointer at S - 2T, as the specification derives, and starts a
  receiver after a block reset within the reset structure's bounds. The
  design review record has a row for each.
* Runs record 10 gives the effect of the lane 3 bypass mutant as one core
  cycle early; the testbench shows lane 3's receiver starting four
  ``rx_clk`` edges early.

Release run R64
~~~~~~~~~~~~~~~

Run R64 is ``make signoff SIGNOFF_OPTIONS=--record`` of commit 741a5a3 from
a clean checkout in a folder beside the project's lock, with an empty build
folder. It rebuilt release 1.2 from its commit (the DEF's checksum matched),
synthesized the new RTL and made the patch stage, whose DEF came out byte for
byte as R61's and R62's, then the hand-off, the reports, every own check and
the ``signoff`` command, in 90 minutes. ``make signoff`` exited 0. R64 is
release 1.3.

::

   PASS  bench        28 of 28 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 88 changes
   PASS  clocks       46 of 46 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1073 of 42641 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
           note: cells_added = 1294, cells_removed = 142, nets_rerouted = 7084, with no bound
   SIGNOFF PASS jep_slice-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS clock limits at the slow corner (core_clk 3.654 / 0.590 ns, trunk 2.145 ns against 2.15)
   PASS clock limits at the fast corner
   PASS Gray pointer limits at the slow corner, 13 buses
   PASS Gray pointer limits at the fast corner, 13 buses
   signoff-own: PASSED (scan, capture, exceptions, final-equiv, late-release, latency, reset, utilization)

The ``frozen`` group compared R64's layout with release 1.2's: ports, pins,
pin order, outline, the clock trees but for the 88 new sinks, and met5 with
via4 are unchanged, and no cell moved or was resized. 1,294 cells were added
(the patch's 597, the repair's buffers and antenna diodes), 142 taken out,
and 7,084 nets routed again. All 50 drawn mutants are caught (30 of 30 and
20 of 20), coverage is 99.7% of lines and 98.9% of branches, and the scan
shift (16 chains, the core chains 11 to 14 at 1,453, 1,490, 1,499 and 1,744
cycles) and capture (52 captures, 54,912 bits, none wrong) checks pass. The
gate-level latency simulation of the routed netlist at ss and ff gives 10
cycles in all 64 cases at each corner. The README's layout picture is R64's
(``make readme-picture``).

.. include:: gray_r64.rst

.. include:: latency_r64.rst

What is open
------------

* The trunk is 0.005 ns inside its 2.15 ns budget (R61), held there by the
  blockages and by holding its nets while the patch routes.
* The patch stage still routes nets of release 1.2 again: those with wire
  near a changed cell, and those that the repair and the antenna and npc
  rounds move, since those steps run with every net free (the repair's
  placement check fails on held wiring). The ``frozen`` group records the
  count without a bound.
* The patch is found by simulation and the checker's counterexamples; the
  proofs are the ``equiv`` group and ``final-equiv``.
* The testbench checks the first masked crossing exactly only for a payload
  that waited for the gate.
* The case that kills the ``rx_reset`` mutant holds ``bc0`` high for about
  22 cycles, which the interface allows but no system does, and rests on one
  ``res_flags[1]`` in one crossing. The interface description says that the
  core's view of a lane reset follows the pin by two to three core cycles;
  in simulation the release is seen four to five cycles after the pin. In
  the late release run the late lane's receiver starts one edge after the
  testbench model's latest bound, which the model does not flag. The
  search's distance-6 terms never see a candidate in the testbench. None of
  these was changed.
* The cells of the patch, with the places that the patch gave them and the
  cells taken out with their reason, are in ``runs/patch_r64.csv`` (R54's in ``runs/patch_r54.csv``) (generated by
  ``scripts/patch_table.py``). New cells were legalized at most 91.9 um and
  on average 7.3 um from those places.
