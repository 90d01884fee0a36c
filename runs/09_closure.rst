Closure runs R12 to R22
=======================

Runs R12 to R22 take the layout of R11 class by class through the misses of
its sign-off run. R12 is R11 rebuilt at the fixed outline (the same die,
5,190.64 um x 1,047.20 um) and gave the same figures. Each later run put in
every fix that the previous one justified. The figures below are from the
``signoff`` command's slack, electrical and clocks groups, run on each layout
apart from the whole run, and from the project's clock report.

Shift-mode output hold
----------------------

R11 gave the result and readout outputs a minimum output delay of -2.0 ns in
shift, which tightens a hold check instead of easing it:

::

   fail output_hold/shift/ss_100C_1v60: -2.9702 ns (at least 0), res_ex[4]$_DFFE_PN0P_/Q to res_ex[4]; 139 of 154 endpoints miss

The tester holds ``bc0``, ``l1a`` and the lane data at 0 during shift, and
does not compare the functional outputs, which follow the chains. Shift mode
now says exactly that: the three inputs are held by case analysis, and the
outputs keep the scan outputs' window (0.0 ns to 6.2 ns). Hold repair sees
shift mode, because every repair stage now times both modes at both corners.
With the designed scan clock below, the outputs' hold passes at every corner
from R13 on (R13: +0.321 ns at ss, +0.172 ns at tt, +0.127 ns at ff, shift
mode, all endpoints).

Shift-mode port skew
--------------------

In R11 the repair buffers that carried ``scan_clk`` along the block put the
lane 10 domain 9 ns after the core domain at ss:

::

   fail port_skew/shift/ss_100C_1v60/scan_clk: 6.0091 ns (at most 1.2), g_lane[10].u_lane.write_pointer[3]$_DFFE_PN0P_/CLK at 12.68, mean 6.675; 715 of 953 port registers over

The clock tree stage now takes those buffers out and drives ``scan_clk`` on a
spine of ``clkbuf_16`` stages 500 um apart below the lane bands, with each
domain's clock mux on the stage at or west of it. Once every domain's tree is
built, a delay cell goes ahead of each mux whose domain is early, one a round,
until every domain's mean register arrival in shift is within 0.25 ns of the
latest. The functional trees are untouched. R15 converged in 8 rounds with
the means between 6.601 ns and 6.832 ns at ss (estimated at the tree stage).
The chains never cross a domain, and chain hold in shift is timed and repaired
with the rest of shift mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Port skew in shift at ss
     - Port registers over the bar
   * - R11
     - 6.009 ns
     - 715 of 953
   * - R13
     - within 1.2 ns (figure 0.686 ns)
     - 0

Slew at ss
----------

R11 left 4,739 pins over 0.5 ns at ss. Repair worked on estimates with
typical wire resistance and never saw the slow-corner extraction, and the
long test control nets were repair leftovers. Four changes followed:

- ``scan_en`` and ``test_mode`` get a designed spine along the block, with a
  tap buffer for each eighth, ahead of repair.
- Repair leaves nets under case analysis alone, so it never buffered the
  scan enable's local trees (R14: 3.321 ns on lane 0's scan enable pins). The
  scan enable and scan data nets are now freed for repair, which builds their
  trees like any other, and then held again.
