Release 1.4: slew, core insertion and the tree stage's repair, runs R78 to R86
==============================================================================

Release run R77 of the clock-gated layout missed two targets besides the
power goal: five pins over the 0.5 ns slew limit at ss in the sign-off's
reading (worst 0.547 ns) and the core clock's insertion at 4.001 ns against
4.0 ns in the clock report, whose tap cell and gated-leaf budgets were also
over. This record follows each miss to its cause and gives the layouts that
closed them. The RTL is that of release 1.4's power work (commit b2f1443),
unchanged.

Slew at its cause
-----------------

**The two timers.** The sign-off's timing script (kept in its build folder,
``timing/func/ss_100C_1v60/sta.tcl``) reads the libraries, the layout, the
constraints and then the SPEF once more, with the timer's default delay
calculation and no reduction of the parasitic networks, and turns on
on-chip variation. Read the same way, R77's worst pin gives:

.. list-table::
   :header-rows: 1

   * - Reading of ``_049121_/A1`` (net ``net184882``), R77 at ss
     - Slew (ns)
   * - Sign-off, its own SPEF
     - 0.5473
   * - The router's timer, the sign-off's SPEF, four scenes loaded as the flow loads them
     - 0.5478
   * - The router's timer, the flow's own extraction of the same layout
     - 0.6204

The two timers agree to 0.5 ps on the same parasitics. What differs is the
extraction: over all 91,569 nets of R77 the flow's extraction gives 7.6% more
capacitance and 3.0% less resistance than the sign-off's, so the flow reads
slews higher, not lower. The reading of run R73 in runs record 19 (0.183 ns
against 0.567 ns on an 880 um wire) was not on equal parasitics; R73's
layout is not kept, so it could not be read again. Nothing in the timer
needs setting. The routed repair did price only about 7,500 of 91,500 nets
exactly in each round and read the rest 2% to 5% off; its rounds now extract
every net exactly, as the sign-off does.

**Limit rounds undone.** R77's last three limit rounds each added a repeater
on ``net184882`` and were undone because the count of pins at or over the
limits stayed at 2. The net ran 947 um for 255 um between its pins, and
``net184733`` 789 um for 179 um: the ECO's incremental routing had left both
going round their old detours. A new stage after the ECO (``flow/limits.tcl``,
``make limits``) finds every pin over the slew limit less the repair's 10%
margin, or over its load or fanout limit, in all four scenes, and routes
those nets again from scratch. Nets still over then get a design repair of
their own, with only new and resized cells legalized. Its rounds are judged
by the limits and kept unless they break timing that held before them;
undone, the stage hands on the ECO's layout unchanged. On R77's layout the
first round took the two nets to 296 um and 212 um and left no pin of the
sign-off's five over the aim.

**The estimate.** ``scripts/wire_rc_fit.py`` fits resistance and
capacitance per layer to R77's routed lengths and the sign-off's slow-corner
extraction, and ``flow/wire_rc.tcl`` holds the result, which every stage now
reads after the platform's figures (specification, Wire estimates). A short
net's estimated slew went from 0.95 to 1.01 of its extracted slew at the
median. The clock estimate keeps the platform's figures.

Core insertion
--------------

The tap balance now reads every root's latest and earliest register after
each round and takes its target from the latest root that holds no delay
cell. A root that an earlier round held back past that target by over
0.05 ns gets a smaller last cell, or loses it. In R77's tree the first round
padded against a target of 4.102 ns that the trunk's speeding up later
lowered to 3.59 ns. On the same placement (R78) the take-back ended the tree
at 3.627 ns by the estimate, against 3.844 ns.

The clock report's fixed budgets for a gate tap's cell (0.45 ns) and for the
leaves behind gates (1.60 ns) did not fit the gated taps, which drive a tree
to their gate copies and are held back less than the free taps beside them.
They are replaced by a sum derived in the specification (Core clock tree):
a gate tap's trunk entry, cell and gated leaves within 3.9 ns, which leaves
0.1 ns of the 4.0 ns limit for routing and the ECO. The report fails on R78's
layout with that sum set to 3.2 ns (0.345 ns over), and the tap cell budget
stays for the free taps.

