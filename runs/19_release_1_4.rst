Release 1.4: clock gating and repair at its cause, runs R65 to R77
===================================================================

Release 1.3 drew 172.0 mW at the slow corner with the workload's activity
(run R64). Release 1.4 gates the clocks of the twelve SRAM ports and of the
core registers that do not load on every cycle, as the specification's power
plan gives, and cuts the repair buffers where they arise. It is a new layout
of the whole flow from the RTL, with release 1.3's outline, ports and pin
order. The function does not change. The goal of 140 mW is missed: the
release run R77 gives 144.18 mW, and the goal stands on the pending list
with three attempts below.

Layouts
-------

Every layout below is a full run of the flow from synthesis unless the row
says where it stopped. Power is the sign-off's (``signoff run --only power``)
where given, else the project's own estimate (``make power-estimate``, runs
record 17), which reads 6.6 mW above the sign-off on run R71's layout. In the
commit column of the runs table, a minus sign marks a run made before the
last part of that commit was written, and a plus sign one made with a change
on top that was not kept.

.. list-table::
   :header-rows: 1
   :widths: 7 40 35 18

   * - Run
     - Change
     - Result
     - Power (mW)
   * - R65
     - Release 1.3's RTL through the whole flow, as a base
     - Global routing overflowed on 22,592 tracks (release 1.2's run R39:
       3,899) and left -4.799 ns, below the floor of -2.5 ns, so detailed
       routing did not start. Not taken.
     -
   * - R66
     - Clock-gated RTL; each core gate split into copies of at most 40
       registers, each copy a sink of the tap that serves it, beside free
       registers (tree stage only)
     - Core skew 0.959 ns at ss against 0.8 ns: the tree builder does not
       balance a gated branch against free registers of the same tap.
       Not taken.
     -
   * - R67
     - Gate copies on taps of their own (tree stage only)
     - Core insertion 3.488 ns, skew 0.594 ns at ss
     -
   * - R68
     - First whole layout of the gated RTL (attempt 1)
     - Setup +0.065 ns, hold +0.082 ns. The map's 23 gate copies shared one
       unbuffered enable, which missed by 7.5 ns after the tree, and the tree
       stage's repair resized 24,322 cells and added 17,088 buffers. Slew of
       0.742 ns at a falling-edge branch routed round an SRAM.
     - 143.08
   * - R69
     - Gates split at detailed placement, ahead of repair, which then buffers
       their enables
     - Setup met before the tree stage's repair, which still resized 24,480
       cells and added 12,769 buffers for 0.18 ns more
     - 147.9 (estimate)
   * - R70
     - Tree stage repairs only ends that miss (margin -0.01 ns)
     - No buffers there, but 27,720 cells resized, and the ECO ended at
       -0.070 ns on ``scan_out[14]``
     - 150.6 (estimate)
   * - R71
     - Scan chains end on the side of their ``scan_out`` pins (the east core
       quarter ended 5.6 mm away)
     - Setup +0.284 ns. Sign-off found 21 pins over the slew limit, up to
       0.94 ns, where the router's repair left 26 pins over its aim.
     - 143.1
   * - R72
     - No setup repair at the tree stage where setup is met
     - -3.191 ns at global routing, below the floor. Not taken.
     -
   * - R73
     - Up to three last rounds of limit repair on the routed layout
       (attempt 2)
     - Setup +0.411 ns, hold +0.092 ns, no pin over the repair's aim, but
       sign-off read 0.567 ns at the end of an 880 um wire where the router's
       timer read 0.183 ns on the same parasitics
     - 143.12
   * - R74
     - Global-route repair cuts wires longer than 500 um
     - Setup +0.078 ns, hold +0.034 ns
     - 150.1 (estimate)
   * - R75
     - Drivers whose slew is over 0.40 ns made larger ahead of the placement
       repair (runs record 18) (attempt 3)
     - Setup +0.087 ns, hold +0.084 ns, 10,412 design-repair and 9,447
       timing-repair buffers; three clock pins at 0.522 ns behind a clkbuf_8
       tap of gate copies
     - 141.68
   * - R76
     - Taps of gate copies are clkbuf_16 or clkinv_8
     - The same layout as the release run R77, byte for byte
     - 144.18 (R77)
   * - R77
     - Release run: a clean checkout of commit 95fef27 beside the lock,
       ``make signoff SIGNOFF_OPTIONS=--record``
     - Setup and hold pass at every corner in both modes; five pins over the slew limit at ss (worst 0.547 ns); core clock insertion 4.001 ns at ss against 4.0 ns by the clock report
     - 144.18

