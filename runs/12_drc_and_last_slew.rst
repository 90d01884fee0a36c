DRC markers and the last slew pins: runs R24 to R30
===================================================

Whole run R23 failed DRC on two markers and left 11 pins over the 0.5 ns slew
limit at ss. Runs R24 to R30 each start from R23's routed and filled layout
(its ``final.odb``, which the flow rebuilds byte for byte from commit 25c6ce6)
and redo only the ECO stage with one more change, except R27, which redoes the
flow from the floorplan. Setup and hold "in the flow's timing" are the ECO
stage's own figures on its extraction; the sign-off figures come from the
``signoff`` command's slack, electrical and clocks groups, run on a layout
apart from a whole run (``signoff run --only``). The runs table gives the
sign-off figures where such a run was made (R25, R28, R30) and the flow's
figures otherwise.

DRC: npc spacing and a met3 hole
--------------------------------

R23's two markers, as the kit's deck gave them:

::

   fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (1452.77, 941.59) in jep_slice
   fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2647.84, 553.28) in jep_slice

Causes, read off R23's layout:

- npc.2: ``_060466_`` (``o21ai_1``) and ``_078557_`` (``and2_0``) abut, both
  flipped (MX), at x 2,647.76 um. The ``o21ai_1``'s npc shape reaches its
  right edge 0.30 um higher than the ``and2_0``'s does at its left edge, and
  the ``and2_0``'s next npc shape starts 0.16 um inside it. Merged, the two
  leave a notch 0.16 um wide. The placer does not know the layer, and the
  flow padded only the tie cell against this rule; the routed repair of the
  ECO round had no padding at all.
- m3.7: the router closed a loop of ``net180544``'s met3 (two upright wires,
  one across and a patch at the top) round a hole of 0.34 um x 0.30 um
  (0.10 um2). The technology LEF gives no minimum enclosed area, so neither
  the router nor its check knows the rule.

Fix (commit 6794c07): ``scripts/layout_mend.py`` finds, from the kit's cell
layouts and a list of the placed cells, each pair of cells whose merged npc
shapes stand under 0.27 um apart, and, from a list of the routed shapes, each
hole in one net's metal under the rule's area (met1 and met2 0.14 um2, met3
and met4 0.2 um2). The ECO stage moves one cell of each pair (the narrower) to
a place with a free site on each side, routes its nets again, replaces a
decap filler that stands too close by plain fill, and fills each small hole
with a rectangle of its net's metal. Anything left stops the stage. The ECO
stage also pads the tie cell before the routed repair, as before every other
legalization.

R24 is R23's ECO stage with this fix. On R23's layout the finder gave exactly
the two markers of R23's sign-off run, and none after the mend:

::

   layout_mend: 88109 cells, 1 npc spacing markers
   ECO: 1 cells moved apart for npc spacing, 4 nets routed again
   layout_mend: 88109 cells, 0 npc spacing markers
   ECO: hole on met3 of net180544 at 1452.77 941.59 filled
   layout_mend: 2508336 shapes, 0 rectangles of holes under the minimum area
   layout_mend: 306507 cells, 0 npc spacing markers

The GDS of R24 has no met3 hole at the marker. The finders' tests
(``tests/test_layout_mend.py``, run in CI) take R23's pair as placed, the
same pair one site apart, a met3 ring round a 0.10 um2 hole and round a
0.25 um2 hole; with the finders broken on purpose (no spacing, no area
limit), the two tests of the bad inputs fail. The finders read the npc and
metal layers only; they check no other rule, and the kit's deck in the
``signoff`` command stays the only DRC.

Slew at ss: test_mode nets
--------------------------

Six of R23's 11 pins lay on nets behind ``test_mode``: the reset bypass
selects of lane 6's core reset and lane 0's lane reset (0.732 ns and
0.623 ns), and the repeater chains ahead of them, where a ``buf_1`` drove
189 um. The constraints hold ``test_mode`` constant in both modes, and the
flow's timing gives such nets no slew at all (0.000 ns on the ``buf_1`` that
sign-off read at 0.623 ns), so no repair could see them.

