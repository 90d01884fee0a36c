Release 1.2: run R39
====================

Run R39 is the whole sign-off of commit 4cc9b9d, made from a clean checkout
in a folder beside the project's lock, with ``make signoff
SIGNOFF_OPTIONS=--record``, an empty build folder and eight routing threads.
It holds the fourth core clock design and the ECO mend of the Gray launch nets
(runs record 14). Every stage up to the routed and filled layout came out as
in R33, and the ECO result carries R36's Gray mend.

The ``signoff`` command's verdict is SIGNOFF PASS, every project check passes,
and ``make signoff`` exits 0: the project's own clock report passes at both
corners, with the core clock's insertion at 3.612 ns against 4.0 ns. The
pending list is empty. R39 is release 1.2, signed off at every target of the
specification, and the integration guide gives its figures.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold at ff
   * - Global route after repair (estimate)
     - -0.538 ns
     - +0.107 ns
   * - Routed and filled
     - -0.119 ns
     - -0.031 ns
   * - After the ECO stage (flow's extraction)
     - +0.405 ns
     - +0.097 ns

The clock tree stage built a trunk of five stages with 56 taps and 13
falling-edge branches, and held the early taps back in four rounds. The
routed repair kept four rounds, and its last round for limits alone left no
pin at or over a limit. The ECO stage moved 7 Gray first stages onto their
registers' nets and took out 5 repair cells left without a load; no npc pair
or metal hole needed mending. The die is 5,190.64 um x 1,047.20 um, and
sign-off counts 87,956 placed cells at 49.8% utilization (cell classes in the
specification's planned size, generated in ``doc/cell_count.rst``).

Reports and own checks
----------------------

::

   Clock core_clk   slow  6145 sinks  insertion  3.612 ns (limit 4.0)  earliest  3.063 ns  skew  0.548 ns (limit 0.8)
   Budget core_clk slow pin to mux 0.014 ns, mux out 0.431 ns (budget 0.45), trunk 2.127 ns (budget 2.15), held back up to 1.771 ns, tap cell up to 0.437 ns (budget 0.45), falling-edge branch up to 1.029 ns (budget 1.05), taps apart 1.110 ns, leaves 0.983 ns (budget 1.00)
   PASS clock limits at the slow corner
   Clock core_clk   fast  6145 sinks  insertion  1.390 ns (limit 4.0)  earliest  1.115 ns  skew  0.275 ns (limit 0.8)
   PASS clock limits at the fast corner
   PASS Gray pointer limits at the slow corner, 13 buses
   PASS Gray pointer limits at the fast corner, 13 buses
   Scan: PASSED, 16 chains in 11 s
   Capture: total              52     54560     12513       0        0      1024    667008           0
   Exceptions: PASSED, 3 false paths proven in 4 s
   final-equiv: stitched netlist against the RTL, exit 0 (only 0 is a proof)
   final-equiv: eco.v against the stitched netlist, exit 0 (only 0 is a proof)
   signoff-late-release: passed in 2 s
   FIGURE latency_cases_passing_slow 64
   FIGURE latency_cases_passing_fast 64
   FIGURE latency_max_cycles_slow 10
   FIGURE latency_max_cycles_fast 10
   signoff-own: PASSED

The trunk's 2.127 ns is 0.023 ns inside its budget. The lane clocks meet
their bars (worst insertion 2.634 ns and worst skew 0.342 ns, both lane 10,
at ss), and so does ``ro_clk`` (2.033 ns, 0.153 ns).

Every Gray bus meets both limits at both corners, and every Gray register
drives its first synchronizer stage directly. The largest flight at ss is
1.011 ns (lane 0) and the largest skew 0.203 ns (lane 6).

.. include:: gray_r39.rst

The gate-level latency simulation ran 64 cases at each corner on the routed
netlist with SDF from the routed layout: every case gave 10 core cycles, and
every result loaded 27 cycles after the counter. Timing checks only report:
4,811 synchronizer input violations at ss and 2,063 at ff (2,882 and 1,558
in R31), and two setup violations at ss on crossing-0 search flags (one in
R31), which the specification's search takes only from written slots.

.. include:: latency_r39.rst

Hand-off views
--------------

The hand-off was written and read back, and every read-back passed. Worst
port slack through the views: setup 0.580 ns (ss), 0.911 ns (tt), 0.920 ns
(ff); hold 0.873 ns, 0.461 ns, 0.280 ns, each within 25 ps of the layout's.

Sign-off
--------

The ``signoff`` command's verdict lines, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 12 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  bench        28 of 28 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  crossings    9 of 9 items passed, 200 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  macros       7 of 7 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   19 of 19 items passed, 339 s
   PASS  slack        45 of 45 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  corners      12 of 12 items passed, 405 s
   PASS  placement    4 of 4 items passed, 466 s
   PASS  power        15 of 15 items passed, 497 s
   PASS  ir           2 of 2 items passed, 649 s
   PASS  routing      6 of 6 items passed, 684 s
   PASS  clocks       46 of 46 items passed, 801 s
   PASS  constrained  19 of 19 items passed, 801 s
   PASS  exceptions   3 of 3 items passed, 802 s
   PASS  sdc          35 of 35 items passed, 802 s
   PASS  rtl          7 of 7 items passed, 1018 s
   PASS  lvs          10 of 10 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 2930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jep_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from the sign-off reports: setup +0.463 ns at ss (tt +0.837, ff
+0.872); functional hold and removal (figures hold_slack_func_*) +0.098 ns
at ff, +0.378 ns at ss and +0.176 ns at tt, where a removal item binds (the
hold items alone give +0.511 and +0.211 ns, the same paths as in shift mode);
shift setup +3.827 ns at ss, hold +0.098 ns at ff. No pin over a slew,
capacitance or fanout limit at any corner (worst slew 0.359 ns at ss, on an
SRAM address pin); clock-pin slew at tt 141.6 ps at worst on 13,956 pins;
core port registers within 0.216 ns of their mean at ss; shift-mode port
skew 0.575 ns at ss against 1.2 ns. Static drop 1.93% (30.8 mV) on VDD and
1.78% (28.5 mV) on VSS; power 170.5 mW, an estimate. DRC ran the kit's 236
rules with no marker; LVS compared 386,510 instances, 92,123 nets and 995
ports. Sign-off counts 55,143 synthesized cells (the six SRAMs aside).
``runs/signoff.csv`` holds the figures that the command recorded from this
run.

The ``rtl`` group passed with this note:

::

   note: not a full proof: 1085 of 42377 compare points rest on 20000 random cycles (g_lane[0].u_lane.bad_count[0], g_lane[0].u_lane.bad_count[1], g_lane[0].u_lane.g_config.held and 1082 more)

The 1,085 points are register next states of the same kinds as the 1,080 of
the layout of commit 23cb7be, described below, and the set differs by a few
``u_window.cluster`` registers, since it follows the checker's effort limit.
The project's own ``final-equiv`` check proves every compare point of R39's
final netlist in two steps. The ``signoff`` command's own note stays, and the
full proof rests on the project's check.

.. include:: equiv_final.rst

What stays open
---------------

- Timing through the SRAMs rests on their typical-only Liberty view with a
  10% derate, and power and drop count a fixed 8 mW for each SRAM: both are
  estimates, as the sign-off notes say.
- The core clock's routed skew is 0.548 ns against the 0.3 ns the hold-back
  aims for, because the hold-back works on the placement estimate.
- The clock-pin slew at tt is 141.6 ps against 150 ps.
- The weaknesses of the project's own checks listed in runs records 07 and
  10 stand (capture with random patterns and no delays, a latency simulation
  without metastability, jitter or frequency offset, the surviving mutants).