Taking delay back lowered the insertion but also the earliest registers,
and the skew rose from 0.687 ns by the tree's estimate to 0.917 ns routed in
R78. The balance now also holds back a root whose earliest register lies
too far before the target, where a cell fits. Splitting the gate taps'
groups to 250 um of height (R79) made 77 taps and a sixth trunk stage and was
stopped at the tree stage.

The tree stage's repair
-----------------------

Runs record 20 measures the gap between the tree stage's timing and global
routing's on the same paths: the wire estimate on the window and sums, short
nets that global routing takes round the corner of lanes 0 and 1, and the
trunk's routed load; the clock gates are no cause. Before detailed routing
the router's setup repair sizes every cell together, paths that meet as
well: on R76's placement it resized 35,793 cells and added 13,829 buffers
from a worst slack of +0.011 ns. The tree stage now runs only the steps that
change a few cells of failing paths, which resized 16 cells there. The bulk
of the repair moved to global routing, where the paths miss.

Layouts
-------

Every layout is a full run of the flow from synthesis (synthesis reused, as
its inputs did not change), with ``THREADS=4`` and ``ROUTE_THREADS=8``.
Timing and clock figures below are the flow's own at ss unless marked
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 36 40 17

   * - Run
     - Change
     - Result
     - Power (mW)
   * - R78
     - The tap balance takes delay back; the tree stage's setup repair
       changes only a few cells; the limit stage run by hand on the ECO's
       layout
     - Tree 3.627 ns by the estimate (R77 3.844 ns), 16 cells resized at the
       tree stage (R77 480 resized and 383 buffers). Routed 3.877 ns and
       0.917 ns of skew: over 0.8 ns. The limit stage took 20 nets over the
       aim to none. Sign-off: setup +0.305 ns, hold +0.083 ns, no slew pin
       over, clocks pass.
     -
   * - R79
     - Gate taps split down to 250 um of height
     - 77 taps and a sixth trunk stage, 3.922 ns by the estimate. Stopped at
       global routing. Not taken.
     -
   * - R80
     - Wire values fitted to R77's extraction at every stage; the balance also
       holds back a root whose earliest register is over 0.55 ns before the
       target; the routed repair extracts every net exactly; the clock report's
       gate tap sum
     - 68,037 cells placed against 65,000. Tree 3.836 ns, routed 3.842 ns and
       0.822 ns of skew. Sign-off: setup +0.047 ns, hold +0.069 ns, five pins
       over the slew limit on the scan clock spine (worst 0.515 ns), which the
       limit stage saw and the design repair does not mend on a clock net.
     - 146.78
   * - R81
     - Balance margin 0.25 ns, spread aim 0.4 ns
     - Routed 3.832 ns and 0.800 ns of skew, the earliest pin an SRAM clock
       on a tap of queue gates. Sign-off: setup +0.367 ns, hold +0.071 ns,
       the same five scan spine pins (0.520 ns).
     - 145.88
   * - R82
     - Measurement layout of runs record 20, without the tree stage's setup
       repair
     - -0.051 ns after the ECO stage (R77 +0.355 ns)
     -
   * - R83
     - Measurement layout of runs record 20, the tree stage's signal wire
       priced 1.2 times the platform's
     - +0.070 ns after the ECO stage, after a tree repair of 19,756 resized
       cells and 28,207 buffers. Not taken.
     -
   * - R84
     - Spread aim 0.3 ns; scan spine stages every 400 um
     - Routed 3.843 ns and 0.825 ns of skew, the latest register on a
       held-back lane tap that routing slowed by 0.16 ns. The limit stage
       stopped on two opens: a repair round that only added a cell was not
       routed. Run again by hand with that mended, it left no net over.
     -
   * - R85
     - Held-back roots aim 0.1 ns before the target; SRAM port gates on taps
       of their own; the limit stage routes a round that only adds cells
     - Routed 3.807 ns and 0.639 ns of skew, the clock report passes. The
       limit stage took 12 nets over the aim to none. Sign-off: setup
       +0.406 ns, hold +0.094 ns, electrical and clocks pass.
     - 146.89
   * - R86
     - Release run: a clean checkout of commit d43b9c3 beside the lock,
       ``make signoff SIGNOFF_OPTIONS=--record`` (67 minutes)
     - The same layout as R85 (``limits.def`` equal byte for byte). SIGNOFF
       OPEN: 28 groups pass and the power goal alone stays open. Setup
       +0.406 ns at ss (tt +0.920, ff +0.931), hold +0.094 ns at ff (ss
       +0.432, tt +0.187), shift +3.173 ns and +0.094 ns. No pin over a
       limit, worst slew 0.374 ns. Core clock 3.812 ns and 0.644 ns at ss,
       1.381 ns and 0.264 ns at ff. IR drop 1.67%. DRC and LVS clean. Every
       own check passes, and ``make signoff`` exits 0.
     - 146.89

