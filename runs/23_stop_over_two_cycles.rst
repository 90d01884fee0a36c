Release 1.4.2: a stop decided over two core cycles, runs R98 to R105
====================================================================

Release 1.4.1's lane receiver could treat a running lane as stopped after a
write of ``READ_DELAY`` late in the abort gap, and leave it masked for a
whole orbit. This record gives the fault, the mend, the test that shows it
and the layouts that followed. Every layout is a full run of the flow from
synthesis with ``THREADS=4`` and ``ROUTE_THREADS=8``; figures are the flow's
own at ss unless marked sign-off.

The fault
---------

Release 1.4.1's crossing-0 search takes no candidate older than the words
that the synchronized write pointer has advanced since it last stood still,
so that a frame written before a stopped ``rx_clk`` never aligns the lane
again. It decided that the pointer stood still by comparing it at two
consecutive reads of word A. These are a crossing apart only while r counts
by one. A write that lowers ``READ_DELAY`` by an odd amount makes r step by
two once, and when the step starts from an even value two reads of word A
come one core cycle apart; a ``bc0`` that moves c can do the same. Over one
cycle a running lane's pointer can stand still: a write just before one
sampling edge and the next, with its jitter, just after the following one.
The count was then cleared, and it needs about three more reads of word A to
reach D - 2 again, so a search within about three crossings took no
candidate 3 to D - 2 words back. When the write was applied in the last
cycles of the gate, the lane was not realigned at the next crossing 0,
although the interface says that every lane is, and stayed masked for the
whole orbit with ``res_flags[0]`` at 1.

The mend
--------

The count now follows the synchronized pointer at every core edge, whatever
r does, and is cleared only when the pointer did not move over two
consecutive cycles, a crossing (commit f04a919). A running lane writes a word
about every core period, so its pointer moves within any two cycles; a
stopped ``rx_clk`` and a hunting receiver still clear the count, so release
1.4.1's repair for stopped clocks stands. The receiver gains five registers
a lane (the pointer one cycle back and whether it moved then) and loses the
comparison with the pointer at the last read of word A. The interface's
definition of a stop and the specification's derivation say so.

Tests
-----

``make lane-faults`` has a fourth case (commit 576a60d). Lanes 3 and 8 sit
0.125 ns before a core edge, and every other edge of each comes 0.25 ns
later, just after the core edge: lane 8 on even edges, lane 3 on odd ones.
Their synchronized pointers advance by 1, 0, 2, 0, 2 in successive cycles.
Eight trials write ``READ_DELAY`` = 15 (from 16) from the frames of
crossings 3558 to 3561, in command A and in command B of the payload, and
write 16 back early in the next gap; every lane is inside the windows of
both delays, so every lane must be used from crossing 1 after each write,
and ``LANE_STATUS`` must read 0x7FF. The bench follows ``READ_DELAY``
through the writes and leaves the reads of the abort gap that applies one
unchecked.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Receiver
     - ``make lane-faults`` case 4
     - Other cases
   * - Release 1.4.1 (10afec5)
     - Fails at depths 7 and 8: the writes in command B of crossings 3560
       and 3561 lose lane 8 for the next orbit, ``res_et 127 res_flags
       0001`` where 255 and 00 are right, ``LANE_STATUS`` 0x6FF; 37 errors
       in each of the two trials. The other six trials pass (in command A
       the step starts from an odd r, and earlier writes leave time for the
       count)
     - pass
   * - Release 1.4.2 (f04a919)
     - pass at depths 7 and 8
     - pass
   * - A stop decided over one cycle (scratch mutant)
     - fails every trial at both depths: lanes 3 and 8 never fill their
       count
     - pass
   * - No stop decided at all (scratch mutant)
     - pass
     - case 2 fails at both depths (9 errors each)