Attempts at the goal
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Attempt
     - What it changed
     - Power (mW)
     - What limits it
   * - 1 (R68)
     - The power plan as written: gates on the twelve SRAM ports and on
       3,300 core registers, gate copies on taps of their own
     - 143.08
     - The tree stage's repair added 17,088 buffers (14.2 mW of timing-repair
       buffers at sign-off) for one unbuffered gate enable
   * - 2 (R73)
     - Gates split ahead of the placement repair, scan chains that end at
       their pins, repair after the tree only where setup misses, more limit
       rounds on the routed layout
     - 143.12
     - The tree stage's repair still sizes every cell together when setup
       is met (34,020 resized, 10,293 buffers); without it global routing
       misses by 3.2 ns (R72)
   * - 3 (R75)
     - Drivers over 0.40 ns of slew made larger ahead of the placement
       repair (runs record 18), global-route repair of wires over 500 um
     - 141.68
     - About 10,400 design-repair and 9,400 timing-repair buffers remain for
       the floorplan's long wires, and the CTS buffers take most of the clock
       tree's power

The SRAM gates did what the plan expected: the SRAM view fell from 24.5 mW
to 5.8 mW in every attempt. With the core gates the registers fell from
30.8 mW to 26.5 mW and the clock tree from 23.3 mW to 21.6 mW (run R77, table
below). The plan's third
share, 5 mW from the repair, was not reached: each layout's repair buffers
and upsized cells took back what the driver sizes gained at placement. The
release run R77, with stronger taps for the gate copies, drew 144.18 mW.
No attempt is a release: every one of them also left a few pins over the slew
limit in the sign-off's reading, and R77 misses the core insertion limit by
1 ps, so release 1.3 stays the hand-off.

The gates
---------

The RTL has 23 core gates and 12 SRAM gates, all
``sky130_fd_sc_hd__sdlclkp`` with ``scan_en`` on the test enable. The
placement splits the core gates into 113 copies of at most 40 registers and
150 um, and the tree gives the copies taps of their own. In R77 3,281
registers sit behind core gates. Gates whose registers have an asynchronous
reset are also open while the reset is asserted (design review record,
review of the power plan, row 5).

Clock figures (run R77)
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ss insertion / skew (ns)
     - ff insertion / skew (ns)
     - Limit at ss
   * - ``core_clk``
     - 4.001 / 0.758
     - 1.457 / 0.294
     - 4.0 / 0.8
   * - ``rx_clk[i]``, worst lanes
     - 2.503 / 0.383
     - 0.865 / 0.129
     - 3.0 / 0.5
   * - ``ro_clk``
     - 2.274 / 0.209
     - 0.827 / 0.124
     - 3.0 / 0.5

The clock report also fails two of the tree's own budgets at ss: the tap cell
at 0.490 ns against 0.45 ns and the leaves behind gates at 1.734 ns against
1.6 ns. Run R67, the first tree with gate taps, had 3.488 ns and 0.594 ns at
ss. The latest register of R77 hangs on tap 28 of the cluster gates, which
the first balance round held back by 0.654 ns against a target that the
later rounds lowered, and the balance only adds delay.

Worst paths through the gates (run R77)
---------------------------------------

``make gated-paths`` times the layout at each corner in a session of its own:

::

    Gated path core gate enables     slow setup slack   1.303 ns  u_core_reset_sync.stage[1]$_DFF_PN0_/Q -> u_elements.u_map_gate.u_gate/GATE
    Gated path SRAM gate enables     slow setup slack   3.574 ns  u_readout.u_derand0.macro_wr_en$_SDFF_NP0_/Q -> u_readout.u_derand0.u_wr_gate.u_gate/GATE
    Gated path into gated registers  slow setup slack   0.450 ns  u_elements.map_elements[271]$_DFF_PN0_/Q -> u_window.cluster[2][2][9]$_DFF_P_/D
    Gated path from gated registers  slow setup slack   0.450 ns  u_elements.map_elements[271]$_DFF_PN0_/Q -> u_window.cluster[2][2][9]$_DFF_P_/D
    Gated path core gate enables     fast hold  slack   0.455 ns  u_window.valid_pipe[5]$_DFF_PN0_/Q -> u_window_u_output_gate_u_gate_split_1/GATE
    Gated path SRAM gate enables     fast hold  slack   6.407 ns  u_readout.u_pipe1.macro_wr_en$_SDFF_NP0_/Q -> u_readout.u_pipe1.u_wr_gate.u_gate/GATE
    Gated path into gated registers  fast hold  slack   0.109 ns  u_energy.early_sum[7]$_DFF_P_/Q -> u_energy.ex[7]$_DFF_P_/D
    Gated path from gated registers  fast hold  slack   0.104 ns  u_window.cluster[4][0][8]$_DFF_P_/Q -> u_energy.row_sum[0][12]$_DFF_P_/SCD

The worst gate enable at ss comes from the core reset synchronizer, through
the term that opens the map's gate in reset.

Power before and after
----------------------

The tables below are generated by ``scripts/power_table.py`` from the
sign-off's per-instance power of run R64 (release 1.3) and run R77, at ss
with the workload's activity. The SRAM view fell by 18.7 mW as the plan
expected. The registers and the tree together fell by 6.0 mW against the
plan's 10 mW. The design-repair buffers fell by 3.3 mW, and the timing-repair
buffers rose by 1.4 mW.

.. include:: power_r64_r77.rst

Release run R77
---------------

.. image:: ../doc/images/layout_r77.png