Power is the sign-off's. Timing in the result column is the sign-off's where
it says so, else the flow's own; the runs table gives the same figures. R82
and R83 were built from commit b2f1443 with two make settings of the
measurement on top, which the flow did not keep (runs record 20).

Release 1.4
-----------

A first release run, from commit 8f3fabe, was stopped at its ECO stage:
R85's sign-off had shown that nothing failed under the pending list's slew
row any more, and the sign-off fails a row with nothing under it. The row was
taken off (commit d43b9c3) and the release run started again from a clean
checkout. R86 is release 1.4. Its sign-off ends in SIGNOFF OPEN, with the power
goal's pending row as the only open item, and the slew row is off the
pending list. The sign-off's excerpt::

    PASS  electrical   19 of 19 items passed, 283 s
    PASS  slack        45 of 45 items passed, 299 s
    PASS  clocks       46 of 46 items passed, 719 s
    PASS  drc          3 of 3 items passed, 2604 s
    PASS  lvs          10 of 10 items passed, 1353 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 146.89 (at most 140) [open: three attempts miss the 140 mW goal ...]
    SIGNOFF OPEN jep_slice (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The clock report of R86::

    Clock core_clk   slow  6233 sinks  insertion  3.812 ns (limit 4.0)  earliest  3.168 ns  skew  0.644 ns (limit 0.8)
    PASS clock limits at the slow corner
    Clock core_clk   fast  6233 sinks  insertion  1.381 ns (limit 4.0)  earliest  1.116 ns  skew  0.264 ns (limit 0.8)
    PASS clock limits at the fast corner

Against R77 the core insertion fell from 4.001 ns to 3.812 ns and the skew
from 0.758 ns to 0.644 ns. The worst slew fell from 0.547 ns to 0.374 ns
(an SRAM address pin; no cell pin is near the limit). Power rose from
144.18 mW to 146.89 mW: design-repair buffers 21.24 mW, setup-repair
buffers 7.60 mW (``runs/power_r86.rst``, written by ``make power-table``).
The runs table records the sign-off's figures, and ``runs/signoff.csv`` is
R86's.

What is open
------------

* The power goal of 140 mW stays on the pending list. The three attempts
  of runs record 19 missed it (best R75, 141.68 mW), and the layouts of this
  record draw 146 mW to 147 mW: the fitted wire estimate adds about 3,000
  placement repair buffers (68,037 cells placed against 65,000), and global
  routing's repair resizes about 21,000 cells and adds about 10,000 buffers
  for the misses that routing detours and long wires cause. No fourth
  attempt was made.
* Global routing still takes short nets round the crowded corner of lanes 0
  and 1 (runs record 20), and the limit stage mends the detours that the ECO
  leaves. Room for those cells at placement was not tried.
* The balance's estimate still reads the routed trunk light: every tap grew
  0.1 ns to 0.24 ns from the tree stage to the routed layout in R84, and the
  0.1 ns lead of the held-back roots stands in for a trunk estimate scaled to
  its routed load, which was not tried.
* The limit stage's design repair does not mend a clock net. On the scan
  clock spine the stage spacing was shortened instead (R84); a clock net over
  the aim is listed by the stage and left.
* The fit of the wire values holds for the slow corner only, leaves li1 and
  met5 at the platform's figures, and overstates short nets' capacitance by
  10% at the median while long nets stay 20% light.
* The reading of run R73 (0.183 ns against 0.567 ns on an 880 um wire) could
  not be read again, as that layout is not kept.
* The disabled lane bench is run by the sign-off's mutant and coverage
  groups, not by its bench and gate-level groups, and a release run of the
  sign-off (``--release``) leaves it out.
