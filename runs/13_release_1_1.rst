Release 1.1: run R31
====================

Run R31 is the whole sign-off of commit c40afd4, made from a clean checkout
in a folder beside the project's lock, with ``make signoff
SIGNOFF_OPTIONS=--record``, an empty build folder and eight routing threads.
It holds the fixes of runs R24 to R30 (runs record 12): the ECO stage keeps
the kit's npc spacing and metal hole rules, frees ``test_mode`` for repair,
moves the core spine's last inverter 200 um east and ends with a round for
slew and load limits alone. Every stage up to the routed and filled layout
came out as in R23, and the ECO result is R30's DEF byte for byte.

The ``signoff`` command's verdict is SIGNOFF PASS, the first of the
project. ``make signoff`` still ends in failure, on the project's own clock
report: the core clock's insertion misses its 4.0 ns target, which stays in
the pending list after three tree designs. R31 is release 1.1, and the
integration guide gives its figures.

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
   * - After the ECO stage (flow's extraction)
     - +0.140 ns
     - +0.099 ns

The routed repair started from 17,324 pins at or over a limit less its margin
on its own extraction, kept four rounds, and its last round for limits alone
found 2 and kept a round with none. The ECO stage's mends moved one cell for
npc spacing (4 nets routed again) and filled one met3 hole; after filling, no
pair of cells stood under 0.27 um of npc. The die is 5,190.64 um x
1,047.20 um, and sign-off counts 88,019 placed cells at 50.9% utilization
(cell classes in the specification's planned size, generated in
``doc/cell_count.rst``).

Reports and own checks
----------------------

::

   Clock core_clk   slow  6145 sinks  insertion  4.475 ns (limit 4.0)  earliest  3.906 ns  skew  0.569 ns (limit 0.8)
   FAIL core_clk (slow): insertion delay 4.475 ns over 4.0 ns
   Budget core_clk slow pin to mux 0.014 ns, mux out 0.430 ns, mux and spine 1.448 ns (budget 1.25), tree 1.740 ns (budget 1.60), taps apart 0.277 ns, leaves 1.402 ns (budget 1.10)
   PASS Gray pointer limits at the slow corner, 13 buses
   PASS Gray pointer limits at the fast corner, 13 buses
   Scan: PASSED, 16 chains in 14 s
   Capture: total              52     54560     12513       0        0      1024    667008           0
   Exceptions: PASSED, 3 false paths proven in 5 s
   signoff-late-release: passed in 2 s
   FIGURE latency_cases_passing_slow 64
   FIGURE latency_cases_passing_fast 64
   FIGURE latency_max_cycles_slow 10
   FIGURE latency_max_cycles_fast 10
   signoff-own: PASSED

The lane clocks meet their bars (worst insertion 2.649 ns and worst skew
0.367 ns, both lane 10, at ss), and so does ``ro_clk`` (2.030 ns,
0.155 ns). The core clock's insertion is 0.08 ns worse than in R23, the cost
of moving the spine's last inverter (runs record 12).

Every Gray bus meets both limits at both corners. The largest flight at ss is
1.752 ns and the largest skew 0.861 ns, both on lane 6. Its cause, read off
the paths of R23 and R31: bit 3's launch register also feeds the lane's write
logic, which setup repair buffered with an inverter pair (``inv_2``,
``inv_12``) and two buffers, and the synchronizer's first stage hangs behind
them, 0.9 ns after its three siblings. It is within the limit and was left.

.. include:: gray_r31.rst

The gate-level latency simulation ran 64 cases at each corner on the routed
netlist with SDF from the routed layout: every case gave 10 core cycles, and
every result loaded 27 cycles after the counter. Timing checks only report
(2,882 synchronizer input violations at ss and 1,558 at ff), and one setup
violation at ss fell on a crossing-0 search flag.

.. include:: latency_r31.rst

Hand-off views
--------------

The hand-off was written and read back, and every read-back passed. Worst
port slack through the views: setup 0.721 ns (ss), 1.020 ns (tt), 0.993 ns
(ff); hold 1.161 ns, 0.547 ns, 0.327 ns.

Sign-off
--------

The ``signoff`` command's verdict lines, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 13 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  bench        28 of 28 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  crossings    9 of 9 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  macros       7 of 7 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   19 of 19 items passed, 347 s
   PASS  slack        45 of 45 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  corners      12 of 12 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 387 s
   PASS  power        15 of 15 items passed, 478 s
   PASS  placement    4 of 4 items passed, 481 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  constrained  19 of 19 items passed, 786 s
   PASS  clocks       46 of 46 items passed, 786 s
   PASS  exceptions   3 of 3 items passed, 786 s
   PASS  sdc          35 of 35 items passed, 787 s
   PASS  routing      6 of 6 items passed, 816 s
   PASS  rtl          7 of 7 items passed, 1042 s
   PASS  lvs          10 of 10 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 3015 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jep_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from the sign-off reports: setup +0.262 ns at ss (tt +0.933, ff
+0.935); hold +0.097 ns at ff, on a removal check (ss +0.335, tt +0.162);
shift setup +3.333 ns at ss, hold +0.106 ns at ff. No pin over a slew,
capacitance or fanout limit at any corner (worst slew 0.360 ns at ss, on an
SRAM address pin); clock-pin slew at tt 127.6 ps at worst on 13,956 pins;
shift-mode port skew 0.442 ns at ss against 1.2 ns. Static drop 1.92%
(30.7 mV) on VDD and 1.76% (28.2 mV) on VSS; power 169.2 mW, an estimate.
DRC ran the kit's 236 rules with no marker; LVS compared 387,112 instances,
92,138 nets and 995 ports. ``runs/signoff.csv`` holds the figures that the
command recorded from this run.

What stays open
---------------

- The core clock insertion, 4.475 ns against 4.0 ns (pending list; best
  4.163 ns in R15; runs records 09 and 12).
- Timing through the SRAMs rests on their typical-only Liberty view with a
  10% derate, and power and drop count a fixed 8 mW for each SRAM: both are
  estimates, as the sign-off notes say.
- The weaknesses of the project's own checks listed in runs records 07 and
  10 stand (capture with random patterns and no delays, a latency simulation
  without metastability, jitter or frequency offset, the surviving mutants).
