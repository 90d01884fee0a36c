Release 1.0: run R18
====================

Run R18 is the whole sign-off of release 1.0, made from a clean checkout of
commit e14e887 with ``make signoff SIGNOFF_OPTIONS=--record`` and an empty
build folder and home. It builds the same layout as R16 (the flow is
deterministic, and every stage figure of R16 came out again), runs the ECO
round, writes and reads back the hand-off, runs the clock and Gray-bus
reports and the project's own checks, and then the whole ``signoff`` command,
DRC included.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold at ff
   * - Global route after repair (estimate)
     - -0.233 ns
     - +0.108 ns
   * - Routed and filled
     - -0.118 ns
     - +0.098 ns
   * - After the ECO round (flow's extraction)
     - +0.101 ns
     - +0.098 ns

The ECO round started from 18,178 pins at or over a limit on its own
extraction, most of them the scan enable and scan data trees that repair had
been kept off until R15, and ended with 15, keeping four rounds. The die is
5,190.64 um x 1,047.20 um, and 87,976 cells are counted by sign-off at 49.6%
utilization.

Reports and own checks
----------------------

::

   Clock core_clk   slow  6145 sinks  insertion  4.274 ns (limit 4.0)  earliest  3.824 ns  skew  0.450 ns (limit 0.8)
   FAIL core_clk (slow): insertion delay 4.274 ns over 4.0 ns
   Budget core_clk slow pin to mux 0.015 ns, mux out 0.431 ns, mux and spine 1.358 ns (budget 1.25), tree 1.783 ns (budget 1.60), taps apart 0.348 ns, leaves 1.480 ns (budget 1.10)
   PASS Gray pointer limits at the slow corner, 13 buses
   PASS Gray pointer limits at the fast corner, 13 buses
   signoff-scan: passed in 10 s
   Capture: total              52     54560     12513       0        0      1024    667008           0
   signoff-capture: passed in 32 s
   Exceptions: PASSED, 3 false paths proven in 4 s
   signoff-late-release: passed in 1 s
   FIGURE latency_cases_passing_slow 64
   FIGURE latency_cases_passing_fast 64
   FIGURE latency_max_cycles_slow 10
   FIGURE latency_max_cycles_fast 10
   signoff-latency: passed in 154 s
   signoff-own: PASSED

The lane clocks meet their bars with room (worst insertion 2.629 ns, worst
skew 0.319 ns at ss), and so does ``ro_clk`` (1.739 ns, 0.233 ns). The core
clock's insertion misses its 4.0 ns by 0.274 ns (runs record 09). The clock
report therefore fails, and ``make signoff`` ends in failure on it.

Every Gray bus meets both limits at both corners. The largest flight at ss is
1.329 ns (lane 0) and the largest skew 0.516 ns (lane 7). The table is
generated in ``runs/gray_r18.rst``.

.. include:: gray_r18.rst

The gate-level latency simulation ran 64 cases at each corner on the routed
netlist with SDF from the routed layout and its SPEF: every case gave a
latency of 10 core cycles from the aligned read to the result register, and
every result loaded 27 cycles after the counter reached its crossing. The
simulator annotated every cell and wire. Timing checks only report, so
metastability is not modelled (3,534 synchronizer input violations at ss and
1,277 at ff, all at first synchronizer stages), nor are on-chip variation,
jitter or a frequency offset between clocks. Two setup violations at ss fell
on the crossing-0 search flags of a slot being written, whose flags are not
used by reasoning (see the crossing entry of the sign-off configuration), not
by proof.

.. include:: latency_r18.rst

Hand-off
--------

Every view was written from the layout after the ECO round, and every
read-back passed: the LEF's size, 995 pins and 15 met5 straps against the
DEF; the GDS's top cell box, 387,525 instances and 995 pin labels against the
DEF; the netlists, constraints and SPEF of each corner; and the port slack of
948 budgeted ports through each Liberty view against the layout, within
25 ps at every port. Worst port slack through the views: setup 0.296 ns (ss),
0.710 ns (tt), 0.797 ns (ff); hold 0.857 ns, 0.389 ns, 0.236 ns.

Sign-off
--------

The ``signoff`` command's verdict lines, as printed, except the lock line, which
named the folder where the command looks for the locked limits and is given here
in the project's terms:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         no locked copy of the limits beside the checkout, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 14 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  bench        28 of 28 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  crossings    9 of 9 items passed, 208 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  macros       7 of 7 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 333 s
   OPEN  electrical   17 of 19 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  slack        45 of 45 items passed, 363 s
   PASS  gatesim      24 of 24 items passed, 364 s
   PASS  corners      12 of 12 items passed, 399 s
   PASS  power        15 of 15 items passed, 447 s
   PASS  placement    4 of 4 items passed, 493 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  routing      6 of 6 items passed, 714 s
   PASS  constrained  19 of 19 items passed, 777 s
   FAIL  clocks       44 of 46 items passed, 777 s
   PASS  exceptions   3 of 3 items passed, 777 s
   PASS  sdc          35 of 35 items passed, 778 s
   PASS  rtl          7 of 7 items passed, 1065 s
   PASS  lvs          10 of 10 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 2872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL jep_slice (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The misses:

::

   fail slew/func/ss_100C_1v60: 1 pins over; worst clkbuf_0_clock_tap_fall_6_net/A 0.5081 ns (at most 0.5)   [pending]
   fail slew/func/tt_025C_1v80: 181.84 ps (at most 150), g_lane[6].u_lane.g_slot[1].stored_towers[12]$_DFF_P_/CLK; 1156 of 13956 pins over

The clock-pin slew at tt was met in R15 and its return in R16 was not seen
before this run, because the clocks group had not been run on R16. It is now
in the pending list with its cause (runs record 09). ``make signoff`` ended
with ``failed: clock-report signoff``: the clock report fails on the core
clock insertion, and the ``signoff`` command on the clock-pin slew.

Figures of the run: functional setup +0.196 ns at ss (tt +0.642, ff +0.753),
hold +0.093 ns at ff (ss +0.339, tt +0.158); shift setup +4.482 ns at ss and
hold +0.120 ns at ff; IR drop 1.90% on VDD (30.4 mV) and 1.75% on VSS
(27.9 mV); power 167.5 mW with the workload's activity, an estimate;
87,976 cells placed at 50.7% utilization of a 5,435,638 um2 die; coverage
99.7% of lines and 98.8% of branches; mutants 93.3% of all and 90% of the
control mutants caught.

What failed or went unchecked
-----------------------------

- The sign-off run was made in a clean clone outside the project's usual
  place, where the lock files cannot be found, so its lock check gave N/A.
  ``signoff lock`` in the working tree passed (0 of 1 locked files missing or
  changed).
- Port buffering in the ECO round counts antenna diodes on an input port as
  logic, so 852 ports got a second buffer in R18. They are harmless to timing
  (every port budget is met through the views) but cost area.
- The capture simulation uses 4 random patterns a domain and zero delay, and
  256 SRAM-fed registers are not compared.
- Three mutants survive (runs record 07), and a fourth (``test_mode`` held at
  1 on lane 3's core reset bypass) survives because the bench never drives
  ``test_mode``: its only effect is that lane 3's core side leaves reset one
  cycle early, which the late release run shows does not reach the ports.
