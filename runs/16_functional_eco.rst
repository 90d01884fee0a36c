Functional ECO of the element masks: runs R40 to R52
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

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R39)
     - Release 1.2 with the ECO (R54)
   * - Setup, func, ss / tt / ff (ns)
     - +0.463 / +0.837 / +0.872
     - +0.389 / +0.836 / +0.872
   * - Hold and removal, func, ss / tt / ff (ns)
     - +0.378 / +0.176 / +0.098
     - +0.378 / +0.176 / +0.098
   * - Shift setup at ss / hold at ff (ns)
     - +3.827 / +0.098
     - +3.794 / +0.098
   * - Core clock insertion / skew at ss (ns)
     - 3.612 / 0.548
     - 3.655 / 0.592
   * - Core clock trunk at ss (ns, budget 2.15)
     - 2.127
     - 2.148
   * - Core clock insertion / skew at ff (ns)
     - 1.390 / 0.275
     - 1.396 / 0.281
   * - Gray worst flight / skew at ss (ns)
     - 1.011 / 0.203
     - 1.011 / 0.203
   * - IR drop VDD / VSS
     - 1.93% / 1.78%
     - 1.95% / 1.82%
   * - Power (mW, an estimate)
     - 170.5
     - 172.3
   * - Cells synthesized, six SRAMs aside
     - 55,143
     - 56,115
   * - Cells as placed (sign-off count)
     - 87,956
     - 89,298
   * - Utilization
     - 49.8%
     - 50.0%

The worst paths through the new logic (``make patch-paths``, run R53, whose
layout R54 rebuilt; the flow's extraction without on-chip variation):

::

   Patch paths: release 1.2 (R39), slow corner
   mask registers             slow setup none in this layout
   element map inputs         slow setup slack   0.626 ns  g_lane[0].u_lane.word[57]$_DFFE_PP_/Q -> u_elements.map_elements[78]$_DFFE_PN0P_/D
   read-back inputs           slow setup slack   3.392 ns  u_config.command[49]$_DFFE_PN0P_/Q -> u_config.rb_data[7]$_DFFE_PN0P_/D
   from the mask registers    slow setup none in this layout
   through the patch's cells  slow setup none in this layout
   Patch paths: release 1.2 (R39), fast corner
   mask registers             fast hold  none in this layout
   element map inputs         fast hold  slack   0.727 ns  u_elements.first_sums[2][1][6]$_DFFE_PP_/Q -> u_elements.map_elements[176]$_DFFE_PN0P_/D
   read-back inputs           fast hold  slack   1.116 ns  u_config.rb_data[31]$_DFFE_PN0P_/Q -> u_config.rb_data[31]$_DFFE_PN0P_/D
   from the mask registers    fast hold  none in this layout
   through the patch's cells  fast hold  none in this layout
   Patch paths: patched (R53), slow corner
   mask registers             slow setup slack   1.552 ns  u_config.stage[0]$_DFFE_PN0P_/Q -> u_config.element_mask[84]$_DFFE_PN0P_/D
   element map inputs         slow setup slack   0.631 ns  g_lane[0].u_lane.word[57]$_DFFE_PP_/Q -> u_elements.map_elements[78]$_DFFE_PN0P_/D
   read-back inputs           slow setup slack   0.753 ns  u_config.command[55]$_DFFE_PN0P_/Q -> u_config.rb_data[7]$_DFFE_PN0P_/D
   from the mask registers    slow setup slack   4.479 ns  u_config.element_mask[74]$_DFFE_PN0P_/Q -> u_config.rb_data[2]$_DFFE_PN0P_/D
   through the patch's cells  slow setup slack   0.753 ns  u_config.command[55]$_DFFE_PN0P_/Q -> u_config.rb_data[7]$_DFFE_PN0P_/D
   Patch paths: patched (R53), fast corner
   mask registers             fast hold  slack   1.344 ns  u_config.command[5]$_DFFE_PN0P_/Q -> u_config.element_mask[5]$_DFFE_PN0P_/D
   element map inputs         fast hold  slack   0.729 ns  u_elements.first_sums[2][1][9]$_DFFE_PP_/Q -> u_elements.map_elements[179]$_DFFE_PN0P_/D
   read-back inputs           fast hold  slack   1.116 ns  u_config.rb_data[31]$_DFFE_PN0P_/Q -> u_config.rb_data[31]$_DFFE_PN0P_/D
   from the mask registers    fast hold  slack   0.808 ns  u_config.element_mask[18]$_DFFE_PN0P_/Q -> u_window.cluster[5][0][1]$_DFF_P_/SCD
   through the patch's cells  fast hold  slack   1.202 ns  u_elements.map_elements[618]$_DFFE_PN0P_/Q -> u_elements.map_elements[618]$_DFFE_PN0P_/D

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

What is open
------------

* DRC: the four ct.1_b markers of R52 and R54 stand at the set pins of
  ``u_config.threshold_value[46]`` and ``[4]``, on the core reset branch
  ``net146181``. The patch gave that net loads (the new registers' resets),
  so it was routed again under the met1 and met2 limit, and the router's
  contacts there form mcon shapes 0.295 um long. R46, routed without the
  limit, had no DRC marker. The ECO's own mend finds npc spacing and metal
  holes only, and nothing finds this rule before the sign-off. It is in the
  pending list, and release 1.2 stays the hand-off.
* The trunk is 0.002 ns inside its budget, and the trunk's band in the
  Makefile is taken from release 1.2 as fixed numbers.
* The patch is found by simulation and the checker's counterexamples; the
  proofs are the ``equiv`` group and ``final-equiv``.
* The testbench checks the first masked crossing exactly only for a payload
  that waited for the gate.
* Three mutants survive outside the new logic (``rtl/reset_sync.sv:23``,
  ``rtl/lane_receiver.sv:326`` and ``:404``), and no better test was written
  for them.
* The cells of the patch, with the places that the patch gave them and the
  cells taken out with their reason, are in ``runs/patch_r54.csv`` (generated
  by ``scripts/patch_table.py``). New cells were legalized at most 91.9 um
  and on average 7.3 um from those places (run R54).