Fix (commit 268efa2): before the routed repair the ECO stage takes the case
off ``test_mode`` in both modes and, at each of the 38 cells that the port's
buffer tree reaches, cuts the arcs that the constant disabled: at a mux, the
select and the input not chosen; at the one ``or2_4``, its input, or in shift
its output held at 1. A cell of any other kind stops the stage. On R23's
layout the flow's worst setup and hold, and a core clock arrival, came out the
same with and without this; the bypass selects then read 0.818 ns and
0.60 ns. R25 is R24 with the fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at ss
     - Hold at ff
     - Pins over the slew limit at ss
   * - R23 (sign-off)
     - +0.251 ns
     - +0.097 ns
     - 11
   * - R25 (sign-off of slack, electrical, clocks)
     - +0.252 ns
     - +0.097 ns
     - 2 (``clock_tree_0_0/A`` 0.5557 ns, ``clock_tree_0_1/A`` 0.5555 ns)

The clocks group passed on R25 (46 of 46 items). The lane 0 register net of
R23 (0.540 ns, a ``buf_16`` behind a ``sdfxtp_1``) and the other repeater
chain pins went with the same round.

R26 is R25 with the routed repair's extra rounds switched on. Its two extra
rounds were both undone, and its result had the same slack and the same
slew pins in the flow's timing; not taken.

Slew at ss: the core spine's last stage
---------------------------------------

The spine's last inverter, ``clock_spine_1``, drives the two centre inverters
of the core tree over 1,460 um, 165 um of it on met1 at the driver and the
rest going round the tree's first west branch, which covers the same stretch
on the same line. In the flow's timing the stage before it reads 0.355 ns at
its load and this one 0.504 ns (0.556 ns at sign-off).

R27 raised the spine 30 um above the tree line from the clock tree stage on,
alone (R22 had raised it together with another change). Before its repair
at global routing it stood better than R23 (-1.003 ns against -1.147 ns),
but the repair took back its buffering step and stopped at -1.767 ns; it
routed to -0.862 ns and the ECO round reached -0.639 ns. R22 gave -1.767,
-0.862 and -0.640 ns, so its loss came from the spine height and not from
the other change. Not taken.

Fix (commit ab1e6cc): the ECO stage moves the spine's last inverter east on
the routed layout and routes both its nets again, so that the two last
stages share the wire. R28 moved it 200 um, R29 110 um:

.. list-table::
   :header-rows: 1

   * - Run
     - Move
     - ``clock_spine_1/A`` (flow)
     - ``clock_tree_0_0/A`` (flow)
     - Sign-off
   * - R25
     - none
     - 0.355 ns
     - 0.504 ns
     - 0.5557 ns
   * - R29
     - 110 um
     - 0.437 ns
     - 0.499 ns
     - not run
   * - R28
     - 200 um
     - 0.468 ns
     - 0.451 ns
     - neither pin listed

R28's sign-off of slack and electrical gave setup +0.262 ns and hold
+0.097 ns, with two other pins just over: the scan enable of a lane 0
synchronizer, 0.5077 ns, and the repair buffer that drives it, 0.5005 ns.

The move costs the core clock insertion, a target already missed: in the
whole run R31 the mux and spine take 1.448 ns against 1.343 ns in R23 (the
longer first stage now drives the last inverter at 0.468 ns), the tree
1.740 ns against 1.766 ns, and the insertion is 4.475 ns against 4.395 ns.
The slew limit is a sign-off check that fails the design; the insertion
target stays in the pending list with this figure.

Slew at ss: the routed repair's last round
------------------------------------------

The routed repair keeps 2% of the period for fill and puts 20% on the wire
capacitance near the limits while it works; its last round takes that share
off and is kept with the pins it then finds at or over their limits less the
margin (90 by its count in R28). The flow's timing of R28, with the scan
enable freed as in the repair, showed the scan enable pin at 0.52 ns.

Fix (commit 0621c04): a second call of the routed repair, one round, no hold
repair, on the plain extraction. R30 is R28 with it: the call found 2 pins
and kept a round with none, and the flow's timing of the result, with every
test port freed, shows no pin over the slew or capacitance limits. Worst
setup and hold in the flow's timing stayed at +0.140 ns and +0.099 ns.