The bench's lane model now walks every core edge, with both sampling choices
of each edge's synchronizer, and clears the count only after two still
cycles (commit 3a6027a). The twelve bench runs pass on the new receiver;
``stopped_clock`` and ``config_reset``, the two compared with the old model
on release 1.4.1's receiver, check as many results as there (5,222 and
3,732), and the other ten were not compared. ``stopped_clock`` fails with 42
errors on a receiver that never decides a stop. On the receiver that decides a stop
over one cycle the bench run ``stopped_clock`` passes (the other eleven runs
were not tried on it), so of the two benches only the lane fault case is
known to catch that receiver.

The layouts
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 34 47 12

   * - Run
     - Change
     - Result
     - Commit
   * - R98
     - The new receiver with release 1.4.1's flow
     - Stopped before detailed routing: -6.495 ns at the route floor of
       -2.5 ns. The first global routes overflowed by 7,987 tracks and the
       incremental routes after the repair's 11,729 buffers by 34,941; their
       rip-up passes left 7,113 and cleared the rest by detours. A 46 um
       net into lane 0's ``header_flags[0]`` went 3.4 mm round the lane
       tiles (0.416 pF on a ``buf_1``)
     - f04a919
   * - R99
     - Global routing routes every net again on the repaired placement
     - -2.292 ns before detailed routing (lane 0's configuration payload
       into ``cfg_payload``, a detour of the new routes), 13,073 tracks of
       overflow on 8,698 edges, 97 edges short. Detailed routing clean;
       -0.052 ns after it, +0.010 ns / +0.074 ns after the ECO. The limit
       stage routed 238 nets again in its first round, most of them lane 0
       detours of 500 um to 1,200 um between pins under 130 um apart, and
       ended at +0.007 ns / +0.071 ns with one net over its own margin.
       Sign-off electrical and slack pass: setup +0.170 ns, hold +0.085 ns,
       worst slew 0.407 ns (an SRAM address pin). Clock report: core
       4.177 / 0.949 ns with the derates, lanes within 0.400 ns,
       ``ro_clk`` 0.164 ns
     - e9ac45c
   * - R100
     - Release start: a clean checkout beside the lock, ``make signoff
       SIGNOFF_OPTIONS=--record``
     - The same layout as R99, byte for byte. The sign-off's clocks group
       failed: 12 of 14,132 clock pins over 150 ps of slew at tt, worst
       153.42 ps, the capture registers of lane 9 on one leaf of
       ``rx_clk_9``, which the second global route had sent 581 um round
       the lane tile for a pin box of 123 um (its guides already went
       down to y = 835 um, 120 um east and back up). Every other group
       that ran passed (mutants 28 of 30 and 20 of 20, the same two
       survivors); stopped before DRC and LVS
     - e9ac45c
   * - R101
     - Every clock net given the router's own length bound (twice its pin
       box and 50 um) ahead of global routing, so that it is routed first
     - Global routes the same as R99's, the leaf's detour included;
       stopped in detailed routing, not kept
     -
   * - R102
     - The limit stage routes clock nets longer than twice their pin box
       and 50 um again from scratch with its first round
     - The seven clock nets on a detour routed again, the leaf of
       ``rx_clk_9`` at 168 um. The first round's routes changed with them,
       and three nets stayed over the stage's own limit. Limit stage
       +0.005 ns / +0.070 ns. Sign-off electrical failed: five pins of lane
       0 over 0.5 ns at ss, worst 0.540 ns (``wire209250/A``) and
       ``rx_data_00[13]`` (0.537 ns, its pin net routed 489 um round the
       crowded north edge); slack passed
     - f5de322
   * - R103
     - Release start at f5de322
     - Stopped in the limit stage once R102's sign-off had failed
     - f5de322
   * - R104
     - The limit stage routes the clock nets on a detour again after its
       rounds instead, so that the rounds run as in R99
     - Rounds as in R99 (238, 22 and 1 nets; one left over the stage's own
       margin), then the seven clock nets routed again, the leaf of
       ``rx_clk_9`` at 168 um. Limit stage +0.007 ns / +0.071 ns. Sign-off
       clocks, electrical and slack pass: setup +0.170 ns, hold +0.085 ns,
       worst clock-pin slew at tt 116.62 ps, worst slew 0.407 ns (an SRAM
       address pin). Clock report: core 4.179 / 0.951 ns with the derates,
       lanes within 0.400 ns, ``ro_clk`` 0.162 ns
     - f2cde1d
   * - R105
     - Release run: a clean checkout beside the lock, ``make signoff
       SIGNOFF_OPTIONS=--record``
     - SIGNOFF OPEN: 28 groups pass, the power goal open (146.62 mW).
       Sign-off setup +0.170 ns (tt +0.985, ff +0.957), hold +0.085 ns at
       ff, clock-pin slew at tt 116.62 ps, no pin over a slew, load or
       fanout limit (worst 0.407 ns), IR 1.64% / 1.55%, DRC and LVS clean
       (387,945 instances), coverage 99.7% / 98.6%, mutants 28 of 30 and
       20 of 20. Own checks pass but the clock report: core 4.179 /
       0.951 ns with the derates. Its layout equals R104's byte for byte
     - f2cde1d