The picture of R77's routed layout is written by ``flow/picture.tcl``.

A clean checkout of commit 95fef27 beside the lock, with an empty build
folder, ran ``make signoff SIGNOFF_OPTIONS=--record`` in 58 minutes. The
project's own checks all passed (scan shift through 16 chains, capture, the
shift-mode exceptions, ``final-equiv`` in both steps, the late lane release,
latency of 10 cycles in all 128 cases, reset and utilization), and so did
the Gray report. The clock report failed on the core insertion (4.001 ns) and
two of its own budgets. The sign-off ended:

::

    FAIL  electrical   17 of 19 items passed, 435 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst _049121_/A1 0.5473 ns (at most 0.5), load_slew165309/A 0.5072 ns (at most 0.5)
    PASS  slack        45 of 45 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 565 s
    PASS  power        15 of 15 items passed, 651 s
    PASS  ir           2 of 2 items passed, 747 s
    PASS  clocks       46 of 46 items passed, 857 s
    PASS  lvs          10 of 10 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 2520 s
    SIGNOFF FAIL jep_slice (not signed off): 27 passed; failed: electrical; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - R64 (release 1.3)
     - R77
   * - Power at ss (mW)
     - 172.00
     - 144.18
   * - Setup ss / tt / ff (ns)
     - +0.376 / +0.836 / +0.872
     - +0.377 / +0.691 / +0.788
   * - Hold ss / tt / ff (ns)
     - +0.378 / +0.176 / +0.098
     - +0.340 / +0.164 / +0.096
   * - Shift setup ss / hold ff (ns)
     - +3.817 / +0.098
     - +3.429 / +0.099
   * - Static drop (worst rail)
     - 1.94%
     - 1.63% (26.0 mV)
   * - Placed cells
     - 89,124
     - 87,840
   * - Synthesized cells
     - 56,115
     - 54,229
   * - Mutants all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20

The surviving mutant holds ``u_config.lane_enable[10]`` at 1 in the
aligner's ``aligned & passed & lane_enable`` (``rtl/lane_aligner.sv``
line 157), outside the gating logic; the bench does not disable lane 10 while
that lane would otherwise be used. It is a listed weakness and gets no new
test in this record. ``runs/signoff.csv`` keeps release 1.3's figures,
because R77 is not a release.

Equivalence
-----------

``make equiv-release`` compares release 1.3's RTL with the synthesized
netlist of the new RTL, each clock gate read as the enable of its registers
(the record Equivalence of release 1.4 with release 1.3). Every step is
proved, in 269 s: every output and the 57 other pins of each SRAM with the
cluster registers and the SRAM clock pins on free clocks, each gated SRAM
clock pin against release 1.3's clock gated by that port's chip select, the
netlist against the new RTL with and without the cluster gate, and the window
unit against release 1.3's on its valid strobes, with the element map's hold
between strobes that this assumes. The whole design with the cluster gate in
place still ends with no answer in one run of the checker (651 s), and is no
longer a default step. The steps assume that resets meet recovery and
removal: without that the checker finds the result registers loaded at the
edge on which the reset ends, because their gate is held open in reset. The
sign-off's slack group checks recovery and removal (R77: 2.0606 ns and
0.34037 ns at ss). The sign-off's equiv and rtl groups and the project's
``final-equiv`` prove the netlists equal to the new RTL.

Figures not kept
----------------

Runs R66 to R76 shared two build folders, so each run overwrote the logs of
the one before, and the runs table reads "not kept" wherever a figure went
with them. R74 and R76 are the last layouts in those folders. Their
global-route logs end both routes of the stage with every overflowed gcell
edge on free tracks, which gives an overflow of 0 as for R39. Their ECO logs
end with 0 router violations, and the utilization check of the project's own
checks, run on their final DEF, gives the cells and their area. R76's DEF is
the same file as R77's. R65's cells and area come from the same check on a
DEF written from its kept global-route database, and R71's from the
utilization check in the log of its own checks. A blank cell means that the
run stopped before that stage. The overflow of R65 (22,592) and of R68
(5,488) was entered earlier and counts tracks over the router's adjusted
capacity, not edges without free tracks, so it does not compare with the
other rows. R65's 22,592 is also the last round before the router started
its second pass, whereas R39's 3,899 ends the second pass, in which R65
ended at 4,893.

What is open
------------

* The power goal: 144.18 mW in R77, 141.68 mW at best (R75), against 140 mW.
* Five pins over the slew limit in R77, and two to 21 in the other layouts.
* The core clock's insertion of 4.001 ns at ss in R77, and the clock
  report's tap and gated-leaf budgets.
* The cluster gate in the comparison with release 1.3's RTL (no answer),
  and the reset race that the comparison assumes away.
* The tree stage's repair, which resizes every cell and adds about 10,000
  buffers on a tree that meets setup (runs record 18).

Runs record 21 takes up the slew, insertion and tree-stage items, and
release 1.4 is released from its run R86. The comparison with release 1.3's
RTL is in the record on that equivalence.
