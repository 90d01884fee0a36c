Whole sign-off run R23
======================

Run R23 is the whole sign-off of commit 25c6ce6, made from a clean checkout
in a folder beside the project's lock, with ``make signoff
SIGNOFF_OPTIONS=--record`` and an empty build folder. Its layout has the word
clock gates split over their words, the falling-edge branches of the core tree
as inverter pairs, and port buffering that counts no antenna diode as logic
(runs record 09, R21 and R21b). Every stage figure of R21b came out again, and
its ECO result is the same DEF byte for byte, so the flow repeats exactly.

It is not a release. Its ``signoff`` verdict is SIGNOFF FAIL on two DRC
markers that release 1.0 (run R18) did not have, so release 1.0 stays the
hand-off (runs record 10).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold at ff
   * - Global route after repair (estimate)
     - -0.190 ns
     - +0.102 ns
   * - Routed and filled
     - +0.203 ns
     - +0.094 ns
   * - After the ECO round (flow's extraction)
     - +0.126 ns
     - +0.099 ns

The ECO round started from 18,961 pins at or over a limit on its own
extraction (margins included) and kept four rounds, with 92 at the end; no
round was undone. The die is 5,190.64 um x 1,047.20 um, and sign-off counts
88,160 placed cells at 50.9% utilization (the cell classes are in the
specification's planned size, generated in ``doc/cell_count.rst``).

Reports and own checks
----------------------

::

   Clock core_clk   slow  6145 sinks  insertion  4.395 ns (limit 4.0)  earliest  3.828 ns  skew  0.567 ns (limit 0.8)
   FAIL core_clk (slow): insertion delay 4.395 ns over 4.0 ns
   Budget core_clk slow pin to mux 0.014 ns, mux out 0.430 ns, mux and spine 1.343 ns (budget 1.25), tree 1.766 ns (budget 1.60), taps apart 0.275 ns, leaves 1.399 ns (budget 1.10)
   PASS Gray pointer limits at the slow corner, 13 buses
   PASS Gray pointer limits at the fast corner, 13 buses
   Scan: PASSED, 16 chains in 12 s
   Capture: total              52     54560     12513       0        0      1024    667008           0
   Exceptions: PASSED, 3 false paths proven in 5 s
   signoff-late-release: passed in 2 s
   FIGURE latency_cases_passing_slow 64
   FIGURE latency_cases_passing_fast 64
   FIGURE latency_max_cycles_slow 10
   FIGURE latency_max_cycles_fast 10
   signoff-latency: passed in 165 s
   signoff-own: PASSED

The lane clocks meet their bars (worst insertion 2.631 ns on lane 10, worst
skew 0.353 ns at ss), and so does ``ro_clk`` (2.030 ns, 0.155 ns). The core
clock's insertion misses its 4.0 ns by 0.395 ns, and the clock report fails on
it, so ``make signoff`` ends in failure on it.

Every Gray bus meets both limits at both corners. The largest flight at ss is
1.766 ns and the largest skew 0.869 ns, both on lane 6, against 1.329 ns and
0.516 ns in R18; the cause of the rise on lane 6 was not looked into. The
table is generated in ``runs/gray_r23.rst``.

.. include:: gray_r23.rst

The gate-level latency simulation ran 64 cases at each corner on the routed
netlist with SDF from the routed layout: every case gave 10 core cycles, and
every result loaded 27 cycles after the counter. As in R18, timing checks
only report (2,929 synchronizer input violations at ss and 1,491 at ff), and
one setup violation at each corner fell on a crossing-0 search flag.

.. include:: latency_r23.rst

Hand-off views
--------------

The hand-off was written and read back as for a release, and every read-back
passed. Worst port slack through the views: setup 0.687 ns (ss), 0.918 ns
(tt), 0.934 ns (ff); hold 1.165 ns, 0.551 ns, 0.331 ns.

Sign-off
--------

The ``signoff`` command's verdict lines, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 17 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  bench        28 of 28 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  antenna      1 of 1 items passed, 213 s
   PASS  grid         7 of 7 items passed, 241 s
   PASS  macros       7 of 7 items passed, 257 s
   PASS  crossings    9 of 9 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 406 s
   OPEN  electrical   17 of 19 items passed, 413 s
   PASS  slack        45 of 45 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 469 s
   PASS  corners      12 of 12 items passed, 497 s
   PASS  placement    4 of 4 items passed, 566 s
   PASS  power        15 of 15 items passed, 568 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  clocks       46 of 46 items passed, 904 s
   PASS  constrained  19 of 19 items passed, 904 s
   PASS  exceptions   3 of 3 items passed, 904 s
   PASS  sdc          35 of 35 items passed, 905 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 1204 s
   PASS  lvs          10 of 10 items passed, 1853 s
   FAIL  drc          3 of 5 items passed, 3254 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jep_slice (not signed off): 27 passed; failed: drc; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The misses:

::

   fail slew/func/ss_100C_1v60: 11 pins over; worst g_lane[6].u_lane.u_core_reset_sync.u_bypass/S 0.732 ns (at most 0.5), load_slew219834/X 0.732 ns (at most 0.5)
   fail slew/shift/ss_100C_1v60: 11 pins over; worst g_lane[6].u_lane.u_core_reset_sync.u_bypass/S 0.732 ns (at most 0.5), load_slew219834/X 0.732 ns (at most 0.5)
   fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1452.77, 941.59) in jep_slice
   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2647.84, 553.28) in jep_slice

The clocks group passes for the first time: clock-pin slew at tt is 127.3 ps
at worst on 13,956 register clock pins, against 181.8 ps on 1,156 pins in
R18. The slew pins are the 11 of R21b, listed with their causes in the pending
list and in runs record 09.

The two DRC markers are new. The met3 hole lies among repair buffers in lane
3's band, where the router's own check, run at the end of the ECO stage,
found no violation. The npc.2 marker lies where a
``sky130_fd_sc_hd__o21ai_1`` abuts a ``sky130_fd_sc_hd__and2_0`` above the
centre gap of the SRAM row; the flow pads only the tie cell against that
rule. The flow runs
no DRC deck of its own before sign-off, so neither showed before this run.
Neither was mended in this session.

Other figures: setup +0.251 ns at ss (tt +0.824, ff +0.870), hold +0.097 ns
at ff (ss +0.335, tt +0.162); shift setup +3.684 ns at ss, hold +0.106 ns at
ff; static drop 1.92% (30.7 mV) on VDD and 1.76% (28.2 mV) on VSS; power
169.3 mW, an estimate; LVS compared 387,185 instances, 92,286 nets and 995
ports.