Global routing and the limit stage
----------------------------------

Global routing used to route every net once, repair on those routes and
update them incrementally. With the new receiver (R98) that left the
overflow of the first routes and added the repair's, and the incremental
rip-up cleared it by detours of millimetres. It now routes every net again
on the repaired placement (e9ac45c). That removed the long detours but made
new ones round the crowded lane tiles: lane 0's 72 data pins stand within
65 um at the north edge, its receiver carries the configuration decoder,
and the words and payloads of lanes 0 and 1 cross the west half on their
way to the centre. The limit stage's first round routes the signal nets
over a limit again (238 in R99, most of them lane 0's), and its later
rounds repair the rest. A clock net on such a detour is named by no limit
at ss, so the stage now also routes the clock nets longer than twice their
pins' half-perimeter and 50 um again, after its rounds (f2cde1d): seven in
R104, among them the leaf of ``rx_clk_9`` whose clock-pin slew at tt had
failed the sign-off in R100.

What is open
------------

* The core clock still misses both targets as the clock report measures
  them, now by less: insertion 4.179 ns and skew 0.951 ns at ss against
  4.0 ns and 0.8 ns (release 1.4.1 4.320 ns and 1.031 ns). Nothing in the
  tree changed; the new placement gave the trunk 2.126 ns (budget 2.15) and
  the free taps' leaves 0.931 ns (budget 1.0), so the segment budgets now
  pass. The pending rows stand, with their cause as in runs record 22.
* The power goal of 140 mW: 146.62 mW.
* Global routing still crowds lanes 0 and 1. The second global route
  removes the long detours that the incremental routes made, but makes new
  ones that detailed routing and the limit stage mend; in R104 one net stays
  over the limit stage's own margin (10% under the limit) and passes the
  sign-off. Whether a layout passes still turns on which nets the rounds
  reach first (R99 and R102 differ only in that, and R102 failed). A
  placement that leaves lane 0's tile more room was not tried.
* No test shows the ``bc0`` form of the fault. A ``bc0`` that moves c
  brings two reads of word A one cycle apart ``READ_DELAY`` cycles before
  crossing 0's read, so on release 1.4.1 it could lose a lane only at small
  delays (below about 8 cycles, by the count's growth of about two words a
  crossing), and no such case was built. The mend does not depend on what
  moved r.
* The lane fault cases still simulate without pointer flight or hold
  margins; case 4 puts its lanes 0.125 ns from the core edge, so which side
  of the edge a write falls is exact there.
* The two mutants that survived on release 1.4.1 survive again (28 of 30
  caught in R100): bit 0 of the fresh count in the distance-2 comparison,
  and the presence bound held at 1 at depth 7 (runs record 22).