- The kit's via resistances are used for estimates and extraction, as the
  sign-off extraction uses them (the platform's via3 and via4 figures are a
  tenth of the kit's).
- The ECO stage repairs slew and load on extracted parasitics of the slow
  corner's rules, round by round, as the last stage.

Estimates from the slow corner's extraction rules were tried at placement
and global routing in one run. They added 6,000 buffers, mostly in the lane
bands, and global routing detoured lane 0's read paths to -2.0 ns. That run
was not taken: the extracted round of the ECO stage does that work instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over 0.5 ns at ss
     - Worst
   * - R11
     - 4,739
     - 1.137 ns, repair buffer
   * - R13
     - 1,127
     - 2.054 ns, lane 0 scan enable
   * - R14
     - 752
     - 3.321 ns, lane 0 scan enable
   * - R15
     - 352
     - 0.641 ns, word clock gates
   * - R16
     - 1
     - 0.508 ns, root of a falling-edge leaf tree
   * - R18
     - 1
     - 0.508 ns, the same pin
   * - R21
     - 629
     - 2.452 ns, lane 0 scan enable
   * - R21b
     - 11
     - 0.732 ns, lane 6 reset bypass select

The pin of R16 and R18 was the input of the leaf-tree root behind the
falling-edge branch of tap 6. That branch was one ``clkbuf_16`` at the tap,
driving 0.29 pF: the falling-edge registers and the SRAM clock pins lie along
the macro row, 300 um to 700 um below the taps, and its route went 1,891 um
round an SRAM. From R21 each falling-edge branch is a pair of ``clkinv_16``,
one at the tap and one halfway to its registers' centre, above the macro row
where that point falls on an SRAM. From the slow-corner tables a
``clkbuf_16`` takes 0.63 ns into 0.3 pF with 0.47 ns of slew, and two
``clkinv_16`` into half that each about 0.28 ns apiece; R21's falling-edge
roots came out no later than before (latest 3.860 ns at the tree stage
against 3.871 ns in R18), and the pin left the list.

R21 itself left 629 pins, nearly all in the lane 0 and lane 1 bands: the
ECO round's repair was undone for antennas it could not cure on lane 0's
input nets (4,682 cells put back in round 1 and 5,559 in round 3). Its port
buffering had given 349 ports a second buffer, because an antenna diode on a
port's net counted as logic, and the reroutes of those nets in the crowded
west corner broke the antenna rule next to them. The diode no longer counts
(R21b, the ECO round of R21 run again on the same routed layout): no round
was undone, and 11 pins were left, of three kinds:

- two reset bypass selects on ``test_mode`` nets (0.732 ns and 0.623 ns)
  and four pins of the repeater chains before them, where the ECO round put
  repeaters of the smallest size behind the largest on nets that it cannot
  time, since the constraints hold ``test_mode`` constant. Passing the repair's option for such nets to the ECO round
  changed nothing (the layout came out byte for byte the same), since the
  round calls its design repair only for misses that it sees;
- the inputs of the two centre inverters of the core tree (0.556 ns),
  where the router ran 165 um of the spine's last stage on met1 from its
  driver: that stage and the tree's first branch run side by side over the
  same 1,300 um of met3 at double width and spacing;
- three pins of one lane 0 register's output net (0.540 ns), where the ECO
  round put a ``buf_16`` behind a ``sdfxtp_1``.

A run that raised the spine 30 um above the tree line and repaired the test
controls' nets at global routing too (R22) lost 1.1 ns of setup at global
routing (-1.767 ns against -0.190 ns in R21; the repair stopped early) and
routed to -0.862 ns (-0.640 ns after the ECO round, on the flow's extraction);
it was not taken, and the spine's height was not judged
apart from the other change. An ECO round that left antennas to the stage's
own diode rounds after the repair gave the same figures as R21b and was not
taken either.

Clock-pin slew at tt
--------------------

One ``clkbuf_16`` behind each lane word's clock gate drove all 72 registers
of the word (436.9 ps at tt in R11, 5,554 pins over 150 ps). The gate is now
a ``sdlclkp_4`` and drives a few buffers, each for a group of registers along
the word. The registers of one word spread over some 130 um x 80 um of the
lane band, so where the buffers stand decides which net is long:

.. list-table::
   :header-rows: 1

   * - Run
     - Word buffers
     - Clock-pin slew at tt
     - Slew at the gate output at ss
   * - R11
     - one clkbuf_16 for 72
     - 436.9 ps, 5,554 pins over
     - met
   * - R13
     - three clkbuf_8 for 24, among their registers
     - 226.4 ps, 5,545 pins over
     - met
   * - R15
     - four clkbuf_16 for 18, among their registers
     - met (123.3 ps)
     - 0.641 ns, 350 pins over
   * - R16, R18
     - four clkbuf_16 for 18, beside the gate
     - 181.8 ps, 1,156 pins over
     - met
   * - R19
     - six clkbuf_16 for 12, beside the gate
     - 163.6 ps, 231 pins over
     - met
   * - R20
     - eight clkbuf_8 for 9, halfway between gate and registers
     - 153.6 ps, 9 pins over
     - met
   * - R21, R21b
     - the gate split over four groups of 18, each copy with a clkbuf_16, both at the group's centre
     - met (127.3 ps, 0 pins over)
     - met

Among their registers the buffers load the gate with the wire to every group,
and beside the gate each buffer's net carries that wire to its registers
(80 fF to 110 fF in R18). R19 also left three other pins over the slew limit
at ss (0.708 ns on lane 0's reset bypass select, a ``test_mode`` net that
repair leaves alone under case analysis) and was not taken, since a whole
run could not follow it in the time left. R20 came within 3.6 ps of the limit on 9 pins, but
repair left 52 other pins over the slew limit at ss (worst 0.942 ns on a
chain of repair buffers), and it was not taken either. 
Whichever way they stood, the buffers shared one gate at one place, and a
word's 72 registers spread over 230 um to 450 um of its lane band (R18:
the gate on average 180 um off the word's centre, its buffer nets 0.13 pF
to 0.16 pF). From R21 the gate itself is split: each group of 18 registers
along x has its own copy of the gate, with the same clock, enable and test
enable, and a ``clkbuf_16`` beside it, both at the group's centre. Every net
behind a gate is then short, the depth is the same as before, and the tree
builder takes the 308 gates as sinks of the lane roots. The sign-off
equivalence, structure and crossings checks pass with the copies (R21).
The lane trees stayed within their bars in every run: in R18 insertion
1.84 ns to 2.63 ns and skew 0.20 ns to 0.32 ns at ss, in R21b at most
2.631 ns and 0.353 ns (the project's clock report).

Port buffers
------------

Port buffering skips inputs under case analysis (``scan_in[11]`` in R11), and
in R13 a later repair took out the buffer of ``rx_data_08[27]``. Every stage
that repairs now puts a buffer behind any data port that meets anything but
one buffer. The check passes from R14 on.

Core clock insertion, third design
----------------------------------

The budget is 1.25 ns for mux and spine, 1.6 ns for the tree to the taps and
1.1 ns for the leaves. The first two designs missed it with the mux and spine
at 1.709 ns, because the spine began with a ``clkbuf_16`` and ran three
stages. From the slow-corner tables, with double-width met3 and met4 at
0.078 ohm/um and 0.19 fF/um, a ``clkinv_16`` stage takes 0.36 ns over
1,300 um and 0.47 ns over 1,800 um (0.29 and 0.28 ns/mm), the wire adding
under 0.03 ns. A ``clkbuf_16`` stage takes 0.62 ns over 1,300 um (0.49 ns/mm).
The driver and not the wire sets the pace, so the spine is now two
``clkinv_16`` stages of up to 1,800 um (slew 0.39 ns at ss) behind a
``mux2_4``, whose data arc into the 38 fF inverter input is about 0.45 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Mux and spine
     - Tree to the taps
     - Leaves
     - Insertion / skew at ss
   * - R11
     - 1.709 ns
     - 1.449 ns
     - 1.571 ns
     - 4.668 / 0.525 ns
   * - R15
     - 1.304 ns
     - 1.719 ns
     - 1.418 ns
     - 4.163 / 0.429 ns
   * - R16
     - 1.361 ns
     - 1.780 ns
     - 1.480 ns
     - 4.275 / 0.449 ns

R18 repeats R16 (4.274 ns, 1.358 ns, 1.783 ns and 1.480 ns), and R19 gave
4.187 ns. R21b gave 4.395 ns (1.343 ns, 1.766 ns and 1.399 ns; taps
0.275 ns apart); there, the inverters of the falling-edge branches load
each parent net of two taps with 66 fF more than the buffers did. The spine now nearly meets its budget. What is left is the eighths around the
centre: tap 2 drives 1,943 registers and taps 3 and 4 about 1,500 each, since
the window and energy logic sits at the centre, so their leaf trees are one
level deeper, and tap 2's own stage comes 0.2 ns to 0.3 ns after its sibling.
The leaves meet 1.1 ns only with some 800 registers an eighth, which needs the
window and energy logic spread along the strip. That was not tried. The
target stays open with its best figure, 4.163 ns in R15.

ECO stage
---------

The ECO stage is the last stage on the routed layout, and ``make signoff``
judges its result. It takes out fill and filler cells, puts back any missing
port buffer, and runs the router's own repair on extracted parasitics of the
slow corner's rules: setup, hold, slew and load, routing and extracting each
round and undoing a round that loses. Fill then goes back, and the layout is
extracted at both corners. In R13 the repair met timing without fill and
lost 0.26 ns on three SRAM read paths once fill was back, so the repair keeps
2% of the period in hand for the fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at ss before / after (flow's extraction)
     - Hold at ff before / after
     - Sign-off setup / hold after
   * - R13
     - -0.016 / -0.225 ns
     - +0.099 / +0.099 ns
     - not judged
   * - R14
     - +0.201 / +0.201 ns
     - +0.103 / +0.103 ns
     - met (slack group)
   * - R15
     - +0.020 / -0.089 ns
     - +0.098 / +0.098 ns
     - -0.093 ns (one input path of lane 0) / met
   * - R16
     - -0.118 / +0.101 ns
     - +0.098 / +0.098 ns
     - +0.196 / +0.093 ns

Exceptions inside one clock
---------------------------

The functional false path to each lane's core reset synchronizer has a bench
run of its own (``late_release`` in ``jep_late_release_tb``): each lane in turn
leaves reset one core cycle late, and results and link words match the model
and the round without a late lane cycle for cycle. The shift-mode false paths
are proven on the routed netlist by ``scripts/check_shift_exceptions.py``:
every D pin they name belongs to a scan flip-flop whose SCE comes from
``scan_en``, and every reset synchronizer stage drives only the next stage and
the input of its reset mux that ``test_mode`` deselects.

Global routing estimates
------------------------

Lane 0's read paths run through the most crowded corner of the block, and
their global routes go round it: nets of 20 um read 0.2 pF to 0.29 pF. The
detailed router takes them straight, so the routed slack is far better than
the estimate (R15: -2.045 ns at global route, +0.020 ns routed). The flow's
gate before detailed routing is now -2.5 ns. The west-edge pins now keep
200 um clear of that corner.

Runs not taken
--------------

R17 placed each falling-edge tap buffer among its registers, to mend the one
slew pin left in R16. The clock tree moved, and the flow's own extraction
read -0.146 ns of setup after the ECO round (``scan_out[14]`` and two core
paths), so it was not taken and its sign-off groups were not run. R19 is
described under clock-pin slew above, and R21 and R22 under slew. R19's global-route estimate was
-2.687 ns, below the -2.5 ns gate, and it routed to +0.008 ns.

What was not checked
--------------------

The slack, electrical and clocks groups ran on each layout. The other groups
ran only in the whole run on the final layout.
